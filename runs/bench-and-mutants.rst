Bench and mutants at RTL
========================

The bench's 11 runs pass on the RTL in about 10 s of simulation. Coverage passes its 90% bars on lines and branches. The mutant check draws 30 mutants over all modules and 20 in control logic.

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
