Eighth route: clock branches clear of the crossbar channel
==========================================================

The eighth route keeps the seventh route's placement (``seventh-route.rst``) and builds the tree
again with two changes, both from the seventh route's clock check. It was built by ``make gds`` in
a clean clone of main, from the tree stage on, with the earlier stages' databases found up to date
by their keys, and the same checkout then ran ``make signoff SIGNOFF_RECORD=--record ECO_THREADS=8``
at commit 8f68c39.

Causes and fixes
----------------

A branch column that had to pass the state macro was put 40 um east of it, in the channel whose
met4 tracks the crossbar fills, and the router took that branch 3.6 mm round. Columns beside the
state and results macros now go west of them, into the lanes' region. The same branch now routes
over 1,394 um for a pin box of 1,333 um, and no branch is among the five clock nets that the
global route stretches beyond twice their pin box.

The first trunk inverter drove 2 mm of line to the second station, routed over 3 mm, and its far
end saw 0.78 ns of slew. The second station now stands at 1.8 mm, just short of the first bank
column, and the first trunk net routes over 2,215 um. A station at 1.1 mm was tried at the tree
stage first and rejected: it put the lanes' eastern taps behind one more inversion, where they are
inverters with about six times a buffer's input load, and that net read 0.83 ns of slew at the
tree's estimate, with the latest sink at 3.68 ns. Stations at 0, 1.1, 2.05 and 2.45 mm gave a
latest sink at 3.72 ns, and the same with a buffer at 1.1 mm 3.86 ns, both too close to the 3.8 ns
limit once routed. Stations at 0, 1.8 and 2.45 mm gave 3.47 ns, all at the tree's estimate with
the derates.

On the routed layout before its repair, ``make clock-insertion``'s script at ss read::

   ss_100C_1v60  func     3.505    2.957  0.548  12083/12083  0.628/0.750  PASS
   ss_100C_1v60  shift    3.505    2.957  0.548  12083/12083  0.628/0.750  PASS

The repair stage stopped once. The shift pass's detailed route ended on ``[ERROR DRT-1231] Pin
u_epoch_unit/square_second$_DFF_PN0_/RESET_B does not have access point``, a flop next to cells
that the pass had moved. The repair now reads the router's messages, removes the wires of every
net on such a cell (six here, a clock leaf among them), routes them globally again and runs the
detailed route once more. The stage was then run from its shift pass by hand with that script,
so that make found it up to date by its key; the func pass before it is the same script up to its
exit and its database was kept.

Results
-------

``make signoff`` ran the base sign-off while the eco layout was built (eight threads), then the
eco sign-off beside the own checks and the views. The base result::

   SIGNOFF FAIL sqm_array-base (not signed off): 26 passed; failed: antenna; open: electrical
   fail pending/*: nothing fails under the pending row sqm_array:antenna: remove the row
   fail slew/func/ss_100C_1v60: 2 pins over; worst u_register_port/_1351_/A3 1.155 ns (at most 0.75)

The antenna check itself passes; its failure is the sixth route's pending row, which this run's
commit still held and which is now removed. The two slew pins are one net, net18666: a buf_16 in
the crossbar channel drives two mux4 inputs 710 um away in the channel between bank rows 1 and 2.
The flow's own extraction of the final layout shows no slew miss at all, so no repair pass saw it.
Setup passes with +0.003 ns on lane 0's history into a bank 2 accumulator, which leaves no margin
(+0.248 ns in the sixth route); the global route stage ended at +0.066 ns here against +0.184 ns in
the seventh, with the new tree.

``make clock-insertion`` on the final layout passes at every corner in both modes::

   ss_100C_1v60  func     3.515    2.960  0.555  12083/12083  0.633/0.750  PASS
   ss_100C_1v60  shift    3.515    2.960  0.555  12083/12083  0.633/0.750  PASS
   tt_025C_1v80  func     1.951    1.642  0.309  12083/12083  0.378/0.750  PASS
   ff_n40C_1v95  func     1.319    1.087  0.232  12083/12083  0.269/0.750  PASS

``make scan-shift``, ``make four-state`` and the floorplan check on the routed database passed.

The eco revision, made by ``flow/eco.tcl`` on this base with eight threads::

   SIGNOFF FAIL sqm_array-eco (not signed off): 26 passed; failed: antenna, slack; open: electrical
   fail setup/func/ss_100C_1v60: -0.005958 ns (at least 0), gen_lane[0].u_lane/history[18]$_DFFE_PP_/Q to gen_lane[0].u_lane/gen_bank[2].u_accumulators/sum_i[66]$_DFF_P_/D; 1 of 27357 endpoints miss

The missing path is the base's worst one and holds no ECO cell; it lost 9 ps to the ECO's changes
near it, which we have not traced further. The slew pins are the base's two, and every ECO net is
under 0.75 ns after the second slew round that now follows the diodes (``antenna slew round 0: 0
ECO nets over 0.75 ns at slow``). Equivalence with the patched RTL, the frozen items, the budget
(24 added, 2 resized and 2 moved by sign-off's count), DRC, LVS and IR (0.43%) pass, as do
``make scan-shift`` on the eco netlist, ``make clock-insertion`` on the eco layout (3.516 ns,
0.556 ns of skew at ss, 12,087 sinks) and ``check-frozen-grid``. The views of both revisions were
written. ``make signoff`` ended with ``make signoff: failed: sign-off eco-sign-off``, every own
check and view target having passed.

Not done in this run: a slew repair that sees net18666, and setup margin on the lane accumulators
for the ECO. ``signoff run --release`` was not run.

.. list-table::
   :header-rows: 1

   * - Item
     - Sixth route
     - Eighth route
   * - Setup at ss, hold (sign-off)
     - +0.248, +0.049 ns
     - +0.003, +0.046 ns
   * - Slew pins over 0.75 ns at ss
     - 88 (worst 0.886 ns)
     - 2 (1.155 ns, one net)
   * - Antenna nets
     - 1 (bank 1 din0[5])
     - 0
   * - Clock at ss, func and shift
     - func 2.750 to 3.440 ns; shift skew 0.800 ns
     - 2.960 to 3.515 ns, skew 0.555 ns, in both modes
   * - Diodes, placed cells
     - about 6,400, 57,974
     - 5,692, 57,600
   * - First global route overflow
     - 76
     - 104
   * - IR drop, power
     - 0.42%, 148.4 mW
     - 0.42%, 149.7 mW

.. list-table::
   :header-rows: 1

   * - Stage
     - Cells
     - WNS (ns)
     - Hold (ns)
     - Other
   * - Tree, after repair
     - 52,672
     - -0.006
     - +0.095
     - insertion 2.88 to 3.47 ns at ss with the derates
   * - Global route, both repairs
     - 53,906
     - +0.066
     - +0.055
     - 104 overflows at the first route
   * - Detailed route and one antenna round
     -
     -
     -
     - 861 nets took 4,542 diodes, 84 left
   * - Routed repair (func, shift, settle)
     -
     - -0.001 before settle
     - +0.061 before settle
     - func: 579 slew misses at the 25% margin, 88 buffers; shift antenna rounds 149, 17, 4 nets;
       settle: 181 slew misses, 28 buffers, antenna rounds end at 0
   * - Final, flow's timing on its extraction
     - 57,600 (5,692 diodes)
     - +0.003
     - +0.060
     - no slew miss in the flow's own report
