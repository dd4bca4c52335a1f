# Flambeau-HDR

Flambeau-HDR is a split-pixel HDR merge and local tone-mapping chip for automotive cameras in IHP SG13G2. It takes 1280x960 RGGB frames at 30 frames/s from a split-pixel sensor on a 12-bit DDR bus, corrects the small-pixel sample by a ratio grid that it estimates itself, merges both samples into a 20-bit value with a noise-table blend and a motion fallback, and tone-maps the result to 12 bits with clip-limited curves from 8x4 tile histograms. The chip is a pad-ring top `flambeau_chip` around one hardened partition `flambeau_core` that holds all logic and ten SRAMs.

![Routed flambeau_core](runs/routed.png)

This repository is not signed off. Both levels are built by `make` from the checkout to GDS, and `signoff` has run on each level in every mode at the slow, typical and fast corners. What it still finds is listed, with its figure and cause, in `signoff/pending`.

## Targets and measured results

Layout figures come from the second routed build of the partition, made by the flow of commit `d822359` (run "second route" in `runs/index.rst`), and from `signoff run` on it. Bench figures come from commit `0eee2be`, with RTL unchanged since `73f6d9a`.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock, setup | 106 MHz (9.434 ns) at slow, 1.08 V, 125 C, 5% OCV | -0.083 ns on 3 pixel-input paths, every internal path met | `signoff` slack, func, slow |
| Hold | closed at every corner | -2.07 ns on pix_in_data to the first scan flip-flops' scan inputs in func, -0.30 ns in the test modes | `signoff` slack |
| Latency, input pixel to output pixel | at most 1,690 pixel clocks, identical every frame | 1,686, spread 0 | bench `workload`, 3 frames |
| Core clocks per pixel | at most 2.0 | 2.000 | bench `throughput` |
| Cells | about 31,000 | 30,566 synthesized without buffers and ties, 40,149 placed with buffers, hold and clock cells | synthesis, final database |
| Starting utilization | 53% | 51.95% at the floorplan, 55.9% final | `make check-utilization` |
| Global route overflow | none | 0 | flow, global route |
| Static IR drop | 2% of 1.2 V in the partition | passes on the first route; the second route's run was stopped before ir | `signoff` ir |
| Electromigration | DC limits of the technology LEF | passes on the first route (worst 0.52 of the limit) | `make check-electromigration` |
| Scan shift | every chain | 12 chains of 496 or 497 flip-flops pass | `make scan-shift` |
| Four-state reset | no control output unknown after reset | all six known in 60,000 samples | `make check-reset` |
| Mutants caught | 26 of 30, 14 of 20 | passes | `signoff` mutants |
| RTL coverage | 90% of lines and branches | passes | `signoff` coverage |
| DRC, LVS | no marker | not finished: both runs were stopped out of memory during DRC | `signoff` drc, lvs |

## Closed and open

Closed:
- Specification (`doc/specification.rst`), interface (`doc/interface.rst`), review table (`doc/design_review.rst`) and the pad list with board timing (`doc/pad_list.rst`, made by `scripts/pad_list.tcl`).
- Bit-exact reference model and the chip-level testbench. All 11 runs pass at RTL and on both gate netlists.
- The partition flow from synthesis through scan stitching, clock trees, hold repair, routing, fill, GDS and the hand-off views (LEF, Liberty for each corner, netlist, SPEF, SDC), and the chip flow from the pad ring to GDS with seal ring and fill.
- Equivalence, crossings, constraints, routing, grid, power, antenna and placement checks of the partition pass.
- The project's own scripts, each seen to fail on a bad input: scan shift simulation, four-state reset simulation, utilization, electromigration, clock skew and insertion delay at the port registers, and the pad list check pass on the second route. Flat timing runs and fails, as listed in `signoff/pending`.

Open, with figures in `signoff/pending`:
- Setup of three pixel-input paths and hold of the scan inputs beside them, where hold buffers and the input window meet.
- 31 pins over the slew limit and six ring clock pins over 150 ps at the typical corner.
- DRC and LVS of both levels, and IR drop and electromigration of the second route, which did not finish. On the first route the partition's Activ and Metal1 to Metal4 density was under 35%; decap cells and a denser metal fill are the next step.
- The spare-cell pool beside RG0 and RG1 is not placed yet.
- At the chip: output setup into 10 pF, the input pads' load from long routes, constraints of the partition's clock pins in the test modes, and LVS until the partition's own DRC and LVS pass.
- The production-revision ECO.

## RTL freeze

RTL is frozen at commit `73f6d9a`, the last commit that changed `rtl/`. Later RTL changes need a reason from a report, a review or a failing test. The outline fixed with it is derived in the specification (Floorplan, Outline at RTL freeze):

| Level | Outline | From |
|---|---|---|
| flambeau_core core | 1,935.36 um square | 1,934,421 um2 of cells and macros at 53% is 1,910.46 um, rounded up to 64 steps of 30.24 um |
| flambeau_core partition | 1,995.84 um square | core plus one 30.24 um ring step on each side |
| flambeau_chip die | 2,760 um square | partition plus 2 x 380 um of seal ring, bond pad, pad cell and channel, rounded up to 10 um |

## Building

The project needs the installed tools: `signoff` (the project's sign-off), OpenROAD-flow-scripts in `$FLOW_HOME`, OpenROAD, Yosys, Verilator, Icarus Verilog, KLayout and the IHP SG13G2 kit in `$PDK_ROOT`.

| Command | Does |
|---|---|
| `make ci` | the test command: function checks, coverage and mutants, the partition through global placement and scan stitching, the floorplan and scan check, and the early constraint checks of both levels |
| `make views` | the partition from synthesis to `6_final.gds` and the hand-off views in `build/flambeau_core/views/` |
| `make chip-gds` | the chip around the routed partition, to `build/flambeau_chip/6_final.gds` |
| `make -k signoff` | both levels from the checkout to GDS, `signoff run` on each, and the project's own scripts |
| `make scan-shift`, `check-reset`, `check-utilization`, `check-electromigration`, `check-clock-skew`, `check-flat-timing`, `check-pad-list` | the own scripts one by one |

Each stage is rerun when the content of its inputs changes. `build/` may be a link to a cache folder. A full build of the partition takes about 45 minutes on 6 threads, and a sign-off run of it about half an hour.
