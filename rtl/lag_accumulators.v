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
    //
    // Only the low byte has an adder. Its carry selects the upper six bits or
    // their increment, which is formed beside the adder, so the carry does not
    // ripple on through the upper bits. The full ripple missed the period at
    // ss by 0.26 ns after routing. The increments are kept, since synthesis
    // otherwise folds the select back into an add of the carry.
    wire [223:0] next_i;
    wire [223:0] next_q;

    genvar lag;

    generate
        for (lag = 0; lag < 16; lag = lag + 1) begin : gen_lag
            wire [13:0] base_i = first ? 14'h2000 : sum_i[14 * lag +: 14];
            wire [13:0] base_q = first ? 14'h2000 : sum_q[14 * lag +: 14];
            wire [7:0]  operand_i = history[lag] ? minus_i : plus_i;
            wire [7:0]  operand_q = history[lag] ? minus_q : plus_q;
            wire [8:0]  low_i = {1'b0, base_i[7:0]} + {1'b0, operand_i};
            wire [8:0]  low_q = {1'b0, base_q[7:0]} + {1'b0, operand_q};
            (* keep *) wire [5:0] high_up_i = base_i[13:8] + 6'd1;
            (* keep *) wire [5:0] high_up_q = base_q[13:8] + 6'd1;

            assign next_i[14 * lag +: 14] = {low_i[8] ? high_up_i : base_i[13:8], low_i[7:0]};
            assign next_q[14 * lag +: 14] = {low_q[8] ? high_up_q : base_q[13:8], low_q[7:0]};
        end
    endgenerate

    always @(posedge gated_clk) begin
        sum_i <= next_i;
        sum_q <= next_q;
    end

endmodule
