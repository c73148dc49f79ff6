`timescale 1ns / 1ps

// Top-level testbench of sqm_array
module sqm_array_tb;

    // Case file limits
    localparam int SAMPLE_LIMIT = 1 << 20;
    localparam int STROBE_LIMIT = 1 << 14;
    localparam int SCRIPT_LIMIT = 1 << 14;
    localparam int EXPECT_LIMIT = 9 << 13;
    localparam int SEGMENT_LIMIT = (SAMPLE_LIMIT / 64) + 16;
    localparam int EPOCH_LIMIT = 1 << 14;

    // Register map
    localparam logic [9:0] ADDR_ID = 10'h000;
    localparam logic [9:0] ADDR_SLOT_ENABLE = 10'h001;
    localparam logic [9:0] ADDR_STATUS = 10'h002;
    localparam logic [9:0] ADDR_IRQ_ENABLE = 10'h003;
    localparam logic [9:0] ADDR_RESULTS_STATUS = 10'h004;
    localparam logic [9:0] ADDR_EPOCH_STATUS = 10'h005;
    localparam logic [9:0] ADDR_STROBE_COUNTS = 10'h006;
    localparam logic [9:0] ADDR_LAG_SELECT = 10'h007;
    localparam logic [9:0] ADDR_DUMP_WAIT = 10'h008;
    localparam logic [9:0] ADDR_RESULTS = 10'h200;

    // Script operations
    localparam logic [7:0] OP_WAIT = 8'h01;
    localparam logic [7:0] OP_WRITE = 8'h02;
    localparam logic [7:0] OP_READ = 8'h03;
    localparam logic [7:0] OP_READ_ANY = 8'h04;
    localparam logic [7:0] OP_CORE_RESET = 8'h05;
    localparam logic [7:0] OP_REG_RESET = 8'h06;
    localparam logic [7:0] OP_END = 8'hFF;

    // Swept transfer phases
    localparam int PHASE_REQUEST = 0;
    localparam int PHASE_DROPPED = 1;
    localparam int PHASE_DONE = 2;
    localparam int PHASE_ABANDONED = 3;

    localparam real REG_CLK_PERIOD = 50.0;
    localparam real REG_CLK_PHASE = 3.7;
    localparam int TRANSFER_LIMIT = 2000;
    localparam int POLL_CLOCKS = 640;

    // Clocks from window clock 0 of an epoch to the rise of irq for the epoch before it, with
    // every slot active and none restarting, at 2, 3 and 4 lanes
    localparam int READY_CLOCKS [3] = '{749, 1407, 3392};

    // Ports
    logic clk = 1'b0;
    logic rst_n = 1'b0;
    logic [7:0] smp_data = 8'd0;
    logic smp_valid = 1'b0;
    logic epoch_strobe = 1'b0;
    logic reg_clk = 1'b0;
    logic reg_rst_n = 1'b0;
    logic reg_req = 1'b0;
    logic reg_write = 1'b0;
    logic [9:0] reg_addr = 10'd0;
    logic [31:0] reg_wdata = 32'd0;
    wire reg_ack;
    wire [31:0] reg_rdata;
    wire irq;
    logic scan_en = 1'b0;
    logic test_mode = 1'b0;
    logic [7:0] scan_in = 8'd0;
    wire [7:0] scan_out;

    sqm_array dut (
        .clk          (clk),
        .rst_n        (rst_n),
        .smp_data     (smp_data),
        .smp_valid    (smp_valid),
        .epoch_strobe (epoch_strobe),
        .reg_clk      (reg_clk),
        .reg_rst_n    (reg_rst_n),
        .reg_req      (reg_req),
        .reg_write    (reg_write),
        .reg_addr     (reg_addr),
        .reg_wdata    (reg_wdata),
        .reg_ack      (reg_ack),
        .reg_rdata    (reg_rdata),
        .irq          (irq),
        .scan_en      (scan_en),
        .test_mode    (test_mode),
        .scan_in      (scan_in),
        .scan_out     (scan_out)
    );

    // Clocks
    real clk_period = 12.218;

    initial begin
        void'($value$plusargs("period_ns=%f", clk_period));
        forever begin
            #(clk_period / 2.0);
            clk = 1'b1;
            #(clk_period / 2.0);
            clk = 1'b0;
        end
    end

    // reg_clk starts 3.7 ns in, so its edges drift across clk's phases
    initial begin
        #(REG_CLK_PHASE);
        forever begin
            reg_clk = 1'b1;
            #(REG_CLK_PERIOD / 2.0);
            reg_clk = 1'b0;
            #(REG_CLK_PERIOD / 2.0);
        end
    end

    // Run state
    string test_name = "";
    string case_folder = "";
    logic finished = 1'b0;
    logic monitors_on = 1'b0;
    int num_lanes = 0;
    int num_slots = 0;

    // Check counts
    int record_words = 0;
    int early_words = 0;
    int records_checked = 0;
    int epochs_checked = 0;
    int script_reads = 0;
    int script_unchecked_reads = 0;
    int script_writes = 0;
    int register_checks = 0;
    int status_rechecks = 0;
    int epoch_status_checks = 0;
    int sweep_checks = 0;
    int writes_taken = 0;
    int writes_lost = 0;
    int transfers = 0;
    int lag_reads = 0;
    int longest_lag_read = 0;
    int ready_checks = 0;

    // Case data
    logic [8:0] sample_mem [SAMPLE_LIMIT];
    logic [31:0] strobe_mem [STROBE_LIMIT];
    logic [63:0] script_mem [SCRIPT_LIMIT];
    logic [31:0] expect_mem [EXPECT_LIMIT];
    int record_era [EXPECT_LIMIT / 9];
    int sample_count = 0;
    int strobe_count = 0;
    int script_count = 0;
    int record_count = 0;
    int core_reset_clocks = 0;
    int core_reset_ops = 0;

    // Host side of the register port
    logic port_busy = 1'b0;
    logic script_waiting = 1'b0;
    realtime host_edge_time = -1.0;
    realtime request_time = 0.0;
    realtime acknowledge_time = 0.0;
    logic irq_at_acknowledge = 1'b0;
    int transfer_cycles = 0;
    int hold_cycles = 0;
    logic [4:0] irq_enable_shadow = 5'd0;

    // Sample stream
    int next_sample = 0;
    int strobe_next = 0;
    logic random_stream = 1'b0;
    logic strobe_request = 1'b0;
    logic stream_done = 1'b0;
    int streamed = 0;
    logic core_reset_pending = 1'b0;
    int core_reset_length = 0;
    int core_resets = 0;
    int core_era = 0;
    int era_samples = 0;
    int era_segments = 0;
    realtime segment_start_time [SEGMENT_LIMIT];
    realtime segment_end_time [SEGMENT_LIMIT];

    // Script position
    int script_line = 0;
    logic script_done = 1'b0;

    // Result reading
    int record_next = 0;
    int done_epoch [2];
    logic irq_enable_stale = 1'b0;
    logic reader_busy = 1'b0;
    int served_half [2];
    int served_epoch [2];
    int served_count = 0;
    logic ready_fresh = 1'b1;

    // Epoch bookkeeping for the rate figure, counted from the last core reset
    int epoch_start [EPOCH_LIMIT];
    int epoch_length [EPOCH_LIMIT];
    logic epoch_counted [EPOCH_LIMIT];
    real figure_samples = 0.0;
    real figure_time = 0.0;

    // Reset sweeps
    logic [31:0] word_value [16];
    int sweep_phase = PHASE_DONE;
    logic [31:0] sweep_read_data = 32'd0;
    realtime core_release_time = 0.0;
    int release_sample = 0;
    logic release_noted = 1'b1;

    task automatic fail(input string message);
        if (!finished) begin
            finished = 1'b1;
            $display("BENCH FAIL at %0.3f ns: %s", $realtime, message);
            $finish;
        end
        forever #1000;
    endtask

    task automatic finish_pass();
        int total;
        total = record_words + early_words + script_reads + register_checks + sweep_checks + epoch_status_checks + ready_checks;
        $display("checked %0d record words in %0d records of %0d epochs, %0d RESULTS_STATUS rechecks, %0d words at RESULTS_READY",
                 record_words, records_checked, epochs_checked, status_rechecks, early_words);
        $display("checked %0d script reads (%0d more unchecked, %0d script writes), %0d register values, %0d EPOCH_STATUS values",
                 script_reads, script_unchecked_reads, script_writes, register_checks, epoch_status_checks);
        $display("checked %0d reset outcomes (%0d swept writes taken, %0d not taken) over %0d transfers",
                 sweep_checks, writes_taken, writes_lost, transfers);
        if (lag_reads > 0) $display("%0d lag reads took up to %0d reg_clk cycles each", lag_reads, longest_lag_read);
        if (ready_checks > 0) $display("checked the clock of %0d RESULTS_READY interrupts", ready_checks);
        if (total == 0) fail("the run checked nothing");
        finished = 1'b1;
        $display("BENCH PASS");
        $finish;
        forever #1000;
    endtask

    // Watchdog
    real watchdog_ns = 0.0;

    initial begin
        wait (watchdog_ns > 0.0);
        #(watchdog_ns);
        fail($sformatf("watchdog after %0.0f ns: script line %0d, sample %0d of %0d, record %0d of %0d, %0d transfers",
                       watchdog_ns, script_line + 1, next_sample, sample_count, record_next, record_count, transfers));
    end

    // Port monitors, sampled between reg_clk edges
    realtime reg_reset_time = 0.0;

    always @(negedge reg_rst_n) reg_reset_time = $realtime;

    always @(negedge reg_clk) begin
        if (monitors_on && !finished) begin
            if (!reg_rst_n && reg_ack && $realtime > reg_reset_time + 0.05) begin
                fail($sformatf("reg_ack is high %0.1f ns into reg_rst_n", $realtime - reg_reset_time));
            end
            if (!reg_ack && reg_rdata != 32'd0) begin
                fail($sformatf("reg_rdata is 0x%08h while reg_ack is low", reg_rdata));
            end
        end
    end

    task automatic require_file(input string path);
        int handle;
        handle = $fopen(path, "r");
        if (handle == 0) fail($sformatf("cannot open %s", path));
        $fclose(handle);
    endtask

    task automatic load_case(input string folder);
        int words;
        require_file({folder, "/samples.hex"});
        require_file({folder, "/strobes.hex"});
        require_file({folder, "/script.hex"});
        require_file({folder, "/expected.hex"});

        for (int i = 0; i < SAMPLE_LIMIT; i++) sample_mem[i] = 9'h100;
        for (int i = 0; i < STROBE_LIMIT; i++) strobe_mem[i] = 32'hFFFFFFFF;
        for (int i = 0; i < SCRIPT_LIMIT; i++) script_mem[i] = {OP_END, 56'd0};
        for (int i = 0; i < EXPECT_LIMIT; i++) expect_mem[i] = 32'hFFFFFFFF;
        $readmemh({folder, "/samples.hex"}, sample_mem);
        $readmemh({folder, "/strobes.hex"}, strobe_mem);
        $readmemh({folder, "/script.hex"}, script_mem);
        $readmemh({folder, "/expected.hex"}, expect_mem);

        sample_count = 0;
        while (sample_count < SAMPLE_LIMIT && !sample_mem[sample_count][8]) sample_count++;
        if (sample_count == 0 || sample_count == SAMPLE_LIMIT) fail($sformatf("%s/samples.hex holds %0d samples", folder, sample_count));

        strobe_count = 0;
        while (strobe_count < STROBE_LIMIT && strobe_mem[strobe_count] != 32'hFFFFFFFF) begin
            if (strobe_count > 0 && strobe_mem[strobe_count] <= strobe_mem[strobe_count - 1]) begin
                fail($sformatf("%s/strobes.hex line %0d is not ascending", folder, strobe_count + 1));
            end
            strobe_count++;
        end
        if (strobe_count == STROBE_LIMIT) fail($sformatf("%s/strobes.hex has no end marker", folder));

        script_count = 0;
        core_reset_clocks = 0;
        core_reset_ops = 0;
        while (script_count < SCRIPT_LIMIT && script_mem[script_count][63:56] != OP_END) begin
            if (script_mem[script_count][63:56] == OP_CORE_RESET) begin
                core_reset_clocks += script_mem[script_count][55:32] + 32;
                core_reset_ops++;
            end
            script_count++;
        end
        if (script_count == SCRIPT_LIMIT) fail($sformatf("%s/script.hex has no end operation", folder));

        // Data words may be all ones, so the end marker is looked for in header position only
        words = 0;
        while (words < EXPECT_LIMIT && expect_mem[words] != 32'hFFFFFFFF) words += 9;
        if (words >= EXPECT_LIMIT) fail($sformatf("%s/expected.hex has no end marker", folder));
        record_count = words / 9;
        for (int r = 0; r < record_count; r++) begin
            if (expect_mem[9 * r][31:30] != 2'b00 || expect_mem[9 * r][15:8] != 8'h00) begin
                fail($sformatf("%s/expected.hex record %0d has header 0x%08h", folder, r, expect_mem[9 * r]));
            end
        end

        // Epoch numbers restart after a core reset, so a record whose epoch does not follow on, or
        // whose slot is already in its epoch's group, belongs to the next core reset
        for (int r = 0; r < record_count; r++) begin
            record_era[r] = 0;
            if (r > 0) begin
                record_era[r] = record_era[r - 1];
                if (record_epoch(r) < record_epoch(r - 1)) record_era[r]++;
                for (int q = r - 1; q >= 0 && record_era[q] == record_era[r] && record_epoch(q) == record_epoch(r); q--) begin
                    if (expect_mem[9 * q][7:0] == expect_mem[9 * r][7:0]) begin
                        record_era[r] = record_era[r] + 1;
                        break;
                    end
                end
            end
        end
        if (record_count > 0 && record_era[record_count - 1] > core_reset_ops) begin
            fail($sformatf("%s/expected.hex restarts its epochs %0d times, the script resets the core %0d times",
                           folder, record_era[record_count - 1], core_reset_ops));
        end

        $display("case %s: %0d samples, %0d strobes, %0d script lines, %0d records",
                 folder, sample_count, strobe_count, script_count, record_count);
    endtask

    task automatic host_edge();
        @(negedge reg_clk);
        host_edge_time = $realtime;
    endtask

    task automatic port_acquire(input logic from_script);
        if (from_script) begin
            script_waiting = 1'b1;
            wait (!port_busy);
            script_waiting = 1'b0;
        end else begin
            wait (!port_busy && !script_waiting);
        end
        port_busy = 1'b1;
    endtask

    task automatic port_release();
        port_busy = 1'b0;
    endtask

    // Every input changes, and every output is sampled, on a falling edge. A process woken by a
    // rising edge can race the design's flops under Verilator's scheduling.
    task automatic transfer(input logic write, input logic [9:0] address, input logic [31:0] data,
                            output logic [31:0] read_data);
        int cycles;
        if ($realtime != host_edge_time) host_edge();
        reg_write = write;
        reg_addr = address;
        reg_wdata = write ? data : $urandom();
        reg_req = 1'b1;
        request_time = $realtime;
        cycles = 0;
        do begin
            host_edge();
            cycles++;
            if (cycles > TRANSFER_LIMIT) begin
                fail($sformatf("no reg_ack within %0d reg_clk cycles for a %s of 0x%03h",
                               TRANSFER_LIMIT, write ? "write" : "read", address));
            end
        end while (!reg_ack);
        read_data = reg_rdata;
        acknowledge_time = $realtime;
        irq_at_acknowledge = irq;

        // The request may stay up after reg_ack, and the read data must hold meanwhile
        for (int hold = 0; hold < hold_cycles; hold++) begin
            host_edge();
            cycles++;
            if (!reg_ack) fail($sformatf("reg_ack fell with the request of 0x%03h still high", address));
            if (!write && reg_rdata != read_data) begin
                fail($sformatf("reg_rdata of the read of 0x%03h changed from 0x%08h to 0x%08h while reg_ack was high",
                               address, read_data, reg_rdata));
            end
        end
        reg_req = 1'b0;
        reg_write = $urandom();
        reg_addr = $urandom();
        reg_wdata = $urandom();
        do begin
            host_edge();
            cycles++;
            if (!write && reg_ack && reg_rdata != read_data) begin
                fail($sformatf("reg_rdata of the read of 0x%03h changed from 0x%08h to 0x%08h while reg_ack was high",
                               address, read_data, reg_rdata));
            end
            if (cycles > TRANSFER_LIMIT) begin
                fail($sformatf("reg_ack stays high for %0d reg_clk cycles after the request fell (0x%03h)", TRANSFER_LIMIT, address));
            end
        end while (reg_ack);
        transfer_cycles = cycles;
        transfers++;
        if (write && address == ADDR_IRQ_ENABLE) irq_enable_shadow = data[4:0];
    endtask

    task automatic host_read(input logic from_script, input logic [9:0] address, output logic [31:0] value);
        port_acquire(from_script);
        hold_cycles = from_script ? 0 : $urandom_range(2);
        transfer(1'b0, address, 32'd0, value);
        hold_cycles = 0;
        if (address[9:7] == 3'b110) begin
            lag_reads++;
            if (transfer_cycles > longest_lag_read) longest_lag_read = transfer_cycles;
        end
        port_release();
    endtask

    task automatic host_write(input logic from_script, input logic [9:0] address, input logic [31:0] value);
        logic [31:0] unused;
        port_acquire(from_script);
        transfer(1'b1, address, value, unused);
        port_release();
    endtask

    task automatic check_register(input logic [9:0] address, input logic [31:0] expected, input string name);
        logic [31:0] value;
        host_read(1'b0, address, value);
        register_checks++;
        if (value != expected) begin
            fail($sformatf("%s (0x%03h) reads 0x%08h, expected 0x%08h", name, address, value, expected));
        end
    endtask

    // Resets and values after reset
    task automatic reset_all();
        rst_n = 1'b0;
        reg_rst_n = 1'b0;
        reg_req = 1'b0;
        smp_valid = 1'b0;
        epoch_strobe = 1'b0;
        repeat (7) @(negedge reg_clk);
        if (reg_ack) fail("reg_ack is high at the end of the first reg_rst_n");
        monitors_on = 1'b1;
        #(7.3);
        reg_rst_n = 1'b1;
        @(negedge clk);
        #(2.1);
        rst_n = 1'b1;
        repeat (4) @(negedge clk);
        host_edge();
    endtask

    task automatic check_reset_values();
        logic [31:0] id;
        host_read(1'b0, ADDR_ID, id);
        register_checks++;
        if (id[31:8] != 24'h535101 || id[7:0] < 8'd2 || id[7:0] > 8'd4) fail($sformatf("ID reads 0x%08h", id));
        num_lanes = id[7:0];
        num_slots = 4 * num_lanes;
        check_register(ADDR_SLOT_ENABLE, 32'd0, "SLOT_ENABLE after reset");
        check_register(ADDR_STATUS, 32'd0, "STATUS after reset");
        check_register(ADDR_IRQ_ENABLE, 32'd0, "IRQ_ENABLE after reset");
        check_register(ADDR_RESULTS_STATUS, 32'd0, "RESULTS_STATUS after reset");
        check_register(ADDR_EPOCH_STATUS, 32'd0, "EPOCH_STATUS after reset");
        check_register(ADDR_STROBE_COUNTS, 32'd0, "STROBE_COUNTS after reset");
        for (int lane = 0; lane < 4; lane++) begin
            check_register(ADDR_DUMP_WAIT + lane, 32'd0, $sformatf("DUMP_WAIT[%0d] after reset", lane));
        end
        check_register(ADDR_LAG_SELECT, 32'd0, "LAG_SELECT after reset");

        // Refused write sets WRITE_REFUSED
        host_write(1'b0, 10'h3FF, 32'h5A5A_0FF0);
        check_register(10'h3FF, 32'd0, "unused address after a write");
        check_register(ADDR_STATUS, 32'h0000_0008, "STATUS after a refused write");
        if (irq) fail("irq is high with IRQ_ENABLE clear");
        host_write(1'b0, ADDR_STATUS, 32'h0000_0008);
        check_register(ADDR_STATUS, 32'd0, "STATUS after its W1C");
    endtask

    task automatic present_sample();
        logic strobe;
        strobe = 1'b0;
        if (random_stream) begin
            smp_data = $urandom();
            strobe = strobe_request;
            strobe_request = 1'b0;
        end else begin
            smp_data = sample_mem[next_sample][7:0];
            if (strobe_next < strobe_count && strobe_mem[strobe_next] == next_sample) begin
                strobe = 1'b1;
                strobe_next++;
            end
        end
        smp_valid = 1'b1;
        epoch_strobe = strobe;
        if (era_samples % 64 == 0 && era_samples / 64 < SEGMENT_LIMIT) begin
            segment_start_time[era_samples / 64] = $realtime;
        end
        if (era_samples % 64 == 63 && era_samples / 64 < SEGMENT_LIMIT) begin
            segment_end_time[era_samples / 64] = $realtime;
            era_segments++;
        end
        era_samples++;
        next_sample++;
        streamed++;
    endtask

    task automatic stream_samples();
        int gap;
        gap = 0;
        forever begin
            @(negedge clk);
            if (core_reset_pending) begin
                smp_valid = 1'b0;
                epoch_strobe = 1'b0;
                rst_n = 1'b0;
                core_era++;
                start_core_era();
                repeat (core_reset_length) @(negedge clk);
                rst_n = 1'b1;
                repeat (16) @(negedge clk);
                era_samples = 0;
                era_segments = 0;
                irq_enable_stale = 1'b1;
                core_reset_pending = 1'b0;
                gap = 0;
            end
            if (gap == 0 && (random_stream || next_sample < sample_count)) begin
                present_sample();
                gap = 4;
            end else begin
                smp_valid = 1'b0;
                epoch_strobe = 1'b0;
                smp_data = $urandom();
                if (gap > 0) gap--;
                if (!random_stream && next_sample >= sample_count) stream_done = 1'b1;
            end
        end
    endtask

    task automatic run_script();
        logic [7:0] op;
        logic [23:0] argument;
        logic [31:0] data;
        logic [31:0] value;
        for (script_line = 0; script_line < script_count; script_line++) begin
            {op, argument, data} = script_mem[script_line];
            case (op)
                OP_WAIT: begin
                    if (argument >= sample_count) begin
                        fail($sformatf("script line %0d waits for sample %0d of %0d", script_line + 1, argument, sample_count));
                    end
                    wait (next_sample > argument);
                end
                OP_WRITE: begin
                    host_write(1'b1, argument[9:0], data);
                    script_writes++;
                end
                OP_READ: begin
                    host_read(1'b1, argument[9:0], value);
                    script_reads++;
                    if (value != data) begin
                        fail($sformatf("script line %0d (sample %0d): 0x%03h reads 0x%08h, expected 0x%08h",
                                       script_line + 1, next_sample, argument[9:0], value, data));
                    end
                end
                OP_READ_ANY: begin
                    host_read(1'b1, argument[9:0], value);
                    script_unchecked_reads++;
                end
                OP_CORE_RESET: begin
                    core_reset_length = argument;
                    core_reset_pending = 1'b1;
                    wait (!core_reset_pending);
                end
                OP_REG_RESET: begin
                    port_acquire(1'b1);
                    if ($realtime != host_edge_time) host_edge();
                    reg_rst_n = 1'b0;
                    repeat (argument) host_edge();
                    reg_rst_n = 1'b1;
                    port_release();
                end
                default: fail($sformatf("script line %0d has unknown operation 0x%02h", script_line + 1, op));
            endcase
        end
        script_done = 1'b1;
    endtask

    task automatic start_core_era();
        core_resets++;
        ready_fresh = 1'b1;
        done_epoch[0] = -1;
        done_epoch[1] = -1;
        irq_enable_shadow = 5'd0;
        for (int e = 0; e < EPOCH_LIMIT; e++) begin
            epoch_start[e] = -1;
            epoch_length[e] = -1;
            epoch_counted[e] = 1'b0;
        end
    endtask

    function automatic int record_epoch(input int record);
        return expect_mem[9 * record][29:16];
    endfunction

    task automatic enable_results_irq();
        logic [31:0] value;
        logic [31:0] unused;
        port_acquire(1'b0);
        transfer(1'b0, ADDR_IRQ_ENABLE, 32'd0, value);
        transfer(1'b1, ADDR_IRQ_ENABLE, value | 32'd1, unused);
        port_release();
    endtask

    function automatic int expected_epoch();
        if (record_next >= record_count || record_era[record_next] != core_era) return -1;
        return record_epoch(record_next);
    endfunction

    task automatic check_halves(input logic [31:0] halves);
        int epoch;
        int expected;
        expected = expected_epoch();
        for (int half = 0; half < 2; half++) begin
            if (halves[16 * half + 15]) begin
                epoch = halves[16 * half +: 14];
                if (epoch % 2 != half) begin
                    fail($sformatf("RESULTS_STATUS 0x%08h: half %0d is valid with epoch %0d", halves, half, epoch));
                end
                if (epoch != done_epoch[half] && epoch != expected && expected >= 0) begin
                    fail($sformatf("RESULTS_STATUS 0x%08h: half %0d is valid with epoch %0d, but the next expected results are of epoch %0d",
                                   halves, half, epoch, expected));
                end
            end
        end
    endtask

    task automatic check_group(input int epoch, input int half);
        logic [31:0] value;
        int slot;
        int segments;
        segments = -1;
        while (record_next < record_count && record_epoch(record_next) == epoch && record_era[record_next] == core_era) begin
            slot = expect_mem[9 * record_next][7:0];
            if (slot >= num_slots) begin
                fail($sformatf("expected.hex record %0d names slot %0d of %0d", record_next, slot, num_slots));
            end
            for (int i = 0; i < 8; i++) begin
                host_read(1'b0, ADDR_RESULTS + 128 * half + 8 * slot + i, value);
                record_words++;
                if (value != expect_mem[9 * record_next + 1 + i]) begin
                    fail($sformatf("epoch %0d slot %0d word %0d (0x%03h) reads 0x%08h, expected 0x%08h",
                                   epoch, slot, i, ADDR_RESULTS + 128 * half + 8 * slot + i, value,
                                   expect_mem[9 * record_next + 1 + i]));
                end
                if (i == 0) segments = value[9:0];
            end
            records_checked++;
            record_next++;
        end
        epochs_checked++;
        done_epoch[half] = epoch;
        if (segments >= 0) begin
            epoch_length[epoch] = segments;
            check_epoch_pair(epoch);
        end
        sample_epoch_status();
    endtask

    task automatic serve_ready(input logic [31:0] halves);
        int epoch;
        int half;
        served_count = 0;
        for (int pass = 0; pass < 2; pass++) begin
            check_halves(halves);
            if (record_next < record_count && record_era[record_next] < core_era) begin
                fail($sformatf("the results of epoch %0d (expected.hex record %0d) were not ready before core reset %0d",
                               record_epoch(record_next), record_next, record_era[record_next] + 1));
            end
            epoch = expected_epoch();
            if (epoch < 0) return;
            half = epoch % 2;
            if (!halves[16 * half + 15] || halves[16 * half +: 14] != epoch) return;
            check_group(epoch, half);
            served_half[served_count] = half;
            served_epoch[served_count] = epoch;
            served_count++;
        end
    endtask

    // Records are complete when RESULTS_READY rises, so the last record of the group, the last
    // that the epoch unit writes, is read before anything else. This needs an interrupt that only
    // a newly valid half can have raised: none may have been served after the last clear.
    task automatic check_last_record();
        int epoch;
        int last;
        int slot;
        int half;
        int resets;
        int word;
        logic [31:0] value;
        resets = core_resets;
        epoch = expected_epoch();
        if (epoch < 0) return;
        last = record_next;
        while (last + 1 < record_count && record_epoch(last + 1) == epoch && record_era[last + 1] == core_era) last++;
        slot = expect_mem[9 * last][7:0];
        half = epoch % 2;
        for (int i = 0; i < 3; i++) begin
            word = i == 0 ? 7 : i == 1 ? 3 : 0;
            host_read(1'b0, ADDR_RESULTS + 128 * half + 8 * slot + word, value);
            if (resets != core_resets) return;
            early_words++;
            if (value != expect_mem[9 * last + 1 + word]) begin
                fail($sformatf("epoch %0d slot %0d word %0d reads 0x%08h at RESULTS_READY, expected 0x%08h",
                               epoch, slot, word, value, expect_mem[9 * last + 1 + word]));
            end
        end
    endtask

    task automatic serve_status(output logic quiet);
        logic [31:0] status;
        logic [31:0] halves;
        logic irq_seen;
        int resets;
        resets = core_resets;
        if (irq && ready_fresh && irq_enable_shadow == 5'd1) check_last_record();
        host_read(1'b0, ADDR_STATUS, status);
        irq_seen = irq_at_acknowledge;
        quiet = !status[0];
        if (!status[0]) return;
        if (irq_enable_shadow[0] && !irq_seen && resets == core_resets) begin
            fail($sformatf("irq is low while STATUS reads 0x%08h with IRQ_ENABLE 0x%02h", status, irq_enable_shadow));
        end

        host_read(1'b0, ADDR_RESULTS_STATUS, halves);
        serve_ready(halves);
        host_write(1'b0, ADDR_STATUS, 32'd1);
        ready_fresh = 1'b1;
        forever begin
            host_read(1'b0, ADDR_RESULTS_STATUS, halves);
            if (resets == core_resets) begin
                for (int i = 0; i < served_count; i++) begin
                    status_rechecks++;
                    if (!halves[16 * served_half[i] + 15] || halves[16 * served_half[i] +: 14] != served_epoch[i]) begin
                        fail($sformatf("RESULTS_STATUS 0x%08h after reading epoch %0d: half %0d no longer valid with that epoch",
                                       halves, served_epoch[i], served_half[i]));
                    end
                end
            end
            serve_ready(halves);
            if (served_count == 0) break;
            ready_fresh = 1'b0;
        end
    endtask

    task automatic read_results();
        int idle;
        logic quiet;
        quiet = 1'b0;
        forever begin
            if (irq_enable_stale) begin
                irq_enable_stale = 1'b0;
                enable_results_irq();
            end
            idle = 0;
            while ((quiet || !irq) && idle < POLL_CLOCKS && !irq_enable_stale) begin
                @(negedge clk);
                idle++;
            end
            if (!irq_enable_stale) begin
                reader_busy = 1'b1;
                serve_status(quiet);
                reader_busy = 1'b0;
            end
        end
    endtask

    // Epoch starts from EPOCH_STATUS, placed against the bench's own segment times
    task automatic sample_epoch_status();
        logic [31:0] value;
        int resets;
        int windows;
        int epoch;
        int start;
        realtime boundary;
        logic unclear;
        resets = core_resets;
        host_read(1'b0, ADDR_EPOCH_STATUS, value);
        if (resets != core_resets) return;
        windows = 0;
        unclear = 1'b0;
        for (int segment = 0; segment < era_segments && segment < SEGMENT_LIMIT; segment++) begin
            boundary = segment_end_time[segment] + 2.5 * clk_period;
            if (boundary < request_time - clk_period) windows++;
            else if (boundary < acknowledge_time + 4.0 * clk_period) unclear = 1'b1;
        end
        if (unclear) return;
        epoch = value[13:0];
        start = windows - value[23:14];
        epoch_status_checks++;
        if (start < 0) begin
            fail($sformatf("EPOCH_STATUS 0x%08h counts %0d segments in epoch %0d, but only %0d windows have started",
                           value, value[23:14], epoch, windows));
        end
        if (epoch_start[epoch] < 0) begin
            epoch_start[epoch] = start;
        end else if (epoch_start[epoch] != start) begin
            fail($sformatf("EPOCH_STATUS 0x%08h puts the start of epoch %0d at segment %0d, an earlier read at segment %0d",
                           value, epoch, start, epoch_start[epoch]));
        end
        if (epoch > 0) check_epoch_pair(epoch - 1);
        check_epoch_pair(epoch);
    endtask

    task automatic check_epoch_pair(input int epoch);
        int first;
        int next;
        if (epoch + 1 >= EPOCH_LIMIT || epoch_counted[epoch]) return;
        first = epoch_start[epoch];
        next = epoch_start[epoch + 1];
        if (first < 0 || next < 0 || epoch_length[epoch] < 0) return;
        epoch_counted[epoch] = 1'b1;
        epoch_status_checks++;
        if (next - first != epoch_length[epoch]) begin
            fail($sformatf("epoch %0d holds %0d segments by its records, but EPOCH_STATUS puts it at segments %0d to %0d",
                           epoch, epoch_length[epoch], first, next - 1));
        end
        if (next < SEGMENT_LIMIT && 64 * next < era_samples) begin
            figure_samples += 64.0 * epoch_length[epoch];
            figure_time += segment_start_time[next] - segment_start_time[first];
        end
    endtask

    // The workload run keeps one set of slots after its first epoch, and the epoch unit goes
    // before the host on every port they share, so its results are ready at one fixed clock of
    // each epoch. The clocks are those of the RTL's schedule, and a change of that schedule
    // must update READY_CLOCKS.
    task automatic watch_ready();
        logic previous;
        int first;
        int clocks;
        previous = irq;
        forever begin
            @(negedge clk);
            if (irq && !previous) begin
                first = -1;
                for (int s = 0; s < strobe_count; s++) begin
                    if (strobe_mem[s] / 64 < era_segments) first = strobe_mem[s] / 64;
                end
                if (first < 0) fail("irq rose before the first epoch change");
                clocks = $rtoi(($realtime - segment_end_time[first]) / clk_period - 2.5);
                ready_checks++;
                if (clocks != READY_CLOCKS[num_lanes - 2]) begin
                    fail($sformatf("irq rose at clock %0d of the epoch that starts at segment %0d, expected at clock %0d",
                                   clocks, first, READY_CLOCKS[num_lanes - 2]));
                end
            end
            previous = irq;
        end
    endtask

    // Case runs
    task automatic run_case(input string folder);
        load_case(folder);
        watchdog_ns = (5.0 * sample_count + core_reset_clocks + 120000.0) * clk_period + 50000.0;
        reset_all();
        check_reset_values();
        start_core_era();
        enable_results_irq();
        fork
            stream_samples();
            read_results();
            run_script();
        join_none
        if (test_name == "workload") begin
            fork
                watch_ready();
            join_none
        end
        wait (script_done && stream_done && record_next >= record_count && !reader_busy);
        if (record_words + script_reads == 0) fail("the case compared no record and no script read");
        if (test_name == "workload") begin
            if (ready_checks != epochs_checked) fail($sformatf("%0d RESULTS_READY interrupts for %0d epochs of records", ready_checks, epochs_checked));
            if (figure_time <= 0.0) fail("no complete epoch was placed by EPOCH_STATUS, so the rate cannot be measured");
            $display("FIGURE sustained_msps %0.4f", figure_samples / (figure_time / 1000.0));
        end
        finish_pass();
    endtask

    function automatic logic [9:0] word_address(input int slot);
        return 10'h101 + 10'(16 * slot);
    endfunction

    task automatic init_words();
        for (int slot = 0; slot < num_slots; slot++) begin
            word_value[slot] = $urandom();
            host_write(1'b0, word_address(slot), word_value[slot]);
        end
    endtask

    task automatic verify_words();
        for (int slot = 0; slot < num_slots; slot++) begin
            check_register(word_address(slot), word_value[slot], $sformatf("carrier rate of slot %0d", slot));
        end
    endtask

    task automatic measure_span(output int span);
        logic [31:0] value;
        span = 0;
        for (int i = 0; i < 4; i++) begin
            host_read(1'b0, i[0] ? ADDR_ID : word_address(i), value);
            if (transfer_cycles > span) span = transfer_cycles;
        end
        span = span + 1;
        $display("a transfer takes up to %0d reg_clk cycles; resets are swept over %0d offsets", span - 1, span + 1);
    endtask

    task automatic sweep_step();
        if (sweep_phase == PHASE_REQUEST && reg_ack) begin
            sweep_read_data = reg_rdata;
            reg_req = 1'b0;
            sweep_phase = PHASE_DROPPED;
        end else if (sweep_phase == PHASE_DROPPED && !reg_ack) begin
            sweep_phase = PHASE_DONE;
        end
    endtask

    // One transfer with rst_n, reg_rst_n or both asserted offset cycles and delay ns after its request
    task automatic swept_transfer(input logic write, input logic [9:0] address, input logic [31:0] data,
                                  input int offset, input real delay, input logic core, input logic port,
                                  input real core_length, output int phase_at_reset);
        realtime reset_time;
        int cycles;
        if ($realtime != host_edge_time) host_edge();
        reg_write = write;
        reg_addr = address;
        reg_wdata = data;
        reg_req = 1'b1;
        sweep_phase = PHASE_REQUEST;
        for (int c = 0; c < offset; c++) begin
            host_edge();
            sweep_step();
        end
        #(delay);
        reset_time = $realtime;
        phase_at_reset = sweep_phase;
        if (core) begin
            rst_n = 1'b0;
            core_release_time = reset_time + core_length;
            release_noted = 1'b0;
        end
        if (port) begin
            reg_rst_n = 1'b0;
            reg_req = 1'b0;
            if (sweep_phase != PHASE_DONE) sweep_phase = PHASE_ABANDONED;
        end
        fork
            if (port) begin
                #(4.0 * REG_CLK_PERIOD);
                reg_rst_n = 1'b1;
            end
            if (core) begin
                #(core_length);
                rst_n = 1'b1;
                repeat (3) @(negedge clk);
                release_sample = streamed;
                release_noted = 1'b1;
            end
        join_none

        cycles = 0;
        while (sweep_phase == PHASE_REQUEST || sweep_phase == PHASE_DROPPED) begin
            host_edge();
            cycles++;
            if (core && sweep_phase == PHASE_REQUEST && reg_ack
                && $realtime > reset_time + 2.0 * clk_period + 4.0 * REG_CLK_PERIOD + 1.0
                && $realtime < core_release_time + 2.0 * clk_period) begin
                fail($sformatf("reg_ack rose %0.1f ns into a %0.1f ns rst_n, with the core still in reset",
                               $realtime - reset_time, core_length));
            end
            sweep_step();
            if (cycles > TRANSFER_LIMIT) fail($sformatf("swept transfer to 0x%03h never completes", address));
        end
        transfers++;
        wait (rst_n && reg_rst_n);
        // The next access starts in the first reg_clk cycle after the later release
        host_edge();
    endtask

    task automatic check_write_outcome(input string what, input logic [31:0] value, input logic [31:0] old_value,
                                       input logic [31:0] new_value, input logic must_take, input int offset);
        sweep_checks++;
        if (value == new_value) begin
            writes_taken++;
        end else if (value == old_value && !must_take) begin
            writes_lost++;
        end else begin
            fail($sformatf("%s at offset %0d reads 0x%08h after the reset; the write was 0x%08h over 0x%08h%s",
                           what, offset, value, new_value, old_value, must_take ? ", and the write was acknowledged" : ""));
        end
    endtask

    task automatic run_random_stream();
        random_stream = 1'b1;
        fork
            stream_samples();
        join_none
    endtask

    task automatic test_reg_reset();
        int span;
        int phase;
        int slot;
        int count;
        logic [31:0] old_value;
        logic [31:0] new_value;
        logic [31:0] value;
        logic [31:0] unused;
        real delay;
        watchdog_ns = 3.0e6;
        reset_all();
        check_reset_values();
        run_random_stream();
        init_words();
        measure_span(span);
        count = 0;
        for (int write = 0; write < 2; write++) begin
            for (int offset = 0; offset <= span; offset++) begin
                for (int variant = 0; variant < 3; variant++) begin
                    slot = count % num_slots;
                    count++;
                    old_value = word_value[slot];
                    new_value = old_value ^ ($urandom() | 32'h0001_0000);
                    delay = variant == 0 ? 0.9 : variant == 1 ? 18.4 : 36.1;
                    repeat (1 + 2 * variant) host_edge();
                    swept_transfer(write[0], (write == 0 && variant == 1) ? ADDR_ID : word_address(slot),
                                   new_value, offset, delay, 1'b0, 1'b1, 0.0, phase);
                    if (write == 0 && variant == 1) begin
                        transfer(1'b0, ADDR_ID, 32'd0, value);
                        sweep_checks++;
                        if (value[31:8] != 24'h535101) fail($sformatf("ID reads 0x%08h in the first cycle after reg_rst_n", value));
                    end else begin
                        transfer(1'b0, word_address(slot), 32'd0, value);
                        if (write) begin
                            check_write_outcome($sformatf("carrier rate of slot %0d", slot), value, old_value, new_value,
                                                phase != PHASE_REQUEST, offset);
                            word_value[slot] = value;
                        end else begin
                            sweep_checks++;
                            if (value != old_value) begin
                                fail($sformatf("carrier rate of slot %0d reads 0x%08h in the first cycle after reg_rst_n, expected 0x%08h",
                                               slot, value, old_value));
                            end
                        end
                    end
                end
            end
        end
        verify_words();
        held_clear();
        clear_race();
        finish_pass();
    endtask

    // A strobe within 16 segments of a core reset is an overrun at the end of its segment
    task automatic overrun_strobe(input int segments);
        int target;
        @(negedge clk);
        strobe_request = 1'b1;
        target = streamed + 64 * segments;
        wait (streamed >= target);
    endtask

    // A write acts once, however long the host keeps its request up: an overrun while the
    // request of a W1C clear is still held must stay set
    task automatic held_clear();
        logic [31:0] unused;
        @(negedge clk);
        rst_n = 1'b0;
        repeat (40) @(negedge clk);
        rst_n = 1'b1;
        repeat (8) @(negedge clk);
        host_edge();
        overrun_strobe(2);
        check_register(ADDR_STATUS, 32'h0000_0002, "STATUS after an overrun");
        check_register(ADDR_STROBE_COUNTS, 32'd1, "STROBE_COUNTS after an overrun");

        port_acquire(1'b0);
        hold_cycles = 400;
        fork
            transfer(1'b1, ADDR_STATUS, 32'h0000_0002, unused);
            begin
                wait (reg_ack);
                overrun_strobe(1);
            end
        join
        hold_cycles = 0;
        port_release();
        check_register(ADDR_STATUS, 32'h0000_0002, "STATUS after an overrun during a held W1C clear");
        check_register(ADDR_STROBE_COUNTS, 32'd2, "STROBE_COUNTS after the second overrun");
    endtask

    // A W1C clear acts in one clock, so an overrun just after the acknowledge of the clear must
    // stay set. Each try moves the clear by a clock past the end of the strobe's segment. The
    // core clears before it raises its acknowledge, which passes two reg_clk flops before reg_ack
    // shows it (75 ns at least), and the overrun comes two clocks after the last sample, so the
    // outcome is certain while reg_ack is seen less than six clocks after that sample.
    task automatic clear_race();
        logic [31:0] unused;
        int first;
        int last;
        int applicable;
        int mark;
        realtime segment_end;

        // rst_n is released right after a sample, which the core still ignores, so the next
        // sample is the first of segment 0
        @(negedge clk);
        rst_n = 1'b0;
        repeat (40) @(negedge clk);
        mark = streamed;
        wait (streamed != mark);
        rst_n = 1'b1;
        first = streamed;
        applicable = 0;
        for (int k = 1; k <= 14; k++) begin
            last = first + 64 * k + 63;
            wait (streamed > last - 64);
            strobe_request = 1'b1;
            wait (streamed >= last - 4);
            repeat (k - 1) @(negedge clk);
            fork
                begin
                    wait (streamed > last);
                    segment_end = $realtime;
                end
                begin
                    port_acquire(1'b0);
                    transfer(1'b1, ADDR_STATUS, 32'h0000_0002, unused);
                    port_release();
                end
            join
            if (acknowledge_time < segment_end + 6.0 * clk_period) begin
                applicable++;
                check_register(ADDR_STATUS, 32'h0000_0002,
                               $sformatf("STATUS after an overrun at the end of a segment %0.1f ns before reg_ack of its clear",
                                         acknowledge_time - segment_end));
            end
        end
        if (applicable < 8) fail($sformatf("only %0d clears were acknowledged in time to judge them", applicable));
    endtask

    // EPOCH_STATUS after a core reset counts only the samples that followed it
    task automatic check_fresh_epoch(input int first_sample, input int segments);
        logic [31:0] value;
        int low;
        int high;
        wait (streamed - first_sample >= 64 * segments + 24);
        low = streamed - first_sample;
        host_read(1'b0, ADDR_EPOCH_STATUS, value);
        high = streamed - first_sample + 1;
        if (low / 64 != high / 64) fail($sformatf("EPOCH_STATUS read spans samples %0d to %0d", low, high));
        epoch_status_checks++;
        if (value != {8'd0, 10'(low / 64), 14'd0}) begin
            fail($sformatf("EPOCH_STATUS reads 0x%08h with %0d to %0d samples since rst_n, expected 0x%08h",
                           value, low, high, {8'd0, 10'(low / 64), 14'd0}));
        end
    endtask

    task automatic check_core_cleared(input logic irq_enable_known, input logic [31:0] irq_enable);
        check_register(ADDR_STATUS, 32'd0, "STATUS after rst_n");
        if (irq) fail("irq is high after rst_n");
        check_register(ADDR_SLOT_ENABLE, 32'd0, "SLOT_ENABLE after rst_n");
        check_register(ADDR_RESULTS_STATUS, 32'd0, "RESULTS_STATUS after rst_n");
        check_register(ADDR_STROBE_COUNTS, 32'd0, "STROBE_COUNTS after rst_n");
        if (irq_enable_known) check_register(ADDR_IRQ_ENABLE, irq_enable, "IRQ_ENABLE after rst_n");
    endtask

    task automatic random_traffic(input int count);
        logic [31:0] value;
        int slot;
        for (int i = 0; i < count; i++) begin
            slot = $urandom_range(num_slots - 1);
            case ($urandom_range(7))
                0: host_read(1'b0, 10'($urandom_range(15)), value);
                1: host_read(1'b0, 10'h100 + 10'($urandom_range(255)), value);
                2: host_read(1'b0, 10'h200 + 10'($urandom_range(511)), value);
                3: host_write(1'b0, ADDR_IRQ_ENABLE, $urandom());
                4: host_write(1'b0, ADDR_SLOT_ENABLE, $urandom());
                5: begin
                    word_value[slot] = $urandom();
                    host_write(1'b0, word_address(slot), word_value[slot]);
                end
                6: host_write(1'b0, 10'h105 + 10'(16 * slot), $urandom());
                default: host_write(1'b0, 10'($urandom_range(2, 8)), $urandom());
            endcase
        end
    endtask

    task automatic test_core_reset_sweep();
        int span;
        int phase;
        int slot;
        int count;
        int first_sample;
        logic [9:0] address;
        logic [31:0] old_value;
        logic [31:0] new_value;
        logic [31:0] value;
        logic to_irq_enable;
        logic both;
        real delay;
        real length;
        watchdog_ns = 6.0e6;
        reset_all();
        check_reset_values();
        run_random_stream();
        init_words();
        measure_span(span);
        count = 0;
        for (int round = 0; round < 5; round++) begin
            both = round >= 3;
            for (int offset = 0; offset <= span; offset++) begin
                slot = count % num_slots;
                count++;
                to_irq_enable = (round + offset) % 2 == 0;
                delay = 0.9 + 11.7 * ((round + 2 * offset) % 4);
                length = (round == 2 && !both) ? 60.0 * clk_period : 20.0 * clk_period;
                if (both) random_traffic(4);
                if (round == 0 || round == 3) begin
                    // read swept against the reset
                    address = (offset % 2 == 0) ? ADDR_ID : word_address(slot);
                    old_value = (offset % 2 == 0) ? {24'h535101, 8'(num_lanes)} : word_value[slot];
                    swept_transfer(1'b0, address, $urandom(), offset, delay, 1'b1, both, length, phase);
                    transfer(1'b0, address, 32'd0, value);
                    sweep_checks += both ? 1 : 2;
                    if (!both && sweep_read_data != old_value) begin
                        fail($sformatf("read of 0x%03h with rst_n at offset %0d returns 0x%08h, expected 0x%08h",
                                       address, offset, sweep_read_data, old_value));
                    end
                    if (value != old_value) begin
                        fail($sformatf("0x%03h reads 0x%08h in the first cycle after the reset, expected 0x%08h",
                                       address, value, old_value));
                    end
                    check_core_cleared(1'b1, 32'd0);
                end else begin
                    // write swept against the reset
                    address = to_irq_enable ? ADDR_IRQ_ENABLE : word_address(slot);
                    old_value = to_irq_enable ? 32'd0 : word_value[slot];
                    new_value = to_irq_enable ? 32'(($urandom_range(30) + 1)) : (old_value ^ ($urandom() | 32'h0000_0100));
                    swept_transfer(1'b1, address, new_value, offset, delay, 1'b1, both, length, phase);
                    transfer(1'b0, address, 32'd0, value);
                    check_write_outcome(to_irq_enable ? "IRQ_ENABLE" : $sformatf("carrier rate of slot %0d", slot),
                                        value, old_value, new_value, !both && !to_irq_enable && phase != PHASE_REQUEST, offset);
                    if (to_irq_enable && !both && phase != PHASE_REQUEST && value != 32'd0) begin
                        fail($sformatf("IRQ_ENABLE reads 0x%08h after rst_n, but its write was acknowledged before the reset at offset %0d",
                                       value, offset));
                    end
                    if (!to_irq_enable) word_value[slot] = value;
                    check_core_cleared(1'b1, to_irq_enable ? value : 32'd0);
                    if (to_irq_enable) host_write(1'b0, ADDR_IRQ_ENABLE, 32'd0);
                end
                wait (release_noted);
                first_sample = release_sample;
                check_fresh_epoch(first_sample, 0);
                if (offset % 2 == 0) check_fresh_epoch(first_sample, 1);
            end
        end
        verify_words();
        finish_pass();
    endtask

    // Memories must ignore the host while scan_en or test_mode is high
    task automatic scan_write(input int slot);
        logic [31:0] fresh;
        fresh = word_value[slot] ^ 32'h8421_0FF0 ^ $urandom();
        @(negedge clk);
        scan_en = 1'b1;
        host_write(1'b0, word_address(slot), fresh);
        @(negedge clk);
        scan_en = 1'b0;
        check_register(word_address(slot), word_value[slot],
                       $sformatf("carrier rate of slot %0d after a write with scan_en high", slot));
    endtask

    // Both resets low around every change of test_mode
    task automatic enter_test_mode(input logic value);
        @(negedge clk);
        rst_n = 1'b0;
        reg_rst_n = 1'b0;
        reg_req = 1'b0;
        repeat (40) @(negedge clk);
        test_mode = value;
        repeat (40) @(negedge clk);
        reg_rst_n = 1'b1;
        rst_n = 1'b1;
        repeat (8) @(negedge clk);
        host_edge();
    endtask

    task automatic test_scan_hold();
        watchdog_ns = 2.0e6;
        reset_all();
        check_reset_values();
        init_words();
        verify_words();

        // scan_en high across whole transfers
        for (int slot = 0; slot < num_slots; slot++) scan_write(slot);
        verify_words();

        // the same port and words take the write once scan_en is low
        for (int slot = 0; slot < num_slots; slot += 3) begin
            word_value[slot] = word_value[slot] ^ 32'h0F0F_1234;
            host_write(1'b0, word_address(slot), word_value[slot]);
        end
        verify_words();

        // in test mode the register port runs on clk, and its writes must not reach the memory
        enter_test_mode(1'b1);
        for (int slot = 1; slot < num_slots; slot += 2) begin
            host_write(1'b0, word_address(slot), word_value[slot] ^ 32'h00FF_0001);
        end
        enter_test_mode(1'b0);
        check_core_cleared(1'b1, 32'd0);
        verify_words();
        finish_pass();
    endtask

    // Late reads of a results half (design review row 13). Every slot runs for many epochs of one
    // length. From the results of epoch 3 on, the bench reads the half of epoch n - 2 while the
    // epoch unit overwrites it with epoch n, as a host would that reads late: RESULTS_STATUS, the
    // eight words of one record, RESULTS_STATUS again, record after record, from a start between
    // 420 clocks before and 100 clocks after the epoch change that starts the epoch unit, until
    // the half is valid again with epoch n. The start moves from epoch to epoch, and the records
    // read alternate between slot 0, which the epoch unit writes first, and another slot.
    //
    // Every word read must be the old or the new record's word, since the epoch unit is the only
    // writer and a read of a word being written returns the new word. A record read with the
    // half valid with one epoch before and after must be that epoch's record as the model gives
    // it; any other record is discarded. A word read lies inside the overwrite window when a
    // word of the new epoch had been read at or before it (so the first write had happened) and
    // it was acknowledged before irq rose for the new results (so the last write and the valid
    // bit were still to come); neither of these rests on the valid bit. A record with a word
    // inside the window must have been discarded, and the run fails if no word lands inside.
    // The other half must read valid with epoch n - 1 until the change to epoch n + 1, which
    // clears it. After each window the bench clears RESULTS_READY and reads the whole new half,
    // so that every expected record is checked once against the model as well.
    int late_windows = 0;
    int late_words = 0;
    int late_inside_words = 0;
    int late_inside_records = 0;
    int late_kept = 0;
    int late_discarded = 0;
    int late_torn = 0;
    int late_status_reads = 0;
    int ready_rises = 0;
    realtime ready_rise_time = 0.0;
    int late_first_new_min = 1 << 30;
    int late_first_new_max = -(1 << 30);
    int late_last_inside_max = -(1 << 30);
    int late_start_min = 1 << 30;
    int late_start_max = -(1 << 30);
    int late_valid_windows = 0;
    int late_valid_max = -(1 << 30);
    int late_other_valid = 0;
    int late_other_clear = 0;
    int late_other_spanning = 0;

    task automatic watch_ready_rises();
        logic previous;
        previous = irq;
        forever begin
            @(negedge clk);
            if (irq && !previous) begin
                ready_rises++;
                ready_rise_time = $realtime;
            end
            previous = irq;
        end
    endtask

    function automatic int find_record(input int epoch, input int slot);
        for (int r = 0; r < record_count; r++) begin
            if (record_epoch(r) == epoch && expect_mem[9 * r][7:0] == slot && record_era[r] == 0) return r;
        end
        return -1;
    endfunction

    function automatic logic half_valid_with(input logic [31:0] halves, input int half, input int epoch);
        return halves[16 * half + 15] && halves[16 * half +: 14] == epoch;
    endfunction

    // Window clock of a time, counted from window clock 0 of the segment whose last sample the
    // bench presented at segment_end_time[segment]
    function automatic int window_clock(input realtime when, input int segment);
        return $rtoi($floor((when - segment_end_time[segment]) / clk_period - 2.5 + 0.5));
    endfunction

    realtime late_valid_time = 0.0;
    realtime late_clear_time = 0.0;
    logic late_valid_seen = 1'b0;
    logic late_clear_seen = 1'b0;
    logic [31:0] late_status_values [$];
    realtime late_status_requests [$];
    realtime late_status_acknowledges [$];

    // Notes the last read that saw the half valid before it was first seen clear, and that one
    task automatic late_status(input int half, output logic [31:0] halves);
        host_read(1'b0, ADDR_RESULTS_STATUS, halves);
        late_status_reads++;
        late_status_values.push_back(halves);
        late_status_requests.push_back(request_time);
        late_status_acknowledges.push_back(acknowledge_time);
        if (!halves[16 * half + 15] && !late_clear_seen) begin
            late_clear_seen = 1'b1;
            late_clear_time = acknowledge_time;
        end
        if (halves[16 * half + 15] && !late_clear_seen) begin
            late_valid_seen = 1'b1;
            late_valid_time = acknowledge_time;
        end
    endtask

    // A RESULTS_STATUS read acknowledged before window clock 0 of an epoch change sees the value
    // from before it, and one requested a clock after it the value from after it. A read that
    // spans the change may see either.
    function automatic realtime change_time(input int segment);
        return segment_end_time[segment] + 2.5 * clk_period;
    endfunction

    // The other half holds epoch new_epoch - 1 until the change at segment, which clears it
    task automatic judge_other_half(input int half, input int new_epoch, input int segment);
        realtime change;
        logic [31:0] halves;
        logic earlier;
        logic later;
        change = change_time(segment);
        for (int i = 0; i < late_status_values.size(); i++) begin
            halves = late_status_values[i];
            earlier = late_status_acknowledges[i] < change;
            later = late_status_requests[i] > change + clk_period;
            if (earlier) late_other_valid++;
            else if (later) late_other_clear++;
            else late_other_spanning++;
            if (earlier && !half_valid_with(halves, 1 - half, new_epoch - 1)) begin
                fail($sformatf("RESULTS_STATUS 0x%08h before the change to epoch %0d: half %0d is not valid with epoch %0d",
                               halves, new_epoch + 1, 1 - half, new_epoch - 1));
            end
            if (later && halves[16 * (1 - half) + 15]) begin
                fail($sformatf("RESULTS_STATUS 0x%08h after the change to epoch %0d: half %0d is still valid",
                               halves, new_epoch + 1, 1 - half));
            end
            if (!earlier && !later && halves[16 * (1 - half) + 15] && !half_valid_with(halves, 1 - half, new_epoch - 1)) begin
                fail($sformatf("RESULTS_STATUS 0x%08h at the change to epoch %0d: half %0d is valid with another epoch than %0d",
                               halves, new_epoch + 1, 1 - half, new_epoch - 1));
            end
        end
    endtask

    // One late window: the epoch unit writes epoch new_epoch into the half that holds new_epoch - 2
    task automatic late_window(input int new_epoch, input int segment, input int lead_samples, input int lead_clocks,
                               input int other_slot);
        int half;
        int old_epoch;
        int rises;
        int start_clock;
        int first_new_clock;
        int last_inside_clock;
        int inside_words;
        int inside_records;
        int count;
        int slot;
        int old_record;
        int new_record;
        int epoch;
        int match;
        logic new_seen;
        logic done;
        logic in_window;
        logic any_old;
        logic any_new;
        int record_inside;
        int old_words;
        int new_words;
        logic [31:0] status_before;
        logic [31:0] status_after;
        logic [31:0] value [8];
        logic word_inside [8];
        realtime start_time;
        realtime new_time;
        realtime last_inside_time;

        half = new_epoch % 2;
        old_epoch = new_epoch - 2;
        wait (next_sample > 64 * segment + 63 + lead_samples);
        repeat (lead_clocks) @(negedge clk);
        rises = ready_rises;
        if (irq) fail($sformatf("irq is high before epoch %0d is processed", new_epoch));
        start_time = $realtime;
        late_valid_time = $realtime;
        late_valid_seen = 1'b0;
        late_clear_seen = 1'b0;
        late_status_values.delete();
        late_status_requests.delete();
        late_status_acknowledges.delete();
        new_seen = 1'b0;
        done = 1'b0;
        inside_words = 0;
        inside_records = 0;
        count = 0;
        while (!done) begin
            slot = count % 2 == 0 ? 0 : other_slot;
            old_record = find_record(old_epoch, slot);
            new_record = find_record(new_epoch, slot);
            if (old_record < 0 || new_record < 0) fail($sformatf("expected.hex has no record of slot %0d in epoch %0d or %0d",
                                                                 slot, old_epoch, new_epoch));
            late_status(half, status_before);
            any_old = 1'b0;
            any_new = 1'b0;
            in_window = 1'b0;
            record_inside = 0;
            old_words = 0;
            new_words = 0;
            for (int i = 0; i < 8; i++) begin
                host_read(1'b0, ADDR_RESULTS + 128 * half + 8 * slot + i, value[i]);
                late_words++;
                if (value[i] != expect_mem[9 * old_record + 1 + i] && value[i] != expect_mem[9 * new_record + 1 + i]) begin
                    fail($sformatf("epoch %0d over %0d: slot %0d word %0d reads 0x%08h, neither the old 0x%08h nor the new 0x%08h",
                                   new_epoch, old_epoch, slot, i, value[i], expect_mem[9 * old_record + 1 + i],
                                   expect_mem[9 * new_record + 1 + i]));
                end
                if (expect_mem[9 * old_record + 1 + i] != expect_mem[9 * new_record + 1 + i]) begin
                    if (value[i] == expect_mem[9 * new_record + 1 + i]) begin
                        any_new = 1'b1;
                        new_words++;
                        if (!new_seen) new_time = acknowledge_time;
                        new_seen = 1'b1;
                    end else begin
                        any_old = 1'b1;
                        old_words++;
                    end
                end
                word_inside[i] = new_seen && ready_rises == rises;
                if (word_inside[i]) begin
                    in_window = 1'b1;
                    inside_words++;
                    record_inside++;
                    last_inside_time = acknowledge_time;
                end
            end
            late_status(half, status_after);
            if (any_old && any_new) late_torn++;
            if (in_window) inside_records++;

            if (half_valid_with(status_before, half, status_before[16 * half +: 14]) && half_valid_with(status_after, half, status_before[16 * half +: 14])) begin
                epoch = status_before[16 * half +: 14];
                if (in_window) begin
                    fail($sformatf("epoch %0d over %0d: slot %0d read with %0d of its words inside the overwrite window (%0d old, %0d new), but RESULTS_STATUS reads 0x%08h before and 0x%08h after, half %0d valid with epoch %0d, so the host would keep it",
                                   new_epoch, old_epoch, slot, record_inside, old_words, new_words, status_before, status_after, half, epoch));
                end
                if (epoch != old_epoch && epoch != new_epoch) begin
                    fail($sformatf("RESULTS_STATUS 0x%08h: half %0d valid with epoch %0d while epoch %0d overwrites epoch %0d",
                                   status_before, half, epoch, new_epoch, old_epoch));
                end
                match = epoch == old_epoch ? old_record : new_record;
                for (int i = 0; i < 8; i++) begin
                    if (value[i] != expect_mem[9 * match + 1 + i]) begin
                        fail($sformatf("epoch %0d over %0d: slot %0d read with half %0d valid with epoch %0d before (0x%08h) and after (0x%08h), but word %0d reads 0x%08h, expected 0x%08h: the record mixes two epochs",
                                       new_epoch, old_epoch, slot, half, epoch, status_before, status_after, i, value[i],
                                       expect_mem[9 * match + 1 + i]));
                    end
                end
                if (value[0][31:18] != epoch) fail($sformatf("slot %0d header 0x%08h names another epoch than %0d", slot, value[0], epoch));
                late_kept++;
                if (epoch == new_epoch) done = 1'b1;
            end else begin
                late_discarded++;
            end
            count++;
            if (count > 400) fail($sformatf("half %0d never became valid with epoch %0d", half, new_epoch));
        end
        if (ready_rises != rises + 1) fail($sformatf("irq rose %0d times while epoch %0d was written", ready_rises - rises, new_epoch));
        if (!new_seen) fail($sformatf("no word of epoch %0d was read while it overwrote epoch %0d", new_epoch, old_epoch));

        // The other half is judged after the window, so that a record the host would keep is the
        // first failure
        judge_other_half(half, new_epoch, segment);

        start_clock = window_clock(start_time, segment);
        first_new_clock = window_clock(new_time, segment);
        last_inside_clock = inside_words > 0 ? window_clock(last_inside_time, segment) : 0;
        if (!late_clear_seen) fail($sformatf("no RESULTS_STATUS read saw half %0d clear while epoch %0d overwrote it", half, new_epoch));
        $display("late window %0d: epoch %0d over %0d in half %0d, slots 0 and %0d, reads from clock %0d; valid bit %s, first seen clear at %0d; first new word at clock %0d, irq at clock %0d; %0d words in %0d records inside the window",
                 late_windows, new_epoch, old_epoch, half, other_slot, start_clock,
                 late_valid_seen ? $sformatf("last seen set at clock %0d", window_clock(late_valid_time, segment)) : "never seen set",
                 window_clock(late_clear_time, segment), first_new_clock, window_clock(ready_rise_time, segment),
                 inside_words, inside_records);
        if (late_valid_seen) begin
            late_valid_windows++;
            if (window_clock(late_valid_time, segment) > late_valid_max) late_valid_max = window_clock(late_valid_time, segment);
        end
        if (start_clock < late_start_min) late_start_min = start_clock;
        if (start_clock > late_start_max) late_start_max = start_clock;
        if (first_new_clock < late_first_new_min) late_first_new_min = first_new_clock;
        if (first_new_clock > late_first_new_max) late_first_new_max = first_new_clock;
        if (inside_words > 0 && last_inside_clock > late_last_inside_max) late_last_inside_max = last_inside_clock;
        late_inside_words += inside_words;
        late_inside_records += inside_records;
        late_windows++;
    endtask

    // The ordinary reading of a newly valid half, once its window is over
    task automatic read_whole_half(input int epoch);
        int half;
        int record;
        logic [31:0] status;
        logic [31:0] status_before;
        logic [31:0] status_after;
        logic [31:0] value;
        half = epoch % 2;
        host_read(1'b0, ADDR_STATUS, status);
        register_checks++;
        if (status != 32'd1) fail($sformatf("STATUS reads 0x%08h after the results of epoch %0d, expected 0x00000001", status, epoch));
        host_write(1'b0, ADDR_STATUS, 32'd1);
        host_read(1'b0, ADDR_RESULTS_STATUS, status_before);
        if (!half_valid_with(status_before, half, epoch)) fail($sformatf("RESULTS_STATUS 0x%08h after irq for epoch %0d", status_before, epoch));
        for (int slot = 0; slot < num_slots; slot++) begin
            record = find_record(epoch, slot);
            if (record < 0) fail($sformatf("expected.hex has no record of slot %0d in epoch %0d", slot, epoch));
            for (int i = 0; i < 8; i++) begin
                host_read(1'b0, ADDR_RESULTS + 128 * half + 8 * slot + i, value);
                record_words++;
                if (value != expect_mem[9 * record + 1 + i]) begin
                    fail($sformatf("epoch %0d slot %0d word %0d (0x%03h) reads 0x%08h, expected 0x%08h",
                                   epoch, slot, i, ADDR_RESULTS + 128 * half + 8 * slot + i, value, expect_mem[9 * record + 1 + i]));
                end
            end
            records_checked++;
        end
        host_read(1'b0, ADDR_RESULTS_STATUS, status_after);
        status_rechecks++;
        if (!half_valid_with(status_after, half, epoch)) fail($sformatf("RESULTS_STATUS 0x%08h after reading epoch %0d", status_after, epoch));
        epochs_checked++;
    endtask

    task automatic test_late_read(input string folder);
        int last_epoch;
        int segment;
        int k;
        load_case(folder);
        if (core_reset_ops != 0) fail("the late_read case must not reset the core");
        watchdog_ns = (5.0 * sample_count + 120000.0) * clk_period + 50000.0;
        reset_all();
        check_reset_values();
        start_core_era();
        enable_results_irq();
        fork
            stream_samples();
            run_script();
            watch_ready_rises();
        join_none

        // Epoch e starts at strobe e - 1, and the records begin with epoch 1
        last_epoch = record_count > 0 ? record_epoch(record_count - 1) : 0;
        if (record_count == 0 || record_epoch(0) != 1 || last_epoch + 1 > strobe_count) fail("the late_read case needs records from epoch 1 on");
        for (int epoch = 1; epoch <= last_epoch; epoch++) begin
            segment = strobe_mem[epoch] / 64;
            if (epoch >= 3) begin
                k = epoch - 3;
                late_window(epoch, segment, -84 + (11 * k) % 105, k % 5, k % num_slots);
            end else begin
                wait (ready_rises >= epoch);
            end
            read_whole_half(epoch);
        end
        wait (script_done);
        if (records_checked != record_count) fail($sformatf("%0d of %0d records checked", records_checked, record_count));
        $display("checked %0d late reads of results words in %0d windows: %0d words in %0d records inside an overwrite window, %0d records kept, %0d discarded (%0d mixing two epochs), %0d RESULTS_STATUS reads",
                 late_words, late_windows, late_inside_words, late_inside_records, late_kept, late_discarded, late_torn, late_status_reads);
        $display("late reads started at window clocks %0d to %0d; the first new word was seen at clocks %0d to %0d, the last read inside a window at clock %0d",
                 late_start_min, late_start_max, late_first_new_min, late_first_new_max, late_last_inside_max);
        $display("the written half read valid with its old epoch in %0d windows%s; the other half read valid in %0d reads before the change, clear in %0d after it, %0d reads spanned it",
                 late_valid_windows, late_valid_windows > 0 ? $sformatf(", up to clock %0d", late_valid_max) : "",
                 late_other_valid, late_other_clear, late_other_spanning);
        if (late_inside_words == 0) fail("no late read landed inside an overwrite window");
        finish_pass();
    endtask

    // Lag reads across the overwrite of a bank buffer. Every slot runs in epochs of one length, and
    // for each epoch n the bench probes one slot's buffer n twice with the host's lag-read
    // protocol: RESULTS_STATUS, LAG_SELECT, the lag words, RESULTS_STATUS. The first read comes
    // on time in epoch n + 1, the second in the first window of epoch n + 2, after the slot's
    // dumps of that window have overwritten the words. Words are kept only when both
    // RESULTS_STATUS reads show the half valid with epoch n, and a kept word must be epoch n's
    // final sum. The on-time read must be kept. Every word of the late read must be the sum of
    // epoch n + 2's first segment where that differs from epoch n's, and at least one must
    // differ, so a late read that landed too early or too late fails. lags.hex gives both sets
    // of words from the model.
    localparam int PROBE_LIMIT = 64;
    localparam int PROBE_LINES = 257;
    localparam int OVERWRITE_FIRST_LAG = 32;
    localparam int OVERWRITE_WORDS = 4;

    logic [31:0] probe_mem [PROBE_LIMIT * PROBE_LINES + 1];
    int probe_count = 0;
    int overwrite_kept = 0;
    int overwrite_late_words = 0;
    int overwrite_new_words = 0;
    int overwrite_discarded = 0;
    int overwrite_status_checks = 0;
    int overwrite_first_min = 1 << 30;
    int overwrite_last_max = -(1 << 30);
    int overwrite_margin_min = 1 << 30;

    function automatic int probe_epoch(input int probe);
        return probe_mem[PROBE_LINES * probe][29:16];
    endfunction

    function automatic int probe_slot(input int probe);
        return probe_mem[PROBE_LINES * probe][7:0];
    endfunction

    function automatic logic [31:0] probe_word(input int probe, input logic overwritten, input int word);
        return probe_mem[PROBE_LINES * probe + 1 + (overwritten ? 128 : 0) + word];
    endfunction

    task automatic load_probes(input string folder);
        require_file({folder, "/lags.hex"});
        for (int i = 0; i < PROBE_LIMIT * PROBE_LINES + 1; i++) probe_mem[i] = 32'hFFFFFFFF;
        $readmemh({folder, "/lags.hex"}, probe_mem);
        probe_count = 0;
        while (probe_count < PROBE_LIMIT && probe_mem[PROBE_LINES * probe_count] != 32'hFFFFFFFF) begin
            if (probe_slot(probe_count) >= num_slots || probe_mem[PROBE_LINES * probe_count][15:8] != 8'd0) begin
                fail($sformatf("%s/lags.hex probe %0d has header 0x%08h", folder, probe_count, probe_mem[PROBE_LINES * probe_count]));
            end
            probe_count++;
        end
        if (probe_count == 0 || probe_count == PROBE_LIMIT) fail($sformatf("%s/lags.hex holds %0d probes", folder, probe_count));
    endtask

    // RESULTS_STATUS against the change to epoch n + 2, which clears half n mod 2
    task automatic check_probe_status(input int probe, input logic [31:0] halves, input realtime requested,
                                      input realtime acknowledged, input realtime change);
        int epoch;
        int half;
        epoch = probe_epoch(probe);
        half = epoch % 2;
        if (acknowledged < change) begin
            overwrite_status_checks++;
            if (!half_valid_with(halves, half, epoch)) begin
                fail($sformatf("RESULTS_STATUS 0x%08h before the change to epoch %0d: half %0d is not valid with epoch %0d",
                               halves, epoch + 2, half, epoch));
            end
        end else if (requested > change + clk_period) begin
            overwrite_status_checks++;
            if (halves[16 * half + 15]) begin
                fail($sformatf("RESULTS_STATUS 0x%08h in the first window of epoch %0d: half %0d is still valid",
                               halves, epoch + 2, half));
            end
        end
    endtask

    task automatic probe_lags(input int probe, input logic late, input int segment, input int from_clock);
        int epoch;
        int slot;
        int half;
        int word;
        int old_words;
        int new_words;
        int first_clock;
        int last_clock;
        int next_dump;
        logic kept;
        string moment;
        logic [31:0] status_before;
        logic [31:0] status_after;
        logic [31:0] value [OVERWRITE_WORDS];
        logic [31:0] old_value;
        logic [31:0] new_value;
        realtime before_request;
        realtime before_acknowledge;
        realtime first_request;
        epoch = probe_epoch(probe);
        slot = probe_slot(probe);
        half = epoch % 2;

        host_read(1'b0, ADDR_RESULTS_STATUS, status_before);
        before_request = request_time;
        before_acknowledge = acknowledge_time;
        host_write(1'b0, ADDR_LAG_SELECT, 32'(16 * half + slot));

        if (late) begin
            wait (next_sample > 64 * segment + 63);
            while (window_clock($realtime, segment) < from_clock) @(negedge clk);
        end
        for (int i = 0; i < OVERWRITE_WORDS; i++) begin
            host_read(1'b0, 10'h300 + 10'(2 * OVERWRITE_FIRST_LAG + i), value[i]);
            if (i == 0) first_request = request_time;
        end
        first_clock = late ? window_clock(first_request, segment) : 0;
        last_clock = late ? window_clock(acknowledge_time, segment) : 0;
        host_read(1'b0, ADDR_RESULTS_STATUS, status_after);

        // Judged before the values, so that a word the host would keep is the first failure
        kept = half_valid_with(status_before, half, epoch) && half_valid_with(status_after, half, epoch);
        for (int i = 0; i < OVERWRITE_WORDS; i++) begin
            word = 2 * OVERWRITE_FIRST_LAG + i;
            if (kept && value[i] != probe_word(probe, 1'b0, word)) begin
                fail($sformatf("slot %0d buffer %0d: lag %0d %s reads 0x%08h, not epoch %0d's final sum 0x%08h, but RESULTS_STATUS reads 0x%08h before and 0x%08h after, half %0d valid with epoch %0d, so the host would keep it",
                               slot, half, word / 2, word % 2 ? "Q" : "I", value[i], epoch, probe_word(probe, 1'b0, word),
                               status_before, status_after, half, epoch));
            end
        end

        old_words = 0;
        new_words = 0;
        for (int i = 0; i < OVERWRITE_WORDS; i++) begin
            word = 2 * OVERWRITE_FIRST_LAG + i;
            old_value = probe_word(probe, 1'b0, word);
            new_value = probe_word(probe, 1'b1, word);
            if (value[i] != old_value && value[i] != new_value) begin
                fail($sformatf("slot %0d buffer %0d: lag %0d %s reads 0x%08h, neither epoch %0d's final sum 0x%08h nor epoch %0d's first segment 0x%08h",
                               slot, half, word / 2, word % 2 ? "Q" : "I", value[i], epoch, old_value, epoch + 2, new_value));
            end
            if (old_value != new_value) begin
                if (value[i] == old_value) old_words++;
                else new_words++;
            end
        end

        if (late) begin
            next_dump = 320 + 64 * (slot % 4) + 128;
            overwrite_late_words += OVERWRITE_WORDS;
            overwrite_new_words += new_words;
            if (old_words > 0) begin
                fail($sformatf("slot %0d buffer %0d: %0d lag words read from window clock %0d of epoch %0d are still epoch %0d's, so the late read came before the overwrite",
                               slot, half, old_words, first_clock, epoch + 2, epoch));
            end
            if (new_words == 0) fail($sformatf("slot %0d buffer %0d: no lag word read tells epoch %0d from epoch %0d", slot, half, epoch, epoch + 2));
            check_probe_status(probe, status_before, before_request, before_acknowledge, change_time(segment));
            check_probe_status(probe, status_after, request_time, acknowledge_time, change_time(segment));
            if (first_clock < overwrite_first_min) overwrite_first_min = first_clock;
            if (last_clock > overwrite_last_max) overwrite_last_max = last_clock;
            if (next_dump - last_clock < overwrite_margin_min) overwrite_margin_min = next_dump - last_clock;
            if (kept) overwrite_kept++;
            else overwrite_discarded++;
            moment = before_acknowledge < change_time(segment) ? "before" : "after";
            $display("probe %0d: slot %0d buffer %0d, late read at window clocks %0d to %0d of epoch %0d (first status read %s the change): %0d of %0d words overwritten, RESULTS_STATUS 0x%08h before and 0x%08h after, %s",
                     probe, slot, half, first_clock, last_clock, epoch + 2, moment,
                     new_words, OVERWRITE_WORDS, status_before, status_after, kept ? "kept" : "discarded");
        end else begin
            if (!kept) begin
                fail($sformatf("slot %0d buffer %0d read on time in epoch %0d, but RESULTS_STATUS reads 0x%08h before and 0x%08h after",
                               slot, half, epoch + 1, status_before, status_after));
            end
            if (next_sample > 64 * segment + 63) fail($sformatf("the on-time read of buffer %0d ran into epoch %0d", half, epoch + 2));
            overwrite_kept++;
        end
    endtask

    task automatic test_lag_overwrite(input string folder);
        int last_epoch;
        int probe;
        int segment;
        int pass;
        load_case(folder);
        if (core_reset_ops != 0) fail("the lag_overwrite case must not reset the core");
        watchdog_ns = (5.0 * sample_count + 120000.0) * clk_period + 50000.0;
        reset_all();
        check_reset_values();
        load_probes(folder);
        start_core_era();
        enable_results_irq();
        fork
            stream_samples();
            run_script();
            watch_ready_rises();
        join_none

        // Epoch e starts at strobe e - 1
        last_epoch = record_count > 0 ? record_epoch(record_count - 1) : 0;
        if (record_count == 0 || record_epoch(0) != 1) fail("the lag_overwrite case needs records from epoch 1 on");
        if (probe_epoch(probe_count - 1) + 2 > strobe_count) fail("lags.hex probes an epoch whose next-but-one epoch never starts");
        probe = 0;
        for (int epoch = 1; epoch <= last_epoch; epoch++) begin
            wait (ready_rises >= epoch);
            read_whole_half(epoch);
            if (probe < probe_count && probe_epoch(probe) == epoch) begin
                segment = strobe_mem[epoch + 1] / 64;
                pass = probe_slot(probe) % 4;
                probe_lags(probe, 1'b0, segment, 0);

                // Half the late reads start in the last segment of epoch n + 1, half after the change
                if (probe % 2 == 0) wait (next_sample > 64 * segment + 16);
                else begin
                    wait (next_sample > 64 * segment + 63);
                    while (window_clock($realtime, segment) < 8) @(negedge clk);
                end
                probe_lags(probe, 1'b1, segment, 64 * pass + 128 + 16 * num_lanes + 24);
                probe++;
            end
        end
        wait (script_done);
        if (records_checked != record_count) fail($sformatf("%0d of %0d records checked", records_checked, record_count));
        if (probe != probe_count) fail($sformatf("%0d of %0d probes in lags.hex were read", probe, probe_count));
        $display("checked %0d probes: %0d lag reads kept, %0d discarded; %0d late lag words, %0d of them overwritten; %0d RESULTS_STATUS values against the epoch change",
                 probe_count, overwrite_kept, overwrite_discarded, overwrite_late_words, overwrite_new_words, overwrite_status_checks);
        $display("late lag reads from window clock %0d to %0d, at least %0d clocks before the slot's next dumps",
                 overwrite_first_min, overwrite_last_max, overwrite_margin_min);
        finish_pass();
    endtask

    // Run selection
    initial begin
        void'($value$plusargs("period_ns=%f", clk_period));
        if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
        if (!$value$plusargs("case_dir=%s", case_folder)) case_folder = {"tests/cases/", test_name};
        done_epoch[0] = -1;
        done_epoch[1] = -1;
        $timeformat(-9, 3, " ns", 0);
        $display("test %s, clk period %0.3f ns", test_name, clk_period);
        if (test_name == "reg_reset") begin
            test_reg_reset();
        end else if (test_name == "core_reset_sweep") begin
            test_core_reset_sweep();
        end else if (test_name == "scan_hold") begin
            test_scan_hold();
        end else if (test_name == "late_read") begin
            test_late_read(case_folder);
        end else if (test_name == "lag_overwrite") begin
            test_lag_overwrite(case_folder);
        end else begin
            run_case(case_folder);
        end
    end

endmodule
