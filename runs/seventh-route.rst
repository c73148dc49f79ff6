Seventh route: write-edge buffers and the clock mux
==================================================

The seventh route took the sixth route's open items at their causes. It was built by ``make gds``
in a clean clone of main (flow of commit 128b1a7) and timed by sign-off's timing, electrical,
antenna and clock checks only (``signoff run --only timing,electrical,antenna,clocks``), since its
own clock check failed before the whole sign-off started. It decided three things and failed on a
fourth, which the eighth route (``eighth-route.rst``) takes up.

Write data of banks 1 and 2
---------------------------

With the read path held at the read edge, the adders of banks 1 and 2 stayed there too, and their
sums ran round the macro to din0: 610 to 720 um mean length per macro, 990 um at most. That wire
ended on the SRAM's 0.06 um2 gate, which is why bank 1's din0[5] broke the met4 antenna rule with
eleven diodes beside the pin. Placement now puts a buf_4 at every bank din0 pin, 10 um outside the
write edge, and holds it there through global placement. After placement every din0 net is 12 to
16 um long, and the long wire ends on a standard cell, where the slew repair and the diodes work::

   read edge: 816 cells at the banks' dout1 pins
   write edge: 256 buffers at the banks' din0 pins

Sign-off's antenna check now finds nothing (``fail pending/*: nothing fails under the pending row
sqm_array:antenna: remove the row``), and the routed repair's last antenna rounds end clean
(settle pass: 3 nets, then 1, then 0).

Slew margin in the routed repair
--------------------------------

The sixth route's 88 slew pins sat on nets of 470 to 570 um that the last antenna rounds loaded
with 14 to 21 diodes after the slew repair. The routed repair now keeps a quarter of the limit in
hand (``-slew_margin 25``) and runs up to three antenna rounds. Slew misses off the clock network
fell from 88 pins to 11 at ss, on four nets: the state memory's read data register rd_data[16]
(0.969 ns), whose net the settle pass's repair did not take up, two nets at 0.76 and 0.78 ns, and
the results macro's din0[21] (0.81 ns).

Clock mux
---------

The register-port flops came 0.11 ns after the latest func sink in shift, because the clock mux
hung under a region behind its branch's delay cells, and balancing was timed in func, where the
mux passes reg_clk. The mux is now a mux2_8 on its own buffer at the trunk, and the tree is
balanced with test_mode at 1, so that the mux's subtree is timed with every other sink. At the
tree's estimate the register-port flops arrived at 3.21 ns in shift, inside 3.12 to 3.38 ns.

What failed
-----------

One branch wire detoured. Its column was moved 40 um east of the state macro, into the channel
whose met4 the crossbar fills, and the global router took it round (``clknet_branch_12 routed
3622 um, pin box 1482 um``). Its three regions saw 0.98 ns of slew, and the first trunk net, 2 mm
long and routed over 3 mm, 0.78 ns. ``make clock-insertion`` at ss::

   FAIL: ss_100C_1v60 func: insertion 3.941 ns at gen_lane[0].u_lane/gen_bank[2].u_accumulators/sum_i[11]$_DFF_P_/CLK, over 3.8 ns
   FAIL: ss_100C_1v60 func: skew 0.933 ns from u_sample_buffer/sample[2]$_DFF_P_/CLK to gen_lane[0].u_lane/gen_bank[2].u_accumulators/sum_i[11]$_DFF_P_/CLK, over 0.7 ns
   clock slew: worst 0.978 ns at clkregion_26/A over 15328 pins of the clock network

Sign-off's electrical check listed 26 pins over 0.75 ns at ss, 15 of them on the clock network.
The ECO on this base stopped on a hold miss of 0.024 ns through its new cells (a queue flop's scan
input), so the ECO script now puts a delay cell before each such endpoint; on this base that gave
+0.084 ns.

.. list-table::
   :header-rows: 1

   * - Stage
     - Cells
     - WNS (ns)
     - Hold (ns)
     - Other
   * - Placement
     - 50,750
     - -0.055
     - +0.116
     - utilization 48.3%; din0 nets 12 to 16 um
   * - Tree, after repair
     - 52,671
     - -0.018
     - +0.098
     - insertion 2.82 to 3.38 ns at ss nominal
   * - Global route, both repairs
     - 54,069
     - +0.184
     - +0.052
     - 94 overflows at the first route (37 on met4)
   * - Detailed route and one antenna round
     -
     -
     -
     - 2,118 unread cells removed; 847 nets took 4,323 diodes, 84 left
   * - Routed repair (func, shift, settle)
     -
     - +0.124 before settle
     - +0.065 before settle
     - func: 585 slew misses at the 25% margin, 90 buffers, 1,993 nets routed again; antenna rounds
       108, 16, 4 nets (shift) and 3, 1, 0 (settle)
   * - Final, flow's timing on its extraction
     - 57,603 (5,537 diodes)
     - +0.118
     - +0.067
     - utilization 49.3%
   * - Sign-off (timing, electrical, antenna, clocks)
     -
     - +0.118
     - +0.011
     - antenna passes; 26 slew pins at ss, worst 0.978 ns (clock region inputs)
