Black-level ECO, second route: antenna margin and sign-off of both ECO levels
=============================================================================

The first ECO route (``eco.rst``) left two things open. The strict antenna deck found three gates in the ECO partition at a ratio of 200.3 against 200, and the grid build's time in blanking had no figure that ``signoff`` could read, so no level could pass its goals. This run fixed both at commits ``a557696`` and ``fc4fe07`` and ran ``make eco`` again on the same frozen sixth route. The ECO stage's inputs other than ``flow/eco/black_level.tcl`` did not change, so the patch, its cells and their places are those of the first route.

Grid build time at the pins
---------------------------

The end of a grid build drives no pin, and the sign-off bench may not read a signal inside the design. The build does show at the pins, though. If a frame starts while a build still runs, frame_control takes no word from the input FIFO until every build has ended, and the frame's first pixel then raises cause grid_swap (specification, Blanking budgets). The bench run ``blanking`` therefore follows each of the workload's three frames, after rst_n, with a frame sent only two blanking lines later, far below the legal ten. With irq_mask set to grid_swap alone, irq rises two core clocks after the build's end, so the figure can only read long. The bench takes the figure only if irq rises well after that frame's first pixel was sent, and it fails the run if a timed build never raises irq. The late frame overflows the FIFO and is not checked, and rst_n follows it after 40 lines. The three frames with exactly 40 blanking lines that the run already had still check the next frame against the model from its first line.

::

    FIGURE grid_build_lines 5.55          (bench run blanking, RTL, frozen and ECO)
    PASS blanking grid_build_lines: 5.55 lines after the last input line, worst of 6 builds (at most 40)   (make check-build-lines)

The figure at the pins equals the one that ``make check-build-lines`` reads from the partition's done strobe. On an RTL copy whose builds start 125,000 core clocks late, the same run prints ``FIGURE grid_build_lines 40.90`` and fails its 40-line frames, and with 150,000 clocks it fails with "0 of 3 grid builds were timed". The goal's ``tool:`` row in ``signoff/pending`` was removed, and both frozen levels pass lock, design, bench, placement and goals under the present limits (7 of 7 goals each).

Antenna margin
--------------

The router's own check read the first route's three gates below the limit, for example::

    Pin: wire18292/A (sg13g2_buf_4)   Layer: Metal4   Cumulative area ratio: 199.75   Required ratio: 200.00

The kit's deck reads 200.3 on the same wire, and the ECO stage's antenna rounds only ran while the router's check found a violation. The stage now checks every gate on the nets whose pins the ECO changed, the frozen nets that took a router diode included, and puts a diode beside each gate above 90% of an unprotected limit, the margin that the frozen flow's rounds keep. Only the new diodes move in legalization, and only their nets are routed again::

    ECO antenna margin: eco_black_level_119/A3 on net18259 reads 193.06
    ECO antenna margin: wire18292/A on net18291 reads 199.75
    ECO antenna margin: 2 diodes, 0 gate pins left over 180.0
    ECO added by repair: 7 sg13g2_antennanp
    ECO nets: 286 with changed pins, 387 new or with changed wires
    ECO DRC: 0 violations in 6_eco_drc.rpt
    ECO antennas: 0 nets over the router's limits

The strict deck on the ECO chip's GDS (``make check-antenna`` with the ECO settings) gives:

::

    tclsh scripts/antenna_markers.tcl build/eco/antenna/markers.lyrdb
    check-antenna: PASS, no marker

The first route's 12 markers are gone, and ``check-antenna-eco`` was removed from ``signoff/pending``.

Sign-off of the ECO partition
-----------------------------

``signoff run signoff/flambeau_core_eco.toml -j 6 --record``, 37 minutes::

    PASS  slack        57 of 57 items passed
    PASS  frozen       6 of 6 items passed
    PASS  equiv        6 of 6 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          14 of 14 items passed
    PASS  goals        7 of 7 items passed
    SIGNOFF PASS flambeau_core_eco: 30 passed; not applicable: rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - First ECO route
     - Second ECO route
   * - setup, func slow
     - +0.032 ns
     - +0.033 ns, RG1's A_ADDR[4] from ``u_ratio_estimator/build_active_reg``
   * - hold, func fast
     - +0.034 ns
     - +0.035 ns, pix_in_data[10] to ``u_pixel_capture/large_fall[10]_reg/SCD``
   * - level_small setup and hold (flow session, slow and fast)
     - 1.479 ns, not recorded
     - 1.452 ns from ``frame_start_reg``, 0.228 ns
   * - cells_added, nets_rerouted
     - 221, 383
     - 221, 398 (the diodes are not counted as cells)
   * - IR drop, VDD and VSS
     - 0.143%, not recorded
     - 0.143%, 0.109%
   * - power, typical, workload's active lines
     - 43.63 mW
     - 43.63 mW
   * - strict antenna deck, ECO chip
     - 12 markers on three gates
     - no marker

The ``[frozen]`` table keeps ports, pins, pin order, outline, placement and the clock tree, each with 0 changes. The grid build's goal reads 5.55 lines (at most 40), and the curve build's 2.61.

Sign-off of the ECO chip
------------------------

``signoff run signoff/flambeau_chip_eco.toml -j 1 --record``, 57 minutes. The partition's report now says PASS, so the chip takes the ECO partition as a checked black box (``levels``: "build/signoff/flambeau_core_eco/report.json says PASS"), and its DRC with the kit's extra rules checks the top's own layout, 31 MB of GDS, instead of the whole partition::

    OPEN  frozen       0 of 1 items passed, 64 s
            error run: frozen.start is the final layout itself [open: tool: ...]
    PASS  slack        28 of 28 items passed, 70 s
    PASS  lvs          23 of 23 items passed, 927 s
    PASS  drc          3 of 3 items passed, 1915 s
    PASS  ir           2 of 2 items passed, 1936 s
    PASS  gatesim      24 of 24 items passed, 2185 s
    PASS  mutants      2 of 2 items passed, 3410 s
    PASS  levels       1 of 1 items passed, 0 s
    ERROR goals        7 of 8 items passed, 0 s
            error cells_added: this run measured no figure cells_added; ...
    SIGNOFF FAIL flambeau_chip_eco (not signed off): 29 passed; failed: goals; open: frozen; not applicable: rebuilt, faults, record

Every check that judges the chip passes. The ``[frozen]`` check stops as it did on the first ECO route, because the chip's database is byte for byte the frozen chip's. We tried the frozen chip's DEF as the start instead, and the check could not read it ("unknown library cell referenced (bondpad_70x70)"). The goal ``cells_added`` at most 0 takes its figure from that check, so it has none. Both stand in ``signoff/pending`` as faults of the command, with ``make check-eco-chip`` in their place, which finds the database and both netlists equal to the frozen chip's. With that row the chip's verdict is SIGNOFF OPEN (a run of ``--only frozen,goals`` shows the goal as open). Figures of the chip around the ECO partition:

.. list-table::
   :header-rows: 1

   * - Figure
     - Frozen chip (sixth route)
     - ECO chip
   * - pixel outputs, func, setup and hold
     - +2.034 ns, +1.065 ns
     - +2.022 ns (pix_out_data[8], slow), +1.064 ns (pix_out_fv, fast)
   * - pixel inputs, func, setup and hold
     - +0.954 ns, +0.413 ns
     - +0.979 ns (pix_in_data[0], slow), +0.403 ns (pix_in_data[10], fast)
   * - test modes, output setup, slow
     - +0.939 ns
     - +0.890 ns (pix_out_clk)
   * - IR drop at the top, VDD and VSS
     - 0.365%, 0.382% (run of this record)
     - 0.367%, 0.385% (limit 1%)
   * - power, typical, partition included
     - 66.8 mW
     - 67.14 mW
   * - DRC, LVS
     - 0, pass
     - 0 with density and the extra rules on the top's layout, pass

The project's own scripts on the ECO levels
-------------------------------------------

::

    SCAN SHIFT PASS: 12 chains, 1137 cycles                       (make scan-shift, frozen chain list)
    PASS pix_out_fv: known in all 60000 samples                   (make check-reset, and the five other control outputs)
    final         56.86      42642         0.8064       1.3234    (make check-utilization)
    PASS func slow ring_* skew: ... 0.342 ns from the mean        (make check-clock-skew, worst of all sessions)
    LEAD func slow: SRAM clock pins 1.308 ns ahead of the mean of 776 registers on their paths
    LEAD func fast: SRAM clock pins 0.564 ns ahead of the mean of 774 registers on their paths
    PASS pad list: doc/pad_list.rst matches build/eco/flambeau_chip/6_final.odb
    PASS blanking grid_build_lines: 5.55 lines after the last input line, worst of 6 builds (at most 40)
    PASS 6_final.odb: equal to build/flambeau_chip/6_final.odb     (make check-eco-chip, and both netlists)
    PASS VDD Metal1: worst ratio 0.349, 0.0906 mA in 0.26 um      (make check-electromigration)
    check-antenna: PASS, no marker                                (make check-antenna on the ECO chip's GDS)

Flat timing across both ECO netlists and the ECO chip's sign-off parasitics (``make check-flat-timing`` with the ECO settings)::

    PASS func slow setup: WNS +0.076 ns, TNS 0.000 ns, worst at u_core/u_ratio_correct/u_rg1/u_macro/A_ADDR[4]
    PASS func fast hold: WNS +0.073 ns, TNS 0.000 ns, worst at u_core/u_ring/shift[432]_reg/SCD
    PASS shift slow setup: WNS +0.634 ns, TNS 0.000 ns, worst at pix_out_clk
    PASS shift fast hold: WNS +0.062 ns, TNS 0.000 ns, worst at u_core/u_frame_control/pending_est_enable_reg/D
    0 checks failed in 6 sessions

The same netlists and parasitics timed with the kit's standard-cell Liberty, revision 0.1.4 (``FLAT_LIBERTY=kit``), which nothing was built or signed off against::

    FAIL func slow setup: WNS -0.156 ns, TNS -0.903 ns, worst at u_core/u_tone_map/u_lookup/column_weight_early[6]_reg/D
    PASS func fast hold: WNS +0.036 ns, TNS 0.000 ns, worst at u_core/u_ring/shift[432]_reg/SCD
    PASS shift fast hold: WNS +0.010 ns, TNS 0.000 ns, worst at u_core/config_default_ratio[0]_reg/D
    1 checks failed in 6 sessions

This is the fifth route's figure at the same register, and it stands in the integration notes as a risk for an integrator who times with that revision.

The frozen levels under the present limits
------------------------------------------

The partition's full run (``signoff run signoff/flambeau_core.toml -j 4 --record``, 44 minutes, with the new ``blanking`` run in gate simulation) gives ``SIGNOFF PASS flambeau_core: 29 passed``, with setup +0.041 ns and hold +0.044 ns as on the sixth route. The first full run of the chip (``-j 1 --record``) then failed one check::

    FAIL  levels       0 of 1 items passed, 0 s
            fail flambeau_core: no run of its own has judged this GDS; see 'signoff help levels'

A ``make -n`` of the new release target had started a partition run in the middle of it, since make runs a recipe line that calls make even under ``-n``, and the new run emptied the partition's report folder before it was stopped. Without that report the chip also counted no power or IR drop for the partition (23.4 mW, 0%). Its figures were not kept. The partition ran again (``-j 4``, ``SIGNOFF PASS flambeau_core: 30 passed``, the record check included), and then the chip (``-j 2 --record``) gives ``SIGNOFF PASS flambeau_chip: 30 passed``, 50 minutes. Its figures are the sixth route's: pixel outputs +2.034 ns and +1.065 ns, test-mode output setup +0.939 ns, power 66.76 mW with the partition, IR drop at the top 0.365% on VDD and 0.382% on VSS.

A trial of the release order
----------------------------

A fresh clone of commit ``1f49d57`` ran ``make signoff`` with an empty build folder, as a trial of the parallel order and not as the release. The partition's views were done after 2 hours, and its ``6_final.def`` equals the signed-off one byte for byte. The ECO partition's GDS followed 2 hours 33 minutes after the start, and its ``6_final.def`` equals this record's byte for byte too. Both branches' early own scripts passed, the strict antenna deck on both chips included. The partition runs went slower side by side at three threads each (the frozen one's macros check after 48 minutes), so they now run at four. The trial was stopped 3 hours after its start, with both partitions' sign-off runs unfinished, so it gives no verdict.

The ECO chip's frozen check, third attempt
------------------------------------------

The DEF start failed because the check reads a DEF with the kit's LEF list, which holds no pad cells. The configuration now names the four LEF files that the chip flow read under ``[platform]``, the flow's I/O library and bond pad included. The kit's own I/O LEF was tried first and failed ``routing`` ("4 layers, vias or cells of the database are not platform.lef's: sg13g2_Filler1000, ..."), since the flow's copy defines the filler cells differently. Naming the bond pad and an I/O cell as ``[[macro]]`` entries also read the DEF, but failed ``macros`` for want of a Liberty view and a model of the bond pad. With the flow's files the check reads the start and passes six of its seven items::

    FAIL  frozen       6 of 7 items passed, 42 s
            fail outline: 1 changes: core (was 321.6 374.52 2438.4 2385.48, is 321.6 321.6 2438.4 2438.4) [open: tool: ...]
    PASS  routing      6 of 6 items passed, 114 s
    PASS  drc          3 of 3 items passed, 2414 s
    PASS  mutants      2 of 2 items passed, 2745 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF FAIL flambeau_chip_eco (not signed off): 31 passed; failed: frozen; not applicable: rebuilt, faults

This is ``signoff run signoff/flambeau_chip_eco.toml -j 2 --release`` on the second ECO route's chip, 46 minutes. Ports, netlist, pins, pin order, placement and base layers show 0 changes, and the goal ``cells_added`` reads 0. The one failing item compares one layout read two ways. A DEF holds no core area, so the check takes the start's core from the rows, which the chip has only where its diodes stand, and the final layout's from the database, where the floorplan set it. The die is the same in both. The item stays in ``signoff/pending`` as a fault of the command, with ``make check-eco-chip`` in its place, and the row for ``cells_added`` is removed. Under ``--release`` an open row counts as failed, so the ECO chip cannot give SIGNOFF PASS while the item stands.

What failed or went unchecked
-----------------------------

- The ECO chip's ``[frozen]`` check fails its outline item on a DEF start, which holds no core area (``signoff/pending``). A database start cannot be used, because it equals the final layout. The first two attempts are described above.
- The chip takes a partition whose report says PASS as a black box in DRC, and the partition's own run leaves the kit's extra rules out, as a release of over 10,000 cells does. The extra rules have therefore not been run inside either partition in any finished run.
- No sign-off figure of the level_small path itself was taken in this run. The partition's worst setup and hold over every endpoint, above, bound it.
- This is not the release run. The release reruns every level from a clean clone.
