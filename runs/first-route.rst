First clock tree and global route
=================================

Commit a57e7ef (epoch unit split) with the flow of commit 87a9ffc up to the clock tree: the first
run of the whole flow past placement. It met the placement target and stopped at global route.

::

   placement   cells 48199, utilization 48.1%, worst setup -0.592 ns at ss, hold +0.117 ns at ff, tns -5.08
   clock tree  cells 49355, utilization 48.3%, worst setup -0.618 ns at ss, hold +0.098 ns at ff, tns -2.26
               clk latency at ss 3.06 to 3.99 ns, at ff 1.30 to 1.77 ns (report_clock_latency, OCV in)

     -0.618      2    6.058  u_epoch_unit/sum_power[2]$_DFFE_PP_/Q -> scan_out[3]
     -0.387     24   14.848  gen_lane[1].u_lane/carrier_phase[0]$_DFFE_PP_/Q -> gen_lane[1].u_lane/carrier_phase[31]$_DFFE_PP_/D

The epoch unit's split took placed setup from -1.95 ns to -0.59 ns. What remained were two kinds
of path. Chain 3 ended on an epoch-unit flop above the results macro while its scan_out pin lies
below it, and scan_out keeps its 10 ns output budget in func, so the wire round the macro did not
fit; the stitcher now ends every chain on the flop nearest its scan_out pin. The lanes' carrier NCO
is a 32-bit ripple of adder cells (24 levels); both NCO adds are now carry-select (commit
6cbc545), with unchanged results.

Global route then stopped on overflow::

   met2   ... 22    met3 ... 40    total overflow 71 (adjustments met1 0.45, met2 0.35, met3 and met4 0.15)
   met2   ...  8    met3 ... 39    total overflow 51 (met2 0.3, met3 and met4 0.1)
   [ERROR GRT-0116] Global routing finished with congestion.

Overall use was only 20 to 22%. With the lighter reserve every remaining overflow (nine gcells, one
track each) lay in the gcell row along bank 0's write-port edge at y = 476 um, in the channel
between banks 0 and 1, which also carries the epoch unit's and register port's buses to the banks
(the congestion report names their nets there). That channel is now two gcells wider (148.8 um),
taken from the outer channels (48.3 to 41.4 um), and the lighter reserve stays.

The run also found three faults in the flow, now fixed: repair had used probe cells (whose output
is on met5) as buffers, so global route stopped with GRT-0029; stitching left the synthesized
scan_out tie buffers in place, driving nothing, on one 3 mm net that broke the slew limit; and the
scan_en buffers had the same names as their nets, which a Verilog reader rejects.
