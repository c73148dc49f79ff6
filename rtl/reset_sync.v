// Reset synchronizer, bypassed in test mode
module reset_sync #(
    parameter SYNC_ASSERT = 0
) (
    input  wire clk,
    input  wire rst_in_n,
    input  wire test_mode,
    output wire rst_out_n
);

    reg stage1;
    reg stage2;

    // With SYNC_ASSERT the reset is sampled like any other input, so every
    // register it clears changes just after a clock edge. The core needs this
    // because its macro selects and addresses must never change apart near an edge.
    generate
        if (SYNC_ASSERT) begin : gen_sync_assert
            always @(posedge clk) begin
                stage1 <= rst_in_n;
                stage2 <= stage1;
            end
        end else begin : gen_async_assert
            always @(posedge clk or negedge rst_in_n) begin
                if (!rst_in_n) begin
                    stage1 <= 1'b0;
                    stage2 <= 1'b0;
                end else begin
                    stage1 <= 1'b1;
                    stage2 <= stage1;
                end
            end
        end
    endgenerate

    assign rst_out_n = test_mode ? rst_in_n : stage2;

endmodule
