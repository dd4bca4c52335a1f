Configuration copy after one pixel clock of fv low
==================================================

The record build of commit ``f41388a`` (``runs/tree-trim.rst``) holds a pixel_capture that misses a waiting configuration copy when a frame's fv stays low for a single pixel clock (review row F9). This record gives the change, its bench test, and the layout of the repaired RTL at all four levels, built from an empty folder in a fresh clone of commit ``bdb1a69`` beside the locked limits. Before any sign-off run the clone was moved to commit ``e5ce6e6``, which adds the bench sections, their cases, the refreshed ECO case patch and the documents, and the ECO tree was made again from it. No layout stage reads those files, and the patched RTL came out the same.

The copy
--------

pixel_capture took the copy for the next frame once ``fv_fell`` was set, a register that goes high one clock after fv is seen low. With fv low for one clock, the first cycle with ``fv_fell`` high is the cycle of the new rise, where the rise blocks the copy, and from the next cycle the held rise blocks it, then the start of the frame. When the fall is seen in the cycle of the end-of-frame word, the next cycle already takes the new frame. In both cases the copy waited for the new frame's own fv fall, so that frame ran on the configuration from before the load. The copy may now be taken from the cycle in which the fall is seen::

    assign geometry_copy = geometry_due & ~accept_frame & (~frame_active | ((fv_low | fv_fell) & ~fv_rise & ~frame_waiting));

The bench sections for it (``geometry`` and ``cut``, 20 positions) are in ``runs/bench-and-mutants.rst``. They fail on the pixel_capture of ``6f6c758`` in both revisions and pass now, at RTL and in gate simulation on both partitions of this build.

The build
---------

``make signoff`` started at 04:09 UTC. The partition took 2 hours 6 minutes from synthesis to its views (detailed route 04:26 to 04:47, lead rounds to 05:04, repair rounds to 05:29, drive rounds to 05:52, antenna stage to 06:11), the chip 7 minutes, and the ECO partition and its chip were done at 06:48.

.. list-table:: Lead rounds (spread of the 4,887 register clock pins at slow on the extracted routing of the round before)
   :header-rows: 1

   * - Round
     - Spread before (ns)
     - Balance
     - Trim
     - SRAM clock buffers
   * - 1
     - 0.341
     - 122 sized, 0.305 ns, kept
     - 28 sized, 0.219 ns
     - 18 added at 9 macros
   * - 2
     - 0.225
     - 63 sized, 0.340 ns, taken back
     - 5 sized, 0.211 ns
     - 3 added at 3 macros
   * - 3
     - 0.210
     - 68 sized, 0.340 ns, taken back
     - none
     - none

The third round changed nothing, so the stage ended there. The drive rounds sized 61, 2 and 0 drivers.

The sign-off runs
-----------------

``make signoff`` holds the release bars, and the frozen partition's run passed every check but one::

    fail power_mw: 41.128, recorded as 42.18 (within 0.844)

``record`` compares a release with ``runs/signoff.csv``, which still held the figures of the layout of ``f41388a``. A new layout has to be recorded before it can be released, so the run was stopped at 07:27, while the frozen chip's and the ECO partition's runs were going on, and both branches were started again by hand with ``make signoff-frozen SIGNOFF_FLAGS=--record`` and ``make signoff-eco-levels SIGNOFF_FLAGS=--record``, whose layout stages all found their inputs unchanged. The verdicts below come from those runs, and ``runs/signoff.csv`` from them. This is a record build, not a release.

.. list-table:: Verdicts of ``signoff run --record``
   :header-rows: 1

   * - Level
     - Verdict
     - Worst setup (ns)
     - Worst hold (ns)
   * - flambeau_core
     - SIGNOFF PASS, 29 passed
     - +0.266 (func slow, pix_in_data[10])
     - +0.068 (fast, LB0's A_DIN[35])
   * - flambeau_chip
     - SIGNOFF PASS, 30 passed
     - +0.955 (func slow, pix_in_data[1])
     - +0.583 (fast, ring_load)
   * - flambeau_core_eco
     - SIGNOFF PASS, 30 passed, [frozen] 6 of 6
     - +0.266 (func slow, pix_in_data[10])
     - +0.068 (fast, LB0's A_DIN[35])
   * - flambeau_chip_eco
     - SIGNOFF PASS, 31 passed, [frozen] 7 of 7, goals 8 of 8
     - +0.955 (func slow, pix_in_data[1])
     - +0.583 (fast, ring_load)

The partition's worst setup path is the pixel input port into its capture register, as before, now at pix_in_data[10] and 0.143 ns lower than in the build of ``f41388a``. The mutant draws of both partitions caught 27 of 30 and 20 of 20 in control logic. The chip's draw caught 30 of 30 and 18 of 20 in control logic, with one set aside by the command. Survivor 90 of the build of ``f41388a`` (``accept_frame`` stuck at 1 where pixel_capture loads ``frame_height``) is now caught by the geometry run's change of ``H``. Survivors 101 and 103 are the ones shown equivalent in ``runs/bench-and-mutants.rst``.

Own scripts on the frozen levels: scan shift through 12 chains in 1,177 cycles, four-state reset with every control output known in 60,000 samples, utilization 53.03% at the floorplan and 56.51% final, electromigration at most 0.195 of the limit (VSS Metal1), the core tree at 0.227 ns of skew and 2.232 ns mean insertion with the SRAM leads from 0.743 to 0.868 ns, the pad list, the build times in blanking (5.55 and 2.61 lines), the strict antenna deck with no marker, and flat timing in every mode and corner, +0.640 ns setup (func slow, at u_pixel_capture/pair_small[1]_reg/D) and +0.068 ns hold (fast, LB0's A_DIN[35]), and +0.454 ns and +0.048 ns with the kit's Liberty 0.1.4. On the ECO levels the same scripts passed, with utilization 56.57% final, electromigration at most 0.211 of the limit, tree skew 0.228 ns, and flat timing in every mode and corner, +0.640 ns setup and +0.068 ns hold, and +0.412 ns and +0.048 ns with the kit's Liberty. Both branches started by hand ended with status 0. The ECO chip's draw caught 30 of 30 and 17 of 20 in control logic. Its survivors are 101 and 103 and also 96 (``window_valid`` stuck at 1 in the logic of ``blend_weight``), which the frozen chip's draw set aside. 96 has not been analysed.

``make handoff`` then gathered 42 files from the build.

Not run on this build: ``make compare-builds`` against a second clone, and the kit's extra DRC rules inside the partition, which ran by hand on the build of ``f41388a`` beside the sign-off and cost that run its ECO branch.

Before and after
----------------

Partition figures from the sign-off command at func, slow unless marked.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``f41388a``
     - this build
   * - Setup, partition
     - +0.409 ns (pix_in_data[3])
     - +0.266 ns (pix_in_data[10])
   * - Hold, partition, fast
     - +0.066 ns
     - +0.068 ns
   * - clk_core tree skew, mean insertion
     - 0.212 ns, 2.160 ns
     - 0.227 ns, 2.232 ns
   * - SRAM clock leads
     - 0.745 to 0.856 ns
     - 0.743 to 0.868 ns
   * - Lead rounds
     - 3, the last one idle
     - 3, the last one idle
   * - Drive rounds
     - 49, 2 and 0 drivers
     - 61, 2 and 0 drivers
   * - Final utilization
     - 56.55%
     - 56.51%
   * - Power, partition, typical
     - 42.18 mW
     - 41.13 mW
   * - Static IR drop, partition
     - 0.111%
     - 0.123%
   * - Electromigration, partition
     - 0.216 of the limit
     - 0.195 of the limit
   * - Partition build
     - 2 h 34 min
     - 2 h 6 min

.. image:: one-clock-fv-low.png
   :alt: Routed flambeau_core, record build of commit bdb1a69
