# Flambeau-HDR

Flambeau-HDR is a split-pixel HDR merge and local tone-mapping chip for automotive cameras in IHP SG13G2. It takes 1280x960 RGGB frames at 30 frames/s from a split-pixel sensor on a 12-bit DDR bus, corrects the small-pixel sample by a ratio grid that it estimates itself, merges both samples into a 20-bit value with a noise-table blend and a motion fallback, and tone-maps the result to 12 bits with clip-limited curves from 8x4 tile histograms. The chip is a pad-ring top `flambeau_chip` around one hardened partition `flambeau_core` that holds all logic and ten SRAMs.

![Routed flambeau_core of the repaired design, record build of commit de93edc](runs/pixel-input-budgets.png)

The frozen design is the partition and chip that `make` builds from this repository, and the production revision subtracts a per-channel black-level offset from the small-pixel sample as an ECO on the frozen routed database (`make eco`), with sign-off configurations of its own, `flambeau_core_eco` and `flambeau_chip_eco`. The picture shows the repaired design's partition, drawn from the final database of the record build of commit `de93edc`.

**The repaired design is recorded, not signed off.** Five faults were found at the pins of release 1.1 (`doc/design_review.rst`, F1 to F5), and the RTL, the test-mode constraints and the scan step are repaired, with a bench test for each. The first build of the repaired design (commit `203bca0`, `runs/one-configuration.rst`) missed flat timing at a pixel input by 0.015 ns, because the pixel input pads drive up to 1.8 mm of route where the budgets allowed 600 um. The partition's pixel input budgets are now taken from the routes as built (`runs/pixel-input-budgets.rst`). One `make signoff SIGNOFF_FLAGS=--record` in a fresh clone of commit `de93edc` then built all four levels from an empty folder. Flat timing of both chips now passes in every mode and corner under both Liberty revisions, with the frozen chip's pixel inputs at +0.792 ns. The command's timing, crossings, DRC, LVS, IR, power and function checks pass at every level, but the partition and the ECO partition fail its electrical check at one pin, the output delay line's first cell at 1.04 ns of slew against 1.0 ns, and the chips fail only `levels`, which reads the partitions' reports. Of the own scripts, the core clock tree reads 0.355 ns of skew against the specification's 0.30 ns. Both misses stand in `signoff/pending` and need a new partition build. The figures below come from that build. Later commits change documents, run records, `signoff/pending`, `runs/signoff.csv` and bench tests only.

**Release 1.1 is signed off, but with the five faults.** One `make signoff` in a fresh clone of commit `0b15409` gave SIGNOFF PASS under `--release` at all four levels (`runs/release-1.1.rst`), and its figures stay in that record. Its RTL has the faults F1 to F5, so its layout is not the one to hand over.

**Release 1.2 has not run.** It waits for a build of the repaired design that passes every check.

Release 1.0 (`runs/release-1.0.rst`, commit `23274df`) stays recorded as it ran: no level passed there.

## Targets and measured results

Every figure comes from the record build of commit `de93edc` (`runs/pixel-input-budgets.rst`), from `signoff run --record` on each level and from the project's own scripts on the same build. `signoff` times mode func at the slow, typical and fast corners, and the test modes shift and capture at the slow, typical and fast corners. Release 1.1's figures are in `runs/release-1.1.rst`.

| Target | Specification | Frozen design | ECO | Source |
|---|---|---|---|---|
| Core clock, setup | 106 MHz (9.434 ns) at slow, 1.08 V, 125 C, 5% OCV | met in every mode and corner, worst +0.539 ns (func, slow, pix_in_data[2] into the capture register) | met, worst +0.540 ns at the same pin | `signoff` slack, partition |
| Hold | closed at every corner | met, worst +0.062 ns (fast, func and shift, into LB0's A_DIN[49]) | met, worst +0.062 ns | `signoff` slack, partition |
| scan_en in shift and capture | tester budget of 0.76 to 11.44 ns at the partition | met, setup +2.640 ns at slow into the falling-edge capture registers | met | `signoff` slack, partition |
| Pixel outputs | 8.0 ns setup, -1.5 ns hold against pix_out_clk into 10 pF | met, worst setup +2.145 ns (pix_out_lv, slow), hold +1.075 ns (pix_out_data[4], fast) | met, setup +2.142 ns, hold +1.069 ns | `signoff` slack, chip, func |
| Pixel inputs | 4.5 ns max and 1.0 ns min after each edge | met, worst setup +1.134 ns (pix_in_data[2], slow); worst hold of any input +0.772 ns (ring_in, fast) | met, setup +1.135 ns (pix_in_data[2]), hold +0.769 ns (ring_in) | `signoff` slack, chip, func |
| Chip test modes | 40 ns test clock, tester budgets of 1.0 to 10.0 ns in and 0.0 to 10.0 ns out | met, worst output setup +1.633 ns (pix_out_clk, slow), input hold +1.230 ns (scan_en, fast), scan_en setup +4.960 ns (slow) | met, output setup +1.623 ns, scan_en hold +1.230 ns, setup +4.961 ns | `signoff` slack, chip, shift and capture |
| Flat timing of both levels | every mode and corner | met, worst setup +0.712 ns (func slow, TC1's A_DIN[22]), pixel inputs +0.792 ns, hold +0.062 ns (fast); with the kit's Liberty 0.1.4 +0.338 ns and +0.041 ns | met, setup +0.711 ns (func slow), hold +0.062 ns (fast); with the kit's Liberty +0.336 ns and +0.041 ns | `make check-flat-timing` |
| Latency, input pixel to output pixel | at most 1,690 pixel clocks, identical every frame | 1,686, spread 0 | 1,686, spread 0, with offsets programmed | bench `workload`, 3 frames |
| Core clocks per pixel | at most 2.0 | 2.000 | 2.000 | bench `throughput` |
| Grid build in blanking | within 40 input lines after the frame's last line | 5.55 lines | 5.55 lines | bench `blanking`, from cause grid_swap on irq |
| Curve build in blanking | within 40 input lines after the frame's last line | 2.61 lines | 2.61 lines | bench `workload`, from cause curves_done on irq |
| Cells | about 31,000 | 31,308 logic cells synthesized, buffers and ties aside | 31,436 logic cells synthesized | `signoff` size |
| Starting utilization | 53% | 53.03% at the floorplan, 56.92% final | 56.97% final | `make check-utilization`, `signoff` placement |
| Global route overflow | none | 0 | not printed by the incremental route | flow |
| Static IR drop | 2% of 1.2 V in the partition, 1% at the top | 0.087% in the partition (VDD), 0.409% (VSS) at the top | 0.088% in the partition (VDD), 0.411% (VSS) at the top | `signoff` ir |
| Electromigration | DC limits of the technology LEF | worst 0.234 of the limit (VSS Metal1) | worst 0.232 of the limit (VSS Metal1) | `make check-electromigration` |
| Slew | 1 ns, and the Liberty limits | **missed at slow: 1.04 ns** at u_output_timing/u_data_delay_lv/stage[0].u_cell/A and its antenna diode; every other pin met, SRAM inputs at most 0.3141 of 0.476 ns at typical | **missed**, the same pin and figure | `signoff` electrical |
| Clock pin slew | 150 ps at typical | worst 42.5 ps | worst 42.5 ps | `signoff` clocks |
| Skew at port registers | 3% of the period or 500 ps from the group's mean | worst 0.291 ns from the mean (clk_pix, slow), 0.611 ns of 1.2 ns for the 6,442 registers behind scan_en in the test modes | 0.616 ns of 1.2 ns behind scan_en | `signoff` clocks |
| Core tree and SRAM clock lead | tree skew 0.30 ns, mean insertion 2.6 ns, each lead 0.8 ns within 0.15 ns, at slow | **skew missed: 0.355 ns**, mean 2.372 ns, leads 0.747 to 0.865 ns | **skew missed: 0.355 ns**, mean 2.374 ns | `make check-clock-skew` |
| Scan shift | every chain | 12 chains of 535 or 536 flip-flops in 1,177 cycles | the same chains pass on the ECO netlist | `make scan-shift` |
| Four-state reset | no control output unknown after reset | all known in 60,000 samples | all known | `make check-reset` |
| Mutants caught | 26 of 30, 14 of 20 | 27 of 30, 20 of 20 at the partition, 27 of 30 and 17 of 20 at the chip on this build's bench; 30 of 30 and 18 of 20 at the chip with the later tests (`runs/bench-and-mutants.rst`) | 27 of 30, 20 of 20 at the partition | `signoff` mutants |
| RTL coverage | 90% of lines and branches | 99.8% of lines, 99.4% of branches | 99.8%, 99.4% on the patched RTL | `signoff` coverage |
| Antennas | the kit's ratios, with a diode counted only on the layers that join it | no marker on the chip's GDS | no marker on the ECO chip's GDS | `make check-antenna` |
| DRC, LVS | no marker | partition: DRC 0, LVS pass; chip: DRC 0 with the kit's extra rules on the top's layout, LVS pass | partition: DRC 0, LVS pass; ECO chip: DRC 0 with the kit's extra rules, LVS pass, [frozen] 7 of 7 | `signoff` drc, lvs |
| Power, typical, workload's active lines | 50 to 90 mW planned for the core | partition 46.44 mW, chip 69.78 mW | partition 46.67 mW, chip 70.12 mW | `signoff` power |

## Closed and open

Closed:
- Specification (`doc/specification.rst`), interface (`doc/interface.rst`), review table (`doc/design_review.rst`), the pad list with board timing (`doc/pad_list.rst`, made by `scripts/pad_list.tcl`) and the integration notes (`doc/integration.rst`). The interface states the outcome wherever requests meet, including the frame's configuration at its fv rise, the end of a frame with fv held high, where pix_in_clk may stop, the shortest legal vertical blanking and the defaults of a build.
- The five faults F1 to F5 found at the pins: one configuration a frame, FIFO storage without reset, the end-of-frame word after the padding line, a default build that holds its default, and scan_en timed in shift and capture with three fixed delay cells at its port. Each has a bench test that fails on the old RTL, and the review of the repair (FR-1 to FR-4) was acted on.
- Pixel input budgets from the routes as built (FT-1), with the review of that change (FT-2 to FT-5) acted on. Flat timing of both chips of commit `de93edc` passes in every mode and corner under both Liberty revisions.
- Bit-exact reference model and the chip-level testbench, 12 runs at RTL and in gate simulation at all four levels of the record build of commit `de93edc`. The sections added afterwards for the chip's survivors and for FR-4 ran at RTL only. Mutants at the partition 27 of 30 and 20 of 20 in control logic, and at the chip 30 of 30 and 18 of 20. The three survivors of the partition and the two of the chip are shown equivalent in functional mode (`runs/bench-and-mutants.rst`).
- The partition flow from synthesis through scan stitching, clock trees of our own with the SRAM clock lead, hold repair, routing, repair and drive rounds on the routed wires, antennas, fill, GDS and the hand-off views; the chip flow from the pad ring to GDS with seal ring and fill; and the black-level ECO as patches in `eco/` with `make eco`.
- `make signoff` rebuilds all four levels from a clean clone, runs `signoff run` on each and the own scripts on both revisions, and gathers the hand-off folder with `make handoff`.
- The project's own scripts, each seen to fail on a bad input: scan shift simulation, four-state reset simulation, utilization, electromigration, clock skew and SRAM clock lead, the pad list check, flat timing, the strict antenna deck, the build times in blanking, the ECO chip against the frozen chip, and the floorplan, scan and scan enable delay check in CI.
- Release 1.1 (`runs/release-1.1.rst`) stays signed off as it ran, with the faults F1 to F5 in its RTL.

Open:
- The partition's and the ECO partition's electrical check: 1.04 ns of slew against 1.0 ns at the output delay line's first cell, behind the fixed sg13g2_sdfrbpq_1 u_output_timing/lv_register_reg, which the drive round keeps at its size (`signoff/pending`). It needs a stronger register there or sizing of fixed cells, and a new partition build. The chips fail `levels` for it.
- The core clock tree's skew, 0.355 ns against the specification's 0.30 ns (`signoff/pending`). The lead stage's balance did not settle in four rounds.
- Release 1.2: a `make signoff` under `--release` from a clean clone of a build that passes both, its record compared, and the hand-off of that run.
- A spare pool where a later metal-only change would need it (below).

Weaknesses seen but not failing:
- Setup at func slow in the partition is limited by the pixel input port path (+0.539 ns at pix_in_data[2]), which its constraints now read 0.25 ns below flat timing. The pixel input routes stay 1.8 mm long at the chip, since the partition's pixel pins sit in the north channel.
- The other ports keep the 600 um route allowance of the budgets. The review of the budget change found none in func more than 0.05 ns optimistic against flat timing on the layout of `203bca0`.
- The bench tests of F1 (handshakes that meet a frame's first pop) and F2 hit a window of one core clock by sweeping sub-clock offsets, and the test for the pending noise table lands its load 1.25 to 3 core clocks before the copy is sent. A pipeline change of a few cycles could move these cases out of their window while the runs still pass. The test of FR-4 places a default's handshake by its offset from frame_end on irq, so it counts on the 96-clock drain in the same way.
- The bench checks the outputs 1 ns after every rst_n fall, on zero-delay RTL and gate models, so the real delay through the output delay lines is not in that check. No run checks the outputs after an output FIFO underrun without a reset, and the specification states no outcome for that case. In the grid run's loads that land next to a build decision, the status bit of curves_done is not checked, since the model cannot order the two.
- The pixel tree is still the tree builder's.
- The ECO left the spare pool unused. Its cells sit in the north channel while the black-level registers were placed in the river, 576 um and more away, so a later change there also needs new cells.
- The kit's extra DRC rules inside the partition ran only on earlier builds (`runs/clock-tree-twins.rst`), not on the record builds of `203bca0` and `de93edc`.

## RTL freeze

RTL is frozen at commit `73f6d9a`. Later RTL changes need a reason from a report, a review or a failing test. Commit `56de678` lengthened the pixel input delay lines from two to six cells, because the second route's sign-off showed the falling-edge capture registers missing hold by 0.80 ns at slow and 0.53 ns at fast (`runs/third-route.rst`). Commits `4f459b2` to `46a13b2` repair the faults F1 to F4 found at the pins (`runs/one-configuration.rst`); the outline, pads and macro placement are unchanged. The outline fixed with it is derived in the specification (Floorplan, Outline at RTL freeze):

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

Each stage is rerun when the content of its inputs changes. `build/` may be a link to a cache folder. The stages up to the scan stitching run at `NUM_CORES` (8) threads. From the resize on every stage runs on one thread except the detailed router, which takes `ROUTE_CORES` (6), because the timer's slacks varied between runs at six threads. In release 1.1 the partition took 2 hours 37 minutes in a fresh clone, the chip 8 minutes after it, and the ECO partition and its chip 41 minutes, beside the frozen partition's sign-off run. A sign-off run of a partition took 38 and 42 minutes at 4 threads. A chip's sign-off run took 36 minutes at 2 threads, and earlier runs used up to 22 GB, so `make signoff` lets only one chip run at a time. The whole release took 4 hours 44 minutes. In the record build of commit `203bca0` the partition took 2 hours 32 minutes, including one restart of its global route stage, and the partitions' sign-off runs 44 and 46 minutes. In the record build of commit `de93edc` the partition took 2 hours 43 minutes with its views, the chip 7 minutes, the sign-off runs of the partition and the ECO partition 40 and 39 minutes, and the chip's 31 minutes.
