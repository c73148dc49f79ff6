sqm_array specification
=======================

sqm_array is the chip-shape monitoring correlator array of a GNSS reference-station integrity
monitor. It correlates complex baseband samples of GPS L1 C/A against 64 replica lags, 1/16 chip
apart, for up to ``4 * NUM_LANES`` satellites, so that distorted code chips show up as changes in
the shape of the correlation peak. Every epoch (normally 1 ms) it closes a code delay loop for each
satellite and fits straight lines to both edges of the peak. The host reads the fits through a
request/acknowledge register port. The block is built in sky130 (sky130hd cells and sky130 SRAM
macros) for a core clock of 81.84 MHz, and is implemented flat as one level, ``sqm_array``.

Ports, registers and the host's view of every collision are in the interface document. This
document gives the function, bit for bit, and the implementation plan. The reference model in
``model/`` follows it exactly.

Data flow
---------

Samples arrive one every fifth clock on the west edge and fill one half of a ping-pong buffer of
64-sample segments. When a segment is complete the halves swap, and for the next 320 clocks (the
processing window) every lane works on the finished segment while the other half fills. A lane
serves four satellite slots in turn, one pass of 64 clocks per slot. In a pass it takes one sample
per clock, wipes off the carrier and adds the result, with the sign of the replica code, into 64
lag accumulators for I and 64 for Q. At the end of the pass the accumulators are copied into shadow
queues, one per bank, and these drain through a crossbar into four read-modify-write banks while the
next pass runs. Each bank adds every partial sum into its word for the current epoch.

At each epoch change the banks switch to the other epoch buffer. The epoch unit then reads the
finished buffer slot by slot, closes each slot's delay loop, fits lines to both edges of the peak
and writes one result record per slot into the results memory.

.. list-table:: Units
   :header-rows: 1

   * - Unit
     - Module
     - Count
     - Function
   * - Sample buffer
     - ``sample_buffer``
     - 1
     - Input registers, ping-pong buffer of 2 x 64 samples, segment and epoch sequencing, sample broadcast
   * - Lane
     - ``correlator_lane``
     - NUM_LANES
     - Carrier and code NCOs, sine/cosine table, Gold code, 64-lag I and Q accumulators, four shadow queues, slot context
   * - Crossbar
     - ``dump_crossbar`` with four ``bank_arbiter``
     - 1
     - Grant of each bank to one waiting lane per clock, mux of the granted entry, dump-wait counters
   * - Bank
     - ``accumulation_bank``
     - 4
     - Read-modify-write pipeline over one I and one Q 512x32 macro, forward path, epoch-unit reads
   * - Epoch unit
     - ``epoch_unit``
     - 1
     - Power per lag, delay loop, edge fits, result records, results-half valid bits
   * - State memory
     - ``state_memory``
     - 1
     - 256x32 macro, port arbitration among lanes, epoch unit and host, same-word forward
   * - Results memory
     - ``result_memory``
     - 1
     - 256x32 macro, written by the epoch unit and read by the host, same-word forward
   * - Register port
     - ``register_port``
     - 1
     - reg_clk side of the port, handshake to the core, control and status registers, slot sets, interrupt

Wrappers hold every macro and special cell: ``sram_512x32``, ``sram_256x32``, ``clock_gate``
(sdlclkp), ``sync_bit``, ``reset_sync`` and ``clock_mux``.

NUM_LANES is 2, 3 or 4. The plan set it at the first synthesis to come nearest 38,000 placed
cells, and it is 2, the smallest accepted (``runs/``). Even so the design is larger than planned:
45,178 synthesized and 57,613 placed cells in release 1.0. Of the placed cells, 40,665 are the
synthesized logic, 9,090 repair buffers, 644 the scan enable tree, 103 port buffers, 1,411 the
clock tree and 5,700 antenna diodes (``scripts/cell_split.tcl`` on that run's layout). The 57,171
tap cells and the fillers are not counted. The plan's unit estimates were low, mainly for the
lane, which synthesizes to about 15,700 cells against 13,000. Its four lag accumulator blocks take
2,212 cells each (448 flops, and the operand muxes and adders of 32 sums) and its four shadow
queues 989 each. The epoch unit takes 5,235 cells against 3,500 and the sample buffer 2,395
against 1,800. The flow then removes 4,513 synthesized cells (unread logic and synthesis buffers)
and adds the 16,948 others. No function was cut and nothing was added to reach a size.

Word widths and formats
-----------------------

.. list-table::
   :header-rows: 1

   * - Quantity
     - Format
     - Notes
   * - Sample I, Q
     - 4-bit two's complement each
     - ``smp_data[7:4]`` is I, ``smp_data[3:0]`` is Q
   * - Carrier phase
     - 32-bit unsigned, cycles x 2^32
     - Advances by the carrier rate every sample
   * - Carrier rate
     - 32-bit two's complement, cycles per sample x 2^32
     - Written by the host (aiding from the main receiver)
   * - Sine and cosine
     - 4-bit two's complement, at most 7 in size
     - Table of 64 phases, below
   * - Wiped sample I', Q'
     - 8-bit two's complement
     - At most 112 in size
   * - Lag accumulator, shadow entry
     - 14-bit two's complement, I and Q
     - At most 64 x 112 = 7,168 in size
   * - Code phase
     - 32-bit unsigned fraction of a chip x 2^32
     - A carry out advances the code by one chip
   * - Code rate
     - 32-bit unsigned, chips per sample x 2^32
     - Nominal 2^28 (1/16 chip per sample)
   * - Chip count
     - 10-bit unsigned, 0 to 1022
     - Counts code chips, wraps after 1022
   * - Bank word
     - 32-bit two's complement
     - Sum of a lag over one epoch
   * - Lag power P
     - 64-bit unsigned
     - I^2 + Q^2 of the bank words
   * - Scaled power Ps
     - 32-bit unsigned
     - P >> 16
   * - Discriminator D
     - 16-bit two's complement, fraction x 2^15
     - Normalized early-minus-late power
   * - Edge slope
     - 32-bit two's complement
     - Ps units per lag
   * - Edge mean
     - 32-bit unsigned
     - Ps units
   * - Loop filter state F
     - 32-bit two's complement
     - Saturating sum of D
   * - Epoch number
     - 14-bit unsigned
     - Counts epoch changes since reset, wraps
   * - Segment count
     - 10-bit unsigned
     - Segments in an epoch, 16 to 512

An epoch holds at most 512 segments, so a bank word is at most 512 x 7,168 = 3,670,016 < 2^22 in
size, and P is below 2^45. Ps is therefore below 2^29 and never saturates, and the 32-bit bank word
has nine bits of margin.

Segments and the processing window
----------------------------------

``smp_valid`` marks a sample. Valid samples must lie at least five clocks apart. They are written
in order into the filling half of the sample buffer. The edge that samples the 64th sample of a
segment at the port completes the segment, and the processing window of that segment starts two
clocks later. We number the clocks of a window from 0, the clock in which ``seg_start`` is high
inside the block (so window clock 0 is the second edge after the one that sampled the last sample).
The next segment can complete no sooner than 320 clocks after this one, so windows do not overlap.

A segment whose window would start before window clock 320 of the current window (its last sample
sampled before window clock 318) can only come from samples closer than five clocks apart. Its samples are discarded, the half refills from its first entry,
and SAMPLE_OVERRUN is set. The segment is not counted and is not processed.

In a window the lanes run in lockstep:

.. list-table::
   :header-rows: 1

   * - Window clocks
     - Lane activity
   * - 0 to 63
     - Prefetch of the context for pass 0; write-back and drain of the previous window's pass 3
   * - 64 p + 64 to 64 p + 127, p = 0 to 3
     - Pass p: slot ``4 * LANE + p``, one sample per clock; prefetch for pass p + 1; write-back and drain of pass p - 1

Every pass reads the 64 samples of the segment in order, sample i in window clock 64 p + 64 + i.
Samples are delayed inside the lane by its own pipeline; this changes no result.

Epochs
------

An epoch is a run of whole segments. At every epoch change the bank buffer, the slot sets and the
results half switch. Epoch changes happen only at the start of a processing window.

Strobe
~~~~~~

A strobe is a rising edge of ``epoch_strobe``, sampled on clk. It belongs to the first sample that
arrives in the clock that samples it or later: with a sample in the same clock that sample, else the
next one. Let that sample be sample k (0 to 63) of segment m. When the window of segment m starts,
segment m becomes the first segment of a new epoch, unless the rule for overruns below applies. For
continuing slots the whole of segment m belongs to the new epoch. For a slot that starts in the new
epoch, its first pass skips samples 0 to k - 1, so its start words hold exactly at the strobe
sample. A strobe with sample 0 of a segment (k = 0) therefore changes the epoch on that segment's
boundary with nothing skipped.

Only one strobe can be pending per segment. A second strobe that belongs to the same segment is an
overrun.

Overrun
~~~~~~~

When the window of segment m starts with a pending strobe, the closing epoch would hold the
segments since its first one. If that count is below 16, the strobe is ignored: STROBE_OVERRUN is
set, the overrun counter counts it, and segment m stays in the current epoch. The epoch unit needs
at most 14 x 320 clocks for a whole buffer (see below), so 16 segments is the shortest epoch that it
always finishes. After a core reset the first epoch (epoch 0) starts with the first segment, so a
strobe within the first 16 segments after reset is also an overrun.

Timeout
~~~~~~~

If the current epoch already holds 512 segments when a window starts without a pending strobe, the
epoch closes anyway: that window's segment starts a new epoch with k = 0, the closed epoch's results
carry the timeout flag, STROBE_TIMEOUT is set and the timeout counter counts it. A bank word cannot
wrap, since 512 segments need 22 bits.

Slot sets and restarts
~~~~~~~~~~~~~~~~~~~~~~

Slot s (0 to ``4 * NUM_LANES - 1``) belongs to lane ``s / 4``, pass ``s mod 4``. The host's
SLOT_ENABLE register takes effect only at epoch changes. A restart flag per slot is set whenever the
host's write turns the slot's enable bit from 0 to 1. At each epoch change, in this order:

1. ``active_prev`` = ``active``, ``restart_prev`` = ``restart``
2. ``active`` = SLOT_ENABLE, ``restart`` = SLOT_ENABLE and the restart flags
3. every restart flag is cleared

``active`` and ``restart`` describe the new epoch, ``active_prev`` and ``restart_prev`` the one that
has just closed, which the epoch unit processes. A slot that is not active produces no dumps, no
context writes, no loop updates and no results. After a core reset all four sets and the flags are
clear.

A slot that restarts in an epoch builds its context from its start words at the first pass of that
epoch (after skipping to the strobe sample), with the carrier phase and the lag history cleared.
Its loop state is rebuilt by the epoch unit at the same epoch change, and its results for that epoch
carry the partial flag. Because the flag is set by every 0-to-1 change of the enable bit, a slot
that is disabled and enabled again within one epoch restarts at the next epoch change, even though
its enable reads 1 at both changes.

Host writes to a slot's PRN and start words are accepted only while the slot is idle: its enable
bit is 0 and it is neither in ``active`` nor in ``active_prev``. A slot becomes idle at the second
epoch change after its enable is cleared. A refused write changes nothing and sets WRITE_REFUSED.
This keeps the words that a lane or the epoch unit may read for a running or unprocessed epoch from
changing under them.

Correlator lane
---------------

Each lane works on the slots ``4 * LANE`` to ``4 * LANE + 3``, one per pass. A pass of an active
slot runs the following for each sample i = 0 to 63 of the segment, in order. Samples that a
restarting slot skips (i below k in its first pass) change nothing and add nothing.

1. Carrier wipe-off. With the phase index ``n = carrier_phase[31:26]`` and the table below,

   ``I' = I * cos[n] + Q * sin[n]`` and ``Q' = Q * cos[n] - I * sin[n]``.

2. Code chip. ``c = G1[10] xor G2[a] xor G2[b]``, with the stages numbered 1 to 10 and (a, b) the
   phase-select taps of the slot's PRN.

3. Lag history. ``history = {history[62:0], c}``, so bit j holds the chip of j samples ago and
   lag j is the replica delayed by j samples. Lag 32 is the prompt lag.

4. Accumulation. For j = 0 to 63, ``acc_I[j] += history[j] ? -I' : I'`` and the same for Q. The
   accumulators start every pass from zero.

5. NCOs. ``carrier_phase += carrier_rate`` (mod 2^32). ``code_phase += code_rate`` (mod 2^32), and
   on a carry out both registers step once and the chip count advances (1022 wraps to 0).

The code rate of a pass is ``R + ((C * 681) >>> 20)``, mod 2^32, where C is the carrier rate as a
signed number, the product is exact and ``>>>`` rounds toward minus infinity. 681 / 2^20 is 1/1540
within 0.02%, the ratio of the L1 carrier to the C/A chip rate. R is the slot's start code rate in
its restart epoch, and otherwise the loop's code rate word for the epoch's parity (state memory
words 13 and 15).

The generators follow IS-GPS-200: G1 is ``1 + x^3 + x^10`` and G2 is
``1 + x^2 + x^3 + x^6 + x^8 + x^9 + x^10``. A step shifts stage i into stage i + 1 and loads stage 1
with the feedback (G1: stages 3 xor 10; G2: stages 2, 3, 6, 8, 9 and 10). In a state word, bit i - 1
of a 10-bit field holds stage i. The PRN selects the G2 taps:

.. list-table:: G2 phase-select taps
   :header-rows: 1

   * - PRN
     - Taps
     - PRN
     - Taps
     - PRN
     - Taps
     - PRN
     - Taps
   * - 1
     - 2, 6
     - 9
     - 3, 10
     - 17
     - 1, 4
     - 25
     - 5, 7
   * - 2
     - 3, 7
     - 10
     - 2, 3
     - 18
     - 2, 5
     - 26
     - 6, 8
   * - 3
     - 4, 8
     - 11
     - 3, 4
     - 19
     - 3, 6
     - 27
     - 7, 9
   * - 4
     - 5, 9
     - 12
     - 5, 6
     - 20
     - 4, 7
     - 28
     - 8, 10
   * - 5
     - 1, 9
     - 13
     - 6, 7
     - 21
     - 5, 8
     - 29
     - 1, 6
   * - 6
     - 2, 10
     - 14
     - 7, 8
     - 22
     - 6, 9
     - 30
     - 2, 7
   * - 7
     - 1, 8
     - 15
     - 8, 9
     - 23
     - 1, 3
     - 31
     - 3, 8
   * - 8
     - 2, 9
     - 16
     - 9, 10
     - 24
     - 4, 6
     - 32
     - 4, 9

A PRN outside 1 to 32 selects no G2 taps, and the replica is then G1 alone.

The sine/cosine table holds ``cos[n] = round(7 cos(2 pi n / 64))`` and
``sin[n] = round(7 sin(2 pi n / 64))``. No entry lies on a tie. The cosine column, for n = 0 to 15,
is 7 7 7 7 6 6 6 5 5 4 4 3 3 2 1 1, the quarter that repeats by symmetry.

At the end of the pass, lag j's two sums go to the shadow queue of bank ``j mod 4``, entry
``j / 4``. Each queue offers its head entry to its bank every clock until it is empty. The entry
carries the bank address ``{parity, slot[3:0], j / 4}`` (9 bits), the first flag, and the I and Q
sums. The first flag is set on every dump of the epoch's first segment, and the bank then overwrites
the word instead of adding, so no buffer needs clearing. A queue is never refilled while it still
holds an entry.

The slot context
~~~~~~~~~~~~~~~~

A lane holds only the running slot in flops. Before each pass it reads the slot's context from the
state memory, and after the pass it writes back carrier phase, code phase, chip count and
generator state, and the lag history (5 words). In a restart epoch the first pass takes code phase,
chip count and generators from the start words and clears the carrier phase and the history.

The reads of a pass's context fall in the 64 clocks before the pass (window clocks 64 p to
64 p + 63 for pass p), and the write-back in the 64 clocks after it. So a carrier-rate write that
reaches the state memory before window clock 64 p is used from pass p of that segment on, one that
arrives after window clock 64 p + 63 from the next segment on, and one in between by either.

Dump path and banks
-------------------

Each bank's arbiter grants one waiting queue per clock. The base revision grants the
lowest-numbered waiting lane. The granted queue shifts by one entry. A dump reaches its word four clocks after its
grant:

.. list-table::
   :header-rows: 1

   * - Edge
     - Action
   * - 0
     - The arbiter grants; the granted entry is muxed toward the bank
   * - 1
     - The bank input register holds the entry and drives the read address of both macros
   * - 2
     - The macros latch the read address; data appears after the falling edge
   * - 3
     - The read data register holds both words; the add (or the overwrite) drives the write data
   * - 4
     - The macros write the sums

The schedule needs every dump to reach its word within six clocks of its queue offering it when no
other lane waits for the bank, which the four clocks meet. An assertion in ``accumulation_bank``
checks it. With NUM_LANES lanes each bank takes at most ``16 * NUM_LANES`` dumps in 64 clocks, so
the slowest queue drains within 64 clocks at four lanes and within 48 at three.

The eco revision grants round-robin instead. Each bank keeps a 2-bit pointer to the lane where
priority starts, and the lowest-numbered waiting lane at or after the pointer wins, or else the
lowest-numbered waiting lane. After a grant to lane g the pointer becomes (g + 1) mod NUM_LANES,
and in a clock with no waiting queue it holds. The pointers are control registers on clk, cleared
to lane 0 by the core reset, so the first grant after a reset is the base revision's. A lane that
keeps offering an entry is granted within NUM_LANES grants, and a lone waiting lane wins at once,
so the six-clock bound above holds in both revisions. The sums are the same in both, and only the
dump-wait counters show which lane waited. At two lanes the upper pointer bit is constant and
synthesis removes it, which leaves four pointer flops in all.

When a word is dumped again one or two clocks after an earlier dump of it, the macro read data is
stale (one clock) or undefined (two clocks: read and write of one word on the same edge). The read
data register then takes the sum being written, or the sum written one clock before, in place of
the macro data. The bank therefore gives the same sums for any order of dumps. The lanes' schedule
dumps a word once per segment, so only the bank's unit bench and its proof reach this path.

In the 64 clocks of each window in which no queue drains (window clocks 64 to 127, shifted by the
lane pipeline), and in any clock in which the arbiter grants nothing, the bank's read port serves
the epoch unit, and when the epoch unit does not need it, a host read of the lag sums (LAG_SELECT
and addresses 0x300 to 0x37F in the interface document). Every lag of every slot is therefore
visible to the host, not only the 17 lags that the epoch unit uses.

Epoch unit
----------

The epoch unit processes the buffer of the epoch that has just closed (epoch n, parity ``n mod 2``).
It starts at window clock 128 of the first window of epoch n + 1, when every dump of epoch n has
been written. RESULTS_READY for epoch n comes within 14 x 320 clocks of window clock 0 of that
window, at any sample rate.

At the epoch change it first rebuilds the loop state of every slot in ``restart``: it clears the
filter state (word 14) and writes the slot's start code rate (word 4) into the loop code rate word
that the lane reads in the epoch after the restart epoch. That epoch has the parity of the closed
epoch n, so the word is 13 for an even n and 15 for an odd n. (In the restart epoch itself the lane
reads word 4.)

Then, in slot order, for every slot in ``active_prev``:

1. It reads the bank words of lags 24 to 40 (I and Q) at ``{n mod 2, slot, j / 4}`` of bank
   ``j mod 4``.

2. For each lag ``P[j] = I^2 + Q^2`` (exact, 64 bits) and ``Ps[j] = P[j] >> 16``.

3. Delay discriminator, from the lags half a chip early (24) and late (40): with E = Ps[24] and
   L = Ps[40], ``D = trunc((E - L) * 2^15 / (E + L))``, rounded toward zero, limited to 32767,
   and 0 when E + L is 0.

4. Edge fits. The rising edge uses lags 24 to 31 and the falling edge lags 33 to 40. For each edge,
   with ``y[k] = Ps[first + k]`` and ``x[k] = 2 k - 7`` for k = 0 to 7,
   ``slope = trunc(sum(x[k] y[k]) / 84)`` (rounded toward zero) and ``mean = sum(y[k]) >> 3``.
   The slope is the least-squares slope in Ps units per lag, since ``sum(x^2) = 168`` and x counts
   half lags. The mean is the line's value at the edge's centre (lag 27.5 or 36.5).

5. Delay loop. With S the start code rate (word 4) and F the filter state (word 14),
   ``F' = F + D`` saturated to 32 bits, and
   ``R' = S + (D >>> 5) + (F' >>> 12)`` (mod 2^32, ``>>>`` rounds toward minus infinity).
   If the slot is in ``active`` and not in ``restart``, F' goes to word 14 and R' to the loop code
   rate word of parity ``n mod 2`` (13 or 15), which the lane uses in epoch n + 2. Otherwise nothing
   is written, because the slot's state now belongs to its new start.

6. It writes the slot's record into results half ``n mod 2``.

The loop is proportional-integral. Near lock D is about 2^17 times the code error in chips, on
average over the sample grid. Lags are whole samples, so at exactly 16 samples per chip and without
code Doppler D is flat for errors under half a sample (1/32 chip). An error of 1/2^32 chip per
sample in the rate moves the replica by 16,368 / 2^32 chip per 1 ms epoch,
so the proportional path corrects about 1.6% of the error each epoch and the integral path gives a
damping ratio near 0.7 and a noise bandwidth of about 6 Hz. The two-epoch delay between
measurement and use keeps every pass of an epoch on one rate, which the model can follow exactly.

Results half
~~~~~~~~~~~~

The records of epoch n go to half ``h = n mod 2`` while epoch n + 1 runs. After the last record the
epoch unit sets the half's valid bit, stores n beside it, and raises RESULTS_READY. The change to
epoch n + 2 clears the valid bit, because that epoch's first dumps overwrite bank buffer h, and the
bit stays clear until the records of epoch n + 2 are written. The records and lag sums of epoch n
are therefore valid from RESULTS_READY until the change to epoch n + 2. RESULTS_READY comes within
14 x 320 clocks of window clock 0 of the first window of epoch n + 1, so at the nominal sample rate
the host has at least 640 clocks when epoch n + 1 is 16 segments long, and about 1,700 at four
lanes with every slot active. An epoch with no active slot writes no record and raises no
RESULTS_READY, so its half stays clear from the change that started it. A record of a slot that was
not active keeps its old contents, with its old epoch number.

.. list-table:: Result record (results memory word ``128 h + 8 slot + i``)
   :header-rows: 1

   * - i
     - Bits
     - Content
   * - 0
     - [31:18] epoch number, [17] timeout, [16] partial, [15:10] PRN, [9:0] segment count
     - Header
   * - 1
     - [31:0]
     - Prompt power Ps[32]
   * - 2
     - [31:0]
     - D, sign-extended
   * - 3
     - [31:0]
     - R', the loop's code rate
   * - 4
     - [31:0]
     - Rising-edge slope
   * - 5
     - [31:0]
     - Rising-edge mean
   * - 6
     - [31:0]
     - Falling-edge slope
   * - 7
     - [31:0]
     - Falling-edge mean

Memories
--------

.. list-table::
   :header-rows: 1

   * - Instance
     - Macro
     - Port 0 (write)
     - Port 1 (read)
   * - Bank b I and Q, b = 0 to 3
     - sky130_sram_2kbyte_1rw1r_32x512_8
     - Sums
     - Read for the add; epoch-unit reads in free clocks
   * - State
     - sky130_sram_1kbyte_1rw1r_32x256_8
     - Lanes' write-back, epoch unit, host
     - Lanes' prefetch, epoch unit, host
   * - Results
     - sky130_sram_1kbyte_1rw1r_32x256_8
     - Epoch unit
     - Host

Both ports of a macro act on the same clock edge, and a read of the word being written on that
edge is undefined. ``state_memory`` and ``result_memory`` compare the two addresses that the macro
latches and hand the write data to the reader on a match. An assertion in ``state_memory`` checks
that no read of a word being written is ever served from the macro.

The state memory arbitrates each port by fixed priority: lanes in order of their number, then the
epoch unit, then the host. The lanes use at most ``8 * NUM_LANES`` reads and ``5 * NUM_LANES``
writes in 64 clocks, so the others are served within 32 clocks.

.. list-table:: State memory, word ``16 slot + w``
   :header-rows: 1

   * - w
     - Content
     - Writer
   * - 0
     - PRN in bits [5:0]
     - Host, while idle
   * - 1
     - Carrier rate
     - Host, any time
   * - 2
     - Start code phase
     - Host, while idle
   * - 3
     - Start chip count [29:20], G1 [19:10], G2 [9:0], [31:30] ignored
     - Host, while idle
   * - 4
     - Start code rate
     - Host, while idle
   * - 5 to 7
     - Unused
     - None; host writes are refused
   * - 8
     - Carrier phase
     - Lane
   * - 9
     - Code phase
     - Lane
   * - 10
     - Chip count [29:20], G1 [19:10], G2 [9:0], [31:30] written 0
     - Lane
   * - 11
     - Lag history [31:0]
     - Lane
   * - 12
     - Lag history [63:32]
     - Lane
   * - 13
     - Loop code rate for even epochs
     - Epoch unit
   * - 14
     - Loop filter state F
     - Epoch unit
   * - 15
     - Loop code rate for odd epochs
     - Epoch unit

Every word has one writer. Host writes to words 5 to 15 are refused and set WRITE_REFUSED; the host
may read every word.

Every macro's selects come from flops with a synchronous reset and its addresses from flops without
reset, all of them driving the pins directly. Write data comes from flops too, except in the banks,
where the add drives it from the read data register within the cycle. The wrappers force the selects inactive while
``scan_en`` or ``test_mode`` is high, so shifting neither writes nor reads a macro.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Period
     - Uncertainty (hold / setup)
     - Source
   * - clk
     - clk
     - 12.218 ns (81.84 MHz)
     - 0.05 / 0.35 ns
     - Synthesizer, entering at the southwest corner
   * - reg_clk
     - reg_clk
     - 50 ns (at most 20 MHz)
     - 0.05 / 1.5 ns
     - Host, asynchronous to clk

There is no divided clock. The register port crosses to clk through a four-phase handshake with
two-flop synchronizers each way. Address, write data and write flag are held on the reg_clk side
for the whole transfer, and the read data on the clk side, so both are qualified crossings. These
holding registers have no reset.

Each domain has its own reset. ``reg_rst_n`` is asserted asynchronously and released through a
reset synchronizer. ``rst_n`` is synchronized on both edges: it is sampled by two flops, and the core
registers see its assertion two clocks later, just after a clock edge. A macro write that is
already set up at that edge completes with a consistent address and data, and the synchronous
resets of the macro selects block every later access. A macro can therefore never write a wrong
word during reset.

A core reset alone clears every core control register, including the slot enables, the slot sets,
the results valid bits and the epoch counters, and leaves the SRAM contents as they were, apart
from a write already set up on the edge where the reset takes effect. Samples are ignored while
the core is in reset, and a register request waits for its acknowledge until the core is out of
reset. A register-port reset alone abandons the transfer in progress and leaves the core running.
The outcome of each case is given in the interface document.

.. list-table:: Minimum reset lengths
   :header-rows: 1

   * - Reset
     - Minimum low time
     - What it must cover
   * - rst_n
     - 20 clk periods and 4 reg_clk periods (250 ns at the nominal clocks)
     - Two clocks of synchronization, one clock for the reset to reach every register, and the
       handshake: the reg_clk side must see the core's acknowledge fall (two reg_clk synchronizer
       stages and one register) before the core can raise it again
   * - reg_rst_n
     - 4 reg_clk periods and 8 clk periods (200 ns)
     - The core must see the request fall and drop its acknowledge (two clk synchronizer stages and
       one register) while the reg_clk side is held

Datapath registers (sample buffer, accumulators, shadows, pipeline data, NCO working registers) have
no reset, since each is written before it is used. Control registers are reset.

.. list-table:: Modes
   :header-rows: 1

   * - Mode
     - Clocks
     - Case analysis
   * - func
     - clk at 12.218 ns, reg_clk at 50 ns
     - scan_en = 0, test_mode = 0
   * - shift
     - clk at 50 ns; the register-port domain is clocked from clk through ``clock_mux``
     - test_mode = 1

In shift mode ``scan_en`` is left free, so that both the shift paths and the capture paths are
timed at 20 MHz. In capture the register-port flops and the core flops share clk, so the paths
between the two domains are timed as synchronous paths there, hold included.

Full scan uses 8 chains of about equal length, all shifting on clk. Under ``test_mode`` the
register-port domain is clocked from clk and both synchronized resets are bypassed to their ports.
``test_mode`` changes only while both resets are asserted, so the clock mux never switches a running
clock. Clock gates are sdlclkp cells whose scan enable is ``scan_en``. They gate the accumulator
arrays (idle 64 of 320 clocks), each shadow queue (it moves only on a copy or a grant), the sample
buffer halves (written every fifth clock) and the epoch unit's datapath. No chain ends on the first
stage of a synchronizer.

Floorplan
---------

The outline is derived from the synthesized netlist. At commit b849889 synthesis gives 42,439 cells
with 515,312 um2 of standard cells, and the ten macros cover 2,657,733 um2. At 45% starting
utilization the core needs (515,312 + 2,657,733) / 0.45 = 7,051,211 um2. With a width of 1.5 times
the height this is 3,252.2 x 2,168.1 um, which the floorplan rounds to the site width (0.46 um)
and the row height (2.72 um): a core of 3,252.20 x 2,167.84 um (797 rows, 7.050 mm2). The die adds
22 sites on each side and four rows at the bottom and top (10.12 um and 10.88 um), for
3,272.44 x 2,189.60 um.

This outline was fixed at RTL freeze, and later netlists keep it. The accumulators' carry select,
added after the freeze to meet setup, brought synthesis to 45,188 cells and 533,723 um2 in release
1.1, so the core starts at 45.3% (the floorplan check allows 45 +/- 0.5%). The lane assertions
added since then change ABC's mapping a little, and synthesis of commit bda161d gives 45,109 cells.

.. list-table:: Macro placement (lower-left corner, um)
   :header-rows: 1

   * - Macros
     - Orientation
     - x (I, Q)
     - y
   * - Bank 0
     - MX
     - 1,716.12 and 2,489.22
     - 53.46
   * - Bank 1
     - R0
     - 1,716.12 and 2,489.22
     - 619.26
   * - Bank 2
     - MX
     - 1,716.12 and 2,489.22
     - 1,171.26
   * - Bank 3
     - R0
     - 1,716.12 and 2,489.22
     - 1,723.26
   * - Results memory
     - MX
     - 1,086.34
     - 72.50
   * - State memory
     - R0
     - 1,086.34
     - 962.60

The eight bank macros form two columns (I west, Q east) of four rows at the east edge, 90 um apart
and 90 um from the core's east edge. Banks 0 and 1, and 2 and 3, face each other with their
write-port edges across a shared channel, where the read-modify-write logic and the arbiters are
placed. The channel between banks 1 and 2 takes their read data. The inner channels are 135 um,
except that between banks 0 and 1, which also carries the epoch unit's and register port's wires
to the banks and is 148.8 um after the first global route overflowed there. The outer read
channels take the height that is left (41.4 um). Every macro's top edge lies on a multiple of 6.9 um
(the global router's gcell), so that the SRAM pins, 1.06 um deep at both edges, lie inside one
gcell each. The state and results macros form a column 150 um west of the bank array, which leaves
room for the crossbar. Each macro has a 6 um halo, so every channel keeps at least 14 um of rows
and its cells get taps.

Most of the lanes' wires to the crossbar and the banks cross the channel between the results and
state macros on met1 and met3. The state macro therefore stands 69 um (ten gcells) north of the
core's middle, which makes that channel 493 um high. Centred, it was 424 um, and the first global
route of commit 63d389c filled both layers across the channel's west mouth and overflowed there by
80 tracks. The global router's extra iterations then took clock branches round the state macro,
up to 3.1 mm longer than their pin boxes, and the lanes' launch clocks arrived 1.2 ns late at ss.

Antennas are repaired on the global route, before any wire is laid. The global route's check finds
about as many nets over the rule as the first detailed route would break (849 against 866), nearly
all on the side-area rule of a long met1 to met3 piece between a gate and the via that lifts the
net, where no diffusion is connected. Jumpers move such pieces up a layer at the gate, and diodes
at a 30% margin take the rest. Diodes put into a routed layout land under its met1 wires, which the
router must then move, so one round after the detailed route cost 30 minutes in release 1.1. The
detailed route keeps one round for what is left.

Pins are on the west and south edges only. clk is the southmost west pin, rst_n just above it, and
the sample pins, valid and strobe sit at the middle of the west edge. The register port, irq,
test_mode and scan_en lie on the south edge below the results macro, and each scan_in and scan_out
pair below the strip of flops that its chain serves.

Each bank's read-data register, and the two or three cells between it and the SRAM's dout1 pin,
is placed at the macro's read edge, one row a cell outward from the pin, and held there through
global placement. An SRAM output can drive only 27.56 fF, and left to itself the placer had put
bank 1's register on the far side of the macro, 430 um from its pins. Each bank din0 pin gets a
buf_4 10 um outside the write edge, held there in the same way. The adders then stay beside the
read-data registers, and the wire across the macro ends on that buffer and not on the SRAM's
0.06 um2 input gate, which no diode could protect against 700 um of met4.

The power grid has met1 rails under the rows, met4 straps every 27.14 um and met5 straps every
27.2 um, both 1.6 um wide, and joins the SRAM rings (vccd1, vssd1) on met4. The met5 straps run to
the west and east edges of the die, where the top level joins them (met5 is the top layer here),
and the static drop is judged with the supply fed only at those strap ends. Signals are routed on
met1 to met4.

A signal between two channels has to go round a macro, and the router may take it the long way
when the channel beside the bank column is full. The resizer buffers a net along its Steiner tree,
which crosses the macros, so such a net can come out of the routed repair over the slew limit. In
the eighth route one net between the read channels above and below bank 2 ran 1.94 mm round its
I macro, for 0.72 mm between its pins, and reached 1.155 ns at ss. The routed repair's last pass
therefore reads the extraction of its own route and gives every net over 0.70 ns a buf_8 halfway
along its routed wire, ahead of the loads beyond that point, and routes those nets again.

A clock net gets no such buffer, since a new stage would move the insertion of every sink below
it. The routed repair's first pass instead splits a clock net whose pins read over 0.70 ns on the
extracted route, after its own setup and hold repair, because the resizer stops (EST-0104) on nets
that were changed outside its own steps. A copy of its driver is placed beside it and fed from the same net, and it takes
the loads that make the longer of the two nets' bounding boxes (each with the driver) shortest.
The split nets then reach their sinks sooner than the balanced tree expects. On the routed layout
of run rel13a the split alone brought lane 0's bank 2 accumulators 0.35 ns sooner, which took the
history path into them from +0.313 to -0.038 ns on the placement estimate. So each of the two
drivers gets delay cells in front of it, the longest of clkdlybuf4s50, s25, s18, s15 and clkbuf_2,
4, 8 and 16 that keep its latest sink at least 0.1 ns before the latest sink that it had before
the split. The margin leaves room for the routed wire, which comes out longer than the estimate,
so the split never makes the tree's latest sink later. The settle pass repairs setup and hold on
the new arrivals and judges the split nets' slew, both on its own extraction.

Clock tree
----------

The tree of clk is built by ``flow/clock_tree.tcl`` after placement, from the sinks up, and fed
from the pin at the southwest corner by one trunk. The trunk runs up the west edge to y = 545 um
and then east along the channel between bank rows 0 and 1, which is the one line across the die
that no macro blocks. The bank array, farthest from the pin, therefore sees a few lightly loaded
stages, and the lanes near the pin are delayed to match.

.. list-table::
   :header-rows: 1

   * - Level
     - Cell
     - Placement and load
   * - Root
     - clkinv_16
     - At the clk pin
   * - Trunk
     - clkinv_16
     - Stations at x = 0, 1,800 and 2,450 um on the trunk line, the last between the bank columns;
       the trunk ends at the easternmost branch, and a station beyond it is left out
   * - Tap and branch
     - clkbuf_16 or clkinv_16, then clkinv_16
     - On the trunk line below the branch's regions, at least 40 um from any macro that the wire
       would pass (west of the state and results macros), at most three regions within 1,000 um.
       A branch that reaches past the state macro's north edge climbs west of it, and branches
       within 60 um west of a macro's west edge stand 10 um apart
   * - Repeater
     - clkbuf_16
     - Halfway along a branch wire longer than 1.5 mm, driving the regions at its far end
   * - Region
     - clkinv_16
     - At most 12 gates or 12 free leaves within 400 um and within one zone, never both
   * - Gate
     - sdlclkp_4
     - Under a region; cloned so that each clone drives two leaves within 150 um
   * - Clock mux
     - mux2_8, behind a clkbuf_16 on the trunk line
     - Fed from the nearest trunk net of the clock's own sense, and delayed from there
   * - Leaf
     - clkbuf_16
     - At most 24 registers or macro pins within 120 um

The tap is a buffer where the count of inversions allows, since it loads the trunk less than an
inverter with the same drive. Beside the state macro every met2 and met4 track of the crossbar
channel is taken by signals at two heights, so a branch that has to pass both goes up through the
lanes instead. The global router does not hold clock nets to met3 and met4, and with met1 free
along the trunk line it laid the trunk's first 575 um on met1. The first global route therefore
cuts met1's capacity by 80% in a band round the trunk line, from the west edge to the last trunk
cell or tap. A zone is the part of a band between macro edges across the die
that lies between the macros above and below it, so the west channel beside the bank columns is
one zone and each channel between bank rows is another. Regions and gate clones take children
from one zone only. The channels beside the bank columns are nearly full on met2 and met4 at global
route, and in fourth-route-b a region with children on both sides of bank 1's west edge, and a
branch 8 um from that edge, were routed 2.4 and 3.3 mm round the macro. The 120 um leaf span holds the clock-pin slew at the typical corner
to 150 ps. No clock gate sits on the bank branches. The repeaters came after the fifth route, where
one branch drove regions above bank rows 2 and 3 over 3.6 mm of wire and their inputs saw
0.926 ns of slew at ss. After the build, the latest leaf output under each branch, then each
region, then each gate, mux and free leaf, and last each leaf under a gate is measured at ss, and
an earlier subtree gets a chain of clkdlybuf4s50, clkdlybuf4s25, clkdlybuf4s18 and clkbuf_2 cells
in front of it, the longest that fits in what it lacks, until it lies within 0.2 ns of the latest.
Balancing runs with test_mode at 1, so that the clock mux passes clk and the register-port flops,
which are on clk in the shift mode, are balanced with every other sink. Under a region, behind its
branch's delay cells, the mux's subtree had come 0.11 ns after the latest func sink, and a delay
cell cannot make a subtree earlier.
The window leaves room under the 0.7 ns skew limit for the spread inside a leaf and for the
difference between the placement estimate and the routed layout (about 0.1 ns in the fifth route). Insertion
delay and skew are measured on the routed layout at every corner by ``make clock-insertion``. A
clock net that the routed layout leaves over 0.70 ns of slew is split by the routed repair, with
each half's arrival held near the old one, as described above.

The spread inside that window is also used for setup. The routed repair's last pass times the
layout on its own extraction, and a setup miss within 0.1 ns that cell sizing cannot mend gets a
later capture clock: the last delay cell on its capture path is replaced by the next larger one of
clkdlybuf4s15, clkdlybuf4s18, clkdlybuf4s25 and clkdlybuf4s50. The change stands only if the end's
slack rises, the worst setup and hold of the design do not fall (hold timed with the scan paths,
and kept at 0.05 ns at least), and no sink below the cell arrives later than the latest sink of the
tree, so that insertion delay and skew stay as built. In the eighth route, lane 0's history
register was clocked through 1 ns of lane-branch delay cells at 3.36 ns (ss, late) while its
bank 2 accumulators were captured at 2.87 ns (early), and the path ended at +0.003 ns.

Spare cells and the eco revision
--------------------------------

The eco revision has to be deliverable as a change of metal and vias alone, so that both
revisions share every base layer and the choice between them can wait until the base layers are
committed. The base revision therefore carries spare cells, and the eco revision builds its
round-robin arbiters out of them.

Spares are created by ``flow/spares.tcl`` right after global placement and before the chains are
stitched. Each group has its own conb_1, whose LO output ties every data input of the group low.
The combinational spares, the tie cell and its net are dont_touch, so that timing repair and the
removal of unloaded logic before the detailed route leave them alone. The spare flops are
sdfrtp_1, clocked from clk before the tree is built and reset from the core reset at the nearest
flop, so the tree builder hangs them on ungated leaves and the stitcher takes them into the
chains like any other flop. Their D input is tied low. An ECO then rewires only D and the
functional loads of Q, while Q keeps driving the next scan input, and its flops join existing
clock leaves and chains without any change to the tree or the chain order. A tied-off flop would
need a new branch of a clock leaf and a new chain link in metal, which moves a leaf's load and
the chain timing after sign-off. The flops are not dont_touch, because the tree builder stops on
one (ODB-0370).

.. list-table:: Spare groups
   :header-rows: 1

   * - Group
     - Contents
     - Cells, area
   * - Arbiter (one per bank)
     - 2 each of inv_2, a21boi_2, mux2_2, sdfrtp_1, buf_4, buf_8, dlygate4sd3_1 and diode_2,
       one each of nand2_2, nor2_2, a21oi_2, o21ai_2, and2_2, nand2b_2 and o21ba_2, and the
       conb_1
     - 24, 245.2 um2
   * - General reserve
     - 2 inv_2, 2 nand2_2, 2 nor2_2, 2 sdfrtp_1, one each of a21oi_2, o21ai_2, a21boi_2,
       mux2_2, and2_2, buf_4, buf_8, dlygate4sd3_1, and the conb_1
     - 17, 178.9 um2
   * - Antenna diodes
     - One diode_2, its pin open, beside each gate on the bank arbiters' request nets and their
       buffer trees
     - 225 on rel13a's layout, 2.5 um2 each

The arbiter group is derived from the change itself. At two lanes the base arbiter is one
nor2b_4 giving grant[1] = r1 & ~r0, and grant[0] is r0 itself. In the patched arbiter grant[1]
equals r1 & ~grant[0] for every pointer value, so the nor2b_4 keeps grant[1] once its A input
moves from r0 to the new grant[0], and only grant[0] and the pointer form the changed cone.
Synthesized by Yosys and mapped by ABC to the group's combinational types, that cone takes one
inv_2, one a21boi_2, one mux2_2 and the pointer's dfrtp_1, whose scan twin is sdfrtp_1. The group
holds twice each of these, two buffers of each size for the slew of the request and grant nets,
two delay cells for hold, two diodes for the antenna rule, and one of each other type. Each
arbiter group stands at the mean position of its arbiter's placed cells
(``u_crossbar/gen_bank[b].u_arbiter``), which is on the grant-to-address path between the lanes'
queues and the bank input register.

The general reserve covers the lanes, the crossbar, the sample buffer, the epoch unit and the
register port. The part of the core west of the bank array is cut into tiles of 250 um, and a
tile that holds at least 150 placed cells gets a group at its centre, unless that point lies
within 20 um of a macro. On the placement of run ``spare-trial`` (commit bda161d) this gives 27
reserve groups, so the base carries 555 spare cells in 31 groups (96 at the arbiters), 1.2% of
the 45,109 synthesized cells and 5,811 um2 (1.1% of the standard-cell area). Their inputs never
switch, so they draw only leakage and the clock power of 62 flops and of the leaves that serve
them. On spare-trial's routed base ``make spare-cost`` counts 28 of the 1,694 clock tree cells
that drive spare flops alone (18 leaf clkbuf_16 with one or two spare flops each), and at tt
0.40 mW for the spares and 0.35 mW for those tree cells, 0.4% of the block at the timer's default
activity.

The eco revision moves gates off the arbiters' request nets and their buffer trees, and hangs
request nets behind spare buffers, so that these gates end up on new wires in the crossbar
channel, where met3 and met4 are nearly full and the ECO's route runs long pieces of met2. On
rel13a's base that route broke the antenna rule at three such gates, none within reach of a spare
group's diodes. ``flow/final.tcl`` therefore places a diode_2 beside every gate on those trees,
after the routed repair and before the fill, and leaves its pin open. The diodes join no net and
need no route in the base, and the ECO joins one to a changed net that breaks the rule at the gate
beside it. On rel13a's repaired layout this gives 225 diodes, every one but one within 14 um of
its gate's pin (the last at 15.5 um among bank 2's crossbar muxes, where the rows are full).

``flow/eco.tcl`` makes the eco revision on the base's routed database. It proves the rule for
grant[1] and maps the changed cone as above. For each bank it reads which loads of r0's buffer
tree were grant[0]'s from the base synthesized database (where the arbiter's buf_4 still stands),
moves them to a new grant[0] net, takes for each mapped cell the nearest free spare of its type
within 100 um of the arbiter, and moves pins between nets. The new gates take r0 from the copy in
r0's tree whose driver is nearest the arbiter. Hold misses through the changed cells get a spare
delay cell. A changed net over 0.5 ns of slew at ss on the placement estimate gets a spare buf_8
within 100 um of its driver, or a buf_4 where no buf_8 is free, and failing both the nearest of
either within 200 um, between the driver and all its loads. A buffer at the driver does not help
a net that the router takes the long way: on rel13a's base, bank 2's buffered grant[0] ran from the
arbiter through the crossbar channel to the lane queues and read 0.846 ns at ss. So after the
route the ECO extracts its layout, and a changed net over 0.75 ns gets a second spare buffer: the
free buf_8 (or else buf_4) nearest its routed wire to the worst pin between 30% and 70% of that
wire's length, at most 100 um from it, ahead of the loads beyond that point of the wire. The base's
routed repair puts a new cell halfway, but here the middle of the wire lay in the channel beside
the state macro, 117 um from the nearest free spare buffer. The nets are
routed again and the antenna step follows. After two such rounds a changed net over the
constraints' 0.75 ns stops the script.

Only the changed nets lose their wires, and every other wire is held as it stands. The router
rips up and reroutes neighbouring nets, clock nets among them, whatever their wire type or
dont_touch flag. On spare-trial's routed base, a net that the edit had not touched came out of the
ECO route over the antenna rule, with no spare diode within 100 um of its gate. So ``flow/eco_route.tcl``
writes the edited layout as DEF, and ``flow/eco_hold_route.tcl`` routes it in a session of its
own, in which each net that has wires becomes a special net with its shapes as special wires. The
router sees those only as obstructions. The patches of a wire (RECT in the DEF, such as the met1
pad that pin access leaves beside a cell pin) are read from the DEF itself, because OpenDB's wire
path iterator does not return them. Without them, the router of rel14a's ECO put a released net's
via on a held net's pad twice. The changed nets are routed globally, given jumpers where
their global route breaks the antenna rule, and routed in detail, and their wires are read back
into the ECO's database. A route that stops on a pin without an access point (DRT-1231) is run
again after the change that it asks for: if the pin belongs to a spare that the edit took, the
next free spare of its type takes over its connections, since no cell may move, and otherwise the
pin's nets are routed again. A violation against a held signal net that the router leaves after 20
iterations releases that net, which is routed with the changed nets next time, and the log names
it. The clock tree above its leaves, a reset net, and the scan enable tree's trunk and branches
are never released. A clock leaf may be released: its cells, places and sinks stay as the base
has them, which sign-off's frozen check holds, and the eco layout's insertion, skew and clock slew
are measured again. On rel14a's base a changed net could reach a lane flop's scan input only at
met1 spacing from the leaf on that flop's clock pin. Where a changed net is left against a frozen
net alone at a spare that the edit took, that spare hands its connections to the next free spare
of its type and is not taken again, and the script fails at any other cell. A scan enable leaf may be released, since it is
timed in shift on the eco layout like any other net. A changed net that still breaks the antenna
rule takes a free spare diode within two gcells (14 um) of its gate, because a diode protects only
the piece of wire that it joins. Where none is free, a gate on a slew buffer's output goes back to
the buffer's input net, with the diodes within 14 um of it, and the script fails for any other net.
The script fails unless
every cell of the base stands with the same master in the same place, and sign-off's frozen check
holds ``base_layers`` on the result.

The base route keeps room at the free outputs of the spares. Its router takes a pin without a net
for an obstruction and nothing more, so it ran met1 and met2 over them, and on spare-trial's base
the held route ended with its violations at the outputs of the spare buffers that the edit took.
Before pin access and the first global route, ``flow/spare_reserve.tcl`` puts a routing
obstruction on each free spare output: a met1 pad of 0.29 um and a met2 strip 1.4 um long over it,
at the point of the output's shapes farthest from the cell's inputs where a contact fits and the pad
keeps its spacing to the supply rails. ``flow/final.tcl`` removes them before the database and the
views are written. Covering the whole output on met1 was tried first, and the inputs of the small
cells, which come within 0.17 um of their outputs, then had no access for their tie nets. The
inputs are left open, since the base routes their tie nets, and the edit routes a tie net again
when it takes a pin from it.

Sizes and margins
-----------------

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Derivation
   * - Per-slot sample rate
     - 16.368 Msps
     - 64 samples per slot per 320-clock window at 81.84 MHz
   * - Lane occupancy
     - 256 of 320 clocks
     - 4 passes of 64
   * - Bank load at three lanes
     - 48 dumps per 64 clocks (75%)
     - 3 lanes x 16 lags per bank; mean 2.4 read-modify-writes per clock over four banks
   * - Bank load at four lanes
     - 64 dumps per 64 clocks
     - The arbiter grants every clock and the copy may meet the last grant
   * - Dump latency
     - 4 clocks uncontended, limit 6
     - Bank pipeline above
   * - Largest bank word
     - 3,670,016 (22 bits)
     - 512 segments x 64 samples x 112
   * - State memory load
     - 8 reads and 5 writes per lane per 64 clocks
     - Prefetch and write-back of one slot
   * - Epoch unit time
     - at most 14 x 320 clocks from window clock 0
     - 16 slots, 17 lag reads each, in the clocks that the dumps leave free
   * - Shortest epoch
     - 16 segments
     - Epoch unit time plus its start and the drain of the last segment
   * - Longest epoch
     - 512 segments (2 ms)
     - Timeout
