Fourth route: the frozen RTL with two clock trees
=================================================

RTL of commit b849889. Both runs share the floorplan of 847cb00 (SRAM top edges 1.27 um above the
6.9 um gcell grid, in place of 0.8 um), its placement and its global-route script, which no longer
repairs antennas. The first run (``fourth-route-a``) built the previous clock tree, the second
(``fourth-route-b``) the tree of 7ead986.

.. list-table::
   :header-rows: 1

   * - Stage
     - Cells
     - WNS (ns)
     - Hold (ns)
     - Other
   * - Synthesis
     - 42,439
     -
     -
     - unchanged from the third route
   * - Placement
     - 48,077
     - -0.128
     - +0.115
     - utilization 48.0%
   * - Tree a, after repair
     - 49,094
     - -0.016
     - +0.100
     - insertion 3.06 to 3.94 ns at ss (report_clock_latency, early and late derates)
   * - Tree b, after repair
     - 49,915
     - -0.156
     - +0.096
     - insertion 2.53 to 3.20 ns at ss, same measure
   * - Global route a
     - 50,080
     - -0.163
     - -0.410
     - overflow 43; hold repair left a lane queue at -0.410 ns
   * - Global route b
     - 50,984
     - -0.390
     - +0.048
     - overflow 49

Global route. The offset of 1.27 um took the overflow from 98 to 43 and 49, all single tracks in
the gcell rows along the macros' top edges (bank 1 and bank 3 read edges, the state and results
macros), where the router gives a partly covered gcell no vertical capacity. With antenna repair in
the global-route script, its incremental route stopped on them::

   [INFO GRT-0015] Inserted 4110 diodes.
   [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.

``-allow_congestion`` does not reach the route inside ``repair_antennas``, so antenna repair now
waits for the detailed route, which clears the overflow.

Hold. With the previous tree, the gated lane queues' leaves arrived late enough at global route
that hold repair gave up on one queue register at -0.410 ns (RSZ-0064). The new tree balances
branches, regions and gates separately, and the same stage ends at +0.048 ns.

Clock nets. In the second route, the trunk net had 1.05 mm of met1 and 0.64 mm of met2 in its
routed wires, although clocks are given met3 and met4, and the extracted latency of its branches
rose by up to 0.7 ns over the estimate. In run b's guides the upper clock nets touch met1 and met2
only at their pins.

Detailed route and antennas. Each antenna round inserts diodes and routes the whole block again
(20 to 30 minutes a round on 8 threads)::

   run a: 806 nets, 4,530 diodes; 102 nets, 1,010 diodes; 15 nets, 144 diodes (stopped here)
   run b: 791 nets, 4,607 diodes; 91 nets, 1,028 diodes; 24 nets, 277 diodes; 13 nets, 114 diodes

Run a was stopped in its third round, since run b had the better tree and both could not finish
in time together. About five diodes went into each failing net in the first round, so most of
the rounds' time goes into diodes that a shorter margin or jumpers on met4 would spare.
