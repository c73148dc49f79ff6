// Fixed-priority bank arbiter: the lowest-numbered requesting lane wins
module bank_arbiter #(
    parameter NUM_LANES = 4
) (
    input  wire [NUM_LANES-1:0] request,
    output wire [NUM_LANES-1:0] grant
);

    // Lowest set bit
    assign grant = request & (~request + 1'b1);

endmodule
