Clock tree: from the stock builder to the flow's own tree
=========================================================

All trees below were built on the placed database of commit bd8586c (49,285 cells, the epoch unit
before its last split) and judged with placement parasitics (clock wires estimated as met3) at the
slow corner. The latencies are ``report_clock_latency`` figures, so the minimum carries the early
derate (0.95) and the maximum the late one (1.05); the skew column is their difference and holds
about 0.35 ns of derate on top of the real spread.

.. list-table::
   :header-rows: 1

   * - Tree
     - Latency at ss (ns)
     - Skew (ns)
     - What limited it
   * - TritonCTS, clkbuf_8 and clkbuf_16, clustering 24 sinks within 80 um
     - 4.36 to 6.41
     - 2.05
     - The root buffer sits at the centre of the sinks, so the port's buf_4 drives 0.63 pF
       (2.07 ns); macro pins on a separate tree balanced with up to 9 delay buffers
   * - Own tree, clkbuf_16 at every level
     - 3.05 to 5.23
     - 2.18
     - A clock gate (sdlclkp_4) driving 15 leaf buffers took 1.47 ns
   * - Four inverter levels at the top, a buffer under each gate
     - 2.60 to 4.20
     - 1.60
     - Gate plus its buffer added about 1 ns over a group buffer
   * - Gates cloned to three leaves each, delay cells for balance
     - 3.10 to 3.99
     - 0.89
     - A sparse gate's clone drove two far leaves (0.82 ns)
   * - The same with clones split by distance (at most 300 um across)
     - 3.09 to 3.94
     - 0.85
     - The far bank Q macros' clk1 pins, 5.3 mm from the pin

The stock builder puts its root at the centre of the sinks and leaves the 3 mm from the pin to it
unbuffered, which alone cost 2 ns, and it balances the macros on a separate tree through chains of
delay buffers. The flow therefore builds the tree itself (``flow/clock_tree.tcl``): an inverter at
the pin, three more inverter levels for distance, then a gate, the clock mux or a group buffer,
then a leaf buffer. Splitting the leaves into smaller groups by distance was also tried (leaves at
most 120 um and 250 um across) and made the upper levels heavier: 4.16 and 4.25 ns.

With the chosen tree the latest subtree is the far north-east macro pins, not a gate. The clkinv_16
stages take 0.4 to 0.8 ns each at ss, so the distance from the southwest pin sets most of the
insertion. The figure that counts is measured on the routed layout with extracted parasitics. On the second
route (``make clock-insertion``) it was well above the placement estimate::

   corner        mode   maximum  minimum   skew  sinks        slew/limit   result
   ss_100C_1v60  func     4.704    3.613  1.091  12057/12057  1.347/0.750  FAIL
   tt_025C_1v80  func     2.730    2.016  0.714  12057/12057  0.897/0.750  FAIL
   ff_n40C_1v95  shift    1.812    1.335  0.477  12057/12057  0.630/0.750  PASS

The distribution inverter's output reached 0.83 ns of slew at ss, and the sign-off found 925
register clock pins over 150 ps at tt behind leaves whose sinks lie up to 700 um apart. The
extracted wires of the long upper nets are slower than the met3 estimate, so the next tree puts a
repeater on every net longer than about 1 mm and keeps leaves within about 120 um, and is judged
on extracted parasitics before it is kept.
