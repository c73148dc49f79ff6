// Results memory: 256x32 macro, written by the epoch unit and read by the host
module result_memory (
    input  wire        clk,
    // the macro selects take rst_n synchronously, the other control flops asynchronously
    /* verilator lint_off SYNCASYNCNET */
    input  wire        rst_n,
    /* verilator lint_on SYNCASYNCNET */
    input  wire        test_hold,
    input  wire        wr_en,
    input  wire [7:0]  wr_addr,
    input  wire [31:0] wr_data,
    input  wire        rd_en,
    input  wire [7:0]  rd_addr,
    output reg         rd_valid,
    output reg  [31:0] rd_data
);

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
            read_select <= rd_en;
            write_select <= wr_en;
        end
    end

    always @(posedge clk) begin
        read_address <= rd_addr;
        write_address <= wr_addr;
        write_data <= wr_data;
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
    reg        read_pending;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            forward <= 1'b0;
            read_pending <= 1'b0;
            rd_valid <= 1'b0;
        end else begin
            forward <= read_select & write_select & (read_address == write_address);
            read_pending <= read_select;
            rd_valid <= read_pending;
        end
    end

    always @(posedge clk) begin
        forward_data <= write_data;
        rd_data <= forward ? forward_data : macro_data;
    end

endmodule
