# Flambeau-HDR

Flambeau-HDR is a split-pixel HDR merge and local tone-mapping chip for automotive cameras in IHP SG13G2. It takes 1280x960 RGGB frames at 30 frames/s from a split-pixel sensor on a 12-bit DDR bus, corrects the small-pixel sample by a ratio grid that it estimates itself, merges both samples into a 20-bit value with a noise-table blend and a motion fallback, and tone-maps the result to 12 bits with clip-limited curves from 8x4 tile histograms. The chip is a pad-ring top `flambeau_chip` around one hardened partition `flambeau_core` that holds all logic and ten SRAMs.

![Routed flambeau_core of the repaired design, record build of commit 203bca0](runs/one-configuration.png)

The frozen design is the partition and chip that `make` builds from this repository, and the production revision subtracts a per-channel black-level offset from the small-pixel sample as an ECO on the frozen routed database (`make eco`), with sign-off configurations of its own, `flambeau_core_eco` and `flambeau_chip_eco`. The picture shows the repaired design's partition, drawn from the record build's final database.

**The repaired design is recorded, not released.** Five faults were found at the pins of release 1.1 (`doc/design_review.rst`, F1 to F5): a frame could run on fields of two loads, a soft reset could clear a FIFO word that the other domain was reading, the end-of-frame word waited for fv to fall, a default build could write two default ratios, and scan_en was never timed. The RTL, the test-mode constraints and the scan step are repaired, the bench has a test for each fault that fails on the old RTL, and a review of the repair added FR-1 to FR-4. One `make signoff SIGNOFF_FLAGS=--record` in a fresh clone built all four levels of the repaired design from an empty folder (`runs/one-configuration.rst`). The ECO partition gave SIGNOFF PASS and the ECO chip has no verdict: its run was stopped after 43 minutes, 27 of them in DRC, which read the whole ECO partition because the partition's report was missing when it started. The partition failed only the crossings check, because rst_n's crossings into the registers were listed for capture but not for shift, where they are live now that scan_en is timed; with the listing for shift (commit `203bca0`) the crossings check alone passes on the same build. The chip failed only `levels`, which reads the partition's report. Flat timing of the frozen chip misses func slow setup by 0.015 ns at a pixel input, where the partition's views pass (`signoff/pending`), and every other own script that finished passes on both revisions. The figures below come from that build. Commits after `203bca0` change only documents, run records, `signoff/pending` and `runs/signoff.csv`.

**Release 1.1 is signed off, but with the five faults.** One `make signoff` in a fresh clone of commit `0b15409` gave SIGNOFF PASS under `--release` at all four levels (`runs/release-1.1.rst`), and its figures stay in that record. Its RTL has the faults F1 to F5, so its layout is not the one to hand over.

**Release 1.2 has not run.** The committed flow also carries the clock trees of our own (specification, Clocking), which the twin build of commit `2963a50` first built through (`runs/clock-tree-twins.rst`), and commit `41ce14c`'s change for the clock pin slew at the pixel capture registers, which the record build is the first to build through. A release run from a clean clone at the start of a session, with its hand-off, is the next step.

Release 1.0 (`runs/release-1.0.rst`, commit `23274df`) stays recorded as it ran: no level passed there.

## Targets and measured results

Every figure comes from the record build of the repaired design at commit `203bca0` (`runs/one-configuration.rst`), from `signoff run --record` on each level and from the project's own scripts on the same build. `signoff` times mode func at the slow, typical and fast corners, and the test modes shift and capture at the slow, typical and fast corners. Release 1.1's figures are in `runs/release-1.1.rst`.

| Target | Specification | Frozen design | ECO | Source |
|---|---|---|---|---|
| Core clock, setup | 106 MHz (9.434 ns) at slow, 1.08 V, 125 C, 5% OCV | met in every mode and corner, worst +0.593 ns (func, slow, pix_in_data[0] into the capture register) | met, worst +0.593 ns at the same pin | `signoff` slack, partition |
| Hold | closed at every corner | met, worst +0.060 ns (fast, every mode, into LB0's A_DIN[34]) | met, worst +0.058 ns at the same pin | `signoff` slack, partition |
| scan_en in shift and capture | tester budget of 0.76 to 11.26 ns at the partition | met, setup +3.542 ns at slow into the falling-edge capture registers, no scan_en path among the worst hold | met, setup +3.542 ns | `signoff` slack, partition |
| Pixel outputs | 8.0 ns setup, -1.5 ns hold against pix_out_clk into 10 pF | met, worst setup +2.173 ns (pix_out_data[9], slow), hold +0.985 ns (pix_out_data[5], fast) | slack passed in the ECO chip's run, which was stopped before its report | `signoff` slack, chip, func |
| Pixel inputs | 4.5 ns max and 1.0 ns min after each edge | met, worst setup +0.462 ns (pix_in_data[0], slow); worst hold of any input +0.545 ns (ring_in, fast) | as above | `signoff` slack, chip, func |
| Chip test modes | 40 ns test clock, tester budgets of 1.0 to 10.0 ns in and 0.0 to 10.0 ns out | met, worst output setup +1.492 ns (pix_out_clk, slow), input hold +1.328 ns (scan_en, fast), scan_en setup +5.502 ns (slow) | as above | `signoff` slack, chip, shift and capture |
| Flat timing of both levels | every mode and corner | **missed at func slow: setup -0.015 ns** at the pixel input `pair_small[0]_reg` (-0.049 ns with the kit's Liberty 0.1.4); every other mode and corner met, worst hold +0.060 ns (fast) | **missed at func slow: setup -0.015 ns** at the same pin (-0.049 ns with the kit's Liberty); hold +0.058 ns (fast) | `make check-flat-timing` |
| Latency, input pixel to output pixel | at most 1,690 pixel clocks, identical every frame | 1,686, spread 0 | 1,686, spread 0, with offsets programmed | bench `workload`, 3 frames |
| Core clocks per pixel | at most 2.0 | 2.000 | 2.000 | bench `throughput` |
| Grid build in blanking | within 40 input lines after the frame's last line | 5.55 lines | 5.55 lines | bench `blanking`, from cause grid_swap on irq |
| Curve build in blanking | within 40 input lines after the frame's last line | 2.61 lines | 2.61 lines | bench `workload`, from cause curves_done on irq |
| Cells | about 31,000 | 31,308 logic cells synthesized, buffers and ties aside | 31,436 logic cells synthesized | `signoff` size |
| Starting utilization | 53% | 53.03% at the floorplan, 56.82% final | 56.88% final | `make check-utilization` |
| Global route overflow | none | 0 | not printed by the incremental route | flow |
| Static IR drop | 2% of 1.2 V in the partition, 1% at the top | 0.108% in the partition (VDD), 0.409% (VSS) at the top | 0.108% in the partition (VDD), not judged (ECO chip run stopped) at the top | `signoff` ir |
| Electromigration | DC limits of the technology LEF | worst 0.187 of the limit (VDD Metal1) | VSS worst 0.188 of the limit (Metal1); the VDD half had not finished when this was written | `make check-electromigration` |
| Slew | 1 ns, and the Liberty limits | met, worst SRAM input RG0's A_DIN[57], 0.4885 ns of 0.5952 ns (82%) | met, the same worst pin and figure | `signoff` electrical, slow |
| Clock pin slew | 150 ps at typical | worst 49.1 ps | worst 49.4 ps | `signoff` clocks |
| Skew at port registers | 3% of the period or 500 ps from the group's mean | worst 0.241 ns from the mean (clk_pix, slow), 0.556 ns of 1.2 ns for the 6,442 registers behind scan_en in the test modes | worst 0.241 ns (clk_pix), 0.566 ns of 1.2 ns behind scan_en | `signoff` clocks |
| Core tree and SRAM clock lead | tree skew 0.30 ns, mean insertion 2.6 ns, each lead 0.8 ns within 0.15 ns, at slow | skew 0.297 ns, mean 2.391 ns, leads 0.761 to 0.853 ns | skew 0.297 ns, mean 2.392 ns, leads 0.761 to 0.853 ns | `make check-clock-skew` |
| Scan shift | every chain | 12 chains of 535 or 536 flip-flops in 1,177 cycles | the same chains pass on the ECO netlist | `make scan-shift` |
| Four-state reset | no control output unknown after reset | all known in 60,000 samples | all known | `make check-reset` |
| Mutants caught | 26 of 30, 14 of 20 | 27 of 30, 20 of 20 at the partition, 17 of 20 at the chip | 27 of 30, 19 of 20 at the partition, on a patched copy made before the test for the last control survivor | `signoff` mutants |
| RTL coverage | 90% of lines and branches | 99.8% of lines, 99.4% of branches | 99.8%, 99.4% on the patched RTL | `signoff` coverage |
| Antennas | the kit's ratios, with a diode counted only on the layers that join it | no marker on the chip's GDS | no marker on the ECO chip's GDS | `make check-antenna` |
| DRC, LVS | no marker | partition: DRC 0, LVS pass; chip: DRC 0 with the kit's extra rules on the top's layout, LVS pass | partition: DRC 0, LVS pass; ECO chip not judged | `signoff` drc, lvs |
| Power, typical, workload's active lines | 50 to 90 mW planned for the core | partition 46.44 mW, chip 69.79 mW | partition 46.67 mW, chip not judged | `signoff` power |

## Closed and open

Closed:
- Specification (`doc/specification.rst`), interface (`doc/interface.rst`), review table (`doc/design_review.rst`), the pad list with board timing (`doc/pad_list.rst`, made by `scripts/pad_list.tcl`) and the integration notes (`doc/integration.rst`). The interface states the outcome wherever requests meet, including the frame's configuration at its fv rise, the end of a frame with fv held high, where pix_in_clk may stop, the shortest legal vertical blanking and the defaults of a build.
- The five faults F1 to F5 found at the pins: one configuration a frame, FIFO storage without reset, the end-of-frame word after the padding line, a default build that holds its default, and scan_en timed in shift and capture with three fixed delay cells at its port. Each has a bench test that fails on the old RTL, and the review of the repair (FR-1 to FR-4) was acted on.
- Bit-exact reference model and the chip-level testbench, 12 runs at RTL and in gate simulation at the frozen partition, the frozen chip and the ECO partition of the record build (the ECO chip's run was stopped before its gate simulation ended). The sections added for the chip's survivors and for FR-4 ran at RTL only. Mutants at the partition 27 of 30 and 20 of 20 in control logic, and at the chip 30 of 30 and 18 of 20. The three survivors of the partition and the two of the chip are shown equivalent in functional mode (`runs/bench-and-mutants.rst`).
- The partition flow from synthesis through scan stitching, clock trees of our own with the SRAM clock lead, hold repair, routing, repair and drive rounds on the routed wires, antennas, fill, GDS and the hand-off views; the chip flow from the pad ring to GDS with seal ring and fill; and the black-level ECO as patches in `eco/` with `make eco`.
- `make signoff` rebuilds all four levels from a clean clone, runs `signoff run` on each and the own scripts on both revisions, and gathers the hand-off folder with `make handoff`.
- The project's own scripts, each seen to fail on a bad input: scan shift simulation, four-state reset simulation, utilization, electromigration, clock skew and SRAM clock lead, the pad list check, flat timing, the strict antenna deck, the build times in blanking, the ECO chip against the frozen chip, and the floorplan, scan and scan enable delay check in CI.
- Release 1.1 (`runs/release-1.1.rst`) stays signed off as it ran, with the faults F1 to F5 in its RTL.

Open:
- Flat timing of the chip: func slow setup -0.015 ns at `u_core/u_pixel_capture/pair_small[0]_reg/D` (-0.049 ns with the kit's Liberty), listed in `signoff/pending`. The partition's constraints model the input pad's drive as a sg13g2_buf_2, where the pad gives an edge of about 0.86 ns, so its views read the pixel inputs about 0.46 ns early. The repair is a port transition close to the pad's in the partition's constraints and a new partition build.
- The ECO chip's sign-off on the record build, stopped in its DRC. Its slack, electrical, clock, corner, parasitics and routing checks had passed. `runs/signoff.csv` keeps the twin build's rows for flambeau_chip_eco.
- Release 1.2: a `make signoff` under `--release` from a clean clone of the repaired design, its record compared, and the hand-off of that run. `runs/signoff.csv` holds the record build's figures.
- A spare pool where a later metal-only change would need it (below).

Weaknesses seen but not failing:
- The lead stage's balance step does not settle. In the record build it sized 134, 64, 32 and 31 core tree buffers in its four rounds, and the tree skew on routed wires read 0.340, 0.357, 0.300 and 0.335 ns. After the repair rounds `make check-clock-skew` reads 0.297 ns against its limit of 0.30 ns.
- Setup at func slow is limited by the pixel input port path (+0.593 ns at pix_in_data[0]). In the twin build of `2963a50` the view against flat timing gap at these inputs was about 0.46 ns, because the partition's constraints model the input pad as a sg13g2_buf_2; the constraints have not been changed for it.
- The bench tests of F1 (handshakes that meet a frame's first pop) and F2 hit a window of one core clock by sweeping sub-clock offsets, and the test for the pending noise table lands its load 1.25 to 3 core clocks before the copy is sent. A pipeline change of a few cycles could move these cases out of their window while the runs still pass. The test of FR-4 places a default's handshake by its offset from frame_end on irq, so it counts on the 96-clock drain in the same way.
- The pixel tree is still the tree builder's.
- The ECO left the spare pool unused. Its cells sit in the north channel while the black-level registers were placed in the river, 576 um and more away, so a later change there also needs new cells.
- The kit's extra DRC rules inside the partition ran only on earlier builds (`runs/clock-tree-twins.rst`), not on the record build.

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

Each stage is rerun when the content of its inputs changes. `build/` may be a link to a cache folder. The stages up to the scan stitching run at `NUM_CORES` (8) threads. From the resize on every stage runs on one thread except the detailed router, which takes `ROUTE_CORES` (6), because the timer's slacks varied between runs at six threads. In release 1.1 the partition took 2 hours 37 minutes in a fresh clone, the chip 8 minutes after it, and the ECO partition and its chip 41 minutes, beside the frozen partition's sign-off run. A sign-off run of a partition took 38 and 42 minutes at 4 threads. A chip's sign-off run took 36 minutes at 2 threads, and earlier runs used up to 22 GB, so `make signoff` lets only one chip run at a time. The whole release took 4 hours 44 minutes. In the record build of the repaired design the partition took 2 hours 32 minutes, including one restart of its global route stage, and the partitions' sign-off runs 44 and 46 minutes.
