Run records
===========

Each run that decided something, newest last. Timing is at global placement with ideal clocks,
placement parasitics, 5% derate and 0.35 ns setup uncertainty: setup at ss_100C_1v60, hold at
ff_n40C_1v95. Nothing has been routed yet, so overflow and DRC counts do not exist.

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

The clean-checkout run also passed the constraint checks of both modes and the floorplan check
(all eight chains traced). Its ``make early`` failed sdc on reg_clk in shift, which bd8586c fixed.

Records: ``first-placement.rst``, ``second-placement.rst``. Picture: ``placement.png``, of the
second placement.
