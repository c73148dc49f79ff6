// Shadow queue of one bank: sixteen lag pairs offered to the crossbar head first
module shadow_queue (
    input  wire         clk,
    // rst_n also gates the assertions, synchronously
    /* verilator lint_off SYNCASYNCNET */
    input  wire         rst_n,
    /* verilator lint_on SYNCASYNCNET */
    input  wire         scan_en,
    input  wire         copy,
    input  wire [447:0] lag_sums,
    input  wire [3:0]   copy_tag,
    input  wire         grant,
    output reg          valid,
    output reg  [3:0]   tag,
    output reg  [3:0]   index,
    output reg  [27:0]  head
);

    // Entries 1 to 15 are written only by the copy and never shift. The grant
    // moves the next one into the head register, which drives the long wires
    // to the crossbar, so only 32 flops toggle per dump.
    wire take = grant & valid;
    wire storage_clk;
    wire head_clk;

    clock_gate u_storage_gate (
        .clk       (clk),
        .enable    (copy),
        .scan_en   (scan_en),
        .gated_clk (storage_clk)
    );

    clock_gate u_head_gate (
        .clk       (clk),
        .enable    (copy | take),
        .scan_en   (scan_en),
        .gated_clk (head_clk)
    );

    reg [419:0] stored;

    always @(posedge storage_clk) begin
        stored <= lag_sums[447:28];
    end

    // Entry index + 1 sits at slice index. The slice past the end is never
    // used, since the queue empties on the grant of entry 15.
    wire [27:0] following = stored[28 * index +: 28];

    always @(posedge head_clk) begin
        if (copy) begin
            head <= lag_sums[27:0];
            index <= 4'd0;
            tag <= copy_tag;
        end else begin
            head <= following;
            index <= index + 4'd1;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            valid <= 1'b0;
        else if (copy)
            valid <= 1'b1;
        else if (take && index == 4'd15)
            valid <= 1'b0;
    end

    // A copy may meet the grant of the last entry, but never an earlier one
    always @(posedge clk) begin
        if (rst_n && copy)
            assert (!valid || (take && index == 4'd15));
    end

endmodule
