Ninth route: useful skew and routed-wire slew buffers in the settle pass
========================================================================

The ninth route is the eighth route's flow with two additions to the last pass of the routed
repair, both taken from the eighth route's sign-off. Every stage before the repair is unchanged,
and the stage keys found them equal. It was built by make in a clean clone of main whose build
folder started empty: ``make detail-route`` at commit 49a6fcf, then ``make signoff
SIGNOFF_RECORD=--record ECO_THREADS=8`` at commit fde53b3 in the same clone, which found the stages
up to the routed database up to date by their keys and built the rest. A first ``make signoff`` at
afda622 was stopped in the repair stage's shift pass, once a trial of the settle pass (below) had
left one antenna violation, and the stage ran again from its start at fde53b3.

Causes and fixes
----------------

Setup. The eighth route's worst path, lane 0's history[18] into its bank 2 accumulators, ended at
+0.003 ns at sign-off, and the routed repair's sizing found no move on it. Its launch clock runs
through the lane branch's delay cells (clkdelay_13 and clkdelay_14, 0.99 ns) and reaches the
history register at 3.364 ns (ss, late), while the accumulators are captured at 2.867 ns (early)
behind clkdelay_185, a clkdlybuf4s18_2 in front of their clock gate. The tree spreads from 2.960 to
3.515 ns at ss, so the accumulators can be clocked later without touching insertion or skew. The
settle pass now steps the last delay cell on the capture path of each setup miss within 0.1 ns up
to the next larger one, and keeps the step only if the end's slack rises, the design's worst setup
and hold (scan paths timed) do not fall, and no sink below the cell comes after the latest sink of
the tree. On the eighth route's final database this read::

   skew: clkdelay_185 sky130_fd_sc_hd__clkdlybuf4s18_2 to sky130_fd_sc_hd__clkdlybuf4s25_2 for gen_lane[0].u_lane/gen_bank[2].u_accumulators/sum_i[66]$_DFF_P_/D: slack 0.003 to 0.148, worst setup 0.003 to 0.131, hold 0.060 to 0.060, latest sink 3.330 of 3.515 ns, kept

Slew. The eighth route's two slew pins are one net, net18666, from a buf_16 at the north-west
corner of bank 2's I macro to two mux4 inputs in the read channel below it. The crossbar channel
west of the macro was full, and the router took the net 1,937 um round the macro's east end (1,235
um of it on met1) for 720 um between its pins: 0.36 pF, and 1.155 ns at ss. The flow's own
extraction showed the same figure, but the settle pass's repair_design could not mend it, since it
rebuffers along a Steiner tree that crosses the macro. The settle pass now extracts its own route,
and every net over 0.70 ns gets a buf_8 halfway along its routed wire, found by walking the
wire's segments from the driver, ahead of the loads beyond that point; those nets are routed again,
with an antenna round if needed, and the pass repeats once. On the eighth route's final database
five nets were over 0.70 ns, and net18666's buffer went to (2450.7, 1442.6), 969 um along its wire.

A first try of the slew round on the eighth route's database stopped with a Tcl error: the router
joins two wires of a net through a pin's own shapes, a diode's most often, so the wire's segments
alone did not connect the driver to every load. Points on one pin are now joined too. A second try
left one net over the antenna rule, because the round's reroute had one antenna repair where the
main route has three; it now has the same three. Both tries ran the settle pass alone on the
eighth route's database, with four threads, and the stage was then rebuilt by make.

Two global routes of the placed design with the gcell grid moved by 1.0 and -0.7 um, to take the
overflow off the macros' top edges, gave 106 overflows each (67 on met3) against 104, and were not
followed up.

Results
-------

The settle pass read, on the routed layout's own extraction::

   skew: clkdelay_185 sky130_fd_sc_hd__clkdlybuf4s18_2 to sky130_fd_sc_hd__clkdlybuf4s25_2 for gen_lane[0].u_lane/gen_bank[2].u_accumulators/sum_i[66]$_DFF_P_/D: slack 0.013 to 0.158, worst setup 0.013 to 0.146, hold 0.061 to 0.061, latest sink 3.330 of 3.515 ns, kept
   slew round 0: 38 pins over 0.70 ns at slow
   slew: net18666 buffered at (2450.7, 1442.6), 969 of 1937 um along its wire, ahead of 2 loads
   slew round 1: 0 pins over 0.70 ns at slow

Five nets took a buffer each in the slew round (net18666, net17310, net12381,
u_state_memory/net18820 and u_state_memory/net14129), and the antenna rounds after it added 3 and
2 diodes and ended with no violation.
The flow's timing of the final layout on its extraction read +0.128 ns of setup and +0.058 ns of
hold, with no slew, load or fanout miss.

``make signoff`` signed off the base while the eco layout was built::

   SIGNOFF PASS sqm_array-base: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   figures: ... power_mw=149.74 period_ns=12.218 setup_slack_ns=0.12764 hold_slack_ns=0.046687 ...

The lock is not applicable in the clone, which has no lock to compare; ``signoff run --release``
from the project's own checkout compared it (below). ``make clock-insertion`` on the final layout
passes at every corner in both modes::

   ss_100C_1v60  func     3.514    2.960  0.555  12083/12083  0.633/0.750  PASS
   ss_100C_1v60  shift    3.514    2.960  0.555  12083/12083  0.633/0.750  PASS
   tt_025C_1v80  func     1.951    1.642  0.309  12083/12083  0.378/0.750  PASS
   ff_n40C_1v95  func     1.317    1.087  0.230  12083/12083  0.269/0.750  PASS

``make scan-shift`` (eight chains of 1,507 to 1,508 flops, every bit right), ``make four-state`` and
the floorplan check on the routed database passed.

The eco revision, made by ``flow/eco.tcl`` on this base with eight threads::

   SIGNOFF FAIL sqm_array-eco (not signed off): 28 passed; failed: electrical; not applicable: lock, rebuilt, levels, faults, record
   fail slew/func/ss_100C_1v60: 9 pins over; worst gen_lane[0].u_lane/gen_bank[2].u_queue/_1041_/A1 0.848 ns (at most 0.75), gen_lane[0].u_lane/gen_bank[2].u_queue/_1062_/A1 0.8479 ns (at most 0.75)

Setup (+0.126 ns) and hold (+0.047 ns) now pass in the eco revision too, so the margin that the
base gained covers the ECO's reroutes. The nine slew pins are one net, bank 2's r0
(u_crossbar/gen_bank[2].u_arbiter/net16628): a buf_4 that drives the lane 0 queue 440 um away,
and to which the ECO adds its grant and next-pointer gates and three antenna diodes (0.19 pF). The
ECO script's last check printed ``eco slew: 0 ECO nets over 0.75 ns at slow``, yet its own final
extraction (``eco_route_slow.spef``), read in a fresh session on the eco database, gives the same
0.848 ns as sign-off. The script's timer most likely kept the placement estimate for the nets that
it had changed after reading the SPEF; we have not confirmed this. The fix is to judge the ECO's
slew in a session of its own, as the flow's final timing does, and to buffer such a net along its
routed wire as the base's settle pass now does. Equivalence with the patched RTL, the frozen items,
the budget (20 added, 2 resized and 2 moved by sign-off's count, 22 against 150), DRC, LVS and IR
(0.43%, 7.8 mV) pass, as do ``make scan-shift`` on the eco netlist (chains of 1,507 to 1,511
flops), ``make clock-insertion`` on the eco layout (ss 2.960 to 3.515 ns, 0.555 ns of skew, 12,087
sinks) and ``check-frozen-grid`` (10 macros in place, 34,981 VPWR and 35,546 VGND met4 shapes
equal). The views of both revisions were written, and ``make signoff`` ended with ``make signoff:
failed: eco-sign-off``, every own check and view target having passed.


Eco revision again
------------------

The ECO script now reads slew in a session of its own (``flow/eco_slew.tcl``), on the database and
extraction that it has just written, and a net still over the limit after the diodes gets a buffer
halfway along its routed wire, as in the base's settle pass. At commit c83230d the same clone ran
``make eco-layout eco-gds ECO_THREADS=8``, which rebuilt only the eco layout (the base's stages and
the eco netlist were up to date), then the eco sign-off with ``--record``, ``check-frozen-grid``,
``make scan-shift`` on the eco netlist, ``make clock-insertion`` on the eco layout and ``make
views-eco``. The first slew round after the edit now sees what the old check had missed::

   slew: u_crossbar/gen_bank\[2\].u_arbiter/net16628 1.450 ns at gen_lane[0].u_lane/gen_bank[2].u_queue/_1041_/A1
   slew: dump_valid\[1\] 1.340 ns at gen_lane[0].u_lane/gen_bank[1].u_queue/_1041_/A1
   edit slew round 0: 2 buffers, 4 nets routed again
   edit slew round 1: 0 ECO nets over 0.75 ns at slow
   eco slew round 0: 0 ECO nets over 0.75 ns at slow

The script counts 27 cells added (19 for the edit, 2 slew buffers, 6 antenna diodes), 2 resized
and 2 moved.

The eco sign-off of this rebuild::

   FAIL  electrical   19 of 20 items passed, 604 s
           fail pending/*: nothing fails under the pending row sqm_array_eco:electrical: remove the row
   SIGNOFF FAIL sqm_array-eco (not signed off): 28 passed; failed: electrical; not applicable: lock, rebuilt, levels, faults, record
   figures: ... power_mw=153.23 period_ns=12.218 setup_slack_ns=0.12729 hold_slack_ns=0.04685 ... cells_added_or_resized=23

Every slew pin now passes, and the check fails only on the pending row for the old slew miss,
which the clone's commit still held. Setup is +0.127 ns, hold +0.047 ns, the budget 21 added,
2 resized and 2 moved (23 against 150), IR 0.43% (7.8 mV) and power 153.2 mW. ``check-frozen-grid``,
``make scan-shift`` on the eco netlist (chains of 1,507 to 1,511 flops), ``make clock-insertion``
on the eco layout (ss 2.960 to 3.516 ns, 0.556 ns of skew, 12,087 sinks, PASS at every corner in
both modes) and ``make views-eco`` passed.

``signoff run --release`` ran from the project's own checkout, where the lock is compared, on the
base database of ``make signoff`` at fde53b3 and on this eco database, with the eco pending row
removed::

   SIGNOFF PASS sqm_array-base: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF FAIL sqm_array-eco (not signed off): 30 passed; failed: record; not applicable: rebuilt, levels, faults
           fail cells_added_or_resized: 23, recorded as 22 (within 0.44)

The eco release run failed only because ``runs/signoff.csv`` still held the first eco run's budget
figure (22); the rebuild's recorded figures (23) are now in it. The eco revision has therefore
passed every check of its own, but in two runs that each failed on a stale bookkeeping row, and no
single run has given it SIGNOFF PASS. The next step is ``signoff run --release`` on the eco
revision again, and a whole ``make signoff`` from a clean checkout of the current commit.

Not done in this run: global-route overflow (104, review row 8).

.. list-table::
   :header-rows: 1

   * - Item
     - Eighth route
     - Ninth route
   * - Setup at ss, hold (sign-off)
     - +0.003, +0.046 ns
     - +0.128, +0.047 ns
   * - Slew pins over 0.75 ns
     - 2 at ss (1.155 ns) and tt (0.792 ns), one net
     - 0
   * - Clock at ss, func and shift
     - 2.960 to 3.515 ns, skew 0.555 ns
     - 2.960 to 3.514 ns, skew 0.555 ns
   * - Placed cells
     - 57,600
     - 57,613
   * - First global route overflow
     - 104
     - 104 (same stages)
   * - IR drop, power
     - 0.42%, 149.7 mW
     - 0.42% (7.6 mV), 149.7 mW
   * - Eco revision
     - setup -0.006 ns; the base's 2 slew pins
     - setup +0.126 ns; 9 slew pins on one ECO net (0.848 ns)
