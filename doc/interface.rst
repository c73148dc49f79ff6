sqm_array interface
===================

This is what an integrator and a testbench see of sqm_array: its ports, the register port
protocol, the register map, and the outcome of every case where two requests meet on one address or
resource. The function behind the registers is in the specification.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Dir
     - Clock
     - Edge
     - Function
   * - clk
     - 1
     - in
     -
     - West, southmost
     - Core clock, 81.84 MHz
   * - rst_n
     - 1
     - in
     - async
     - West
     - Core reset, active low
   * - smp_data
     - 8
     - in
     - clk
     - West
     - Sample: [7:4] I, [3:0] Q, two's complement
   * - smp_valid
     - 1
     - in
     - clk
     - West
     - Sample valid, at most one clock in five
   * - epoch_strobe
     - 1
     - in
     - clk
     - West
     - Epoch strobe; a rising edge counts
   * - reg_clk
     - 1
     - in
     -
     - South
     - Register port clock, at most 20 MHz
   * - reg_rst_n
     - 1
     - in
     - async
     - South
     - Register port reset, active low
   * - reg_req
     - 1
     - in
     - reg_clk
     - South
     - Request
   * - reg_write
     - 1
     - in
     - reg_clk
     - South
     - 1 for a write
   * - reg_addr
     - 10
     - in
     - reg_clk
     - South
     - Word address
   * - reg_wdata
     - 32
     - in
     - reg_clk
     - South
     - Write data
   * - reg_ack
     - 1
     - out
     - reg_clk
     - South
     - Acknowledge
   * - reg_rdata
     - 32
     - out
     - reg_clk
     - South
     - Read data, valid while reg_ack is high after a read
   * - irq
     - 1
     - out
     - clk
     - South
     - Interrupt, active high, level
   * - scan_en
     - 1
     - in
     - clk
     - South
     - Scan shift enable
   * - test_mode
     - 1
     - in
     - static
     - South
     - Test mode; changes only while both resets are asserted
   * - scan_in
     - 8
     - in
     - clk
     - South
     - Scan chain inputs
   * - scan_out
     - 8
     - out
     - clk
     - South
     - Scan chain outputs

Port timing in the functional mode, counted from the mean clock arrival at the registers:

.. list-table::
   :header-rows: 1

   * - Ports
     - Budget outside the block
   * - smp_data, smp_valid
     - input 5.5 ns after clk
   * - epoch_strobe
     - input 6.5 ns after clk
   * - reg_req, reg_write, reg_addr, reg_wdata
     - input 20 ns after reg_clk
   * - reg_ack, reg_rdata
     - output 20 ns before reg_clk
   * - irq
     - output 6.0 ns before clk

Minimum input and output delays are 0. The SDC drives every input from a
``sky130_fd_sc_hd__buf_4`` and loads every output with 10 fF, the figures that the sign-off
configuration repeats.

In scan shift (test_mode = 1) clk runs at 20 MHz, scan_in has 10 ns of input delay and scan_out
10 ns of output delay, against clk. In the functional mode scan_out carries the last flop of its
chain, which nothing outside samples, and scan_in reaches only the scan data pins of flops whose
scan_en is low, so both keep only a nominal 1 ns of input and output delay there.

Register port protocol
----------------------

The port is a four-phase request/acknowledge port on reg_clk.

1. The host sets ``reg_write``, ``reg_addr`` and, for a write, ``reg_wdata``, and raises
   ``reg_req``. It holds all of them until it sees ``reg_ack`` high.
2. The block performs the access and raises ``reg_ack``. For a read, ``reg_rdata`` is valid from
   that edge while ``reg_ack`` stays high. A write has taken effect when ``reg_ack`` rises.
3. The host drops ``reg_req``.
4. The block drops ``reg_ack``. The host may raise ``reg_req`` again in the next clock.

``reg_rdata`` is 0 when ``reg_ack`` is low. No read has a side effect. From request to acknowledge an
access takes about 4 to 8 reg_clk cycles, and a state memory access a little longer while the lanes
use the memory. A lag read (0x300 to 0x37F) also waits for its bank's read port, which the dumps
hold for up to 32, 48 or 256 consecutive clocks at two, three or four lanes with every slot active,
so at 20 MHz it can take up to about 14, 18 or 69 reg_clk cycles.

Address map
-----------

``reg_addr`` is a word address.

.. list-table::
   :header-rows: 1

   * - Address
     - Content
   * - 0x000 to 0x0FF
     - Registers
   * - 0x100 to 0x1FF
     - State memory, word ``16 slot + w`` at ``0x100 + 16 slot + w``
   * - 0x200 to 0x2FF
     - Results memory, half h, slot s, word i at ``0x200 + 128 h + 8 s + i``; read only
   * - 0x300 to 0x37F
     - Lag sums of the slot and buffer that LAG_SELECT names: lag j's I sum at ``0x300 + 2 j``, its Q
       sum at ``0x301 + 2 j``; read only. Words of a slot that no lane serves are never written and
       undefined
   * - 0x380 to 0x3FF
     - Unused; reads return 0, writes are refused

.. list-table:: Registers
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Bits
   * - 0x000
     - ID
     - R
     - [31:16] 0x5351, [15:8] revision (0x01), [7:0] NUM_LANES
   * - 0x001
     - SLOT_ENABLE
     - RW
     - [15:0] one bit per slot; bits of slots that no lane serves read 0
   * - 0x002
     - STATUS
     - R, W1C
     - [0] RESULTS_READY, [1] STROBE_OVERRUN, [2] STROBE_TIMEOUT, [3] WRITE_REFUSED, [4] SAMPLE_OVERRUN
   * - 0x003
     - IRQ_ENABLE
     - RW
     - [4:0], one bit per STATUS bit
   * - 0x004
     - RESULTS_STATUS
     - R
     - [31] half 1 valid, [29:16] half 1 epoch, [15] half 0 valid, [13:0] half 0 epoch. An epoch
       field means nothing while its valid bit is clear (0 after a core reset)
   * - 0x005
     - EPOCH_STATUS
     - R
     - [31:26] strobe sample index k of the current epoch, [23:14] segments of the current epoch whose windows have started (1 in its first window), [13:0] current epoch number
   * - 0x006
     - STROBE_COUNTS
     - R, W clears
     - [31:16] timeouts, [15:0] overruns; both saturate at 0xFFFF. A count in the clock of the
       clear may be kept or lost
   * - 0x007
     - LAG_SELECT
     - RW
     - [4] buffer (epoch parity), [3:0] slot
   * - 0x008 + l
     - DUMP_WAIT[l]
     - R, W clears
     - [31:0] dump-wait count of lane l, wrapping. A count in the clock of the clear may be kept or
       lost

All other register addresses read 0, and writes to them or to read-only registers are refused.
STATUS bits are sticky; writing 1 clears a bit, and an event in the same clock as the clear wins.
``irq`` is high while any STATUS bit that IRQ_ENABLE enables is set; it follows STATUS one clock
later. The k field of EPOCH_STATUS is 0 for an epoch started by a timeout or by reset.

DUMP_WAIT[l] adds, every clock, the number of lane l's four shadow queues that offer an entry that
is not granted. With every slot active and all lanes copying on the same clock, bank b's arbiter
serves the waiting lanes in order, so the lane of rank r among the lanes that dumped in that pass
waits ``16 r`` clocks at each of its four queues: ``64 r`` per pass. In the eco revision the
arbiter takes one entry from each waiting lane in turn, starting at its pointer, so the lane in
place i of that order among n dumping lanes waits ``i + 15 (n - 1)`` clocks at each queue, and the
order follows the pointer from pass to pass. At two lanes with every slot active, lane 0 waits 15
clocks at each queue in each pass and lane 1 waits 16.

The lag sums let the host see the whole correlation shape of a slot, all 64 lags, beside the fits.
The buffer of epoch n holds its final sums while its results half is valid with epoch n, from
RESULTS_READY until the change to epoch n + 2, whose first dumps overwrite it. The host reads them
while epoch n + 1 runs, with RESULTS_STATUS read before and after as for a record. A lag read is served in a clock in which
neither a dump nor the epoch unit uses the bank's read port.

Using the block
---------------

To start slot s the host, with the slot idle, writes its PRN (word 0), carrier rate (1), start
code phase (2), start chip count and generator states (3) and start code rate (4), and then sets
its SLOT_ENABLE bit. The start words hold at the strobe sample of the next accepted strobe, and the
first results carry the partial flag. Carrier rate writes are accepted at any time.

At each RESULTS_READY the host reads RESULTS_STATUS, reads the records of the valid half, and reads
RESULTS_STATUS again. A record belongs to the epoch in its header. If the half's valid bit was clear
at either read, or its epoch changed, the record may mix two epochs and must be read again from
the other half or dropped. Half ``n mod 2`` is valid with epoch n from RESULTS_READY for epoch n until
the change to epoch n + 2, which clears its valid bit before any dump of epoch n + 2. RESULTS_READY
comes within 14 x 320 clocks of window clock 0 of the first window of epoch n + 1, so with 16-segment
epochs at the nominal sample rate the records and lag sums stay valid for at least 640 clocks.

Collisions and their outcomes
-----------------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Host write and lane or epoch-unit read of one state word on one edge
     - The reader gets the new word (forwarded), never an undefined read
   * - Host carrier-rate write against a lane's prefetch
     - Used from pass p if it reaches the memory before window clock 64 p, from the next segment if after 64 p + 63, either in between; the rate is always the old or the new word
   * - Host write to PRN or start words of a slot that is not idle
     - Refused, WRITE_REFUSED set, memory unchanged
   * - Host write to a lane or loop word, to the results memory, to a read-only or unused address
     - Refused, WRITE_REFUSED set
   * - Host read of a results half while the epoch unit writes it
     - The half's valid bit is clear from before its first write until after its last; a read of the word being written returns the new word
   * - Two host accesses
     - Cannot overlap: one transfer at a time
   * - Several lanes waiting on one bank
     - One lane is granted per clock: the lowest-numbered in the base revision, round-robin from the bank's pointer in the eco revision; sums do not depend on the order
   * - Lanes, epoch unit and host on one state memory port
     - Fixed priority: lanes by number, then epoch unit, then host
   * - Dumps, epoch unit and host lag reads on one bank's read port
     - Fixed priority: dumps, then epoch unit, then host
   * - Host lag read of a buffer that a new epoch is overwriting
     - Returns the word as it stands (a partial sum of the new epoch); the change to the new epoch
       has cleared the half's valid bit, so RESULTS_STATUS read after shows the half not valid, or
       valid with another epoch
   * - Strobe with sample 0 of a segment
     - That segment starts the new epoch, k = 0
   * - Strobe with the 64th sample of a segment
     - That segment starts the new epoch, k = 63
   * - Two strobes in one segment
     - The second is an overrun, flagged and counted when its edge is sampled
   * - Strobe less than 16 segments into an epoch
     - Ignored, STROBE_OVERRUN set, counted
   * - No strobe for 512 segments
     - Epoch closes with the timeout flag, STROBE_TIMEOUT set, counted
   * - Enable cleared and set again within one epoch
     - The slot restarts at the next epoch change from its start words, results partial
   * - Event on a STATUS bit in the clock of its W1C clear
     - The bit stays set

Resets during a transfer
~~~~~~~~~~~~~~~~~~~~~~~~

The holding registers on both sides of the crossing have no reset, so a transfer never completes
with cleared data.

.. list-table::
   :header-rows: 1

   * - Reset
     - Phase of the transfer when it is asserted
     - Outcome
   * - rst_n alone
     - Request not yet seen by the core
     - The access is performed after the core leaves reset and is acknowledged then
   * - rst_n alone
     - Core has performed the access, acknowledge not yet seen on the reg_clk side
     - Either the reg_clk side sees the acknowledge and completes with the held read data, or the core performs the access again after reset and acknowledges it; a write may take effect twice with the same address and data, after the reset has cleared the first
   * - rst_n alone
     - Acknowledge seen, request dropped
     - Completes normally; the core does not repeat the access
   * - reg_rst_n alone
     - Any phase
     - reg_ack falls and the transfer is abandoned. A write that the core has already sampled is performed once, with the held address and data; otherwise it is not performed. Read data is discarded. The first request after the reset waits until the core has dropped its acknowledge
   * - Both
     - Any phase
     - Both sides restart; a write may or may not have been performed, never with other data or address

While rst_n is low ``smp_valid`` is ignored and a register request is held without acknowledge.
In the first three clk cycles after rst_n rises ``smp_valid`` and ``epoch_strobe`` must be low.
While reg_rst_n is low ``reg_req`` is ignored and ``reg_ack`` is low. An access in the first reg_clk
cycle after either reset ends completes normally.
