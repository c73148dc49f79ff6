// Scan shift of all eight chains at once on the gate netlist
`timescale 1ns / 1ps

module scan_shift_tb;

    localparam integer CHAINS = 8;
    // Any chain the search accepts is shorter than half the pattern
    localparam integer PATTERN = 3200;
    localparam integer LONGEST = 1599;
    localparam integer PREFIX = 64;
    localparam integer CYCLES = PATTERN + LONGEST + 1;

    reg         clk = 1'b0;
    reg  [7:0]  scan_in = 8'd0;
    wire [7:0]  scan_out;
    wire        reg_ack;
    wire [31:0] reg_rdata;
    wire        irq;

    always #25 clk = ~clk;

    sqm_array dut (
        .clk          (clk),
        .rst_n        (1'b1),
        .smp_data     (8'd0),
        .smp_valid    (1'b0),
        .epoch_strobe (1'b0),
        .reg_clk      (1'b0),
        .reg_rst_n    (1'b1),
        .reg_req      (1'b0),
        .reg_write    (1'b0),
        .reg_addr     (10'd0),
        .reg_wdata    (32'd0),
        .reg_ack      (reg_ack),
        .reg_rdata    (reg_rdata),
        .irq          (irq),
        .scan_en      (1'b1),
        .test_mode    (1'b1),
        .scan_in      (scan_in),
        .scan_out     (scan_out)
    );

    reg [PATTERN-1:0] pattern [0:CHAINS-1];
    reg [CYCLES-1:0]  shifted [0:CHAINS-1];
    integer traced [0:CHAINS-1];
    integer scan_flops;
    integer length;
    integer total;
    integer mismatches;
    integer unknown;
    integer failed;
    integer seed;
    integer file;
    integer chain;
    integer cycle;
    integer bit_index;
    reg [8*256-1:0] chains_file;

    initial begin
        failed = 0;
        total = 0;

        // Scan flop count and traced chain lengths
        if (!$value$plusargs("chains=%s", chains_file)) begin
            $fatal(1, "SCAN SHIFT FAIL: no +chains file");
        end
        file = $fopen(chains_file, "r");
        if (file == 0 || $fscanf(file, "%d", scan_flops) != 1) begin
            $fatal(1, "SCAN SHIFT FAIL: cannot read %0s", chains_file);
        end
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            if ($fscanf(file, "%d", traced[chain]) != 1) begin
                $fatal(1, "SCAN SHIFT FAIL: no traced length of chain %0d", chain);
            end
        end
        $fclose(file);

        // Pattern
        seed = 20;
        for (bit_index = 0; bit_index < PATTERN; bit_index = bit_index + 1) begin
            for (chain = 0; chain < CHAINS; chain = chain + 1) begin
                pattern[chain][bit_index] = $random(seed);
            end
        end

        // Shift, capturing and driving at each falling edge
        for (cycle = 0; cycle < CYCLES; cycle = cycle + 1) begin
            for (chain = 0; chain < CHAINS; chain = chain + 1) begin
                shifted[chain][cycle] = scan_out[chain];
                scan_in[chain] = cycle < PATTERN ? pattern[chain][cycle] : 1'b0;
            end
            @(negedge clk);
        end

        // Length from the first bits out, then the whole pattern
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            length = 1;
            while (length <= LONGEST && shifted[chain][length +: PREFIX] !== pattern[chain][0 +: PREFIX]) begin
                length = length + 1;
            end
            if (length > LONGEST) begin
                $display("chain %0d: pattern not seen within %0d clocks, traced %0d flops", chain, LONGEST, traced[chain]);
                failed = 1;
            end else begin
                mismatches = 0;
                unknown = 0;
                for (bit_index = 0; bit_index < PATTERN; bit_index = bit_index + 1) begin
                    if (^shifted[chain][length + bit_index] === 1'bx) begin
                        unknown = unknown + 1;
                    end else if (shifted[chain][length + bit_index] !== pattern[chain][bit_index]) begin
                        mismatches = mismatches + 1;
                    end
                end
                $display("chain %0d: %0d flops, traced %0d, %0d of %0d bits wrong, %0d unknown",
                         chain, length, traced[chain], mismatches, PATTERN, unknown);
                total = total + length;
                if (length != traced[chain] || mismatches != 0 || unknown != 0) begin
                    failed = 1;
                end
            end
        end

        $display("chains hold %0d flops, the netlist %0d scan flops", total, scan_flops);
        if (failed || total != scan_flops) begin
            $fatal(1, "SCAN SHIFT FAIL");
        end
        $display("SCAN SHIFT PASS");
        $finish;
    end

endmodule
