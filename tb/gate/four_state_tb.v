// Reset of the gate netlist from an all-X start, in the functional mode
`timescale 1ns / 1ps

module four_state_tb;

    localparam real CLK_PERIOD = 12.218;
    localparam real REG_CLK_PERIOD = 50.0;
    localparam integer IDLE_CLOCKS = 400;

    reg         clk = 1'b0;
    reg         reg_clk = 1'b0;
    reg         rst_n = 1'b0;
    reg         reg_rst_n = 1'b0;
    reg         reg_req = 1'b0;
    reg         reg_write = 1'b0;
    reg  [9:0]  reg_addr = 10'd0;
    reg  [31:0] reg_wdata = 32'd0;
    wire        reg_ack;
    wire [31:0] reg_rdata;
    wire        irq;
    wire [7:0]  scan_out;

    always #(CLK_PERIOD / 2) clk = ~clk;

    // reg_clk, offset from clk
    initial begin
        #3.7;
        forever #(REG_CLK_PERIOD / 2) reg_clk = ~reg_clk;
    end

    sqm_array dut (
        .clk          (clk),
        .rst_n        (rst_n),
        .smp_data     (8'd0),
        .smp_valid    (1'b0),
        .epoch_strobe (1'b0),
        .reg_clk      (reg_clk),
        .reg_rst_n    (reg_rst_n),
        .reg_req      (reg_req),
        .reg_write    (reg_write),
        .reg_addr     (reg_addr),
        .reg_wdata    (reg_wdata),
        .reg_ack      (reg_ack),
        .reg_rdata    (reg_rdata),
        .irq          (irq),
        .scan_en      (1'b0),
        .test_mode    (1'b0),
        .scan_in      (8'd0),
        .scan_out     (scan_out)
    );

    // Macro selects and write enables, csb0, csb1 and web0 of each macro
    wire [29:0] macro_pins = {
        dut.\gen_bank[0].u_bank/u_sram_i/u_macro .csb0, dut.\gen_bank[0].u_bank/u_sram_i/u_macro .csb1, dut.\gen_bank[0].u_bank/u_sram_i/u_macro .web0,
        dut.\gen_bank[0].u_bank/u_sram_q/u_macro .csb0, dut.\gen_bank[0].u_bank/u_sram_q/u_macro .csb1, dut.\gen_bank[0].u_bank/u_sram_q/u_macro .web0,
        dut.\gen_bank[1].u_bank/u_sram_i/u_macro .csb0, dut.\gen_bank[1].u_bank/u_sram_i/u_macro .csb1, dut.\gen_bank[1].u_bank/u_sram_i/u_macro .web0,
        dut.\gen_bank[1].u_bank/u_sram_q/u_macro .csb0, dut.\gen_bank[1].u_bank/u_sram_q/u_macro .csb1, dut.\gen_bank[1].u_bank/u_sram_q/u_macro .web0,
        dut.\gen_bank[2].u_bank/u_sram_i/u_macro .csb0, dut.\gen_bank[2].u_bank/u_sram_i/u_macro .csb1, dut.\gen_bank[2].u_bank/u_sram_i/u_macro .web0,
        dut.\gen_bank[2].u_bank/u_sram_q/u_macro .csb0, dut.\gen_bank[2].u_bank/u_sram_q/u_macro .csb1, dut.\gen_bank[2].u_bank/u_sram_q/u_macro .web0,
        dut.\gen_bank[3].u_bank/u_sram_i/u_macro .csb0, dut.\gen_bank[3].u_bank/u_sram_i/u_macro .csb1, dut.\gen_bank[3].u_bank/u_sram_i/u_macro .web0,
        dut.\gen_bank[3].u_bank/u_sram_q/u_macro .csb0, dut.\gen_bank[3].u_bank/u_sram_q/u_macro .csb1, dut.\gen_bank[3].u_bank/u_sram_q/u_macro .web0,
        dut.\u_result_memory/u_sram/u_macro .csb0, dut.\u_result_memory/u_sram/u_macro .csb1, dut.\u_result_memory/u_sram/u_macro .web0,
        dut.\u_state_memory/u_sram/u_macro .csb0, dut.\u_state_memory/u_sram/u_macro .csb1, dut.\u_state_memory/u_sram/u_macro .web0
    };

    reg     checking = 1'b0;
    integer unknown = 0;
    integer samples = 0;
    integer failed = 0;

    always @(negedge clk) begin
        if (checking) begin
            samples = samples + 1;
            if (^{irq, macro_pins} === 1'bx) begin
                unknown = unknown + 1;
                if (unknown <= 10) begin
                    $display("%0.3f ns: irq %b, macro csb0 csb1 web0 %b", $realtime, irq, macro_pins);
                end
            end
        end
    end

    always @(negedge reg_clk) begin
        if (checking && ^reg_ack === 1'bx) begin
            unknown = unknown + 1;
            if (unknown <= 10) begin
                $display("%0.3f ns: reg_ack %b", $realtime, reg_ack);
            end
        end
    end

    // Four-phase register access, host side
    task access(input write, input [9:0] address, input [31:0] data, output [31:0] result);
        integer wait_clocks;
        begin
            @(posedge reg_clk);
            reg_write <= write;
            reg_addr <= address;
            reg_wdata <= data;
            reg_req <= 1'b1;
            wait_clocks = 0;
            while (reg_ack !== 1'b1 && wait_clocks < 100) begin
                @(posedge reg_clk);
                wait_clocks = wait_clocks + 1;
            end
            result = reg_rdata;
            reg_req <= 1'b0;
            while (reg_ack !== 1'b0 && wait_clocks < 100) begin
                @(posedge reg_clk);
                wait_clocks = wait_clocks + 1;
            end
            if (wait_clocks >= 100) begin
                $display("%s of 0x%03x not completed", write ? "write" : "read", address);
                failed = 1;
            end
        end
    endtask

    reg [31:0] read_data;

    initial begin
        // Unknown start
        #1;
        $display("%0d of the 32 control outputs unknown at 1 ns",
                 $countbits({irq, reg_ack, macro_pins}, 1'bx, 1'bz));
        if (^{irq, reg_ack, macro_pins} !== 1'bx) begin
            $display("the netlist does not start unknown");
            failed = 1;
        end

        // Both resets low from time 0, longer than their minimum lengths (250 ns and 200 ns)
        #399 rst_n = 1'b1;
        #30 reg_rst_n = 1'b1;
        checking = 1'b1;

        repeat (IDLE_CLOCKS) @(posedge clk);

        // IRQ_ENABLE written, then read back
        access(1'b1, 10'h003, 32'h0000_0015, read_data);
        access(1'b0, 10'h003, 32'h0000_0000, read_data);
        $display("IRQ_ENABLE reads 0x%08x after writing 0x00000015", read_data);
        if (read_data !== 32'h0000_0015) begin
            failed = 1;
        end

        repeat (50) @(posedge clk);
        $display("%0d clk samples after reset, %0d with an unknown control output", samples, unknown);
        $display("scan_out is a don't-care in the functional mode and was not checked");
        if (failed || unknown != 0 || samples == 0) begin
            $fatal(1, "FOUR STATE FAIL");
        end
        $display("FOUR STATE PASS");
        $finish;
    end

endmodule
