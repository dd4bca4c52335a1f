Recorded build: twin clones of 823cc5c
======================================

The twin build of ``47cfec6`` (``repeatable-build.rst``) repeated itself exactly but was not signed off. Both partitions missed test-mode hold by 0.164 ns at one synchronizer input, and the strict antenna deck found ten markers on one gate. Commit ``e0950a0`` added a last hold step to the repair rounds and commit ``823cc5c`` a gate margin to the antenna stage. This record shows the two clones rebuilding the changed stages alike, a third clone rebuilding the unchanged ones from an empty folder alike, and the sign-off of all four levels on that build with ``--record``.

The antenna markers
-------------------

The ten markers (Ant.b from Metal3 to TopMetal2, 200.63 against 200) sat on two gate polygons of the cell ``_43557_`` (sg13g2_mux2_1). The earlier record put them on its select input. Run on a clip of the GDS with the rule's limit lowered, the deck gave every gate of the cell its own figures, and the two flagged polygons belong to input ``A0``, not ``S``. That input is net ``net11395``, a two-pin net from ``place11396`` (sg13g2_buf_4) 430 um to the north. Its route ends in 190 um of Metal3 along y = 592.62 um, which joins the rest of the net only through Metal4. The router's check and the deck then agree within 0.5%::

    check_antennas -verbose -net net11395, pin _43557_/A0
      Layer: Metal3   Partial area ratio: 198.30   Cumulative area ratio: 199.68   Required ratio: 200.00 (Cumulative area)
    strict deck, Ant.b_Metal3 at (1161.07, 590.27)
      m1_ratio 0.954   m2_ratio 1.383   m3_ratio 198.298   sum_m1_m3 200.635

The deck's cumulative sum starts at Metal1, which the router's leaves out. The router's antenna rounds run only while its own check finds a gate over the limit, so their 10% margin held only on the nets that they repaired. On the twin build's drive database 15 standard-cell inputs stood above 180, among them this one at 199.68, ``_58999_/B`` at 198.81 and ``wire17331/A`` at 197.64.

The antenna stage (``flow/core/antenna.tcl``, formerly ``macro_antenna.tcl``) now also gives each gate pin above 90% of the unprotected limit a diode (sg13g2_antennanp) over the pin, legalized with every other cell fixed. The nets that got a diode are routed again, and a later round looks again, up to three rounds. The stage fails on a gate over the limit, and lists a gate that stays above the margin. On clone B::

    round 1   Macro antenna: 2164 nets into macros checked, 11 pins over 180.0
              Gate antenna: 15 gate pins over 180.0
    round 2   Macro antenna: 2164 nets into macros checked, 0 pins over 180.0
              Gate antenna: u_tone_map\/u_curve_build\/product\[27\]_reg/D on net9266 reads 192.41 of 200
              Gate antenna: u_pixel_capture\/pair_large\[0\]_reg/D on net10401 reads 267.05 of 200
    round 3   Gate antenna: 0 gate pins over 180.0
    Antenna: 11 macro and 17 gate diodes, 0 nets over the router's limits, 0 macro pins over the margin or gates over the limit, 0 gates over the margin

The first diode of ``net9266`` found its nearest free site 15 um from the register in a full row, and the router joined it above the hanging metal. The second, six rows up, worked. ``net10401`` was not near the limit before. Round 1 routed it again around the new diodes and left 267.05, which round 2 repaired. A trial of the stage with the diodes put at the cell's origin and two rounds ended with ``net9266`` still at 192.41, and the stage failed.

The strict deck (``make check-antenna``) then found no marker on either chip::

    check-antenna: PASS, no marker          (frozen chip)
    check-antenna: PASS, no marker          (ECO chip)

Two clones, stage by stage
--------------------------

Clones A and B are the fresh clones of the earlier record, each with its own build folder, moved forward to ``823cc5c``. A stage runs again only when the content of its inputs changes, so the stages through detailed routing are those that both clones built from empty folders at ``47cfec6``, whose inputs did not change. The repair and drive stages were rebuilt at ``e0950a0``, clone A's drive stage last, ending at 22:56 UTC on 2026-12-25. From the antenna stage on, both clones rebuilt at ``823cc5c``, side by side from 22:58 UTC on 2026-12-25:

- clone A ran ``make signoff SIGNOFF_FLAGS=--record``: the partition, the ECO partition and both chips, then ``signoff run --record`` on all four levels, the own scripts on both revisions and the hand-off;
- clone B ran ``make eco`` and then ``make chip-synth chip-gds chip-views``, building only.

Clone B took 1 hour 25 minutes from the antenna stage to its frozen chip. ``make compare-builds`` compared the two build folders::

    flambeau_core/5_3_eco.odb                        DEF            6fa298e198ea07a0   6fa298e198ea07a0   equal
    flambeau_core/5_4_drive.odb                      DEF            bc7232a5e8fd8f78   bc7232a5e8fd8f78   equal
    flambeau_core/5_5_antenna.odb                    DEF            0adb57a48f9f08ad   0adb57a48f9f08ad   equal
    flambeau_core/6_final.gds                        GDS geometry   same               same               equal
    flambeau_core/6_final.odb                        DEF            5cdcf5516099e777   5cdcf5516099e777   equal
    flambeau_core/6_final.spef                       SPEF body      15daf77628376ac7   15daf77628376ac7   equal
    eco/flambeau_core/6_final.gds                    GDS geometry   same               same               equal
    eco/flambeau_core/6_final.odb                    DEF            0bba246b784ba7ef   0bba246b784ba7ef   equal
    eco/flambeau_chip/6_final.gds                    GDS geometry   same               same               equal
    flambeau_chip/6_final.gds                        GDS geometry   same               same               equal
    flambeau_chip/6_final.odb                        DEF            7af617ce918039df   7af617ce918039df   equal
    ...
    compare: 64 files, 0 not equal
    compare: PASS

The stage times that the script prints are taken from log times, so a stage that started after a pause carries the idle time before it (for example ``5_3_extract_func`` and clone B's ``5_5_antenna``). The antenna stage took 21 to 23 minutes with its three rounds, and the final stage 3 minutes. The ECO partition (about 29 minutes) and the chips (about 8 minutes each) took what they took in the earlier record. The thread counts are those of the specification (flow section).

A third clone from an empty folder
----------------------------------

So that the stages through detailed routing are seen to repeat on the committed flow too, a third fresh clone of ``469a296`` (clone C, the commit of this record's first version) built the partition from an empty build folder through the repair stage, with the committed thread counts, from 01:55 UTC on 2026-12-26, while the machine was otherwise idle. ``make compare-builds`` against clone A::

    flambeau_core/1_synth.odb                        DEF            ac722c231563a5fd   ac722c231563a5fd   equal
    flambeau_core/3_place.odb                        DEF            8598f266aa5487c2   8598f266aa5487c2   equal
    flambeau_core/4_5_hold.odb                       DEF            683713737f68aa26   683713737f68aa26   equal
    flambeau_core/5_1_grt.odb                        DEF            a44f7979d5247934   a44f7979d5247934   equal
    flambeau_core/5_2_route.odb                      DEF            66e88c1f4ac93c23   66e88c1f4ac93c23   equal
    flambeau_core/5_2_route.spef                     SPEF body      660412a3ae6029d9   660412a3ae6029d9   equal
    flambeau_core/5_3_eco_func.odb                   DEF            87d47568083eb3c2   87d47568083eb3c2   equal
    flambeau_core/5_3_eco_func.spef                  SPEF body      d3e62cd9576a9b48   d3e62cd9576a9b48   equal
    flambeau_core/5_3_eco.odb                        DEF            6fa298e198ea07a0   6fa298e198ea07a0   equal

All 20 stage files from synthesis through detailed routing are equal, so the files that the twins built at ``47cfec6`` are those that the committed flow builds from nothing. The three files of the repair stage, which the twins built at ``e0950a0``, were compared with the same functions of the script once that stage had ended, and are equal too. Clone C finished detailed routing 52 minutes after its start and the repair stage 1 hour 39 minutes after it. The drive stage and everything after it were not built in clone C.

Drive rounds and the SRAM input slew
------------------------------------

Both clones sized 63, 5 and 0 drivers in the three drive rounds. The worst SRAM data or address input at the slow corner, timed in mode func on clone A's final partition with the slow-corner SPEF that sign-off extracted, is 0.485 ns at ``u_ratio_correct/u_rg0/u_macro/A_DIN[22]``, 81.4% of the Liberty limit of 0.5952 ns, a margin of 18.6%. The next are 0.483 ns (TC3 A_DIN[29]), 0.475 ns (HIST A_ADDR[7]) and 0.473 ns (RG1 A_DIN[36]). The twin build of ``47cfec6`` had 0.507 ns (85%), the sixth route 0.570 ns (96%) and release 1.0 0.659 ns (111%).

Sign-off of clone A with ``--record``
-------------------------------------

``signoff/pending`` was emptied before the run. Each level's verdict as printed::

    SIGNOFF PASS flambeau_core: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS flambeau_chip: 30 passed; not applicable: frozen, rebuilt, faults, record
    SIGNOFF PASS flambeau_core_eco: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS flambeau_chip_eco: 31 passed; not applicable: rebuilt, faults, record

``record`` is not applicable under ``--record``, which writes each level's figures to ``runs/signoff.csv`` instead of comparing them ("20 figures were written to runs/signoff.csv, not compared"). These are not ``--release`` runs, so they do not sign the design off, and release 1.1 runs next from a clean clone.

The slack check passes in every mode and corner, so ``u_frame_control/u_geometry_acknowledge_sync/stage1_reg/D`` now meets hold in the test modes. The partition's worst hold is +0.070 ns at the fast corner in every mode (+0.073 ns in the ECO partition). Setup is thin. The partition's worst is +0.0067 ns at func slow and the ECO partition's +0.0008 ns, both on the RG1 address path from ``u_ratio_estimator/build_active_reg``::

    build_active_reg/CLK 3.601 ns -> 4 delay cells (hold15645..15648, 0.64 to 0.77 ns each) -> u_ratio_correct/u_rg1/u_macro/A_ADDR[4] 12.405 ns
    required 12.412 ns (A_CLK at 11.767 ns, 1.364 ns ahead of the registers, setup 0.928 ns, uncertainty 0.283 ns)
    slack 0.0067 (MET)

The delay cells hold the macro's input hold against its early clock, so the path pays for the SRAM clock lead of 1.36 ns where the plan asks about 0.8 ns (listed among the README's weaknesses). The twin build of ``47cfec6`` read +0.028 ns as its worst. Changes of the figures against the twin build of ``47cfec6``, from ``runs/signoff.csv``:

====================================  ==============  ==============
figure                                47cfec6         823cc5c
====================================  ==============  ==============
flambeau_core setup_slack_ns          0.028416        0.006674
flambeau_core hold_slack_ns           -0.16391        0.070273
flambeau_core power_mw                43.349          43.3337
flambeau_core cell_area_um2           804440          804545
flambeau_core_eco setup_slack_ns      0.02404         0.000804
flambeau_core_eco hold_slack_ns       -0.156713       0.072747
flambeau_chip setup_slack_ns          0.514042        0.516442
flambeau_chip hold_slack_ns           0.754793        0.746473
flambeau_chip_eco setup_slack_ns      0.528882        0.519632
flambeau_chip_eco hold_slack_ns       0.743743        0.737983
====================================  ==============  ==============

The kit's extra DRC rules inside the partition
----------------------------------------------

``signoff run signoff/flambeau_core_extra_drc.toml --only drc -j 4`` ran on clone B's partition of ``823cc5c`` in its own output folder::

    PASS  drc          3 of 3 items passed, 2942 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_1024x32_c2_bm_bist, RM_IHPSG13_1P_1024x64_c2_bm_bist, RM_IHPSG13_1P_256x64_c2_bm_bist, RM_IHPSG13_1P_512x32_c2_bm_bist, RM_IHPSG13_1P_512x64_c2_bm_bist (the kit's)
    SIGNOFF PARTIAL flambeau_core_extra_drc (not signed off): 1 passed; not run: ...

Own scripts
-----------

From the run's frozen branch::

    SCAN SHIFT PASS: 12 chains, 1137 cycles
    PASS pix_out_fv: known in all 60000 samples      (and every other control output: four-state reset)
    PASS starting utilization: 51.99% at the floorplan (target 53% +/- 3)
    PASS pad count: 68 pads, 40 signal, 16 core supply, 12 I/O supply (68, 40, 16, 12)
    PASS pad list: doc/pad_list.rst matches build/flambeau_chip/6_final.odb
    LEAD func slow: SRAM clock pins 1.364 ns ahead of the mean of 775 registers on their paths
    LEAD func fast: SRAM clock pins 0.586 ns ahead of the mean of 775 registers on their paths
    PASS workload grid_build_lines: 5.55 lines after the last input line, worst of 3 builds (at most 40)
    PASS blanking grid_build_lines: 5.55 lines after the last input line, worst of 6 builds (at most 40)
    PASS VSS Metal1: worst ratio 0.346, 0.0899 mA in 0.26 um at (1554.0200, 1232.2800), limit 1 mA/um
    PASS func slow setup: WNS +0.045 ns, TNS 0.000 ns, worst at u_core/u_ratio_correct/u_rg1/u_macro/A_ADDR[4]
    PASS func fast hold: WNS +0.070 ns, TNS 0.000 ns, worst at u_core/offset_readback[7]_reg/SCD
    PASS shift slow setup: WNS +0.700 ns, TNS 0.000 ns, worst at pix_out_clk
    PASS shift fast hold: WNS +0.070 ns, TNS 0.000 ns, worst at u_core/offset_readback[7]_reg/SCD
    (capture: the same figures as shift; every mode and corner passes)
    check-antenna: PASS, no marker

The ECO branch printed the same lines for the ECO revision: ``check-eco-chip`` (the ECO chip's database and netlists equal the frozen chip's), scan shift (``SCAN SHIFT PASS: 12 chains, 1137 cycles``), reset, utilization, the pad list on the ECO chip, SRAM lead 1.364 ns at slow and 0.583 ns at fast, skew at the port registers (worst 0.310 ns from the mean, ring), build lines 5.55 and 2.61, electromigration (worst ratio 0.346, VSS Metal1), flat timing passing in every mode and corner (func setup +0.043 ns at slow, hold +0.073 ns at fast) and the strict antenna deck with no marker. ``make signoff`` ended with ``0 checks failed`` from each own-script session, ``handoff: 42 files in build/handoff, listed in build/handoff/MANIFEST`` and exit status 0, 2 hours 44 minutes after its start at the antenna stage.

The kit's later Liberty
-----------------------

``make check-flat-timing-eco FLAT_LIBERTY=kit`` times the ECO chip flat with the kit's standard-cell Liberty 0.1.4 in place of the flow's 0.1.3::

    FAIL func slow setup: WNS -0.281 ns, TNS -0.461 ns, worst at u_core/u_tone_map/u_tc3/u_macro/A_DIN[29]
    PASS func fast hold: WNS +0.037 ns, TNS 0.000 ns, worst at u_core/config_noise_table[170]_reg/SCD
    PASS shift fast hold: WNS +0.032 ns, TNS 0.000 ns, worst at u_core/pixel_large[7]_reg/D

Every other mode and corner passes. The twin build of ``47cfec6`` read -0.276 ns at the same pin. Closing timing under the later Liberty waits for a signed-off release, as a revision.

What failed or went unchecked
-----------------------------

- Nothing failed in sign-off, and no row stands in ``signoff/pending``. These runs used ``--record``, not ``--release``, so they sign nothing off.
- Setup in the partitions has 6.7 ps and 0.8 ps in hand at func slow.
- The twins did not build again the stages through the repair stage, because their inputs are unchanged. A third clone of ``469a296`` rebuilt them from an empty folder with equal results, but it stopped after the repair stage. Release 1.1 builds every stage from an empty folder, and its stage files can be compared with these.
- Flat timing with the kit's Liberty 0.1.4 misses setup by 0.281 ns.

The layout picture of clone B's partition is ``recorded-build.png`` (``flow/core/image.tcl`` on its ``6_final.odb``).
