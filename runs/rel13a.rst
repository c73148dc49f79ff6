Run rel13a
==========

``make signoff SIGNOFF_RECORD=--record ECO_THREADS=8`` in a fresh clone with an empty build folder,
started at e39b635. That commit holds the epoch unit whose change to epoch n + 2 clears results
half n mod 2's valid bit (d9b0b22) and the limits file with ``cells = 38000``. While the base flow
ran, the clone was moved on to b278b67 (the ECO's antenna fallback) and then to 1ab2b75 (bench run
``lag_overwrite``, regenerated cases, documents). None of those commits changes an input of the
base flow, whose stages are keyed by content, so the base layout is the one that a clean run at
1ab2b75 builds. The ECO and both sign-off runs ran at 1ab2b75.

Base
----

The base reached GDS in about 2 h 40 min (the first detailed route ended with 0 violations after
its seventh stubborn-tiles iteration). Global route gave setup +0.167 ns at ss and hold +0.052 ns
at ff, and the routed repair found no setup violation. The flow's final timing::

    worst setup slack at slow: 0.053 ns
    worst hold slack at fast: 0.058 ns
    tns max 0.00
    clkregion_20/A                          0.75    0.75   -0.00 (VIOLATED)

Sign-off of the base::

    PASS  size         2 of 2 items passed, 11 s
    FAIL  electrical   17 of 19 items passed, 1200 s
            fail slew/func/ss_100C_1v60: 1 pins over; worst clkregion_20/A 0.7509 ns (at most 0.75)
            fail slew/shift/ss_100C_1v60: 1 pins over; worst clkregion_20/A 0.7509 ns (at most 0.75)
    PASS  slack        45 of 45 items passed, 1202 s
    SIGNOFF FAIL sqm_array-base (not signed off): 27 passed; failed: electrical; ...

Figures: 45,117 synthesized cells (the size check holds the netlist to 1.5 x 38,000 = 57,000),
59,168 placed cells at 49.4%, setup +0.053 ns, hold +0.058 ns, 149.55 mW, 3.71 m of wire. Bench
(including ``lag_overwrite``), gatesim, mutants, coverage, equiv, drc, lvs, antenna, ir and the
rest passed. ``make clock-insertion`` failed on the same pin (ss: insertion 2.817 to 3.482 ns,
skew 0.665 ns, clock slew 0.751 against 0.750). Scan shift, four-state, the floorplan check and
the base views passed.

The pin is a region inverter on ``clknet_branch_10``. The clkinv_16 at the trunk drives 0.62 pF,
0.54 pF of it wire: the net is routed 2,606 um (met4 1,328, met3 689, met2 400, met1 189) for
pins about 1,400 um apart, so the branch column detours. ``clknet_repeat_1`` is next at 0.745 ns
on its far region (1,920 um of wire, pins up to 1,550 um from the repeater, no detour). The settle
pass leaves clock pins alone, and its guard fails only above 0.75 ns at the flow's extraction,
where the pin read 0.750. Not fixed in this run. A copy of a branch's driver beside it, taking
the farthest region, would keep the stage count of the tree.

ECO
---

The edit took 21 spares and changed 42 nets, with setup +0.370 ns and hold +0.156 ns through the
changed cells before the route. The held route was clean at its third route (13 held signal nets
released). The antenna step then found three new violators with no spare diode within 14 um, and
the fallback of b278b67 handed each gate back to its slew buffer's input net::

    antenna round 0: 3 nets break the rule where the base did not
    antenna: gen_bank\[2\].u_bank/latency_valid\[0\]$_DFF_PN0_/SCD back on dump_valid\[2\], no spare diode within 14 um
    antenna: u_crossbar/_775_/B_N back on dump_valid\[3\], no spare diode within 14 um
    antenna: u_crossbar/place17456/A back on u_crossbar/gen_bank\[2\].u_arbiter/grant\[0\], no spare diode within 14 um
    antenna round 1: 1 nets break the rule where the base did not
    Error: eco.tcl, 448 eco: eco: no free spare sky130_fd_sc_hd__diode_2 within 14 um of 1581.742 1241.49 um

Two of the three were cleared that way. The third gate, a buf_2 of the crossbar at
(1581.7, 1241.5), then broke met2's side-area rule on bank 2's new grant[0] net itself (1,189
against 400), which is no buffer's output, so the ECO stopped. The eco revision has no layout from
this run and its sign-off failed on every check that reads one.

Not checked
-----------

No release run was made. The eco revision's figures of release 1.1 stand as that release's only.
