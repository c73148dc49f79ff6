// Sample input, ping-pong segment buffer and epoch sequencing
//
// Samples are registered at the port and written in order into the filling half of a
// 2 x 64 buffer. The write of the 64th sample swaps the halves, and one clock later
// seg_start opens the 320-clock processing window, in which `sample` steps through the
// finished half. A strobe is tied to the sample it arrives with, and the epoch decision for
// its segment (new epoch, overrun or timeout) is made when that segment's window opens.
module sample_buffer (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire [7:0]  smp_data,
    input  wire        smp_valid,
    input  wire        epoch_strobe,
    output reg         seg_start,
    output reg  [7:0]  sample,
    output reg         epoch_change,
    output reg  [5:0]  start_index,
    output wire        parity,
    output reg  [13:0] epoch_number,
    output reg  [13:0] closed_epoch,
    output reg  [9:0]  closed_segments,
    output reg         closed_timeout,
    output reg  [9:0]  segment_count,
    output reg         strobe_overrun,
    output reg         strobe_timeout,
    output reg         sample_overrun
);

    // Input registers
    reg [7:0] data_in;
    reg       valid_in;
    reg       strobe_in;
    reg       strobe_last;

    always @(posedge clk) begin
        data_in <= smp_data;
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid_in <= 1'b0;
            strobe_in <= 1'b0;
            strobe_last <= 1'b0;
        end else begin
            valid_in <= smp_valid;
            strobe_in <= epoch_strobe;
            strobe_last <= strobe_in;
        end
    end

    wire strobe_rise = strobe_in & ~strobe_last;

    // Window clock, saturating at 319 between windows
    reg  [8:0] window_count;
    reg        segment_ready;

    // A segment may complete from window clock 318 on, since its own window then opens at
    // window clock 320 of the current one. Anything earlier overlaps and is dropped.
    wire window_free = (window_count[8:1] == 8'b1001_1111);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            window_count <= 9'd319;
        end else if (segment_ready) begin
            window_count <= 9'd0;
        end else if (window_count != 9'd319) begin
            window_count <= window_count + 9'd1;
        end
    end

    // Fill side
    reg  [5:0] fill_index;
    reg        fill_half;

    wire fill_last = valid_in & (fill_index == 6'd63);
    wire segment_done = fill_last & window_free;
    wire segment_drop = fill_last & ~window_free;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fill_index <= 6'd0;
            fill_half <= 1'b0;
            segment_ready <= 1'b0;
            sample_overrun <= 1'b0;
        end else begin
            if (valid_in) begin
                fill_index <= fill_index + 6'd1;
            end
            if (segment_done) begin
                fill_half <= ~fill_half;
            end
            segment_ready <= segment_done;
            sample_overrun <= segment_drop;
        end
    end

    // Buffer halves, each written through its own clock gate
    wire       half0_clk;
    wire       half1_clk;
    reg  [7:0] half0 [0:63];
    reg  [7:0] half1 [0:63];

    clock_gate u_gate_half0 (
        .clk       (clk),
        .enable    (valid_in & ~fill_half),
        .scan_en   (scan_en),
        .gated_clk (half0_clk)
    );

    clock_gate u_gate_half1 (
        .clk       (clk),
        .enable    (valid_in & fill_half),
        .scan_en   (scan_en),
        .gated_clk (half1_clk)
    );

    always @(posedge half0_clk) begin
        half0[fill_index] <= data_in;
    end

    always @(posedge half1_clk) begin
        half1[fill_index] <= data_in;
    end

    // Sample broadcast
    // read_index is 0 in the clock before seg_start and then runs freely, so `sample`
    // holds sample c mod 64 in window clock c.
    reg [5:0] read_index;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_index <= 6'd0;
        end else if (segment_done) begin
            read_index <= 6'd0;
        end else begin
            read_index <= read_index + 6'd1;
        end
    end

    always @(posedge clk) begin
        sample <= fill_half ? half0[read_index] : half1[read_index];
    end

    // Strobe to sample
    // A rising edge with no sample in its clock waits for the next sample. Only one strobe
    // may belong to a segment, so a rise that finds one already waiting or attached is an
    // overrun. The two cannot both be set.
    reg        strobe_wait;
    reg        fill_pending;
    reg  [5:0] fill_k;
    reg        next_pending;
    reg  [5:0] next_k;

    wire strobe_attach = valid_in & (strobe_rise | strobe_wait) & ~fill_pending;
    wire strobe_extra = strobe_rise & (strobe_wait | fill_pending);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            strobe_wait <= 1'b0;
            fill_pending <= 1'b0;
            fill_k <= 6'd0;
            next_pending <= 1'b0;
            next_k <= 6'd0;
        end else begin
            strobe_wait <= ~valid_in & (strobe_wait | (strobe_rise & ~fill_pending));

            // a dropped segment takes its strobe with it
            if (fill_last) begin
                fill_pending <= 1'b0;
            end else if (strobe_attach) begin
                fill_pending <= 1'b1;
            end
            if (strobe_attach) begin
                fill_k <= fill_index;
            end

            if (segment_done) begin
                next_pending <= fill_pending | strobe_attach;
                next_k <= fill_pending ? fill_k : 6'd63;
            end
        end
    end

    // Epoch decision at the window start
    wire epoch_young = (segment_count[9:4] == 6'd0);
    wire epoch_full = segment_count[9];
    wire strobe_taken = next_pending & ~epoch_young;
    wire strobe_early = next_pending & epoch_young;
    wire timeout = ~next_pending & epoch_full;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            seg_start <= 1'b0;
            epoch_change <= 1'b0;
            start_index <= 6'd0;
            epoch_number <= 14'd0;
            closed_epoch <= 14'd0;
            closed_segments <= 10'd0;
            closed_timeout <= 1'b0;
            segment_count <= 10'd0;
            strobe_timeout <= 1'b0;
            strobe_overrun <= 1'b0;
        end else begin
            seg_start <= segment_ready;
            strobe_timeout <= segment_ready & timeout;

            if (segment_ready) begin
                epoch_change <= strobe_taken | timeout;
                if (strobe_taken | timeout) begin
                    start_index <= strobe_taken ? next_k : 6'd0;
                    epoch_number <= epoch_number + 14'd1;
                    closed_epoch <= epoch_number;
                    closed_segments <= segment_count;
                    closed_timeout <= timeout;
                    segment_count <= 10'd1;
                end else begin
                    segment_count <= segment_count + 10'd1;
                end
            end

            // The two kinds never meet: in the clock of segment_ready no strobe is waiting
            // or attached, so there is no second strobe to find.
            strobe_overrun <= (segment_ready & strobe_early) | strobe_extra;
        end
    end

    assign parity = epoch_number[0];

endmodule
