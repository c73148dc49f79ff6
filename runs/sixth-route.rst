Sixth route: closure of the base revision
=========================================

The sixth route is the closing run of the base revision. It was built stage by stage by the make
targets of a clean checkout of main, with ``build/`` a fresh link under ``/var/cache``, and the same
checkout then ran ``make signoff SIGNOFF_RECORD=--record``, which found every stage up to date and
went on to the views, the eco revision and the sign-off of both. The stages ran one make target at
a time as the commits that changed them landed; each stage is keyed by the content of its inputs,
so the sign-off run, made at commit 850ae8d, found every stage's inputs as that commit holds
them. Each change below answers a miss
of the fifth route (``runs/fifth-route.rst``).

Where the flow's timing parted from sign-off's
----------------------------------------------

On fifth-route-b the routed repair ended at +0.115 ns while sign-off read -0.239 ns. We timed the
final layout of that run in the flow's own session (both corners loaded, ``constraints/func.sdc``,
the flow's extraction of the final layout) and got -0.246 ns on the same path. A session of the slow
corner alone, on an extraction with the kit's via resistances added, read -0.239 ns, exactly
sign-off's figure. Stage by stage the worst path of the flow's session agrees with sign-off's to
within 5 ps::

   stage                         flow (ns)   sign-off (ns)
   history[21]/Q                   1.176       1.1764
   place15987/X (buf_16)           0.370       0.3694
   _2370_/X (mux2_4, select)       0.906       0.9078
   _2865_/COUT (fa_2)              0.849       0.8490
   _2859_/COUT (fa_2)              1.162       1.1616
   slack                          -0.246      -0.239

So neither the timer nor the extraction made the gap. The routed repair timed every net it changed
on the placement estimate, and the shift pass and its detailed route changed the layout after
that. The repair now has a third pass (``REPAIR_MODE=settle``) that times func on parasitics
extracted after the shift pass's route and repairs slew, load, setup and hold again, and the final
stage times the final layout on its own extraction (``final_timing.log``), which is the flow's last
figure. The extraction sets the kit's per-cut resistances (mcon 9.3, via 4.5, via2 and via3 3.41,
via4 0.38 ohms), since the technology LEF gives the cuts none.

Lane accumulators
-----------------

The worst path of the fifth route was lane history into a lag accumulator: a select of the
operand, eight full-adder carries of 0.83 to 1.16 ns at ss, and then the increment of the upper
six bits, another 1.85 ns of half adders after the last carry. The accumulator now adds only its
low byte, and the byte's carry selects the upper bits or their increment, which is formed beside
the adder. Synthesis folded the select back into an add of the carry until the increment wires
were kept. On the module alone at ss the path went from 0.684 to 1.703 ns of slack, and a
sequential equivalence run (Yosys ``equiv_induct``) proved the new module equal to the old one.
The change adds 2,749 cells to synthesis (45,188 against 42,439). ABC builds its own select from
the upper bits and leaves the kept wires' gates unread, so the detailed-route stage now removes
cells that drive nothing (2,117 here) before routing.

The outline stays at the size fixed at RTL freeze, which the locked limits now hold (die area at
most 7,166,000 um2). The new netlist starts at 45.3%.

Clock tree
----------

Branch wires longer than 1.5 mm get a repeater halfway (two in this run), the trunk ends at the
easternmost branch column, and a fourth balance level delays the leaves under each gate. The
balance window is 0.2 ns (0.3 before).

One attempt was taken back. The tree stage prints the estimated latency twice for each corner,
once nominal and once with the OCV derates. Read as before and after the stage's repair, the two
blocks (0.54 and 0.72 ns of skew at ss) suggested that the repair had moved the sinks, and a
second balance after the repair was tried. It delayed lane 1's history flops and took setup from
-0.003 to -0.187 ns, so it was taken out again.

Read-data registers and the grid feed
-------------------------------------

Each bank's read-data register and the cells between it and the SRAM's dout1 pin are placed at the
macro's read edge before global placement and held there through it. After placement every dout1
load lies 12 to 21 um from its pin (mean per macro), where bank 1's lay 430 um away in the fifth
route.

The met5 straps now run to the die's west and east edges, and sign-off's static IR drop is fed
only at their ends (318 points), where a top level can join them, in place of every met5 shape.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Cells
     - WNS (ns)
     - Hold (ns)
     - Other
   * - Synthesis
     - 45,188
     -
     -
     - 533,723 um2 of cells, start utilization 45.3%
   * - Placement
     - 50,498
     - -0.069
     - +0.116
     - utilization 48.3%; read-edge cells 12 to 21 um from their dout1 pins
   * - Tree, after repair
     - 52,261
     - -0.003
     - +0.099
     - insertion 2.75 to 3.29 ns at ss nominal, 2.64 to 3.36 ns with the derates (0.54 and 0.72 ns of
       skew), two repeaters, 37 delay cells on gated leaves
   * - Global route, both repairs
     - 53,625
     - +0.165
     - -0.005
     - 0.3 ns setup margin; 76 single-track overflows at the first route (64 on met4 along the
       macros' top edges), no congestion report from the incremental routes after the repairs;
       utilization 49.2%
   * - Detailed route and one antenna round
     -
     -
     -
     - 2,117 unread cells removed first; 0 router violations; 843 nets took 5,112 diodes, 97 nets
       left
   * - Routed repair, func (extracted)
     -
     - +0.255 before
     - -0.007 before
     - 45 slew pins repaired, 22 hold buffers, 181 nets routed again
   * - Routed repair, shift
     -
     -
     -
     - 4 hold buffers; antenna rounds took 96 and 17 nets (949 and 230 diodes), 7 left
   * - Routed repair, settle (extracted again)
     -
     - +0.239 before
     - +0.047 before
     - 36 slew pins repaired, 4 hold buffers; antenna rounds took 10 and 2 nets, 1 left
   * - Final, on its own extraction (``final_timing.log``)
     -
     - +0.248
     - +0.049
     - 88 pins over 0.75 ns of slew at ss (worst 0.89 ns, nets with many diodes); 1 antenna net
       (bank 1's din0[5])

The flow's setup slack is now positive at every stage after the tree, and the worst path at the
end is bank 0's read data into the epoch unit's squarer (+0.248 ns), not a lane accumulator.

Slew after the last antenna round
---------------------------------

Every repair pass ends with its antenna rounds, and the diodes of the last round load nets that
the pass's slew repair had already judged. The settle pass's rounds left 88 pins over 0.75 ns,
most on nets with ten or more diodes, and one net, bank 1's din0[5], that four rounds of diodes
did not protect. Its driver stands on the far side of the macro: banks 1 and 2 have their read
edges on the channel between them, so their read-data registers, and with them the adders, now
sit there, and the write data runs 400 to 800 um round the macro to din0 (137 such pins on the
two banks).

A finish stage after the routed repair was tried three times on the repaired layout's own
extraction:

.. list-table::
   :header-rows: 1

   * - Attempt
     - Result
   * - Slew repair (30 pins, 2 buffers), a buffer beside din0[5], route, one antenna round
     - bank 1's din0[8] then broke the rule instead; slew not measured, the run was stopped
   * - Slew repair, then a buffer beside each of the 175 macro inputs driven from more than
       300 um, route, one antenna round
     - the buffers' long inputs took diodes: 1.15 ns of slew on a buffer input, setup -0.050 ns,
       4 antenna nets
   * - The 175 buffers first, then slew repair with nets cut at 600 um (636 buffers on 698 nets)
     - the incremental global route of the 2,170 touched nets had not ended after 26 minutes and
       was stopped

The stage was taken out again, and the final views come from the routed repair.

Whole sign-off of both revisions
--------------------------------

``make signoff SIGNOFF_RECORD=--record ECO_THREADS=12`` in the clean checkout (the ECO's thread
count was raised from its default of 4 for time, so its layout repeats exactly only at 12). Its
first try stopped in the ECO, whose placement check failed on the same tie-cell padding as the
routed repair; ``flow/eco.tcl`` got the same change and the target was run again. Its views of
the eco revision then failed for want of the ECO's parasitics, which ``make signoff`` did not yet
build (fixed in the Makefile since); ``make eco-layout views-eco`` and the ECO's clock-insertion
were run after it by hand. The sign-off runs' verdicts::

   SIGNOFF FAIL sqm_array-base (not signed off): 25 passed; failed: antenna, slack; open: electrical
   SIGNOFF FAIL sqm_array-eco (not signed off): 26 passed; failed: antenna, slack; open: electrical

Slack fails only on its pending rows, which are removed since: setup and hold pass in func and
shift at every corner in both revisions.

.. list-table::
   :header-rows: 1

   * - Check
     - Fifth route
     - Sixth route, base
     - Sixth route, eco
   * - slack
     - setup -0.262 ns (5 endpoints)
     - passes: setup +0.248 ns, hold +0.049 ns
     - passes: setup +0.248 ns, hold +0.049 ns
   * - electrical
     - 103 slew pins at ss (worst 1.119 ns), 1 at tt; 1 SRAM dout1 load (28.48 fF)
     - 88 slew pins at ss (worst 0.886 ns, diode pins), none at tt; loads pass
     - 97 at ss (worst 1.327 ns, one ECO net), 9 at tt
   * - antenna
     - passes
     - 1 net (bank 1's din0[5])
     - the same net
   * - ir (fed at the met5 strap ends)
     - 0.04%, fed over every met5 shape
     - 0.42% (7.6 mV)
     - 0.43% (7.8 mV)
   * - power
     - 149.9 mW
     - 148.4 mW
     - 151.9 mW
   * - every other check
     - pass
     - pass (drc 0, lvs, gatesim, rtl, mutants, coverage)
     - pass, equiv against the patched RTL included; 19 cells added, 2 resized, 1 moved

Own checks in the same target: ``scan-shift`` passes on both netlists, ``four-state`` passes, the
floorplan check on the final database and ``check-frozen-grid`` pass. ``clock-insertion`` on the
base layout::

   corner        mode   maximum  minimum   skew  sinks        slew/limit   result
   ss_100C_1v60  func     3.440    2.750  0.690  12083/12083  0.677/0.750  PASS
   ss_100C_1v60  shift    3.550    2.750  0.800  12083/12083  0.677/0.750  FAIL
   tt_025C_1v80  func     1.931    1.533  0.397  12083/12083  0.418/0.750  PASS
   tt_025C_1v80  shift    1.956    1.533  0.423  12083/12083  0.418/0.750  PASS
   ff_n40C_1v95  func     1.274    1.018  0.256  12083/12083  0.296/0.750  PASS
   ff_n40C_1v95  shift    1.290    1.018  0.272  12083/12083  0.296/0.750  PASS

On the eco layout (run after the target, with its views) the same check gives the same figures on
12,087 sinks, the four pointer flops on existing leaves; ``make views-eco`` then wrote all the eco
views.

The repeaters brought the region inputs from 0.926 to 0.677 ns of slew and the func skew at ss from
0.787 to 0.690 ns. In shift the register-port flops take clk through the clock mux and arrive last
(3.550 ns). The tree's balancing is timed under func, where the mux passes reg_clk, so it never
sees that subtree; balancing it under the shift constraints is the next change to the tree.

Left open
---------

* Slew after the last antenna round (88 pins) and the din0[5] antenna net. Both come from the
  order of the repair passes and from the write data of banks 1 and 2 running round their macros.
  Placing those banks' adders at their write edges (the read-data register alone at the read edge)
  removes the long din0 nets at their cause.
* The shift skew at ss (0.800 ns).
* The ECO's one slow net (1.327 ns), whose diode the ECO's slew rounds came before.
* Global route overflow: 76 single-track overflows at the first route, most on met4 along the
  macros' top edges, which the read-edge cells now crowd. The incremental routes after the repairs
  wrote no congestion report; a global route without overflow is not shown.
