# Flambeau-HDR

Flambeau-HDR is a split-pixel HDR merge and local tone-mapping chip for automotive cameras in IHP SG13G2. It takes 1280x960 RGGB frames at 30 frames/s from a split-pixel sensor on a 12-bit DDR bus, corrects the small-pixel sample by a ratio grid that it estimates itself, merges both samples into a 20-bit value with a noise-table blend and a motion fallback, and tone-maps the result to 12 bits with clip-limited curves from 8x4 tile histograms. The chip is a pad-ring top `flambeau_chip` around one hardened partition `flambeau_core` that holds all logic and ten SRAMs.

![Routed flambeau_core of the repaired design, record build of commit bdb1a69](runs/one-clock-fv-low.png)

The frozen design is the partition and chip that `make` builds from this repository, and the production revision subtracts a per-channel black-level offset from the small-pixel sample as an ECO on the frozen routed database (`make eco`), with sign-off configurations of its own, `flambeau_core_eco` and `flambeau_chip_eco`. The picture shows the repaired design's partition, drawn from the final database of the record build of commit `bdb1a69`.

**The repaired design is recorded, not yet released.** Nine faults were found at the pins of release 1.1 and of its repair (`doc/design_review.rst`, F1 to F9), and the RTL, the test-mode constraints and the scan step are repaired, with a bench test for each but F8, which is a correction of the documents. One `make signoff` in a fresh clone of commit `bdb1a69` built all four levels from an empty folder (`runs/one-clock-fv-low.rst`). It carries the repair of F9, a configuration copy taken from the clock in which the fv fall is seen, so that a frame whose fv rises one pixel clock after the fall runs on the configuration pending at its rise. Its frozen partition passed every check of the release bars except `record`, which compares with the figures of the earlier layout, so the run was stopped and both branches were run again by hand with `SIGNOFF_FLAGS=--record`. Every level gives SIGNOFF PASS under `--record`: flambeau_core, flambeau_chip, flambeau_core_eco and flambeau_chip_eco, and the own scripts pass on the frozen levels and on the ECO levels. The figures below come from that build, with the clone moved to commit `e5ce6e6` (bench, cases, the ECO case patch and documents only) before its sign-off runs. Later commits change documents, run records, `runs/signoff.csv`, the bench, its cases and the ECO case patch, and none changes the RTL, the constraints or the flow.

**Release 1.1 is signed off, but with faults.** One `make signoff` in a fresh clone of commit `0b15409` gave SIGNOFF PASS under `--release` at all four levels (`runs/release-1.1.rst`), and its figures stay in that record. Its RTL has the faults F1 to F7 and F9, so its layout is not the one to hand over.

**Release 1.2 has not run.** It is the next run: `make signoff` under `--release` from a clean clone of a commit whose `runs/signoff.csv` holds this layout's figures.

Release 1.0 (`runs/release-1.0.rst`, commit `23274df`) stays recorded as it ran: no level passed there.

## Targets and measured results

Every figure comes from the record build of commit `bdb1a69` (`runs/one-clock-fv-low.rst`), from `signoff run --record` on each level and from the project's own scripts on the same build. `signoff` times mode func at the slow, typical and fast corners, and the test modes shift and capture at the slow, typical and fast corners. Release 1.1's figures are in `runs/release-1.1.rst`.

| Target | Specification | Frozen design | ECO | Source |
|---|---|---|---|---|
| Core clock, setup | 106 MHz (9.434 ns) at slow, 1.08 V, 125 C, 5% OCV | met in every mode and corner, worst +0.266 ns (func, slow, pix_in_data[10] into its capture register) | met, worst +0.266 ns at the same pin | `signoff` slack, partition |
| Hold | closed at every corner | met, worst +0.068 ns (fast, into LB0's A_DIN[35]) | met, worst +0.068 ns | `signoff` slack, partition |
| Partition test modes | tester budget of 0.76 to 11.44 ns at the partition, scan_en included | met, worst setup +1.271 ns (pix_out_clk, slow), hold +0.068 ns (fast) | met, setup +1.271 ns, hold +0.068 ns | `signoff` slack, partition, shift and capture |
| Pixel outputs | 8.0 ns setup, -1.5 ns hold against pix_out_clk into 10 pF | met, worst setup +2.089 ns (pix_out_data[0], slow), hold +1.058 ns (pix_out_data[10], fast) | met, setup +2.089 ns, hold +1.058 ns | `signoff` slack, chip, func |
| Pixel inputs | 4.5 ns max and 1.0 ns min after each edge | met, worst setup +0.955 ns (pix_in_data[1], slow); worst hold of any input +0.583 ns (ring_load, fast) | met, setup +0.955 ns (pix_in_data[1]), hold +0.583 ns (ring_load) | `signoff` slack, chip, func |
| Chip test modes | 40 ns test clock, tester budgets of 1.0 to 10.0 ns in and 0.0 to 10.0 ns out | met, worst output setup +1.667 ns (pix_out_clk, slow), input setup +5.190 ns (pix_in_fv, slow), input hold +1.207 ns (scan_en, fast) | met, output setup +1.667 ns, input setup +5.190 ns, scan_en hold +1.207 ns | `signoff` slack, chip, shift and capture |
| Flat timing of both levels | every mode and corner | met, worst setup +0.640 ns (func slow, pix_in_data[1]'s capture register), hold +0.068 ns (fast); with the kit's Liberty 0.1.4 +0.454 ns and +0.048 ns | met, setup +0.640 ns (func slow), hold +0.068 ns (fast); with the kit's Liberty +0.412 ns and +0.048 ns | `make check-flat-timing` |
| Latency, input pixel to output pixel | at most 1,690 pixel clocks, identical every frame | 1,686, spread 0 | 1,686, spread 0, with offsets programmed | bench `workload`, 3 frames |
| Core clocks per pixel | at most 2.0 | 2.000 | 2.000 | bench `throughput` |
| Grid build in blanking | within 40 input lines after the frame's last line | 5.55 lines | 5.55 lines | bench `blanking`, from cause grid_swap on irq |
| Curve build in blanking | within 40 input lines after the frame's last line | 2.61 lines | 2.61 lines | bench `workload`, from cause curves_done on irq |
| Cells | about 31,000 | 31,316 logic cells synthesized, buffers and ties aside | 31,335 logic cells synthesized | `signoff` size |
| Starting utilization | 53% | 53.03% at the floorplan, 56.51% final | 56.57% final | `make check-utilization`, `signoff` placement |
| Global route overflow | none | 0 | not printed by the incremental route | flow |
| Static IR drop | 2% of 1.2 V in the partition, 1% at the top | 0.123% in the partition, 0.362% at the top | 0.123% in the partition, 0.364% at the top | `signoff` ir |
| Electromigration | DC limits of the technology LEF | worst 0.195 of the limit (VSS Metal1) | worst 0.211 of the limit (VSS Metal1) | `make check-electromigration` |
| Slew and capacitance | 1 ns, and the Liberty limits | met at every pin in every mode and corner, SRAM inputs at most 0.491 of 0.5952 ns at slow | met at every pin, SRAM inputs at most 0.491 of 0.5952 ns at slow | `signoff` electrical |
| Clock pin slew | 150 ps at typical | worst 42.7 ps | worst 42.7 ps | `signoff` clocks |
| Skew at port registers | 3% of the period or 500 ps from the group's mean | worst 0.138 ns from the mean (clk_ring, slow), 0.815 ns of 1.2 ns for the 6,443 registers behind scan_en in the test modes | 0.139 ns (clk_ring, slow), 0.813 ns of 1.2 ns behind scan_en | `signoff` clocks |
| Core tree and SRAM clock lead | tree skew 0.30 ns, mean insertion 2.6 ns, each lead 0.8 ns within 0.15 ns, at slow | skew 0.227 ns, mean 2.232 ns, leads 0.743 to 0.868 ns | skew 0.228 ns, mean 2.234 ns, leads 0.746 to 0.869 ns | `make check-clock-skew` |
| Scan shift | every chain | 12 chains of 535 or 536 flip-flops in 1,177 cycles | the same chains pass on the ECO netlist | `make scan-shift` |
| Four-state reset | no control output unknown after reset | all known in 60,000 samples | all known | `make check-reset` |
| Mutants caught | 26 of 30, 14 of 20 | 27 of 30, 20 of 20 at the partition, 30 of 30 and 18 of 20 (one set aside) at the chip | 27 of 30, 20 of 20 at the partition, 30 of 30 and 17 of 20 at the chip | `signoff` mutants |
| RTL coverage | 90% of lines and branches | 99.8% of lines, 99.6% of branches | 99.8%, 99.6% on the patched RTL | `signoff` coverage |
| Antennas | the kit's ratios, with a diode counted only on the layers that join it | no marker on the chip's GDS | no marker on the ECO chip's GDS | `make check-antenna` |
| DRC, LVS | no marker | partition: DRC 0, LVS pass; chip: DRC 0 with the kit's extra rules on the top's layout, LVS pass | partition: DRC 0, LVS pass; ECO chip: DRC 0 with the kit's extra rules, LVS pass, [frozen] 7 of 7 | `signoff` drc, lvs |
| Power, typical, workload's active lines | 50 to 90 mW planned for the core | partition 41.13 mW, chip 64.47 mW | partition 41.36 mW, chip 64.81 mW | `signoff` power |

## Closed and open

Closed:
- Specification (`doc/specification.rst`), interface (`doc/interface.rst`), review table (`doc/design_review.rst`), the pad list with board timing (`doc/pad_list.rst`, made by `scripts/pad_list.tcl`) and the integration notes (`doc/integration.rst`). The interface states the outcome wherever requests meet, including the frame's configuration at its fv rise, an fv rise during the last frame's padding line, fv low for one pixel clock, the end of a frame with fv held high, where pix_in_clk may stop, the shortest legal vertical blanking after every kind of frame and the defaults of a build.
- The faults F1 to F9 found at the pins: one configuration a frame, FIFO storage without reset, the end-of-frame word after the padding line, a default build that holds its default, scan_en timed in shift and capture with three fixed delay cells at its port, a held fv rise that starts its frame after the end-of-frame word and runs on the configuration pending at it, and a configuration copy taken in the clock in which the fv fall is seen, however briefly fv stays low. Each has a bench test that fails on the old RTL. The review of the first repair (FR-1 to FR-4) was acted on. F8, the blanking bound after a frame cut short, is a correction of the documents.
- Pixel input budgets from the routes as built (FT-1), with the review of that change (FT-2 to FT-5) acted on.
- The drive round sizes registers inside the hierarchy, and the lead stage keeps a balance step only when it narrows the core tree's spread and then trims its ends (`runs/tree-trim.rst`).
- Bit-exact reference model and the chip-level testbench, 12 runs at RTL and in gate simulation at all four levels of the record build of commit `bdb1a69`, the sections for the held fv rise and for fv low during one pixel clock included. Chip mutant 90 of the build of `f41388a` is now caught.
- Resets inside the 96-clock drain after a frame's end-of-frame word (commit `6372e2c`): `resets` pulls rst_n at three points of the drain and `soft_resets` lands a core soft reset in it, and the next frame, at the earliest time after the reset, must be taken and match the model. A drain counter that keeps its count through reset lengthens the initialization from 1,029 to 2,054 core clocks, so that frame is lost, and both runs fail on it in both revisions. These sections came after the record build. They have run at RTL in both revisions and on the partition's synthesized netlist from three random starts and from all ones (`signoff run --only gatesim`, whose check of the final netlist could not run without a routed database), not on the final netlists of any level.
- The partition flow from synthesis through scan stitching, clock trees of our own with the SRAM clock lead, hold repair, routing, repair and drive rounds on the routed wires, antennas, fill, GDS and the hand-off views; the chip flow from the pad ring to GDS with seal ring and fill; and the black-level ECO as patches in `eco/` with `make eco`, which runs on the layout of `bdb1a69` as on every earlier one. No other ECO or metal change exists, so no script is kept for an earlier layout.
- `make signoff` rebuilds all four levels from a clean clone, runs `signoff run` on each and the own scripts on both revisions, and gathers the hand-off folder with `make handoff`.
- The project's own scripts, each seen to fail on a bad input: scan shift simulation, four-state reset simulation, utilization, electromigration, clock skew and SRAM clock lead, the pad list check, flat timing, the strict antenna deck, the build times in blanking, the ECO chip against the frozen chip, and the floorplan, scan and scan enable delay check in CI.
- Release 1.1 (`runs/release-1.1.rst`) stays signed off as it ran, with the faults F1 to F7 and F9 in its RTL.

Open:
- Release 1.2: a `make signoff` under `--release` from a clean clone, its record and the hand-off of that run.
- A spare pool where a later metal-only change would need it (below).

Weaknesses seen but not failing:
- Setup at func slow in the partition is limited by the pixel input port path (+0.266 ns at pix_in_data[10], 0.143 ns less than in the build of `f41388a`), which its constraints read below flat timing. The pixel input routes stay 1.8 mm long at the chip, since the partition's pixel pins sit in the north channel.
- The model writer gave the partition's shift slow view an INF table in one of two runs on the layout of `f41388a`. The view stage drops such a table and stops on any INF left. In the build of `bdb1a69` no view held one.
- The registers behind scan_en spread 0.815 ns from their mean in the test modes, against 0.577 ns in the build of `f41388a` and a limit of 1.2 ns.
- The other ports keep the 600 um route allowance of the budgets. The review of the budget change found none in func more than 0.05 ns optimistic against flat timing on the layout of `203bca0`.
- The bench tests of F1 (handshakes that meet a frame's first pop) and F2 hit a window of one core clock by sweeping sub-clock offsets, and the test for the pending noise table lands its load 1.25 to 3 core clocks before the copy is sent. A pipeline change of a few cycles could move these cases out of their window while the runs still pass. The test of FR-4 places a default's handshake by its offset from frame_end on irq, so it counts on the 96-clock drain in the same way.
- The held fv rise is tested at sampled positions (39 on lines of 80 pixel clocks, 10 on lines of 400), and so is fv low for one pixel clock (13 positions after complete frames, 5 after frames cut short). No run places two fv rises inside one padding line.
- The bench checks the outputs 1 ns after every rst_n fall, on zero-delay RTL and gate models, so the real delay through the output delay lines is not in that check. No run checks the outputs after an output FIFO underrun without a reset, and the specification states no outcome for that case. In the grid run's loads that land next to a build decision, the status bit of curves_done is not checked, since the model cannot order the two.
- No run drives a frame at the blanking bound after a frame cut short (F8).
- No run resets the core inside the drain that follows a frame dropped at a link loss, because the specification gives no time from a pixel soft reset to the core's drop of the frame. The bench places the drain resets from irq, about 2 core clocks after the end-of-frame word, a delay that the documents do not state, and takes a soft reset as ended one ring period after the load that clears it.
- The ECO chip's mutant draw left 96 (`window_valid` stuck at 1 in the logic of `blend_weight`) as a survivor, which the frozen chip's draw set aside. It has not been analysed, and no test was written for it.
- The pixel tree is still the tree builder's.
- The ECO left the spare pool unused. Its cells sit in the north channel while the black-level registers were placed in the river, 576 um and more away, so a later change there also needs new cells.
- `make compare-builds` of two clones was not run on the record builds of `de93edc`, `f41388a` and `bdb1a69`, and the kit's extra DRC rules were not run inside the partition of `bdb1a69`.

## RTL freeze

RTL is frozen at commit `73f6d9a`. Later RTL changes need a reason from a report, a review or a failing test. Commit `56de678` lengthened the pixel input delay lines from two to six cells, because the second route's sign-off showed the falling-edge capture registers missing hold by 0.80 ns at slow and 0.53 ns at fast (`runs/third-route.rst`). Commits `4f459b2` to `46a13b2` repair the faults F1 to F4 found at the pins (`runs/one-configuration.rst`), commit `2488a67` repairs F6 and F7 (`runs/tree-trim.rst`), and commit `bdb1a69` repairs F9 (`runs/one-clock-fv-low.rst`); the outline, pads and macro placement are unchanged. The outline fixed with it is derived in the specification (Floorplan, Outline at RTL freeze):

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

Each stage is rerun when the content of its inputs changes. `build/` may be a link to a cache folder. The stages up to the scan stitching run at `NUM_CORES` (8) threads. From the resize on every stage runs on one thread except the detailed router, which takes `ROUTE_CORES` (6), because the timer's slacks varied between runs at six threads. In release 1.1 the partition took 2 hours 37 minutes in a fresh clone, the chip 8 minutes after it, and the ECO partition and its chip 41 minutes, beside the frozen partition's sign-off run. A sign-off run of a partition took 38 and 42 minutes at 4 threads. A chip's sign-off run took 36 minutes at 2 threads, and earlier runs used up to 22 GB, so `make signoff` lets only one chip run at a time. The whole release took 4 hours 44 minutes. In the record build of commit `203bca0` the partition took 2 hours 32 minutes, including one restart of its global route stage, and the partitions' sign-off runs 44 and 46 minutes. In the record build of commit `de93edc` the partition took 2 hours 43 minutes with its views, the chip 7 minutes, the sign-off runs of the partition and the ECO partition 40 and 39 minutes, and the chip's 31 minutes. In the record build of commit `f41388a` the partition took 2 hours 34 minutes with its views and the chip 7 minutes, and the partition's sign-off run 53 minutes. In the record build of commit `bdb1a69` the partition took 2 hours 6 minutes with its views and the chip 7 minutes, the partitions' sign-off runs about an hour each, side by side, and the chips' about 37 minutes each. A partition's and a chip's sign-off run together hold up to about 36 GB, so nothing else of size should run beside `make signoff`.
