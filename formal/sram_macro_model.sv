// Proof model of sky130_sram_2kbyte_1rw1r_32x512_8 that keeps one word of the array
module sky130_sram_2kbyte_1rw1r_32x512_8 (
    input  wire        clk0,
    input  wire        csb0,
    input  wire        web0,
    input  wire [3:0]  wmask0,
    input  wire [8:0]  addr0,
    input  wire [31:0] din0,
    output wire [31:0] dout0,
    input  wire        clk1,
    input  wire        csb1,
    input  wire [8:0]  addr1,
    output reg  [31:0] dout1
);

    // The tracked address keeps its free initial value. Reads of every other
    // word, and a read of the word written on the same edge, return free data:
    // the wire is left undriven and the proof flow turns it into a free input.
    reg  [8:0]  tracked_address;
    reg  [31:0] tracked_word;
    (* anyseq *) wire [31:0] free_data;

    wire write = !csb0 && !web0;
    wire [31:0] byte_mask = {{8{wmask0[3]}}, {8{wmask0[2]}}, {8{wmask0[1]}}, {8{wmask0[0]}}};

    always @(posedge clk0) begin
        tracked_address <= tracked_address;
        if (write && addr0 == tracked_address)
            tracked_word <= (din0 & byte_mask) | (tracked_word & ~byte_mask);
    end

    // Both ports latch on the rising edge. The macro's data comes after the
    // falling edge and the bank samples it on the next rising edge, so a
    // register loaded on the latching edge gives the same view.
    always @(posedge clk1) begin
        if (!csb1 && addr1 == tracked_address && !(write && addr0 == addr1))
            dout1 <= tracked_word;
        else
            dout1 <= free_data;
    end

    assign dout0 = free_data;

endmodule
