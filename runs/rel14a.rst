Run rel14a
==========

``make signoff SIGNOFF_RECORD=--record ECO_THREADS=8`` in a fresh clone whose build folder was a
copy of run rel13a's. The base stages are keyed by the content of their inputs, and no input of
synthesis, floorplan, placement, clock tree, global route or detailed route changed after rel13a,
so the run started at the routed repair, from rel13a's detailed route. Later commits were pulled
into the clone between stages, as noted below; every stage ran at the commit named for it.

Base
----

rel13a's base failed sign-off on one clock pin, clkregion_20/A at 0.7509 ns against 0.75 at ss,
on ``clknet_branch_10``, whose clkinv_16 drove three regions round the state macro over 2,606 um
of wire. The routed repair's first pass now splits a clock net that its extraction finds over
0.70 ns: a copy of the driver beside it takes the loads that make the longer of the two nets'
boxes shortest, and each half gets the delay cells that bring its latest sink back to within
0.1 ns of its old arrival (a81e2b0, 945a61c)::

    clock split: clknet_branch_10 driven by clkbranch_10 and clkbranch_10_split, which takes clkdelay_36, clkregion_14; longer box 1273 um
    clock split: clkbranch_10 latest sink 3.092 ns, 3.353 ns after 1 delay cells (sky130_fd_sc_hd__clkbuf_8), old 3.480 ns
    clock split: clkbranch_10_split latest sink 2.976 ns, 3.224 ns after 1 delay cells (sky130_fd_sc_hd__clkbuf_8), old 3.414 ns
    clock split: clknet_repeat_1 driven by clkrepeat_1 and clkrepeat_1_split, which takes clkregion_71, clkregion_72; longer box 1552 um

Without the delay cells the split brought lane 0's bank 2 accumulators 0.35 ns sooner, and the
history path into them went from +0.313 to -0.038 ns on the placement estimate. The split at
first ran ahead of the pass's own repair, and the resizer stopped with EST-0104 on the nets that
it had changed, so it now runs after that repair. The first complete attempt then pushed three
trunk loads aside when it legalized the new cells, the trunk was routed again, and the settle
pass started at 1.41 ns of slew on it (setup -0.261 ns, hold -0.146 ns); that run was stopped,
and from 05e0317 the tree's cells are held in place while each pass legalizes. The run recorded
here repaired from 17:04 to 18:10 and reached GDS at 18:14. The settle pass's second slew round
found no pin over 0.70 ns, clock pins included.

The final stage (b95b80f) places a spare antenna diode, pin open, beside each of the 225 gates on
the bank arbiters' request trees (see ECO below); the farthest stands 15.5 um from its gate's
pin. The flow's final timing::

    worst setup slack at slow: 0.326 ns
    worst hold slack at fast: 0.062 ns
    tns max 0.00

Sign-off of the base (run in the clone at 56a992c, where no lock is compared) passed every check but
electrical, which failed only because ``signoff/pending`` still listed the clock slew miss
("nothing fails under the pending row sqm_array-base:electrical: remove the row")::

    PASS  slack        45 of 45 items passed, 1282 s
    PASS  clocks       13 of 13 items passed, 1604 s
    PASS  drc          3 of 3 items passed, 2502 s
    SIGNOFF FAIL sqm_array-base (not signed off): 27 passed; failed: electrical; not applicable: lock, frozen, rebuilt, levels, faults, record
    figures: bench_sustained_msps=16.369 synth_cells=45117 ... cell_area_um2=7.5346e+05 wire_length_um=3.7102e+06 power_mw=149.64 period_ns=12.218 setup_slack_ns=0.32584 hold_slack_ns=0.061785

With the base rows taken out of ``signoff/pending``, ``signoff run --release`` on the same
layout from a checkout of 6ef699f, where the lock is compared, gave::

    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS sqm_array-base: 30 passed; not applicable: frozen, rebuilt, levels, faults

``make clock-insertion``::

    ss_100C_1v60  func     3.335    2.687  0.648  12147/12147  0.543/0.750  PASS
    ss_100C_1v60  shift    3.335    2.687  0.648  12147/12147  0.543/0.750  PASS
    tt_025C_1v80  func     1.883    1.519  0.363  12147/12147  0.353/0.750  PASS
    ff_n40C_1v95  func     1.283    1.023  0.260  12147/12147  0.257/0.750  PASS

Scan shift, four-state and the floorplan check on the routed database passed.

.. list-table::
   :header-rows: 1

   * - Base
     - rel13a
     - rel14a
   * - Setup, hold at sign-off
     - +0.053, +0.058 ns
     - +0.326, +0.062 ns
   * - Worst clock slew at ss
     - 0.7509 ns (clkregion_20/A)
     - 0.543 ns
   * - Insertion at ss, skew
     - 2.817 to 3.482 ns, 0.665 ns
     - 2.687 to 3.335 ns, 0.648 ns
   * - Placed cells, utilization
     - 59,168, 49.4%
     - 59,478, 49.4% (225 spare antenna diodes among them)
   * - Power, wire
     - 149.55 mW, 3.71 m
     - 149.64 mW, 3.71 m

ECO
---

Trial ECOs on rel13a's base with the spare antenna diodes (in folders outside the build) showed
the antenna step converge, two diodes and then one, and then stopped on slew. On rel14a's base the
ECO ran first inside ``make signoff`` at 56a992c, whose base sign-off is the one quoted above, and
then as ``make eco-synth eco-layout eco-gds`` in the clone after each fix:

.. list-table::
   :header-rows: 1

   * - Base, commit
     - Stopped on
     - Fix
   * - rel13a, 7bbd7c8
     - dump_valid[1] left unbuffered (no buf_8 within 100 um), 0.958 ns once routed
     - a buf_4, or a spare up to 200 um away (15faa6a)
   * - rel13a, 15faa6a
     - bank 2's buffered grant[0] at 0.846 ns after the route
     - a second spare buffer on the routed wire (480f225), near the wire rather than its middle
       (56a992c)
   * - rel14a, 56a992c
     - the fourth held route left spare_arbiter0_buf_8_0's net at met1 spacing from
       clknet_leaf_128, a frozen net
     - a taken spare left against a frozen net hands its connections on (6e0e4ca, and 6ef699f
       after 6e0e4ca did so before releasing the signal nets in the way)
   * - rel14a, 6ef699f
     - the pin was a lane flop's scan input beside its own clock leaf, no spare
     - a clock leaf may be released like a scan enable leaf (d57b7f1)
   * - rel14a, d57b7f1
     - a reserve group's buf_4 hung on a net at 0.714 ns broke the antenna rule at its own input
     - only nets over 0.75 ns get a second buffer (cff0428)

At cff0428 the ECO ran through. The edit took 22 spares and changed 43 nets, with setup
+0.421 ns and hold +0.180 ns through the changed cells on the estimate before the route. The held
route released 7, 4 and 1 held nets (clknet_leaf_128 and one scan enable leaf among them) and was
clean at its fourth route::

    antenna round 0: 2 nets break the rule where the base did not
    antenna: spare_antenna_diode_109 on spare_reserve5_5_buf_8_0_out for gen_bank\[2\].u_bank/latency_valid\[0\]$_DFF_PN0_/SCD
    antenna: spare_antenna_diode_202 on spare_arbiter3_buf_8_1_out for u_crossbar/_775_/B_N
    antenna round 1: 0 nets break the rule where the base did not
    eco slew round 0: 1 changed nets over 0.75 ns at slow
        u_crossbar/_644_/A1 0.8816 ns
    slew: spare_arbiter2_buf_8_1_out buffered by spare_reserve6_4_buf_8_0, 49.0 um from its wire 667 of 1162 um along it, ahead of 11 loads
    antenna round 0: 0 nets break the rule where the base did not
    eco slew round 1: 0 changed nets over 0.75 ns at slow
    eco: 0 cells added, 0 removed, 0 resized or moved

25 spares carry the change (the 22 of the edit, the second slew buffer and two antenna diodes).
The ECO's own closing report, on the placement estimate for every net, read setup -0.590 ns;
sign-off times the extracted layout.

Eco sign-off, from /work/main's checkout (lock compared) on the clone's eco layout, with
``--record``::

    PASS  frozen       8 of 8 items passed, 532 s
    PASS  electrical   19 of 19 items passed, 1165 s
    PASS  slack        45 of 45 items passed, 1166 s
    FAIL  lvs          10 of 11 items passed, 1300 s
            fail shorts: 2 shorts: net19840 [...] with gen_lane[0].u_lane/gen_bank[2].u_accumulators/gen_lag[13].low_i[2] [...], gen_lane[0].u_lane/gen_bank[2].sum_q[105] [...] with gen_lane[0].u_lane/gen_bank[2].u_queue/stored[188] [...]
    FAIL  routing      4 of 7 items passed, 1866 s
            fail rules/Metal_Spacing/met1: 1 in .../violations.txt: gen_lane[0].u_lane/gen_bank[2].sum_i[19] and spare_arbiter3_buf_8_1_out at 1560.923 1450.950 um
            fail rules/Short/met1: 2 in .../violations.txt: gen_lane[0].u_lane/gen_bank[2].sum_q[105] and gen_lane[0].u_lane/gen_bank[2].u_queue/stored[188] at 1448.637 1445.510 um, gen_lane[0].u_lane/gen_bank[2].u_accumulators/gen_lag[13].low_i[2] and net19840 at 1251.758 1399.610 um
    FAIL  drc          3 of 4 items passed, 2269 s
            fail rule/m1.2: 1 of 'm1.2 : min. m1 spacing : 0.14um' at (1560.92, 1451.02) in sqm_array
    figures: bench_sustained_msps=16.369 synth_cells=45122 ... power_mw=153.17 period_ns=12.218 setup_slack_ns=0.21047 hold_slack_ns=0.061803 ...
    SIGNOFF FAIL sqm_array-eco (not signed off): 27 passed; failed: routing, drc, lvs; not applicable: rebuilt, levels, faults, record

The frozen check and the goals (0 cells added, resized or moved, 55 nets rerouted) pass, and so
do equiv, rtl, bench, gatesim, mutants, electrical, clocks, antenna and ir (0.43%).

net19840 and ``stored[188]`` are held nets that the first held route released, so both shorts
lie between a net that the held session routed again and a net that it held, and the spacing
violation between a changed net and a held one. The held session's detailed route ended with no
violation, so the shapes of the held nets that the router saw, or the wires that came back into
the ECO's database, differ from the layout at those points. That was not analysed in this run.

``make signoff``'s eco checks, run one by one in the clone after the ECO: ``check-frozen-grid``,
``mask-diff``, ``spare-report``, scan shift on the eco netlist, clock insertion on the eco layout
(ss 2.687 to 3.337 ns, skew 0.650 ns, clock slew 0.543 ns) and the views of both revisions, all
passed. ``make mask-diff`` finds li1, mcon, met1 to met4 and via to via3 different, and every
layer below li1, met5 and via4 the same; li1 and mcon differ by 24 polygons each, the pin access
of the spare pins that the ECO joins.

Not checked
-----------

No clean-checkout ``make signoff`` of one commit was run; the base came from rel13a's detailed
route through content-keyed stages, and its repair, final stage, sign-off and the ECO ran at the
commits named above. No release run of the eco revision was made, since it fails. CI was not run
locally in this session.
