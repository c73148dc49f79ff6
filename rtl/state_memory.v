// Slot state memory: 256x32 macro shared by the lanes, the epoch unit and the host
//
// Each macro port has a fixed-priority arbiter (lowest index wins, granted in the cycle of
// the request). The granted address and data are registered and drive the macro, which
// latches them on the next edge. Read data is registered once more and returned with the
// requester's rd_valid three clocks after the grant. When the read and the write latched on
// one edge hit the same word, the macro read is undefined, so the write data is forwarded.
module state_memory #(
    parameter NUM_PORTS = 5
) (
    input  wire                    clk,
    // the macro selects take rst_n synchronously, the other control flops asynchronously
    /* verilator lint_off SYNCASYNCNET */
    input  wire                    rst_n,
    /* verilator lint_on SYNCASYNCNET */
    input  wire                    test_hold,
    input  wire [NUM_PORTS-1:0]    rd_req,
    input  wire [8*NUM_PORTS-1:0]  rd_addr,
    output wire [NUM_PORTS-1:0]    rd_gnt,
    output reg  [NUM_PORTS-1:0]    rd_valid,
    output reg  [31:0]             rd_data,
    input  wire [NUM_PORTS-1:0]    wr_req,
    input  wire [8*NUM_PORTS-1:0]  wr_addr,
    input  wire [32*NUM_PORTS-1:0] wr_data,
    output wire [NUM_PORTS-1:0]    wr_gnt
);

    // Arbitration and request mux
    reg [NUM_PORTS-1:0] read_blocked;
    reg [NUM_PORTS-1:0] write_blocked;
    reg [7:0]           read_addr_next;
    reg [7:0]           write_addr_next;
    reg [31:0]          write_data_next;
    integer             i;
    integer             j;

    always @(*) begin
        read_blocked[0] = 1'b0;
        write_blocked[0] = 1'b0;
        for (i = 1; i < NUM_PORTS; i = i + 1) begin
            read_blocked[i] = read_blocked[i-1] | rd_req[i-1];
            write_blocked[i] = write_blocked[i-1] | wr_req[i-1];
        end
    end

    assign rd_gnt = rd_req & ~read_blocked;
    assign wr_gnt = wr_req & ~write_blocked;

    always @(*) begin
        read_addr_next = 8'd0;
        write_addr_next = 8'd0;
        write_data_next = 32'd0;
        for (j = 0; j < NUM_PORTS; j = j + 1) begin
            read_addr_next = read_addr_next | ({8{rd_gnt[j]}} & rd_addr[8*j +: 8]);
            write_addr_next = write_addr_next | ({8{wr_gnt[j]}} & wr_addr[8*j +: 8]);
            write_data_next = write_data_next | ({32{wr_gnt[j]}} & wr_data[32*j +: 32]);
        end
    end

    // Macro pins
    reg        read_select;
    reg        write_select;
    reg [7:0]  read_address;
    reg [7:0]  write_address;
    reg [31:0] write_data;

    always @(posedge clk) begin
        if (!rst_n) begin
            read_select <= 1'b0;
            write_select <= 1'b0;
        end else begin
            read_select <= |rd_req;
            write_select <= |wr_req;
        end
    end

    always @(posedge clk) begin
        read_address <= read_addr_next;
        write_address <= write_addr_next;
        write_data <= write_data_next;
    end

    wire [31:0] macro_data;

    sram_256x32 u_sram (
        .clk       (clk),
        .test_hold (test_hold),
        .wr_en     (write_select),
        .wr_addr   (write_address),
        .wr_data   (write_data),
        .rd_en     (read_select),
        .rd_addr   (read_address),
        .rd_data   (macro_data)
    );

    // Same-word forward
    reg        forward;
    reg [31:0] forward_data;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            forward <= 1'b0;
        end else begin
            forward <= read_select & write_select & (read_address == write_address);
        end
    end

    always @(posedge clk) begin
        forward_data <= write_data;
    end

    // Read return
    reg [NUM_PORTS-1:0] read_owner;
    reg [NUM_PORTS-1:0] read_pending;

    wire [31:0] read_result = forward ? forward_data : macro_data;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_owner <= {NUM_PORTS{1'b0}};
            read_pending <= {NUM_PORTS{1'b0}};
            rd_valid <= {NUM_PORTS{1'b0}};
        end else begin
            read_owner <= rd_gnt;
            read_pending <= read_owner;
            rd_valid <= read_pending;
        end
    end

    always @(posedge clk) begin
        rd_data <= read_result;
    end

    // Forward check
    // These copies of what the macro latched exist only for the assertion. The read data
    // register must never load the macro output after a same-word read and write.
    reg       latched_read;
    reg       latched_write;
    reg [7:0] latched_read_address;
    reg [7:0] latched_write_address;

    always @(posedge clk) begin
        latched_read <= read_select;
        latched_write <= write_select;
        latched_read_address <= read_address;
        latched_write_address <= write_address;
    end

    always @(posedge clk) begin
        if (rst_n && latched_read && latched_write && latched_read_address == latched_write_address) begin
            assert (forward);
        end
    end

endmodule
