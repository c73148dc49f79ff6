Sixth route: closure of the base revision
=========================================

The sixth route is the closing run of the base revision. It was built stage by stage by the make
targets of a clean checkout of main, with ``build/`` a fresh link under ``/var/cache``, and the same
checkout then ran ``make signoff SIGNOFF_RECORD=--record``, which found every stage up to date and
went on to the views, the eco revision and the sign-off of both. Each change below answers a miss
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
