Fifth route: clock zones and repair on the settled routes
==========================================================

RTL of commit b849889, placement as in the fourth route (the same floorplan and placement
scripts give the same 48,077 cells at -0.128 ns). The run (``fifth-route``) changes the stages
after placement:

* Clock tree. Branch columns keep 40 um from the macros that their wires pass, in place of 8 um,
  and regions and gate clones take children from one zone (between macro edges across the die,
  and between the macros above and below) only.
* Global route. The slew repair buffers nets longer than 1 mm and keeps a 20% margin on slew and
  load. Setup and hold are repaired a second time after the incremental route of the first
  repair's changes. A new report lists the clock nets routed more than twice their pin box plus
  300 um.
* Antenna repair stays after the detailed route, with three rounds there and up to two after the
  routed timing repair.
* Routed repair. Setup is repaired with a margin of 0.1 ns, and the func pass leaves its changed
  nets to the shift pass, so that one detailed route serves both.

.. list-table::
   :header-rows: 1

   * - Stage
     - Cells
     - WNS (ns)
     - Hold (ns)
     - Other
   * - Placement
     - 48,077
     - -0.128
     - +0.115
     - utilization 48.0%
   * - Tree, after repair
     - 49,909
     - -0.025
     - +0.100
     - insertion 2.56 to 3.19 ns at ss (report_clock_latency, early and late derates)
   * - Global route, first repair
     - 50,936
     - -0.174
     - +0.052
     - overflow 53 before repair; 984 buffers on 879 nets, 590 long wires
   * - Global route, after the incremental route
     - 50,936
     - -1.325
     - +0.047
     - bank 1 read data behind a chain of 11 buffers
   * - Global route, second repair
     - 50,927
     - -0.088
     - +0.053
     - utilization 49.0%; 5 clock nets over the detour limit, all leaves of 560 to 670 um
   * - Detailed route and three antenna rounds
     - 
     - 
     - 
     - 0 router violations; 783, 87 and 6 nets took 4,062, 693 and 128 diodes, 1 net left
   * - Routed repair, func
     - 
     - -0.463 before
     - +0.059
     - extracted; the worst endpoint stayed at scan_en into a gate clone's SCE, 216 nets changed
   * - Routed repair, shift, and its detailed route
     - 55,912
     - 
     - -0.021 before
     - 1 hold buffer; 6 antenna nets took 86 diodes, then none left; utilization 49.1%, 4,969
       diodes in all

Clock routes. In fourth-route-b the branch and region nets near bank 1 were routed 2.4 to 3.3 mm
long. On its detailed route, the new report lists exactly those::

   clock nets routed over twice their pin box plus 300 um: 3 of 1430
     clknet_branch_23                 routed    3329 um, pin box    718 um
     clknet_region_58                 routed    2976 um, pin box    493 um
     clknet_region_33                 routed    2442 um, pin box    535 um

The met4 guides in the 150 um channel west of the bank columns carry 3 to 7 nets per gcell, about
the layer's capacity there, and met2 is as full, so a clock net, which may use only met3 and met4,
goes round the macro when its wire runs along that channel. In the fifth route, no branch or
region is over the limit at global route; the five leaves listed route 560 to 670 um for 24 sinks
within 120 um.

Antennas at global route. A first attempt repaired antennas on the routed estimate, with
``-allow_congestion``, which lets the diodes' incremental route finish on the few overflowed
edges::

   [INFO GRT-0015] Inserted 3537 diodes.
   [INFO GRT-0015] Inserted 951 diodes.
   [INFO GRT-0015] Inserted 386 diodes.
   [INFO GRT-0015] Inserted 185 diodes.
   [INFO GRT-0015] Inserted 141 diodes.

That is 5,200 diodes, more than the detailed-route rounds give, and slack at the end of the stage
read -1.357 ns. Antenna repair was taken out of the stage again.

Second repair at global route. Without the antenna repair, the stage still ended at -1.325 ns, on
three of bank 1's read-data bits::

   -1.325     14   15.849  gen_bank[1].u_bank/u_sram_i/u_macro/dout1[10] -> gen_bank[1].u_bank/read_data_i[10]$_SDFF_PP0_/D

Bank 1 stands R0, so its read port faces the channel above it, while the read register and its
mux are placed 430 um below, in the channel under the macro. The first repair had left that path
at about -0.17 ns; the incremental route of its changes sent the SRAM output round the overflowed
gcells at the macro's top edge (1,166 um for a 3 um hop to the first buffer), and the slew and load
repair had hung nine buffers on the detour. A second ``repair_timing`` on the settled routes
removed 13 buffers and resized 20 cells, and the stage ended at -0.088 ns.

Detailed route. The first route ended with no violations in 28 minutes; each antenna round routes
the block again (20 to 25 minutes). The nets left after the third round went to the routed repair,
whose single detailed route (the func pass now leaves its changes to the shift pass) took 10
minutes, one antenna round included.

Whole sign-off run (``signoff run signoff/sqm_array.toml -D flow=build/run6/flow --record``, in
``runs/signoff.csv``):

.. list-table::
   :header-rows: 1

   * - Check
     - Fourth route b
     - Fifth route
   * - slack
     - setup -0.267 ns (11 endpoints); shift hold -0.490 ns
     - setup -0.262 ns (5 endpoints, the same lane history to accumulator paths); hold passes in
       both modes at every corner
   * - clocks
     - port skew in shift 1.577 ns (at most 1.5)
     - passes
   * - electrical
     - 663 slew pins at ss (worst 1.26 ns); 2 SRAM dout1 loads
     - 103 slew pins at ss (worst 1.119 ns), 1 at tt (0.768 ns); 1 SRAM dout1 load (28.48 fF)
   * - antenna
     - 13 nets
     - passes
   * - every other check
     - pass
     - pass (drc in 26 minutes, lvs in 16)

The antenna and clocks checks failed the run only on their pending rows, which are removed since.
The run's verdict::

   SIGNOFF FAIL sqm_array-base (not signed off): 25 passed; failed: antenna, clocks; open: slack, electrical

Power on the workload is 149.9 mW (151.2 in fourth-route-b).

Own checks on the same layout: ``make scan-shift`` passes (8 chains of 1,507 and 1,508 flops),
``make four-state`` passes, the floorplan check on the final database passes, and
``make clock-insertion`` fails at ss only::

   corner        mode   maximum  minimum   skew  sinks        slew/limit   result
   ss_100C_1v60  func     3.453    2.666  0.787  12083/12083  0.926/0.750  FAIL
   tt_025C_1v80  func     2.038    1.477  0.561  12083/12083  0.606/0.750  PASS
   ff_n40C_1v95  func     1.384    0.977  0.408  12083/12083  0.438/0.750  PASS

Insertion fell from 4.572 to 3.453 ns and skew from 1.893 to 0.787 ns, since no branch or region
goes round a macro now. What is left is branch 22: it stands in the gap between the bank columns
on the trunk line and drives regions in the channels above bank rows 2 and 3 over 3.6 mm of
wire, so its three region inputs see up to 0.926 ns of slew and bank 3's flops are the latest.
A repeater halfway up each branch wire longer than about 1.5 mm is the next change to the tree.
The third trunk inverter (at x = 2,450 um) drives no tap in this run, since the branch columns
moved west of it after the trunk's end was set; it is a cell without a load and goes with the
same change.

Remaining setup and slew. The routed func repair timed func with scan_en free, as the flow's
earlier stages do so that shift paths get hold repair, and the worst endpoint it saw was scan_en
into a gate clone's SCE at the core period, a path that sign-off's func mode holds constant::

   0* | 0 | 0 | 0 | 0 | 0 | +0.0% | -0.463 | ... | gen_lane\[0\].u_lane/gen_bank\[3\].u_queue/u_storage_gate/u_cell_clone9/SCE
   final | 0 | 24 | 0 | 0 | 47 | +0.0% | -0.234 | ... | (same endpoint)

The lane accumulator paths behind it kept -0.262 ns. The slew misses are on nets that the routed
repair changed and timed on the placement estimate (lane 1's bank 1 accumulator selects, 0.98 ns)
and on bank 1's read-data buffer, which crosses the macro. They want a repair on parasitics
extracted after the repair, as the ECO rounds do.

Fifth route b. The routed repair was run again from the same routed database with the func pass
reading ``constraints/func.sdc`` as sign-off does (scan_en held at 0), then the shift pass, the
final database and its parasitics, by the commands of the make targets in a folder of its own::

   worst setup slack at slow: -0.109 ns          (extracted routed layout, flow's timer)
   final | 0 | 20 | 0 | 0 | 46 | +0.0% | 0.115 | -3.1 | 0.0 | 0 | gen_lane\[1\].u_lane/gen_bank\[1\].u_accumulators/sum_q\[69\]$_DFF_P_/D

Sign-off's timing checks on it (``--only`` design, structure, equiv, placement, routing, antenna,
parasitics, corners, slack, clocks, electrical, constrained, exceptions, sdc) pass except slack,
at -0.239 ns (6 endpoints, the same lane history to accumulator paths), and electrical, the same
103 slew pins and one SRAM load. Its clock-insertion figures equal the fifth route's. DRC, LVS
and the checks of the RTL and netlist were not run on it.

The flow read -0.109 ns where sign-off read -0.262 ns on nearly the same layout, and +0.115 ns
(with its 0.1 ns margin) after the repair where sign-off reads -0.239 ns. The worst path is a
ripple of eight fa_2 carries (0.83 to 1.16 ns each at ss) into a gated accumulator register, so a
few tens of picoseconds per cell, from the cells resized and timed on the placement estimate,
add up. Finding that gap comes before any further repair margin.
