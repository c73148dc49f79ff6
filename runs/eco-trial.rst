ECO layout runs
===============

Trial on fourth-route-b
-----------------------

The eco revision's layout script (``flow/eco.tcl``, ``make eco-synth eco-layout eco-gds``) was run
on the base revision's routed database of ``fourth-route-b``, to prove the script before the
base layout is final. Its figures belong to that base and will change with it.

Per bank the script adds an a21boi for grant 0, an o21ba for the next pointer value and a scan
flop with reset, named as synthesis names the pointer register, moves the nor2b's input from r0 to
the new grant 0, and hangs the flop on the nearest free clock leaf and into the nearest scan
chain. The new gates take r0 from the net of its buffer tree whose driver is nearest the arbiter::

   bank 2: r0 from u_crossbar/net16818, grant0 drives 19 pins; pointer flop after u_crossbar/gen_wait\[1\].count\[0\]$_DFF_PN0_ on clknet_leaf_105, reset net14442
   paths through the new cells: setup 0.816 ns at slow, hold 0.117 ns at fast
   eco touched 59 nets
   antenna round 0: 15 nets break the rule, 3 not in the base layout
   antenna round 1: 12 nets break the rule, 0 not in the base layout
   eco: 25 cells added, 1 resized, 1 moved

The first version took r0 from the root of its buffer tree, 0.7 mm away in bank 2, and the new
gates' inputs had 1.51 ns of slew at ss. The second takes the nearest net, as above. Antenna
repair puts one diode at each violating pin of a net that the base layout did not already list,
and routes only those nets again; the global ``repair_antennas`` of the first version gave 205
diodes and a two-hour reroute, and changed the base's own violators.

Sign-off of the result (``signoff run signoff/sqm_array_eco.toml -D build=... --only`` with the
checks below, then ``--only lock,bench,coverage,mutants,size``):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - design, structure, equiv, crossings, frozen, placement, routing
     - pass (frozen: ports, pins, pin order, outline and clock tree as in the base)
   * - lock, size, bench, coverage, mutants
     - pass
   * - goals
     - cells added 22, resized 1, moved 1 (limits 150, 150, 400); the bench figure was not
       measured in that run
   * - slack, clocks, antenna
     - the base layout's own misses (setup -0.268 ns, shift hold -0.489 ns, shift port skew
       1.577 ns, 12 of its 13 antenna nets)
   * - electrical
     - 703 slew pins at ss against the base's 663: the ECO adds about 40, worst 1.405 ns on
       ``dump_valid[2]``, a 0.7 mm net that was routed again and took a diode
   * - drc, lvs, gatesim, rtl, power, ir
     - not run

``make scan-shift`` on the ECO netlist passes: 8 chains of 1,507 to 1,511 flops, 12,067 in all,
the four pointer flops among them.

Left open: ``dump_valid[2]`` needs a buffer near its flop, repaired on extracted parasitics; in
bank 3 the nearest r0 driver is a hold delay cell, which costs 1.34 ns of setup margin there and
should be left out of the choice. The whole sign-off run of the ECO was not finished.

ECO on fifth-route-b
--------------------

The same script, with ``make eco-synth eco-layout eco-gds`` on the fifth-route-b base::

   bank 2: r0 from u_crossbar/net16818, grant0 drives 19 pins; pointer flop after u_epoch_unit/read_lag\[0\]$_DFFE_PN0P_ on clknet_leaf_105, reset net14442
   paths through the new cells: setup 2.219 ns at slow, hold 0.125 ns at fast
   eco touched 58 nets
   antenna round 0: 3 nets break the rule, 3 not in the base layout
   antenna round 1: 0 nets break the rule, 0 not in the base layout
   eco: 25 cells added, 1 resized, 1 moved

Sign-off (``--only`` design, bench, structure, equiv, frozen, goals, placement, routing, antenna,
parasitics, corners, slack, clocks, electrical, crossings, constrained, exceptions, sdc): every
check passes, goals included, except slack (-0.244 ns, the base's lane accumulator paths) and
electrical (123 slew pins at ss: the base's 103, and ``dump_valid[2]`` at 1.38 ns as in the
trial; 7 at tt). ``make scan-shift`` on the ECO netlist passes (12,067 flops in 8 chains). DRC,
LVS, gatesim, rtl, power, IR, mutants and coverage were not run on this revision.
