// Dump crossbar: each bank's arbiter picks one waiting shadow queue per clock and the
// granted entry is muxed toward the bank unregistered. The per-lane wait counters add,
// every clock, the lane's queues that offer an entry and are not granted.
module dump_crossbar #(
    parameter NUM_LANES = 4
) (
    input  wire                       clk,
    // rst_n also gates the grant checks, which would see unknown requests in reset
    /* verilator lint_off SYNCASYNCNET */
    input  wire                       rst_n,
    /* verilator lint_on SYNCASYNCNET */
    input  wire [4*NUM_LANES-1:0]     dump_valid,
    input  wire [4*NUM_LANES*38-1:0]  dump_entry,
    input  wire [NUM_LANES-1:0]       wait_clear,
    output wire [4*NUM_LANES-1:0]     dump_grant,
    output wire [3:0]                 bank_valid,
    output wire [4*38-1:0]            bank_entry,
    output wire [32*NUM_LANES-1:0]    wait_count
);

    genvar bank;
    genvar lane;

    generate
        for (bank = 0; bank < 4; bank = bank + 1) begin : gen_bank
            wire [NUM_LANES-1:0] request;
            wire [NUM_LANES-1:0] grant;
            wire [NUM_LANES-1:0] lower_request;
            wire [38*NUM_LANES-1:0] masked_entry;
            wire [38*NUM_LANES-1:0] merged_entry;

            for (lane = 0; lane < NUM_LANES; lane = lane + 1) begin : gen_lane
                assign request[lane] = dump_valid[4*lane+bank];
                assign dump_grant[4*lane+bank] = grant[lane];
            end

            bank_arbiter #(
                .NUM_LANES (NUM_LANES)
            ) u_arbiter (
                .request (request),
                .grant   (grant)
            );

            // AND-OR mux on the one-hot grant
            for (lane = 0; lane < NUM_LANES; lane = lane + 1) begin : gen_mux
                assign masked_entry[38*lane +: 38] = {38{grant[lane]}} & dump_entry[38*(4*lane+bank) +: 38];
                if (lane == 0) begin : gen_first
                    assign merged_entry[37:0] = masked_entry[37:0];
                end else begin : gen_next
                    assign merged_entry[38*lane +: 38] = merged_entry[38*(lane-1) +: 38] | masked_entry[38*lane +: 38];
                end
            end

            assign bank_valid[bank] = |request;
            assign bank_entry[38*bank +: 38] = merged_entry[38*(NUM_LANES-1) +: 38];

            // Grant checks. A head with no lower-numbered lane waiting on its bank
            // must win at once, which keeps an uncontended dump within six clocks.
            for (lane = 0; lane < NUM_LANES; lane = lane + 1) begin : gen_lower
                if (lane == 0) begin : gen_first
                    assign lower_request[0] = 1'b0;
                end else begin : gen_next
                    assign lower_request[lane] = lower_request[lane-1] | request[lane-1];
                end
            end

            always @(posedge clk) begin
                if (rst_n) begin
                    assert ((request & ~lower_request & ~grant) == {NUM_LANES{1'b0}});
                    assert ((grant & ~request) == {NUM_LANES{1'b0}});
                    assert ((grant & (grant - 1'b1)) == {NUM_LANES{1'b0}});
                end
            end
        end
    endgenerate

    // Dump-wait counters
    generate
        for (lane = 0; lane < NUM_LANES; lane = lane + 1) begin : gen_wait
            wire [3:0] waiting = dump_valid[4*lane +: 4] & ~dump_grant[4*lane +: 4];
            wire [2:0] increment = {2'b00, waiting[0]} + {2'b00, waiting[1]} + {2'b00, waiting[2]} + {2'b00, waiting[3]};
            reg  [31:0] count;

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n)
                    count <= 32'd0;
                else if (wait_clear[lane])
                    count <= 32'd0;
                else
                    count <= count + {29'd0, increment};
            end

            assign wait_count[32*lane +: 32] = count;
        end
    endgenerate

endmodule
