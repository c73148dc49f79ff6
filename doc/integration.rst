Integration notes
=================

sqm_array is the chip-shape monitoring correlator array of the GNSS reference-station integrity
monitor, delivered to the top level as a flat hard block in sky130hd. It contains ten sky130 SRAM
macros (eight 512x32 bank macros and the 256x32 state and results memories), runs its core on clk at
81.84 MHz and serves the host through a 20 MHz request/acknowledge register port on reg_clk. The die
is 3,272.44 x 2,189.60 um around a core of 3,252.20 x 2,167.84 um, and it has one supply pair, VPWR
and VGND. The ports, the register protocol and the register map are given in the interface document,
and the function and the implementation in the specification. Both revisions are signed off, and
release 1.1 is commit 1c4be2c (run release-1.1, one ``make signoff`` from a clean checkout).

Changes since release 1.0
-------------------------

Release 1.0 (commit 1f15fa6) and release 1.1 share the RTL, the outline, the pins and their
order, the power grid and the constraints. In release 1.1 every SRAM macro sits 1.27 um lower,
so that its top edge lies on the 6.9 um global-routing grid, and the placement, the clock tree
and the routing differ from there on. The LEF abstract obstructs the whole core, so it is the same
in both releases. The timing models, the parasitics and the clock insertion delay below, which the
top balances against, are release 1.1's own: at ss the earliest register now takes the clock
0.101 ns sooner (2.859 ns) and the latest 0.014 ns sooner (3.500 ns), so the skew grew from 0.555
to 0.642 ns, and the mean arrival at the registers moved from 3.045 to 2.937 ns.

Views
-----

The views are generated from a routed layout and are not committed. ``make views`` writes those of
the base revision to ``build/views/base/`` from the layout in ``build/flow/``, and
``make views-eco`` writes the same set for the eco revision to ``build/views/eco/`` from
``build/eco/flow/``. A view target takes the layout as it stands, so ``make gds`` or
``make eco-gds`` must bring the layout up to date first. ``layout.txt`` in each folder records which
layout files the views were made from.

.. list-table::
   :header-rows: 1

   * - File
     - Content
   * - ``sqm_array.gds``
     - Layout
   * - ``sqm_array.lef``
     - Abstract: outline, signal pins, VPWR and VGND pins on the met5 straps, and obstructions
       that cover the whole block on every layer it uses
   * - ``sqm_array_ss_100C_1v60.lib``, ``sqm_array_tt_025C_1v80.lib``,
       ``sqm_array_ff_n40C_1v95.lib``
     - Timing model at each corner, in the func mode
   * - ``sqm_array.v``
     - Netlist without power pins
   * - ``sqm_array_pg.v``
     - Netlist with VPWR and VGND
   * - ``sqm_array_slow.spef``, ``sqm_array_typical.spef``, ``sqm_array_fast.spef``
     - Parasitics at ss, tt and ff
   * - ``constraints/func.sdc``, ``constraints/shift.sdc``, ``constraints/shared.sdc``
     - SDC of each mode as committed
   * - ``sqm_array_MODE_CORNER.sdc`` (modes func and shift, corners ss, tt and ff)
     - SDC of one mode at one corner, with the shared file inlined and the reference pin of each
       port budget written in
   * - ``timing_MODE_CORNER.txt``
     - Worst slack and total negative slack for setup and hold, the mean clock arrival at the
       registers for each clock, and the five worst paths of each group

The Liberty models are timed with the block's built clock tree on the corner's parasitics, so their
arcs count from the clk and reg_clk pins. They carry no OCV derate and no input drive, so the top
applies its own derates and drivers to them.

The committed SDC places each port budget against a reference pin inside the block, chosen when the
file is read so that the budget counts from the mean clock arrival at the registers. The
per-mode-and-corner files have these pins written in, so any timer can read them as they are. The
port budgets themselves are given in the interface document.

Pins
----

Every signal pin is on the west or south edge, and nothing is on the north or east edge. The
positions below are the floorplan's placement ranges, in die coordinates, and the LEF abstract gives
the exact pins.

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Pins
     - Placement
   * - West
     - met3
     - clk
     - Southmost pin, y = 10.88 to 20.88 um
   * - West
     - met3
     - rst_n
     - y = 30.88 to 50.88 um
   * - West
     - met3
     - smp_data[7:0], smp_valid, epoch_strobe
     - Middle of the edge, y = 1,054.80 to 1,134.80 um
   * - South
     - met2
     - reg_clk, reg_rst_n, reg_req, reg_write, reg_addr[9:0], reg_wdata[31:0], reg_ack,
       reg_rdata[31:0], irq, test_mode, scan_en
     - Below the results macro, x = 836.34 to 1,616.12 um
   * - South
     - met2
     - scan_in[i] and scan_out[i], i = 0 to 7
     - Within 10 um of x = 10.12 + 406.525 (i + 0.5) um, below the flops of chain i (213.38 um for
       chain 0, 3,059.06 um for chain 7)

Clock
-----

clk enters at the southwest corner pin. Inside, a clkinv_16 root at the pin drives one trunk up the
west edge to y = 545 um and then east along the channel between bank rows 0 and 1. Branches,
regions, clock gates and leaves hang from the trunk, as the specification describes under Clock
tree.

The top's tree has to balance its own sinks that exchange data with the block against the block's
insertion delay, which the top sees as the delay from the clk pin to the block's registers. The
table gives that delay in run ``release-1.1``, measured by ``make clock-insertion`` on the extracted
routed layout in the func mode. Every figure is a late rise arrival from the pin and includes the 5%
late derate of the setup timing.

.. list-table:: Insertion delay of clk in run release-1.1
   :header-rows: 1

   * - Corner
     - Minimum (ns)
     - Maximum (ns)
     - Skew (ns)
   * - ss_100C_1v60
     - 2.859
     - 3.500
     - 0.642
   * - tt_025C_1v80
     - 1.607
     - 1.984
     - 0.376
   * - ff_n40C_1v95
     - 1.066
     - 1.319
     - 0.253

In the shift mode the register-port flops take clk through the clock mux, which the tree feeds from
its trunk and balances with the other sinks, so the shift figures equal the func ones at every
corner. The port budgets count from the mean clock arrival at the block's registers, and each timing report in the
views prints that mean at its corner.

reg_clk goes only to the clock mux, through one clkbuf_4 at its pin. The mux selects reg_clk in the
functional mode and clk in test mode. reg_clk is asynchronous to clk, and every crossing between the
two goes through the register port's handshake inside the block, so the top needs no balancing or
constraint between them.

Power
-----

The grid has met1 rails under the rows, vertical met4 straps every 27.14 um and horizontal met5
straps every 27.2 um, all straps 1.6 um wide. It joins the SRAM rings (vccd1 and vssd1) on met4. The
met4 straps stay inside the block and do not reach the die edge. The met5 straps run from the west
edge of the die to the east edge, and they are the block's power pins. Since met5 is the top layer
of the stack, the top level can join the grid only at the strap ends.

.. list-table:: met5 straps
   :header-rows: 1

   * - Net
     - Centre lines
     - Straps
   * - VPWR
     - y = 38.08 + 27.2 k um, k = 0 to 78
     - 79
   * - VGND
     - y = 24.48 + 27.2 k um, k = 0 to 79
     - 80

The static drop of the block is computed with the supply fed at both ends of every met5 strap,
at x = 0.8 um on the west edge and x = 3,271.64 um on the east edge, on each strap's centre line.
That is 318 points in all. The top must join every strap end on both edges, for example with its
own met5 straps abutting the block's or with a ring along both edges, since the drop figure below
assumes every one of them.

On the release-1.1 layout this feed gives a static drop of 0.43% (7.7 mV) on the worse rail of the
base revision and 0.43% (7.8 mV) in the eco revision, against the block's 3% limit. The block's
power on the workload run is 149.1 mW (base) and 152.5 mW (eco) at tt in the func mode
(release-1.1 sign-off runs). The SRAMs' share of it rests on their typical-only Liberty model and on an assumed
4 mW for each 512x32 macro and 3 mW for each 256x32 macro, so the power and the drop are estimates.

The 3% limit covers the drop inside the block, from the strap ends to the cells. The drop in the
top's grid up to the strap ends adds to it, so in the chip the supply budget is shared between the
two levels and the top gets what the block leaves.

Resets and test mode
--------------------

Each domain has its own asynchronous, active-low reset. rst_n resets the core and is synchronized on
both edges. reg_rst_n resets the register port, takes effect at once and is released through a
synchronizer. Each reset must be held low for at least the time below, and because these times cover
synchronizer stages in both domains, both clocks must run while a reset is held.

.. list-table:: Minimum reset lengths
   :header-rows: 1

   * - Reset
     - Minimum low time
   * - rst_n
     - 20 clk periods and 4 reg_clk periods (250 ns at the nominal clocks)
   * - reg_rst_n
     - 4 reg_clk periods and 8 clk periods (200 ns)

Either reset can be asserted alone. A core reset clears the core's control registers, including the
slot enables, the slot sets, the results valid bits and the epoch counters, and leaves the SRAM
contents as they were. While rst_n is low, smp_valid is ignored and a register request waits without
acknowledge. A register-port reset alone abandons the transfer in progress and leaves the core
running. While reg_rst_n is low, reg_req is ignored and reg_ack is low.

A reset never completes a transfer with cleared data, because the holding registers on both sides of
the crossing have no reset. A request that the core has not yet seen when rst_n falls is performed
and acknowledged after the reset. A write that the core had performed before the reset, but whose
acknowledge the reg_clk side had not yet seen, may be performed once more with the same address and
data. After a register-port reset, a write that the core had already sampled is performed once,
any other write is not, and read data is discarded. After both resets a write may or
may not have been performed, but never with another address or data. The interface document lists
every case under Resets during a transfer. An access in the first reg_clk cycle after either reset
ends completes normally.

test_mode may change only while both resets are asserted, so that the clock mux never switches a
running clock. In test mode both resets bypass their synchronizers and clear the registers directly,
so the tester changes them only while clk is stopped. In the functional mode test_mode and scan_en
must be held low, as the functional constraints assume.

Scan
----

The block has 8 scan chains, all shifting on clk. Chain i runs from scan_in[i] to scan_out[i]. Shift
needs test_mode and scan_en high, with clk at up to 20 MHz. The shift mode is timed at a 50 ns
period, with 10 ns of input delay on scan_in and scan_en and 10 ns of output delay on scan_out, all
against clk, and capture is timed at the same period. In test mode the register-port domain runs on
clk through the clock mux, so every flop of the block is on clk.

In the release-1.1 layout the chains hold 1,507 and 1,508 flops (``make scan-shift`` on that
layout), and 1,507 to 1,510 in the eco revision. The lengths follow the layout, so the test program should take them from the netlist of the
revision it tests. The SRAMs are neither read nor written while scan_en or test_mode is high,
because their wrappers hold the macro selects inactive.

Figures that rest on the SRAM model
-----------------------------------

The kit's Liberty for the two SRAM macros used here has one view only, TT at 1.8 V and 25 C. The
flow and the views use that model at every corner, and the shared constraints derate the SRAMs' own
delays by 10% each way (0.90 early, 1.10 late). The figures below rest on it and are estimates at
every corner.

.. list-table::
   :header-rows: 1

   * - Figure
     - Note
   * - Setup and hold of every path through an SRAM, from its read data and into its address, data,
       mask and select pins
     - Every mode and corner, in the timing reports of the views
   * - Slew at the SRAM address and mask pins
     - Their model is characterized only up to 0.04 ns of input slew, which no sky130hd cell
       drives. The flow reads a copy without that limit, and the SDC holds every pin to 0.75 ns.
   * - Load on the SRAM outputs
     - The model allows 27.56 fF on an output
   * - The SRAMs' share of the power
     - Typical model plus the assumed 4 mW for each 512x32 and 3 mW for each 256x32 macro
   * - Static IR drop
     - Follows from the power

Base and eco revisions
----------------------

The block comes in two revisions with the same function. In the base revision each bank grants the
lowest-numbered waiting lane. In the eco revision each bank grants round-robin. A 2-bit pointer per
bank names the lane where priority starts, the lowest-numbered waiting lane at or after the pointer
wins, and after a grant to lane g the pointer moves to lane g + 1 (mod NUM_LANES). The core reset
clears the pointers, so the first grant after a reset is the base revision's. At two lanes the upper
pointer bit is constant and synthesis removes it, which leaves four pointer flops, one per bank.

Both revisions give the same sums, and only the order in which lanes wait for a bank differs. The
per-lane dump-wait counters (DUMP_WAIT[l] at 0x008 + l) show it, and the interface document gives
the counts to expect in each revision. The ID register reads the same in both.

In release 1.1 the eco layout is a change to the base revision's routed database (20 cells
added, 2 resized and 1 moved, by sign-off's count), so the two revisions differ on the base
layers. The ports, the pins and their order, the outline, the macros, the power grid and the
clock tree are the base's, and the pointer flops join existing clock leaves and scan chains
(``make scan-shift`` passes on the eco netlist of release-1.1). Both revisions are delivered with
the same set of views, so the top can take either one without other changes.

From release 1.2 on, the base carries spare cells, and the eco revision is made from them in
metal and vias alone: every cell of the base, fill included, stands in the same place with the
same master in both revisions, and sign-off's frozen check holds that (``base_layers``). The
masks that differ are the ones that ``make mask-diff`` finds different between the two GDS files.
On run rel14b those were li1, mcon, met1 to met4 and via to via3: the router reaches the spare
pins that the ECO connects through new mcon contacts and li1 patches on the cells' own li1 pins
(25 more polygons on each). Every layer below li1, met5 and via4 are the same in both. The spares that stay free after the ECO, by group and type, are listed by
``make spare-report`` (``build/eco/spares.txt``), for a later change of metal alone.

The eco revision draws more power on the workload than the base (153.2 against 149.7 mW in
release 1.0, 152.5 against 149.1 mW in release 1.1). The ECO's own cells draw under 0.1 mW of it. The
rest is activity: under round-robin grants the lanes take turns on each bank from clock to clock,
so the crossbar's outputs and the banks' SRAM address and data inputs, with the buffers on them,
change more often than when lane 0 keeps a bank until its queue is empty
(``runs/release-1.1.rst``).
