// Read-modify-write bank over one I and one Q 512x32 macro.
// Every granted shadow entry reads its two words, adds its sums (or overwrites them on the
// first segment of an epoch) and writes them back, one entry per clock. A word dumped again
// one or two clocks later would read stale or undefined macro data, so the read data register
// then takes the sum being written, or the sum written one clock before, in its place. Clocks
// without an entry lend the read port to the epoch unit.
//
//   Edge  Registers                              Macros
//   0     (entry muxed in the crossbar)
//   1     input register: address, sums, first   read select and address driven
//   2     stage 2: the entry follows its read    read latched, data after the falling edge
//   3     stage 3 and read data register         add drives the write data, select and address from stage 3
//   4                                            write latched
module accumulation_bank (
    input  wire        clk,
    // The macro selects take rst_n synchronously, every other control flop asynchronously
    /* verilator lint_off SYNCASYNCNET */
    input  wire        rst_n,
    /* verilator lint_on SYNCASYNCNET */
    input  wire        test_hold,
    input  wire        entry_valid,
    input  wire [37:0] entry,
    input  wire        eu_req,
    input  wire [8:0]  eu_addr,
    output wire        eu_gnt,
    output reg         eu_rvalid,
    output wire [31:0] eu_rdata_i,
    output wire [31:0] eu_rdata_q
);

    reg         read_enable;
    reg         dump_valid_1;
    reg         eu_valid_1;
    reg  [8:0]  address_1;
    reg         first_1;
    reg  [13:0] sum_i_1;
    reg  [13:0] sum_q_1;

    reg         dump_valid_2;
    reg         eu_valid_2;
    reg  [8:0]  address_2;
    reg         first_2;
    reg  [13:0] sum_i_2;
    reg  [13:0] sum_q_2;

    reg         write_enable;
    reg  [8:0]  write_address;
    reg  [13:0] sum_i_3;
    reg  [13:0] sum_q_3;
    reg  [31:0] read_data_i;
    reg  [31:0] read_data_q;

    reg         held_valid;
    reg  [8:0]  held_address;
    reg  [31:0] held_data_i;
    reg  [31:0] held_data_q;

    wire [31:0] macro_data_i;
    wire [31:0] macro_data_q;
    wire [31:0] write_data_i;
    wire [31:0] write_data_q;

    // Epoch-unit grant
    assign eu_gnt = eu_req & ~entry_valid;

    // Macro selects
    always @(posedge clk) begin
        if (!rst_n) begin
            read_enable <= 1'b0;
            write_enable <= 1'b0;
        end else begin
            read_enable <= entry_valid | eu_req;
            write_enable <= dump_valid_2;
        end
    end

    // Pipeline control
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            dump_valid_1 <= 1'b0;
            eu_valid_1 <= 1'b0;
            dump_valid_2 <= 1'b0;
            eu_valid_2 <= 1'b0;
            eu_rvalid <= 1'b0;
            held_valid <= 1'b0;
        end else begin
            dump_valid_1 <= entry_valid;
            eu_valid_1 <= eu_gnt;
            dump_valid_2 <= dump_valid_1;
            eu_valid_2 <= eu_valid_1;
            eu_rvalid <= eu_valid_2;
            held_valid <= write_enable;
        end
    end

    // Input register, edge 1
    always @(posedge clk) begin
        address_1 <= entry_valid ? entry[36:28] : eu_addr;
        first_1 <= entry_valid & entry[37];
        sum_i_1 <= entry[27:14];
        sum_q_1 <= entry[13:0];
    end

    // Stage 2, edge 2
    always @(posedge clk) begin
        address_2 <= address_1;
        first_2 <= first_1;
        sum_i_2 <= sum_i_1;
        sum_q_2 <= sum_q_1;
    end

    // Forward selects, ready from flops long before the add settles.
    // A read latched on the edge that wrote its word is undefined, so the
    // held sum replaces it. The sum being written is newer and wins.
    wire forward_recent = write_enable & (address_2 == write_address);
    wire forward_held = held_valid & (address_2 == held_address);

    // Stage 3 and read data register, edge 3. An overwrite adds to zero,
    // which keeps the first flag out of the loop.
    always @(posedge clk) begin
        write_address <= address_2;
        sum_i_3 <= sum_i_2;
        sum_q_3 <= sum_q_2;
        if (first_2) begin
            read_data_i <= 32'd0;
            read_data_q <= 32'd0;
        end else if (forward_recent) begin
            read_data_i <= write_data_i;
            read_data_q <= write_data_q;
        end else if (forward_held) begin
            read_data_i <= held_data_i;
            read_data_q <= held_data_q;
        end else begin
            read_data_i <= macro_data_i;
            read_data_q <= macro_data_q;
        end
    end

    // Add, straight to the write data pins
    assign write_data_i = read_data_i + {{18{sum_i_3[13]}}, sum_i_3};
    assign write_data_q = read_data_q + {{18{sum_q_3[13]}}, sum_q_3};

    // Last written sums, edge 4
    always @(posedge clk) begin
        held_address <= write_address;
        held_data_i <= write_data_i;
        held_data_q <= write_data_q;
    end

    // Epoch-unit read data
    assign eu_rdata_i = read_data_i;
    assign eu_rdata_q = read_data_q;

    // Macros
    sram_512x32 u_sram_i (
        .clk       (clk),
        .test_hold (test_hold),
        .wr_en     (write_enable),
        .wr_addr   (write_address),
        .wr_data   (write_data_i),
        .rd_en     (read_enable),
        .rd_addr   (address_1),
        .rd_data   (macro_data_i)
    );

    sram_512x32 u_sram_q (
        .clk       (clk),
        .test_hold (test_hold),
        .wr_en     (write_enable),
        .wr_addr   (write_address),
        .wr_data   (write_data_q),
        .rd_en     (read_enable),
        .rd_addr   (address_1),
        .rd_data   (macro_data_q)
    );

    // Dump latency check: an entry taken in clock 0 must be set up for
    // writing in clock 3, so the macros write it on edge 4.
    reg [2:0] latency_valid;
    reg [8:0] latency_address_1;
    reg [8:0] latency_address_2;
    reg [8:0] latency_address_3;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            latency_valid <= 3'b000;
        else
            latency_valid <= {latency_valid[1:0], entry_valid};
    end

    always @(posedge clk) begin
        latency_address_1 <= entry[36:28];
        latency_address_2 <= latency_address_1;
        latency_address_3 <= latency_address_2;
    end

    always @(posedge clk) begin
        if (rst_n) begin
            assert (write_enable == latency_valid[2]);
            assert (!write_enable || write_address == latency_address_3);
        end
    end

endmodule
