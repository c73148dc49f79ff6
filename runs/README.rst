Run records
===========

Each run that decided something, newest last. Timing has 5% derate and 0.35 ns setup
uncertainty, setup at ss_100C_1v60 and hold at ff_n40C_1v95, on placement parasitics with ideal
clocks up to global placement, with the built tree after it, and on global-route parasitics after
global route. Overflow is the global router's total; DRC counts come from the detailed router.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage
     - Synthesized cells
     - Placed cells
     - Utilization
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
   * - Synthesis, three lanes, delay mapping
     - e264c71
     - synthesis
     - 142,481
     -
     -
     -
     -
     -
     -
     -
   * - Synthesis, three lanes, speed script
     - e264c71
     - synthesis
     - 57,953
     -
     -
     -
     -
     -
     -
     -
   * - Synthesis, two lanes, speed script
     - e264c71
     - synthesis
     - 42,685
     -
     -
     -
     -
     -
     -
     -
   * - Two lanes, delay mapping
     - b11396c
     - global placement, not finished
     - 101,480
     -
     -
     -
     -
     -
     -
     -
   * - ``first-placement``: two lanes, speed script, timing-driven placement
     - 4a357e5
     - global placement and repair
     - 42,606
     - 48,352
     - 48.0%
     - -4.761
     - -397.5
     - +0.060
     - not routed
     - not routed

   * - ``second-placement``: epoch unit's squarer and divider split over two clocks
     - b5a797e
     - global placement and repair
     - 43,181
     - 48,985
     - 48.0%
     - -2.264
     - -90.7
     - +0.062
     - not routed
     - not routed

   * - ``make flow-ci`` from a clean checkout (SDC with the clock-mux cut)
     - 90c8f6d
     - global placement and repair
     - 43,276
     - 49,191
     - 48.0%
     - -1.948
     - not recorded
     - +0.062
     - not routed
     - not routed

   * - ``first-route``: clock tree and first global route
     - a57e7ef (flow 87a9ffc)
     - global route, stopped on overflow
     - 42,556
     - 49,355 after the tree
     - 48.3%
     - -0.618
     - -2.26
     - +0.098
     - 71, then 51
     - not routed

   * - ``second-route``: wider bank 0-1 channel
     - 7b4ab20 (flow 1aa600a)
     - GDS and whole sign-off run (extracted timing below)
     - 42,546
     - 58,048 (1,496 diodes)
     - 48.9%
     - -3.051
     - not recorded
     - -0.245 (shift)
     - 0
     - 0 (router and KLayout)

   * - ``third-route``: frozen RTL (byte-wise NCO)
     - b849889 (flow a64a2cb)
     - global route and repair, then stopped (GRT-0232)
     - 42,439
     - 49,101 after the tree
     - 48.3% after the tree
     - -0.236
     - -2.1
     - +0.051
     - 98
     - not routed

   * - ``fourth-route-a``: frozen RTL, previous tree, antenna repair after detailed route
     - b849889 (flow 847cb00, tree of 270157d)
     - detailed route, stopped in the third antenna round
     - 42,439
     - 50,080 at global route
     - 48.6% at global route
     - -0.163
     - -0.5
     - -0.410
     - 43
     - stopped
   * - ``fourth-route-b``: frozen RTL, trunk tree of 7ead986
     - b849889 (flow 7ead986)
     - GDS and whole sign-off run (func repair only; sign-off figures)
     - 42,439
     - 57,125 (about 6,100 diodes)
     - 49.2%
     - -0.267
     - -0.66
     - -0.490 (shift)
     - 49
     - 0 router violations

   * - ``fifth-route``: clock zones, repair on settled routes
     - b849889 (flow c1f1027)
     - GDS and whole sign-off run (sign-off figures)
     - 42,439
     - 55,912 (4,969 diodes)
     - 49.1%
     - -0.262
     - -0.49
     - passes
     - 53
     - 0 router violations
   * - ``fifth-route-b``: routed repair under the func constraints
     - b849889 (flow of the commit recording it)
     - GDS, sign-off timing checks only
     - 42,439
     - about 55,900
     - 49.1%
     - -0.239
     - -0.53
     - passes
     - 53
     - 0 router violations
   * - ``sixth-route``: carry select, read-edge registers, settle pass, branch repeaters
     - 850ae8d (stages keyed by content, see ``sixth-route.rst``)
     - GDS and whole sign-off run of both revisions (sign-off figures)
     - 45,188
     - 57,974 (about 6,400 diodes)
     - 49.3%
     - +0.248
     - 0
     - +0.049
     - 76
     - 0 router violations
   * - ``seventh-route``: din0 buffers at the write edge, clock mux on its own trunk tap
     - 128b1a7
     - GDS; sign-off timing, electrical, antenna and clocks only (sign-off figures)
     - 45,188
     - 57,603 (5,537 diodes)
     - 49.3%
     - +0.118
     - 0
     - +0.011
     - 94
     - 0 router violations
   * - ``eighth-route``: clock branches west of the state and results macros, trunk station at 1.8 mm
     - 8f68c39 (stages keyed by content, see ``eighth-route.rst``)
     - GDS and whole sign-off run of both revisions (sign-off figures)
     - 45,178
     - 57,600 (5,692 diodes)
     - 49.3%
     - +0.003
     - 0
     - +0.046
     - 104
     - 0 router violations
   * - ``ninth-route``: useful skew and routed-wire slew buffers in the settle pass
     - fde53b3 (stages before the repair as in ``eighth-route``, see ``ninth-route.rst``)
     - GDS and whole sign-off run of both revisions (sign-off figures); base SIGNOFF PASS, eco
       rebuilt at c83230d
     - 45,178
     - 57,613
     - 49.3%
     - +0.128
     - 0
     - +0.047
     - 104
     - 0 router violations
   * - ``release-1.0``: ``make signoff`` from a clean checkout, both revisions in one run
     - 1f15fa6
     - GDS and whole sign-off run of both revisions (sign-off figures); SIGNOFF PASS for both,
       then ``signoff run --release`` on both
     - 45,178
     - 57,613
     - 49.3%
     - +0.128
     - 0
     - +0.047
     - 104
     - 0 router violations
   * - ``release-1.1``: ``make signoff`` from a clean checkout, new macro positions and mouth
       blockages, both revisions in one run
     - 1c4be2c
     - GDS and whole sign-off run of both revisions (sign-off figures); SIGNOFF PASS for both, then ``signoff run --release`` on the base
     - 45,178
     - 57,112
     - 49.3%
     - +0.187
     - 0
     - +0.027
     - 0
     - 0 router violations in every detailed route
   * - ``spare-trial``: spare cells, the 73 power-grid vias and the chain assertion, built stage
       by stage in a working build folder; ECO edit on its routed base
     - bda161d
     - detailed route (global-route figures); the ECO edit stopped on setup through a new gate
       before the base's repair
     - 45,109
     - 56,695 (555 spares)
     - 49.4%
     - -0.028
     - -0.05
     - +0.048
     - 80
     - 0 router violations
   * - ``release-1.2-attempt``: ``make signoff`` in a clean clone; stopped in the routed repair's
       settle pass on 1.230 ns of clock-trunk slew
     - 63d389c
     - routed repair (global-route figures)
     - 45,109
     - 56,695 at the detailed route
     - 49.4%
     - -0.028
     - -0.05
     - +0.048
     - 80
     - 0 router violations in every detailed route
   * - Antennas at global route, on spare-trial's placement, working build folder
     - 360b784
     - detailed route (global-route figures)
     - 45,109
     - 59,477 at global route
     - 49.6%
     - -0.015
     - -0.02
     - +0.051
     - 80
     - 0 router violations
   * - State macro 69 um north, working build folder
     - 127ea28
     - global route
     - 45,109
     - 59,319
     - 49.5%
     - +0.036
     - 0.00
     - +0.050
     - 0
     -
   * - Clock-column trials on 127ea28's placement (``clock-columns``), working build folder;
       trial J shown, the first global route's estimate before repair
     - d08fdab
     - global route
     - 45,109
     -
     -
     - -1.254
     -
     - +0.011
     - 0
     -
   * - ``rel12b``: ``make signoff`` in a clean clone; the cover over whole spare outputs
     - f393291
     - first detailed route, stopped at iteration 49 (global-route figures)
     - 45,109
     -
     -
     - +0.089
     - 0.00
     - +0.050
     - 0
     - 51 to 104 router violations from iteration 9 on
   * - ``rel12c``: ``make signoff`` in a clean clone; base in 88 minutes, SIGNOFF FAIL on clock
       slew and setup; ECO stopped in its route
     - 4fd9bc8
     - base sign-off (sign-off figures)
     - 45,099
     - 58,962
     - 49.4%
     - -0.246
     - -0.53
     - +0.054
     - 0
     - 0 router violations in every detailed route, sign-off DRC passes
   * - ``rel12e``: ``make signoff`` in a clean clone with trial J's tree and the trunk band
     - d08fdab
     - final database (the flow's own extraction); sign-off still running when this table was
       written
     - 45,099
     - 58,972
     - 49.4%
     - +0.030
     - 0.00
     - +0.048
     - 0
     - 0 router violations in every detailed route
   * - ``rel13a``: ``make signoff`` in a clean clone, epoch unit with the valid-bit clear at the
       epoch change
     - e39b635 to 1ab2b75 (base flow inputs equal)
     - base GDS and sign-off; eco layout stopped in its antenna step
     - 45,117
     - 59,168
     - 49.4%
     - +0.053
     - 0.00
     - +0.058
     - 0
     - 0 router violations in every detailed route, sign-off DRC passes
   * - ``rel14a``: ``make signoff`` from rel13a's detailed route, clock split in the routed
       repair, spare antenna diodes, ECO antenna and slew steps
     - 05e0317 (repair), b95b80f (final), 56a992c and 6ef699f (base sign-off), cff0428 (ECO)
     - base GDS and sign-off (SIGNOFF PASS, also with ``--release``); eco layout in metal alone and its sign-off (lvs, routing and drc fail on two met1 shorts and one spacing violation; eco setup +0.210, hold +0.062)
     - 45,117
     - 59,478
     - 49.4%
     - +0.326
     - 0.00
     - +0.062
     - 0 (rel13a's global route)
     - 0 router violations in every detailed route, sign-off DRC passes
   * - ``rel14b``: the ECO again on ``rel14a``'s base, with the held wires' patches held
     - 7ced465 (ECO), 93a0d0c (eco sign-off)
     - eco layout in metal alone, eco SIGNOFF PASS, also with ``--release`` (setup +0.202, hold +0.062)
     - 45,122
     - 59,478
     - 49.4%
     - +0.202
     - 0.00
     - +0.062
     -
     - 0 router violations in the held routes, sign-off DRC passes
   * - ``rel15``: ``make signoff`` from an empty build folder
     - 7ced465, moved to 93a0d0c before its sign-off
     - everything: both layouts (identical to ``rel14a``'s base and ``rel14b``'s eco), both
       SIGNOFF PASS, every check of ``make signoff``, in 3 h 8 min
     - 45,117
     - 59,478
     - 49.4%
     - +0.326 (eco +0.202)
     - 0.00
     - +0.062
     - 0 (first global route)
     - 0 router violations in every detailed route, sign-off DRC passes

The first clean-checkout CI flow, at the second placement, also passed the constraint checks of
both modes and the floorplan check (all eight chains traced). Its ``make early`` failed sdc on
reg_clk in shift, which bd8586c fixed.

Records: ``first-placement.rst``, ``second-placement.rst``, ``clock-tree.rst``,
``first-route.rst``, ``second-route.rst``, ``third-route.rst``, ``fourth-route.rst``,
``fifth-route.rst``, ``eco-trial.rst``, ``sixth-route.rst``, ``seventh-route.rst``,
``eighth-route.rst``, ``ninth-route.rst``, ``release-1.0.rst``, ``release-1.1.rst``,
``spare-trial.rst``, ``release-1.2-attempt.rst``, ``clock-columns.rst``,
``release-1.2-second-attempt.rst``, ``rel13a.rst``, ``rel14a.rst``, ``rel14b.rst``, ``rel15.rst``. Pictures:
``placement.png``, of the second placement, ``layout.png``, of the routed base of ``rel14a`` (and ``rel15``), and
``congestion-release-1.0.png`` and ``congestion-release-1.1.png``, the first global routes of the
two releases, and ``congestion-release-1.2-attempt.png``, the global-route stage's usage at 63d389c.
