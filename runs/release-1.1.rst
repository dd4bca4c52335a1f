Release 1.1
===========

Release 1.1 is one ``make signoff`` in a fresh clone of commit ``0b15409``, placed beside the locked limits so that ``lock`` is judged, with an empty build folder. It rebuilt every level from the checkout, ran ``signoff run --release`` on flambeau_core, flambeau_chip, flambeau_core_eco and flambeau_chip_eco, ran the project's own scripts on the frozen and the ECO levels, and gathered the hand-off folder. It started at 03:50 UTC on 2026-12-26, at the start of a session, with nothing else running on the machine apart from the reads of its results described under "The same layout as the recorded build" (the comparison at 4 threads, and the layout picture at 2 threads from 06:40 to 06:55).

It ended at 08:34 UTC after 4 hours 44 minutes with exit status 0, and every level gives SIGNOFF PASS under ``--release``, with ``lock`` and ``record`` judged, so release 1.1 is signed off. Every own script passes on both revisions, the ECO chip's ``[frozen]`` passes all seven items, and ``signoff/pending`` is empty. The release rebuilt the layout of the recorded build in all 64 stage files, and every figure that the four runs measured equals the recorded build's, the RTL simulation's run time aside. The hand-off folder holds 42 files. At most 22 GB were resident in one process.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - From (UTC)
     - To (UTC)
     - Wall time
     - Threads
   * - patched RTL synthesis (``make eco-synth``), beside the partition
     - 03:50
     - 03:51
     - 1 min
     - 8
   * - partition: synthesis, scan, floorplan, pins and grid
     - 03:50
     - 03:51
     - 1 min
     - 8
   * - partition: placement, scan stitching, resize
     - 03:51
     - 03:53
     - 2 min
     - 8, timing 1 in the resize
   * - partition: clock trees and hold in six sessions
     - 03:53
     - 03:56
     - 3 min
     - 6, timing 1
   * - partition: global route
     - 03:56
     - 04:10
     - 14 min
     - 6, timing 1
   * - partition: detailed route
     - 04:10
     - 04:42
     - 32 min
     - 6
   * - partition: repair rounds on the extracted routing (func, then capture)
     - 04:42
     - 05:32
     - 50 min
     - 6, timing 1
   * - partition: drive rounds (63, 5 and 0 drivers sized)
     - 05:32
     - 06:00
     - 28 min
     - 6, timing 1
   * - partition: antenna stage (three rounds, 11 macro and 17 gate diodes)
     - 06:00
     - 06:23
     - 23 min
     - 6, timing 1
   * - partition: fill, GDS and the seven timing views
     - 06:23
     - 06:27
     - 4 min
     - 6, views 8
   * - chip around it, to GDS and SPEF
     - 06:27
     - 06:35
     - 8 min
     - 4
   * - ECO partition to GDS and views, then the chip around it
     - 06:35
     - 07:16
     - 41 min
     - 8, timing 1
   * - frozen branch: own scripts, ``signoff`` on flambeau_core
     - 06:35
     - 07:13
     - 38 min
     - ``-j 4``
   * - frozen branch: ``signoff`` on flambeau_chip, flat timing
     - 07:13
     - 07:50
     - 37 min
     - ``-j 2``
   * - ECO branch: own scripts, ``signoff`` on flambeau_core_eco
     - 07:16
     - 07:57
     - 41 min
     - ``-j 4``
   * - ECO branch: ``signoff`` on flambeau_chip_eco, flat timing
     - 07:57
     - 08:34
     - 37 min
     - ``-j 2``
   * - ``make handoff``
     - 08:34
     - 08:34
     - under 1 min
     - 1

The partition took 2 hours 37 minutes, 16 minutes more than in release 1.0, since timing and repair now run on one thread from the resize on. The frozen and the ECO branches ran side by side from 06:35, each own script as soon as its inputs existed. The frozen chip's run took 36 minutes and the ECO chip's 36, with no wait for the chip lock, since the frozen chip's run had ended before the ECO partition's. Times are those of the stage logs and result files.

The same layout as the recorded build
-------------------------------------

Once both chips existed, ``scripts/compare_builds.py`` (the script of ``make compare-builds``) compared the release's build folder with that of clone A of the recorded build (``recorded-build.rst``), at 4 threads beside the sign-off runs. All 64 stage files are equal, from the partition's synthesis through both chips' GDS::

    flambeau_core/1_synth.odb                        DEF            ac722c231563a5fd   ac722c231563a5fd   equal
    flambeau_core/4_5_hold.odb                       DEF            683713737f68aa26   683713737f68aa26   equal
    flambeau_core/5_2_route.odb                      DEF            66e88c1f4ac93c23   66e88c1f4ac93c23   equal
    flambeau_core/5_4_drive.odb                      DEF            bc7232a5e8fd8f78   bc7232a5e8fd8f78   equal
    flambeau_core/5_5_antenna.odb                    DEF            0adb57a48f9f08ad   0adb57a48f9f08ad   equal
    flambeau_core/6_final.odb                        DEF            5cdcf5516099e777   5cdcf5516099e777   equal
    flambeau_core/6_final.gds                        GDS geometry   same               same               equal
    flambeau_core/6_final.spef                       SPEF body      15daf77628376ac7   15daf77628376ac7   equal
    eco/flambeau_core/6_final.odb                    DEF            0bba246b784ba7ef   0bba246b784ba7ef   equal
    eco/flambeau_core/6_final.spef                   SPEF body      59c2fcf70d4efaeb   59c2fcf70d4efaeb   equal
    eco/flambeau_chip/6_final.gds                    GDS geometry   same               same               equal
    flambeau_chip/6_final.odb                        DEF            7af617ce918039df   7af617ce918039df   equal
    flambeau_chip/6_final.gds                        GDS geometry   same               same               equal
    ...
    compare: 64 files, 0 not equal
    compare: PASS

Every stage from an empty folder, the ones through the repair stage among them, has therefore given the recorded result three times (clone A and B, clone C through the repair stage, and this release). The layout picture made by ``flow/core/image.tcl`` from the release's ``6_final.odb`` is byte for byte the file ``recorded-build.png``, so that picture stands for this release too. The hold stage found 23 endpoints and inserted 22 buffers, global routing ended with 0 overflow (Metal2 at 33.42% and Metal3 at 27.39% of their resources), and the drive rounds sized 63, 5 and 0 drivers, as in the recorded build.

Verdicts
--------

Each level's verdict as printed in ``build/signoff_logs/``::

    SIGNOFF PASS flambeau_core: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS flambeau_chip: 31 passed; not applicable: frozen, rebuilt, faults
    SIGNOFF PASS flambeau_core_eco: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS flambeau_chip_eco: 32 passed; not applicable: rebuilt, faults

The checks that the earlier runs could not pass, from the ECO branch::

    PASS  frozen       6 of 6 items passed, 248 s        (flambeau_core_eco: ports, pins, pin order, outline, placement, clock tree, 0 changes each)
    PASS  frozen       7 of 7 items passed, 32 s         (flambeau_chip_eco)
    PASS  levels       1 of 1 items passed, 0 s          (flambeau_chip_eco: build/signoff/flambeau_core_eco/report.json says PASS)
    PASS  goals        8 of 8 items passed, 0 s          (flambeau_chip_eco, cells_added among them)
    PASS  record       22 of 22 items passed, 0 s        (every level)

Under ``--release`` the ``record`` check compares each level's figures with ``runs/signoff.csv``, which holds the recorded build's, and ``lock`` compares the limits with the locked copies beside the clone.

Own scripts
-----------

From the frozen branch (``frozen.log``), with paths shortened::

    SCAN SHIFT PASS: 12 chains, 1137 cycles
    PASS pix_out_fv: known in all 60000 samples      (and the five other control outputs)
    PASS starting utilization: 51.99% at the floorplan (target 53% +/- 3)
    Final utilization 56.81%, +4.83 points over the floorplan
    PASS pad count: 68 pads, 40 signal, 16 core supply, 12 I/O supply (68, 40, 16, 12)
    PASS pad list: doc/pad_list.rst matches build/flambeau_chip/6_final.odb
    LEAD func slow: SRAM clock pins 1.364 ns ahead of the mean of 775 registers on their paths
    LEAD func fast: SRAM clock pins 0.586 ns ahead of the mean of 775 registers on their paths
    PASS func slow ring_* skew: 521 registers on clk_ring, arrival min 2.753 mean 2.952 max 3.263 ns, 0.310 ns from the mean (limit 3.000), ...
    PASS workload grid_build_lines: 5.55 lines after the last input line, worst of 3 builds (at most 40)
    PASS blanking grid_build_lines: 5.55 lines after the last input line, worst of 6 builds (at most 40)
    PASS blanking curve_build_lines: 2.61 lines after the last input line, worst of 6 builds (at most 40)
    check-antenna: PASS, no marker
    PASS VSS Metal1: worst ratio 0.346, 0.0899 mA in 0.26 um at (1554.0200, 1232.2800), limit 1 mA/um
    PASS func slow setup: WNS +0.045 ns, TNS 0.000 ns, worst at u_core/u_ratio_correct/u_rg1/u_macro/A_ADDR[4]
    PASS func fast hold: WNS +0.070 ns, TNS 0.000 ns, worst at u_core/offset_readback[7]_reg/SCD
    PASS shift slow setup: WNS +0.700 ns, TNS 0.000 ns, worst at pix_out_clk
    PASS shift fast hold: WNS +0.070 ns, TNS 0.000 ns, worst at u_core/offset_readback[7]_reg/SCD
    (capture: the same figures as shift; every mode and corner passes)
    0 checks failed in 6 sessions

From the ECO branch (``eco.log``)::

    PASS 6_final.odb: equal to build/flambeau_chip/6_final.odb
    PASS 6_final.v: equal to build/flambeau_chip/6_final.v
    PASS 1_synth.v: equal to build/flambeau_chip/1_synth.v
    SCAN SHIFT PASS: 12 chains, 1137 cycles
    PASS pix_out_fv: known in all 60000 samples      (and the five other control outputs)
    Final utilization 56.89%, +4.90 points over the floorplan
    PASS pad list: doc/pad_list.rst matches build/eco/flambeau_chip/6_final.odb
    LEAD func slow: SRAM clock pins 1.364 ns ahead of the mean of 775 registers on their paths
    LEAD func fast: SRAM clock pins 0.583 ns ahead of the mean of 775 registers on their paths
    PASS blanking grid_build_lines: 5.55 lines after the last input line, worst of 6 builds (at most 40)
    check-antenna: PASS, no marker
    PASS VSS Metal1: worst ratio 0.346, 0.0900 mA in 0.26 um at (1554.0200, 1232.2800), limit 1 mA/um
    PASS func slow setup: WNS +0.043 ns, TNS 0.000 ns, worst at u_core/u_ratio_correct/u_rg1/u_macro/A_ADDR[4]
    PASS func fast hold: WNS +0.073 ns, TNS 0.000 ns, worst at u_core/config_noise_table[170]_reg/SCD
    PASS shift slow setup: WNS +0.665 ns, TNS 0.000 ns, worst at pix_out_clk
    PASS shift fast hold: WNS +0.073 ns, TNS 0.000 ns, worst at u_core/config_noise_table[170]_reg/SCD
    0 checks failed in 6 sessions

The ECO stage's own session read 1.297 ns of setup at slow and 0.213 ns of hold at fast on the level_small path, with 94 gates mapped, 71 input and fanout buffers and 56 repair buffers (221 cells added), 11 diodes and 0 router violations, as in the recorded build.

Hand-off
--------

``make handoff`` gathered 42 files into ``build/handoff/`` and listed them in ``MANIFEST`` with checksums and sizes (494,128,413 bytes in all), the same 42 names as the recorded build's hand-off. 16 of them differ from the recorded build's by checksum:

- both chips' GDS files and the ECO partition's database, whose headers hold the time or the path of the build;
- four SPEF files (both chips, both partitions), which differ only in their header lines, since compared without them the bodies are equal;
- eight of the fourteen timing views, in which ``write_timing_model`` wrote the setup arcs of rst_n against core_clk and ring_clk in the other order. Sorted by line the files are equal, so they hold the same arcs and values;
- the integration notes.

The integration notes that the release gathered were those of commit ``0b15409``, which still gave release 1.0's figures. The notes were brought up to release 1.1 in commit ``775b16f``. The release's clone was then moved to that commit and ``make handoff`` run again on the release's build folder: it rebuilt no stage, and the new manifest differs from the release's in one line, the integration notes (checksum 69498beb..., 18,672 bytes). The other 41 files are those that the release judged.

What failed or went unchecked
-----------------------------

- Nothing failed. No sign-off item, own script or hand-off step is open on release 1.1.
- Setup at func slow has 6.7 ps in hand in the partition and 0.8 ps in the ECO partition, on the RG1 address path that pays for the SRAM clock lead of 1.364 ns.
- The kit's extra DRC rules inside the partition and flat timing with the kit's Liberty 0.1.4 were not part of the release. Both ran on the recorded build, whose layout this release rebuilt: no marker, and -0.281 ns of func slow setup at TC3's A_DIN[29] under 0.1.4 (``recorded-build.rst``).
- ``make check-clock-skew`` counted 18 registers in the pix_in group at the fast corner in func (26 in the recorded build's run, on the same layout), and 18 or 22 in the test modes. Its path search does not repeat its register count at the fast corner. Every count passed, 0.116 to 0.123 ns from the mean against limits of 0.606 ns and 1.2 ns.
- In the ECO partition the clock root's input ``u_test_clock_root/A`` has the least slew margin, 0.918 ns against 1 ns at slow. The core_clk net keeps its route through the ECO, but its extracted capacitance rises from 195.5 fF to 212.1 fF beside the ECO's new wires and fill, and the core clock arrives 54 ps later at slow.
- The hand-off folder was gathered a second time at ``775b16f`` for the integration notes (above).
