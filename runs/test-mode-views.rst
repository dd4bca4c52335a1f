Test-mode views: the chip's shift and capture timed through the partition
==========================================================================

This run kept the fifth route's layout of both levels (fifth-route.rst) and changed only how the chip times the partition in the test modes, with the flow and configuration of commit ``c99fbba``. The views stage ran again and ``signoff`` ran in full on the chip. The chip gives SIGNOFF PASS. The partition's SIGNOFF PASS of the fifth route stands, on the same GDS.

The cause
---------

The fifth route's chip run failed only on its test modes, in five ``tool:`` rows. The chip times the partition through its Liberty views, and those were written from the partition's functional constraints. In shift and capture the clock multiplexers give every register clk_test from core_clk, so a functional view carries none of the test modes' paths: pix_in_clk and ring_clk came out as clock pins with no clock, pix_out_clk as an endpoint reached only from pix_in_clk, and no hold path was timed in either test mode.

What changed
------------

* ``flow/core/views.tcl`` writes one view per mode and corner. The test modes' views (slow and fast) come from the partition's shift and capture constraints. Their arcs all relate to core_clk. pix_out_clk keeps the model writer's arcs from core_clk, since the tester reads it like data, and the functional views keep their combinational arc from pix_in_clk. Those constraints still gave the views the input driving cell, since the edit that left it out was reverted with the rest (below), so the figures of this run count a two-strength buffer into the core_clk arcs. The sixth route (sixth-route.rst) corrects that.
* The chip's configuration adds four corners, ``shift_slow_1p08V_125C``, ``shift_fast_1p32V_m40C``, ``capture_slow_1p08V_125C`` and ``capture_fast_1p32V_m40C``. Each has the role, RC, standard-cell Liberty and I/O Liberty of the kit corner it repeats, and names the partition's test view for its mode. The test modes are timed at those corners only, and mode func at the three kit corners.
* The five ``tool:`` rows left ``signoff/pending``, which is now empty.

``signoff run --only timing`` on the chip with test views written from the same routed database, ahead of the full run, already passed constrained and slack in every mode.

The functional views written again from the fifth route's database equal the fifth route's: the slow and typical views byte for byte, and the fast one with two setup arcs of one pin listed in the other order. The shift and capture views agree to within 0.3 ps, since the partition's boundary paths are the same in both modes.

The local build
---------------

A first version of the change also edited the partition's shift and capture constraints. Those files are inputs of the hold stage, so the local build ran hold, routing, the ECO and drive rounds, fill, GDS and views again at ``NUM_CORES=8``. The fifth route's stages from the clock trees on ran at ``NUM_CORES=6``, and the placer and router repeat exactly only at a fixed thread count, so that rebuild is a different layout. The constraint edits were reverted. The fifth route's ECO, drive and final databases and its GDS were restored from a saved copy, and only the views were written again from them. The eight-thread rebuild was not judged.

Sign-off of the chip
--------------------

A full run on one core (``-j 1 --record``, 52 minutes, extra rules of the DRC decks included) ended::

    PASS  slack        28 of 28 items passed, 866 s
    PASS  electrical   22 of 22 items passed, 894 s
    PASS  corners      19 of 19 items passed, 894 s
    PASS  constrained  26 of 26 items passed, 1842 s
    PASS  lvs          23 of 23 items passed, 1848 s
    PASS  drc          3 of 3 items passed, 1934 s
            note: not counted: 993 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2, Pad.fR_M3, Pad.fR_M4, Pad.fR_M5, Pad.fR_TM1, Pad.fR_TM2)
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF PASS flambeau_chip: 30 passed; not applicable: frozen, rebuilt, faults, record

The test modes' worst items::

    output_setup/shift/shift_slow_1p08V_125C      0.34692 ns, u_core/pix_out_clk to pix_out_clk
    setup/shift/shift_slow_1p08V_125C             6.3827 ns, pix_in_data[0] to u_core/pix_in_data[0]
    hold/shift/shift_fast_1p32V_m40C              1.0161 ns, pix_in_data[10] to u_core/pix_in_data[10]
    output_hold/shift/shift_fast_1p32V_m40C       2.9369 ns, u_core/pix_out_clk to pix_out_clk

Capture gives the same figures. The worst path is the falling edge of pix_out_clk, launched by the falling edge of clk_test and read by the tester 10 ns before the next rising edge::

                                 20.0000   20.0000   clock clk_test (fall edge)
         2  377.4225    0.9182    1.6526   21.6526 v u_pad_core_clk/p2c (sg13g2_IOPadIn)
                        0.7214    0.1129   21.7655 v u_core/core_clk (flambeau_core)
         2  102.2801    0.0827    2.5831   24.3486 v u_core/pix_out_clk (flambeau_core)
         2 10000.0000   2.5444    4.1045   28.4531 v u_pad_pix_out_clk/pad (sg13g2_IOPadOut30mA)
                                           28.4531   data arrival time
                                           28.8000   data required time (40 - 1.2 uncertainty - 10 output delay)
                                            0.3469   slack (MET)

The 10 pF board load takes 4.1 ns of the pad, and the tester's strobe window leaves 0.35 ns at the slow corner. Mode func reads as in the fifth route: pixel outputs setup +2.034 ns and hold +1.065 ns, pixel inputs setup +0.954 ns and hold +0.413 ns. Power is 66.8 mW, the partition's 43.4 mW included. The run renewed the chip's rows of runs/signoff.csv: setup_slack_ns is now the test modes' 0.347 ns, and 110 endpoints are timed where 46 were.

Not run again
-------------

The partition's own sign-off and the project's own scripts were not run again, since the layout, the netlists, the SPEF and the partition's constraints are those of the fifth route. Their figures stand as recorded there.
