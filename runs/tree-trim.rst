Held fv rises, output register drive and core tree trim
=======================================================

The record build of commit ``de93edc`` (``runs/pixel-input-budgets.rst``) failed the partitions' electrical check at one pin and missed the core tree's skew target. This record gives the two causes, the flow changes for them, the RTL change for the held fv rise (review rows F6 and F7), and one ``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of commit ``f41388a`` from an empty build folder. Before the sign-off runs the clone was moved to commit ``21067e7``, which differs from ``f41388a`` only in the testbench and its cases, the documents and the pending list, none of which a layout stage reads.

Slew behind the output register
-------------------------------

The drive round of ``de93edc`` logged::

    Drive: u_output_timing/lv_register_reg is fixed and keeps its size

and sign-off read 1.04 ns of slew at the first cell of that register's output delay line. The register was not fixed. The round looked the timer's cell names up with ``findInst``, and the database keeps a flattened name with an escaped separator (``u_output_timing\/lv_register_reg``), so every driver inside the hierarchy came back as no instance, which the round took for a fixed cell. In that build it was the only such driver. The round now finds the instance through the timer and stops with an error on a name that is not in the design. In this build its first round sized 49 drivers, among them::

    Drive: u_output_timing/fv_register_reg is now sg13g2_sdfrbpq_2

and the rounds sized 49, 2 and 0 drivers. The electrical check passes on both partitions in every mode and corner.

Core tree skew
--------------

The lead stage's balance step judged branch means and sized buffers at every level of the tree at once. On the last lead database of ``de93edc`` it widened the spread of the 4,887 register clock pins on the same wires, before any reroute::

    Lead: 17 core clock buffers sized, spread 0.354 ns before, 0.380 ns after

A balance step is now kept only if it narrows the spread. A trim then takes one size step at a time on a leaf or on one of the three tree cells above the 10 latest and the 10 earliest leaves, keeps it when the spread narrows (or stays and the band of the 40 latest and 40 earliest registers narrows), and takes it back otherwise, with every clock pin below the cell held within 0.19 ns of slew at slow. On that database the trim sized 41 cells in 68 s and brought the spread to 0.224 ns, and 0.235 ns after the touched nets were routed again and extracted. Most steps turned a late leaf's sg13g2_buf_16 into a sg13g2_buf_8 and an early one's sg13g2_buf_8 into a sg13g2_buf_16, since the larger input loads the branch above it.

The rounds of this build (spread of the register clock pins at slow on the extracted routing of the round before):

.. list-table::
   :header-rows: 1

   * - Round
     - Spread before (ns)
     - Balance
     - Trim
     - SRAM clock buffers
   * - 1
     - 0.368
     - 113 sized, 0.296 ns, kept
     - 33 sized, 0.211 ns
     - 12 added at 9 macros
   * - 2
     - 0.237
     - 51 sized, 0.319 ns, taken back
     - 22 sized, 0.208 ns
     - 1 added
   * - 3
     - 0.207
     - 63 sized, 0.352 ns, taken back
     - none
     - none

The third round changed nothing, so the stage ended there. check-clock-skew on the final database::

    PASS func slow clk_core tree: 4887 registers, skew 0.212 ns (limit 0.300), mean insertion 2.160 ns (limit 2.600)

Held fv rise
------------

pixel_capture now holds an fv rise that comes while the last frame's padding line or end-of-frame word is still being sent and takes its frame right after that word, and it takes a configuration copy once the frame's fv has fallen, never between an fv rise and the start of its frame (review rows F6 and F7). The bench tests of ``cut`` and ``geometry`` for it are in ``runs/bench-and-mutants.rst``. In this build they ran at RTL and in gate simulation on both partitions.

The build
---------

The partition took 2 hours 34 minutes from synthesis to its views, and the chip 7 minutes. The ECO partition and its chip were done 26 minutes after the frozen chip.

The first sign-off run of the frozen partition printed, at its electrical check::

    fail pending/slew/*: nothing fails under the pending row flambeau_core*:electrical:slew/*: remove the row

The pending list still held the two rows of ``de93edc``. The frozen branch was stopped, both rows were taken out (commit ``21067e7``) and the branch was started again by hand with ``make signoff-frozen SIGNOFF_FLAGS=--record``. The ECO branch went on, but the kernel's out-of-memory killer ended its partition sign-off run after the bench (18 GB resident), while the frozen partition's run and a run of the kit's extra DRC rules on the frozen partition went on beside it. Extra runs beside ``make signoff`` leave too little memory. The ECO branch was then started again by hand with ``make signoff-eco-levels SIGNOFF_FLAGS=--record``, whose layout stages all found their inputs unchanged. The top-level make therefore ended with an error for both stopped branches, after it had gathered the hand-off folder (42 files). The verdicts below come from the runs started by hand.

Results
-------

The chip's first sign-off run on this build failed one item::

    error setup/shift/shift_slow_1p08V_125C : worst slack -inf ns, on no reported path

The partition's shift slow view held ``values("INF,INF,INF,INF,INF,INF,INF")`` as the rise of pix_out_clk from the falling edge of core_clk, where the views of the other test-mode corners and of the build of ``de93edc`` give that table as the rise less half a period (-20.02 ns at the smallest load). No path raises pix_out_clk from that edge. The view stage now drops a table that the model writer leaves as INF, with its transition table, and stops on any INF left (commit ``b285978``). Written again by that stage on the same layout, the view came out with the -20.02 ns table and no INF, so the model writer does not repeat itself there, and the stage dropped nothing. Only that one line of that one view changed. The chip's sign-off run was then repeated on the new views.

.. list-table:: Verdicts of ``signoff run --record``
   :header-rows: 1

   * - Level
     - Verdict
     - Worst setup (ns)
     - Worst hold (ns)
   * - flambeau_core
     - SIGNOFF PASS, 29 passed
     - +0.409 (func slow, pix_in_data[3])
     - +0.066 (fast, LB0's A_DIN[40])
   * - flambeau_chip
     - SIGNOFF PASS, 30 passed (second run)
     - +1.077 (func slow, pix_in_data[2])
     - +0.590 (fast, ring_in)
   * - flambeau_core_eco
     - SIGNOFF PASS, 30 passed, [frozen] 6 of 6
     - +0.409 (func slow, pix_in_data[3])
     - +0.067 (fast, LB0's A_DIN[40])
   * - flambeau_chip_eco
     - SIGNOFF PASS, 31 passed, [frozen] 7 of 7, goals 8 of 8
     - +1.077 (func slow, pix_in_data[2])
     - +0.586 (fast, ring_in)

Own scripts on the frozen levels: scan shift through 12 chains in 1,177 cycles, four-state reset with every control output known in 60,000 samples, utilization 53.01% at the floorplan and 56.55% final, electromigration at most 0.216 of the limit (VSS Metal1), check-clock-skew as above, the pad list, the build times in blanking (5.55 and 2.61 lines), the strict antenna deck with no marker, and flat timing in every mode and corner::

    PASS func slow setup: WNS +0.658 ns, TNS 0.000 ns, worst at u_core/u_tone_map/u_tc1/u_macro/A_DIN[22]
    PASS func fast hold: WNS +0.066 ns, TNS 0.000 ns, worst at u_core/u_line_buffer/u_lb0/u_macro/A_DIN[40]

and with the kit's Liberty +0.294 ns and +0.046 ns. On the ECO levels the same scripts passed, with electromigration at most 0.219 of the limit and tree skew 0.213 ns. Flat timing of the ECO chip passed in every mode and corner, +0.660 ns setup and +0.067 ns hold, and +0.295 ns and +0.046 ns with the kit's Liberty. The ECO branch started by hand ended with status 0.

The chip's mutant draw caught 30 of 30 and 17 of 20 in control logic, with one set aside by the command. The RTL change renumbered the draw. Survivors 101 and 103 are the earlier 102 and 104, shown equivalent in ``runs/bench-and-mutants.rst``. Survivor 90 is new: ``accept_frame`` stuck at 1 where pixel_capture loads ``frame_height``, so the height is taken from the copy in every cycle. Since the copy may now be taken once a frame's fv has fallen, a load that changes ``H`` and lands during a frame's padding line could show it in that frame's completeness, and no run does that yet.

Before and after (partition figures from the sign-off command at func, slow unless marked):

.. list-table::
   :header-rows: 1

   * - Figure
     - ``de93edc``
     - this build
   * - Electrical, partitions
     - FAIL, 1.04 ns at one pin
     - pass
   * - clk_core tree skew, mean insertion
     - 0.355 ns, 2.372 ns
     - 0.212 ns, 2.160 ns
   * - SRAM clock leads
     - 0.747 to 0.865 ns
     - 0.745 to 0.856 ns
   * - Lead rounds
     - 4, still sizing
     - 3, the last one idle
   * - Setup, partition
     - +0.539 ns (pix_in_data[2])
     - +0.409 ns (pix_in_data[3])
   * - Hold, partition, fast
     - +0.062 ns
     - +0.066 ns
   * - Final utilization
     - 56.92%
     - 56.55%
   * - Power, partition, typical
     - 46.44 mW
     - 42.18 mW
   * - Static IR drop, partition
     - 0.087%
     - 0.111%
   * - Electromigration, frozen partition
     - 0.234 of the limit
     - 0.216 of the limit

The partition's setup is still limited by a pixel input port path, now pix_in_data[3] into its falling-edge capture register, 0.13 ns below the last build.

The kit's extra DRC rules inside the frozen partition (``signoff run signoff/flambeau_core_extra_drc.toml --only drc -j 3``, 47 minutes) passed with ``drc_violations`` 0.

Not run on this build: ``make compare-builds`` of a second clone, and the release run under ``--release``.
