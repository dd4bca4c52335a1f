Flambeau-HDR integration notes
==============================

Flambeau-HDR is a 2,760 um square die in IHP SG13G2 with 68 pads, 17 on each edge, for a 68-pin QFN. The pad-ring top ``flambeau_chip`` holds the pads, the seal ring, the fill and the core supply ring around one hardened partition, ``flambeau_core``, which holds all logic and the ten SRAMs. The sensor connects on the west edge and the SoC on the east edge, a host programs the chip through a register ring on the north edge, and the two test pins sit on the south edge. Pin functions are given in the specification, section Ports, and pad positions and board timing in the pad list.

The frozen revision is the design that ``make`` builds, and the production revision is the black-level ECO made on its routed database. Figures below name the run that gave them. Release 1.1 is signed off: one ``make signoff`` in a fresh clone rebuilt both revisions, and the sign-off command gives SIGNOFF PASS under its release bars at the partition, the chip, the ECO partition and the ECO chip (``runs/release-1.1.rst``). Its layouts equal those of the recorded build stage for stage, and its hand-off folder holds them. Release 1.0 and the earlier routes had other layouts, and their figures below are kept for comparison only.

Clocks
------

Three clock inputs run the chip, and a fourth clock is forwarded with the output data.

* core_clk (north edge) runs the core and every SRAM at 106 MHz. The core takes one pixel every second core clock, 53 Mpixel/s, so a slower core_clk reduces the margin over the sensor's rate.
* pix_in_clk (west edge) is the sensor's pixel clock at 49.5 MHz. The large sample, fv and lv come after its rising edge and the small sample after its falling edge, so both edges carry data.
* ring_clk (north edge) runs the register ring at 10 MHz. ring_in and ring_load are taken and ring_out is launched on its rising edge.
* pix_out_clk (east edge) is a non-inverted copy of pix_in_clk through a clock buffer and a pad of the same type as the data pads. It runs whenever pix_in_clk runs, and the pixel outputs are launched on its rising edge.

core_clk, pix_in_clk and ring_clk need no phase relation, since every crossing between them is synchronized inside the partition. The specification sets no jitter or duty-cycle limit of its own. The timing holds 3% of each period as setup uncertainty and 50 ps for hold, and the constraints take every clock at a 50% duty cycle, which matters for pix_in_clk because its falling edge captures data.

The timing assumes a transition of 1.0 ns at every input and the pad list's load on every output. The budgets of each pin against its clock are in the pad list, and their derivation from the pads is in the specification, section Port budgets. The budgets hold at the chip's pins, so any skew that the board adds between a clock and its data counts against them. On the sixth route, the last run that measured it, the pixel outputs changed between 2.61 and 4.08 ns after the rising edge of pix_out_clk at the fast corner and between 7.05 and 9.56 ns at the slow corner. The receiver's window is 1.55 to 11.6 ns, so the board may use about 1 ns on either side for skew between pix_out_clk and the data.

Resets
------

rst_n is asynchronous and active low. It resets all three domains, sets every ring field to its reset value and clears the black-level offsets. It must be held low for at least 400 ns, which is 4 ring_clk periods. Each domain asserts its reset at once and releases it on its own clock. A reset held while its domain's clock is stopped ends only after that clock runs again.

While rst_n is low, pix_out_fv, pix_out_lv, pix_out_data, irq, status and ring_out are low. After release the core initializes its memories in 1,100 core clocks, the core and pixel domains link, and streaming starts with the first frame whose fv rises after that. A frame whose fv rose earlier is ignored as a whole.

The ring domain leaves reset after the second rising edge of ring_clk after rst_n rises, or after the third when the release meets an edge. The host may therefore shift the first bit on the fourth rising edge of ring_clk after rst_n rises, and not before.

The two soft resets are ring bits (pix_soft_reset and core_soft_reset). They act at once from the holding register and stay in force until a later load clears them, so each lasts at least as long as shifting a whole ring word. Both keep the programmed values, the offsets included.

Programming the ring
--------------------

The ring is a 520-bit shift register, and the host sends bit 0 of each word first. A short sequence after power-up is as follows.

1. Hold rst_n low for at least its minimum length, then release it.
2. Keep ring_load low and shift the whole configuration word into ring_in, starting on the first edge that section Resets allows.
3. Hold ring_load high for one rising edge. The holding register takes the word, and the shift register takes the status capture in its place.
4. Load again on the seventh rising edge of ring_clk after this load or later. Such a load is always taken, since the handshake into the core takes up to 6 ring clocks.
5. Image fields apply from the first frame whose fv rises after the handshake, while irq_mask, irq_clear and default_ratio apply when the handshake lands.
6. To read status, load a second time (the same word will do) and shift out the whole word. Bits 519:472 hold the core's values from the previous handshake.

The black-level offsets are four 10-bit fields in bits 519:480, channel ``c`` in bits ``480+10c+9`` to ``480+10c``, where ``c = 2*(y mod 2) + (x mod 2)`` (0 R, 1 Gr, 2 Gb, 3 B). They reset to 0, apply from the same frame as the image fields of their handshake, and read back in the same bits of the status capture.

* The frozen revision loads and reads back the offsets and leaves the pixels unchanged.
* The production revision subtracts each offset from the small sample of its channel with a clamp at 0, from the first line of that frame. A pixel whose small sample is at most its offset gives 0 and is not counted by the ratio estimator.

The same ring image therefore serves both revisions. The latency is unchanged by the offsets (1,686 pixel clocks on nominal lines with offsets programmed, black-level ECO bench). Field positions and reset values are in the specification, section Register ring, and the order of events in the interface description, section Register ring.

Supplies
--------

The core runs at 1.2 V and the I/O at 3.3 V. The supply pads are:

.. list-table::
   :header-rows: 1

   * - Rail
     - Pads
     - Count
   * - VDD, core
     - N1, N3, N7, N9, S2, S6, S10, S16
     - 8
   * - VSS, core ground
     - N2, N4, N8, S1, S5, S9, S11, S17
     - 8
   * - IOVDD, I/O
     - W8, N5, E8, S3, S7, S12
     - 6
   * - IOVSS, I/O ground
     - W10, N6, E10, S4, S8, S15
     - 6

Each core supply pad joins the core supply ring by a 28 um strap. The requirement's 3% static drop per rail is shared between the levels, 2% in the partition and 1% at the top, since the two drops add. In release 1.1 the partition drops 0.142% on VDD and 0.109% on VSS, and the chip around it 0.364% on VDD and 0.382% on VSS. The black-level ECO partition drops 0.150% on VDD and 0.110% on VSS, and the chip around it 0.367% on VDD and 0.384% on VSS against its 1%. The partition's worst electromigration ratio is 0.346 of the limit, on VSS Metal1, in both revisions.

Power is taken over the active lines of the testbench's sustained workload, at the typical corner only, which is the sign-off default when the configuration names none.

.. list-table::
   :header-rows: 1

   * - Level
     - Run
     - Power, typical corner
   * - flambeau_core
     - sixth route
     - 43.4 mW
   * - flambeau_chip, the partition included
     - sixth route
     - 66.8 mW
   * - flambeau_core
     - black-level ECO, second route
     - 43.63 mW
   * - flambeau_chip, the partition included
     - black-level ECO, second route
     - 67.14 mW
   * - flambeau_core
     - release 1.1
     - 43.33 mW
   * - flambeau_chip, the partition included
     - release 1.1
     - 66.72 mW
   * - flambeau_core_eco
     - release 1.1
     - 43.59 mW
   * - flambeau_chip_eco, the partition included
     - release 1.1
     - 67.09 mW

Power at the slow and fast corners is not measured, and the records do not split the chip's figure between VDD and IOVDD.

Timing views and Liberty revision
---------------------------------

The chip times the partition through Liberty views written from the routed partition and its extracted parasitics, one corner and one mode in each session. Mode func has views at the slow, typical and fast corners, and the test modes shift and capture have views of their own at the slow and fast corners. The views leave out the input driving cell, since the chip has its own pads. In the functional views pix_out_clk is a combinational arc from pix_in_clk, and in the test views every arc relates to core_clk. The chip's sign-off times the test modes only at its test-mode corners (``shift_slow_1p08V_125C`` and so on), each of which names the partition's test view.

The flow, the sign-off of both levels and the flat timing script read the flow platform's standard-cell Liberty, revision 0.1.3, with the kit's SRAM Liberty. The views were written with that revision too. The kit holds a later revision, 0.1.4, whose cells are up to 5% slower at the slow corner. ``make check-flat-timing FLAT_LIBERTY=kit`` times the same netlists and parasitics with the kit's revision. On the black-level ECO chip of the recorded build, whose layout release 1.1 rebuilt, it gives:

.. list-table::
   :header-rows: 1

   * - Check
     - Revision 0.1.3 (release 1.1)
     - Revision 0.1.4
     - Worst endpoint with 0.1.4
   * - func slow setup
     - +0.043 ns
     - -0.281 ns, TNS -0.461 ns
     - ``u_core/u_tone_map/u_tc3/u_macro/A_DIN[29]``
   * - func fast hold
     - +0.073 ns
     - +0.037 ns
     - ``u_core/config_noise_table[170]_reg/SCD``
   * - shift and capture fast hold
     - +0.073 ns
     - +0.032 ns
     - ``u_core/pixel_large[7]_reg/D``

The second ECO route read -0.156 ns at ``u_core/u_tone_map/u_lookup/column_weight_early[6]_reg/D``. The design has not been closed against revision 0.1.4, so an integrator who times the die with it will see a setup miss of 0.281 ns into TC3's data input at the slow corner, and hold margins of 32 to 37 ps at the fast corner.

Timing margins
--------------

Every slack below is taken with extracted parasitics and 5% OCV, after the setup and hold uncertainty given in section Clocks.

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.1, frozen
     - Release 1.1, ECO
     - Where
   * - partition setup, func slow
     - +0.0067 ns
     - +0.0008 ns
     - RG1's A_ADDR[4] (``u_ratio_correct/u_rg1/u_macro``) from ``u_ratio_estimator/build_active_reg``, north edge row of macros
   * - partition hold, fast, every mode
     - +0.070 ns
     - +0.073 ns
     - ``offset_readback[7]_reg/SCD`` (frozen), ``config_noise_table[170]_reg/SCD`` (ECO)
   * - chip pixel outputs, func, setup and hold
     - +2.044 ns, +1.046 ns
     - +2.038 ns, +1.046 ns
     - pix_out_data[8] at slow and pix_out_fv at fast
   * - chip pixel inputs, func, setup and hold
     - +0.516 ns, +0.900 ns
     - +0.520 ns, +0.899 ns
     - pix_in_data[1] at slow and pix_in_data[6] at fast
   * - flat timing, func slow setup
     - +0.045 ns
     - +0.043 ns
     - RG1's A_ADDR[4]
   * - flat timing, worst hold
     - +0.070 ns, fast in every mode
     - +0.073 ns, fast in every mode
     - ``u_core/offset_readback[7]_reg/SCD`` (frozen), ``u_core/config_noise_table[170]_reg/SCD`` (ECO)

The partition's worst setup and hold slack are what is left after the 3% setup uncertainty (0.283 ns of the core clock's period), the 50 ps hold uncertainty and 5% OCV, so they are margins beyond those the specification requires. The worst setup path runs through four hold delay cells that hold the macro's input against its early clock, so it pays for the SRAM clock lead below.

The SRAM clock pins were planned to lead the registers around them by about 0.8 ns. In release 1.1 the lead over the registers on the macros' paths is 1.364 ns at the slow corner and 0.586 ns at the fast corner (1.364 ns and 0.583 ns in the black-level ECO). The tree stage set the lead from placement estimates, and the routed register trees arrive about 0.4 ns later at the slow corner. Every path into a macro input therefore has about 0.5 ns less setup margin at the slow corner than the plan gave it, and the worst setup paths of the table above, both at RG1's address, are such paths. Closing the lead is left for a later revision.

Layout checks
-------------

Each level's limits set ``density = true`` under ``[decks]``, so both runs check the kit's density rules after fill. Each level's configuration also sets ``extra_rules = false``, which the sign-off command applies only to a design of over 10,000 cells, as its release bars do. The partition is above that, so its own run leaves the kit's extra rules out. The chip's netlist has 149 cells with the partition as one macro, so the chip's run takes the extra rules. When the partition's own report says PASS, as in release 1.1, the chip's DRC takes the partition as a checked black box and runs the extra rules on the top's own layout only (31 MB of GDS). A configuration of its own, ``signoff/flambeau_core_extra_drc.toml``, runs the partition's DRC with the extra rules as well (``signoff run ... --only drc``), and found no marker on the twin build of ``47cfec6`` or on the recorded build of ``823cc5c``, whose layout release 1.1 rebuilt. Release 1.1 itself did not run it. The first ECO route's chip run, which had an open partition report and so read the whole 130 MB GDS with them, was ended after 3 hours. Markers where a kit bond pad meets its own I/O cell (the Pad.fR rules) are noted by the command and not counted.

Both partitions and both chips pass DRC and LVS. We also check the chip's GDS with a stricter antenna deck that counts a diode only on the layers that join it. Both chips of release 1.1 give no marker there, as did both chips of the recorded build. Since the recorded build the antenna stage also gives a diode to every gate above 90% of the kit's limit, because the router's check leaves Metal1 out of the cumulative ratio and stopped a gate at 199.68 that the deck read as 200.63.

Test mode
---------

scan_mode and scan_en on the south edge select the mode, and both are static in mode func. In the test modes scan_en is a tester input with the same budget as the others. The tester lowers it after the last shift edge and raises it after the capture edge, each time 1.0 to 10.0 ns after the core_clk edge, without stopping core_clk.

.. list-table::
   :header-rows: 1

   * - Mode
     - scan_mode
     - scan_en
   * - func
     - 0
     - 0
   * - shift
     - 1
     - 1
   * - capture
     - 1
     - 0

In both test modes the clock multiplexers give every register core_clk, which the tester drives at 25 MHz. scan_mode bypasses the reset synchronizers and masks both soft resets, and the tester must hold rst_n high through every capture. The 12 scan chains enter on pix_in_data[11:0] and leave on pix_out_data[11:0]. Each holds 496 or 497 flip-flops, and the shift simulation passes through all of them in 1,137 cycles on release 1.1's partition and on its ECO netlist, which adds no flip-flop.

The tester changes every input 1.0 to 10.0 ns after the rising edge of core_clk, and samples every output, pix_out_clk included, 10.0 ns before the next rising edge. The chip's sign-off gives:

.. list-table::
   :header-rows: 1

   * - Item, shift and capture
     - Release 1.1, frozen
     - Release 1.1, ECO
   * - output setup, slow (pix_out_clk)
     - +0.951 ns through the views, +0.700 ns in flat timing
     - +0.918 ns through the views, +0.665 ns in flat timing
   * - input setup, slow (pix_in_data[4])
     - +5.588 ns
     - +5.619 ns
   * - input hold, fast (pix_in_data[10])
     - +1.484 ns
     - +1.464 ns
   * - output hold, fast (pix_out_clk)
     - +2.723 ns
     - +2.741 ns

In the test modes pix_out_clk is a copy of the test clock that the tester reads as data. Its falling edge, launched by the falling edge of core_clk at half the period, is the output with the least margin, because the pad takes 4.1 ns to drive the load. These figures assume that the tester loads every output with the board's 10 pF and gives every input the same transition as the board. A heavier tester load, an earlier strobe or a longer high phase of core_clk comes out of the output setup margin. The flat figure is the closer one, because a view's scalar arcs cannot carry the slow transition that the core_clk pad gives the partition's clock pin.

Hand-off items
--------------

``make handoff`` builds whatever is missing, the ECO included, and gathers the items into ``build/handoff/``, one folder for each revision. ``build/handoff/MANIFEST`` lists every file with its SHA-256 checksum and size in bytes. ``make signoff`` ends with the same target, so a release run hands off from the layouts that it judged. The hand-off of release 1.1 holds the layouts that it signed off.

.. list-table::
   :header-rows: 1

   * - Item
     - File in ``frozen/`` and ``eco/``
     - Built by
   * - chip GDS with seal ring and fill
     - ``flambeau_chip/flambeau_chip.gds``
     - ``make chip-gds``
   * - chip netlist and top-level SPEF
     - ``flambeau_chip/flambeau_chip.v``, ``flambeau_chip.spef``
     - ``make chip-route``, ``make chip-views``
   * - chip SDC, one file per mode
     - ``flambeau_chip/flambeau_chip_MODE.sdc``
     - kept in ``constraints/flambeau_chip/``
   * - partition LEF, netlist and SPEF
     - ``flambeau_core/flambeau_core.lef``, ``.v``, ``.spef``
     - ``make views``
   * - partition Liberty, one file per corner and mode
     - ``flambeau_core/flambeau_core_CORNER.lib`` (func), ``flambeau_core_MODE_CORNER.lib`` (shift, capture)
     - ``make views``
   * - partition SDC, one file per mode
     - ``flambeau_core/flambeau_core_MODE.sdc``
     - kept in ``constraints/flambeau_core/``
   * - ECO databases
     - ``eco/flambeau_core/flambeau_core.odb``, ``eco/flambeau_chip/flambeau_chip.odb``
     - ``make eco``
   * - pad list with board timing, and these notes
     - ``pad_list.rst``, ``integration.rst``
     - ``make pad-list``, checked against the chip's database by ``make check-pad-list``

The kit gives one extraction model, so each level has one SPEF that serves every corner. The partition's SPEF holds the nets inside it, and the chip's SPEF the top-level nets, which end at the partition's pins. The sign-off extracts its own parasitics from the same databases. The ECO chip's database and netlists equal the frozen chip's byte for byte, and only its GDS differs, so the pads, the pad list and the board are the same for both revisions.
