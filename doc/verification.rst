Verification
============

sqm_array is verified against a bit-exact reference model written from the specification, by a
self-checking top-level testbench written from the specification and the interface document, and
by unit benches and a proof where the top level cannot reach. The machine's ``signoff`` command
then judges the bench, the mutants and the coverage, and later the netlists and the layout.

Reference model and cases
-------------------------

``model/sqm_model.py`` follows the specification at sample granularity: it takes samples, strobes
and timed host operations, and gives every record as it completes, register values at given times
and the state memory contents. ``model/make_cases.py`` builds a synthetic C/A signal (several
satellites with their own code delay, Doppler and amplitude, one with a delayed falling edge,
Gaussian noise, 4-bit quantization) and writes the cases in ``tests/cases/`` for the RTL's
NUM_LANES (``make cases``). It refuses to write a case in which a timed operation could fall on
either side of the event it depends on.

The model's bank arbiters grant by fixed priority, as the base revision does, or round-robin, as
the eco revision does. Only the DUMP_WAIT counts differ between the two. ``make cases`` therefore
also writes the ``contention`` and ``timeout`` cases for the eco revision under
``tests/cases/eco/``, from the same samples, strobes and operations as the base cases, and checks
that only the data of their reads differ.

``make model-test`` runs the model's own checks: the first ten chips of PRN 1 to 32 against
IS-GPS-200, the sine/cosine table, one pass against a plain per-sample loop, one whole epoch, the
epoch-unit arithmetic on hand-worked cases, RESULTS_STATUS across four epoch changes, the margin
check, and the dump waits of both arbiters. Seven deliberate mutations of the model must each make
it fail, one of them a model that keeps a half valid across the epoch change.

A case folder holds four files that ``$readmemh`` reads, and ``lag_overwrite`` holds a fifth:

.. list-table::
   :header-rows: 1

   * - File
     - Content
   * - ``samples.hex``
     - One sample per line; the bench presents one every fifth clock
   * - ``strobes.hex``
     - Sample indices at which ``epoch_strobe`` is high for one clock, ending in FFFFFFFF
   * - ``script.hex``
     - Operations ``{op, arg, data}``: 01 wait for a sample, 02 write, 03 read and compare, 04 read,
       05 core reset (samples paused), 06 register-port reset, FF end
   * - ``expected.hex``
     - Records in completion order: ``{epoch, slot}`` and the eight words
   * - ``lags.hex``
     - Lag probes: ``{epoch, slot}``, the slot's 128 lag words (address order) at the end of that
       epoch, and the same words after the first segment of the next-but-one epoch, ending in
       FFFFFFFF

Testbench runs
--------------

``tb/sqm_array_tb.sv`` runs once for each entry below (``make bench``, or the sign-off's bench
and gate-level checks, whose list in ``design.json`` holds every run but ``scan_hold``). Each run
resets both domains first, checks every expected record when its half becomes valid (reading
RESULTS_STATUS before and after), ends with ``BENCH PASS`` only after every expected check has been
made, and has a watchdog.

.. list-table::
   :header-rows: 1

   * - Run
     - What it shows
   * - ``workload``
     - Every slot active, several epochs, results read every epoch; prints ``FIGURE sustained_msps``
       and gives the activity for power
   * - ``slot_start``
     - Slots started at strobes with k = 0, 17, 40 and 63; partial flag; loop updates afterwards
   * - ``reprogram``
     - Writes refused while a slot is not idle; reprogramming after it is idle; disable and enable
       within one epoch restarts the slot
   * - ``aiding``
     - Carrier-rate changes before a prefetch; back-to-back rewrites landing in every clock of the
       window
   * - ``strobe_edges``
     - Strobes at k = 0 and 63, two in a segment, one too soon; STROBE_COUNTS, STATUS, EPOCH_STATUS;
       the context and loop words of a slot stopped after an odd number of passes
   * - ``timeout``
     - No strobe for more than 512 segments; timeout flag, status bit and count
   * - ``contention``
     - All lanes on every bank each pass; DUMP_WAIT against the model's exact counts, then cleared
   * - ``core_reset``
     - rst_n during the epoch unit's results writes and during a context write-back; no half valid,
       enables and status clear, host words unchanged; two more epochs after reconfiguring
   * - ``late_read``
     - A host that reads a results half late, while the epoch unit overwrites it with the
       next-but-one epoch: records read word by word across the whole overwrite window, with
       RESULTS_STATUS before and after each; a record kept only if the half was valid with one
       epoch at both reads, and then equal to the model's; every record read inside the window
       discarded; the run fails if no read lands inside (below)
   * - ``lag_overwrite``
     - The host's lag-read protocol on buffer n of one slot, on time and again in the first window
       of epoch n + 2 after that slot's dumps: kept words are the model's final sums of epoch n, the
       late words are the overwritten ones and are discarded (below)
   * - ``reg_reset``
     - reg_rst_n at its minimum length at every offset of a read and a write; outcome rows of the
       interface document; an access in the first cycle after the reset
   * - ``core_reset_sweep``
     - rst_n at its minimum length at every offset of a read and a write with samples flowing; both
       resets together after random traffic
   * - ``scan_hold``
     - Host writes with scan_en high, then with test_mode high, never reach the state memory. It is
       an extra bench of the sign-off configuration, because with the chains stitched a high
       scan_en shifts every flop and the run cannot pass on the final netlist

Every case run but ``late_read`` and ``lag_overwrite`` also reads lag sums through LAG_SELECT in
its script and compares them with the model: a whole slot per epoch in ``workload``, the first
epoch of every started slot in ``slot_start``, reads during the epoch unit's own reads in
``contention``, and reads across a core reset in ``core_reset``. ``timeout`` runs long enough to
carry DUMP_WAIT past 2^16.

The late read (design review row 13)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The interface document states the outcome of a host read of a results half while the epoch unit
writes it: the half's valid bit is clear from before the first write until after the last, and a
read of the word being written returns the new word; a host that finds the valid bit clear at
either of its RESULTS_STATUS reads, or the epoch changed, drops the record. The ``late_read`` case
(``model/make_cases.py``) runs every slot for 26 epochs of 32 segments with nothing in the script
after the enable, so the bench does the reading itself. For the results of epochs 3 to 26 it reads
the half of epoch n - 2 while the epoch unit writes epoch n into it: RESULTS_STATUS, the eight
words of one record, RESULTS_STATUS, record after record, from a start between 420 clocks before
and 100 clocks after the window clock 0 of the epoch change, which moves from epoch to epoch, until
the half is valid again with epoch n. The records read alternate between slot 0, which the epoch
unit writes first, and a second slot that goes round all slots. After each such window it clears
RESULTS_READY and reads the whole new half as a host on time would, so that all 208 records (at two
lanes) are checked against the model. Its checks:

* Every word read is the old or the new record's word (the epoch unit is the only writer).
* A record read with the half valid with one epoch at both RESULTS_STATUS reads is that epoch's
  record as the model gives it, header included. Any other record is discarded.
* A word read lies inside the overwrite window when a word of the new epoch had already been read
  in that window, at that read or before (so the first write had happened), and the read was
  acknowledged before irq rose for the new results (so the last write and the valid bit were still
  to come). Neither test rests on the valid bit. A record with a word inside the window must have
  been discarded.
* At least one RESULTS_STATUS read in each window sees the half clear, irq rises once per window,
  and the run fails if no read in any window lands inside.
* The other half reads valid with epoch n - 1 at every RESULTS_STATUS read acknowledged before
  window clock 0 of the change to epoch n + 1, and clear at every read requested more than a clock
  after it. A read that spans the change may see either. This is judged at the end of the window,
  so that a record the host would keep is the first failure.

On the design the run passes (at two lanes, and on the eco revision). In its 24 windows it reads
888 words, 290 of them in 50 records inside an overwrite window. 24 records are kept, all of the
new epoch, and 87 discarded, 16 of which mix words of both epochs. No RESULTS_STATUS read in a
window saw the written half valid with its old epoch, since the change to epoch n had cleared it
more than 30 segments before the first read. The first new word was read at window clock 215 at the
earliest, the last read inside a window was acknowledged at clock 745, and irq rose at clock 749
or 750. Of the 222 RESULTS_STATUS reads, 33 came before the change to epoch n + 1 and saw the
other half valid, 187 came after it and saw that half clear, and 2 spanned it. One read, of slot
0's word 2 in the first window, falls on the edge of that word's write (the SRAM model prints its
simultaneous-access warning there), and like every other read it returns the old or the new word.

Failing demonstration. A copy of ``rtl/epoch_unit.v`` in the build folder without the clear at
the epoch change (the lines ``if (epoch_start)`` and ``half_valid[~closed_epoch[0]] <= 1'b0;``
deleted, built with the other RTL files and the bench by the same Verilator command) never clears
a valid bit, and fails the run in its first window::

   BENCH FAIL at 469428.700 ns: epoch 3 over 1: slot 0 read with 7 of its words inside the overwrite
   window (1 old, 7 new), but RESULTS_STATUS reads 0x80018002 before and 0x80018002 after, half 1
   valid with epoch 1, so the host would keep it

that is, a record of epoch 1 under which the epoch unit wrote epoch 3, with seven of its eight
words new, that the host would have kept. The ``workload`` run passes on the same copy, since a
host that reads at RESULTS_READY never meets the overwrite. A copy of the bench whose reads start
900 clocks after the epoch change, past the window, fails at once (``irq is high before epoch 3 is
processed``), so the run cannot pass by reading after the window.

Lag reads across an overwrite
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The interface document gives the lag sums of epoch n the same life as its records: they are valid
from RESULTS_READY until the change to epoch n + 2, whose first dumps overwrite bank buffer
n mod 2, and that change clears the half's valid bit. The ``lag_overwrite`` case
(``model/make_cases.py``) runs every slot for 10 epochs of 32 segments with nothing in the script
after the enable, and its ``lags.hex`` holds one probe per slot: slot n - 1 in buffer n mod 2 for
epochs 1 to 8 at two lanes. For each probe the bench acts as the host twice, with RESULTS_STATUS,
LAG_SELECT, the I and Q words of lags 32 and 33, and RESULTS_STATUS again, and keeps the words
only if both status reads show the half valid with epoch n:

* on time, in epoch n + 1, after it has read the new records;
* late, in the first window of epoch n + 2, from window clock 64 p + 128 + 16 NUM_LANES + 24 for a
  slot of pass p, after the slot's dumps of that window have reached the banks. For pass 3 and the
  later words of other passes this runs past window clock 320, but always before the slot's next
  dumps. Half the probes read the first RESULTS_STATUS and write LAG_SELECT in the last segment of
  epoch n + 1, the other half after the change.

Its checks:

* A word that the host keeps must be epoch n's final sum. This is checked first, so that a kept
  word of another epoch is the failure reported.
* Every word read is either epoch n's final sum or the sum of epoch n + 2's first segment. In the
  late read every word whose two sums differ must be the new one, and at least one must differ, so
  a late read that lands before the overwrite, or after the slot's next dumps, fails.
* The on-time read must be kept and must end before the change to epoch n + 2.
* A RESULTS_STATUS read acknowledged before window clock 0 of epoch n + 2 must show the half valid
  with epoch n, and one requested more than a clock after it must show the half clear.
* Every record is read at its RESULTS_READY and checked against the model, as in ``late_read``.

On the design the run passes (at two lanes, and on the eco revision) in 2.3 s of CPU time.
All 8 on-time reads are kept and all 8 late reads discarded. The 32 late words are all the sums of
epoch n + 2's first segment, read between window clocks 187 and 500, at least 109 clocks before
the slot's next dumps. Each late probe's RESULTS_STATUS values are judged against the change (16
in all): those read in epoch n + 1 show the half valid with epoch n, and every read after the
change shows it clear.

Failing demonstration. A copy of ``rtl/epoch_unit.v`` whose valid bit is cleared only when
processing starts (half n mod 2 at window clock 128 of the first window of epoch n + 3, when the
epoch unit begins to write it again), built with the other RTL files and the bench by the same
Verilator command, fails the first probe::

   BENCH FAIL at 342928.700 ns: slot 0 buffer 1: lag 32 I reads 0xffffff9c, not epoch 1's final sum
   0x00000ace, but RESULTS_STATUS reads 0x80010000 before and 0x80010000 after, half 1 valid with
   epoch 1, so the host would keep it

that is, the sum of epoch 3's first segment, read while RESULTS_STATUS still showed the half valid
with epoch 1. The ``workload`` run passes on that copy.

The eco revision
~~~~~~~~~~~~~~~~

``make eco-bench`` builds the bench on the RTL files that ``make eco-rtl`` lists in
``$(BUILD)/eco/design.json`` (``ECO_BENCH_DESIGN`` names another file) and runs every run above.
The ``contention`` and ``timeout`` runs read their cases from ``tests/cases/eco/`` through the
bench's ``+case_dir`` argument, since their DUMP_WAIT checks follow the arbiter. The target passes
only if every run ends in ``BENCH PASS``. ``make eco-bench-demo`` runs the eco contention case on
the base RTL, where it must fail at the first DUMP_WAIT read.

Unit bench and proof
--------------------

The lanes dump each word once per segment, so the banks' forward path is out of the top-level
bench's reach. ``make bank-test`` runs ``tb/unit/accumulation_bank_tb.v``: random and directed dump
sequences with the same word one, two and three clocks apart, overwrites, and interleaved
epoch-unit reads, against a behavioural array; a same-edge read of a written word returns random
data there, so that only the forward can give the right sum. ``make bank-proof`` proves the stored
sums of a free word for arbitrary dump sequences by k-induction (``formal/accumulation_bank.sby``,
smtbmc with z3), with a macro model that returns an arbitrary value for a same-edge read.

RTL assertions
--------------

.. list-table::
   :header-rows: 1

   * - Module
     - Assertion
   * - ``dump_crossbar``
     - A queue head with no lower-numbered lane waiting is granted in its clock; at most one grant
   * - ``accumulation_bank``
     - An entry granted in clock 0 is set up for writing in clock 3 at its own address (so an
       uncontended dump reaches its word within four clocks, against the six the schedule allows)
   * - ``shadow_queue``
     - No queue is refilled while it still holds an entry
   * - ``state_memory``
     - A read latched on the edge of a write of the same word is always served by the forward
   * - ``correlator_lane``
     - Windows are at least 320 clocks; prefetch and write-back finish in their windows
   * - ``epoch_unit``
     - The next epoch change finds the buffer finished; read data arrives when expected

Gate-level checks of the layout
-------------------------------

Three checks of the project's own run on the final netlist and layout, in ``make signoff``:

.. list-table::
   :header-rows: 1

   * - Target
     - What it checks
   * - ``make scan-shift``
     - Icarus on the final netlist in shift mode: a 3,200-bit pseudo-random pattern through all
       eight chains at once. Each chain's length, found from the first 64 bits out, must equal the
       length traced in the netlist, and every bit must come out unchanged, with no X or Z.
   * - ``make four-state``
     - Icarus on the final netlist with every flop starting at X: both resets at more than their
       minimum lengths, 400 idle clocks, then a register write and read. irq, reg_ack and the chip
       selects and write enables of all ten macros must never be X or Z after reset. scan_out is
       not checked, since its value is unused outside shift.
   * - ``make clock-insertion``
     - Insertion delay (late rise arrival of clk, OCV derates in) at every flop and macro clock
       pin, at most 3.8 ns, and skew (latest minus earliest) at most 0.7 ns, at ss, tt and ff in
       both modes with the extracted parasitics of each corner; and the slew at every pin of the
       clock network against the SDC's limits

Each has a demonstration target that must fail on a bad input: ``scan-shift-demo`` cuts chain 3
in the middle, ``four-state-demo`` takes the reset off the RESULTS_READY status flop (the irq flop
itself would not do, since its input depends only on reset registers), and
``clock-insertion-demo`` puts one flop behind twelve delay cells.

Mutants that survive
--------------------

The sign-off's mutation check draws mutants over all modules and over the control logic. The
mutants below survived the bench in a draw, and each was worked out against the RTL. A mutant
that raised RESULTS_READY one clock early, by dropping the results write from the epoch unit's
finish condition, is now caught: the ``workload`` run checks the clock at which irq rises in
every epoch. It must rise 749, 1,407 or 3,392 clocks after window clock 0 of the next epoch at
two, three or four lanes, the figures of the RTL's schedule with every slot active.

A mutant of lane 1 that inverted bit 3 of the finished code phase as it entered the spare context
for the write-back (``spare_code_phase``) is caught too. No result shows that bit, and a whole
pass adds 64 times the code rate, which leaves bits 0 to 5 alone, so the inversions of two passes
cancel. The ``strobe_edges`` run therefore stops its slot of the last lane (slot 6 at two lanes)
after its 123rd pass and reads its context words back. On that mutant the run fails at the read
of word 9, which returns bit 3 inverted.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Why the ports do not show it
     - How it was shown
   * - ``square_tree``: the ``b & d`` term of the first full-adder carry of stage 5, column 42,
       stuck at 0
     - The carry differs only for I^2 + Q^2 of at least 3,080,192^2. A sample gives at most
       I'^2 + Q'^2 = 6,784 with the sine/cosine table, and an epoch holds at most 32,768
       samples, so a lag's I^2 + Q^2 is at most 32,768^2 x 6,784, about 7.28 x 10^12, below
       9.49 x 10^12.
     - A SymbiYosys proof (``abc pdr``) of the mutated tree against the real one over both
       clocks of a lag, for every I and Q within that bound. The same check fails at
       I = 3,080,192, Q = 0.
   * - ``epoch_unit``: ``DELAY_SUM`` no longer clears ``delay_count``
     - The count is already 0 there. It changes only in ``DELAY_DIVIDE`` and leaves it by
       wrapping from 15 to 0.
     - k-induction (smtbmc with z3) of "``delay_count`` is 0 outside ``DELAY_DIVIDE``" on the
       real and on the mutated epoch unit. A copy that leaves the division at 14 does not pass.
   * - ``epoch_unit``: ``~square_first`` dropped from ``processing_done``
     - The finish also needs the loop stage idle with no slot left. The loop stage finishes the
       last slot only after taking its discriminator, which the divider loads from lag 40 four
       clocks after that lag leaves ``square_first``. So ``square_first`` is 0 whenever the
       other terms hold.
     - An assertion in ``epoch_unit`` (since commit 58e5ccb, after release 1.1): ``square_first``
       is never high while every other term of ``processing_done`` holds. It holds in all thirteen
       runs of ``make bench``. Two copies that held ``square_first`` over broke other assertions
       of the unit first. ``make square-first-demo`` runs ``workload`` on a copy that also sets
       ``square_first`` in the clock in which ``processing_done`` ends the epoch, a stray lag
       behind the last record. The run stops at this assertion at 293,091 ns, one clock after
       the unit finishes epoch 1, before any other error. The same copy stops there in ten runs
       and passes ``reg_reset``, ``core_reset_sweep`` and ``scan_hold``, which process no epoch.
   * - ``correlator_lane`` of lane 1: ``fetch_pass`` loads in every clock except that of
       ``fetch_start``
     - ``fetch_pass`` drives only the read address, which the state memory takes only from the
       granted lane. Prefetch reads are granted from window clock 64 q + 3 and end before the
       context swap at 64 q + 63, which the lane's assertion checks. In those clocks the
       mutated register holds the pass of the clock before, which is q as well.
     - An assertion in ``correlator_lane`` (since commit 58e5ccb): at every granted prefetch read,
       ``fetch_pass`` equals ``phase_slot`` of the clock before, which is what the mutated register
       holds. It holds in all thirteen runs, and fires at the first granted read of a copy that
       loads ``fetch_pass`` with the next pass.
   * - ``correlator_lane`` of lane 0: ``chain_free`` ignores the restart condition
     - In a restart prefetch the fourth read can be granted in the clock in which the zero
       carrier phase enters the chain, one clock early. Its data arrive three clocks later,
       after the zero, and the start words cannot change while the slot is active, so every
       context word and result is the same. Only the order of the lanes' state memory reads
       changes. When lane 1 reads nothing in that pass, a host or epoch-unit read of the state
       memory can be served up to two clocks earlier or later, a latency that the interface
       leaves open. The epoch unit's loop reads then wait for the divider in any case.
     - An assertion in ``correlator_lane``: a chain read is granted only after the write-back
       has left the chain and, in a restart, after the zero carrier phase has entered it
       (``fetch_filled`` not 0). It holds in all thirteen runs. ``make chain-free-demo`` runs
       ``workload`` on a copy with the mutant in lane 0, which stops at this assertion at
       90,126 ns, where lane 0 is granted the read of word 2 for pass 2 in window clock 135, the
       clock in which the zero enters. The copy stops at this assertion at 90,126 ns in
       ``timeout``, ``contention``, ``core_reset``, ``late_read`` and ``lag_overwrite`` too, and
       passes the other seven runs. The mutant without the assertion passes the twelve runs other
       than ``lag_overwrite``, which was not run on it, with 2, 2, 2, 6 and 2 such early grants in
       ``workload``, ``timeout``, ``contention``, ``core_reset`` and ``late_read`` and none in the
       others.

``make chain-free-demo`` and ``make square-first-demo`` edit a copy of the RTL file in the build
folder with sed, build the bench on it and run ``workload``. Each passes only if the run's first
error is its assertion, found by its line in the copy, and fails if the run passes or stops at
anything else. Each takes under two minutes, most of it the Verilator build.
