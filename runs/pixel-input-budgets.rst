Pixel input budgets against flat timing
=======================================

Flat timing of the record build of commit ``203bca0`` (``runs/one-configuration.rst``) missed func slow setup at one endpoint, while the partition's own timing and the chip's timing through the partition's views passed it::

    FAIL func slow setup: WNS -0.015 ns, TNS -0.015 ns, worst at u_core/u_pixel_capture/pair_small[0]_reg/D

This record gives the cause, the change to the partition's constraints, a review of that change, and the build of commit ``de93edc`` from an empty folder with ``signoff run --record`` on all four levels.

Cause
-----

The pixel input pads span the whole west edge of the die, while the partition's pixel pins sit in the north channel. pix_in_data[0] comes from the south end of the edge, and its route to the partition pin is 1,796 um of Metal2 and Metal3. The budgets allowed 600 um. Flat timing read the data at the partition pin 0.48 ns later than the partition's constraints put it, and a hold delay cell that the flow had put at that port took 1.154 ns behind the pad's 0.85 ns edge, against 0.846 ns behind the partition's buf_2 model. The capturing clock came 0.18 ns later in flat timing, which gave back part of it::

    partition   pix_in_data[0] (in)         0.080  15.941 v
                hold16773/X                 0.846  16.787 v
                slack                               0.593
    flat        u_pad_pix_in_data_0/p2c     1.585  16.186 v   (0.364 pF of route)
                u_core/hold16773/X          1.390  17.576 v   (0.236 ns of it wire)
                slack                              -0.015

Every long route read late. pix_in_data[0] and [9] had hold delay cells in front of their delay lines, and [0] also has the longest route. The partition's setup against flat timing at func slow, per port (ns):

.. list-table::
   :header-rows: 1

   * - Port
     - Route (um)
     - Partition
     - Flat
   * - pix_in_data[0]
     - 1,796
     - +0.593
     - -0.015
   * - pix_in_data[1]
     - 1,678
     - +1.320
     - +0.819
   * - pix_in_data[2]
     - 1,561
     - +1.234
     - +0.728
   * - pix_in_data[5]
     - 1,195
     - +1.028
     - +0.655
   * - pix_in_data[9]
     - 82
     - +0.778
     - +0.878
   * - pix_in_data[10]
     - 190
     - +1.437
     - +1.560

Change
------

The maxima of the pixel input budgets now come from the routes as built (specification, Port budgets). They use the worst route's pad delay and wire delay, the clock pad's delay on its own 827 um route, and two corrections for the partition's own models. The buf_2 model on pix_in_clk already moves the capturing edge by its delay, which is added back. The pixel ports get 0.20 pF of outside load on their buf_2 model, which gives their first cells edges of 0.65 to 0.82 ns at slow, and the model's delay into that load is taken out. Sign-off's sdc check wants a driving cell on every input, so the first try, an input transition without a driver, was dropped after that check failed on it::

    fail driver/func: pix_in_data[0], pix_in_data[10], pix_in_data[11] and 11 more: no set_driving_cell for both edges, min and max

.. list-table:: Budgets of the partition, in ns
   :header-rows: 1

   * - Ports
     - Mode, edge
     - Before
     - Now
   * - pix_in_data, pix_in_fv, pix_in_lv
     - func, rising
     - 0.76 to 4.86
     - 0.76 to 4.86, with 0.20 pF outside
   * - pix_in_data, pix_in_fv, pix_in_lv
     - func, falling
     - -0.26 to 5.76
     - -0.45 to 5.99, with 0.20 pF outside
   * - ring_in, ring_load
     - func
     - -0.24 to 46.26
     - -0.24 to 46.44
   * - pix_in_data, pix_in_fv, pix_in_lv
     - shift, capture
     - 0.76 to 11.26
     - 0.76 to 11.60, with 0.20 pF outside
   * - ring_in, ring_load, scan_en
     - shift, capture
     - 0.76 to 11.26
     - 0.76 to 11.44
   * - pix_out_clk, falling
     - shift, capture
     - 14.73
     - 15.67

On the layout of ``203bca0`` the changed constraints read every pixel input's setup 0.25 to 0.97 ns below flat timing, pix_in_data[0] at -0.265 ns and [9] at -0.090 ns, both behind their hold cells, and hold at fast 0.14 to 0.38 ns, where flat timing reads 0.55 ns and more. The flow then sees what such a hold cell costs, and in the build below it put none there.

Review
------

One reviewer who had no part in the change read the requirements, the specification, the constraints and the change, and compared flat and partition timing port by port on the layout of ``203bca0``. The review found four faults and one outside the change (``doc/design_review.rst``, FT-2 to FT-5), each acted on before the build. The falling-launch minimum of -0.26 ns read hold at slow up to 0.14 ns better than flat timing at the short routes. The maxima left out the slow edge at the first cell, and held by only 0.042 ns in func. The input pad table had been taken at a 1.0 ns edge where the pad library sees 1.33 ns. And pix_out_clk's falling edge in the test modes comes from the falling edge of core_clk, which the input pad delays 1.2 ns more, so the partition read it 0.68 ns better than flat timing. The review found the new maxima right by their formula, the rising-launch minimum cautious by 0.11 ns at slow and 0.15 ns at fast, and no other port in func more than 0.05 ns optimistic against flat timing.

Build
-----

A clone of commit ``de93edc`` with an empty build folder ran ``make signoff SIGNOFF_FLAGS=--record`` from 16:05 UTC. Two earlier starts of the same run, on commits ``305cdea`` and ``e758bfc``, were stopped in placement when the review and the sdc check changed the constraints. The partition took 2 hours 43 minutes with its views. Global routing ended with no overflow, and the pixel inputs had no hold delay cell in front of their delay lines at any stage::

    Total          1855107        291726           15.73%             0 /  0 /  0
    worst slack max 0.172
    clk_pix  u_pixel_capture/pair_small[2]_reg/D   21.41   21.03    0.38 (MET)

Detailed routing ended with 0 violations. The lead stage's rounds did not settle the core tree::

    Core clock: 4887 registers, min 2.082 max 2.466 ns, skew 0.384 ns
    Lead: 120 core clock buffers sized
    Core clock: 4887 registers, min 2.123 max 2.430 ns, skew 0.307 ns
    Lead: 48 core clock buffers sized
    Core clock: 4887 registers, min 2.133 max 2.495 ns, skew 0.362 ns
    Lead: 29 core clock buffers sized
    Core clock: 4887 registers, min 2.192 max 2.547 ns, skew 0.356 ns
    Lead: 18 core clock buffers sized

The drive rounds sized 67 and 1 drivers, and each round found the output delay line's register and left it::

    Drive: u_output_timing/lv_register_reg is fixed and keeps its size

The partition's sign-off failed on that pin alone::

    FAIL  electrical   25 of 28 items passed, 164 s
            fail slew/func/slow_1p08V_125C: 4 pins over; worst u_output_timing/u_data_delay_lv/stage[0].u_cell/A 1.04 ns (at most 1), ANTENNA_122/A 1.04 ns (at most 1)
    SIGNOFF FAIL flambeau_core (not signed off): 28 passed; failed: electrical; not applicable: frozen, rebuilt, levels, faults, record

lv_register_reg is a sg13g2_sdfrbpq_1, placed and fixed at the east pins, and it drives the delay line's first cell, an antenna diode and a buffer. In the twin build of ``2963a50`` the same pin read 0.886 ns. The own scripts found the tree skew over its target and a stale pad list::

    FAIL func slow clk_core tree: 4887 registers, skew 0.355 ns (limit 0.300), mean insertion 2.372 ns (limit 2.600)
    FAIL pad list: line 397 is "     - output delay max 10.0 ns, min 0.0 ns, core_clk rising", the database gives "...core_clk rising; output delay max 10.0 ns, min 0.0 ns, core_clk rising"

The second came from a row that the change had added to the specification's port budget table, from which the pad list is generated, and that row is now text (commit ``4cdbf07``). The committed pad list matches this build's chip database.

The chip failed only ``levels``, which reads the partition's report. The ECO partition failed electrical at the same pin and nothing else, and the ECO chip failed only ``levels``, with ``[frozen]`` 7 of 7 and its goals 8 of 8. DRC and LVS found nothing at any level, the chips' DRC with the kit's extra rules. The strict antenna deck found no marker on either chip. The hand-off gathered 42 files. Flat timing of both chips passed in every mode and corner, the ECO chip's at +0.711 ns and +0.062 ns (+0.336 and +0.041 ns with the kit's Liberty). The frozen chip's::

    PASS func slow setup: WNS +0.712 ns, TNS 0.000 ns, worst at u_core/u_tone_map/u_tc1/u_macro/A_DIN[22]
    PASS func fast hold: WNS +0.062 ns, TNS 0.000 ns, worst at u_core/u_line_buffer/u_lb0/u_macro/A_DIN[49]
    PASS func slow setup: WNS +0.338 ns, TNS 0.000 ns, worst at u_core/u_tone_map/u_tc1/u_macro/A_DIN[22]   (kit Liberty 0.1.4)

.. list-table:: Before and after, frozen levels at the slow corner unless named
   :header-rows: 1

   * - Figure
     - ``203bca0``
     - ``de93edc``
   * - Partition setup, worst
     - +0.593 ns, pix_in_data[0]
     - +0.539 ns, pix_in_data[2]
   * - Chip pixel input setup, through the views
     - +0.462 ns
     - +1.134 ns
   * - Flat setup, worst
     - -0.015 ns, pix_in_data[0]
     - +0.712 ns, TC1 A_DIN[22]
   * - Flat setup at the pixel inputs
     - -0.015 ns
     - +0.792 ns, pix_in_data[2]
   * - Flat setup, kit Liberty 0.1.4
     - -0.049 ns
     - +0.338 ns
   * - Hold, partition, fast
     - +0.060 ns
     - +0.062 ns
   * - Hold delay cells at the pixel inputs
     - 2 (pix_in_data[0] and [9])
     - 0
   * - Delay cells in the partition
     - 404
     - 446
   * - Worst slew against its limit
     - 0.4885 ns at RG0 A_DIN[57] (82%)
     - 1.04 ns at the lv delay line's first cell (over)
   * - clk_core tree skew
     - 0.297 ns
     - 0.355 ns (over 0.30)
   * - Final utilization
     - 56.82%
     - 56.92%
   * - Power, partition and chip, typical
     - 46.44 and 69.79 mW
     - 46.44 and 69.78 mW

Not run or not judged here: the kit's extra DRC rules inside the partition, and compare-builds of two clones. This build's bench is that of ``de93edc``. The tests added afterwards for the chip's mutant survivors and for FR-4 (``runs/bench-and-mutants.rst``) ran at RTL only, and the chip's draw here caught 27 of 30 and 17 of 20, with the survivors 4, 14, 24 and 97 that those tests catch.

The electrical miss and the tree skew need a new partition build. The electrical fix is a register with more drive ahead of the output delay lines, or sizing the fixed output registers in place in the drive round. The lead stage's balance needs to settle, or the tree a final balance on the extracted wires after the drive rounds.
