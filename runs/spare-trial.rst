Run spare-trial: spare cells in the base and the metal-only eco revision
========================================================================

Commit bda161d, built stage by stage with ``make detail-route`` and the later targets in the
working build folder (not a clean checkout), 8 threads. The commit adds spare cells to the base
(``flow/spares.tcl``), the metal-only eco revision on them (``flow/eco.tcl``,
``flow/eco_route.tcl``), the power grid with the 73 missing met4 to met5 vias, the lane's
chain-free assertion and the per-pin macro access check. The RTL, the constraints and the outline
are release 1.1's apart from that one assertion.

Spares
------

``flow/spares.tcl`` ran after global placement and before the chains were stitched::

    spares: arbiter group of bank 0 at 1506.7 615.5 um
    spares: arbiter group of bank 1 at 1551.1 646.1 um
    spares: arbiter group of bank 2 at 1541.7 710.8 um
    spares: arbiter group of bank 3 at 1429.4 1431.5 um
    spares: 555 cells in 31 groups
    Stitched 8 chains of 1515, 1516, 1515, 1516, 1516, 1515, 1516, 1516 flops

Four earlier starts were stopped before global route. The first had the arbiter group of a
first mapping of the whole arbiter, which the review replaced (rows 16 and 17). The second left
the spare flops' CLK open, since the script connected only pins of signal type and CLK is of
clock type, and a trial of the ECO edit on its clock tree found the pointer flop on no leaf. The
third skipped the spares in ``global_connect``, which leaves out dont_touch cells (ODB-0383), so
they had no supply. The script now connects supplies before it sets dont_touch. The fourth was
stopped to take in the power grid change and the assertion.

Power grid
----------

PDN-0110 (no via at a met4 and met5 crossing) went from 73 in release 1.1 to 0 in this run's
floorplan. The 73 met4 straps ended 0.1 um (42, south of bank 0) and 0.6 um (31, north of bank 2)
inside a met5 strap, too short for a via4 with its enclosure (1.42 um). The SRAM grid's halo of
2 um at the top and bottom edges had kept them short since the macros moved onto the gcell grid.
The halo is now 0.5 um there, and each SRAM met4 signal pin keeps a 2 um keep-out while pdngen
runs, so the straps in line with pins end as before (2.78 um from the nearest pin). The 73 straps
now end with 2 and 5 vias instead of 1 and 4, and met4 to met5 vias went from 12,245 to 12,318.

Global route
------------

The first global route overflowed, by 80 (met3 65, met1 9, met4 6), where release 1.1 had none::

    met1            691337        164710           23.82%             1 /  0 /  9
    met3            796564        164987           20.71%             2 /  0 / 65
    met4            505175         44623            8.83%             0 /  1 /  6
    Total          2873656        565783           19.69%             3 /  1 / 80

Every overflowed gcell but four lies in x = 1,000 to 1,200 um, y = 400 to 900 um, the west
mouth of the channel between the results and state macros, which every wire from the lanes to
the crossbar and banks crosses. One reserve group stood in that mouth (at 1,123, 636 um). A
trial with reserve groups kept out of any channel between two macros (29 groups, 521 cells)
still overflowed by 65 in the same place, so that group is not the main cause.

A third trial, on the same netlist and power grid with no spares at all, overflowed by 140 in
its first global route (met3 69, met4 47, met1 14, met2 10), in the same mouth. The spares do not
cause the overflow. A fourth, with no spares and release 1.1's power grid, gave the same global
route to the last figure (140), so the new met4 strap ends do not cause it either. What is left
is the netlist: synthesis of this commit gives 45,109 cells against release 1.1's 45,188, since
the assertions changed ABC's choices in the lanes, and the placement that follows fills the
channel mouth differently. Release 1.1's global route had no overflow there with no blockage
over that mouth, so its margin was small. A soft blockage at 25% over that mouth (200 um wide,
as the inner channels of the bank array have) made it worse: 227 overflows, now in the channel
between bank rows 1 and 2 (x = 1,700 to 2,400 um, y = 1,000 to 1,200 um). That trial is not
kept.

.. list-table:: First global route overflow
   :header-rows: 1

   * - Build
     - Spare cells
     - met1
     - met2
     - met3
     - met4
     - Total
   * - release 1.1 (1c4be2c)
     - none
     - 0
     - 0
     - 0
     - 0
     - 0
   * - spare-trial (bda161d)
     - 555 in 31 groups
     - 9
     - 0
     - 65
     - 6
     - 80
   * - bda161d, reserve groups kept out of channels
     - 521 in 29 groups
     - 9
     - 1
     - 52
     - 3
     - 65
   * - bda161d, no spares
     - none
     - 14
     - 10
     - 69
     - 47
     - 140
   * - bda161d, no spares, release 1.1's power grid
     - none
     - 14
     - 10
     - 69
     - 47
     - 140
   * - bda161d, blockage over the mouth
     - 555 in 31 groups
     - 56
     - 6
     - 120
     - 45
     - 227

The global-route stage's repair took the slow corner from -1.410 ns to -0.352 ns against its
0.3 ns margin in its first round and to -0.023 ns in its second (release 1.1: +0.011 and
+0.219), in lane 0's accumulators. Its repair of setup ran about twice as long as in release 1.1,
since every incremental route went round the overflow. The detailed route started at 10:03.

Run time
--------

Release 1.1's ``make signoff`` took 4 h 30 min. Its stages, from the file times and the
router's own lines in its build folder:

.. list-table:: Wall time of run ``release-1.1`` (8 threads in the flow, ECO at 8)
   :header-rows: 1

   * - Stage
     - Minutes
     - Where the time went
   * - Synthesis, floorplan
     - 1.2
     -
   * - Placement
     - 13.1
     - global placement, scan, repair at both corners
   * - Clock tree
     - 2.0
     -
   * - Global route
     - 13.4
     - two rounds of repair on the routed estimate
   * - Detailed route
     - 59.7
     - route 22.4; one antenna round (884 nets, 4,280 diodes) 30.6
   * - Repair, func
     - 2.2
     - with the extraction of the routed layout
   * - Repair, shift
     - 80.5
     - route of the changed nets 15.9; antenna rounds of 850, 155 and 44 diodes (91, 11 and
       1 nets) 38.3, 9.2 and 2.2
   * - Repair, settle
     - 24.6
     - route 4.9; antenna round (46 diodes) 3.3; slew round 1.9; with its extraction
   * - Final views, extraction, GDS
     - 3.2
     -
   * - Eco synthesis and layout
     - 30.8
     - the placement ECO, its slew and antenna rounds
   * - Sign-off of the base, own checks
     - 38
     - beside the eco layout
   * - Sign-off of the eco revision, views
     - 39
     - drc and mutants last
   * - Total
     - 270
     -

The detailed routes after each antenna round start again from 12,000 violations or so. The
router's first pass counted 11,920, 2,680 and 419 violations after rounds of 850, 155 and 44
diodes, 10 to 17 for each diode. A round of ``repair_antennas -ratio_margin 30`` on release
1.1's routed database (60 nets over the rule) moved no existing cell and inserted 711 diodes,
12 for each net, and the legalizer placed 216 of them. So the violations come from the diodes
themselves: each lands in a free site between cells under routed met1 and takes its access
through wires already there, which the router must rip up and reroute. The repair was not
changed in this run; fewer diodes per net (a smaller margin, or diodes at the global route of
the changed nets) are the next things to try, and the goal of 3 h 30 min for ``make signoff``
stays open.

Detailed route
--------------

The detailed route ran from 10:03 to 11:11 (68 minutes, 59.7 in release 1.1) and ended at 0
violations. Its first route left 866 nets over the antenna rule, which took 4,031 diodes, and
the route after them went through 22 iterations before it reached 0 (13 in release 1.1). The
placed cells of the routed base, by ``scripts/cell_split.tcl``::

    synthesized logic          40595
    repair buffers              9239
    antenna diodes              4031
    clock tree                  1509
    scan enable tree             661
    spare cells                  555
    port buffers                 105
    placed cells               56695

The clock tree has 181 cells more than release 1.1's (1,328), part of it for the spare flops,
which the tree builder took as ungated sinks. How many serve only spares was not counted.

ECO edit on the routed base
---------------------------

The ECO ran on the routed base before its repair (``routed.odb`` and its extraction), as a trial
of the edit and the route of a metal-only change::

    eco: grant[1] = r1 & ~grant[0] proved for every pointer value
    eco: patched arbiter maps to 4 cells: inv_2 a21boi_2 mux2_2 dfrtp_1
    bank 0: r0 from dump_valid\[0\], grant0 drives 3 pins, grant1 3 pins
    bank 1: r0 from dump_valid\[1\], grant0 drives 4 pins, grant1 5 pins
    bank 2: r0 from dump_valid\[2\], grant0 drives 9 pins, grant1 2 pins
    bank 3: r0 from dump_valid\[3\], grant0 drives 3 pins, grant1 4 pins
    paths through the changed cells: setup -0.005 ns at slow, hold 0.261 ns at fast

Each bank's four cells came from its own group, 4.1 to 18.2 um from the arbiter gate. The script
stopped on the setup figure. Its worst path starts at lane 0's bank 3 queue flop, an sdfrtp_1
whose Q drives seven loads and 0.19 pF with 2.49 ns of slew at ss in this unrepaired base, and
runs through the new a21boi_2 and the base's nor2b_4 into a dump-wait counter of the crossbar.
The base's repair passes size such drivers, so the figure says little about the repaired base,
but it shows where the change is weakest: the ECO cannot resize the queue flop as release 1.1's
ECO did, and a spare buffer in front of the new gates is the remedy it has. A copy of the script
that reports the path and goes on was used for the rest of the trial (4 threads, beside the
base's repair at 8)::

    detailed route: no violations left (.../eco_drc.rpt)
    antenna round 0: 1 nets break the rule where the base did not
    antenna: spare_arbiter2_diode_2_1 on u_crossbar/gen_bank\[2\].u_arbiter/grant\[0\] for u_crossbar/place17766/A
    antenna round 1: 0 nets break the rule where the base did not
    eco slew: 27 pins of changed nets over 0.75 ns at slow

The route of the 37 changed nets took 63 minutes, most of it in single-threaded iterations over
the last 86 to 2 violations (its first iteration counted 1,113), and ended at 0 without a
DRT-1231 stop. A spare diode mended the one new antenna violation, and its route took 4 minutes.
The slew check then stopped the script:

.. list-table:: Changed nets over 0.75 ns at ss
   :header-rows: 1

   * - Net
     - Driver
     - Slew (ns)
     - Pins
   * - bank 2's grant[0]
     - spare a21boi_2
     - 4.21
     - 10, lane 0's bank 2 queue among them
   * - bank 3's r0
     - lane 0's queue flop (sdfrtp_1)
     - 3.47
     - 8
   * - bank 2's r0
     - lane 0's queue flop
     - 0.90 to 0.91
     - 9

In the base, grant[0]'s loads hung on r0's buffer tree. Split off, they now hang on one spare
gate of drive 2, which drives the wire back to lane 0's queue. The arbiter groups hold two buf_8
each for such a net, and ``flow/eco.tcl`` now puts one in after the edit: a changed net over
0.5 ns at ss on the placement estimate gets the nearest free spare buf_8 within 100 um of its
driver, which then drives all its loads. Run again on the same routed base, up to the route::

    slew: u_crossbar/gen_bank\[2\].u_arbiter/grant\[0\] 2.61 ns on the estimate, spare spare_arbiter2_buf_8_1 drives its 8 loads
    slew: dump_valid\[3\] 2.49 ns on the estimate, spare spare_arbiter3_buf_8_1 drives its 7 loads
    slew: dump_valid\[2\] 0.72 ns, eco: no free spare sky130_fd_sc_hd__buf_8 within 100 um of 1580.1 1292.0 um
    slew: dump_valid\[5\] 0.61 ns on the estimate, spare spare_arbiter2_buf_8_0 drives its 8 loads
    slew: u_crossbar/gen_bank\[1\].u_arbiter/grant\[0\] 0.54 ns on the estimate, spare spare_arbiter1_buf_8_1 drives its 3 loads
    slew: net17806 0.51 ns on the estimate, spare spare_arbiter1_buf_8_0 drives its 12 loads
    paths through the changed cells: setup 1.673 ns at slow, hold 0.115 ns at fast

Setup through the changed cells went from -0.005 to +1.673 ns. The edit now takes 21 spares and
changes 42 nets. A run of the whole script with this step was stopped at the end of the session
after 30 minutes in its route, so the route and the checks after it have not been run with it,
and bank
2's r0 (0.72 ns on the estimate, 0.91 ns routed) has no spare buf_8 within 100 um of its
driver. The masks that differ, the frozen check and the ECO budget were not reached.


Repair
------

The base's repair passes ran beside the ECO and the global-route trials and were stopped
unfinished at the end of the session. The func pass touched 2,377 nets (1,977 in release 1.1) and left their
route to the shift pass. The shift pass routed them in 34 minutes (15.9 in release 1.1, with
the machine shared three ways here), left 123 nets over the antenna rule, and its first antenna
round inserted 918 diodes (850 in release 1.1). So the base with spares has neither a repaired
layout nor sign-off figures, and its setup, hold (release 1.1: +0.027 ns), clock insertion,
slew, IR drop and power are not measured.

Not run or not finished in this trial: the base's repair, final views and sign-off; the ECO on a
repaired base; the eco revision's frozen check, routed equivalence, budget, scan shift and clock
insertion; ``make mask-diff`` and ``make spare-report`` on a pair of final layouts; the count of
clock cells that serve only spare flops (review row 23); a DRT-1231 stop in the ECO route
(review row 18).
