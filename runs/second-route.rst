Second route of flambeau_core and the chip around it
====================================================

This build took the fixes of the first route (first-route.rst) through the whole partition flow of commit ``d822359`` with ``NUM_CORES=6``, then built the chip around it and ran ``signoff`` and the project's own scripts on both levels. It is the source of the README's figures.

What changed
------------

Hold is repaired after the trees in six sessions, one mode and one corner each. The logs of the six sessions show how little was left once the fast corner was judged alone::

    4_3_hold_func_fast     worst slack min -1.571  ->  0.050, 83 hold buffers
    4_3_hold_func_slow     worst slack min  0.054
    4_3_hold_capture_fast  worst slack min -0.245  ->  0.050, 139 hold buffers
    4_3_hold_capture_slow  worst slack min  0.054
    4_3_hold_shift_fast    worst slack min  0.050
    4_3_hold_shift_slow    worst slack min  0.055

The test clock branch took the two multiplexer inputs off the register tree. The SRAM branch needed 8 lead buffers for a lead of 0.855 ns. Four distant gated leaves got a clock buffer, the 28 delay lines moved beside their loads, and 14 input and 17 output port buffers went in.

Global routing again left no overflow (Metal2 33%, Metal3 28%), and detailed routing ended with 0 violations and 0 antenna violations. The final database holds 40,149 cells without fillers, 56.0% of the core.

Sign-off of the partition
-------------------------

Against the first route, crossings, constrained, routing and the port skew items of clocks now pass, and the rest moved as below.

.. list-table::
   :header-rows: 1

   * - Item
     - First route
     - Second route
   * - setup, func, slow
     - met
     - -0.083 ns, 3 pixel-input paths
   * - hold, func, slow
     - -2.40 ns, 394 endpoints
     - -2.07 ns, 16 endpoints
   * - hold, shift, slow
     - -6.20 ns, 962 endpoints
     - -0.30 ns, 13 endpoints
   * - slew over 1 ns
     - 102 pins
     - 31 pins
   * - clock pin slew over 150 ps
     - 10 pins
     - 6 pins
   * - port register spread, test modes
     - 2.95 ns of 1.2
     - met (0.14 ns on the ring ports)
   * - Min_Area markers
     - 9,720
     - 0

The remaining hold misses sit on the pixel inputs. After the six hold sessions, setup repair at global routing took out hold buffers on the pixel input paths, whose small-sample setup margin is only about 1 ns. The scan inputs of the 12 first chain flip-flops, fed from the same ports, lost theirs with them. The next build should repair setup at global routing without removing buffers on paths that hold repair built, or fix the input window with the delay lines.

Sign-off of the chip
--------------------

Electrical, crossings, grid, IR drop, routing and the functional checks pass at the chip. Its slack and constrained checks fail because the partition's Liberty view carries no arc from pix_in_clk to pix_out_clk: the forwarded clock reaches its pin with no latency, so the 14 pixel outputs miss setup by up to 3.6 ns. The flat timing script, which reads both netlists and SPEFs, sees no pixel output among the worst paths, and finds the partition's own pixel-input misses (setup -0.636 ns, hold -2.091 ns at slow). It also reads the 40 nets between the levels as unannotated, which it fails on.

Own scripts on this build: scan shift simulation PASS (12 chains), four-state reset simulation PASS, utilization PASS (51.95% start, 56.0% final), clock skew and insertion delay PASS in every mode and corner, pad list check PASS, flat timing FAIL as above.

Rebuild from a clean checkout
-----------------------------

A fresh clone of commit ``1d428dd`` with an empty build folder ran ``make views NUM_CORES=4`` to the GDS and all hand-off views in about 45 minutes. Global routing again left no overflow and detailed routing no violations. The flow's own two-corner report of that build reads setup -0.109 ns (TNS -0.185 ns) and hold -0.260 ns, against +0.054 ns and -0.237 ns at six threads, since the placer and router repeat exactly only at a fixed thread count. Sign-off was run on the six-thread build only.

Not run or not finished
-----------------------

Both sign-off runs were stopped by the machine's out-of-memory killer during DRC, while two clean-clone builds ran beside them: the partition's run after power (its ir, drc and lvs did not finish) and the chip's during drc. DRC and LVS therefore have no result on this build at either level, and the electromigration script had no current files from it. The KLayout extra rules are left out of DRC at both levels, as a release of this size leaves them out. The partition's Activ and Metal1 to Metal4 density was under its minimum in the first route (Activ 28.8%, Metal1 26.6%, Metal2 28.1%, Metal3 30.8%, Metal4 34.8%, against 35%); this build has the same fill.
