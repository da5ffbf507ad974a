Drammen-RTR runs
================

One row for each run that decided something. Slack is the worst setup slack at SS with 5% OCV in FAST (the worst mode), TNS its total, and hold the worst hold slack at SS, all in ns. Area is standard cell area without macros.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - commit
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - cell area (um²)
     - record
   * - synthesis, depth 8, 12, 15
     - rtr_port
     - 5cd11b6
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 2,280 at depth 12
     - First synthesis
   * - placement, depth 15
     - rtr_port
     - 346e909
     - detailed placement
     - −0.830
     - −53.98
     - not run
     - not run
     - not run
     - 3,167
     - First placement
   * - placement
     - drammen_rtr
     - 346e909
     - detailed placement
     - −1.301
     - −454.73
     - not run
     - not run
     - not run
     - 4,387
     - First placement
   * - testbench on RTL, 8 runs
     - drammen_rtr
     - 7c78a24
     - RTL simulation
     - 
     - 
     - 
     - 
     - 
     - 
     - First testbench pass
   * - link model
     - rtr_port
     - 5b25e2c
     - model check
     - 
     - 
     - 
     - 
     - 
     - 
     - Link model
   * - mutants
     - both
     - 7c78a24
     - RTL simulation
     - 
     - 
     - 
     - 
     - 
     - 
     - First mutants
   * - placement, CRC and FIFO fixes
     - rtr_port
     - 09a63f4
     - detailed placement
     - +0.032
     - 0.00
     - not timed
     - 
     - 
     - 3,320
     - RTL timing fixes at placement
   * - placement, allocator fixes
     - drammen_rtr
     - 09a63f4
     - detailed placement
     - −0.866
     - 
     - not timed
     - 
     - 
     - 4,553
     - RTL timing fixes at placement
   * - setup repair pass on the placed top
     - drammen_rtr
     - 09a63f4
     - detailed placement
     - −0.051 (own flops)
     - −0.48 (own flops)
     - not timed
     - 
     - 
     - 
     - RTL timing fixes at placement
   * - clock tree and global route
     - rtr_port
     - 9dc5e3c
     - global route
     - +0.007
     - 0.00
     - +0.024
     - 0
     - 
     - 
     - First back-end pass
   * - detailed route, 64 passes allowed
     - rtr_port
     - 9dc5e3c
     - detailed route, fourth pass
     - 
     - 
     - 
     - 
     - 9,849, 1,188 and 722 after passes 1 to 3
     - 
     - First back-end pass
   * - clock tree and global route
     - drammen_rtr
     - c4ab920
     - global route, no repair after the tree
     - −0.197
     - −34.23
     - −0.197
     - 0
     - 
     - 4,981
     - First back-end pass
   * - directed testbench runs
     - drammen_rtr
     - 6281008
     - RTL simulation
     - 
     - 
     - 
     - 
     - 
     - 
     - Directed testbench runs
   * - detailed route, 3 passes allowed
     - drammen_rtr
     - 5008840
     - detailed route, second pass
     - 
     - 
     - 
     - 
     - 15,733 after the first pass
     - 
     - First back-end pass
   * - routed pass, ``make abstract-port``
     - rtr_port
     - 90f42e7
     - routed, extracted, views
     - +0.040
     - 0
     - +0.017
     - 0
     - 0 router violations
     - 3,522
     - Routed pass and first sign-off
   * - ``signoff run``, whole, second run
     - rtr_port
     - c088b5c
     - sign-off: OPEN (slack, electrical)
     - +0.040
     - 0
     - −0.049 (SHIFT)
     - 
     - 0 judged
     - 3,522
     - Routed pass and first sign-off
   * - routed pass, ``make final-top``
     - drammen_rtr
     - e6c978b
     - routed, extracted, GDS
     - −0.585
     - −53.33
     - −0.134
     - 0
     - 1 router violation
     - 5,213
     - Routed pass and first sign-off
   * - ``signoff run``, whole
     - drammen_rtr
     - 233974e
     - sign-off: FAIL (structure, routing, IR, slack, clocks, electrical)
     - −0.585
     - 
     - −0.134
     - 
     - 1 (M2 spacing)
     - 5,213
     - Routed pass and first sign-off
   * - routed pass, ``make abstract-port``
     - rtr_port
     - e100c90
     - routed, extracted, views
     - +0.014
     - 0
     - +0.023
     - 0
     - 0 router violations
     - 3,614
     - Second pass
   * - ``signoff run``, whole, ``--record``
     - rtr_port
     - 0c280cb
     - sign-off: OPEN (slack, electrical)
     - +0.014
     - 
     - −0.004 (SHIFT FF)
     - 
     - 0 judged
     - 3,614
     - Second pass
   * - mux beside the pin, partition trunk, old partition views
     - drammen_rtr
     - 17fb2e7
     - global route, no repair after it
     - −0.109
     - −21.30
     - −0.066
     - 0
     - 
     - 5,335
     - Second pass
   * - trunk with two buffers at its head
     - drammen_rtr
     - f2b595c
     - global route, no repair after it
     - −0.119
     - −17.88
     - +0.033
     - 0
     - 
     - 5,343
     - Second pass
   * - plain trunk, capped setup repair at global route
     - drammen_rtr
     - 0c280cb
     - global route and repair
     - −0.017
     - −0.41
     - +0.033
     - 0
     - 
     - 5,347
     - Second pass
   * - detailed route, stopped
     - drammen_rtr
     - 0c280cb
     - detailed route, pass 15
     - 
     - 
     - 
     - 
     - 112 after pass 15
     - 
     - Second pass
   * - clock-on check, CI bench step
     - both
     - dd710ea
     - RTL simulation, coverage and mutants
     - 
     - 
     - 
     - 
     - 
     - 
     - Clock-on check in the testbench
   * - clock check with traced sinks, on the routed partition and the routed pass's top
     - both
     - 5fd8f25
     - routed (partition e100c90, top e6c978b)
     - 
     - 
     - 
     - 
     - 
     - 
     - Clock skew
   * - timed rate switch and restart, SDF at SS and FF
     - rtr_port netlist in the top's RTL
     - c722c84 (netlist of e100c90)
     - timed gate-level simulation
     - 
     - 
     - 
     - 
     - 
     - 
     - Timed simulation of the rate switch
   * - ECO on the routed database of e100c90, fill and extraction
     - rtr_port
     - cf1128f
     - ECO, routed, extracted
     - +0.014
     - 0
     - +0.030
     - 
     - 0 router violations
     - 3,615
     - Partition ECO on the routed database
   * - ``signoff run --only slack,electrical`` after the ECO
     - rtr_port
     - cf1128f
     - sign-off items: slack and electrical pass
     - +0.014
     - 
     - +0.005 (FF)
     - 
     - 
     - 3,615
     - Partition ECO on the routed database
   * - partition, outline from the routed area, forwarded clock one level earlier, ECO
     - rtr_port
     - dc49a7f
     - GDS, sign-off
     - +0.018
     - 0
     - +0.003
     - 0
     - 6 markers after the ECO
     - 3,580.6
     - Closure pass
   * - top, corridor 49.95 um, padding, SRAM clocks and grid
     - drammen_rtr
     - ea654d3
     - GDS, sign-off
     - −0.045
     - −5.75
     - −0.066
     - 0
     - 0 router, DRC passes
     - 5,404.4
     - Closure pass
   * - top IR on the layout of ea654d3: 20 um bump pads, then M8 and M9 at 7.2 um (solver estimate)
     - drammen_rtr
     - 0bfe6e8, cc7e6a7
     - sign-off IR check only
     - 
     - 
     - 
     - 
     - 
     - 
     - Top IR drop
   * - partition ECO with the router's own check and blocked rounds
     - rtr_port
     - a6b0fae
     - GDS, sign-off PASS
     - +0.018
     - 0
     - +0.033
     - 0
     - 0 markers
     - 3,580.6
     - Closure pass: ECO route check, PHY port buffers, clock balance and top grid
   * - top with PHY buffer strip, balanced register tree, M8 and M9 at 7.2 um, no ECO
     - drammen_rtr
     - b4510a5 to a6b0fae
     - GDS, sign-off
     - −0.078
     - −21.05
     - +0.028
     - 0
     - 1 router marker
     - 5,426.3
     - Closure pass: ECO route check, PHY port buffers, clock balance and top grid
   * - top rebuilt against the final partition, one TIELO a load, supplies of the PHY buffers joined, no ECO
     - drammen_rtr
     - 7e8a34b to 3fcd775
     - GDS, sign-off
     - −0.092
     - −24.41
     - +0.019
     - 0
     - 1 router marker
     - 5,442.1
     - Top rebuilt against the final partition
   * - top with slot links off the grant, tree and hold repair on global-route parasitics, scan registers sizable, no ECO
     - drammen_rtr
     - 02a9d1d (RTL), 2dba8bf to 1cbb71f
     - GDS
     - −0.038
     - −0.88
     - +0.012
     - 0
     - 1 router marker
     - 5,425.3
     - Top on global-route parasitics
   * - release build, make signoff from an empty build folder
     - rtr_port
     - 3c49b33
     - GDS, sign-off PASS
     - +0.017
     - 0
     - +0.030
     - 0
     - 0 markers
     - 3,579.6
     - Release 1.0
   * - release build, make signoff from an empty build folder, top finished without an ECO stage
     - drammen_rtr
     - 3c49b33
     - GDS, sign-off
     - −0.037
     - −1.48
     - −0.022
     - 0
     - 0 router markers
     - 5,426.2
     - Release 1.0
   * - release build's top with the ECO stage (setup by sizing, slew repair in SHIFT last, plain route)
     - drammen_rtr
     - 97e8310 (default since 0440cbc)
     - GDS, sign-off
     - −0.016
     - −0.17
     - −0.022
     - 0
     - 0 router markers
     - 5,452.3
     - Top ECO on the routed database
   * - partition twice from empty at one thread count (scan order by name)
     - rtr_port
     - 2e0cf8e
     - GDS, views, sign-off of the first
     - +0.016
     - 0
     - +0.007 (FF)
     - 0
     - 0 router markers
     - 3,578.5
     - Closure work toward release 1.1
   * - top with the allocation-path RTL and SHIFT port delays, release partition views
     - drammen_rtr
     - 0aee028
     - global route
     - −0.016
     - −0.22
     - +0.032
     - 0
     - 
     - 5,560.4
     - Closure work toward release 1.1
   * - partition ECO with the phytx margin and check rounds, on a copy of the routed partition of 2e0cf8e
     - rtr_port
     - 46d4b23 (flow)
     - GDS, sign-off
     - +0.016
     - 0
     - +0.022 (FF, phytx)
     - 0
     - 0 router markers
     - 3,578.5
     - Release 1.1
   * - first release 1.1 run from an empty build folder
     - rtr_port
     - 46d4b23
     - ECO stopped on 5 checker markers
     - 
     - 
     - 
     - 0
     - 5 checker markers
     - 
     - Release 1.1
   * - release 1.1 from an empty build folder, both ECO stages
     - rtr_port
     - bb653cc
     - GDS, views, sign-off PASS
     - +0.024
     - 0
     - +0.006 (FF)
     - 0
     - 0 router markers
     - 3,543.1
     - Release 1.1
   * - release 1.1 from an empty build folder, both ECO stages
     - drammen_rtr
     - bb653cc
     - GDS, views, sign-off FAIL
     - −0.045
     - −0.97
     - −0.001 (FF)
     - 0
     - 3 router markers
     - 5,636.0
     - Release 1.1
   * - global-route against extracted RC on release 1.1's routed top, platform and fitted layer RC
     - drammen_rtr
     - bd95f89
     - analysis
     - −0.045 (extracted)
     - 
     - 
     - 
     - 
     - 
     - Global-route RC against extraction
   * - development build, current flow from an empty build folder
     - rtr_port
     - c0d0739
     - GDS and views
     - +0.023 (flow)
     - 0
     - +0.006 (flow)
     - 0
     - 0 router markers
     - 3,549.3
     - Closure work toward release 1.2
   * - development build, first placement (diverged)
     - drammen_rtr
     - 965df79
     - placement
     - −0.565 (ideal clocks)
     - 
     - 
     - 
     - 
     - 
     - Closure work toward release 1.2
   * - development build, placement ramp limited
     - drammen_rtr
     - 2546742
     - global route
     - +0.000
     - 0
     - −0.001
     - 0
     - 
     - 5,646.3
     - Closure work toward release 1.2
   * - development build routed (its global-route database)
     - drammen_rtr
     - 2546742
     - detailed route, extracted
     - −0.030
     - 
     - 
     - 0
     - 0
     - 5,646.3
     - Allocation loop toward release 1.2
   * - loop cluster t3, whole loop at the inner corner
     - drammen_rtr
     - 2e6e82d with a cluster
     - placement
     - 
     - 
     - 
     - 759 (3 iterations), GRT-0116 at 50
     - 
     - 
     - Allocation loop toward release 1.2
   * - loop cluster t6, 178-register core
     - drammen_rtr
     - 2e6e82d with a cluster
     - placement
     - −0.140 (global route, ideal clocks)
     - 
     - 
     - 30 markers
     - 
     - 
     - Allocation loop toward release 1.2
   * - second development build, placement
     - drammen_rtr
     - 1cdb32c
     - placement
     - −0.068 (global route, ideal clocks)
     - 
     - 
     - 
     - 
     - 5,545.1
     - Allocation loop toward release 1.2
   * - second development build, global route
     - drammen_rtr
     - 1cdb32c
     - global route
     - −0.009
     - −0.023
     - +0.015 (FF)
     - 
     - 
     - 6,043.8
     - Allocation loop toward release 1.2
   * - release 1.2 from an empty build folder, both ECO stages at the partition
     - rtr_port
     - 8905c59
     - GDS, views, sign-off PASS
     - +0.004
     - 0
     - +0.030
     - 0
     - 0
     - 3,573.5
     - Release 1.2
   * - release 1.2 from an empty build folder, top through global route, detailed route unfinished
     - drammen_rtr
     - a351d8c
     - detailed route (one violation, still iterating)
     - −0.012 (global route)
     - −0.73
     - +0.018
     - 
     - 1 router violation
     - 6,048.1
     - Release 1.2
   * - release 1.2 second build from an empty build folder, partition with the forwarded clock's trim
     - rtr_port
     - d0a0e72
     - GDS, views, sign-off PASS
     - +0.004
     - 0
     - +0.031
     - 0
     - 0
     - 3,574.7
     - Release 1.2, second build
   * - release 1.2 second build, top with the route limit and reg_rdata beside its pins
     - drammen_rtr
     - 2f71089
     - detailed route (still iterating at the landing)
     - −0.014 (global route)
     - −0.98
     - +0.025 (global route)
     - 0
     - 6 router markers after 24 passes, marker round running
     - 6,058.8
     - Release 1.2, second build
   * - release 1.2 second build, top taken on from its route passes to sign-off
     - drammen_rtr
     - 2f71089 with 130763e's route files
     - sign-off (SIGNOFF FAIL)
     - −0.045
     - −1.18
     - +0.029
     - 0
     - 0
     - 6,093.6
     - Release 1.2, third build
   * - release 1.2 third build, partition with the mux beside its OR gate and the guarded trim
     - rtr_port
     - b0e4621
     - sign-off (SIGNOFF PASS)
     - +0.010
     - 0
     - +0.028
     - 0
     - 0
     - 3,572.2
     - Release 1.2, third build
   * - release 1.2 third build, top
     - drammen_rtr
     - 586574a
     - global-route hold stage (stopped by the hold guard)
     - +0.012 (global route)
     - 0
     - +0.001 (global route)
     - 0
     - not routed
     - 6,067.6
     - Release 1.2, third build
