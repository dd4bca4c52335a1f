First route of flambeau_core and first sign-off runs
====================================================

This run took the partition from the stitched placement through clock trees, global and detailed routing, fill and GDS with the project's own stages, and ran ``signoff`` on the partition and on the chip built around it. It was made from the tree after commit ``bf1fb4f``, with the fixes to the routing and final stages below not yet committed. Its figures are in the run table as "first route".

Scan chains
-----------

The stitch stage orders every scan flip-flop by location into 12 chains::

    Scan chains: 5960 flops in 12 chains, 25 lockup latches, 139.0 mm from flop to flop

Chains 0 to 7 hold 497 flip-flops and 8 to 11 hold 496. Each starts on one of the 14 falling-edge capture registers and ends on the output register of its pix_out_data bit. The scan shift simulation of the final netlist passed on all 12 chains (1,137 cycles, 640 bits a chain).

Stages that failed on the way
-----------------------------

- The resizer stops on any net that ends on a fixed cell (``RSZ-3006`` at the delay lines and the clock multiplexer selects). Nets into fixed cells are now fixed too, other loads on them move behind a buffer, and fixed loads on input ports get a buffer of their own.
- A second ``clock_tree_synthesis`` in the session of the register trees stopped in characterization (``CTS-0065``). The SRAM branch is built in a session of its own.
- The tree builder's dummy loads are not in the kit (``CTS-0118``), so ``-dont_use_dummy_load`` is set.
- Antenna diodes found no room once fillers were placed (``DPL-0036``). Fillers are removed for each antenna round and placed again.
- ``extract_parasitics`` dropped the router's minimum-area patches before the database was written. Sign-off found 9,720 ``Min_Area`` markers on Metal2 to Metal4 in that database. The final stage now writes the database and DEF before extraction.

Clock trees
-----------

The SRAM branch came out 1.84 ns ahead of the mean clk_core register arrival. Ten sg13g2_buf_8 in series ahead of its root brought that to 0.87 ns, against the planned 0.8 ns. The register trees are deep: the mean clk_core arrival is 3.8 ns at the slow corner, of which 171 buffers come from the tree builder's balancing of the gated branches.

Routing
-------

Global routing left no overflow, with Metal2 at 32% and Metal3 at 25% of their resources::

    Metal2          231468         75023           32.41%             0 /  0 /  0
    Metal3          411771        104812           25.45%             0 /  0 /  0
    Total          1855107        289350           15.60%             0 /  0 /  0

Detailed routing ended with 0 violations after five passes, and two antenna rounds left 0 net violations.

Sign-off of the partition
-------------------------

``signoff run signoff/flambeau_core.toml`` on this database passed lock, design, size, bench, structure, equiv, rtl, coverage, mutants, gatesim, placement, antenna, parasitics, corners, grid, sdc, exceptions, macros, power and ir. It failed these:

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
     - Cause
   * - crossings
     - 1,661 unlisted crossings in func, 5,960 in capture
     - no ``[[crossing]]`` entries yet
   * - electrical
     - 102 pins over the 1 ns slew limit, SRAM output at 66 fF of 64, 12 ports without a buffer
     - slews from antenna diodes and from delay lines strung out by the placer; the pix_in_data ports also feed a scan data pin directly
   * - slack
     - hold -2.40 ns (func, slow), -6.20 ns (shift, slow), shift setup -3.41 ns at pix_out_clk
     - the flow repaired hold with both corners loaded in one session, where the fast corner took the slow clock latency at the ports; test modes were not repaired at all
   * - constrained
     - scan data pins across clocks without a bound
     - a false path to every scan data pin in func and capture, which removed the crossings' bounds
   * - clocks
     - clock pin slew 277 ps at typical on 10 pins; port register spread 2.95 ns of 1.2 in shift and capture
     - gated clocks with one to four registers that the tree builder leaves unbuffered; the test clock entered the pixel and ring trees at a multiplexer input that the register tree had balanced to its own leaves
   * - routing
     - 9,720 ``Min_Area`` markers
     - minimum-area patches dropped by extraction

Own scripts on this run: scan shift simulation PASS, four-state reset simulation PASS (all six control outputs known in 60,000 samples after release), utilization PASS (51.95% at the floorplan, 55.92% final), electromigration PASS (worst VDD Metal1 segment at 0.52 of its limit).

Fixes for the next run
----------------------

- Hold is repaired in each mode (func, capture, shift) and at each corner in a session of its own, after the trees.
- The test clock reaches the clock multiplexers on its own short branch.
- A clock buffer goes beside the registers of every distant gated clock with at most four registers.
- Delay-line cells move beside the cell or port that the line drives, and port buffers go in after the fixed loads have theirs.
- The scan data false path is replaced by a bound on the one clk_pix to clk_ring step of the chains, and the crossings are listed.
- Global routing repairs slew and capacitance with 30% margin.
