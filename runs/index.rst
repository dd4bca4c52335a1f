Runs
====

One row for each run that decided something. Slack is at the slow corner in mode func with 5% OCV and 3% setup uncertainty, and at global placement it rests on placement-estimated wires. Routed runs give the sign-off command's figures with extracted parasitics, worst over the modes and corners. Cells count standard cells without macros and fillers.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Cells
     - Record
   * - first synthesis, MOTION_COLS 5
     - uncommitted tree before 0eee2be
     - global placement
     - +0.04
     - 0.00
     - not run
     - not judged
     - not run
     - 30,235
     - first-placement.rst
   * - MOTION_COLS 7, first floorplan
     - uncommitted tree before 0eee2be
     - global placement
     - +0.62
     - 0.00
     - not run
     - 0.099 (placement)
     - not run
     - 30,566
     - first-placement.rst
   * - MOTION_COLS 7, floorplan check fixes
     - 0eee2be
     - global placement
     - +0.35
     - 0.00
     - not run
     - 0.099 (placement)
     - not run
     - 30,566
     - first-placement.rst
   * - first route
     - uncommitted tree after bf1fb4f
     - GDS, signoff run on both levels
     - +0.66 (flow, extracted)
     - 0.00
     - -6.20 (shift, slow)
     - 0 (global route)
     - 0 router, 9,720 Min_Area in sign-off
     - 40,011
     - first-route.rst
   * - second route
     - d822359
     - GDS, signoff run on both levels
     - -0.083
     - -0.21
     - -2.07 (func, slow)
     - 0 (global route)
     - 0 router, 0 Min_Area
     - 40,149
     - second-route.rst
   * - third route
     - 56de678
     - GDS, signoff run on the partition, timing on the chip
     - -0.068
     - -0.068
     - -0.158 (shift, slow)
     - 0 (global route)
     - 0 router, 0 sign-off
     - 41,532
     - third-route.rst
   * - fourth route
     - 133f584
     - GDS, signoff run on both levels
     - +0.010
     - 0.00
     - +0.044 (func, fast)
     - 0 (global route)
     - 0 router, 0 sign-off (partition); chip 156
     - 42,397
     - fourth-route.rst
   * - fifth route
     - 452bfe2
     - GDS, signoff run on both levels
     - +0.041
     - 0.00
     - +0.044 (func, fast)
     - 0 (global route)
     - 0 router, 0 sign-off (partition); chip 0
     - 42,408
     - fifth-route.rst
   * - test-mode views, fifth route's layout
     - c99fbba
     - views, signoff run on the chip
     - +0.041 (partition), +0.347 (chip, shift and capture)
     - 0.00
     - +0.044 (func, fast)
     - 0 (global route)
     - 0 router, 0 sign-off (partition); chip 0
     - 42,408
     - test-mode-views.rst
   * - sixth route, fresh clone, SRAM pin antennas
     - a0f6f6b, c07044c
     - GDS, signoff run on both levels
     - +0.041 (partition), +0.939 (chip, shift and capture)
     - 0.00
     - +0.044 (func, fast)
     - 0 (global route)
     - 0 router, 0 sign-off (partition); chip 0; strict antenna deck 0
     - 42,414
     - sixth-route.rst
   * - black-level ECO on the sixth route
     - 60ffa80
     - ECO partition to GDS, chip around it, signoff run on both ECO levels
     - +0.032 (partition)
     - 0.00
     - +0.034 (func, fast)
     - not printed (incremental route)
     - 0 router, 0 sign-off (partition); chip sign-off not finished
     - 42,640
     - eco.rst
   * - black-level ECO, second route: antenna margin, grid build time at the pins
     - a557696, fc4fe07
     - ECO partition to GDS, chip around it, signoff run on all four levels
     - +0.033 (partition), +0.890 (chip, shift and capture)
     - 0.00
     - +0.035 (func, fast)
     - not printed (incremental route)
     - 0 router, 0 sign-off (partition and chip); strict antenna deck 0
     - 42,642
     - eco-second-route.rst
   * - release 1.0: ``make signoff`` in a fresh clone, all four levels
     - 23274df
     - GDS of both revisions, ``signoff run --release`` on all four levels, own scripts, hand-off; no level passes (slew at RG1's A_DIN[42] 0.659 ns in both partitions)
     - +0.060 (partition), +0.047 (ECO partition), +0.623 (chip, pixel input)
     - 0.00
     - +0.048 (shift, fast)
     - 0 (global route)
     - 0 router, 0 sign-off (all four levels); strict antenna deck 0 on both chips
     - 42,342 (frozen), 42,571 (ECO)
     - release-1.0.rst
   * - twin builds: two fresh clones side by side, clone A with ``make signoff SIGNOFF_FLAGS=--record``
     - 47cfec6
     - GDS of both revisions in both clones, all 64 stage files equal; ``signoff run --record`` on all four levels in clone A; no level passes (test-mode hold at one synchronizer input)
     - +0.028 (partition), +0.024 (ECO partition), +0.514 (chip, pixel input)
     - 0.00
     - -0.164 (shift and capture, slow)
     - 0 (global route)
     - 0 router, 0 sign-off; extra rules 0 inside the partition
     - 42,484 (frozen), 42,711 (ECO)
     - repeatable-build.rst
   * - recorded build: the same clones with the hold step and the antenna stage's gate margin, clone A with ``make signoff SIGNOFF_FLAGS=--record``
     - 823cc5c
     - GDS of both revisions in both clones, all 64 stage files equal; SIGNOFF PASS under ``--record`` at all four levels, own scripts pass
     - +0.0067 (partition), +0.0008 (ECO partition), +0.516 (chip, pixel input)
     - 0.00
     - +0.070 (fast)
     - 0 (global route)
     - 0 router, 0 sign-off; extra rules 0 inside the partition; strict antenna deck 0 on both chips
     - 42,499 (frozen), 42,731 (ECO)
     - recorded-build.rst
   * - release 1.1: ``make signoff`` in a fresh clone beside the locked limits, empty build folder
     - 0b15409
     - GDS of both revisions, ``signoff run --release`` on all four levels, own scripts, hand-off; all 64 stage files equal the recorded build's; SIGNOFF PASS under ``--release`` at all four levels, own scripts pass
     - +0.0067 (partition), +0.0008 (ECO partition), +0.516 (chip, pixel input)
     - 0.00
     - +0.070 (fast)
     - 0 (global route)
     - 0 router, 0 sign-off (all four levels); strict antenna deck 0 on both chips
     - 42,499 (frozen), 42,731 (ECO)
     - release-1.1.rst
   * - clock trees of our own, build A (first tree script)
     - uncommitted tree before 112bc9e
     - GDS and views, ``signoff`` parasitics, slack, clocks and electrical only
     - +0.929
     - 0.00
     - +0.073 (fast)
     - 0 (global route)
     - 0 router
     - not counted
     - clock-trees.rst
   * - clock trees of our own, build C (committed flow)
     - 112bc9e
     - lead stage after detailed routing (tree skew 0.233 ns at slow)
     - +0.281 (global route estimate)
     - 0.00
     - not run
     - 0 (global route)
     - 0 router after the lead stage
     - not counted
     - clock-trees.rst
   * - twin build of the new clock trees
     - 2963a50
     - both partitions and both chips in two clones, 88 stage files equal; ``signoff run --record`` SIGNOFF PASS at all four levels, own scripts pass; clock pin slew 144.03 ps of 150 ps, short of the 10% margin
     - +0.990 (partition), +0.995 (ECO partition), +0.751 (chip, pixel input)
     - 0.00
     - +0.062 (fast)
     - 0 (global route)
     - 0 router, 0 sign-off (all four levels), extra rules 0 in the partition; strict antenna deck 0 on both chips
     - 41,226 (frozen), 41,447 (ECO)
     - clock-tree-twins.rst
   * - one configuration a frame (repaired RTL, scan_en timed)
     - 203bca0
     - both partitions and both chips to GDS; ``signoff run --record``: partition FAIL on the crossings listing only (passes alone after the listing), chip FAIL on levels only, ECO partition PASS, ECO chip stopped in DRC without a verdict; flat timing misses func slow setup by 0.015 ns at a pixel input
     - +0.593 (partition), +0.462 (chip, pixel input), -0.015 (flat)
     - 0.00 (sign-off), -0.015 (flat)
     - +0.060 (fast)
     - 0 (global route)
     - 0 router, 0 sign-off (all four levels)
     - 43,059 (frozen), 43,236 (ECO)
     - one-configuration.rst
   * - pixel input budgets from the routes as built
     - de93edc
     - both partitions and both chips to GDS; ``signoff run --record``: both partitions FAIL on electrical only (1.04 ns of slew at the lv delay line's first cell), frozen chip FAIL on levels only, ECO chip FAIL on levels only ([frozen] 7 of 7); flat timing passes under both Liberty revisions; tree skew 0.355 ns over its 0.30 ns target
     - +0.539 (partition), +1.134 (chip, pixel input), +0.712 (flat)
     - 0.00
     - +0.062 (fast)
     - 0 (global route)
     - 0 router, 0 sign-off (all four levels)
     - 43,215 (frozen), 43,390 (ECO)
     - pixel-input-budgets.rst
   * - held fv rise, output register drive and core tree trim
     - f41388a
     - both partitions and both chips to GDS; ``signoff run --record``: SIGNOFF PASS at all four levels (frozen chip on its second run, after the views fix); flat timing of the frozen chip passes under both Liberty revisions; tree skew 0.212 ns
     - +0.409 (partition), +1.077 (chip, pixel input), +0.658 (flat)
     - 0.00
     - +0.066 (fast)
     - 0 (global route)
     - 0 router, 0 sign-off (all four levels)
     - 42,846 (frozen), 43,020 (ECO)
     - tree-trim.rst
   * - configuration copy after one pixel clock of fv low
     - bdb1a69
     - both partitions and both chips to GDS; ``make signoff`` under the release bars stopped after the frozen partition failed ``record`` only (the new layout's power against the old record); ``signoff run --record``: SIGNOFF PASS at all four levels; flat timing passes on both chips under both Liberty revisions; tree skew 0.227 ns
     - +0.266 (partition), +0.955 (chip, pixel input), +0.640 (flat)
     - 0.00
     - +0.068 (fast)
     - 0 (global route)
     - 0 router, 0 sign-off (all four levels)
     - 42,723 (frozen), 42,898 (ECO)
     - one-clock-fv-low.rst

The bench, coverage and mutant runs at RTL are recorded in bench-and-mutants.rst.
