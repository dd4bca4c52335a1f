Twin build of the new clock trees: commit 2963a50
=================================================

The flow of the clock tree builds (``clock-trees.rst``) had reached the repair rounds in one partition build only. This record gives two fresh clones of commit ``2963a50`` built side by side from empty build folders through both partitions and both chips, the stage-by-stage comparison of the two, ``signoff run --record`` on all four levels of clone A, the own scripts on both revisions, and the kit's extra DRC rules inside clone B's partition. It is not a release. It found one target of release 1.2 missed, the clock slew at the pixel capture registers, and commit ``41ce14c`` changes the tree stage for it, so the committed flow no longer builds this layout.

Lead stage
----------

In build C the lead rounds measured the SRAM leads before the round's balance step, and that step then moved the registers on each macro's paths. Leads swung by up to 0.2 ns from one round to the next (TC0 read 0.689, 0.858, 0.944 and 0.673 ns in rounds 1 to 4), and the fourth round still changed three macros. Commit ``2963a50`` takes the balance step first and measures the leads on the arrivals that it left. On build C's routed database (4 threads, outside make) and in both clones (6 threads) the rounds gave::

    Core clock: 4406 registers, min 1.942 max 2.392 ns, skew 0.450 ns
    Lead: 136 core clock buffers sized
    Lead: 11 buffers added, 0 taken out, at 9 macros
    Core clock: 4406 registers, min 2.033 max 2.315 ns, skew 0.282 ns
    Lead: 48 core clock buffers sized
    Lead: 2 buffers added, 0 taken out, at 2 macros
    Core clock: 4406 registers, min 2.123 max 2.416 ns, skew 0.294 ns
    Lead: 32 core clock buffers sized
    Lead: 0 buffers added, 0 taken out, at 0 macros
    Core clock: 4406 registers, min 2.111 max 2.413 ns, skew 0.301 ns
    Lead: 22 core clock buffers sized
    Lead: 0 buffers added, 0 taken out, at 0 macros

From the third round on, every lead is within the window of 0.08 ns and no macro changes. The balance step does not settle: it sized 32, 22 and, in a fifth trial round, 16 buffers, while the skew stayed between 0.28 and 0.30 ns, so the stage still ends after its fourth round. The first trial of the new order crashed in the timer, because a pin's arrival was read before any timing report had built the graph, and a second ended with the router's connectivity check failing on clock nets whose cells had been sized, because the snapshot of cell masters was taken after the balance step had sized them. Both are fixed in the committed stage.

Two clones, stage by stage
--------------------------

Clone A ran ``make signoff SIGNOFF_FLAGS=--record`` from 19:02 UTC on 2026-12-26. Clone B ran ``make views eco-synth``, then ``make chip-synth chip-gds chip-views`` and ``make eco-views eco-chip``, building only. ``make compare-builds`` on the two folders::

    flambeau_core/5_2_lead.odb                                        DEF            2c4e2bbf53a234f3   2c4e2bbf53a234f3   equal
    flambeau_core/6_final.gds                                         GDS geometry   same               same               equal
    flambeau_core/6_final.odb                                         DEF            7b9b961f923deb48   7b9b961f923deb48   equal
    flambeau_core/6_final.spef                                        SPEF body      378214930a1f4b50   378214930a1f4b50   equal
    eco/flambeau_core/6_final.odb                                     DEF            14edcfe217113a61   14edcfe217113a61   equal
    eco/flambeau_chip/6_final.gds                                     GDS geometry   same               same               equal
    flambeau_chip/6_final.gds                                         GDS geometry   same               same               equal
    ...
    compare: 14 timing views, 0 not equal
    compare: 88 files, 0 not equal
    compare: PASS

The partition took 2 hours 23 minutes in each clone (8,566 s and 8,543 s of stage time). The stages that took longest were global routing (12 min), detailed routing (27 min), the four lead rounds (35 min), the repair rounds (25 min), the three drive rounds (23 min) and the antenna stage (10 min).

.. image:: clock-tree-twins.png

Clone A's routed partition, drawn from its final database.

Sign-off with --record
----------------------

Clone A's ``signoff run --record`` on each level::

    SIGNOFF PASS flambeau_core: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS flambeau_chip: 30 passed; not applicable: frozen, rebuilt, faults, record
    SIGNOFF PASS flambeau_core_eco: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS flambeau_chip_eco: 31 passed; not applicable: rebuilt, faults, record

``runs/signoff.csv`` holds the figures of this run. The ECO chip's ``[frozen]`` table passed its seven items (ports, netlist, pins, pin order, outline, placement, base layers) and its goals their eight, with ``cells_added`` 0, and the ECO partition's ``[frozen]`` table its six (ports, pins, pin order, outline, placement, clock tree). The kit's extra DRC rules inside clone B's partition (``signoff run signoff/flambeau_core_extra_drc.toml --only drc -j 3``, 50 minutes)::

    PASS  drc          3 of 3 items passed, 3010 s
    SIGNOFF PARTIAL flambeau_core_extra_drc (not signed off): 1 passed; not run: ...

with ``drc_violations`` 0 after 862 rules and the density rules.

Own scripts on both revisions, from clone A's run::

    SCAN SHIFT PASS: 12 chains, 1137 cycles
    PASS starting utilization: 51.99% at the floorplan (target 53% +/- 3)
    Final utilization 55.47%, +3.48 points over the floorplan
    PASS func slow clk_core tree: 4406 registers, skew 0.232 ns (limit 0.300), mean insertion 2.217 ns (limit 2.600)
    PASS func slow clk_core tree: 4406 registers, skew 0.234 ns (limit 0.300), mean insertion 2.233 ns (limit 2.600)   (ECO)
    PASS VSS Metal1: worst ratio 0.250, 0.0700 mA in 0.28 um at (1250.9500, 1632.5750), limit 1 mA/um
    check-antenna: PASS, no marker    (both chips)
    PASS func slow setup: WNS +0.294 ns, TNS 0.000 ns, worst at u_core/u_pixel_capture/pair_small[2]_reg/D       (flat, platform Liberty)
    PASS func slow setup: WNS +0.260 ns, TNS 0.000 ns, worst at u_core/u_pixel_capture/pair_small[2]_reg/D       (flat, kit Liberty 0.1.4)
    PASS func fast hold: WNS +0.043 ns, TNS 0.000 ns, worst at u_core/u_line_buffer/u_lb0/u_macro/A_DIN[42]     (flat, kit Liberty 0.1.4)
    PASS func slow setup: WNS +0.300 ns, TNS 0.000 ns, worst at u_core/u_pixel_capture/pair_small[2]_reg/D       (ECO chip, platform Liberty)
    PASS func slow setup: WNS +0.265 ns, TNS 0.000 ns, worst at u_core/u_pixel_capture/pair_small[2]_reg/D       (ECO chip, kit Liberty 0.1.4)
    PASS func fast hold: WNS +0.038 ns, TNS 0.000 ns, worst at u_core/u_line_buffer/u_lb0/u_macro/A_DIN[42]     (ECO chip, kit Liberty 0.1.4)
    0 checks failed in 6 sessions    (each of the four flat runs)

The reset simulation, the pad list check, the build lines in blanking and the ECO chip check passed on both revisions as well, and every SRAM lead at the slow corner lies within 0.15 ns of 0.8 ns on both (0.707 to 0.849 ns after the ECO).

The targets of release 1.2
--------------------------

.. list-table::
   :header-rows: 1

   * - Target
     - Frozen partition
     - ECO partition
     - Result
   * - Setup at func slow in ``signoff``, at least +0.30 ns
     - +0.990 ns (pix_in_data[2] to pair_small[2])
     - +0.995 ns
     - met
   * - Flat timing with the kit's Liberty in every mode and corner
     - setup +0.260 ns, hold +0.043 ns
     - setup +0.265 ns, hold +0.038 ns
     - met
   * - Hold in every mode and corner at both levels
     - +0.062 ns (fast)
     - +0.057 ns (fast)
     - met
   * - Every SRAM input 10% inside its slew limit
     - 0.4705 ns of 0.5952 ns at RG1's A_ADDR[0] (79%)
     - not measured
     - met on the frozen partition
   * - Every clock pin 10% inside its limit
     - 144.03 ps of 150 ps at u_pixel_capture/pair_small[5]_reg/CLK (96%)
     - 144.03 ps at the same pin
     - **missed**
   * - Every clock root input 10% inside its limit
     - u_clock_root/A 0.080 ns, u_pix_clock_mux/u_cell/A0 0.549 ns, u_ring_clock_mux/u_cell/A0 0.198 ns, of 1 ns at slow
     - the same
     - met
   * - ECO on the new frozen database, ``[frozen]`` and goals
     - not applicable
     - ``[frozen]`` 7 of 7 and goals 8 of 8 at the ECO chip, ``[frozen]`` 6 of 6 and goals 7 of 7 at the ECO partition
     - met

The SRAM input and clock root figures were timed by the flow's timer on the final database with the slow-corner SPEF that sign-off extracted, mode func. The worst slew of any pin at the slow corner is 0.886 ns of 1 ns at the output delay line's first cell (``u_output_timing/u_data_delay_fv/stage[0].u_cell/A``), which is neither an SRAM input nor a clock pin.

The clock slew miss
-------------------

All nine register clock pins above 0.14 ns at the slow corner (0.141 to 0.183 ns, on sign-off's slow-corner SPEF) are pixel capture registers, and none is on the flow's own trees, whose worst register clock pin reads 0.078 ns. The pixel tree is still the tree builder's. Its level-4 buffer ``clkbuf_4_4_0_clk_pix_regs`` stands at (888, 1130) um in the river, and the tree builder put a wire buffer, ``wire15223`` (sg13g2_buf_16), a third of the way along its net to the capture registers at the west end of the north channel, around (100, 1770) um. The tree stage's rule for long clock wires looked only at the tree builder's own nets (``clknet_*``), so it gave a buffer to ``wire15223`` itself, 4 um from it, and left the six registers on the wire buffer's net 740 to 815 um away, with LB0 between them.

Commit ``41ce14c`` applies the rule to the nets of the tree builder's wire buffers too, and gives each group of distant loads within 200 um of one another a buffer of its own, since one buffer at the centre of two groups on either side of LB0 had left ``pair_small[2]`` 428 um from it. On clone B's tree stage database the tree stage then added 24 buffers instead of 18, and the longest wire from a register's clock driver to the register at placement fell from 815 um to 160 um. Through the hold stages and global routing on that placement, the worst register clock slew on global-route estimates fell from 0.166 ns to 0.083 ns at the slow corner, the worst setup stayed at +0.281 ns and the overflow at 0. These are estimates on global routes, and the change has not yet been built through detailed routing and sign-off.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - This build (2963a50)
   * - Setup, func slow, partition / ECO partition (ns)
     - +0.0067 / +0.0008
     - +0.990 / +0.995
   * - Hold, fast, partition / ECO partition (ns)
     - +0.070 / +0.073
     - +0.062 / +0.057
   * - Chip setup / hold, func (ns)
     - +0.516 / +1.046 (pixel input, pixel output)
     - +0.751 (pix_in_data[2]) / +0.510 (ring_load, fast)
   * - clk_core mean insertion, slow / fast (ns)
     - 3.812 / 1.595
     - 2.217 / 0.974
   * - clk_core skew, slow / fast (ns)
     - 0.695 / 0.338
     - 0.232 / 0.119
   * - clk_ring skew, slow / fast (ns)
     - not measured
     - 0.248 / 0.135
   * - clk_pix skew, slow / fast (ns)
     - not measured
     - 0.608 / 0.318
   * - SRAM lead at slow (ns)
     - 1.199 to 1.649
     - LB0 0.743, LB1 0.847, RG0 0.821, RG1 0.779, CS 0.849, HIST 0.759, TC0 0.733, TC1 0.804, TC2 0.759, TC3 0.751
   * - SRAM lead at fast (ns)
     - 0.498 to 0.713
     - LB0 0.323, LB1 0.364, RG0 0.352, RG1 0.318, CS 0.363, HIST 0.332, TC0 0.287, TC1 0.346, TC2 0.337, TC3 0.330
   * - sg13g2_dlygate4sd3_1 cells
     - 3,008 (238 in delay lines)
     - 441 (238 in delay lines)
   * - Hold cells by load: D, scan input, both, SRAM input, logic, delay cell
     - 1,128, 310, 485, 62, 689, 96
     - 60, 15, 13, 25, 37, 53
   * - Flat func slow setup, platform / kit Liberty, frozen chip (ns)
     - +0.045 / not run
     - +0.294 / +0.260
   * - Flat func slow setup, platform / kit Liberty, ECO chip (ns)
     - +0.043 / -0.281 (recorded build)
     - +0.300 / +0.265
   * - Worst SRAM input slew at slow
     - 0.485 ns (81%)
     - 0.4705 ns (79%)
   * - Worst clock pin slew at typical
     - 127 ps
     - 144.03 ps
   * - Power, partition / chip (mW)
     - 43.33 / 66.72
     - 42.78 / 66.11
   * - Placed cells, partition
     - 42,499
     - 41,226
   * - Final utilization, partition
     - 56.81%
     - 55.47%
   * - Electromigration, worst ratio
     - 0.346
     - 0.250

The skew, insertion and lead figures are ``make check-clock-skew`` on the final partition with the flow's extraction. The delay cell counts are ``scripts/delay_cells.tcl`` on the final partition. The hold cells that remain serve the hold checks of the per-mode, per-corner hold sessions and the repair rounds: the ring's shift register, where neighbours pass data from Q to D or to the scan input, the pixel and ring registers against the core registers in the test modes, and the SRAM inputs driven straight from registers at about 0.33 ns of lead at the fast corner.

Not checked or not met
----------------------

- The clock pin slew target is missed on this build (above). Its fix is in the flow and has been judged at global routing only.
- The chip's pixel input setup reads +0.751 ns through the partition's timing views and +0.294 ns in flat timing on the same path. A flat session of mode func at the slow corner with a path report (the flat timing script with ``report_checks`` added, run once outside make) shows the cause. The pad drives the partition's pix_in_data[2] with a transition of 0.86 ns, while the partition's constraints model the pad as a sg13g2_buf_2, which gives the port 0.058 ns. The hold cell at the port (``hold15652``, sg13g2_dlygate4sd3_1) then takes 1.261 ns against 0.691 ns in the partition, and the pixel clock multiplexer 0.708 ns against 0.501 ns. The data path inside the partition is 5.303 ns and the clock path 2.181 ns, so the path needs a setup arc of about 3.45 ns, where the view gives 2.874 ns at that transition. The partition's constraints and the views are unchanged.
- The lead stage's balance step does not settle within its four rounds (above).
- The ECO partition's SRAM input slews were not timed on their own.
