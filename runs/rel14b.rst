Run rel14b
==========

The ECO again on run rel14a's base, at 7ced465, in rel14a's clone, as ``make eco-synth eco-layout
eco-gds ECO_THREADS=8``. The base layout and its sign-off are rel14a's.

Cause
-----

rel14a's eco layout failed lvs, routing and drc on two met1 shorts and one met1 spacing violation.
The DEF of that layout shows the same pattern at all three points. A held net has a met1 patch
beside a cell pin, and a net that the held session routed puts metal on it::

    gen_lag[13].low_i[2] (held)   NEW met1 ( 1251445 1399610 ) RECT ( 0 -70 340 70 )
    net19840 (released, routed)   NEW met1 ( 1251890 1399610 ) M1M2_PR

The patch runs from x = 1251.445 to 1251.785 um, and the M1M2_PR's met1 from 1251.730 to
1252.050 um. The pair ``sum_q[105]`` (patch) and ``stored[188]`` (via) at (1448.6, 1445.5) um is
the same. ``sum_i[19]`` (patch) and ``spare_arbiter3_buf_8_1_out`` (a met1 wire 35 nm from it) at
(1560.9, 1451.0) um is the spacing violation.

``flow/eco_hold_route.tcl`` turned each held net's wire into special wiring with OpenDB's wire
path iterator. Read on the same net, that iterator returns the segments and vias but not the
patch::

    pathitr: met1 1251360 1399540 1251515 1399680
    pathitr: met2 1251360 1397500 1251500 1399680
    pathitr: met1 1251360 1397500 1264380 1397640

So the held session's router never saw the 6,358 patches of the held nets, and its clean result
did not hold in the layout. The wire decoder's RECT operation cannot be read from Tcl (its
``getRect`` takes references that the binding does not map), so since 7ced465 the script reads
the patches from the DEF that the session loads and holds each one as a special wire. It fails on
a RECT statement that its pattern does not take.

ECO
---

The edit is the same as in rel14a (22 spares, 43 nets). The held route now logs the patches::

    hold route: 55770 nets held with 6358 patches, 43 to route

It released 7, 5 and 1 held nets at its first three routes and was clean at the fourth. The
antenna step took three spare diodes over its three rounds, the last round that the script
allows::

    antenna round 0: 2 nets break the rule where the base did not
    antenna: spare_antenna_diode_109 on spare_reserve5_5_buf_8_0_out for gen_bank\[2\].u_bank/latency_valid\[0\]$_DFF_PN0_/SCD
    antenna: spare_antenna_diode_202 on spare_arbiter3_buf_8_1_out for u_crossbar/_775_/B_N
    antenna round 1: 1 nets break the rule where the base did not
    antenna: spare_antenna_diode_142 on spare_reserve5_5_buf_8_0_out for u_crossbar/place17457/A
    antenna round 2: 0 nets break the rule where the base did not
    eco slew round 0: 1 changed nets over 0.75 ns at slow
        u_crossbar/_644_/A1 0.8484 ns
    slew: spare_arbiter2_buf_8_1_out buffered by spare_reserve6_4_buf_8_0, 49.0 um from its wire 649 of 1135 um along it, ahead of 11 loads
    eco slew round 1: 0 changed nets over 0.75 ns at slow
    eco: 0 cells added, 0 removed, 0 resized or moved

Synthesis of the patched RTL and the ECO took about 30 minutes.

Sign-off
--------

Eco sign-off from /work/main's checkout (lock compared) on the clone's eco layout, with the eco
rows out of ``signoff/pending`` (93a0d0c)::

    PASS  routing      6 of 6 items passed, 1628 s
    PASS  lvs          11 of 11 items passed, 1634 s
    PASS  drc          3 of 3 items passed, 2444 s
    figures: ... power_mw=153.17 period_ns=12.218 setup_slack_ns=0.20222 hold_slack_ns=0.061803 ... cells_added_or_resized=0
    SIGNOFF PASS sqm_array-eco: 31 passed; not applicable: rebuilt, levels, faults

``signoff run --release`` on the same layout from the same checkout gave SIGNOFF PASS (31 passed;
the same figures).

``make signoff``'s eco checks, run one by one in the clone, all passed: ``check-frozen-grid``,
``mask-diff``, ``spare-report``, scan shift on the eco netlist, clock insertion on the eco
layout and the views of both revisions. ``make mask-diff`` finds li1 and mcon 25 polygons apart
(pin access at the joined spare pins), met1 to met4 and via to via3 different, and via4, met5 and
every layer below li1 the same.

.. list-table::
   :header-rows: 1

   * - Eco revision on rel14a's base
     - rel14a (cff0428)
     - rel14b (7ced465)
   * - lvs, routing, drc
     - 2 shorts, 2 shorts and 1 spacing violation, 1 m1.2
     - pass
   * - Setup, hold at sign-off
     - +0.210, +0.062 ns
     - +0.202, +0.062 ns
   * - Spare antenna diodes taken
     - 2
     - 3
   * - Insertion at ss, skew, clock slew
     - 2.687 to 3.337 ns, 0.650 ns, 0.543 ns
     - 2.687 to 3.337 ns, 0.650 ns, 0.543 ns
   * - Power
     - 153.17 mW
     - 153.17 mW

Not checked
-----------

The base and the ECO ran at different commits, in a clone whose build was a copy of an earlier
run's.
