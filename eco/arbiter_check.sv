// Properties of the round-robin bank arbiter, with free requests and reset
module arbiter_check #(
    parameter NUM_LANES = 4
) (
    input wire                 clk,
    input wire                 rst_n,
    input wire [NUM_LANES-1:0] request
);

    wire [NUM_LANES-1:0] grant;

    bank_arbiter #(
        .NUM_LANES (NUM_LANES)
    ) u_arbiter (
        .clk     (clk),
        .rst_n   (rst_n),
        .request (request),
        .grant   (grant)
    );

    wire [1:0] pointer = u_arbiter.pointer;

    // Reset in the first clock
    reg started = 1'b0;

    always @(posedge clk)
        started <= 1'b1;

    always @(*)
        if (!started)
            assume (!rst_n);

    // Reference grant: the first waiting lane from the pointer on, searched backwards
    // so that the nearest one is assigned last
    reg [NUM_LANES-1:0] expected_grant;
    integer offset;
    integer candidate;

    always @(*) begin
        expected_grant = {NUM_LANES{1'b0}};
        for (offset = NUM_LANES - 1; offset >= 0; offset = offset - 1) begin
            candidate = (pointer + offset) % NUM_LANES;
            if (request[candidate]) begin
                expected_grant = {NUM_LANES{1'b0}};
                expected_grant[candidate] = 1'b1;
            end
        end
    end

    // Lane after the granted one
    reg [1:0] successor;
    integer lane_index;

    always @(*) begin
        successor = 2'd0;
        for (lane_index = 0; lane_index < NUM_LANES; lane_index = lane_index + 1)
            if (grant[lane_index])
                successor = (lane_index + 1) % NUM_LANES;
    end

    // Grant
    always @(*) begin
        if (started) begin
            assert ((grant & (grant - 1'b1)) == {NUM_LANES{1'b0}});
            assert ((grant & ~request) == {NUM_LANES{1'b0}});
            assert (request == {NUM_LANES{1'b0}} || grant != {NUM_LANES{1'b0}});
            assert (pointer < NUM_LANES);
            assert (grant == expected_grant);
        end
    end

    // Pointer
    always @(posedge clk) begin
        if (started) begin
            if (!rst_n || !$past(rst_n))
                assert (pointer == 2'd0);
            else if ($past(grant) != {NUM_LANES{1'b0}})
                assert (pointer == $past(successor));
            else
                assert (pointer == $past(pointer));
        end
    end

    // Bounded wait, counting grants to other lanes while a request stays up
    genvar lane;

    generate
        for (lane = 0; lane < NUM_LANES; lane = lane + 1) begin : gen_wait
            reg [2:0] passed = 3'd0;

            always @(posedge clk) begin
                if (!rst_n || !request[lane] || grant[lane])
                    passed <= 3'd0;
                else
                    passed <= passed + 3'd1;
            end

            always @(*) begin
                if (started && rst_n && request[lane]) begin
                    assert (passed < NUM_LANES);
                    if (passed == NUM_LANES - 1)
                        assert (grant[lane]);
                end
            end

            // The longest wait is reached with another lane still waiting
            always @(*) begin
                if (started && rst_n)
                    cover (request[lane] && passed == NUM_LANES - 1 && grant[lane] && request != grant);
            end
        end
    endgenerate

endmodule
