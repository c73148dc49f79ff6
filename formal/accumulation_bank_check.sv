// Proof harness: the bank's copy of one free word against a reference accumulator
module accumulation_bank_check (
    input wire        clk,
    input wire        rst_n,
    input wire        entry_valid,
    input wire [37:0] entry,
    input wire        eu_req,
    input wire [8:0]  eu_addr
);

    wire        eu_gnt;
    wire        eu_rvalid;
    wire [31:0] eu_rdata_i;
    wire [31:0] eu_rdata_q;

    accumulation_bank u_bank (
        .clk         (clk),
        .rst_n       (rst_n),
        .test_hold   (1'b0),
        .entry_valid (entry_valid),
        .entry       (entry),
        .eu_req      (eu_req),
        .eu_addr     (eu_addr),
        .eu_gnt      (eu_gnt),
        .eu_rvalid   (eu_rvalid),
        .eu_rdata_i  (eu_rdata_i),
        .eu_rdata_q  (eu_rdata_q)
    );

    wire [31:0] stored_i = u_bank.u_sram_i.u_macro.tracked_word;
    wire [31:0] stored_q = u_bank.u_sram_q.u_macro.tracked_word;

    // Reset in the first two clocks. A write already set up lands in the
    // first one, so the reference starts from the stored word in the second.
    reg [1:0] start = 2'b11;

    always @(posedge clk) begin
        start <= {start[0], 1'b0};
    end

    // Chosen word. The register never loads, so it keeps its free initial value.
    reg [8:0] chosen;

    always @(posedge clk) begin
        chosen <= chosen;
    end

    // Reference accumulator
    reg  [31:0] reference_i;
    reg  [31:0] reference_q;
    wire        hit = entry_valid && entry[36:28] == chosen;
    wire [31:0] addend_i = {{18{entry[27]}}, entry[27:14]};
    wire [31:0] addend_q = {{18{entry[13]}}, entry[13:0]};
    wire [31:0] next_i = entry[37] ? addend_i : reference_i + addend_i;
    wire [31:0] next_q = entry[37] ? addend_q : reference_q + addend_q;

    always @(posedge clk) begin
        if (hit) begin
            reference_i <= next_i;
            reference_q <= next_q;
        end
    end

    // Chosen dumps in flight: taken one, two, three and four clocks ago
    reg [3:0]  flight = 4'b0000;
    reg [31:0] flight_i [0:3];
    reg [31:0] flight_q [0:3];

    always @(posedge clk) begin
        flight <= {flight[2:0], hit};
        flight_i[0] <= next_i;
        flight_q[0] <= next_q;
        flight_i[1] <= flight_i[0];
        flight_q[1] <= flight_q[0];
        flight_i[2] <= flight_i[1];
        flight_q[2] <= flight_q[1];
        flight_i[3] <= flight_i[2];
        flight_q[3] <= flight_q[2];
    end

    // Epoch-unit reads in flight, with the reference at the grant
    reg [2:0]  reading = 3'b000;
    reg [2:0]  reading_chosen;
    reg [31:0] reading_i [0:2];
    reg [31:0] reading_q [0:2];

    always @(posedge clk) begin
        reading <= {reading[1:0], eu_gnt};
        reading_chosen <= {reading_chosen[1:0], eu_addr == chosen};
        reading_i[0] <= reference_i;
        reading_q[0] <= reference_q;
        reading_i[1] <= reading_i[0];
        reading_q[1] <= reading_q[0];
        reading_i[2] <= reading_i[1];
        reading_q[2] <= reading_q[1];
    end

    always @(posedge clk) begin
        assume (rst_n == !start[1]);
        assume (u_bank.u_sram_i.u_macro.tracked_address == chosen);
        assume (u_bank.u_sram_q.u_macro.tracked_address == chosen);
        if (start != 2'b00) begin
            assume (!entry_valid && !eu_req);
            if (start == 2'b10)
                assume (stored_i == reference_i && stored_q == reference_q);
        end else begin
            // Stored word after every chosen write
            if (flight[3]) begin
                assert (stored_i == flight_i[3]);
                assert (stored_q == flight_q[3]);
            end

            // Stored word equals the reference with no chosen dump in flight
            if (flight[2:0] == 3'b000) begin
                assert (stored_i == reference_i);
                assert (stored_q == reference_q);
            end

            // Epoch-unit port
            assert (eu_gnt == (eu_req && !entry_valid));
            assert (eu_rvalid == reading[2]);
            if (reading[2] && reading_chosen[2]) begin
                assert (eu_rdata_i == reading_i[2]);
                assert (eu_rdata_q == reading_q[2]);
            end
        end
    end

    // Reach of the forward cases, for the cover task
    always @(posedge clk) begin
        if (start == 2'b00) begin
            cover (flight[3] && flight[2]);
            cover (flight[3] && !flight[2] && flight[1]);
            cover (flight[3] && !flight[2] && !flight[1] && flight[0]);
            cover (flight[3] && flight[1] && reading[2] && reading_chosen[2]);
        end
    end

endmodule
