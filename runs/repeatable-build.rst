Repeatable build: two clones of one commit
==========================================

Release 1.0 did not rebuild the layout that had been recorded, because the timer gave other hold slacks at six threads under load (``release-1.0.rst``). The flow now times and repairs on one thread from the resize on, and the drive rounds repeat until one finds nothing to size. This record shows that flow rebuilding itself exactly, and what the build then gave in sign-off.

Two fresh clones of commit ``47cfec6``, each with an empty build folder of its own, started side by side at 16:58 UTC on 2026-12-25 with the thread counts of the Makefile (specification, section on the flow):

- clone A ran ``make signoff SIGNOFF_FLAGS=--record``: the partition, the chip, the ECO partition and the ECO chip, then ``signoff run --record`` on all four levels and the own scripts on both revisions;
- clone B ran ``make eco`` and then ``make chip-synth chip-gds chip-views``: the same four levels, built only.

Both partitions reached their views at 19:18, 2 hours 20 minutes after the start. Clone B's ECO chip was done at 19:59 and its frozen chip at 20:07, 3 hours 9 minutes in all, while clone A's sign-off and the extra DRC run below shared the machine.

Every stage is equal
--------------------

``make compare-builds`` (``scripts/compare_builds.py``) writes each stage database of both builds as DEF in a session of its own and compares the DEF files by SHA-256, since a database holds the path of the checkout that built it. GDS files are compared by geometry with KLayout's ``strmcmp``, because a GDS header holds the time it was written; netlists are compared as files and SPEF files without their header lines. It was seen to fail on two earlier builds whose hold stages differ (4_5_hold.odb and the final SPEF different, a netlist missing on one side). On clones A and B all 64 files are equal, through the partition's final database and GDS, the ECO partition's final database and GDS, and both chips' final databases and GDS::

    file                                             compared as    build A            build B            result
    eco/flambeau_chip/1_floorplan.odb                DEF            f2b668268aa5b93c   f2b668268aa5b93c   equal
    eco/flambeau_chip/1_synth.v                      file           877a96e2cd83bc30   877a96e2cd83bc30   equal
    eco/flambeau_chip/2_power.odb                    DEF            ca7b5ff47b919bbe   ca7b5ff47b919bbe   equal
    eco/flambeau_chip/3_place.odb                    DEF            7975dfa83cf6114c   7975dfa83cf6114c   equal
    eco/flambeau_chip/5_route.odb                    DEF            7af617ce918039df   7af617ce918039df   equal
    eco/flambeau_chip/6_1_merged.gds                 GDS geometry   same               same               equal
    eco/flambeau_chip/6_2_sealed.gds                 GDS geometry   same               same               equal
    eco/flambeau_chip/6_3_metal_fill.gds             GDS geometry   same               same               equal
    eco/flambeau_chip/6_final.gds                    GDS geometry   same               same               equal
    eco/flambeau_chip/6_final.odb                    DEF            7af617ce918039df   7af617ce918039df   equal
    eco/flambeau_chip/6_final.v                      file           5f4ade9fa5bb4fab   5f4ade9fa5bb4fab   equal
    eco/flambeau_core/1_synth.odb                    DEF            10ab11dc5b58e2de   10ab11dc5b58e2de   equal
    eco/flambeau_core/6_1_merged.gds                 GDS geometry   same               same               equal
    eco/flambeau_core/6_final.gds                    GDS geometry   same               same               equal
    eco/flambeau_core/6_final.odb                    DEF            15880da7aed10873   15880da7aed10873   equal
    eco/flambeau_core/6_final.spef                   SPEF body      82ea1e0c520c8c78   82ea1e0c520c8c78   equal
    eco/flambeau_core/6_final.v                      file           b58265760846ef45   b58265760846ef45   equal
    eco/flambeau_core/black_level_patch.v            file           68ac98eb57798b9c   68ac98eb57798b9c   equal
    flambeau_chip/1_floorplan.odb                    DEF            f2b668268aa5b93c   f2b668268aa5b93c   equal
    flambeau_chip/1_synth.v                          file           877a96e2cd83bc30   877a96e2cd83bc30   equal
    flambeau_chip/2_power.odb                        DEF            ca7b5ff47b919bbe   ca7b5ff47b919bbe   equal
    flambeau_chip/3_place.odb                        DEF            7975dfa83cf6114c   7975dfa83cf6114c   equal
    flambeau_chip/5_route.odb                        DEF            7af617ce918039df   7af617ce918039df   equal
    flambeau_chip/6_1_merged.gds                     GDS geometry   same               same               equal
    flambeau_chip/6_2_sealed.gds                     GDS geometry   same               same               equal
    flambeau_chip/6_3_metal_fill.gds                 GDS geometry   same               same               equal
    flambeau_chip/6_final.gds                        GDS geometry   same               same               equal
    flambeau_chip/6_final.odb                        DEF            7af617ce918039df   7af617ce918039df   equal
    flambeau_chip/6_final.v                          file           5f4ade9fa5bb4fab   5f4ade9fa5bb4fab   equal
    flambeau_core/1_scan.odb                         DEF            3dd9fd6d3fe79189   3dd9fd6d3fe79189   equal
    flambeau_core/1_synth.odb                        DEF            ac722c231563a5fd   ac722c231563a5fd   equal
    flambeau_core/2_1_floorplan.odb                  DEF            cb3b3be38f31937b   cb3b3be38f31937b   equal
    flambeau_core/2_2_pins.odb                       DEF            e69df40c7ca21736   e69df40c7ca21736   equal
    flambeau_core/2_3_pdn.odb                        DEF            d6ef9d4307840a6e   d6ef9d4307840a6e   equal
    flambeau_core/3_2_stitch.odb                     DEF            49218a58578b3115   49218a58578b3115   equal
    flambeau_core/3_3_resize.odb                     DEF            8b53ad69650ca13c   8b53ad69650ca13c   equal
    flambeau_core/3_place.odb                        DEF            8598f266aa5487c2   8598f266aa5487c2   equal
    flambeau_core/4_1_tree.odb                       DEF            4ad6efa482026216   4ad6efa482026216   equal
    flambeau_core/4_3_hold_capture_fast.odb          DEF            683713737f68aa26   683713737f68aa26   equal
    flambeau_core/4_3_hold_capture_slow.odb          DEF            683713737f68aa26   683713737f68aa26   equal
    flambeau_core/4_3_hold_func_fast.odb             DEF            0ee731e1df0d5c35   0ee731e1df0d5c35   equal
    flambeau_core/4_3_hold_func_slow.odb             DEF            0ee731e1df0d5c35   0ee731e1df0d5c35   equal
    flambeau_core/4_3_hold_shift_fast.odb            DEF            683713737f68aa26   683713737f68aa26   equal
    flambeau_core/4_3_hold_shift_slow.odb            DEF            683713737f68aa26   683713737f68aa26   equal
    flambeau_core/4_5_hold.odb                       DEF            683713737f68aa26   683713737f68aa26   equal
    flambeau_core/4_cts.odb                          DEF            cff56cc8873b7e71   cff56cc8873b7e71   equal
    flambeau_core/5_1_grt.odb                        DEF            a44f7979d5247934   a44f7979d5247934   equal
    flambeau_core/5_2_route.odb                      DEF            66e88c1f4ac93c23   66e88c1f4ac93c23   equal
    flambeau_core/5_2_route.spef                     SPEF body      660412a3ae6029d9   660412a3ae6029d9   equal
    flambeau_core/5_3_eco.odb                        DEF            f48f347f4654d77d   f48f347f4654d77d   equal
    flambeau_core/5_3_eco.spef                       SPEF body      7c66dec891c88acb   7c66dec891c88acb   equal
    flambeau_core/5_3_eco_func.odb                   DEF            87d47568083eb3c2   87d47568083eb3c2   equal
    flambeau_core/5_3_eco_func.spef                  SPEF body      d3e62cd9576a9b48   d3e62cd9576a9b48   equal
    flambeau_core/5_4_drive.odb                      DEF            1d6b114ee34b1dad   1d6b114ee34b1dad   equal
    flambeau_core/5_4_drive_1.odb                    DEF            615762a4326e173c   615762a4326e173c   equal
    flambeau_core/5_4_drive_1.spef                   SPEF body      15d2555c04034cb9   15d2555c04034cb9   equal
    flambeau_core/5_4_drive_2.odb                    DEF            1d6b114ee34b1dad   1d6b114ee34b1dad   equal
    flambeau_core/5_4_drive_2.spef                   SPEF body      95a6b222f8b0f13c   95a6b222f8b0f13c   equal
    flambeau_core/5_5_antenna.odb                    DEF            a3bd87a8b838bc69   a3bd87a8b838bc69   equal
    flambeau_core/6_1_merged.gds                     GDS geometry   same               same               equal
    flambeau_core/6_final.gds                        GDS geometry   same               same               equal
    flambeau_core/6_final.odb                        DEF            3ae62514c5e503b6   3ae62514c5e503b6   equal
    flambeau_core/6_final.spef                       SPEF body      fe6dfb671b874092   fe6dfb671b874092   equal
    flambeau_core/6_final.v                          file           2a5b30a4673b2382   2a5b30a4673b2382   equal

    compare: 64 files, 0 not equal
    compare: PASS

The ECO chip's database and DEF equal the frozen chip's, as before, since the partition's abstract does not change; its GDS differs from the frozen chip's.

Wall time per stage, in seconds, taken from the time each log was last written after the previous log of the same folder (the flow's ``make run`` stages print no elapsed time; in clone A the ECO partition's ``6_eco_gates`` includes the wait for the frozen partition, and the chips' times are those of their own logs only). The partition stages from the resize on time and repair on one thread; global routing sets one thread, and the detailed router in the route, repair, drive and antenna stages takes ``ROUTE_CORES`` (6)::

    stage (seconds after the folder's previous log)                 build A    build B
    eco/flambeau_chip/0_abstract                                          4          4
    eco/flambeau_chip/1_floorplan                                         0          0
    eco/flambeau_chip/2_power                                             0          1
    eco/flambeau_chip/3_place                                             0          1
    eco/flambeau_chip/5_route                                             5          9
    eco/flambeau_chip/6_1_merged                                          5          6
    eco/flambeau_chip/6_2_sealed                                          4          4
    eco/flambeau_chip/6_3_metal_fill                                    434        447
    eco/flambeau_chip/6_final                                             0          0
    eco/flambeau_chip/6_final_gds                                         4          4
    eco/flambeau_core/1_2_yosys                                          36         19
    eco/flambeau_core/1_synth                                             6          2
    eco/flambeau_core/6_eco                                            1833       1799
    eco/flambeau_core/6_eco_gates                                      8824          1
    eco/flambeau_core/7_views_capture_fast_1p32V_m40C                     8         10
    eco/flambeau_core/7_views_capture_slow_1p08V_125C                     8         12
    eco/flambeau_core/7_views_fast_1p32V_m40C                            10         14
    eco/flambeau_core/7_views_shift_fast_1p32V_m40C                       8         10
    eco/flambeau_core/7_views_shift_slow_1p08V_125C                       9         10
    eco/flambeau_core/7_views_slow_1p08V_125C                            29         32
    eco/flambeau_core/7_views_typ_1p20V_25C                              14         19
    flambeau_chip/0_abstract                                              4          4
    flambeau_chip/1_floorplan                                             0          0
    flambeau_chip/2_power                                                 1          1
    flambeau_chip/3_place                                                 0          0
    flambeau_chip/5_route                                                 5          5
    flambeau_chip/6_1_merged                                              5          5
    flambeau_chip/6_2_sealed                                              4          3
    flambeau_chip/6_3_metal_fill                                        420        433
    flambeau_chip/6_final                                                 0          0
    flambeau_chip/6_final_gds                                             4          4
    flambeau_chip/6_views                                                 1          1
    flambeau_core/1_2_yosys                                              32         30
    flambeau_core/1_3_scan                                                2          2
    flambeau_core/1_synth                                                 2          2
    flambeau_core/2_1_floorplan                                           2          2
    flambeau_core/2_2_pins                                                1          1
    flambeau_core/2_3_pdn                                                 7          5
    flambeau_core/3_2_stitch                                             11         11
    flambeau_core/3_3_resize                                             47         46
    flambeau_core/3_place                                               196        194
    flambeau_core/4_1_tree                                               18         18
    flambeau_core/4_2_cts                                               102        107
    flambeau_core/4_3_hold_capture_fast                                  13         13
    flambeau_core/4_3_hold_capture_slow                                  13         12
    flambeau_core/4_3_hold_func_fast                                     13         13
    flambeau_core/4_3_hold_func_slow                                     12         12
    flambeau_core/4_3_hold_shift_fast                                    12         13
    flambeau_core/4_3_hold_shift_slow                                    14         13
    flambeau_core/5_1_grt                                               818        819
    flambeau_core/5_2_route                                            1961       1987
    flambeau_core/5_3_eco_capture                                      1680       1678
    flambeau_core/5_3_eco_func                                         1072       1069
    flambeau_core/5_3_extract_capture                                    14         13
    flambeau_core/5_3_extract_func                                       13         15
    flambeau_core/5_4_drive_1                                          1030       1037
    flambeau_core/5_4_drive_2                                           529        528
    flambeau_core/5_4_drive_3                                            18         18
    flambeau_core/5_4_extract_1                                          15         14
    flambeau_core/5_4_extract_2                                          14         13
    flambeau_core/5_4_extract_3                                          13         13
    flambeau_core/5_5_antenna                                           515        515
    flambeau_core/6_final                                               161        155
    flambeau_core/7_views_capture_fast_1p32V_m40C                         8          8
    flambeau_core/7_views_capture_slow_1p08V_125C                         8          8
    flambeau_core/7_views_fast_1p32V_m40C                                10         10
    flambeau_core/7_views_shift_fast_1p32V_m40C                           8          8
    flambeau_core/7_views_shift_slow_1p08V_125C                           8          8
    flambeau_core/7_views_slow_1p08V_125C                                27         27
    flambeau_core/7_views_typ_1p20V_25C                                  13         14

Drive rounds and the SRAM input slew
------------------------------------

Both builds ran the same drive rounds on the extracted routing::

    drive: round 1 sized 62 drivers
    drive: round 2 sized 5 drivers
    drive: round 3 sized 0 drivers

The third round found nothing to size and wrote no database. The worst SRAM data or address input at the slow corner, timed in mode func on the final partition of clone A with the slow-corner SPEF that sign-off extracted (``build/signoff/flambeau_core/parasitics``), is 0.507 ns at ``u_tone_map/u_tc0/u_macro/A_DIN[8]``, 85.2% of the Liberty limit of 0.5952 ns, a margin of 14.8%. The sixth route's worst was 0.570 ns (96%), and release 1.0's 0.659 ns (111%). The next are 0.485 ns (RG0 A_DIN[22]), 0.483 ns (TC3 A_DIN[29]), 0.475 ns (HIST A_ADDR[7]) and 0.473 ns (RG1 A_DIN[36]). The flow's own extraction of the final partition reads 0.457 ns at the same pin; sign-off's slow-corner capacitance is the nominal times 1.12. The margin is over 10%, so the drive stage was not changed further. Sign-off's electrical check passes on both partitions.

Sign-off of clone A with ``--record``
-------------------------------------

Each level's verdict as printed (the pending rows of ``47cfec6`` were those of release 1.0, and ``record`` fails on a pending row under which nothing fails, after writing its figures)::

    SIGNOFF FAIL flambeau_core (not signed off): 27 passed; failed: slack, electrical, record; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF FAIL flambeau_chip (not signed off): 29 passed; failed: record; open: levels; not applicable: frozen, rebuilt, faults
    SIGNOFF FAIL flambeau_core_eco (not signed off): 28 passed; failed: slack, electrical, record; not applicable: rebuilt, levels, faults
    SIGNOFF FAIL flambeau_chip_eco (not signed off): 30 passed; failed: record; open: levels; not applicable: rebuilt, faults

``electrical`` failed at both partitions only because nothing failed under the pending slew row of release 1.0 ("nothing fails under the pending row flambeau_core:electrical:slew/*: remove the row"), and ``record`` likewise after writing 20 figures of each level to ``runs/signoff.csv``. The slack check fails on one endpoint in the test modes::

    fail hold/shift/slow_1p08V_125C: -0.16391 ns (at least 0), geometry_acknowledge_reg/Q to u_frame_control/u_geometry_acknowledge_sync/stage1_reg/D; 1 of 12684 endpoints miss, by 0.1639 ns in all
    fail hold/shift/typ_1p20V_25C: -0.14214 ns (at least 0), ... the same path
    fail hold/shift/fast_1p32V_m40C: -0.15777 ns (at least 0), ... the same path
    fail hold/capture/slow_1p08V_125C: -0.16391 ns, typ -0.142 ns, fast -0.15777 ns, the same path

In the ECO partition the same path reads -0.157 ns at slow. Everything else passed at both partitions and at the chip, among them DRC 0 and LVS, IR drop (0.142% partition, 0.382% chip), the bench and gate simulation, coverage and mutants, and setup in every mode and corner (worst +0.028 ns at func slow in the partition, +0.024 ns in the ECO partition, +0.514 ns at the chip's pixel inputs). The chips' ``levels`` are open on their pending rows, since the partitions failed. The ECO chip passes ``[frozen]`` with all seven items and the goals with ``cells_added`` 0; the ECO partition's ``[frozen]`` passes its six items with 221 cells added. The hand-off folder was gathered (``handoff: 42 files in build/handoff, listed in build/handoff/MANIFEST``) from this build, which is not signed off.

The hold miss
~~~~~~~~~~~~~

In the test modes every register runs on clk_test. The launching register ``geometry_acknowledge_reg`` hangs on the pixel clock's branch, which reaches it at 2.60 ns at the slow corner, and the synchronizer's first stage on the core clock's register tree, which reaches it at 3.57 ns, through the delay buffers that hold the SRAM branch's lead. The data path is the register's Q straight to the synchronizer's D. The capture round of the repair stage began at -0.179 ns (worst, another endpoint) and -0.146 ns on this pin at the fast corner; the resizer's hold repair then ran 560 iterations, inserting and taking out buffers, and ended at -0.216 ns on this pin with none in front of it::

    [INFO RSZ-0046] Found 539 endpoints with hold violations.
    Iteration | Resized | Buffers | Cloned Gates |   Area   |   WNS   |   TNS   | Endpoint
            0 |       0 |       0 |            0 |    +0.0% |  -0.179 |  -2.041 | pixel_small[3]_reg/D
           10 |       0 |       1 |            0 |    +0.0% |  -0.216 |  -1.242 | u_frame_control/u_geometry_acknowledge_sync/stage1_reg/D
          ...
        final |       0 |       0 |            0 |    +0.4% |  -0.216 |  -0.216 | u_frame_control/u_geometry_acknowledge_sync/stage1_reg/D
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.

The same session at six threads, with ``-allow_setup_violations``, with a second ``repair_timing -hold`` and with pin swapping and cloning skipped, each ended the same way on the capture round's input database. Release 1.0 and the sixth route, whose hold stages differed from this build's, had repaired the pin in that round with three buffers. ``insert_buffer`` crashed in ``odb::dbInsertBuffer::checkAndCreateBuffer`` on the pin, so ``flow/core/hold_last.tcl`` makes the cells in the database: after the resizer, each endpoint below 0 ns gets an ``sg13g2_dlygate4sd3_1`` in front of its own pin, one at a time, until its slack reaches the round's margin of 0.08 ns or four stand there, unless its setup slack in that mode is under 1 ns. On the capture round's input database two cells took the pin from -0.216 ns to +0.238 ns, and the session's worst hold became +0.063 ns. In func mode the path is a crossing from clk_pix to clk_core bounded by a 9.434 ns maximum delay; that the two cells leave it met has not been timed yet, and is for the sign-off of the changed flow to show.

This changes the layout from the repair stage on (commit ``e0950a0``), so the figures written to ``runs/signoff.csv`` by this run are to be recorded again on the changed flow.

The kit's extra DRC rules inside the partition
----------------------------------------------

No finished run had read the kit's extra rules inside the partition: the partition's configurations leave them out, as the release bars do for a design of over 10,000 cells, and the chip takes a partition whose DRC passed as a black box. Included configuration files can't override each other, so ``extra_rules = false`` moved from the partition's common file into ``flambeau_core.toml`` and ``flambeau_core_eco.toml`` themselves, and ``signoff/flambeau_core_extra_drc.toml`` includes the same limits and common files and sets ``extra_rules = true``. ``signoff run signoff/flambeau_core_extra_drc.toml --only drc -j 4`` ran on clone B's partition (commit ``47cfec6``) in its own output folder from 19:18 to 20:02 UTC::

    PASS  drc          3 of 3 items passed, 2644 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_1024x32_c2_bm_bist, RM_IHPSG13_1P_1024x64_c2_bm_bist, RM_IHPSG13_1P_256x64_c2_bm_bist, RM_IHPSG13_1P_512x32_c2_bm_bist, RM_IHPSG13_1P_512x64_c2_bm_bist (the kit's)
    SIGNOFF PARTIAL flambeau_core_extra_drc (not signed off): 1 passed; not run: ...

The six extra rule decks, the main rules, the density rules and the well rules each wrote a marker database with no item ("Number of DRC errors for maximum rule set: 0" in each extra deck's log). This is the layout of ``47cfec6``; the changed hold repair adds two delay cells and reroutes their nets, and the run is to be repeated on that layout.

The ECO chip's ``[frozen]`` check
---------------------------------

The chip floorplan now sets the chip's core area to the extent of its antenna diode rows and the partition (321.60 to 2,438.40 um across, 374.52 to 2,385.48 um up), so the frozen chip's DEF and its database state one core. On clone B's ECO chip, ``signoff run signoff/flambeau_chip_eco.toml --only frozen`` printed::

    PASS  frozen       7 of 7 items passed, 1 s
            note: nothing fails under the pending row flambeau_chip_eco:frozen:outline in signoff 1.6d: remove the row if its fault is mended

and clone A's full run of the ECO chip printed ``PASS  frozen       7 of 7 items passed``. The pending row that called the item a fault of the command is removed, and ``make check-eco-chip`` stays as an own script. The chip's recorded core area is 4.2568 mm2 where the sixth route's was 4.4808 mm2 over the whole channel.

The layout picture of clone A's partition is ``repeatable-build.png`` (``flow/core/image.tcl`` on its ``6_final.odb``).

Own scripts on the frozen revision (clone A)
--------------------------------------------

From the run's frozen branch::

    SCAN SHIFT PASS: 12 chains, 1137 cycles
    PASS pix_out_fv: known in all 60000 samples      (and every other control output: four-state reset)
    PASS starting utilization: 51.99% at the floorplan (target 53% +/- 3)
    PASS pad count: 68 pads, 40 signal, 16 core supply, 12 I/O supply (68, 40, 16, 12)
    PASS pad list: doc/pad_list.rst matches build/flambeau_chip/6_final.odb
    LEAD func slow: SRAM clock pins 1.366 ns ahead of the mean of 775 registers on their paths
    LEAD func fast: SRAM clock pins 0.588 ns ahead of the mean of 775 registers on their paths
    PASS workload grid_build_lines: 5.55 lines after the last input line, worst of 3 builds (at most 40)
    PASS blanking grid_build_lines: 5.55 lines after the last input line, worst of 6 builds (at most 40)
    PASS VSS Metal1: worst ratio 0.346, 0.0898 mA in 0.26 um at (1554.0200, 1232.2800), limit 1 mA/um
    PASS func slow setup: WNS +0.067 ns, TNS 0.000 ns, worst at u_core/u_ratio_correct/u_rg1/u_macro/A_ADDR[4]
    PASS func fast hold: WNS +0.070 ns, TNS 0.000 ns, worst at u_core/offset_readback[7]_reg/SCD
    FAIL shift slow hold: WNS -0.125 ns, TNS -0.125 ns, worst at u_core/u_frame_control/u_geometry_acknowledge_sync/stage1_reg/D
    FAIL shift fast hold: WNS -0.155 ns, TNS -0.155 ns, worst at u_core/u_frame_control/u_geometry_acknowledge_sync/stage1_reg/D
    (capture slow and fast hold: the same two figures)
    check-antenna: Ant.b_Metal3 2
    check-antenna: Ant.b_Metal4 2
    check-antenna: Ant.b_Metal5 2
    check-antenna: Ant.b_TopMetal1 2
    check-antenna: Ant.b_TopMetal2 2
    check-antenna: FAIL, 10 markers

The ECO branch printed the same lines for the ECO revision: scan shift (``SCAN SHIFT PASS: 12 chains, 1137 cycles``), reset, utilization, pad list on the ECO chip, SRAM lead 1.366 ns at slow and 0.583 ns at fast, build lines 5.55 and 2.61, electromigration (worst ratio 0.346, VSS Metal1), ``check-eco-chip`` (the ECO chip's database and netlists equal the frozen chip's), flat timing failing on the same pin (shift and capture hold -0.114 ns at slow, -0.148 ns at fast; func setup +0.067 ns, func hold +0.072 ns at fast) and the strict antenna deck failing on the same pin.

Scan shift, reset, utilization, pad list, clock skew at the port registers (every group within its limit), build lines and electromigration pass. Flat timing fails on the same hold miss (4 of 17 sessions). The strict antenna deck, which counts a diode only on the layers that join it, fails on the frozen chip's GDS, where release 1.0 had no marker. All ten markers are the two gate polygons of one pin, ``_43557_/S`` (an ``sg13g2_mux2_1`` at 1,158.72 um, 589.68 um in the partition) on net ``net12261``: the deck reads a cumulative ratio of 200.63 against 200 with no diode, almost all of it Metal3 (198.30). OpenROAD's ``check_antennas`` on the same database reads the pin at 8.41 on Metal2 and 36.91 cumulative on Metal3, against the LEF gate area of 0.4069 um2, so no antenna round saw it. Why the two readings of Metal3 differ by a factor of five has not been found. The pin is not one of the SRAM inputs that the macro antenna stage judges. The net's route explains the metal: from its driver ``place12262`` (``sg13g2_buf_2`` at y = 816 um) to its loads 225 um south, the router took Metal5 194 um west, Metal4 228 um down and a 189 um Metal3 segment back east at y = 593.04 um into the pin's Metal2, so at the Metal3 step the segment hangs on the loads with no diffusion, whose only join to the driver is on Metal4 and above. The same ten markers appear on clone B's partition rebuilt with the hold repair (the deck run on its ``6_final.gds`` alone), so the fault is in the flow and not in one build. This is open, and blocks a release.

The kit's Liberty 0.1.4
-----------------------

``make check-flat-timing-eco FLAT_LIBERTY=kit`` timed clone A's ECO chip (netlists and parasitics of its sign-off) with the kit's standard-cell Liberty, revision 0.1.4, which nothing was built or signed off against::

    FAIL func slow setup: WNS -0.276 ns, TNS -0.454 ns, worst at u_core/u_tone_map/u_tc3/u_macro/A_DIN[29]
    PASS func slow hold: WNS +0.178 ns, TNS 0.000 ns, worst at u_core/u_output_fifo/u_fifo/memory[23][5]_reg/SCD
    PASS func fast setup: WNS +2.531 ns, TNS 0.000 ns, worst at u_core/u_pixel_capture/pair_small[1]_reg/D
    PASS func fast hold: WNS +0.036 ns, TNS 0.000 ns, worst at u_core/config_noise_table[170]_reg/SCD
    PASS shift slow setup: WNS +0.631 ns, TNS 0.000 ns, worst at pix_out_clk
    FAIL shift slow hold: WNS -0.174 ns, TNS -0.174 ns, worst at u_core/u_frame_control/u_geometry_acknowledge_sync/stage1_reg/D
    FAIL shift fast hold: WNS -0.188 ns, TNS -0.188 ns, worst at u_core/u_frame_control/u_geometry_acknowledge_sync/stage1_reg/D
    (capture: the same figures as shift)

With revision 0.1.4 the worst setup moves to an SRAM data input, whose driver is up to 5% slower, and misses by 0.276 ns; the second ECO route had read -0.156 ns at a register in the curve lookup. The design has not been closed against this revision.

After the hold repair
---------------------

Both clones were brought to commit ``e0950a0``, which adds the last hold step to the repair rounds, and started ``make eco`` and the chip again in their own build folders: clone B at 20:10 UTC, clone A at 21:25 UTC after its sign-off. The content of every stage's inputs up to the detailed route is unchanged, so both begin at the repair stage. In clone B's capture round the step printed::

    Hold last step: 1 endpoints below 0 ns after repair_timing
    Hold last step: u_frame_control/u_geometry_acknowledge_sync/stage1_reg/D -0.216 ns to 0.238 ns with 2 delay cells
    Hold last step: 2 delay cells

and in its func round ``Hold last step: 0 endpoints below 0 ns after repair_timing``. Its drive rounds sized 63, 5 and 0 drivers. Timed in mode capture on its final partition with the flow's own nominal extraction (an estimate; sign-off scales the capacitance by 1.12 and 0.88), the synchronizer input reads +1.070 ns at the slow corner and +0.380 ns at the fast corner, and the worst hold in the mode +0.068 ns. The comparison of the two rebuilt clones, the sign-off of the changed layout with ``--record``, the extra DRC rules on it and the antenna marker above are the next runs; none of them has finished in this record.

