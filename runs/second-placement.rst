Second placement: epoch unit adds split
=======================================

Commit b5a797e, same flow as the first placement. The epoch unit's squarer final add and each
divider step now take two clocks (the squarer split is proved equal to the single add by SAT, and
the unit harness and the ten bench runs pass).

::

   cells 48985, cell area 732624 um2, macro area 2657733 um2, core 7065086 um2, utilization 48.0%
   worst setup slack at slow: -2.264 ns
   worst hold slack at fast: 0.062 ns
   tns max -90.66
     -2.264     54   13.194  u_epoch_unit/term_clear$_DFF_PN0_/Q -> u_epoch_unit/sum_power[6]$_DFFE_PP_/D
     -1.939     35   12.877  u_epoch_unit/loop_state[6]$_DFF_PN0_/Q -> u_epoch_unit/filter_word[0]$_DFFE_PP_/D

.. list-table::
   :header-rows: 1

   * - Figure
     - First placement
     - Second placement
   * - WNS at ss (ns)
     - -4.761
     - -2.264
   * - TNS at ss (ns)
     - -397.5
     - -90.7
   * - Hold at ff (ns)
     - +0.060
     - +0.062
   * - Placed cells
     - 48,352
     - 48,985

What remains is again the epoch unit: the edge fits' weighted sum (term_clear to sum_power,
54 levels) and the loop filter's saturating add (loop_state to filter_word, 35 levels), both
ripple chains under the stock adder cells. The same split over two clocks is the next change.
The lanes stay within 0.6 ns.

The floorplan check now passes the supply connections (global_connect after the last
legalization) and traces all eight chains from scan_in to scan_out (1,487 and 1,488 flops) through
the repair buffers, probe buffers included, which it first did not follow. With one pin moved to the
north edge it fails, as it should (``make check-floorplan-demo``). The constraint checks of both
modes are clean on this database once the func SDC cuts clk's arc through the clock mux (81
register-port flops otherwise report both clocks despite the case analysis on test_mode) and the
shift SDC gives reg_clk an input delay; both lines are in the committed SDC. ``signoff run --early`` on this database
first failed sdc, because reg_clk had no budget in shift. reg_clk now carries the scan ports'
10 ns in shift, in the SDC and in the sign-off configuration, and the run passes lock, sdc,
constrained, exceptions and placement (taps): SIGNOFF PARTIAL.
