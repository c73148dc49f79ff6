// Chip-shape monitoring correlator array, top level
module sqm_array #(
    parameter NUM_LANES = 2
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire [7:0]  smp_data,
    input  wire        smp_valid,
    input  wire        epoch_strobe,
    input  wire        reg_clk,
    input  wire        reg_rst_n,
    input  wire        reg_req,
    input  wire        reg_write,
    input  wire [9:0]  reg_addr,
    input  wire [31:0] reg_wdata,
    output wire        reg_ack,
    output wire [31:0] reg_rdata,
    output wire        irq,
    input  wire        scan_en,
    input  wire        test_mode,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [7:0]  scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output wire [7:0]  scan_out
);

    localparam integer NUM_PORTS = NUM_LANES + 2;
    localparam integer EPOCH_PORT = NUM_LANES;
    localparam integer HOST_PORT = NUM_LANES + 1;

    // Clocks, resets and test
    wire register_clk;
    wire core_rst_n;
    wire register_rst_n;
    wire test_hold = scan_en | test_mode;

    clock_mux u_clock_mux (
        .func_clk  (reg_clk),
        .test_clk  (clk),
        .test_mode (test_mode),
        .clk_out   (register_clk)
    );

    reset_sync #(
        .SYNC_ASSERT (1)
    ) u_core_reset (
        .clk       (clk),
        .rst_in_n  (rst_n),
        .test_mode (test_mode),
        .rst_out_n (core_rst_n)
    );

    reset_sync #(
        .SYNC_ASSERT (0)
    ) u_reg_reset (
        .clk       (register_clk),
        .rst_in_n  (reg_rst_n),
        .test_mode (test_mode),
        .rst_out_n (register_rst_n)
    );

    assign scan_out = 8'd0;

    // Sample buffer
    wire        seg_start;
    wire [7:0]  sample;
    wire        epoch_change;
    wire [5:0]  start_index;
    wire        parity;
    wire [13:0] epoch_number;
    wire [13:0] closed_epoch;
    wire [9:0]  closed_segments;
    wire        closed_timeout;
    wire [9:0]  segment_count;
    wire        strobe_overrun;
    wire        strobe_timeout;
    wire        sample_overrun;

    sample_buffer u_sample_buffer (
        .clk             (clk),
        .rst_n           (core_rst_n),
        .scan_en         (scan_en),
        .smp_data        (smp_data),
        .smp_valid       (smp_valid),
        .epoch_strobe    (epoch_strobe),
        .seg_start       (seg_start),
        .sample          (sample),
        .epoch_change    (epoch_change),
        .start_index     (start_index),
        .parity          (parity),
        .epoch_number    (epoch_number),
        .closed_epoch    (closed_epoch),
        .closed_segments (closed_segments),
        .closed_timeout  (closed_timeout),
        .segment_count   (segment_count),
        .strobe_overrun  (strobe_overrun),
        .strobe_timeout  (strobe_timeout),
        .sample_overrun  (sample_overrun)
    );

    // State memory ports, lanes first, then the epoch unit and the host
    wire [NUM_PORTS-1:0]    sm_rd_req;
    wire [8*NUM_PORTS-1:0]  sm_rd_addr;
    wire [NUM_PORTS-1:0]    sm_rd_gnt;
    wire [NUM_PORTS-1:0]    sm_rd_valid;
    wire [31:0]             sm_rd_data;
    wire [NUM_PORTS-1:0]    sm_wr_req;
    wire [8*NUM_PORTS-1:0]  sm_wr_addr;
    wire [32*NUM_PORTS-1:0] sm_wr_data;
    wire [NUM_PORTS-1:0]    sm_wr_gnt;

    // Slot sets
    wire [15:0] active;
    wire [15:0] restart;
    wire [15:0] active_prev;
    wire [15:0] restart_prev;

    // Lanes
    wire [4*NUM_LANES-1:0]    dump_valid;
    wire [4*NUM_LANES*38-1:0] dump_entry;
    wire [4*NUM_LANES-1:0]    dump_grant;

    genvar l;
    generate
        for (l = 0; l < NUM_LANES; l = l + 1) begin : gen_lane
            correlator_lane #(
                .LANE (l)
            ) u_lane (
                .clk          (clk),
                .rst_n        (core_rst_n),
                .scan_en      (scan_en),
                .seg_start    (seg_start),
                .epoch_change (epoch_change),
                .start_index  (start_index),
                .parity       (parity),
                .sample       (sample),
                .slot_active  (active[4*l +: 4]),
                .slot_restart (restart[4*l +: 4]),
                .rd_req       (sm_rd_req[l]),
                .rd_addr      (sm_rd_addr[8*l +: 8]),
                .rd_gnt       (sm_rd_gnt[l]),
                .rd_valid     (sm_rd_valid[l]),
                .rd_data      (sm_rd_data),
                .wr_req       (sm_wr_req[l]),
                .wr_addr      (sm_wr_addr[8*l +: 8]),
                .wr_data      (sm_wr_data[32*l +: 32]),
                .wr_gnt       (sm_wr_gnt[l]),
                .dump_valid   (dump_valid[4*l +: 4]),
                .dump_entry   (dump_entry[4*38*l +: 4*38]),
                .dump_grant   (dump_grant[4*l +: 4])
            );
        end
    endgenerate

    // Crossbar
    wire [3:0]              bank_valid;
    wire [4*38-1:0]         bank_entry;
    wire [NUM_LANES-1:0]    wait_clear;
    wire [32*NUM_LANES-1:0] wait_count;

    dump_crossbar #(
        .NUM_LANES (NUM_LANES)
    ) u_crossbar (
        .clk        (clk),
        .rst_n      (core_rst_n),
        .dump_valid (dump_valid),
        .dump_entry (dump_entry),
        .wait_clear (wait_clear),
        .dump_grant (dump_grant),
        .bank_valid (bank_valid),
        .bank_entry (bank_entry),
        .wait_count (wait_count)
    );

    // Banks
    wire [3:0]   eu_req;
    wire [35:0]  eu_addr;
    wire [3:0]   eu_gnt;
    wire [3:0]   eu_rvalid;
    wire [127:0] eu_rdata_i;
    wire [127:0] eu_rdata_q;

    wire [3:0]   lag_req;
    wire [8:0]   lag_addr;
    wire [3:0]   lag_gnt;
    wire [3:0]   lag_rvalid;

    wire [3:0]   bank_read_req;
    wire [35:0]  bank_read_addr;
    wire [3:0]   bank_read_gnt;
    wire [3:0]   bank_read_valid;

    genvar b;
    generate
        for (b = 0; b < 4; b = b + 1) begin : gen_bank
            // Read port sharing. Dumps come first inside the bank, then the epoch unit. A
            // host request reaches the bank only in a clock without an epoch-unit request.
            reg [2:0] lag_flight;

            assign bank_read_req[b] = eu_req[b] | lag_req[b];
            assign bank_read_addr[9*b +: 9] = eu_req[b] ? eu_addr[9*b +: 9] : lag_addr;
            assign eu_gnt[b] = bank_read_gnt[b] & eu_req[b];
            assign lag_gnt[b] = bank_read_gnt[b] & ~eu_req[b];

            // The epoch unit asserts that every valid it sees belongs to one of its own
            // reads. Each host grant is tracked for the three clocks to its data, and that
            // valid goes to the register port alone.
            always @(posedge clk or negedge core_rst_n) begin
                if (!core_rst_n) begin
                    lag_flight <= 3'b000;
                end else begin
                    lag_flight <= {lag_flight[1:0], lag_gnt[b]};
                end
            end

            assign eu_rvalid[b] = bank_read_valid[b] & ~lag_flight[2];
            assign lag_rvalid[b] = bank_read_valid[b] & lag_flight[2];

            accumulation_bank u_bank (
                .clk         (clk),
                .rst_n       (core_rst_n),
                .test_hold   (test_hold),
                .entry_valid (bank_valid[b]),
                .entry       (bank_entry[38*b +: 38]),
                .eu_req      (bank_read_req[b]),
                .eu_addr     (bank_read_addr[9*b +: 9]),
                .eu_gnt      (bank_read_gnt[b]),
                .eu_rvalid   (bank_read_valid[b]),
                .eu_rdata_i  (eu_rdata_i[32*b +: 32]),
                .eu_rdata_q  (eu_rdata_q[32*b +: 32])
            );
        end
    endgenerate

    // Epoch unit
    wire        rm_wr_en;
    wire [7:0]  rm_wr_addr;
    wire [31:0] rm_wr_data;
    wire [1:0]  half_valid;
    wire [27:0] half_epoch;
    wire        results_ready;

    epoch_unit #(
        .NUM_LANES (NUM_LANES)
    ) u_epoch_unit (
        .clk             (clk),
        .rst_n           (core_rst_n),
        .scan_en         (scan_en),
        .seg_start       (seg_start),
        .epoch_change    (epoch_change),
        .closed_epoch    (closed_epoch),
        .closed_segments (closed_segments),
        .closed_timeout  (closed_timeout),
        .active          (active),
        .restart         (restart),
        .active_prev     (active_prev),
        .restart_prev    (restart_prev),
        .eu_req          (eu_req),
        .eu_addr         (eu_addr),
        .eu_gnt          (eu_gnt),
        .eu_rvalid       (eu_rvalid),
        .eu_rdata_i      (eu_rdata_i),
        .eu_rdata_q      (eu_rdata_q),
        .sm_rd_req       (sm_rd_req[EPOCH_PORT]),
        .sm_rd_addr      (sm_rd_addr[8*EPOCH_PORT +: 8]),
        .sm_rd_gnt       (sm_rd_gnt[EPOCH_PORT]),
        .sm_rd_valid     (sm_rd_valid[EPOCH_PORT]),
        .sm_rd_data      (sm_rd_data),
        .sm_wr_req       (sm_wr_req[EPOCH_PORT]),
        .sm_wr_addr      (sm_wr_addr[8*EPOCH_PORT +: 8]),
        .sm_wr_data      (sm_wr_data[32*EPOCH_PORT +: 32]),
        .sm_wr_gnt       (sm_wr_gnt[EPOCH_PORT]),
        .rm_wr_en        (rm_wr_en),
        .rm_wr_addr      (rm_wr_addr),
        .rm_wr_data      (rm_wr_data),
        .half_valid      (half_valid),
        .half_epoch      (half_epoch),
        .results_ready   (results_ready)
    );

    // Memories
    state_memory #(
        .NUM_PORTS (NUM_PORTS)
    ) u_state_memory (
        .clk       (clk),
        .rst_n     (core_rst_n),
        .test_hold (test_hold),
        .rd_req    (sm_rd_req),
        .rd_addr   (sm_rd_addr),
        .rd_gnt    (sm_rd_gnt),
        .rd_valid  (sm_rd_valid),
        .rd_data   (sm_rd_data),
        .wr_req    (sm_wr_req),
        .wr_addr   (sm_wr_addr),
        .wr_data   (sm_wr_data),
        .wr_gnt    (sm_wr_gnt)
    );

    wire        rm_rd_en;
    wire [7:0]  rm_rd_addr;
    wire        rm_rd_valid;
    wire [31:0] rm_rd_data;

    result_memory u_result_memory (
        .clk       (clk),
        .rst_n     (core_rst_n),
        .test_hold (test_hold),
        .wr_en     (rm_wr_en),
        .wr_addr   (rm_wr_addr),
        .wr_data   (rm_wr_data),
        .rd_en     (rm_rd_en),
        .rd_addr   (rm_rd_addr),
        .rd_valid  (rm_rd_valid),
        .rd_data   (rm_rd_data)
    );

    // Register port
    register_port #(
        .NUM_LANES (NUM_LANES)
    ) u_register_port (
        .reg_clk         (register_clk),
        .reg_rst_n       (register_rst_n),
        .reg_req         (reg_req),
        .reg_write       (reg_write),
        .reg_addr        (reg_addr),
        .reg_wdata       (reg_wdata),
        .reg_ack         (reg_ack),
        .reg_rdata       (reg_rdata),
        .clk             (clk),
        .rst_n           (core_rst_n),
        .seg_start       (seg_start),
        .epoch_change    (epoch_change),
        .start_index     (start_index),
        .epoch_number    (epoch_number),
        .segment_count   (segment_count),
        .strobe_overrun  (strobe_overrun),
        .strobe_timeout  (strobe_timeout),
        .sample_overrun  (sample_overrun),
        .results_ready   (results_ready),
        .half_valid      (half_valid),
        .half_epoch      (half_epoch),
        .wait_count      (wait_count),
        .wait_clear      (wait_clear),
        .rd_req          (sm_rd_req[HOST_PORT]),
        .rd_addr         (sm_rd_addr[8*HOST_PORT +: 8]),
        .rd_gnt          (sm_rd_gnt[HOST_PORT]),
        .rd_valid        (sm_rd_valid[HOST_PORT]),
        .rd_data         (sm_rd_data),
        .wr_req          (sm_wr_req[HOST_PORT]),
        .wr_addr         (sm_wr_addr[8*HOST_PORT +: 8]),
        .wr_data         (sm_wr_data[32*HOST_PORT +: 32]),
        .wr_gnt          (sm_wr_gnt[HOST_PORT]),
        .rm_rd_en        (rm_rd_en),
        .rm_rd_addr      (rm_rd_addr),
        .rm_rd_valid     (rm_rd_valid),
        .rm_rd_data      (rm_rd_data),
        .lag_req         (lag_req),
        .lag_addr        (lag_addr),
        .lag_gnt         (lag_gnt),
        .lag_rvalid      (lag_rvalid),
        .lag_rdata_i     (eu_rdata_i),
        .lag_rdata_q     (eu_rdata_q),
        .active          (active),
        .restart         (restart),
        .active_prev     (active_prev),
        .restart_prev    (restart_prev),
        .irq             (irq)
    );

endmodule
