Second route: the first layout to GDS and the first whole sign-off run
======================================================================

RTL of commit 7b4ab20 (plain NCO adds), flow of commit 1aa600a with the bank 0-1 channel at
148.8 um, built in its own folder. Detailed routing was started by hand after the router refused
its old layer options (DRT-0509), and the routed repair stage stopped with RSZ-0074 when a new
buffer's net had no global route, so the routed database went to the views unrepaired.

.. list-table::
   :header-rows: 1

   * - Stage
     - Cells
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Other
   * - Placement
     - 48,236
     - -0.388
     - -3.08
     - +0.112
     -
   * - Clock tree
     - 49,407
     - -0.637
     - -3.45
     - +0.100
     - latest leaf output 4.06 ns at ss (placement estimate)
   * - Global route and repair
     - 57,562
     - -0.902
     - -7.36
     - +0.012
     - overflow 0; 1,496 antenna diodes
   * - Detailed route
     -
     -
     -
     -
     - 33,766 violations after the first pass, 0 after 27 minutes; antenna rounds left 83, 12,
       then 4 nets

Global route closed with no overflow on the wider channel, so the floorplan of R8 holds (usage
18%). The worst path after global route was lane 1's carrier NCO (24 levels, -0.90 ns), which
led to the byte-wise NCO of commit b849889.

The whole sign-off run (``signoff run signoff/sqm_array.toml -D flow=build/run2/flow``) read the
working tree's RTL, which by then had the byte-wise NCO, so its ``rtl`` check compared this
netlist with newer RTL and is not counted here. Everything else that it found:

- passed: lock, design, bench, coverage, mutants (86.7% and 85.0%), size, structure, equiv,
  gatesim (synthesized and final netlists, random starts and all ones), placement, macros, grid,
  routing, power, ir, lvs, corners, parasitics, constrained and exceptions; the rows that
  signoff/pending still held for them had to go;
- slack: the scan inputs' 10 ns budget in func failed on the wires to the chains' first flops
  (-3.05 ns at ss), hold in shift from reg_req to the register port missed by 0.25 ns, and one
  scan path missed hold at ff by 4 ps;
- electrical: 2,064 pins over the 0.75 ns slew limit at ss, nearly all on nets that took antenna
  diodes after the last repair, and four SRAM dout1 pins over their load limit;
- antenna: four SRAM din0 nets over the ratio after three rounds of repair;
- clocks: 925 register clock pins over 150 ps of slew at tt, all behind leaf buffers whose sinks
  lie up to 700 um apart, and the core reset synchronizer's second stage 0.51 ns after the mean
  arrival, against 0.5 ns;
- sdc: scan_out had no budget in func once its 10 ns moved to shift;
- crossings: the resets' test-mode bypass had no entry in shift, and two chains end on
  register-port flops, which the check sees as crossings into scan_out.

Fixes that followed (commits a64a2cb and after): scan_in has the whole period in func, with
entries for both scan ports in func; global route repairs slew again after the diodes; the
router's antenna rounds go to five at a 30% margin; the routed repair stage repairs slew first,
sizes for setup without new buffers, and repairs hold in both modes; the resets have a crossing
entry for shift. The leaf clock slew needs leaves no wider than about 120 um, which the earlier
tree trials showed costs insertion delay; it is open.
