Integration notes
=================

sqm_array is delivered as a hard block for the monitor's top level. These notes give what the
integrator needs beyond the interface document.

Views
-----

``make views`` writes the hand-off views of a revision under ``build/views/REVISION/``: GDS, LEF
abstract, Liberty at the slow, typical and fast corners, the final netlist, SPEF at each corner and
the SDC of each mode. Both revisions (``base`` and ``eco``) are delivered. The README says which
of them are signed off.

Placement at the top
--------------------

All pins are on the west and south edges; nothing is on the north or east edge, so the block can sit
against the die's north-east. The clock pin is the southmost pin of the west edge, next to the
south-west corner, where the synthesizer's clock should arrive. The samples, valid and strobe come
from the west, the register port and the interrupt from the south.

Clocks and resets
-----------------

clk (81.84 MHz) and reg_clk (20 MHz) are asynchronous; the block synchronizes everything that
crosses between them, and needs no constraint between them at the top. The port budgets in the
interface document count from the mean clock arrival at the block's registers, so the top's clock
tree should deliver clk to the pin with its own latency balanced against that of the block's tree,
which the block's Liberty reports.

rst_n and reg_rst_n are asynchronous and active low, with the minimum lengths of the
specification. test_mode must change only while both are asserted.

Power
-----

The block has one supply pair, VPWR and VGND, on its met4 and met5 grid, which joins the SRAM
macros' vccd1 and vssd1. Signals use met1 to met4 only; the top may route over the block on met5
where the block's straps leave room. The static drop inside the block is judged with the top's
feeds on the block's met5 straps; the block's share of the drop budget is in the README's table.

Scan
----

Eight chains, scan_in[i] to scan_out[i], all shifting on clk at up to 20 MHz with scan_en high and
test_mode high. The register-port domain runs on clk in test mode. SRAMs are neither read nor written
while scan_en or test_mode is high.
