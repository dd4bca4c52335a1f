Design review
=============

The plan was reviewed before design work by reviewers who had no part in it and worked only from the requirements and the plan. Each fault below comes with the case that shows it. A second review of the plan added the cases SR-1 to SR-3, and the black-level ECO the cases E1 to E8. The clocking plan of release 1.2 (the flow's own core and ring trees, SRAM clocks taken from the core tree and a lead stage after detailed routing) was reviewed by one reviewer who had no part in it and read only the requirements, the specification and the change, which added the cases CR-1 to CR-9. Five faults found by driving the pins of both revisions against the documents are F1 to F5, and a review of their repair by one reviewer who had no part in it, with the requirements, the documents and the change, added FR-1 to FR-4. Three faults found the same way on the repaired design are F6 to F8, and one found the same way after their repair is F9. Flat timing of the repaired design's record build showed the pixel input budgets too short for the routes as built (FT-1), and a review of their repair by one reviewer who had no part in it, with the requirements, the specification, the constraints and that build's layout, added FT-2 to FT-5. For F1 to F7, F9 and FR-1 to FR-4 the last column names the bench run that covers the case, which fails on the design before the repair and passes after it, and the record builds of the repaired design (runs "one configuration a frame", "held fv rise, output register drive and core tree trim" and "configuration copy after one pixel clock of fv low"). The last column names the test or check of release 1.1 that covers each case, and for CR-1 to CR-9 the check that covers it in the twin build of the new plan at commit 2963a50 (run "twin build of the new clock trees"), since release 1.2 has not run. Every bench run named below ran at RTL and in gate simulation on the synthesized and final netlists of each level that it names.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - Data launched on the forwarded edge changes at the pins about 0.45 ns before pix_out_clk at the fast corner, where the -1.5 ns hold figure needs 1.55 ns after it. Slack is about -2 ns on all 14 outputs.
     - serious
     - Same-edge launch with a fixed delay line after the output registers, about 2.5 ns fast and 5.5 ns slow. One pad type for clock and data, registers and clock buffer at the east pins.
     - release 1.1: ``signoff`` slack on flambeau_chip and flambeau_chip_eco in func at the slow, typical and fast corners, where all 14 outputs meet setup and hold (frozen chip: worst setup +2.044 ns at pix_out_data[8], slow, and hold +1.046 ns at pix_out_fv, fast; ECO chip: +2.038 ns and +1.046 ns). The change window at each corner was recorded on the sixth route only, 2.61 to 4.08 ns after the edge at fast and 7.05 to 9.56 ns at slow
   * - DR-2
     - With an empty input FIFO for one cycle, a pixel starts on an odd cycle and its HIST read meets the previous pixel's write. About 180 counts a line are lost.
     - serious
     - Pixel slots only on even cycles of a free-running phase. HIST read on the even cycle, written three cycles later, bypassed against the previous pixel.
     - release 1.1: bench run ``histogram`` at RTL and in gate simulation on all four levels, passing
   * - DR-3
     - Ring fields wait for a frame start, so with the sensor stopped no soft reset or interrupt clear ever acts, and a core soft reset clears its own bit.
     - serious
     - Soft resets act at once from the holding register into the reset synchronizers. Mask and clear act when the handshake lands. The configuration copy is reset by rst_n only.
     - release 1.1: bench runs ``soft_resets`` and ``ring`` at RTL and in gate simulation on all four levels, passing
   * - DR-4
     - A saturated or dark cell gives 0/0, and a cell with one pair (L = 4000, S = 1) gives a ratio of 4000. Cells one row high lack two channels.
     - serious
     - Count valid pairs and keep the current ratio below a programmed minimum. Clamp quotients to 65535. Width a multiple of 32 and height of 16.
     - release 1.1: bench run ``grid`` at RTL and in gate simulation on all four levels, passing
   * - DR-5
     - Triggered only by the end of input, row 959 would be processed about 350 + K pixel clocks early and overflow the output FIFO.
     - serious
     - pixel_capture appends a padding line one measured line period after the last line starts.
     - release 1.1: bench run ``workload`` on all four levels, latency 1,686 pixel clocks and spread 0 over three frames, held by the goals on both latency figures
   * - DR-6
     - Only ring-domain copies of the 40 reserved bits survive synthesis, so the ECO would need a new 40-bit crossing and new flip-flops.
     - serious
     - 40 core-domain registers in black_level, loaded with the rest of a frame's configuration before its first pixel and read back through the status capture.
     - release 1.1: bench run ``ring`` reads back all 40 bits on all four levels, and ``signoff`` frozen on flambeau_core_eco keeps the clock tree with 0 changes (E6)
   * - DR-7
     - The ring leaves reset two ring_clk edges after rst_n rises, so the first two bits shifted are lost.
     - serious
     - The host shifts the first bit on the fourth edge (see SR-3).
     - release 1.1: bench run ``resets`` on all four levels, passing
   * - DR-8
     - With 40 um channels between SRAMs, global routing of ten SRAMs failed in the kit's trials, and every north-south signal crosses a bank.
     - serious
     - 80 um gaps and 60 um west and east margins. A larger partition grows the core.
     - release 1.1: global route of the rebuilt partition, 0 overflow with Metal2 at 33.4% and Metal3 at 27.4% of their resources; the macro gaps are held by the floorplan check in CI
   * - DR-9
     - After a reset at row 500 no curve build runs and the next frame adds to the old counts, so a flat tile wraps.
     - minor
     - A cut-short or abandoned frame builds nothing, and HIST and CS are cleared before the next frame.
     - release 1.1: bench run ``cut`` on all four levels, passing
   * - DR-10
     - Output row 0 would read rows -1 and -2 from uninitialized line buffers.
     - minor
     - Edge rows and columns are repeated, so no word outside the frame is read.
     - release 1.1: ``signoff`` gatesim on all four levels, 12 runs on the synthesized and final netlists from three random starts and from all ones, passing
   * - DR-11
     - Short test frames are active 12.9% of the time, so power and IR drop would be judged at a sixth of the real SRAM activity.
     - minor
     - Power is taken over the active lines of the workload run.
     - release 1.1: ``signoff`` power and ir over the workload's active lines (``[power]`` from_ns and to_ns, 3.247 to 4.340 ms of the run) on all four levels, frozen partition 43.33 mW and 0.142% of IR drop, frozen chip 66.72 mW and 0.382%, ECO partition 43.59 mW and 0.150%, ECO chip 67.09 mW and 0.384%
   * - DR-12
     - An interrupt clear waits for a frame start.
     - minor
     - As DR-3.
     - as DR-3
   * - SR-1
     - A pixel soft reset asynchronously clears the core side of the input FIFO while the core reads it, so core registers can see the empty flag change inside their setup window.
     - serious
     - Each FIFO side is cleared only by its own domain, synchronously, through a two-level link (core_link, pix_link). Streaming restarts after both links are up. The FIFO storage has no reset (F2).
     - release 1.1: bench run ``reset_sweep`` on all four levels, passing. Since F2, ``reset_sweep`` also lands a pixel soft reset on the third pixel clock of a frame, as its first word crosses the input FIFO, and ``soft_resets`` checks the output pixels sent after a core soft reset in mid-line
   * - SR-2
     - After rst_n the default grid holds the reset ratio. A ratio programmed later waits for a frame start and is never written, so dark or saturated knots keep the old ratio.
     - serious
     - The default ratio is taken when the handshake lands. When it changes, the next build writes it into the inactive grid, which becomes active at the following frame start.
     - release 1.1: bench run ``grid`` on all four levels, passing
   * - SR-3
     - rst_n rising just before a ring_clk edge can keep the synchronizer's first stage low for that edge, so the ring leaves reset after the third edge and a bit shifted on the third is lost.
     - serious
     - The first bit may be shifted on the fourth edge after rst_n rises.
     - release 1.1: bench run ``resets`` shifts on the fourth edge, passing. RTL simulation cannot show the extra cycle of a metastable release, so the case rests on the specification's rule
   * - E1
     - Offsets applied in the wrong Bayer channel, for example channels 1 and 2 swapped, shift the small sample of the wrong pixels and the estimator's sums with them.
     - serious
     - Channel ``c = 2*(y mod 2) + (x mod 2)`` selects offset bits ``10c+9:10c`` in the RTL and in the model alike.
     - release 1.1: ECO bench run ``grid`` with offsets 40, 64, 88 and 112 on flambeau_core_eco and flambeau_chip_eco, at RTL and in gate simulation, passing. The case generator checks that each swapped pair changes the output and the next grid in exactly those two channels. The RTL copy with channels 1 and 2 swapped was run in run "black-level ECO", not in the release, and failed the runs ``grid``, ``soft_resets`` and ``workload``
   * - E2
     - An offset larger than ``S`` wraps the subtraction, and a clamped pair counted by the estimator divides by a zero sum.
     - serious
     - Clamp at 0. A pair needs ``S >= 1`` after the clamp.
     - release 1.1: ECO bench run ``grid`` on both ECO levels, with samples below, at and one above their offset, and a dark frame with offsets 1023, 296, 290 and 1023 in which 518 knots have no valid pair and 40 too few. The RTL copy without the clamp was run in run "black-level ECO" and failed four runs
   * - E3
     - The offsets load at the frame start, which comes with the frame's first pixel, so that pixel took the previous frame's offset. An offset could also act within the frame in which it is written, or be lost at a soft reset.
     - serious
     - The offsets are loaded with the rest of the frame's configuration once no frame is in the core, before the frame's first pixel (F1). The offsets are reset by rst_n only.
     - release 1.1: ECO bench runs ``soft_resets`` (offsets written in mid-frame, both soft resets, read back after each) and ``ring`` (every offset bit read back and applied) on both ECO levels, passing. The copies that apply an offset one frame early or clear it at a core soft reset were run in run "black-level ECO" and failed ``soft_resets``
   * - E4
     - Logic added in front of the level_small registers could add a pipeline stage and move the latency.
     - serious
     - The subtraction and clamp sit in front of the existing register.
     - release 1.1: ECO bench run ``workload`` with offsets 20, 12, 14 and 26 on both ECO levels, latency 1,686 pixel clocks and spread 0 over three frames
   * - E5
     - The select, the borrow chain and the clamp lengthen the path into level_small, and the patch's wires can load the frozen paths beside them.
     - serious
     - The patch's cells sit between the registers that they join, with buffers on every frozen net into it. Cells in the spare pool's rows loaded the RG1 address path and missed setup by 0.089 ns, so they were moved.
     - release 1.1: ``signoff`` slack on flambeau_core_eco in every mode and corner, worst +0.0008 ns of setup (func, slow, at RG1's A_ADDR[4], against +0.0067 ns on the frozen partition) and +0.073 ns of hold (fast). The ECO stage's own session reads 1.297 ns of setup at slow and 0.213 ns of hold at fast on the level_small path. Flat timing across both ECO netlists passes in every mode and corner, worst setup +0.043 ns and hold +0.073 ns, and ``signoff`` slack on flambeau_chip_eco passes in every mode and corner
   * - E6
     - A flip-flop added by the ECO would leave the scan chains and the clock trees, and a new gate could leave a control output unknown after reset.
     - serious
     - The ECO adds gates and buffers only.
     - release 1.1: ``signoff`` frozen on flambeau_core_eco keeps the clock tree with 0 changes, ``make scan-shift`` passes all 12 chains in 1,137 cycles on the ECO netlist with the frozen chain list, and ``make check-reset`` finds every control output known
   * - E7
     - A patch mapped by hand onto a routed database can differ from the RTL.
     - serious
     - The cone is proved equal to the RTL by a SAT check in the mapping script.
     - release 1.1: ``signoff`` equiv on flambeau_core_eco against the patched RTL synthesized in full (``make eco-synth``), 6 of 6 items, with all 5,960 registers and 2,202 macro inputs proved
   * - E8
     - The patch's new wires run beside the RG0 and RG1 pins and through the LB0-TC0 gap, where they can break antenna and density rules.
     - serious
     - Diodes where the router's check finds a violation, a diode beside every gate on the patch's nets above 90% of an unprotected limit, and the metal fill made again over the whole partition.
     - release 1.1: ``make check-antenna`` on the ECO chip's GDS, no marker. ``signoff`` antenna and DRC with the density rules pass on flambeau_core_eco, and DRC with the density and extra rules passes on the ECO chip's own layout, with the partition as a black box. The first ECO route gave 12 markers on three gates at 200.3 of 200, which the router's check had read as 199.75
   * - CR-1
     - The lead stage could only take out buffers that it had added, so a macro whose routed lead came out short stayed short, was still counted as changed, and two more rounds ran on an unchanged database. A tap chosen against all core registers can miss a macro's own registers by 0.1 ns.
     - serious
     - The tree stage picks each tap against the registers on that macro's own paths, for 0.9 ns, so the routed stage only adds delay. A macro counts as changed only when a buffer goes in or out.
     - ``make check-clock-skew`` judges each macro's lead at the slow corner within 0.15 ns of 0.8 ns on the final layout. The lead stage prints each macro's lead in every round. In the twin build of commit 2963a50 the final partition's leads read 0.733 to 0.849 ns (0.707 to 0.849 ns after the ECO)
   * - CR-2
     - One sg13g2_buf_2 in front of a sg13g2_buf_16 takes 0.14 to 0.17 ns at the slow corner, more than twice the window of 0.06 ns, so a lead 0.08 ns long would swing past the target and back in each round.
     - minor
     - The step is reckoned at 0.15 ns and the window is half a step, 0.08 ns.
     - the lead stage's rounds in the build log. In the twin build of commit 2963a50 no macro changed from the third round on, and every lead stayed within 0.08 ns, while the stage's balance step still sized 32 and 22 tree buffers in rounds 3 and 4
   * - CR-3
     - The lead stage edited the netlist before it started the incremental global route, so the nets of a removed buffer kept no guides. A trial on the release 1.1 layout ended with 6 nets unrouted.
     - serious
     - Fill cells come out and the incremental global route starts before any edit. The stage fails, naming the nets, when a net is left unrouted.
     - the lead stage's routing check, and ``signoff`` routing and DRC on flambeau_core
   * - CR-4
     - The hold repairs after the tree, after global routing and on the routed wires ran without a setup margin, so they could take back the setup margin that the setup repairs had kept. The last hold step added a delay cell of up to 0.78 ns wherever setup was at least 1 ns.
     - serious
     - Every hold repair keeps 0.3 ns of setup. The last hold step leaves a pin whose setup is under 1.1 ns.
     - ``signoff`` slack at func slow on both partitions, which must read at least +0.3 ns. The twin build of commit 2963a50 read +0.990 ns (+0.995 ns after the ECO) in ``signoff`` slack under ``--record``, and hold +0.062 ns (+0.057 ns) at the fast corner
   * - CR-5
     - The insertion figure of 0.14 ns a cell was not derived from the kit's cells, which give 0.13 to 0.29 ns each at the slow corner with their wires, and the trunk has one repeater fewer than the text said.
     - minor
     - The specification gives the figures measured on the routed tree.
     - ``make check-clock-skew`` judges the core tree's mean insertion at the slow corner against 2.6 ns
   * - CR-6
     - Branch points with one load are faster than those with four, and a gated cluster is 0.036 ns slower than an ungated one, so equal cell counts leave about 0.34 ns of skew, above the 0.30 ns target. The first routed build read 0.371 ns.
     - serious
     - Six passes at the tree stage weaken the first buffer of each branch that arrives more than 0.03 ns before its latest sibling, and the stage after detailed routing repeats the balance on the extracted wires, where it may also make a weakened buffer stronger again. Sizing the leaves of late clusters after routing was tried first and raised the skew from 0.362 to 0.401 ns, so it was dropped.
     - ``make check-clock-skew`` judges the core tree's skew at the slow corner against 0.30 ns. The twin build of commit 2963a50 read 0.232 ns on its final partition (0.234 ns after the ECO), run "twin build of the new clock trees"
   * - CR-7
     - The lead derivation took the worst entry of the macros' hold tables as typical, misstated the read slack at zero lead and named only the fast corner, while at this layout's slews an input driven straight from a register binds at the slow corner, where a lead of 0.65 ns leaves it no hold.
     - minor
     - The specification derives the lead from release 1.1's worst read and the hold times at this layout's slews, and gives the lower end of about 0.7 ns.
     - ``signoff`` hold on flambeau_core at both corners, which covers every SRAM input
   * - CR-8
     - An SRAM or test clock buffer drives one wire to its pin of any length, and at 1 mm the wire's slew at the pin nears the clock slew limit.
     - minor
     - A tap wire over 500 um gets a second buffer at its middle, and taps over 1 mm from the pin are passed over.
     - ``signoff`` slew and clocks on flambeau_core. In the twin build of commit 2963a50 the worst SRAM clock pin read 0.102 ns at slow, and the worst clock pin of all 144.03 ps of 150 ps at typical, on a pixel capture register that a wire buffer of the pixel tree drove from 790 um away, which the tree stage now gives a buffer of its own
   * - CR-9
     - A clock gate copy joins a register's scan enable net, which the resizer had already split at the kit's fanout limit of 8, and the resizer leaves nets of a constant alone.
     - minor
     - The tree stage lifts the case analysis of scan_en and scan_mode while it repairs slew, capacitance and fanout, as the resize stage does, and so does the repair round on the routed wires.
     - ``signoff`` slew, capacitance and fanout on flambeau_core
   * - F1
     - A load that lands between a frame's fv rise and its first pixel, or whose handshake meets the pop of the frame's first word, gives the frame the old width and height with the new steps, noise table, thresholds and offsets, because geometry, image fields and offsets were taken at three moments.
     - serious
     - Every image field and the offsets are copied with the geometry request that the pixel domain takes between frames, and the acknowledged copy is loaded once no frame is in the core. A frame runs on the configuration pending at its fv rise.
     - bench run ``ring``: a load 250 pixel clocks after an fv rise that changes the width from 64 to 96 with every other field, and eight loads whose handshake meets a frame's first pop; each frame must match the model on one configuration
   * - F2
     - A pixel soft reset three pixel clocks after a frame's first pixel clears the input FIFO entry that the core is popping. The zero word adds a count to HIST tile (7,3), and the curves of the next complete frame differ by up to about 300 codes at clip limit 255.
     - serious
     - The FIFO storage has no reset. Only the pointers are cleared, each by its own side.
     - bench runs ``reset_sweep`` (the soft reset at four offsets, two complete frames checked after each) and ``soft_resets`` (output pixels after a core soft reset in mid-line)
   * - F3
     - The end-of-frame word waited for fv to fall, so with fv high 8.2 line periods after the last line the builds ran into the next frame, whose first pixels came out 0 with input_overflow.
     - serious
     - The end-of-frame word follows the padding line. Lines before fv falls are dropped with line_error, and a new frame needs an fv rise.
     - bench runs ``blanking`` (fv high 8.2 lines, next frame ten lines on, frame_end within 16 pixel clocks of the padding line) and ``cut`` (fv falling 1,000 pixel clocks late, two extra lines)
   * - F4
     - A default build wrote the live default ratio, so a default landing during the build, or with the load that ends a core soft reset, gave a grid of two ratios.
     - serious
     - The build writes the default taken when it was decided, held through the build.
     - bench run ``grid``: a second default at knot 75 of a default build, and a new default with the load that ends a core soft reset
   * - F5
     - scan_en was held by case analysis in shift and capture, so no path from it was timed, although the tester changes it between the last shift edge and the capture edge.
     - serious
     - scan_en is a tester input in both test modes at both levels, and three fixed delay cells at its port cover hold.
     - ``signoff`` slack in shift and capture at both levels. On the clock tree stage's placement estimates, 5 SCE pins miss hold by up to 0.125 ns at slow without the delay cells, and every SCE passes with them (hold +1.795 ns slow, +1.008 ns fast)
   * - FR-1
     - The scan step's first delay cells were not fixed, and the floorplan's buffer removal deleted them, while the floorplan check traced through delay cells and passed without them.
     - serious
     - The cells are fixed, and the floorplan check requires every SCE behind the three cells.
     - ``make check-floorplan`` in CI, seen to fail on a database without the cells
   * - FR-2
     - The planned six cells took 3.5 ns at slow, less than the 4.5 ns stated, and made the falling-edge capture registers' setup tight.
     - minor
     - Three cells, sized from the measured miss without them. The specification gives the measured figures.
     - ``signoff`` slack in shift and capture at both levels
   * - FR-3
     - The offsets read back in blanking were stated to change when the pixel domain took the copy, while the core loads it only after its 96-clock drain.
     - minor
     - The interface states the earliest load, 3 pixel clocks and 97 core clocks after the padding line.
     - bench run ``ring``, status captures in blanking
   * - FR-4
     - A default that lands in the cycle that decides a build was written by that build and stayed pending for the next, or missed a build stated to write it.
     - minor
     - The default is taken in the deciding cycle, with the decision, and one that lands in that cycle counts for the next build.
     - bench run ``grid``: while one default is pending, a second lands one core clock before the deciding cycle, in it and one clock after it, and the two frames after each must match the model. It fails on RTL that takes the default one cycle earlier or later. The run also covers defaults that land before a build and during one. These sections ran in gate simulation first in the record build of commit f41388a
   * - FT-1
     - Flat timing of the record build of commit 203bca0 read pix_in_data[0] 0.61 ns later than the partition's timing and missed setup by 0.015 ns. The pixel input pads drive up to 1.8 mm of route to the north channel, three times the allowance of the budgets, and the buf_2 model of the clock pad moved the capturing edge a second time.
     - serious
     - The pixel input maxima are taken from the routes as built, with the clock pad model added back and the port driver's delay into the route taken out, 4.86 and 5.99 ns.
     - ``make check-flat-timing`` of the record build of commit de93edc under both Liberty revisions, and ``signoff`` slack of the partition
   * - FT-2
     - The kept falling-launch minimum of -0.26 ns read hold up to 0.14 ns better in the partition than in flat timing at slow (pix_in_data[11] and [10], the short routes), because the clock pad's slow edge slows the pixel clock multiplexer and the clock's route adds 0.18 ns.
     - minor
     - -0.45 ns, below the -0.40 ns that matches flat timing on that layout.
     - as FT-1, hold at both corners
   * - FT-3
     - The budgets left out the slow edge at the partition's first cell. A hold delay cell behind the 1.8 mm route took 1.154 ns in flat timing against 0.846 ns in the partition, so the new maxima held in functional mode by 0.042 ns only, and in the test modes the pixel inputs stayed 0.15 ns optimistic.
     - serious
     - The pixel inputs get 0.20 pF of the route as an outside load on their buf_2 driver, for edges of 0.65 to 0.82 ns at slow, and 11.60 ns in the test modes.
     - as FT-1, in every mode
   * - FT-4
     - The input pad table was taken at a 1.0 ns edge, while the pad library, which measures from 10 to 90%, sees the board's 1.0 ns edge as 1.33 ns, which makes the pad fall up to 0.19 ns later.
     - minor
     - The table at 1.33 ns. Ring inputs and tester inputs take 46.44 and 11.44 ns, and the chip's rst_n bound of 10.81 ns is kept as the tighter.
     - ``signoff`` slack of both levels in every mode
   * - FT-5
     - In the test modes pix_out_clk falls on the falling edge of core_clk, which the input pad delays 1.2 ns more than the rising one, and the budget counted only the rising edge, so the partition read its setup 0.68 ns better than flat timing did.
     - minor
     - A budget of its own for pix_out_clk's falling edge, 15.67 ns.
     - as FT-1, shift and capture
   * - F6
     - A frame whose fv rose while the last frame's padding line or end-of-frame word was still being sent was never taken, since pixel_capture took a frame only at an fv edge seen with no frame in progress. On lines of 80 pixel clocks every rise from 2 clocks after the fv fall through the clock that ends the padding line lost the frame.
     - serious
     - The rise is held and the frame is taken right after the end-of-frame word. One rise is held, so every rise in that time belongs to the same frame.
     - bench runs ``cut`` (the next fv rise at 39 positions from 2 clocks after the fv fall to 16 clocks after the padding line) and ``geometry`` (10 positions on lines of 400 pixel clocks), at RTL and in gate simulation in the record build of commit f41388a
   * - F7
     - A copy of the configuration that waited for the last frame was taken only after a frame whose fv rose on the first clock after the padding line, so that frame ran on the configuration from before the load.
     - serious
     - The pixel domain takes the copy once the frame's fv has fallen, and never between an fv rise and the start of its frame. The second window of a handshake during a frame covers an fv rise before the end of the padding line.
     - bench run ``geometry``: a load in row 3 of a frame and the next fv rise on the clock that ends the padding line or 1 to 3 clocks after it, at RTL and in gate simulation in the record build of commit f41388a
   * - F8
     - The shortest vertical blanking was counted from the last line, which is too early after a frame cut short whose fv falls late, or after a frame with no line, since the drain and the clears start after its end-of-frame word. The next frame's first pixels came out 0.
     - minor
     - The 20,200 core clocks are counted from the end of the padding line, or from the fv fall of a frame with no line (Frame format, Blanking budgets).
     - none. The documents were corrected, and no run drives a frame at that bound after a frame cut short
   * - F9
     - A copy that waited for the last frame was still missed when fv stayed low for a single pixel clock, since the copy waited for a register set one clock after the fall, and in that clock the new rise or the held rise blocked it. The next frame ran on the configuration from before the load, complete or cut short.
     - serious
     - The copy may be taken from the clock in which the fall is seen.
     - bench runs ``geometry`` (a load in row 3 of a frame, then fv low for one pixel clock at 9 positions from the end of the last line to the clock after the padding line on lines of 80 pixel clocks and 4 on lines of 400, two of them with a new height) and ``cut`` (the same after frames cut short, at 5 positions), at RTL and in gate simulation in the record build of commit bdb1a69
