# Flambeau-HDR

Flambeau-HDR is a split-pixel HDR merge and local tone-mapping chip for automotive cameras in IHP SG13G2. It takes 1280x960 RGGB frames at 30 frames/s from a split-pixel sensor on a 12-bit DDR bus, corrects the small-pixel sample by a ratio grid that it estimates itself, merges both samples into a 20-bit value with a noise-table blend and a motion fallback, and tone-maps the result to 12 bits with clip-limited curves from 8x4 tile histograms. The chip is a pad-ring top `flambeau_chip` around one hardened partition `flambeau_core` that holds all logic and ten SRAMs.

![Routed flambeau_core, release 1.1](runs/recorded-build.png)

The frozen design is the partition and chip that `make` builds from this repository, and the production revision subtracts a per-channel black-level offset from the small-pixel sample as an ECO on the frozen routed database (`make eco`), with sign-off configurations of its own, `flambeau_core_eco` and `flambeau_chip_eco`. The picture shows the partition of release 1.1, drawn from its database, which gives a file byte for byte equal to the recorded build's picture.

**Release 1.1 is signed off.** One `make signoff` in a fresh clone of commit `0b15409`, beside the locked limits and with an empty build folder (`runs/release-1.1.rst`), rebuilt all four levels and ran `signoff run --release` on each. Every level gives SIGNOFF PASS, and every own script passes on both revisions. The release rebuilt the recorded layout: all 64 stage files equal those of the recorded build (`runs/recorded-build.rst`), and `record` passes at every level against the `runs/signoff.csv` of that commit. The figures below come from that run at commit `0b15409`.

**Release 1.2 has not run.** The flow builds the core and ring clock trees by its own script, takes the SRAM clocks and the test-mode clock inputs from the core tree, sets each SRAM's clock lead again on the routed wires, and keeps 0.3 ns of setup in every repair (specification, Clocking). It no longer builds release 1.1's layout. Two fresh clones of commit `2963a50` built all four levels alike (88 stage files and 14 timing views equal), and `signoff run --record` gave SIGNOFF PASS at all four levels, with every own script passing on both revisions (`runs/clock-tree-twins.rst`). That build meets the targets of release 1.2 but one: setup at func slow is +0.990 ns in the partition and +0.995 ns in the ECO partition, the core tree has 0.232 ns of skew and 2.217 ns of mean insertion delay at slow, every SRAM's lead lies between 0.733 and 0.849 ns, flat timing passes with the kit's Liberty 0.1.4, and the partition holds 441 delay cells in place of 3,008. Its worst clock pin slew, 144.03 ps of 150 ps at a pixel capture register, is short of the 10% margin. Commit `41ce14c` changes the tree stage for it, judged at global routing only, so the committed flow's layout has not been built through or signed off. Until release 1.2 signs off, the figures below and the hand-off are release 1.1's.

Release 1.0 (`runs/release-1.0.rst`, commit `23274df`) stays recorded as it ran: no level passed there. Its partition was not the one recorded, because the timer gave other hold slacks at six threads, and one SRAM data input missed its slew limit. The flow was changed for both causes and for the misses of the twin builds that followed (`runs/repeatable-build.rst`, `runs/recorded-build.rst`).

## Targets and measured results

Every figure comes from release 1.1, from `signoff run --release` on each level and from the project's own scripts on the same build, at commit `0b15409`. `signoff` times mode func at the slow, typical and fast corners, and the test modes shift and capture at the slow and fast corners.

| Target | Specification | Frozen design, release 1.1 | ECO, release 1.1 | Source |
|---|---|---|---|---|
| Core clock, setup | 106 MHz (9.434 ns) at slow, 1.08 V, 125 C, 5% OCV | met in every mode and corner, worst +0.0067 ns (func, slow, RG1's A_ADDR[4]) | met, worst +0.0008 ns at the same pin | `signoff` slack, partition |
| Hold | closed at every corner | met, worst +0.070 ns (fast, every mode) | met, worst +0.073 ns | `signoff` slack, partition |
| Pixel outputs | 8.0 ns setup, -1.5 ns hold against pix_out_clk into 10 pF | met, worst setup +2.044 ns (pix_out_data[8], slow), hold +1.046 ns (pix_out_fv, fast) | met, +2.038 ns, +1.046 ns | `signoff` slack, chip, func |
| Pixel inputs | 4.5 ns max and 1.0 ns min after each edge | met, worst setup +0.516 ns (pix_in_data[1], slow), hold +0.900 ns (pix_in_data[6], fast) | met, +0.520 ns, +0.899 ns | `signoff` slack, chip, func |
| Chip test modes | 40 ns test clock, tester budgets of 1.0 to 10.0 ns in and 0.0 to 10.0 ns out | met, worst output setup +0.951 ns (pix_out_clk, slow), input hold +1.484 ns (fast) | met, +0.918 ns, +1.464 ns | `signoff` slack, chip, shift and capture |
| Flat timing of both levels | every mode and corner | met, worst setup +0.045 ns (func slow), hold +0.070 ns (fast) | met, worst setup +0.043 ns (func slow), hold +0.073 ns (fast) | `make check-flat-timing` |
| Latency, input pixel to output pixel | at most 1,690 pixel clocks, identical every frame | 1,686, spread 0 | 1,686, spread 0, with offsets programmed | bench `workload`, 3 frames |
| Core clocks per pixel | at most 2.0 | 2.000 | 2.000 | bench `throughput` |
| Grid build in blanking | within 40 input lines after the frame's last line | 5.55 lines | 5.55 lines | bench `blanking`, from cause grid_swap on irq |
| Curve build in blanking | within 40 input lines after the frame's last line | 2.61 lines | 2.61 lines | bench `workload`, from cause curves_done on irq |
| Cells | about 31,000 | 30,489 logic cells synthesized, 42,499 placed with buffers, ties and diodes | 30,611 logic cells, 221 cells added, 42,731 placed | `signoff` size and frozen |
| Starting utilization | 53% | 51.99% at the floorplan, 56.81% final | 56.89% final | `make check-utilization` |
| Global route overflow | none | 0 | not printed by the incremental route | flow |
| Static IR drop | 2% of 1.2 V in the partition, 1% at the top | 0.142% in the partition, 0.382% at the top | 0.150% in the partition, 0.384% at the top | `signoff` ir |
| Electromigration | DC limits of the technology LEF | worst 0.346 of the limit (VSS Metal1) | worst 0.346 of the limit (VSS Metal1) | `make check-electromigration` |
| Slew | 1 ns, and the Liberty limits | met, least margin at TC1's A_CLK, 0.507 ns of 0.595 ns; worst SRAM data or address input 0.485 ns (RG0's A_DIN[22], 81%) | met, least margin at u_test_clock_root/A, 0.918 ns of 1 ns | `signoff` electrical, slow |
| Clock pin slew | 150 ps at typical | worst 127 ps | worst 127 ps | `signoff` clocks |
| Skew at port registers | 3% of the period or 500 ps from the group's mean | worst 0.310 ns from the mean (ring) | worst 0.310 ns | `make check-clock-skew` |
| SRAM clock lead | about 0.8 ns ahead of the registers on the macros' paths | **1.364 ns at slow**, 0.586 ns at fast | 1.364 ns, 0.583 ns | `make check-clock-skew` |
| Scan shift | every chain | 12 chains of 496 or 497 flip-flops in 1,137 cycles | the same chains pass | `make scan-shift` |
| Four-state reset | no control output unknown after reset | all known in 60,000 samples | all known | `make check-reset` |
| Mutants caught | 26 of 30, 14 of 20 | 27 of 30, 20 of 20 at the partition, 14 of 20 at the chip | the same | `signoff` mutants |
| RTL coverage | 90% of lines and branches | 99.8% of lines, 99.4% of branches | 99.8%, 99.4% | `signoff` coverage |
| Antennas | the kit's ratios, with a diode counted only on the layers that join it | no marker on the chip's GDS | no marker on the ECO chip's GDS | `make check-antenna` |
| DRC, LVS | no marker | partition: DRC 0, LVS pass; chip: DRC 0 with the kit's extra rules on the top's layout, LVS pass | the same at both ECO levels | `signoff` drc, lvs |
| Power, typical, workload's active lines | 50 to 90 mW planned for the core | partition 43.33 mW, chip 66.72 mW | partition 43.59 mW, chip 67.09 mW | `signoff` power |

## Closed and open

Closed:
- Specification (`doc/specification.rst`), interface (`doc/interface.rst`), review table (`doc/design_review.rst`, with the check of release 1.1 that covers each case), the pad list with board timing (`doc/pad_list.rst`, made by `scripts/pad_list.tcl`) and the integration notes (`doc/integration.rst`).
- Bit-exact reference model and the chip-level testbench. Its 12 runs pass at RTL and in gate simulation at all four levels of release 1.1. The grid build's time is read at the pins: in the run `blanking` a frame sent two lines after the last, below the legal blanking, waits in the input FIFO until the builds end, and its first pixel raises grid_swap (`runs/eco-second-route.rst`). The three surviving mutants are shown equivalent in functional mode (`runs/bench-and-mutants.rst`).
- The partition flow from synthesis through scan stitching, the spare-cell pool beside RG0 and RG1, clock trees, hold repair, routing with decap cells, a two-round repair, the drive rounds and an antenna stage at the SRAM pins and at gates near the limit on the routed database, fill, GDS and the hand-off views, and the chip flow from the pad ring to GDS with seal ring and fill.
- The black-level ECO (`runs/eco.rst`, `runs/eco-second-route.rst`): patches in `eco/` for the RTL, the model and the bench's cases, and `make eco` from the patched copy to the ECO partition's GDS and views and the chip around it. The spare pool could not meet the slew and setup limits, so the patch is 94 gates and 127 buffers of new cells and 11 diodes, an all-layer ECO.
- `make signoff` rebuilds all four levels from a clean clone, runs `signoff run --release` on each and the own scripts on the frozen and the ECO levels, and ends with `make handoff`, which gathers the GDS, LEF, Liberty, netlists, SPEF, SDC, ECO databases, pad list and integration notes of both revisions into `build/handoff/` with a manifest of checksums and sizes. Release 1.1 ran it in 4 hours 44 minutes.
- Sign-off of release 1.1 (`runs/release-1.1.rst`): SIGNOFF PASS under `--release` at flambeau_core, flambeau_chip, flambeau_core_eco and flambeau_chip_eco, with `lock` and `record` judged, and the ECO chip's `[frozen]` passing all seven items. Its hand-off folder (42 files) was gathered again at commit `775b16f` from the same build, so that it carries the updated integration notes.
- The project's own scripts, each seen to fail on a bad input: scan shift simulation, four-state reset simulation, utilization, electromigration, clock skew and insertion delay at the port registers, the pad list check, flat timing, the antenna deck with a diode counted only on the layers that join it, the build times in blanking, the ECO chip against the frozen chip, and the floorplan and spare-cell check in CI. All pass on both revisions of release 1.1.
- A repeatable build: fresh clones of one commit give equal DEF for every stage database, equal GDS geometry, netlists and SPEF bodies through both chips (`make compare-builds COMPARE_B=...`, seen to fail on two builds whose hold stages differ; `runs/repeatable-build.rst`, `runs/recorded-build.rst`). Release 1.1 built all 64 stage files equal to the recorded build's. The specification's flow section gives each stage's thread count and why.

Open:
- `signoff/pending` is empty, and no sign-off item is open on release 1.1.
- Release 1.2: the clock trees rebuilt for skew, SRAM clock lead and setup margin, closed under the kit's Liberty 0.1.4 too. The flow is changed (specification, Clocking, and `doc/design_review.rst` CR-1 to CR-9). The twin build of commit `2963a50` gave SIGNOFF PASS under `--record` at all four levels but missed the clock pin slew margin (above). Not yet done: a twin build and record of the committed flow with the tree stage's fix, the release run from a clean clone and its hand-off. `make check-clock-skew` judges the core tree's skew (0.30 ns) and mean insertion delay (2.6 ns) and each SRAM's lead (0.8 ns within 0.15 ns) at the slow corner, and fails on release 1.1's layout, whose tree it reads at 0.695 ns, 3.812 ns and leads of 1.199 to 1.649 ns. `make signoff` also times both chips flat with the kit's Liberty. `runs/signoff.csv` holds the twin build's figures, so a release of the committed flow needs a new record first.
- A spare pool where a later metal-only change would need it (below).

Weaknesses seen but not failing:
- In the twin build of commit `2963a50` the lead stage's balance step did not settle: it still sized 32 and 22 core tree buffers in its third and fourth rounds, while the skew stayed between 0.28 and 0.30 ns on the routed wires and no SRAM lead changed after the second round. The stage ends after four rounds.
- In the same build the chip's pixel input setup reads +0.751 ns through the partition's timing views and +0.294 ns in flat timing on the same path (pix_in_data[2] into `u_pixel_capture/pair_small[2]_reg`). In flat timing the input pad drives that port with a transition of 0.86 ns, where the partition's constraints model the pad as a sg13g2_buf_2 and the port sees 0.058 ns. The hold delay cell at the port (`hold15652`) then takes 1.261 ns instead of 0.691 ns, and the pixel clock multiplexer 0.708 ns instead of 0.501 ns. The view's setup arc at that transition is 2.874 ns, where the flat path needs 3.45 ns, so the views read these inputs about 0.46 ns too early. Both pass, and the constraints and views have not been changed for it.
- In the same build the pixel tree, which is still the tree builder's, had 0.608 ns of skew at the slow corner, against 0.232 ns for the core tree and 0.248 ns for the ring tree. The port skew check passes at 0.447 ns against 0.606 ns.
- Setup at func slow is +0.0067 ns in the partition and +0.0008 ns in the ECO partition. The worst path runs from `u_ratio_estimator/build_active_reg` through four hold delay cells into RG1's A_ADDR[4], so it pays for the SRAM clock lead below. Flat timing of the chip reads +0.045 ns there, and +0.043 ns on the ECO chip.
- The SRAM clock pins lead the registers on their paths by 1.364 ns at the slow corner, where the plan asks about 0.8 ns. The tree stage sets the lead from placement estimates, and the routed register trees arrive about 0.4 ns later (`runs/sixth-route.rst`).
- The kit holds a later revision of the standard-cell Liberty (0.1.4) than the flow's platform (0.1.3), which the flow, `signoff` and the flat timing script read. Timed flat with the kit's revision (`make check-flat-timing-eco FLAT_LIBERTY=kit`), the recorded build's ECO chip, whose layout release 1.1 rebuilt, reads -0.281 ns of func slow setup at `u_core/u_tone_map/u_tc3/u_macro/A_DIN[29]`, and every other mode and corner passes (`runs/recorded-build.rst`). It was not run in the release.
- The chip takes a partition whose DRC passed as a black box, and the partition's own run leaves the kit's extra rules out, as the command's release bars do for a design of over 10,000 cells. A run of its own with the extra rules (`signoff/flambeau_core_extra_drc.toml`, `--only drc`) found no marker in the recorded build's partition, whose layout release 1.1 rebuilt (`runs/recorded-build.rst`). It was not part of the release.
- The worst hold in the partition is +0.070 ns at the fast corner in every mode, and +0.073 ns after the ECO.
- In the ECO partition the clock root's input `u_test_clock_root/A` has the least slew margin, 0.918 ns against the 1 ns limit at slow. The ECO leaves the core_clk net's route as it was, but its extracted capacitance rises from 195.5 fF to 212.1 fF, and the core clock arrives 54 ps later at the registers at slow (from 3.631 ns to 3.685 ns).
- The ECO left the spare pool unused. Its cells sit in the north channel while the black-level registers were placed in the river, 576 um and more away, so a later change there also needs new cells.
- In the test modes the falling edge of pix_out_clk, which the tester reads like data, meets its strobe by only 0.951 ns through the partition's views and 0.700 ns in flat timing (0.918 ns and 0.665 ns on the ECO chip) of the 40 ns test period at the slow corner, since the pad takes 4.1 ns into the board's 10 pF (`runs/test-mode-views.rst`).
- In release 1.1 `make check-clock-skew` did not repeat its register count at the fast corner: on one layout its pix_in group held 26, 22, 19 or 18 registers from run to run, since the path search at two threads dropped the registers behind whole ports. The script now finds the registers on port and macro paths in the netlist, and three runs on the release's layout gave the same counts in every mode and corner (26 pix_in, 14 pix_out and 521 ring registers).
- In release 1.1 eight of the partition's timing views differed by checksum between builds of one layout, since the model writer wrote the rst_n arcs in varying order. The view stage now sorts the timing groups of each pin, and `make compare-builds` compares the views byte for byte (seen to fail on a view with two groups swapped).

## RTL freeze

RTL is frozen at commit `73f6d9a`. Later RTL changes need a reason from a report, a review or a failing test. One has been made since: commit `56de678` lengthened the pixel input delay lines from two to six cells, because the second route's sign-off showed the falling-edge capture registers missing hold by 0.80 ns at slow and 0.53 ns at fast (`runs/third-route.rst`). The outline fixed with it is derived in the specification (Floorplan, Outline at RTL freeze):

| Level | Outline | From |
|---|---|---|
| flambeau_core core | 1,935.36 um square | 1,934,421 um2 of cells and macros at 53% is 1,910.46 um, rounded up to 64 steps of 30.24 um |
| flambeau_core partition | 1,995.84 um square | core plus one 30.24 um ring step on each side |
| flambeau_chip die | 2,760 um square | partition plus 2 x 380 um of seal ring, bond pad, pad cell and channel, rounded up to 10 um |

## Building

The project needs the installed tools: `signoff` (the project's sign-off), OpenROAD-flow-scripts in `$FLOW_HOME`, OpenROAD, Yosys, Verilator, Icarus Verilog, KLayout and the IHP SG13G2 kit in `$PDK_ROOT`.

| Command | Does |
|---|---|
| `make ci` | the test command: function checks, coverage and mutants, the partition through global placement and scan stitching, the floorplan and scan check, the early constraint checks of both levels, and the function checks of both ECO configurations on the patched copy |
| `make views` | the partition from synthesis to `6_final.gds` and the hand-off views in `build/flambeau_core/views/` |
| `make chip-gds` | the chip around the routed partition, to `build/flambeau_chip/6_final.gds` |
| `make eco` | the patched copy, the ECO partition to GDS and views, and the chip around it, in `build/eco/` |
| `make signoff` | both levels and both ECO levels from the checkout to GDS, `signoff run --release` on each (`SIGNOFF_FLAGS` overrides the flag), the project's own scripts on the frozen and the ECO levels, and the hand-off folder; the frozen levels and the ECO run in two branches side by side, with logs in `build/signoff_logs/` |
| `make handoff` | the hand-off items of both revisions in `build/handoff/`, with `MANIFEST` |
| `make compare-builds COMPARE_B=DIR` | every stage of `build/` and of a second build folder of the same commit compared, with each build's time per stage |
| `make scan-shift`, `check-reset`, `check-utilization`, `check-electromigration`, `check-clock-skew`, `check-flat-timing`, `check-pad-list`, `check-antenna`, `check-build-lines`, `check-eco-chip`, `check-flat-timing-eco` | the own scripts one by one (`FLAT_LIBERTY=kit` times flat with the kit's later Liberty) |

Each stage is rerun when the content of its inputs changes. `build/` may be a link to a cache folder. The stages up to the scan stitching run at `NUM_CORES` (8) threads. From the resize on every stage runs on one thread except the detailed router, which takes `ROUTE_CORES` (6), because the timer's slacks varied between runs at six threads. In release 1.1 the partition took 2 hours 37 minutes in a fresh clone, the chip 8 minutes after it, and the ECO partition and its chip 41 minutes, beside the frozen partition's sign-off run. A sign-off run of a partition took 38 and 42 minutes at 4 threads. A chip's sign-off run took 36 minutes at 2 threads, and earlier runs used up to 22 GB, so `make signoff` lets only one chip run at a time. The whole release took 4 hours 44 minutes.
