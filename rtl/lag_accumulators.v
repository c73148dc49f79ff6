// Lag accumulators of one bank: 16 lags, I and Q, one sample a clock
module lag_accumulators (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire         active_ahead,
    input  wire         first_ahead,
    input  wire [15:0]  history,
    input  wire [7:0]   plus_i,
    input  wire [7:0]   minus_i,
    input  wire [7:0]   plus_q,
    input  wire [7:0]   minus_q,
    output reg  [223:0] sum_i,
    output reg  [223:0] sum_q
);

    // Each bank keeps its own copy of the stage flags, so that the clear
    // drives 448 flops rather than all 1,792 of the lane.
    reg active;
    reg first;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            active <= 1'b0;
            first <= 1'b0;
        end else begin
            active <= active_ahead;
            first <= first_ahead;
        end
    end

    wire gated_clk;

    clock_gate u_gate (
        .clk       (clk),
        .enable    (active),
        .scan_en   (scan_en),
        .gated_clk (gated_clk)
    );

    // Every sample adds 128 plus or minus the wiped value, and the 64 biases
    // of a pass add up to 8192. Starting each pass from 8192 makes the total
    // wrap to the exact 14-bit sum.
    integer e;

    always @(posedge gated_clk) begin
        for (e = 0; e < 16; e = e + 1) begin
            sum_i[14 * e +: 14] <= (first ? 14'h2000 : sum_i[14 * e +: 14]) + {6'd0, history[e] ? minus_i : plus_i};
            sum_q[14 * e +: 14] <= (first ? 14'h2000 : sum_q[14 * e +: 14]) + {6'd0, history[e] ? minus_q : plus_q};
        end
    end

endmodule
