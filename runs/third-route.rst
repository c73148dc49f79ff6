Third route: the frozen RTL
===========================

RTL of commit b849889 (byte-wise lane NCOs), flow of commit a64a2cb for floorplan, placement and
the clock tree. Global route ran with the track reserve of met2 0.25 and met3 0.05 and with
overflow allowed in the first route. It stopped after the repair, when the incremental route of
the changed nets found the congestion too high (GRT-0232): that call did not carry the option
that allows overflow, which it now does. The frozen RTL therefore has no routed layout yet.

.. list-table::
   :header-rows: 1

   * - Stage
     - Cells
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Other
   * - Synthesis
     - 42,439
     -
     -
     -
     - 515,312 um2 of cells, outline in the specification
   * - Placement
     - 48,111
     - -0.099
     - -1.22
     - +0.116
     -
   * - Clock tree
     - 49,101
     - -0.146
     - -0.21
     - +0.098
     - latest leaf output 3.95 ns at ss (placement estimate)
   * - Global route, repair
     -
     - -0.236
     - -2.1
     - +0.051 (with 0.05 ns margin)
     - overflow 98 (met3 96); 3 endpoints failing; stopped at the incremental route (GRT-0232)

::

   repair_timing -setup   0* ... -1.534  -51.3  756 endpoints   final ... -0.236  -2.1  3 endpoints
   repair_timing -hold    0  ... -2.020  -84.7                  final ...  0.051   0.0  (333 buffers)

The byte-wise NCO took the carrier path out of the worst list: at global route the second route
had -0.90 ns on it, this run has -0.24 ns at the worst endpoint, a lane accumulator
(``minus_q`` into a lag sum, 20 levels). Placement and the tree were within 0.15 ns.

The same floorplan that routed without overflow in the second route overflowed here by 62 edges,
then 98 with less reserve on met3 (0.05). The congestion report names only two gcells, both in the
row along bank 1's read edge at y = 1,035 um, where the pin shapes reach 1.06 um below the macro's
edge and so into the gcell under it, which has no vertical capacity. The 0.8 um offset of the
macro edges above the 6.9 um gcell grid is therefore too small for pins of that depth; an offset
of more than 1.06 um, or pins made reachable from the gcell above, is the next change to try.
Global route also spent most of its time (80 minutes) in congestion iterations, in the first
route and in each incremental route after repair, since every one runs 50 rounds when overflow
remains.
