// One 256x32 macro: port 0 writes, port 1 reads
module sram_256x32 (
    input  wire        clk,
    input  wire        test_hold,
    input  wire        wr_en,
    input  wire [7:0]  wr_addr,
    input  wire [31:0] wr_data,
    input  wire        rd_en,
    input  wire [7:0]  rd_addr,
    output wire [31:0] rd_data
);

    // Scan shift and test mode must never write or read the array, so the
    // selects are forced inactive here rather than in every user.
    wire write_select_n = ~wr_en | test_hold;
    wire read_select_n = ~rd_en | test_hold;

    sky130_sram_1kbyte_1rw1r_32x256_8 u_macro (
        .clk0   (clk),
        .csb0   (write_select_n),
        .web0   (1'b0),
        .wmask0 (4'b1111),
        .addr0  (wr_addr),
        .din0   (wr_data),
        /* verilator lint_off PINCONNECTEMPTY */
        .dout0  (),
        /* verilator lint_on PINCONNECTEMPTY */
        .clk1   (clk),
        .csb1   (read_select_n),
        .addr1  (rd_addr),
        .dout1  (rd_data)
    );

endmodule
