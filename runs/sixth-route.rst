Sixth route: SRAM pin antennas, a clean rebuild and test views without the driving cell
======================================================================================

This build ran ``make views``, ``make chip-synth`` and ``make chip-gds`` in a fresh clone with an empty build folder, first at commit ``a0f6f6b`` and then, after the new antenna stage, at commit ``c07044c``. ``signoff`` and the project's own scripts ran on both levels of the result. It is the source of the README's figures. Both levels give SIGNOFF PASS.

Thread counts and a clean rebuild
---------------------------------

The fifth route's stages up to the resize ran at ``NUM_CORES=8`` and its stages from the clock trees on at ``NUM_CORES=6``, while the Makefile gave every stage ``NUM_CORES``, 8 by default. The placer, tree builder and router repeat exactly only at a fixed thread count, so ``make`` from a checkout built a layout that had not been signed off. The Makefile now gives the stages up to the resize ``NUM_CORES`` (8) and the stages from the clock trees to the final database ``ROUTE_CORES`` (6).

At commit ``a0f6f6b`` the fresh clone took 2 hours from synthesis to the hand-off views. Its ECO database and its ``6_final.def`` equal the fifth route's byte for byte, and KLayout's layout comparison finds its partition GDS and the chip GDS built around it identical to the fifth route's, although the files' bytes differ. The synthesized netlist differs from the fifth route's only in the source paths of its attributes.

Antennas at the SRAM pins
-------------------------

The kit's antenna deck lets any diffusion on a net protect its gates, even where only a higher metal joins them. A copy of the deck that counts a diode only on the layers that join it (the changes are made at run time, ``make check-antenna``) found three SRAM inputs on the fifth route's chip GDS, each with two gates inside the macro::

    Ant.b_Metal3       ratio   240.6 at (1187.695, 1445.505) in flambeau_core     TC0 A_ADDR[5]
    Ant.b_Metal3       ratio   240.1 at (483.705, 180.105) in flambeau_core       CS A_ADDR[6]
    Ant.b_Metal3       ratio   209.3 at (483.705, 177.47) in flambeau_core        CS A_ADDR[7]
    check-antenna: FAIL, 30 markers

The 30 markers are these six gates on Metal3 and every layer above it. The limit is 200. On TC0 A_ADDR[5] the driver joins on Metal4, and 154 um of Metal3 hang on the SRAM pin and a buffer input below it. The router's check reads that pin as::

    Layer: Metal3
      Cumulative area ratio:  170.03
      Required ratio:  200.00 (Cumulative area)

It counts the pin's gate area from the SRAM's LEF, but not the pin's ``ANTENNAMAXAREACAR`` of 70.2, the ratio of the macro's own wiring. 170.0 and 70.2 make the deck's 240.6.

A new stage after the drive round (``flow/core/macro_antenna.tcl``) adds each SRAM input's ``ANTENNAMAXAREACAR`` to the router's figure and puts a diode (sg13g2_antennanp) in the first row in front of every pin above 180, which keeps the 10% margin of the other antenna rounds. Its figures agree with the deck's to within 0.3::

    Macro antenna: u_ratio_estimator\/u_cs\/u_macro/A_ADDR[6] on net9451 reads 239.8 with the macro's own ratio
    Macro antenna: u_ratio_estimator\/u_cs\/u_macro/A_ADDR[7] on net9453 reads 209.0 with the macro's own ratio
    Macro antenna: u_tone_map\/u_tc0\/u_macro/A_DIN[20] on net9203 reads 183.8 with the macro's own ratio
    Macro antenna: u_tone_map\/u_tc0\/u_macro/A_DIN[4] on net9280 reads 185.6 with the macro's own ratio
    Macro antenna: u_tone_map\/u_tc0\/u_macro/A_ADDR[4] on net9595 reads 198.4 with the macro's own ratio
    Macro antenna: u_tone_map\/u_tc0\/u_macro/A_ADDR[5] on net9598 reads 240.3 with the macro's own ratio
    Macro antenna: 2164 nets into macros checked, 6 pins over 180.0
    Macro antenna: after routing, 0 nets over the router's limits, 0 macro pins over 180.0

Only the six diodes moved in legalization (at most 9.1 um), and detailed routing of the six nets took 7 minutes and ended with 0 violations. Each diode now joins its net on Metal2 or Metal3, and the largest unprotected ratio left on those pins is 19 before the macro's own. The stage gave the same DEF in two runs from different checkouts. On the sixth route's chip GDS the strict deck reads::

    check-antenna: PASS, no marker

The deck takes about 40 minutes and 4 GB on one thread.

Test views without the driving cell
-----------------------------------

The partition's shift and capture constraints gave every input, core_clk included, a two-strength buffer as its driver, also when the test views were written. The model writer then counts that buffer, driving the 0.25 pF on the partition's core_clk port, into every arc from core_clk (test-mode-views.rst). Those constraints now leave the driver out for the views, as the functional ones do. The clock insertion of the test views fell from 0.871 to 0.649 ns at the fast corner and from 1.978 to 1.309 ns at the slow corner.

A full chip run on the fifth route's layout with the new views gave SIGNOFF PASS. The sixth route's chip reads the same test-mode figures:

.. list-table::
   :header-rows: 1

   * - Chip item, shift and capture
     - Views with the driver
     - Views without it
   * - output setup, slow (pix_out_clk)
     - +0.347 ns
     - +0.939 ns
   * - input setup, slow (pix_in_data[0])
     - +6.383 ns
     - +5.860 ns
   * - input hold, fast (pix_in_data[10])
     - +1.016 ns
     - +1.221 ns
   * - output hold, fast (pix_out_clk)
     - +2.937 ns
     - +2.726 ns

Sign-off
--------

The partition gives SIGNOFF PASS (``-j 6 --record``, 43 minutes)::

    PASS  slack        57 of 57 items passed, 165 s
    PASS  electrical   28 of 28 items passed, 161 s
    PASS  ir           2 of 2 items passed, 1818 s
    PASS  drc          3 of 3 items passed, 2573 s
    SIGNOFF PASS flambeau_core: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Partition item
     - Fifth route
     - Sixth route
   * - setup, every mode and corner
     - +0.041 ns
     - +0.041 ns (func, slow)
   * - hold, every mode and corner
     - +0.044 ns
     - +0.044 ns (func, fast)
   * - slew at slow
     - 0.570 ns of 0.595 (RG1 A_DIN[51])
     - 0.570 ns of 0.595 (RG1 A_DIN[51])
   * - cells
     - 42,408
     - 42,414
   * - utilization
     - 56.8%
     - 56.79%
   * - IR drop, VDD
     - 0.138%
     - 0.138%
   * - power
     - 43.4 mW
     - 43.4 mW
   * - strict antenna deck on the chip
     - 30 markers, worst 240.6
     - no marker

A first chip run on the sixth route ended ``SIGNOFF FAIL`` on size, equiv and gatesim, since the clone had not run ``make chip-synth``::

    ERROR size         0 of 1 items passed, 0 s
            error run: files.synth: there is no file build/flambeau_chip/1_synth.v

``make signoff`` runs ``chip-synth`` ahead of the chip's sign-off. With the netlist made, the chip ran again in full on one core (``-j 1 --record``, 64 minutes, the DRC decks' extra rules included) and gives SIGNOFF PASS::

    PASS  slack        28 of 28 items passed, 522 s
    PASS  lvs          23 of 23 items passed, 2347 s
    PASS  drc          3 of 3 items passed, 2391 s
    SIGNOFF PASS flambeau_chip: 30 passed; not applicable: frozen, rebuilt, faults, record

Mode func reads as in the fifth route (pixel outputs setup +2.034 ns and hold +1.065 ns, pixel inputs setup +0.954 ns and hold +0.413 ns), and the test modes as in the table above. Power is 66.8 mW, the partition's 43.4 mW included. The run renewed the chip's rows of runs/signoff.csv.

The project's own scripts pass on the sixth route: the scan shift through 12 chains in 1,137 cycles, the four-state reset simulation (every control output known in 60,000 samples), utilization (51.99% at the floorplan, 56.79% final), electromigration (worst 0.349 of the limit, VDD Metal1), the pad list, skew at the port registers (worst 0.343 ns from the mean, ring inputs, shift slow) and flat timing::

    PASS func slow setup: WNS +0.081 ns, TNS 0.000 ns, worst at u_core/u_ratio_correct/u_rg1/u_macro/A_ADDR[4]
    PASS func fast hold: WNS +0.073 ns, TNS 0.000 ns, worst at u_core/u_ring/shift[432]_reg/SCD
    PASS shift slow setup: WNS +0.687 ns, TNS 0.000 ns, worst at pix_out_clk
    PASS shift fast hold: WNS +0.065 ns, TNS 0.000 ns, worst at u_core/u_frame_control/pending_est_enable_reg/D
    0 checks failed in 6 sessions

Flat timing reads the test modes' pix_out_clk at +0.687 ns, where the chip's run through the views reads +0.939 ns. The model writer's arcs from core_clk are scalar, so the view cannot carry the 0.72 ns transition that the core clock pad gives the partition's core_clk pin. Flat timing, with both netlists and their parasitics, is the closer figure.

Clock insertion and the output window
-------------------------------------

The clock skew script printed a least clk_test insertion of -17.2 ns in the test modes. The 25 lockup latches were filed under the falling edge that opens them, while the script took the rising edge of their setup check, which closes them. The script now takes a latch's opening edge. It also prints the lead of the SRAM clock pins over the registers that launch the macros' inputs and capture their outputs. On the sixth route, mean insertion with its range:

.. list-table::
   :header-rows: 1

   * - Clock
     - Slow
     - Fast
   * - clk_core, 4,406 registers
     - 3.707 ns (3.425 to 4.109)
     - 1.646 ns (1.520 to 1.871)
   * - clk_core, 10 SRAM clock pins
     - 2.441 ns (2.076 to 2.540)
     - 1.098 ns (0.915 to 1.166)
   * - clk_pix, 482 registers
     - 2.504 ns (2.234 to 2.787)
     - 1.088 ns (0.974 to 1.279)
   * - clk_ring, 1,097 registers
     - 2.996 ns (2.776 to 3.355)
     - 1.374 ns (1.266 to 1.570)
   * - clk_test, 5,985 registers (shift and capture)
     - 3.636 ns (2.696 to 4.109)
     - 1.616 ns (1.198 to 1.871)
   * - SRAM lead over the registers on their paths
     - 1.303 ns (776 registers)
     - 0.566 ns (774 registers)

The tree stage set the SRAM lead to 0.892 ns against the mean of all clk_core registers, with parasitics estimated from placement. Routed, the register trees arrive about 0.4 ns later at the slow corner, so the lead there is 1.30 ns instead of the planned 0.8 ns. It costs the macro inputs setup margin: the worst flat setup path ends at RG1 A_ADDR[4] with +0.081 ns. A later build could set the lead from routed parasitics.

The chip's sign-off in func gives the pixel outputs' change window at the pins, counted from the forwarded edge of pix_out_clk. The earliest change is 1.55 ns plus the worst hold slack, and the latest is 11.596 ns (20.202 ns less the 8.0 ns output delay and 0.606 ns of setup uncertainty) less the worst setup slack:

.. list-table::
   :header-rows: 1

   * - Corner
     - Hold slack
     - Setup slack
     - Window after the edge
   * - slow
     - +5.499 ns (pix_out_fv)
     - +2.034 ns (pix_out_data[8])
     - 7.05 to 9.56 ns
   * - typical
     - +2.561 ns (pix_out_fv)
     - +5.638 ns (pix_out_data[8])
     - 4.11 to 5.96 ns
   * - fast
     - +1.065 ns (pix_out_fv)
     - +7.520 ns (pix_out_data[8])
     - 2.61 to 4.08 ns

The receiver's window is 1.55 to 11.6 ns, so every corner keeps at least 1 ns on each side.
