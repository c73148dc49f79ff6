First placement of the full design
==================================

Commit 4a357e5, NUM_LANES = 2, flow of that commit with the speed-script synthesis, 8 threads.

Lane count
----------

The first synthesis counted 57,953 cells at three lanes and 42,685 at two (ORFS, ABC speed script,
sky130hd adder cells). Placement added about 13% (42,606 synthesized, 48,352 placed with the scan
flops, the scan enable tree, taps and repair buffers), so three lanes would place near 65,000 and
two near 48,000. Two lanes come nearest the planned 38,000 placed cells, and NUM_LANES is 2 (eight
satellites). The delay-oriented mapping (ABC's area script, no adder cells, 6 ns target) gave
101,480 cells at two lanes; its timing-driven global placement was still in its first repair
after 40 minutes, so that mapping was dropped.

Floorplan
---------

From 722,761 um2 of cells and 2,657,733 um2 of macros at 45% and 1.5:1 the core is
3,250.82 x 2,167.84 um (7.047 mm2) and the die 3,271.06 x 2,189.60 um. The bank array's
channels came out at 48.3 um (outer), 135 um (shared) and 90 um (sides). The floorplan check
passes utilization (45.0%), aspect (1.500), macro placement, orientation and halos, pin sides and
routing layers.

Timing
------

::

   worst setup slack at slow: -4.761 ns
   worst hold slack at fast: 0.060 ns
   tns max -397.49
     -4.761     43   15.696  u_epoch_unit/filter_word[13]$_DFFE_PP_/Q -> u_epoch_unit/filter_word[3]$_DFFE_PP_/D

The lanes come within 0.6 ns (code phase NCO -0.60, accumulators -0.27). Every path worse than
that is in the epoch unit, on three wide adds that the platform's adder cells turn into ripple
chains of fa and ha cells (0.7 to 1.1 ns a bit at ss): the final add of the squarer
(tree_carry to scaled_power, 36 levels, -4.8 ns), the divider's remainder step (delay_double to
delay_remainder, 42 levels) and the filter's saturating add (filter_word, 43 levels). The unit met
12.218 ns alone under a delay-driven mapping, which costs too many cells over the whole design, so
the fix is in the RTL: split each of these adds over two clocks. This is not yet done, and placed
timing is therefore not within 5% of the period.

Checks
------

``signoff run --early`` on the placed database: lock, sdc, constrained, exceptions and placement
(taps) pass, SIGNOFF PARTIAL. The floorplan check still fails on two things: 16,012 supply pins of
repair cells not on their nets (global_connect was missing after the last legalization, now added
to the flow), and three of the eight scan chains, which the check cannot trace from scan_in to
scan_out after repair (it follows buffers; what breaks the other three is not found yet).
