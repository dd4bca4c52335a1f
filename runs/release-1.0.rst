Release 1.0
===========

Release 1.0 is one ``make signoff`` in a fresh clone of commit ``23274df``, placed beside the locked limits so that ``lock`` is judged, with an empty build folder. It rebuilt every level from the checkout, ran ``signoff run --release`` on flambeau_core, flambeau_chip, flambeau_core_eco and flambeau_chip_eco, and ran the project's own scripts on the frozen and the ECO levels. It started at 11:03 UTC.

It ended at 15:39 UTC after 4 hours 36 minutes, and no level gives SIGNOFF PASS, so release 1.0 is not signed off. Both partitions fail ``electrical`` on one SRAM data input's slew and ``record``, the chips fail ``levels`` because their partitions failed, and ``record``, and the ECO chip also fails ``frozen`` and the goal that takes its figure from it. Every other check passes at every level, and every own script passes on both revisions. The hand-off folder was gathered from this build (42 files in ``build/handoff/MANIFEST``). The layout picture is ``release-1.0.png``.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - From (UTC)
     - To (UTC)
     - Wall time
   * - patched RTL synthesis (``make eco-synth``)
     - 11:03
     - 11:04
     - 1 min
   * - partition, synthesis to GDS and views (``make views``)
     - 11:03
     - 13:24
     - 2 h 21 min
   * - chip around it, to GDS and SPEF
     - 13:24
     - 13:34
     - 10 min
   * - ECO partition to GDS and views, chip around it
     - 13:34
     - 14:03
     - 29 min
   * - frozen branch: own scripts, ``signoff`` on flambeau_core
     - 13:34
     - 14:17
     - 43 min
   * - frozen branch: ``signoff`` on flambeau_chip, flat timing
     - 14:17
     - 14:58
     - 41 min
   * - ECO branch: own scripts, ``signoff`` on flambeau_core_eco
     - 14:03
     - 14:47
     - 44 min
   * - ECO branch: waiting for the chip lock, ``signoff`` on flambeau_chip_eco, flat timing
     - 14:47
     - 15:39
     - 52 min
   * - ``make handoff``
     - 15:39
     - 15:39
     - under 1 min

The frozen branch and the ECO branch ran side by side from 13:34, each own script as soon as its inputs existed, and the two chips' runs took turns on a lock.

The partition is not the sixth route's
---------------------------------------

The rebuilt partition's ``6_final.def`` differs from the sixth route's. Every stage up to the clock trees gives the same DEF as the sixth route's build, and the first hold session (func, fast corner) is the first that differs. It starts from the same database, reads the same constraints and finds the same worst slack, but not the same failing endpoints::

    sixth route, and the trial of 1f49d57:  [INFO RSZ-0046] Found 479 endpoints with hold violations.
                                            [INFO RSZ-0032] Inserted 40 hold buffers.
    release 1.0:                            [INFO RSZ-0046] Found 495 endpoints with hold violations.
                                            [INFO RSZ-0032] Inserted 56 hold buffers.

The timer itself varies at six threads. Four sessions that read the same ``4_cts.odb`` at six threads, side by side, and reported the fast corner's hold slack gave a total negative slack of -210.962 ns three times and -208.945 ns once, while three sessions at one thread all gave -210.962 ns. The hold stage at one thread is repeatable (two runs, 503 endpoints and 63 buffers each time) but not equal to either six-thread result. Under the load of the release, with sign-off runs beside it, the six-thread result changed, and every stage after it built a different layout. The statement that a fresh clone rebuilds the signed-off layout exactly, made after the sixth route and its trial, holds only when the timer happens to give the same result.

The slew miss
-------------

On this layout ``signoff`` finds one pin over its slew limit, at the slow corner in every mode::

    FAIL  electrical   25 of 28 items passed, 634 s
            fail slew/func/slow_1p08V_125C: 1 pins over; worst u_ratio_correct/u_rg1/u_macro/A_DIN[42] 0.659 ns (at most 0.5952)

The pin is driven by ``wire17582``, an ``sg13g2_buf_1`` about 220 um east of RG1. The drive round sized up 57 drivers on the extracted routing of the repair round, each one step until every SRAM input was below 75% of its limit, and then placed the design legally again. That moved ``wire17582`` one row down, from y = 1829.52 um to 1821.96 um. Its net lost its wires with the move and was routed again, and its extracted capacitance rose from 39.4 fF to 65.8 fF. The drive round does not judge the routing that it makes, so the buffer kept its size. On the sixth route the buffer at the same place drives the same pin as an ``sg13g2_buf_2``. The sixth route's worst slew was 0.570 ns on an RG1 data input, 96% of the limit, so the margin was already small there.

The chips
---------

Both chips pass every check that judges their own layout and timing: slack in every mode and corner, DRC with the density and extra rules on the top's layout, LVS, IR drop, gate simulation and mutants. Each fails ``levels`` because its partition's report says FAIL, and ``record``, because the worst pixel input setup moved from pix_in_data[0] at +0.954 ns (sixth route) to pix_in_data[3] at +0.623 ns on the new partition. The ECO chip ran the configuration of commit ``23274df``, whose ``[frozen]`` start is the frozen chip's database. That database equals the ECO chip's byte for byte, so the check stopped, and the goal ``cells_added`` had no figure. The configuration has since been changed to read the frozen chip's DEF (``eco-second-route.rst``), which leaves one item of ``[frozen]`` open as a fault of the command.

.. list-table::
   :header-rows: 1

   * - Figure
     - Frozen chip
     - ECO chip
   * - pixel outputs, func, setup and hold
     - +1.975 ns (pix_out_fv, slow), +1.209 ns (pix_out_data[4], fast)
     - +1.969 ns, +1.212 ns
   * - pixel inputs, func, setup and hold
     - +0.623 ns (pix_in_data[3], slow), +0.541 ns (pix_in_data[10], fast)
     - +0.665 ns, +0.529 ns
   * - test modes, output setup (pix_out_clk, slow) and input hold (fast)
     - +0.944 ns, +1.271 ns
     - +0.906 ns, +1.257 ns
   * - IR drop at the top, VDD and VSS
     - 0.365%, 0.382%
     - 0.367%, 0.384%
   * - power, typical, the partition included
     - 66.73 mW
     - 67.11 mW

Verdicts
--------

The verdict of each level and its failing checks, as printed in ``build/signoff_logs/``. Every check not listed passed, or was not applicable as in earlier runs (``frozen`` at the frozen levels, ``rebuilt``, ``faults``, and ``levels`` at the partitions).

flambeau_core::

    FAIL  electrical   25 of 28 items passed, 634 s
        fail slew/func/slow_1p08V_125C: 1 pins over; worst u_ratio_correct/u_rg1/u_macro/A_DIN[42] 0.659 ns (at most 0.5952)
        fail slew/shift/slow_1p08V_125C: 1 pins over; worst u_ratio_correct/u_rg1/u_macro/A_DIN[42] 0.659 ns (at most 0.5952)
        fail slew/capture/slow_1p08V_125C: 1 pins over; worst u_ratio_correct/u_rg1/u_macro/A_DIN[42] 0.659 ns (at most 0.5952)
    FAIL  record       21 of 22 items passed, 0 s
        fail excepted_endpoints: 25336, recorded as 25392 (within 0.02)
    SIGNOFF FAIL flambeau_core (not signed off): 28 passed; failed: electrical, record; not applicable: frozen, rebuilt, levels, faults

flambeau_chip::

    FAIL  levels       0 of 1 items passed, 0 s
        fail flambeau_core: build/signoff/flambeau_core/report.json says FAIL
    FAIL  record       21 of 22 items passed, 0 s
        fail setup_slack_ns: 0.62272, recorded as 0.93869 (within 0.189)
    SIGNOFF FAIL flambeau_chip (not signed off): 29 passed; failed: levels, record; not applicable: frozen, rebuilt, faults

flambeau_core_eco::

    FAIL  electrical   25 of 28 items passed, 638 s
        fail slew/func/slow_1p08V_125C: 1 pins over; worst u_ratio_correct/u_rg1/u_macro/A_DIN[42] 0.659 ns (at most 0.5952)
        fail slew/shift/slow_1p08V_125C: 1 pins over; worst u_ratio_correct/u_rg1/u_macro/A_DIN[42] 0.659 ns (at most 0.5952)
        fail slew/capture/slow_1p08V_125C: 1 pins over; worst u_ratio_correct/u_rg1/u_macro/A_DIN[42] 0.659 ns (at most 0.5952)
    FAIL  record       21 of 22 items passed, 0 s
        fail excepted_endpoints: 25336, recorded as 25392 (within 0.02)
    SIGNOFF FAIL flambeau_core_eco (not signed off): 29 passed; failed: electrical, record; not applicable: rebuilt, levels, faults

flambeau_chip_eco::

    ERROR frozen       0 of 1 items passed, 39 s
        error run: frozen.start is the final layout itself [open: tool: the chip's database around the ECO partition is byte for byte the frozen chip's, since ...
    FAIL  levels       0 of 1 items passed, 0 s
        fail flambeau_core: build/signoff/flambeau_core_eco/report.json says FAIL
    ERROR goals        7 of 8 items passed, 0 s
        error cells_added: this run measured no figure cells_added; it has all_levels_cells, bench_active_end_ns, bench_active_start_ns, bench_core_clocks_per ...
    FAIL  record       21 of 22 items passed, 0 s
        fail setup_slack_ns: 0.66485, recorded as 0.89019 (within 0.189)
    SIGNOFF FAIL flambeau_chip_eco (not signed off): 28 passed; failed: frozen, levels, goals, record; not applicable: rebuilt, faults

Own scripts
-----------

Excerpts of the frozen levels' log (``frozen.log``), then of the ECO levels' (``eco.log``), with paths shortened::

    SCAN SHIFT PASS: 12 chains, 1137 cycles
    PASS pix_out_fv: known in all 60000 samples          (and the five other control outputs)
    Final utilization 56.76%, +4.77 points over the floorplan
    PASS pad count: 68 pads, 40 signal, 16 core supply, 12 I/O supply (68, 40, 16, 12)
    PASS pad list: doc/pad_list.rst matches build/flambeau_chip/6_final.odb
    PASS func slow ring_* skew: 521 registers on clk_ring, ..., 0.339 ns from the mean (limit 3.000)
    LEAD func slow: SRAM clock pins 1.338 ns ahead of the mean of 776 registers on their paths
    LEAD func fast: SRAM clock pins 0.570 ns ahead of the mean of 773 registers on their paths
    PASS blanking grid_build_lines: 5.55 lines after the last input line, worst of 6 builds (at most 40)
    check-antenna: PASS, no marker
    PASS VDD Metal1: worst ratio 0.354, 0.0921 mA in 0.26 um at (795.8000, 836.1200), limit 1 mA/um
    PASS func slow setup: WNS +0.101 ns, TNS 0.000 ns, worst at u_core/u_ratio_correct/u_rg1/u_macro/A_ADDR[4]
    PASS shift fast hold: WNS +0.052 ns, TNS 0.000 ns, worst at u_core/u_frame_control/u_input_overflow_sync/stage1_reg/D
    PASS shift slow setup: WNS +0.693 ns, TNS 0.000 ns, worst at pix_out_clk
    0 checks failed in 6 sessions

    PASS 6_final.odb: equal to build/flambeau_chip/6_final.odb
    SCAN SHIFT PASS: 12 chains, 1137 cycles
    Final utilization 56.83%, +4.85 points over the floorplan
    LEAD func slow: SRAM clock pins 1.353 ns ahead of the mean of 777 registers on their paths
    LEAD func fast: SRAM clock pins 0.577 ns ahead of the mean of 774 registers on their paths
    check-antenna: PASS, no marker
    PASS VDD Metal1: worst ratio 0.354, 0.0921 mA in 0.26 um at (795.8000, 836.1200), limit 1 mA/um
    PASS func slow setup: WNS +0.088 ns, TNS 0.000 ns, worst at u_core/u_ratio_correct/u_rg1/u_macro/A_ADDR[4]
    PASS shift fast hold: WNS +0.045 ns, TNS 0.000 ns, worst at u_core/u_frame_control/pending_noise_table[1]_reg/D
    PASS shift slow setup: WNS +0.652 ns, TNS 0.000 ns, worst at pix_out_clk
    0 checks failed in 6 sessions

The ECO stage's own session read 1.294 ns of setup and 0.227 ns of hold on the level_small path at the slow corner, with 94 gates mapped and 221 cells added, and ``signoff`` frozen on the ECO partition kept ports, pins, pin order, outline, placement and the clock tree with 0 changes.

What failed or went unchecked
-----------------------------

- Both partitions: the slew at ``u_ratio_correct/u_rg1/u_macro/A_DIN[42]``, 0.659 ns against 0.5952 ns at the slow corner in every mode (``signoff/pending``).
- Every level: ``record``, because the layout differs from the one whose figures are in ``runs/signoff.csv``.
- Both chips: ``levels``, because their partitions failed.
- The ECO chip: ``[frozen]`` and the goal ``cells_added``, with the configuration of commit ``23274df``.
- The flat timing with the kit's Liberty 0.1.4 and the routed image of the ECO region were not part of the release. The routed picture of the partition was made after the release from its database (``make routed-image``).

Changes after the release
-------------------------

Two changes to the partition flow answer the two causes. From the resize on, every stage runs on one thread, except the detailed router, which keeps six, and a second drive round judges the extracted routing of the first. The ECO stage's timing and repair run on one thread as well. None of this has been run to sign-off. A build from the same clock-tree input with the hold stage alone on one thread was repeatable over two runs (503 endpoints found, 63 buffers). A build of the new flow from the sixth route's stitched placement then reached the drive rounds before it was stopped: the first hold session found 23 endpoints and inserted 22 buffers, global routing ended with 0 overflow and detailed routing with 0 violations, and the first drive round sized 62 drivers, after which the second sized 5 more on the first round's routing. The ECO stage with one-thread timing, run on the sixth route's database, reads 1.452 ns of setup and 0.228 ns of hold on the level_small path, as in the second ECO route. With this flow every level must be built again and signed off with ``--record`` before the next release, since the rows in ``runs/signoff.csv`` belong to the sixth route.
