Fifth route: drive round, chip supply straps and flat timing libraries
=====================================================================

This build continued the fourth route (fourth-route.rst) from its ECO database with the flow of commit ``452bfe2``, ``NUM_CORES=6``. Every stage up to the ECO was unchanged, so only the new drive round, fill, GDS and the views ran again. The chip was built around it, and ``signoff`` and the project's own scripts ran on both levels. It is the source of the README's figures. The partition gives SIGNOFF PASS, and the chip SIGNOFF OPEN with only its test modes open.

Slew on the partition
---------------------

The fourth route left 44 pins over their slew limit at the slow corner. A probe with sign-off's parasitics found those pins, and every other pin above 75% of its limit, on 49 nets driven by sg13g2_buf_1 (48) or sg13g2_buf_2 (1) over 30 to 950 um. 44 of those buffers (``wire*``, ``load_slew*``) were made by the ECO's func round, and the rest by the repairs before the tree. The func round's log gives the cause::

    [WARNING EST-0027] no estimated parasitics. Using wire load models.
    [INFO RSZ-0034] Found 182 slew violations.
    [INFO RSZ-0038] Inserted 87 buffers in 97 nets.

The resizer saw the violations on the extracted wires, but it had no parasitics for the nets that it made, so it chose the smallest buffer for them. After routing, sign-off read them up to 1.41 ns (limit 1 ns) and the RG0 and RG1 data inputs up to 0.843 ns (limit 0.595 ns).

The three clock pins at 159 ps were grid_read_address[6] and [7] and u_frame_control/pending_est_high[11], which hang on two far-load buffers (sg13g2_buf_8) of the tree stage together with six leaf buffers up to 500 um apart.

The fix is a drive round after the ECO (flow/core/drive.tcl). It reads the extracted routing and sizes up, one step a pass, the driver of every net whose slow-corner slew exceeds 75% of its limit, and the driver of every flip-flop clock pin above 0.19 ns at the slow corner. Other clock nets are left alone. The first version also sized the two far-load buffers of the SRAM clock branch, since it counted the SRAM clock pins with the SRAM inputs and the SRAM clock nets with the signal nets. That moved the SRAM clock 0.25 ns earlier and cut the worst setup slack in the round's own timing from 0.288 to 0.031 ns, so the run was stopped, and clock nets and the SRAM clock pins were taken out of those criteria. The round then read, with the same worst slack before and after the sizing::

    Drive pass 1: 49 drivers sized up
    Drive pass 2: 0 drivers sized up
    Drive: 49 drivers sized up
    worst slack max 0.288
    worst slack min -0.469
    Drive nets touched: 156

47 buffers went from sg13g2_buf_1 to sg13g2_buf_2 and the two far-load clock buffers from sg13g2_buf_8 to sg13g2_buf_16. Detailed routing of the 156 touched nets ended with 0 violations, one antenna round added 11 diodes, and the second found none. The round's worst hold of -0.469 ns is its own view with both corners in one session, as in the ECO rounds. Sign-off, one corner at a time, reads +0.044 ns.

.. list-table::
   :header-rows: 1

   * - Item
     - Fourth route
     - Fifth route
   * - setup, every mode and corner
     - +0.010 ns
     - +0.041 ns (func, slow, RG1 address)
   * - hold, every mode and corner
     - +0.044 ns
     - +0.044 ns (func, fast)
   * - slew at slow
     - 44 pins, worst 1.412 ns of 1
     - 0 pins, worst 0.570 ns of 0.595 (RG1 A_DIN[51])
   * - clock pin slew at typical
     - 3 pins, 159 ps
     - 0 pins, worst 119 ps (grid_read_address[7])
   * - verdict
     - SIGNOFF OPEN
     - SIGNOFF PASS

The run gives SIGNOFF PASS for flambeau_core, with DRC 0 (590 rules and density), LVS, IR drop 0.14% on VDD and 0.11% on VSS, and 43.4 mW on the workload's active lines. Its density table::

    Activ      Density % = 36.16%  [Min = 35.00%,  Max = 55.00%]
    Metal1     Density % = 39.40%  [Min = 35.00%,  Max = 60.00%]
    Metal2     Density % = 36.76%  [Min = 35.00%,  Max = 60.00%]
    Metal3     Density % = 38.62%  [Min = 35.00%,  Max = 60.00%]
    Metal4     Density % = 44.70%  [Min = 35.00%,  Max = 60.00%]
    Metal5     Density % = 50.09%  [Min = 35.00%,  Max = 60.00%]

The worst slew is 96% of the SRAM data input's limit, so an RG data input is the first pin to watch in the ECO.

Chip supply straps
------------------

The fourth route's chip DRC found 140 TopVia2 markers and 16 slit markers. The database showed two causes. Where a partition strap of 2.2 um ends on the same ring bar as a pad strap, both got a via array on the same spot, 0.54 um apart, which breaks the cut width (TV2.a, the merged cuts read 1.44 um) and spacing (TV2.b, 1.06 um). At the ring corners a pad strap's array stood 0.54 um from pdngen's corner array. The pad straps were 40 um wide, above the 30 um at which the kit wants slits in TopMetal1 and TopMetal2 (Slt.c).

The pad straps are now 28 um wide, and each new TopVia2 array is cut back to keep 1.1 um clear of the net's arrays already drawn, or left out where nothing remains. The partition straps that lie on a pad strap are joined through its metal. The power stage still reports every supply pad joined and both nets in one piece::

    Pad straps: 16
    [INFO PSM-0040] All shapes on net VDD are connected.
    [INFO PSM-0040] All shapes on net VSS are connected.

Sign-off of the chip
--------------------

A run of every check but drc, lvs and levels (-j 4), then a run of those three alone on one core after the partition's run had ended, found only the test-mode rows of signoff/pending failing and the pending rows that had nothing left under them::

    FAIL  drc          3 of 4 items passed, 2106 s
            fail pending/*: nothing fails under the pending row flambeau_chip:drc: remove the row
            note: decks.extra_rules = false holds only over 10,000 cells, and this design has 149: the extra rules were run
            note: not counted: 993 markers inside black boxes, where a bond pad meets its I/O cell
    FAIL  lvs          23 of 24 items passed, 756 s
            fail pending/inside/flambeau_core: nothing fails under the pending row flambeau_chip:lvs:inside/flambeau_core: remove the row
    FAIL  levels       1 of 2 items passed, 0 s
            fail pending/flambeau_core: nothing fails under the pending row flambeau_chip:levels:flambeau_core: remove the row

Those rows are removed. In mode func the pixel outputs meet setup by 2.034 ns and hold by 1.065 ns at worst, and the pixel inputs setup by 0.954 ns and hold by 0.413 ns. The test modes remain untimed through the views (the ``tool:`` rows). A try with a ``[[mode]]`` variable in the path of the partition's Liberty failed at once (``there is no file build/flambeau_core/views/$view/...``), so mode variables do not reach ``[[macro]]`` paths, and the rows stand.

A full run of the chip on one core (``-j 1``, 87 minutes), started after the rows were removed, then ended::

    PASS  drc          3 of 3 items passed, 2242 s
    PASS  lvs          23 of 23 items passed, 975 s
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF OPEN flambeau_chip (not signed off): 28 passed; open: slack, constrained; not applicable: frozen, rebuilt, faults, record

Every failing item of slack and constrained lies under a ``tool:`` row. The chip's power reads 66.8 mW, where the fourth route's read 23.4 mW. The difference is the partition's 43.4 mW, which the chip counts from the partition's own run once that run has passed. The Makefile's chip sign-off now runs on one core, since the extra rules' decks ran out of memory beside other work in the fourth route.

Flat timing
-----------

The fourth route's flat timing read -0.156 ns of setup at ``u_core/u_tone_map/u_lookup/column_weight_early[6]_reg/D``, where the partition's own sign-off read +0.267 ns. A stage-by-stage comparison of the two reports showed the clock paths alike to within 0.06 ns, and every cell of the data path about 5% slower in the flat session, with its net loads 2 to 5% higher. The script read the kit's standard-cell and SRAM Liberty (revision 0.1.4 of the standard cells), while the flow and both levels' sign-off read the flow platform's copies (revision 0.1.3). The script now reads the Liberty that the flow and sign-off read. On the same netlists and SPEFs the path then reads +0.267 ns, as in the partition. A session with the kit's revision on the fifth route's netlists still reads -0.156 ns there (func slow) and +0.036 ns of hold at func fast, which integration should know if it times with that revision.

The 18 output pad pins whose nets reach only their bond pads meet them by abutment and carry no wire, so the script leaves them out of the annotation count and prints how many it left out. A SPEF with one partition net cut out still fails it (``1 drivers unannotated ... first u_core/_58445_/Y``).

Own scripts
-----------

* Flat timing of both netlists and SPEFs: pass in every mode and corner. Func slow setup +0.081 ns (RG1 address), hold +0.065 ns at worst (shift fast). 0 drivers unannotated, 212 open outputs and 18 pad pins on bond pads left out.
* Scan shift simulation of the final netlist: ``SCAN SHIFT PASS: 12 chains, 1137 cycles``.
* Four-state reset simulation: every control output known in all 60,000 samples.
* Utilization: 51.99% at the floorplan, outline unchanged through every stage.
* Clock skew and insertion delay at the port registers: pass in every mode and corner (worst 0.343 ns from the mean, ring ports in capture at slow, limit 1.2 ns).
* Pad list check: pass.
* Electromigration from the ir current files: pass, worst 0.349 of the limit on VDD Metal1 (0.0906 mA in 0.26 um) and 0.344 on VSS Metal1.
