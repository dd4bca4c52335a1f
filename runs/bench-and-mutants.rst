Bench and mutants at RTL
========================

The bench's 12 runs pass on the RTL in 22 to 27 s of simulation at each level. Coverage passes its 90% bars on lines and branches. The mutant check draws 30 mutants over all modules and 20 in control logic.

Baseline read through Yosys
---------------------------

The first mutant run failed before any mutant was on, because the RTL as Yosys reads it did not pass the workload::

    ERROR at 1607918.884 ns, step 4: frame 1 pixel (81, 0): expected b75, got b7f
    SUMMARY test workload: 3 frames, 122880 pixels checked, 1 ring accesses, 52990 errors

Frame 0 runs on the default grid, where every knot is equal, so only frames after a grid build showed it. Replacing one unit at a time by its Yosys reading found the estimator. Its knot word was written by an indexed part-select with a concatenated index, ``knot_word[{channel, 4'd0} +: 16]``. Written as a case on the channel, the estimator reads the same in both, and the baseline passes. Synthesis reads the RTL through Yosys too, so indexed writes elsewhere deserve a look once gate-level simulation runs.

Survivors
---------

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Outcome
   * - 101
     - the ring's request is never reset
     - caught by ``resets``: a load held over rst_n with core_clk stopped, then the first load after reset must land
   * - 103
     - the pending noise table follows the holding register every cycle
     - caught by ``ring``: loads that land 40 to 100 ns after a frame's first pixel must not change that frame
   * - 6
     - the ring's request stuck at 1 in the snapshot copy
     - survives; the snapshot is rewritten with the value it holds, because no take or core reset can happen in the two ring clocks after a handshake
   * - 19
     - an output FIFO pointer synchronizer's first stage never reset
     - survives; the reset synchronizer releases after two pixel clocks, by when the stage holds a fresh sample, and the read side is held clear while the link is down
   * - 26
     - CS read enable also high on writes
     - survives; the write-through only changes the read register, which the estimator never uses between a write and its next read

The three survivors were argued equivalent from the RTL and the schedule, and later checked as follows on scratch harnesses that are not kept in the repository:

* Survivor 6: a SymbiYosys proof of the original and the mutated ring, each with its core reset synchronizer, found ``snapshot``, ``take``, ``holding[463]``, ``load_overrun_toggle`` and the core reset equal at all times, unbounded, with scan_mode held at 0. With scan_mode free the proof fails at step 13, since changing scan_mode mid-run resets the ring domain alone. The specification holds scan_mode static in functional mode.
* Survivor 19: a proof that ``empty`` of the output FIFO is the same in both copies whenever the link is up passed at the built depth (5 address bits) for a first stage that keeps clocking in reset, in 136 s. For a first stage that holds its value in reset it passed at 3 address bits and was stopped undecided at 5. Without the link condition it fails, so the mutant changes ``empty`` only while the link is down.
* Survivor 26: a second CS macro with A_REN held at 1 ran beside the real one through all 11 bench runs. Its read data differed in 24,173 to 526,613 cycles a run, and never in one of the 5,120 to 22,474 cycles in which the estimator uses the read data. A shadow that drops one read, as a control, mismatched in the workload run.

No test at the pins can catch them in functional mode, so no bench run was added for them.

.. list-table::
   :header-rows: 1

   * - Draw
     - Caught before
     - Caught after
     - Bar
   * - all modules
     - 27 of 30
     - 27 of 30
     - 26
   * - control logic
     - 18 of 20
     - 20 of 20
     - 14

Not run: gate-level simulation of the synthesized or final netlist.

Survivor 102
------------

A later draw of control mutants left one alive::

    note: survivor 102 (control): rtl/frame_control.v:482: u_frame_control.take stuck at 1 as the condition of 'end else if (take) begin', in the logic of u_frame_control.pending_noise_table

With the mutant the pending noise table copies the holding register in every core clock. The holding register leads the pending copy only by the request synchronizer, two to three core clocks after a load, so the mutant shows only where the core sends a copy inside that gap. That happens when a load lands just before the drain after a frame sends the copy of a load that waited for that frame. The next frame must then start while that copy crosses to the pixel domain, or the held load's own copy follows before the frame and hides it. No run placed a load there.

The ring case now has a frame with three loads. The lead load lands 250 pixel clocks after the fv rise and the follow load in mid-frame, so the follow load's copy waits behind the lead load's until the frame has drained. The third load is shifted in during the frame and held with ring_clk stopped. It lands 2.25 core clocks ahead of the drain's copy, which the core sends 97 core clocks after frame_end reaches irq, and the next fv rises 3 pixel clocks after the copy. The specification lets that frame run on the follow load or on the held one, with every field of one handshake, and the bench accepts either. With the mutant the frame gets the follow load's fields and the held load's noise table::

    ERROR at 12207818.424 ns, step 64: frame 32 matches neither the configuration before its load (417 pixels differ) nor after it (137)

The unmodified RTL runs that frame on the follow load, and the run prints ``NOTE 1 frames ran on the configuration from before a held load``. On a scratch copy of the bench the mutant failed for held loads 1.25 to 3 core clocks ahead of the copy and for fv rises 2 to 5 pixel clocks after it, and passed outside that window. The check loses its power if the drain length or the copy's path to the pixel domain changes, while the run still passes, so the note should be read after such a change.

.. list-table::
   :header-rows: 1

   * - Draw
     - Caught before
     - Caught after
     - Bar
   * - all modules
     - 27 of 30
     - 27 of 30
     - 26
   * - control logic
     - 19 of 20
     - 20 of 20
     - 14

Not run: gate-level simulation. A delay from the core clock to the irq pin moves the held load later against the copy, and the load has 1.25 core clocks of margin for it.

Survivors of the chip's draw
----------------------------

The chip's draw, which simulates the partition inside the pad ring, left six mutants alive. Four of them change what the pins show in cases that the documents specify and that no run drove, and each now has a test. Two change nothing at the pins in any mode. We argued them from the RTL and checked the argument on scratch harnesses that are not kept in the repository.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Outcome
   * - 4
     - u_output_timing.data_register is never reset
     - caught by ``resets``. At a rst_n fall the register kept its word until the next pixel clock, where the interface wants the outputs low at once. The bench now checks them 1 ns after every rst_n fall, and the run has one 5 ns after the launch of output pixel (20, 9) of a 128x32 frame, which is not 0.
   * - 14
     - bit 0 of the output FIFO's Gray write pointer stuck at 1
     - caught by ``blanking``. The read side sees one word more when the count written since the clear is a multiple of four, and one fewer when it is one short of such a multiple. With legal timing every slot sees at least two words, or one at a row end, where the count is a multiple of the width. The frames that the run sends two lines after a frame wait for the builds, so all their slots find the FIFO empty. Their 7,680 pixels are now compared with 0, and the mutant sends a stale word at the first slot of each.
   * - 24
     - the configuration reset synchronizer gives 0 in scan mode
     - caught by ``resets``. No run set scan_mode before. A section in capture mode now shifts the ring on core_clk, loads a mask for load_overrun and overruns the handshake, and irq must rise. The mutant held irq_mask at its reset value.
   * - 97
     - drain_abandoned stuck at 0
     - caught by ``soft_resets``. A pixel soft reset cuts a frame while the default of its own load is pending. The cut frame builds nothing, so the next frame must run on the estimated grid and the one after it on the default. The mutant wrote the default at the cut.
   * - 102
     - pixel_small loads in cycles without a pop and holds in a pop cycle
     - equivalent at the pins, see below
   * - 104
     - row_cell[2] read inverted, also by the path that holds it
     - equivalent at the pins, see below

With each mutant applied by hand to a scratch copy of the RTL, the chip's runs fail from a start of all ones and from zeros::

    resets: ERROR at 2615731.957 ns, step 23: 1.0 ns after rst_n fell: pix_out_fv 0 pix_out_lv 0 pix_out_data 9a6 status 0 irq 0
    blanking: ERROR at 8577750.298 ns, step 9: frame 4 pixel (0, 0): expected 000, got 666
    resets: ERROR at 3079234.957 ns, step 27: capture mode, ring access 8: irq is 0, expected 1
    soft_resets: ERROR at 3869532.743 ns, step 42: frame 12 pixel (48, 0): expected e22, got d1d

The same four fail with the ECO revision's black_level and cases.

Mutant 102
~~~~~~~~~~

With the mutant, pixel_small takes the input FIFO's read word in every cycle without a pop and holds it in a pop cycle. A pop comes only in phase 0, so the cycle before it has no pop. The read pointer moves only at a pop, and an entry is written at least three core clocks before the pointer shows it, so that cycle already reads the popped word. pixel_small therefore holds the right sample while pixel_valid is high and differs only in cycles without it. Every stage after it uses the sample only with its valid: level_small, the ratio stages, corrected_small, the line buffer's held pixel and LB0 write, and the estimator's sums.

A second chip with the mutant ran beside the real one through all 12 runs, and every output was compared at each falling edge of the three clocks. No output differed. pixel_small differed in 21,132 to 1,177,654 core clocks a run and in none with pixel_valid high. As a control, the same harness with mutant 97 showed 15,180 differing samples in ``soft_resets``.

Mutant 104
~~~~~~~~~~

Yosys reads row_cell as one register, and the mutant inverts bit 2 for all of its readers, including the path that holds the value. The stored bit therefore toggles in every cycle without an update. Updates and reads act only with level_valid, in pixel slots that the free-running phase puts on one parity, so in every slot the bit has toggled an even number of times since the last update and reads as the original's. Only before the first pixel after a core reset does it stand the other way, and that pixel is a frame's first, which sets row_cell to 0 without reading it.

A SymbiYosys proof of the original and the mutated estimator side by side, with the CS read data free, pixel slots on one parity of a phase register and a frame's first pixel first after reset, finds the value read in every slot equal, unbounded by k-induction, in about 1 s. With slots allowed in any cycle it fails at step 3. In the shadow chip through all 12 runs no output differed. The value read differed in 36,712 to 1,051,507 core clocks a run, and in a cycle with level_valid only at the first pixel after a core reset (1 to 16 a run).

Review case FR-4
~~~~~~~~~~~~~~~~

The grid case now places a default's handshake against the cycle that decides the build after a frame. While the default of an earlier load is pending, a held load with a second default lands 91.5, 92.5 or 93.5 core clocks after frame_end reaches irq. A probe on a scratch copy of the RTL showed its take one core clock before the deciding cycle, in it and one clock after it. The build must write the second default in the first case and the earlier one in the other two, where the second follows at the next frame end, and the two frames after each must match the model. The run fails on scratch copies that take the ratio one cycle later, as the RTL did before the repair, or one cycle earlier::

    later: ERROR at 5444521.108 ns, step 33: frame 16 pixel (0, 0): expected d5c, got d35
    earlier: ERROR at 4584319.948 ns, step 27: frame 13 pixel (18, 0): expected 907, got 73f

Draws and bench time
~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Level and draw
     - Caught before
     - Caught after
     - Bar
   * - chip, all modules
     - 27 of 30
     - 30 of 30
     - 26
   * - chip, control logic
     - 17 of 20
     - 18 of 20
     - 14
   * - partition, all modules
     - 27 of 30
     - 27 of 30
     - 26
   * - partition, control logic
     - 20 of 20
     - 20 of 20
     - 14

The partition's survivors are still 6, 19 and 26 above. The chip's are 102 and 104.

.. list-table:: Processor seconds of each run at RTL, best of three on one core
   :header-rows: 1

   * - Run
     - Before
     - After
   * - workload
     - 0.86
     - 1.05
   * - throughput
     - 0.51
     - 0.56
   * - ring
     - 2.83
     - 2.84
   * - grid
     - 0.76
     - 1.46
   * - histogram
     - 0.31
     - 0.35
   * - geometry
     - 0.27
     - 0.31
   * - cut
     - 0.64
     - 0.65
   * - resets
     - 0.41
     - 0.65
   * - soft_resets
     - 0.62
     - 0.92
   * - reset_sweep
     - 1.60
     - 1.86
   * - random_start
     - 0.19
     - 0.21
   * - blanking
     - 4.87
     - 4.86
   * - total
     - 13.9
     - 15.7

Only grid, resets and soft_resets gained frames. The other runs differ by the load of the machine, which also made the sign-off command's figure read 15.5 s before and 21.0 s after at the chip.

Not run when the sections were written: gate-level simulation of the new sections, which the record build of commit ``f41388a`` ran. The FR-4 placement and the held load both count on the 96-clock drain, so a change of the drain moves them out of their cycle while the run still passes, and the probe should be repeated after one. The frames of ``blanking`` that must send 0 count on builds that outlast their two output rows, 5.55 lines against about 4.8.

Held fv rises
-------------

The documents now hold an fv rise that comes while the last frame's padding line or end-of-frame word is still being sent, and start its frame right after that word. No run placed an fv rise there before. Two cases now do, with 64x32 frames whose first line comes 20,200 core clocks after the end of the last frame's padding line, the shortest blanking that the specification allows.

* ``cut`` moves the next frame's fv rise on lines of 80 pixel clocks from 2 clocks after the fv fall to 16 clocks after the padding line, in 39 positions. It takes every pixel clock near the fv fall, near the start of the padding line and near its end, and every fourth clock elsewhere. The fv fall comes with the last pixel or up to 2 clocks later. Every other frame gets a load of new image fields after its fv rise and ahead of its first line, so the frame that rises in its padding line must run on that load.
* ``geometry`` places the rise at 10 positions on lines of 400 pixel clocks over the same span. Then a load lands in row 3 of a frame, and the next fv rises on the clock that ends the padding line or 1, 2 or 3 clocks after it.

Every frame must be sent and match the model on the configuration that was pending at its fv rise, with its row count, line lengths and latency checked as in every run. The generator asserts that each frame after a load would come out differently on the fields before it. The next fv rises before the last output row of a frame has left, so the check that a frame's output is complete waits for the end of the next frame.

On a scratch tree with pixel_capture as it was before the repair (514020e), both runs fail in the frozen and the ECO revision::

    cut: ERROR at 4327320.205 ns, step 28: output of frame 12 did not end before frame 13 did
    geometry: ERROR at 2787988.411 ns, step 15: output of frame 6 did not end before frame 7 did

A lost frame leaves the frame after it unheld, so in these runs the old RTL fails at every other position. Pairs of frames run one at a time on the old RTL, from a scratch generator that is not kept in the repository, showed the whole pattern. With ``s`` the start of the last line, the frame was lost for every rise from 2 clocks after the fv fall through the clock that ends the padding line, s+144 on lines of 80 clocks and s+464 on lines of 400, and taken from one clock later on. With a load in the frame before, the first rise after that (s+145 and s+465) ran the frame on the configuration from before the load, and the frame was right from s+146 and s+466 on::

    frame 2 pixel (4, 0): expected 000, got fff

The same pairs pass on the current RTL in both revisions, and all 12 runs pass at both levels and in both ECO configurations.

.. list-table:: Processor seconds of the changed runs at RTL, best of three on one core
   :header-rows: 1

   * - Run
     - Frames before
     - Frames after
     - Before
     - After
   * - cut
     - 11
     - 51
     - 1.03
     - 3.85
   * - geometry
     - 5
     - 24
     - 0.48
     - 3.02
   * - all 12 runs
     - 161
     - 220
     - 19.6
     - 23.5

The ECO revision's cut and geometry take 1.09 and 0.45 s before and 3.72 and 2.99 s after. The machine was shared with a layout run, so the unchanged runs moved by up to a fifth between repeats. The sign-off command's figure for the partition read 20.4 s before and 22.3 s after.

Gate simulation, coverage and the mutant draws ran with these sections in the record build of commit ``bdb1a69`` (``runs/one-clock-fv-low.rst``), and all passed. The record build of commit ``f41388a`` then ran them in gate simulation on the synthesized and final netlists, with coverage and mutants (``runs/tree-trim.rst``). No run places a second fv rise inside one padding line, which the documents count as the same frame.

Chip draw after the held fv rise
--------------------------------

The RTL change of the held fv rise renumbered the chip's draw. In the record build of commit ``f41388a`` it caught 30 of 30 and 17 of 20 in control logic, with one set aside (96, ``window_valid`` stuck at 1 in the logic of ``blend_weight``). Survivors 101 and 103 are the earlier 102 and 104. Survivor 90 is new::

    90  control  rtl/pixel_capture.v:254: u_core.u_pixel_capture.accept_frame stuck at 1 as the
                 condition of 'if (accept_frame) begin', in the logic of u_core.u_pixel_capture.frame_height

It loads ``frame_height`` from the geometry copy in every cycle. The copy is now taken once a frame's fv has fallen, so a load that changes ``H`` and is taken during a complete frame's padding line would make that frame's completeness compare its line count with the new height. The change of ``H`` in the geometry run (section "One pixel clock of fv low") lands such a load, and the chip's draw in the record build of commit ``bdb1a69`` caught the mutant there (``runs/one-clock-fv-low.rst``).

One pixel clock of fv low
-------------------------

A frame starts at every fv rise after the last frame's fv fall, and nothing sets a shortest time for fv low. A load that lands during a frame applies from the next frame. Before commit ``bdb1a69`` pixel_capture took the waiting copy only in the cycle after the one in which it saw fv low, and when fv was high again by then the copy waited for the frame after. No run held fv low for less than two pixel clocks, so none saw it.

In the new sections a load lands at pixel 20 of row 3 of a 64x32 frame and changes every image field (noise table, motion threshold, l_sat, the estimator's thresholds, clip limit and black-level offsets). The frame's fv falls at edge ``s+f``, where ``s`` launches the first pixel of its last line, and rises again on the next edge. The next frame's first line comes 20,200 core clocks after the end of the padding line, and the frame after it follows at the same shortest blanking.

* ``geometry`` places the fall at s+64 (right after the last pixel), s+65, s+72, s+79, s+80, s+112, s+142, s+143 and s+144 on lines of 80 pixel clocks, and at s+65, s+400, s+461 and s+463 on lines of 400. These frames are complete, so irq enables short_frame alone and must stay low.
* Two more sections of ``geometry`` load a configuration that also changes ``H``, from 32 to 48 with the fall at s+64 and back to 32 at s+112. The frame in which the load lands must still be complete and build its grid and curves, and the next frame must have the new height.
* ``cut`` does the same after frames cut short at 20 lines, with the fall at s+64, s+79, s+80, s+81 and s+144. From s+81 on the padding line starts at the fall, so the bench now takes the latency of such a frame's last output row from that start.

Every frame must match the model on the configuration that the documents give it. The generator asserts that the frame after the load would come out differently on the fields from before it, and, after a complete frame, also if that frame had built nothing. The bench holds 128 frames of case data, up from 64, and the generator checks that every case fits.

On a scratch tree with pixel_capture of ``6f6c758`` both runs fail in the frozen and the ECO revision::

    geometry: ERROR at 11112576.046 ns, step 35: frame 26 pixel (25, 0): expected 625, got 67b
    cut: ERROR at 14172370.966 ns, step 105: frame 53 pixel (37, 0): expected 8f3, got 89d
    ECO geometry: ERROR at 11112151.804 ns, step 35: frame 26 pixel (4, 0): expected 93e, got 95b
    ECO cut: ERROR at 14171785.108 ns, step 105: frame 53 pixel (8, 0): expected d75, got d8d

A scratch generator, not kept in the repository, ran each of the 20 positions alone after one frame on the first configuration. The old RTL failed at every position in both revisions, and at the change of ``H`` it sent 32 rows where 48 were expected, or raised short_frame on the way back. At s+64, s+144 and s+463, and at s+81 after a frame cut short, we also made the expected pixels with the frame after the load on the fields from before it and the next frame on the load. The old RTL passed against them and the current RTL failed, in both revisions, so the old RTL ran that frame on the earlier configuration in every pixel. With fv low for two clocks the old RTL passed at s+64, s+143 and at s+81 after a frame cut short. All positions pass on the current RTL in both revisions, and all 12 runs pass at both levels and in both ECO configurations.

A scratch copy of the RTL with chip survivor 90 applied by hand (frame_height loaded from the geometry copy in every cycle) fails the change of ``H`` at s+64 and at s+112. The frame is sent as incomplete and builds nothing, so the next frame differs from its first pixel. With the change back to 32 at s+143 instead, the mutant passes, because the copy reaches frame_height one clock after the end-of-frame word has left.

.. list-table:: Processor seconds of the changed runs at RTL, best of three or more on one core
   :header-rows: 1

   * - Run
     - Frames before
     - Frames after
     - Before
     - After
   * - geometry
     - 24
     - 70
     - 1.97
     - 4.95
   * - cut
     - 51
     - 67
     - 2.97
     - 3.58
   * - all 12 runs
     - 220
     - 282
     - 17.9
     - 22.8

The ECO revision's geometry and cut take 2.48 and 2.54 s before and 5.71 and 3.24 s after. A layout run shared the machine, so repeats of one run moved by up to a third. The sign-off command's bench figure for the partition read 17.7 s before and 17.9 s after, with four runs at a time.

Gate simulation, coverage and the mutant draws ran with these sections in the record build of commit ``bdb1a69`` (``runs/one-clock-fv-low.rst``), and all passed.
