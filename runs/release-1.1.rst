Release 1.1: new floorplan, a repair stage that recovers cleanly
===============================================================

Release 1.1 rests on this run, ``make signoff SIGNOFF_RECORD=--record ECO_THREADS=8`` at commit
1c4be2c, in a fresh clone of main whose build folder started empty. It rebuilt both revisions from
synthesis to GDS, ran the sign-off command on both, the project's own checks and the views.
It ran from 02:06 to 06:36, 4 h 30 min (release 1.0: 3 h 53 min), and ended with
``make signoff: every check passed``. The sign-off command's last lines::

   SIGNOFF PASS sqm_array-base: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   figures: ... power_mw=149.05 period_ns=12.218 setup_slack_ns=0.1874 hold_slack_ns=0.026955 ...
   SIGNOFF PASS sqm_array-eco: 29 passed; not applicable: lock, rebuilt, levels, faults, record
   figures: ... power_mw=152.47 period_ns=12.218 setup_slack_ns=0.18888 hold_slack_ns=0.027015 ... cells_added_or_resized=22

The project's own checks in the same run: ``make scan-shift`` (8 chains of 1,507 and 1,508 flops on
the base netlist, 1,507 to 1,510 on the eco netlist, every bit shifted through), ``make
four-state``, ``make clock-insertion`` on both layouts at every corner and mode, the floorplan
check on the routed base, ``check-frozen-grid`` (10 macros in place, 35,190 VPWR and 35,555 VGND
met4 shapes equal between the revisions), and the views of both revisions. Sign-off's rtl check
again judges one of 36,867 compare points (36,847 in the eco revision), u_epoch_unit.tree_carry[0],
on 20,000 random cycles.

``signoff run --release`` on the base database of this run, from a checkout of 1c4be2c in which
the lock is compared, then gave::

   SIGNOFF PASS sqm_array-base: 30 passed; not applicable: frozen, rebuilt, levels, faults

with the record check finding the figures within 2% of ``runs/signoff.csv``. The same run on the
eco database (``-D build=`` this run's build folder, from a checkout of 1c4be2c with the record of
04c9890) was stopped unfinished the first time. Run again to its end later, it gave::

   SIGNOFF PASS sqm_array-eco: 31 passed; not applicable: rebuilt, levels, faults

in 40 minutes at ``-j 5``, drc last.

Since release 1.0 (commit 1f15fa6) every macro sits 1.27 um lower, with its top edge on the
6.9 um gcell grid, and partial placement blockages cover the inner channels' west mouths. Every
detailed route fails its stage when the router ends with violations. A repair pass that the router
stops with DRT-1231 runs again from the database that it wrote before the route. The settle pass
judges slew in a session of its own, and ``late_read`` is in the sign-off's bench list. The RTL,
the constraints, the outline, the pins and the power grid are those of release 1.0.

Global route without overflow
-----------------------------

Release 1.0's first global route had 104 single-track overflows (6 on met1, 43 on met2, 42 on
met3, 13 on met4). The release record traced 39 of its 99 gcells over capacity to the macros' top
edges, which stood 1.27 um above a gcell line. The router takes all vertical capacity from a gcell
that a macro overlaps at all, so each pin wire there overflowed by one track. The floorplan now
puts each top edge on a gcell line (``snap_top`` in ``flow/floorplan.tcl``). A build of that change
alone from the floorplan through global route (release 1.0 record) left 65, every congested edge
at the west mouths of the channels between banks 0 and 1 and banks 1 and 2.

The placement showed why. In release 1.0's placed database the mouths (x = 1,676 to 1,796 um, the
I macros' west edge at 1,716 um) were filled to 52%, almost all with lane 0's per-bank
accumulators and shadow queues for banks 0 and 1 (8,090 of 9,316 um2 in the bank 0/1 mouth, 7,676
of 8,399 um2 in the bank 1/2 mouth), which the timing-driven placer pulls toward their banks. Every
wire into a bank row passes through its mouth, so the cells there took the tracks that those
wires need. ``flow/place.tcl`` now puts a soft blockage with a maximum density of 25% over each
inner channel's mouth, from 40 um west to 80 um east of the I macros' edge. The global placer
keeps a quarter of those sites; legalization and the repairs ignore the blockage. The mouths then
held 13 to 15% of their area, and the cells that left them went to both sides (east of the bank
0/1 mouth the channel rose from 39 to 43%).

.. list-table:: First global route
   :header-rows: 1

   * - Layer
     - release 1.0: usage, overflow
     - release 1.1: usage, overflow
   * - met1
     - 22.82%, 6
     - 23.64%, 0
   * - met2
     - 21.31%, 43
     - 19.94%, 0
   * - met3
     - 20.20%, 42
     - 19.40%, 0
   * - met4
     - 8.85%, 13
     - 8.21%, 0
   * - total wire length
     - 4,960,713 um
     - 4,865,790 um

The router's own lines in this run::

   met1            691432        163480           23.64%             0 /  0 /  0
   met2            880580        175572           19.94%             0 /  0 /  0
   met3            796564        154535           19.40%             0 /  0 /  0
   met4            505175         41481            8.21%             0 /  0 /  0
   Total          2873751        535068           18.62%             0 /  0 /  0
   pin access: 1884 access points on the macros, no macro pin without one

The pictures below (``make congestion-picture``) shade each gcell by its usage over its capacity on
met1 to met4 together, from white through yellow to red at capacity, grey under the macros, and
mark every gcell with a layer over capacity by a black square. Release 1.0's overflows lie along
the top edges of banks 0 and 1 and the results macro, and at the two mouths; release 1.1 has none.

.. image:: congestion-release-1.0.png
   :alt: Global-route usage of release 1.0, with overflows along the macros' top edges and at the
         west mouths of the channels between banks 0 and 1 and banks 1 and 2

.. image:: congestion-release-1.1.png
   :alt: Global-route usage of release 1.1, with no gcell over capacity

The global route stage also checks the macro pins' access in the new position: the router's pin
access summary must give every macro pin an access point (1,884 access points, none missing). The
check reads the router's summary for each kind of macro placement. Obstructions on met1 to met4
over the top and bottom 3 um of every macro did not change that summary, so it does not see
blockage by neighbours. ``make route-check-demo`` shows it failing on a summary with four pins
missing and on a log without the summary.

The repair stage after DRT-1231
-------------------------------

In release 1.0 the shift pass of the routed repair routed 2,043 nets (37 of its own and the func
pass's 2,006). The route stood at 1,867 violations after its second iteration and stopped in the
third::

   [ERROR DRT-1231] Pin u_epoch_unit/square_second$_DFF_PN0_/RESET_B does not have access point

The retry in the same session started at 40,403 violations, ended its 64 iterations at 1,867 (1,099
met1 shorts over the whole core), and each of the three antenna rounds after it ended at 1,867 as
well. Only the settle pass's route, which started from the written database, ended at 0.

The flop had not lost its access points. It stands where the first detailed route left it (x =
1,887.38 um, y = 573.92 um, MX), with the same neighbours, and the router's pin access on that
database gives its RESET_B three access points. The router takes a pin into a worker when the
pin's shape reaches into the worker's box, and stops with DRT-1231 when none of the pin's access
points lies inside that box. The workers' boxes lie on gcell lines. RESET_B's met1 shape runs from
x = 1,893.825 to 1,897.555 um and so crosses the line at x = 1,897.5 um (275 gcells of 6.9 um) by
0.055 um, while its access points lie at x = 1,893.97, 1,897.27 and 1,897.41 um. In the third
iteration a worker's box starts at that line, and the flop's reset net was ripped up there. The
second pin that stopped a route below, the A input of a full adder in the square tree, crosses the
line y = 545.1 um in the same way (its shape from y = 544.955 to 545.360 um, its access points at
545.19 um).

Such a pin stops a route only when its net is ripped up in a worker on the wrong side of the line,
which the flow cannot foresee, so it moves the cell at the cause once the router names it. Moving
every such pin off the lines before routing was not tried. Each route of a repair pass now starts by writing the database. A route that
stops on DRT-1231 ends the pass with exit code 3 and the pin in a file, and the recipe of
``mk/flow.mk`` runs the pass again from that database (``ROUTE_RESUME=1``). The run again moves
each listed cell by sites, or by a row, until the pin lies between two gcell lines, judged where
legalization leaves the cell, and routes again every net of that cell and of any cell that
legalization moved. The same session never routes twice after a stopped route. The recipe of
1c4be2c reruns a pass at most twice; main has allowed four since 8102218.

This recovery was tried on release 1.0's own ``repaired_func.odb``, running the shift pass with
the scripts of commit 1c4be2c and 8 threads. The pass reproduced the stop, and then:

.. list-table::
   :header-rows: 1

   * - Run
     - Route
     - Result
   * - shift pass
     - 12,520, then 1,867 violations
     - DRT-1231 on the flop's RESET_B in the third iteration, exit code 3
   * - first rerun
     - the flop moved 2.76 um west and one row down, 13 nets routed again; 12,657, then 1,871
     - DRT-1231 on ``u_epoch_unit/u_square_tree/_1961_/A``, exit code 3
   * - second rerun
     - the adder moved one row up, 11 nets routed again; 12,686, 1,850, 1,529, 143, 2, 0
     - no violations; three antenna rounds (107, 9 and 1 nets, 938 diodes) each routed to 0
       violations, and the pass wrote ``repaired_shift.odb``

In the release 1.1 run itself no route stopped. The func pass touched 1,977 nets and left them to
the shift pass, whose own repair touched 26 more. Its route and its three antenna rounds (91, 11
and 1 nets, 850, 155 and 44 diodes) each ended at 0 violations. The settle pass touched 263 nets, and its route,
its antenna round (2 nets, 46 diodes) and its slew round's route each ended at 0 as well.

Every detailed route of the flow and of the ECO script now goes through ``route_clean``
(``flow/route_check.tcl``), which reads the router's marker report and fails the stage when it
holds a violation or is missing. It fails on release 1.0's shift-pass report (1,867 markers), and
``make route-check-demo`` shows it failing on a report with one marker and on a missing report.

Timing, power and size against release 1.0
-------------------------------------------

Figures of sign-off (``runs/signoff.csv``), ``make clock-insertion`` and the flow's logs, for the
base revision of both releases. The eco revision's are in the next section.

.. list-table::
   :header-rows: 1

   * - Figure
     - release 1.0
     - release 1.1
   * - Setup slack, func at ss (sign-off)
     - +0.128 ns
     - +0.187 ns
   * - Hold slack, worst of every mode and corner
     - +0.047 ns (shift at ff)
     - +0.027 ns (shift at ff)
   * - Hold slack, func at ff
     - +0.058 ns
     - +0.060 ns
   * - Insertion at ss, min to max (skew)
     - 2.960 to 3.514 ns (0.555)
     - 2.859 to 3.500 ns (0.642)
   * - Insertion at tt
     - 1.642 to 1.951 ns (0.309)
     - 1.607 to 1.984 ns (0.376)
   * - Insertion at ff
     - 1.087 to 1.317 ns (0.230)
     - 1.066 to 1.319 ns (0.253)
   * - Clock slew at ss, worst pin of the tree
     - 0.633 ns
     - 0.656 ns
   * - Slew, capacitance, fanout (sign-off)
     - pass
     - pass
   * - Static IR drop, worse rail
     - 0.424% (7.63 mV)
     - 0.425% (7.66 mV)
   * - Power on the workload, tt
     - 149.74 mW
     - 149.05 mW
   * - Placed cells, utilization after routing
     - 57,613, 49.3%
     - 57,112, 49.3%
   * - Wire length after routing, vias
     - 3,796,493 um, 481,222
     - 3,744,470 um, 482,413
   * - First global route: wire length, overflow
     - 4,960,713 um, 104
     - 4,865,790 um, 0
   * - Run time, clean checkout to the end of ``make signoff``
     - 3 h 53 min
     - 4 h 30 min

Two figures got worse, both inside their limits. The clock tree is built by the same script on the
new placement. Its balancing aimed at a latest leaf output of 3.309 ns, where release 1.0 aimed at
3.408 ns, and the earliest sink is now a bank 1 sum register beside the trunk in the channel
between banks 0 and 1 (2.859 ns at ss), with the latest a bank 2 sum register (3.500 ns). The skew
at ss went from 0.555 to 0.642 ns against the 0.7 ns limit. The worst hold path moved to a port:
scan_in[5] into the first flop of chain 5, a register-port flop that the clock mux clocks at
1.204 ns at ff against the port budget's reference at 1.037 ns, with 0.027 ns left after the
50 ps uncertainty. The chains are stitched by location, and the new placement put that flop at
the head of chain 5. In release 1.0 the worst hold was also a port path in shift at ff
(reg_req into reg_ack, 0.047 ns).

The worst setup paths are the same kind as in release 1.0. At global route the stage's own report
had +0.219 ns (release 1.0: +0.066 ns) to lane 1's bank 0 accumulators, from a history register
through a buffer, the operand mux (0.79 ns), a half adder and seven full-adder carries of 0.95 to
1.13 ns each (7.2 ns in all at ss) and the upper bits' select. After routing, sign-off's worst path (+0.187 ns,
``timing_func_ss``) is release 1.0's kind as well: lane 0's ``minus_i[1]`` through 1.34 ns of
buffers and the operand mux (0.79 ns) into seven full-adder carries (7.0 ns) and the select, to
``sum_i[163]`` of lane 0's bank 0 accumulators. The settle pass's capture-clock step changed no
cell in this run, since its start already read +0.189 ns, above the 0.1 ns at which the step acts,
so the margin of release 1.1 comes from the placement and the tree, not from that step. In release
1.0 the step had taken lane 0's bank 2 accumulators from +0.013 to +0.158 ns.

A change of the accumulator was built and measured while this run went on, but is not in
release 1.1. It adds the low byte in two nibbles and forms the upper nibble for both carries, so
that no carry ripples past four bits. The bench passes on it (all twelve runs), and on the
synthesized netlists at ss, without wires, the worst path into the accumulators goes from +0.686 ns
to +3.855 ns. It costs 5,701 synthesized cells (45,188 to 50,889, 12.6%), since ABC builds each
nibble adder of 256 sums from small gates; writing the upper nibble's second sum as an increment
of the first gave 50,779. The margin from the design is therefore known, and left to the next
release, where its cost in area, power and the lanes' congestion can be judged through global
route.

The settle pass's slew rounds now read their slews from ``flow/eco_slew.tcl``, in a session of its
own on the database and extraction written for the round, and the last of three rounds only
judges, after the last route and antenna round. In this run the first round found 49 pins over its 0.70 ns
aim at ss (worst 0.910 ns) and buffered them along their routed wires; the second found none::

   slew round 0: 49 pins over 0.70 ns at slow, worst 0.910 ns
   slew round 1: 0 pins over 0.70 ns at slow, worst 0.000 ns

The eco revision
----------------

Release 1.0's eco revision drew 153.23 mW on the workload where the base drew 149.74 mW.
``scripts/power_by_unit.py`` on the two sign-off power tables of release 1.0 (each instance's
internal, switching and leakage power on the same workload) puts the whole 3.50 mW in the
instances: 115.23 against 111.74 mW, the SRAM macros' 80.67 mW being equal. The 23 cells that
the ECO adds or resizes draw 0.064 mW. The rest is activity of cells that both revisions share:

.. list-table:: Eco minus base, release 1.0 (mW)
   :header-rows: 1

   * - Cells
     - Internal
     - Switching
     - Total
   * - 883 ``wire`` buffers of the flow's long-wire repair
     - 0.403
     - 0.882
     - 1.286
   * - 1,876 ``place`` repair buffers
     - 0.160
     - 0.503
     - 0.662
   * - crossbar
     - 0.078
     - 0.175
     - 0.252
   * - clock tree
     - 0.057
     - 0.185
     - 0.241
   * - the four banks
     - 0.295
     - 0.380
     - 0.675
   * - register port, epoch unit, other buffers and the ECO's cells
     - 0.15
     - 0.23
     - 0.38

The largest single increases are the buffers on the banks' SRAM inputs (``wire18816`` and
``wire18815`` of bank 1's I macro, 0.012 mW each) and the crossbar's output buffers. Under
round-robin grants the lanes take turns on each bank from clock to clock, where the base grants
lane 0 until its queue is empty, so the crossbar's output bus and the banks' address and data
inputs change more often. The cost is the workload's activity under the new grant order, not
the ECO's cells or reroutes. In release 1.1 the pattern repeats: 152.47 against 149.05 mW, the SRAM macros
equal, the cells that only the eco revision has drawing 0.055 mW, and the long-wire and placement
repair buffers (+1.27 and +0.67 mW), the crossbar (+0.26 mW) and the four banks (+0.67 mW)
carrying most of the rest. The ECO itself added 20 cells, resized 2 and moved 1 by sign-off's
count (22 against the budget of 150), its equiv against the patched RTL passed, and its setup
slack is +0.189 ns and its hold +0.027 ns.

Placed cells
------------

``scripts/cell_split.tcl`` on the final layouts of both releases:

.. list-table::
   :header-rows: 1

   * - Cells
     - release 1.0
     - release 1.1
   * - synthesized logic
     - 40,665
     - 40,675
   * - repair buffers
     - 9,090
     - 8,990
   * - scan enable tree
     - 644
     - 641
   * - port buffers
     - 103
     - 103
   * - clock tree
     - 1,411
     - 1,328
   * - antenna diodes
     - 5,700
     - 5,375
   * - placed cells
     - 57,613
     - 57,112
   * - taps (not counted)
     - 57,171
     - 57,415

Both releases synthesize to the same netlist (45,178 cells by sign-off's count). The specification
explains why the design is larger than the planned 38,000 placed cells.

Open notes of release 1.0
-------------------------

``late_read`` is now in the sign-off's bench list. In this run it passed the bench on the RTL and
the gate-level simulation on the synthesized and final netlists of both revisions, from three
random starts and from all ones each (gatesim 22 of 22 items in each revision); on release 1.0's
netlists it had passed the same way before the run.

The eco design file that ``make eco-rtl`` writes names the patched RTL by absolute path inside the
build folder. ``signoff run signoff/sqm_array_eco.toml -D build=<this run's build> --only design``
from a checkout of 1c4be2c that has no build folder of its own passed, and its logs name the
patched files in that build folder (``<build>/eco/rtl/bank_arbiter.v`` and the others) by their
absolute paths.

What failed or went unchecked
-----------------------------

* The worst setup margin (+0.187 ns) still rests on the accumulators' full-adder ripple. The
  measured nibble carry-select above is not in this release.
* Every antenna round of the repair passes routes again from about 12,000 violations and took 15
  to 25 minutes here, most of the repair stage's time.
* The ECO script's routes fail on violations, as the flow's do, but have no rerun after DRT-1231:
  a stop there ends the eco layout.
* The macro access check reads the router's summary for each kind of macro placement, which does
  not see blockage by neighbours (see above).
* Sign-off's rtl check judges one compare point (u_epoch_unit.tree_carry[0]) on 20,000 random
  cycles rather than by proof, as in release 1.0.
* Of the three surviving mutants of release 1.0, two got assertions after this run (commit
  58e5ccb); the epoch unit's has not been seen to fail on a bad input, and lane 0's
  ``chain_free`` mutant stays open (``doc/verification.rst``).
* The floorplan's power grid logs 73 places where pdngen inserted no via between met4 and met5
  (PDN-0110), against 29 in release 1.0: 42 on the met5 strap at y = 50.9 um and 31 on the one at
  y = 1,588.7 um (release 1.0: 7, 20 and 2 at y = 50.9, 473.1 and 895.4 um). Sign-off's grid
  check and the static drop (0.43%) pass; why these crossings got no via was not examined.
