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

``make model-test`` runs the model's own checks: the first ten chips of PRN 1 to 32 against
IS-GPS-200, the sine/cosine table, one pass against a plain per-sample loop, one whole epoch, the
epoch-unit arithmetic on hand-worked cases, and the margin check. Five deliberate mutations of the
model must each make it fail.

A case folder holds four files that ``$readmemh`` reads:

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

Testbench runs
--------------

``tb/sqm_array_tb.sv`` runs once for each entry below (``make bench``, or the sign-off's bench
check). Each run resets both domains first, checks every expected record when its half becomes valid
(reading RESULTS_STATUS before and after), ends with ``BENCH PASS`` only after every expected check
has been made, and has a watchdog.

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
     - Strobes at k = 0 and 63, two in a segment, one too soon; STROBE_COUNTS, STATUS, EPOCH_STATUS
   * - ``timeout``
     - No strobe for more than 512 segments; timeout flag, status bit and count
   * - ``contention``
     - All lanes on every bank each pass; DUMP_WAIT against the model's exact counts, then cleared
   * - ``core_reset``
     - rst_n during the epoch unit's results writes and during a context write-back; no half valid,
       enables and status clear, host words unchanged; two more epochs after reconfiguring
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

Every case run also reads lag sums through LAG_SELECT and compares them with the model: a whole
slot per epoch in ``workload``, the first epoch of every started slot in ``slot_start``, reads
during the epoch unit's own reads in ``contention``, and reads across a core reset in
``core_reset``. ``timeout`` runs long enough to carry DUMP_WAIT past 2^16.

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
