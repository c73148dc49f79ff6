Unit interfaces
===============

The units of sqm_array meet at the ports below. Every unit runs on clk and the core reset
``rst_n`` (the output of the core's reset synchronizer), except the reg_clk half of
``register_port``. Names end in ``_n`` when active low. A request/grant pair is granted
combinationally in the cycle of the request, and a request holds its address and data until it is
granted.

Window timing
-------------

``seg_start`` is high for one clock, in window clock 0. All other window timing counts from it:
window clock c is the c-th clock after the one with ``seg_start``. The epoch fields that come with
``seg_start`` hold until the next ``seg_start``. The slot sets from ``register_port`` change in window
clock 1 of a window that starts an epoch and are stable from then to the next ``seg_start``.

Shadow entry
------------

A shadow entry is 38 bits: ``{first, address[8:0], sum_i[13:0], sum_q[13:0]}`` with ``first`` in bit 37,
the bank address ``{parity, slot[3:0], lag / 4}`` in bits 36:28, I in 27:14 and Q in 13:0.

State memory ports
------------------

Each requester has a read port (``rd_req``, ``rd_addr[7:0]``, ``rd_gnt``; ``rd_valid`` and the shared
``rd_data[31:0]``) and a write port (``wr_req``, ``wr_addr[7:0]``, ``wr_data[31:0]``, ``wr_gnt``). The
data of a read granted in cycle t is on ``rd_data`` with the requester's ``rd_valid`` in cycle t + 3.
A write granted in cycle t is in the macro from edge t + 2, and a read granted in cycle t or later
returns it. Requester index: lanes 0 to NUM_LANES - 1, then the epoch unit, then the host; the lowest
index wins.

Modules
-------

``sample_buffer``
  In: ``smp_data[7:0]``, ``smp_valid``, ``epoch_strobe`` (straight from the ports; it registers them),
  ``scan_en``.
  Out: ``seg_start``; ``sample[7:0]``, which in window clocks 64 to 319 holds sample ``c mod 64`` of
  the processed segment; with ``seg_start``: ``epoch_change``, ``start_index[5:0]`` (k, 0 after a
  timeout), ``parity``, ``epoch_number[13:0]`` (of the processed segment), ``closed_epoch[13:0]``,
  ``closed_segments[9:0]`` and ``closed_timeout`` (of the epoch that closes); ``segment_count[9:0]``
  (segments so far in the current epoch); event pulses ``strobe_overrun``, ``strobe_timeout`` and
  ``sample_overrun``.

``correlator_lane #(LANE)``
  In: ``seg_start``, ``epoch_change``, ``start_index[5:0]``, ``parity``, ``sample[7:0]``,
  ``slot_active[3:0]`` and ``slot_restart[3:0]`` (this lane's four slots of the current epoch),
  ``scan_en``, state memory read and write ports, ``dump_grant[3:0]``.
  Out: ``dump_valid[3:0]``, ``dump_entry[4*38-1:0]`` (bank b's queue head at ``[38 b +: 38]``).

``dump_crossbar #(NUM_LANES)``
  In: ``dump_valid[4*NUM_LANES-1:0]`` and ``dump_entry`` (lane l, bank b at index ``4 l + b``),
  ``wait_clear[NUM_LANES-1:0]``.
  Out: ``dump_grant``, ``bank_valid[3:0]`` and ``bank_entry[4*38-1:0]`` (the granted entry, not yet
  registered), ``wait_count[32*NUM_LANES-1:0]``.
  Holds four ``bank_arbiter #(NUM_LANES)`` (``request``, ``grant``; combinational in this revision).

``accumulation_bank``
  In: ``test_hold``, ``entry_valid``, ``entry[37:0]`` (registered inside at edge 1), ``eu_req``,
  ``eu_addr[8:0]``.
  Out: ``eu_gnt`` (``eu_req`` in a clock with no ``entry_valid``), ``eu_rvalid``, ``eu_rdata_i[31:0]``,
  ``eu_rdata_q[31:0]`` (three clocks after the grant).
  Holds ``u_sram_i`` and ``u_sram_q`` (``sram_512x32``).

``epoch_unit #(NUM_LANES)``
  In: ``seg_start``, ``epoch_change``, ``closed_epoch``, ``closed_segments``, ``closed_timeout``,
  ``active[15:0]``, ``restart[15:0]``, ``active_prev[15:0]``, ``restart_prev[15:0]``, ``scan_en``, the
  four banks' ``eu_gnt``, ``eu_rvalid`` and read data, a state memory read and write port.
  Out: the banks' ``eu_req`` and ``eu_addr``; results write ``rm_wr_en``, ``rm_wr_addr[7:0]``,
  ``rm_wr_data[31:0]``; ``half_valid[1:0]``, ``half_epoch[27:0]`` (half 1 in the upper 14 bits);
  ``results_ready`` (pulse).

``state_memory #(NUM_PORTS)``
  In: ``test_hold`` and ``NUM_PORTS`` read and write ports, packed (port i at ``[8 i +: 8]`` and
  ``[32 i +: 32]``).
  Out: grants, ``rd_valid[NUM_PORTS-1:0]``, ``rd_data[31:0]``. Holds ``u_sram`` (``sram_256x32``).

``result_memory``
  In: ``test_hold``, ``wr_en``, ``wr_addr[7:0]``, ``wr_data[31:0]``, ``rd_en``, ``rd_addr[7:0]``.
  Out: ``rd_valid`` and ``rd_data[31:0]``, three clocks after ``rd_en``. Holds ``u_sram``.

``register_port #(NUM_LANES)``
  reg_clk side: ``reg_clk`` (after ``clock_mux``), ``reg_rst_n`` (synchronized), ``reg_req``,
  ``reg_write``, ``reg_addr[9:0]``, ``reg_wdata[31:0]``, ``reg_ack``, ``reg_rdata[31:0]``.
  Core side in: ``seg_start``, ``epoch_change``, the sample buffer's epoch fields and event pulses,
  ``results_ready``, ``half_valid``, ``half_epoch``, ``wait_count``, a state memory read and write
  port, the results memory read port.
  Core side out: ``active``, ``restart``, ``active_prev``, ``restart_prev``, ``wait_clear``, ``irq``.
  Host lag reads: ``lag_req[3:0]`` (one bank at a time), ``lag_addr[8:0]``, ``lag_gnt[3:0]``,
  ``lag_rvalid[3:0]``, ``lag_rdata_i[127:0]``, ``lag_rdata_q[127:0]``.

``sqm_array``
  The top: ports of the interface document; ``u_clock_mux``, ``u_core_reset``
  (``reset_sync #(.SYNC_ASSERT(1))``), ``u_reg_reset``, ``u_sample_buffer``, ``gen_lane[l].u_lane``,
  ``u_crossbar``, ``gen_bank[b].u_bank``, ``u_epoch_unit``, ``u_state_memory``, ``u_result_memory``,
  ``u_register_port``. ``scan_out`` is tied low until scan insertion; ``test_hold`` is
  ``scan_en | test_mode``. Each bank's read port is shared in the top: the epoch unit's request
  wins, the host's lag request is passed on only in a clock without it, and a three-clock shift
  register per bank follows each host grant, so that ``eu_rvalid`` reaches the epoch unit only for
  its own reads and the register port only for the host's.
