// Register-port clock select: clk in test mode
module clock_mux (
    input  wire func_clk,
    input  wire test_clk,
    input  wire test_mode,
    output wire clk_out
);

    // test_mode only changes while both resets are asserted, so this plain
    // mux never switches a running clock and needs no glitch-free cell.
    sky130_fd_sc_hd__mux2_2 u_cell (
        .A0 (func_clk),
        .A1 (test_clk),
        .S  (test_mode),
        .X  (clk_out)
    );

endmodule
