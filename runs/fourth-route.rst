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

Run b to GDS. The detailed route took five antenna rounds (the last left 2 nets), then the
func-mode routed repair (setup -0.397 ns on the extracted routed layout to -0.023 ns at one
endpoint by resizing and pin swaps, 176 slew misses repaired, 445 nets routed again). The
shift-mode repair was stopped unrun for time, and the final database, its parasitics and the GDS
were made from the func-repaired database with the commands that ``make gds`` runs. The routed
layout has 57,125 cells (49.2% utilization).

Whole sign-off run (``signoff run signoff/sqm_array.toml -D flow=build/run5/flow --record``):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock, design, size, structure, equiv, placement, coverage, macros, gatesim, power,
       parasitics, corners, ir, exceptions, constrained, routing, mutants, lvs
     - pass
   * - slack
     - setup -0.267 ns in func at ss (11 endpoints, lane history into a lane accumulator); hold
       -0.490 ns in shift at ss (scan_in[5] into a register-port flop's SCD)
   * - clocks
     - clock-pin slew at tt passes; port skew in shift 1.577 ns at ss (72 registers, at most 1.5)
   * - electrical
     - 663 pins over 0.75 ns of slew at ss (worst 1.26 ns, diode nets); 2 SRAM dout1 loads
       (31.4 fF against 27.6)
   * - antenna
     - 13 nets, worst ratio 714.7 against 400 on met3, all at buffers of the routed repair
   * - crossings
     - the results macro's read-address register loads the host address with no enable; with an
       entry of scheme other ahead of the qualified one, the check alone passes on this layout
   * - drc, goals, record
     - pass (drc in 36 minutes)
   * - sdc, rtl
     - pass; the run failed on their pending rows and that of record, which are removed since

Own checks on the same layout: ``make scan-shift`` passes (8 chains of 1,507 and 1,508 flops,
every bit right), ``make four-state`` passes (512 clocks after reset with no unknown control
output), the floorplan check on the final database passes, and ``make clock-insertion`` fails::

   corner        mode   maximum  minimum   skew
   ss_100C_1v60  func     4.572    2.679  1.893
   tt_025C_1v80  func     2.625    1.486  1.138
   ff_n40C_1v95  func     1.703    0.985  0.718

Against the placement estimate at the tree (3.16 ns), the extracted arrivals at the region
inverters agree within 0.1 ns everywhere except under branch 23, whose net and whose regions 32,
33 and 76 are routed 3.3, 2.4 and 0.3 mm long (region 33: +1.13 ns, its latest flop +1.50 ns).
Branch 23 stands 8 um west of bank 1's column on the trunk line and drives regions in the channel
between banks 1 and 2, so its wire runs up the macro's west edge, beside the SRAM's supply ring,
and the router went round. Keeping branch columns clear of the macro edges by the width of the
crossbar channel, and judging the tree on a global route of the clock nets before the detailed
route, are the next changes.
