One configuration a frame: repaired RTL and scan_en timing
==========================================================

Five faults were found by driving the pins of both revisions against the documents (``doc/design_review.rst``, F1 to F5). Four are in the RTL and one in the test-mode constraints. This record gives the causes and repairs, the bench runs that show each fault, a review of the repair, and the first build of the repaired design from an empty folder at commit ``203bca0``, with ``signoff run --record`` on all four levels.

Causes and repairs
------------------

* F1, one configuration a frame. The pixel domain took width and height between frames and latched them at the fv rise, frame_control loaded every other image field at the pop of the frame's first word, and black_level loaded the offsets one cycle later. A load between the fv rise and the first pixel gave a frame the old geometry with the new steps and tables. Every image field and the four offsets are now copied with the geometry request (``sent_*``), and the acknowledged copy is loaded (``config_load``) once no frame is open and the 96-clock drain is over. A new copy is sent only after the last one was loaded. The grid build keeps its minimum count and the curve build its clip limit, since the configuration may now change after the drain. The partition now has 6,442 flip-flops, against 5,960 in release 1.1, most of them the sent copy.
* F2, FIFO storage. ``async_fifo`` reset its words with the writing side's reset, so a pixel soft reset could zero the input FIFO entry that the core was popping. The storage has no reset now.
* F3, end-of-frame word. pixel_capture waited for fv to fall. It now sends the word right after the padding line, drops later lines with line_error until fv falls, and starts a new frame only at an fv rise.
* F4, default build. ratio_estimator wrote the live default. frame_control now passes the default taken in the cycle that decides the build (``grid_build_ratio``), held through the build.
* F5, scan_en. Both test modes held scan_en by case analysis. It is now a tester input in shift and capture at both levels, and the scan step puts three fixed delay cells between the port and every SCE pin.

Bench runs
----------

The bench keeps its 12 runs, the most that the sign-off command allows, so each test is a section of the run it belongs to. Each fails on commit ``b32810d`` and passes on the repaired RTL::

    ring         frame 19 pixel (5, 0): expected 16f, got 12d
    grid         frame 8 pixel (66, 19): expected b41, got b6e
    reset_sweep  frame 31 pixel (61, 21): expected aff, got afe
    soft_resets  frame 3 pixel (35, 8): expected c45, got 000
    blanking     frame 10: frame_end reached irq 13602 pixel clocks after its last line started, expected at most 1730
    cut          frame 8: frame_end reached irq 1073 ..., expected at most 280

Each fault put back alone into the repaired RTL fails its own run. One expectation changed by design: the offsets read back between frames are now those of the configuration that the core has loaded for the next frame, not those of the last frame start (ring run, status capture bit 480).

At RTL, ``make ci-function`` passes on all four configurations. Mutants: 27 of 30 over all modules and, after a test for it, 20 of 20 in control logic. The new survivor was ``take`` stuck at 1 for the pending noise table, which shows only when a load's ring_load falls in the few clocks before the copy of a waiting load is sent. The ring run now holds a load there with ring_clk stopped (``runs/bench-and-mutants.rst``).

scan_en without the delay
-------------------------

The floorplan's buffer removal took out the scan step's first delay cells, which were not fixed, and that build's tree stage showed scan_en without a delay. On its placement estimates in mode shift::

    PROBE with delay hold slow: slack -0.435 ns at u_ring/shift[443]_reg/SCE
    PROBE with delay hold fast: slack -0.103 ns at u_ring/shift[443]_reg/SCE
    PROBE with delay: 32 endpoints from scan_en miss hold (both corners)

(the probe's label is wrong there, since the cells had gone). With three fixed cells, on the next build's tree stage, and with the cells' loads moved back onto the port net in the same session::

    PROBE with delay hold slow: slack 1.795 ns at holding[37]_reg/SCE
    PROBE with delay setup slow: slack 3.327 ns at u_pixel_capture/large_fall[3]_reg/SCE
    PROBE with delay hold fast: slack 1.008 ns at u_ring/shift[444]_reg/SCE
    PROBE with delay: 0 endpoints from scan_en miss hold (both corners)
    PROBE without delay hold slow: slack -0.125 ns at holding[37]_reg/SCE
    PROBE without delay: 5 endpoints from scan_en miss hold (both corners)

The floorplan check now requires every SCE behind the three cells, and fails on a database without them.

Review
------

One reviewer who had no part in the change read the requirements, the documents and the change, and ran an RTL bench of their own at the partition. The review found the removed delay cells (FR-1), the delay figures (FR-2), the offset readback wording (FR-3) and a one-cycle window in the default build's decision (FR-4), and all four were repaired before this build. It found no frame with fields of two loads across loads 0 to 7 pixel clocks before an fv rise, one and two loads in mid-frame, loads during trailing lines, and soft resets of either domain with a copy outstanding.

Build
-----

A fresh clone at ``/work`` with an empty build folder ran ``make signoff SIGNOFF_FLAGS=--record``. The partition ran from 10:32 to 13:04 UTC. Its global route stage stopped once at 10:49 in the antenna repair, on a fixed net inside a delay line::

    [ERROR ODB-0373] Attempt to connect iterm to dont_touch net u_output_timing\/fv_register

The stage now lifts the fixed flag of such nets for the antenna repair alone (431 nets) and sets it again before the resizer, as the detailed route stage did already. The rebuild started from the global route stage, since every earlier stage's inputs were unchanged. Global routing ended with no overflow::

    Total          1855107        290469           15.66%             0 /  0 /  0
    worst slack max 0.221
    worst slack min -0.374

Detailed routing ended with 0 violations. The lead stage's four rounds read::

    Core clock: 4887 registers, min 2.226 max 2.566 ns, skew 0.340 ns
    Lead: 134 core clock buffers sized
    Lead: 16 buffers added, 0 taken out, at 10 macros
    Core clock: 4887 registers, min 2.252 max 2.609 ns, skew 0.357 ns
    Lead: 64 core clock buffers sized
    Lead: 1 buffers added, 0 taken out, at 1 macros
    Core clock: 4887 registers, min 2.266 max 2.566 ns, skew 0.300 ns
    Lead: 32 core clock buffers sized
    Lead: 2 buffers added, 0 taken out, at 2 macros
    Core clock: 4887 registers, min 2.268 max 2.604 ns, skew 0.335 ns
    Lead: 31 core clock buffers sized
    Lead: 0 buffers added, 1 taken out, at 1 macros

The repair rounds left no hold miss for the last step, and the drive rounds sized 63 drivers and then none. The stages that took longest were global routing with pin access (10 min), detailed routing (21 min), the four lead rounds (34 min), the two repair rounds (25 min), the drive rounds (18 min) and the antenna stage (21 min).

.. image:: one-configuration.png

The partition, drawn from its final database.

Sign-off with --record
----------------------

The verdicts of ``signoff run --record`` on each level::

    SIGNOFF FAIL flambeau_core (not signed off): 28 passed; failed: crossings; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF FAIL flambeau_chip (not signed off): 29 passed; failed: levels; not applicable: frozen, rebuilt, faults, record
    SIGNOFF PASS flambeau_core_eco: 30 passed; not applicable: rebuilt, levels, faults, record
    flambeau_chip_eco: no verdict, the run was stopped in its DRC (below)

The partition failed only the crossings check, in shift mode::

    fail unlisted/shift: 5826 crossings with no [[crossing]] entry: rst_n (asynchronous) to u_tone_map.u_row.tile_offset[7]_reg (clk_test)

With scan_en held at 1 the functional paths from rst_n were cut in shift, and now that scan_en is timed they are live there as in capture. The listing of rst_n for capture, with its reason that the tester holds rst_n high through every capture, now names shift too (commit ``203bca0``), and the crossings check alone on the same build passes, 13 of 13 items. The chip failed only ``levels``, which reads the partition's report. The ECO partition's run was ended by the machine's memory limit while four sign-off runs shared it (a second run of the frozen partition, begun for the new listing, was stopped to make room), and ran again with the new listing. The ECO chip's run had started before that second run ended, found no partition report, and so read the whole 130 MB ECO partition in its DRC with the extra rules, which took an earlier ECO chip run over 3 hours. It was stopped after 43 minutes, 27 of them in DRC, with its slack (28 of 28), electrical, clocks, corners, parasitics, routing, sdc, constrained, exceptions, design, rtl and macros checks passed and no report written. ``runs/signoff.csv`` holds the figures of the frozen partition, the frozen chip and the ECO partition from these runs, and the twin build's rows for the ECO chip.

Worst figures of the frozen partition, func at the slow corner unless named::

    setup/func/slow_1p08V_125C: 0.59298 ns, pix_in_data[0] to u_pixel_capture/pair_small[0]_reg/D
    hold/func/fast_1p32V_m40C: 0.059968 ns, corrected_large[2]_reg/Q to u_line_buffer/u_lb0/u_macro/A_DIN[34]
    setup/shift/slow_1p08V_125C: 3.5418 ns, scan_en to u_pixel_capture/large_fall[7]_reg/SCE
    port_skew/shift/slow_1p08V_125C/clk_test: 0.55558 ns (at most 1.2), 0 of 6442 port registers over
    slew/func/typ_1p20V_25C: 49.111 ps (at most 150), clock pins
    slew/func/slow_1p08V_125C: worst u_ratio_correct/u_rg0/u_macro/A_DIN[57] 0.4885 ns (at most 0.5952)

The worst clock pin slew fell from 144.03 ps in the twin build of ``2963a50`` to 49.1 ps, with the tree stage's change of ``41ce14c`` built through for the first time. The partition holds 404 delay cells, 238 of them in the input delay lines.

Own scripts
-----------

Every own script that finished passes on both revisions but one. Flat timing of the frozen chip misses func slow setup::

    FAIL func slow setup: WNS -0.015 ns, TNS -0.015 ns, worst at u_core/u_pixel_capture/pair_small[0]_reg/D
    PASS func fast hold: WNS +0.060 ns, TNS 0.000 ns, worst at u_core/u_line_buffer/u_lb0/u_macro/A_DIN[34]

and with the kit's Liberty 0.1.4 by 0.049 ns at the same pin. Through the partition's views the chip reads +0.462 ns there. This is the gap between view and flat timing at the pixel inputs recorded in the twin build: the partition's constraints model the input pad as a sg13g2_buf_2, where the pad drives the port with an edge of about 0.86 ns, and the port's hold delay cells are slower with that edge. The twin build had 0.4 ns more setup on this path, so the gap did not show there. It stands in ``signoff/pending``, and the repair is a port transition in the partition's constraints close to the pad's, which needs a new partition build. The ECO chip misses by the same 0.015 ns (0.049 ns with the kit's Liberty) at the same pin.

The other scripts: scan shift through 12 chains in 1,177 cycles on both netlists; no unknown control output after reset; utilization 53.03% at the floorplan and 56.82% final (56.88% with the ECO); the core tree at 0.297 ns of skew against its limit of 0.30 ns and 2.391 ns of mean insertion delay, every SRAM lead between 0.761 and 0.853 ns; electromigration worst 0.187 of the limit on the frozen partition and 0.188 on the ECO partition's VSS net (the ECO run of the script first lacked the partition's currents, since that partition's sign-off had been ended, and its second run had finished VSS but not VDD when this record was written); the pad list, the build lines, the ECO chip against the frozen chip, and the strict antenna deck on both chips.

Not run
-------

The kit's extra DRC rules inside the partition and a second clone for ``make compare-builds`` were not run on this build, and the ECO chip's sign-off has no verdict (above). ``make handoff`` gathered 42 files, but with the ECO chip unsigned and flat timing missed, this build's hand-off is not one to give to chip integration.
