`timescale 1ns / 1ps

// Unit testbench of accumulation_bank against a behavioural array, with the kit's macro model
module accumulation_bank_tb;

    localparam real PERIOD = 12.218;
    localparam RANDOM_CLOCKS = 40000;
    localparam POOL_SIZE = 6;

    reg         clk = 1'b0;
    reg         rst_n = 1'b0;
    reg         entry_valid = 1'b0;
    reg  [37:0] entry = 38'd0;
    reg         eu_req = 1'b0;
    reg  [8:0]  eu_addr = 9'd0;
    wire        eu_gnt;
    wire        eu_rvalid;
    wire [31:0] eu_rdata_i;
    wire [31:0] eu_rdata_q;

    always #(PERIOD / 2.0) clk = ~clk;

    accumulation_bank dut (
        .clk         (clk),
        .rst_n       (rst_n),
        .test_hold   (1'b0),
        .entry_valid (entry_valid),
        .entry       (entry),
        .eu_req      (eu_req),
        .eu_addr     (eu_addr),
        .eu_gnt      (eu_gnt),
        .eu_rvalid   (eu_rvalid),
        .eu_rdata_i  (eu_rdata_i),
        .eu_rdata_q  (eu_rdata_q)
    );

    integer seed = 1;
    integer errors = 0;
    integer cycle = 0;
    reg     checking = 1'b0;

    // Behavioural array
    reg [31:0] expected_i [0:511];
    reg [31:0] expected_q [0:511];
    integer    last_dump [0:511];

    // Coverage of the forward cases
    integer dumps = 0;
    integer gap_one = 0;
    integer gap_two = 0;
    integer gap_three = 0;
    integer first_close = 0;
    integer eu_reads = 0;
    integer eu_close = 0;
    integer collisions = 0;

    reg [8:0] pool [0:POOL_SIZE-1];

    function [31:0] extend;
        input [13:0] sum;
        begin
            extend = {{18{sum[13]}}, sum};
        end
    endfunction

    task report_error;
        input [8*64-1:0] what;
        input [8:0]      address;
        input [31:0]     got;
        input [31:0]     want;
        begin
            errors = errors + 1;
            if (errors <= 20)
                $display("%0t: %0s word %0d: got %h, expected %h", $time, what, address, got, want);
        end
    endtask

    // Scoreboard, sampled on the rising edge with the values of the clock that ends there
    reg        eu_line_valid [0:2];
    reg [8:0]  eu_line_address [0:2];
    reg [31:0] eu_line_i [0:2];
    reg [31:0] eu_line_q [0:2];
    integer    gap;
    integer    stage;
    reg [8:0]  dump_address;

    initial begin
        for (stage = 0; stage < 3; stage = stage + 1)
            eu_line_valid[stage] = 1'b0;
    end

    always @(posedge clk) begin
        cycle = cycle + 1;
        if (checking) begin
            if (eu_gnt !== (eu_req & ~entry_valid)) begin
                errors = errors + 1;
                $display("%0t: eu_gnt is %b with eu_req %b and entry_valid %b", $time, eu_gnt, eu_req, entry_valid);
            end

            if (eu_rvalid !== eu_line_valid[2]) begin
                errors = errors + 1;
                $display("%0t: eu_rvalid is %b, expected %b", $time, eu_rvalid, eu_line_valid[2]);
            end else if (eu_rvalid) begin
                if (eu_rdata_i !== eu_line_i[2])
                    report_error("epoch-unit read I", eu_line_address[2], eu_rdata_i, eu_line_i[2]);
                if (eu_rdata_q !== eu_line_q[2])
                    report_error("epoch-unit read Q", eu_line_address[2], eu_rdata_q, eu_line_q[2]);
            end

            for (stage = 2; stage > 0; stage = stage - 1) begin
                eu_line_valid[stage] = eu_line_valid[stage-1];
                eu_line_address[stage] = eu_line_address[stage-1];
                eu_line_i[stage] = eu_line_i[stage-1];
                eu_line_q[stage] = eu_line_q[stage-1];
            end
            eu_line_valid[0] = eu_req & ~entry_valid;
            eu_line_address[0] = eu_addr;
            eu_line_i[0] = expected_i[eu_addr];
            eu_line_q[0] = expected_q[eu_addr];
            if (eu_req && !entry_valid) begin
                eu_reads = eu_reads + 1;
                if (cycle - last_dump[eu_addr] <= 3)
                    eu_close = eu_close + 1;
            end

            if (entry_valid) begin
                dump_address = entry[36:28];
                gap = cycle - last_dump[dump_address];
                if (gap == 1)
                    gap_one = gap_one + 1;
                if (gap == 2)
                    gap_two = gap_two + 1;
                if (gap == 3)
                    gap_three = gap_three + 1;
                if (entry[37] && gap <= 2)
                    first_close = first_close + 1;
                if (entry[37]) begin
                    expected_i[dump_address] = extend(entry[27:14]);
                    expected_q[dump_address] = extend(entry[13:0]);
                end else begin
                    expected_i[dump_address] = expected_i[dump_address] + extend(entry[27:14]);
                    expected_q[dump_address] = expected_q[dump_address] + extend(entry[13:0]);
                end
                last_dump[dump_address] = cycle;
                dumps = dumps + 1;
            end
        end
    end

    // Undefined reads. The model returns whichever of its write and read blocks
    // the simulator runs first, so a read of a word written on the same edge is
    // replaced here by random data once the model has settled.
    reg collision_i = 1'b0;
    reg collision_q = 1'b0;

    always @(posedge clk) begin
        collision_i = dut.u_sram_i.wr_en && dut.u_sram_i.rd_en && dut.u_sram_i.wr_addr == dut.u_sram_i.rd_addr;
        collision_q = dut.u_sram_q.wr_en && dut.u_sram_q.rd_en && dut.u_sram_q.wr_addr == dut.u_sram_q.rd_addr;
    end

    always @(negedge clk) begin
        if (collision_i || collision_q) begin
            #4.0;
            if (collision_i) begin
                dut.u_sram_i.u_macro.dout1 = $random(seed);
                collisions = collisions + 1;
            end
            if (collision_q)
                dut.u_sram_q.u_macro.dout1 = $random(seed);
        end
    end

    // Stimulus, one call per clock, driven on the falling edge. An epoch-unit
    // request holds until granted.
    reg eu_granted = 1'b0;

    task clock_entry;
        input        valid;
        input        first;
        input [8:0]  address;
        input [13:0] sum_i;
        input [13:0] sum_q;
        input        read;
        input [8:0]  read_address;
        begin
            @(negedge clk);
            entry_valid = valid;
            entry = {first, address, sum_i, sum_q};
            if (eu_req && eu_granted)
                eu_req = 1'b0;
            if (read && !eu_req) begin
                eu_req = 1'b1;
                eu_addr = read_address;
            end
            @(posedge clk);
            eu_granted = eu_req && !entry_valid;
        end
    endtask

    task idle;
        input integer clocks;
        integer count;
        begin
            for (count = 0; count < clocks; count = count + 1)
                clock_entry(1'b0, 1'b0, 9'd0, 14'd0, 14'd0, 1'b0, 9'd0);
        end
    endtask

    task dump;
        input        first;
        input [8:0]  address;
        begin
            clock_entry(1'b1, first, address, random_sum(1'b1), random_sum(1'b1), 1'b0, 9'd0);
        end
    endtask

    task dump_and_read;
        input        first;
        input [8:0]  address;
        input [8:0]  read_address;
        begin
            clock_entry(1'b1, first, address, random_sum(1'b1), random_sum(1'b1), 1'b1, read_address);
        end
    endtask

    task read_word;
        input [8:0] address;
        begin
            clock_entry(1'b0, 1'b0, 9'd0, 14'd0, 14'd0, 1'b1, address);
        end
    endtask

    // With extremes set, three values in sixteen are the largest, smallest and -1
    function [13:0] random_sum;
        input extremes;
        reg [31:0] draw;
        begin
            draw = $random(seed);
            if (!extremes)
                random_sum = draw[17:4];
            else if (draw[3:0] == 4'd0)
                random_sum = 14'h1fff;
            else if (draw[3:0] == 4'd1)
                random_sum = 14'h2000;
            else if (draw[3:0] == 4'd2)
                random_sum = 14'h3fff;
            else
                random_sum = draw[17:4];
        end
    endfunction

    integer    word;
    integer    count;
    integer    period;
    integer    offset;
    reg [31:0] value;
    reg [8:0]  pick;
    reg [8:0]  word_address;

    initial begin
        if ($value$plusargs("seed=%d", seed))
            $display("seed %0d", seed);

        // Preload both macros and the array with random words, a few near the wrap
        for (word = 0; word < 512; word = word + 1) begin
            expected_i[word] = $random(seed);
            expected_q[word] = $random(seed);
            if (word % 64 == 5) begin
                expected_i[word] = 32'h7fff_fff0;
                expected_q[word] = 32'h8000_0008;
            end
            dut.u_sram_i.u_macro.mem[word] = expected_i[word];
            dut.u_sram_q.u_macro.mem[word] = expected_q[word];
            last_dump[word] = -100;
        end
        for (word = 0; word < POOL_SIZE; word = word + 1) begin
            value = $random(seed);
            pool[word] = value[8:0];
        end
        pool[0] = 9'd5;

        repeat (4) @(negedge clk);
        rst_n = 1'b1;
        @(posedge clk);
        checking = 1'b1;

        // Same word on consecutive clocks, opened by an overwrite
        dump(1'b1, 9'd17);
        for (count = 0; count < 8; count = count + 1)
            dump(1'b0, 9'd17);
        idle(3);

        // Same word two and three clocks apart, and the longer gaps
        for (period = 2; period <= 5; period = period + 1) begin
            for (count = 0; count < 4 * period; count = count + 1) begin
                word_address = 9'd100 + count[8:0] % period[8:0];
                dump(1'b0, word_address);
            end
            idle(2);
        end

        // Overwrites inside runs
        dump(1'b0, 9'd40);
        dump(1'b1, 9'd40);
        dump(1'b0, 9'd40);
        dump(1'b1, 9'd40);
        dump(1'b1, 9'd40);
        dump(1'b0, 9'd41);
        dump(1'b1, 9'd40);
        dump(1'b0, 9'd41);
        dump(1'b0, 9'd40);
        dump(1'b1, 9'd41);
        dump(1'b0, 9'd42);
        dump(1'b1, 9'd41);
        idle(4);

        // Reads right behind a dump of the same word, zero to four clocks later
        for (offset = 0; offset <= 4; offset = offset + 1) begin
            dump(1'b0, 9'd60);
            dump(1'b0, 9'd60);
            idle(offset);
            read_word(9'd60);
            idle(5);
        end

        // A read waiting behind a run of dumps is granted in the first free clock
        dump_and_read(1'b0, 9'd70, 9'd70);
        dump(1'b0, 9'd70);
        dump(1'b0, 9'd71);
        dump(1'b0, 9'd70);
        idle(6);

        // Random dumps, mostly on a small pool of words, with random reads
        for (count = 0; count < RANDOM_CLOCKS; count = count + 1) begin
            value = $random(seed);
            if (value[1:0] != 2'd0)
                pick = pool[value[31:8] % POOL_SIZE];
            else
                pick = value[16:8];
            clock_entry(($random(seed) & 7) != 0, ($random(seed) & 31) == 0, pick, random_sum(value[2]), random_sum(value[2]),
                        ($random(seed) & 7) == 0, (($random(seed) & 1) != 0) ? pool[{$random(seed)} % POOL_SIZE] : pick);
        end
        idle(8);

        // Read back every word through the epoch-unit port and from the arrays
        for (word = 0; word < 512; word = word + 1)
            read_word(word[8:0]);
        idle(8);
        for (word = 0; word < 512; word = word + 1) begin
            if (dut.u_sram_i.u_macro.mem[word] !== expected_i[word])
                report_error("stored I", word[8:0], dut.u_sram_i.u_macro.mem[word], expected_i[word]);
            if (dut.u_sram_q.u_macro.mem[word] !== expected_q[word])
                report_error("stored Q", word[8:0], dut.u_sram_q.u_macro.mem[word], expected_q[word]);
        end

        $display("dumps %0d, gaps of one/two/three clocks %0d/%0d/%0d, overwrites in runs %0d",
                 dumps, gap_one, gap_two, gap_three, first_close);
        $display("epoch-unit reads %0d, %0d within three clocks of a dump, same-edge collisions %0d",
                 eu_reads, eu_close, collisions);
        if (gap_one == 0 || gap_two == 0 || gap_three == 0 || first_close == 0 || eu_close == 0 || collisions == 0) begin
            errors = errors + 1;
            $display("a forward case was never reached");
        end

        if (errors == 0)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL: %0d errors", errors);
        $finish;
    end

    // Watchdog
    initial begin
        #(PERIOD * (RANDOM_CLOCKS + 5000));
        $display("BENCH FAIL: watchdog");
        $finish;
    end

endmodule
