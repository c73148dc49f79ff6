// Epoch unit: at an epoch change it rebuilds the loop state of restarting
// slots, then turns the closed epoch's bank words into power per lag, the
// delay loop step, both edge fits and one result record per slot. Lags are
// read one every second free bank clock and squared in carry-save, I^2 and
// then Q^2 on top. The slope divider, the discriminator divider and the
// loop stage work behind the reads, and each record word is written as
// soon as it is known.
module epoch_unit #(
    parameter NUM_LANES = 4
) (
    input  wire         clk,
    // rst_n clears the results write select synchronously, the rest asynchronously
    /* verilator lint_off SYNCASYNCNET */
    input  wire         rst_n,
    /* verilator lint_on SYNCASYNCNET */
    input  wire         scan_en,

    input  wire         seg_start,
    input  wire         epoch_change,
    input  wire [13:0]  closed_epoch,
    input  wire [9:0]   closed_segments,
    input  wire         closed_timeout,
    input  wire [15:0]  active,
    input  wire [15:0]  restart,
    input  wire [15:0]  active_prev,
    input  wire [15:0]  restart_prev,

    output wire [3:0]   eu_req,
    output wire [35:0]  eu_addr,
    input  wire [3:0]   eu_gnt,
    input  wire [3:0]   eu_rvalid,
    input  wire [127:0] eu_rdata_i,
    input  wire [127:0] eu_rdata_q,

    output wire         sm_rd_req,
    output wire [7:0]   sm_rd_addr,
    input  wire         sm_rd_gnt,
    input  wire         sm_rd_valid,
    input  wire [31:0]  sm_rd_data,
    output wire         sm_wr_req,
    output wire [7:0]   sm_wr_addr,
    output wire [31:0]  sm_wr_data,
    input  wire         sm_wr_gnt,

    output reg          rm_wr_en,
    output reg  [7:0]   rm_wr_addr,
    output reg  [31:0]  rm_wr_data,

    output reg  [1:0]   half_valid,
    output reg  [27:0]  half_epoch,
    output reg          results_ready
);

    // Worst case: four lanes, all 16 slots active, banks free only in window
    // clocks 64 to 127 (plus the lane pipeline) of back-to-back windows, so
    // the first free period after window clock 128 is in window 1. A slot
    // takes 17 grants two clocks apart, and its last grant waits for the
    // discriminator divider of the slot before, loaded 10 clocks after that
    // slot's last grant and busy for 2 x 18 clocks and the take: 48 free
    // clocks a slot at most, 16 x 48 = 768 or 12 periods of 64, the last
    // grant by window clock 127 of window 12. The last record follows within
    // 10 clocks to Ps, 2 x 18 of division, 15 of loop arithmetic and the
    // writes, 32 clocks of state memory wait at most: 101 clocks.
    // worst case = 12 x 320 + 128 + 101 = 4,069 clocks < 14 x 320 = 4,480
    // The restart rebuild takes 7 clocks a slot plus state memory waits and
    // is done in window 0, 16 segments or more before a lane reads the word.
    localparam [15:0] SLOT_MASK = (NUM_LANES >= 4) ? 16'hFFFF : ((16'd1 << (4 * NUM_LANES)) - 16'd1);

    localparam [1:0] PHASE_IDLE = 2'd0;
    localparam [1:0] PHASE_RESTART = 2'd1;
    localparam [1:0] PHASE_WAIT = 2'd2;
    localparam [1:0] PHASE_PROCESS = 2'd3;

    localparam [2:0] RESTART_FIND = 3'd0;
    localparam [2:0] RESTART_READ = 3'd1;
    localparam [2:0] RESTART_DATA = 3'd2;
    localparam [2:0] RESTART_WRITE = 3'd3;
    localparam [2:0] RESTART_DONE = 3'd4;

    localparam [2:0] DELAY_IDLE = 3'd0;
    localparam [2:0] DELAY_DIFFERENCE = 3'd1;
    localparam [2:0] DELAY_SUM = 3'd2;
    localparam [2:0] DELAY_DIVIDE = 3'd3;
    localparam [2:0] DELAY_DONE = 3'd4;

    localparam [2:0] LOOP_IDLE = 3'd0;
    localparam [2:0] LOOP_READ = 3'd1;
    localparam [2:0] LOOP_FILTER = 3'd2;
    localparam [2:0] LOOP_PROPORTIONAL = 3'd3;
    localparam [2:0] LOOP_INTEGRAL = 3'd4;
    localparam [2:0] LOOP_WRITE = 3'd5;
    localparam [2:0] LOOP_WAIT = 3'd6;

    // lowest slot of a set above a given slot, or from slot 0 when first
    function [4:0] next_slot;
        input [15:0] candidates;
        input [3:0]  after;
        input        first;
        reg   [15:0] above;
        reg   [15:0] lowest;
        integer i;
        begin
            above = candidates & (first ? 16'hFFFF : 16'hFFFE << after);
            lowest = above & (~above + 16'd1);
            next_slot = {|above, 4'd0};
            for (i = 0; i < 16; i = i + 1)
                if (lowest[i])
                    next_slot[3:0] = next_slot[3:0] | i[3:0];
        end
    endfunction

    // Weight terms of a lag for the first or second clock of its Ps:
    // {clear, zero, negative, shift}
    function [4:0] edge_terms;
        input [4:0] lag;
        input       first;
        input       second;
        reg   [2:0] index;
        reg         negative;
        reg         zero;
        begin
            index = (lag >= 5'd9) ? lag[2:0] - 3'd1 : lag[2:0];
            zero = second & (index == 3'd3 || index == 3'd4);
            negative = first ? ~index[2] : (index == 3'd1 || index == 3'd2 || index == 3'd7);
            edge_terms[4] = first & (lag == 5'd0 || lag == 5'd9);
            edge_terms[3] = zero | ~(first | second);
            edge_terms[2] = negative & ~zero & (first | second);
            edge_terms[1:0] = !first ? 2'd0 : index[2] ? index[1:0] : ~index[1:0];
        end
    endfunction

    // Two's complement of a word when negative is set, built without a
    // carry chain: a bit flips when any bit below it is set, counting any
    // bits dropped below the word. The synthesis flow maps every + to a
    // ripple of adder cells, which is too slow for these negations.
    function [31:0] negate;
        input [31:0] word;
        input        negative;
        input        dropped;
        reg          below;
        integer i;
        begin
            below = dropped;
            for (i = 0; i < 32; i = i + 1) begin
                negate[i] = word[i] ^ (negative & below);
                below = below | word[i];
            end
        end
    endfunction

    // Bank words are saturated to 22-bit magnitudes (at most 2^22 - 1).
    // An epoch of at most 512 segments keeps every word within 3,670,016
    // in size, so P is exact for every word the banks can hold.
    function [21:0] magnitude;
        input [31:0] word;
        reg [31:0] size;
        begin
            size = negate(word, word[31], 1'b0);
            magnitude = (|size[31:22]) ? 22'h3FFFFF : size[21:0];
        end
    endfunction

    // epoch fields and phase
    reg  [1:0]  phase;
    reg  [7:0]  window_clock;
    reg  [13:0] epoch_number;
    reg  [9:0]  epoch_segments;
    reg         epoch_timeout;

    wire        epoch_start = seg_start & epoch_change;
    wire        parity = epoch_number[0];

    // restart rebuild
    reg  [2:0]  restart_state;
    reg  [3:0]  restart_slot;
    reg         restart_first;
    reg  [1:0]  restart_write;

    // bank reads
    reg         read_request;
    reg  [3:0]  read_slot;
    reg  [4:0]  read_lag;
    reg         read_done;
    reg  [2:0]  read_flight;
    reg  [5:0]  flight_bank;

    wire [3:0]  read_lag_address = 4'd6 + {1'b0, read_lag[4:2]};
    wire        read_granted = read_request & eu_gnt[read_lag[1:0]];

    // One scan serves the restart rebuild, then the first slot and the
    // slot after each one read.
    wire        scan_restart = phase == PHASE_RESTART;
    wire [4:0]  scan_next = next_slot((scan_restart ? restart : active_prev) & SLOT_MASK, scan_restart ? restart_slot : read_slot, scan_restart ? restart_first : phase != PHASE_PROCESS);
    wire [4:0]  restart_next = scan_next;
    wire [4:0]  first_active = scan_next;
    wire [4:0]  read_next = scan_next;

    // power pipeline
    reg         square_first;
    reg         square_second;
    reg         power_valid;
    reg         power_final;
    reg         fit_first;
    reg         fit_second;
    reg  [21:0] square_input;
    reg  [21:0] magnitude_q;
    reg  [44:0] tree_sum;
    reg  [44:0] tree_carry;
    reg  [28:0] scaled_power;

    // edge fits
    reg  [4:0]  fit_lag;
    reg  [3:0]  fit_slot;
    reg  [31:0] sum_power;
    reg  [1:0]  sum_carry;
    reg  [34:0] sum_weighted;
    reg  [2:0]  weight_carry;
    reg  [28:0] early_power;
    reg         rising_done;
    reg         falling_done;

    // slope divider
    reg         slope_busy;
    reg  [3:0]  slope_count;
    reg         slope_pending;
    reg         slope_negative;
    reg         slope_falling;
    reg  [3:0]  slope_slot;
    reg  [4:0]  slope_remainder;
    reg  [27:0] slope_quotient;
    reg         slope_dropped;
    reg  [2:0]  slope_carry;

    // discriminator divider
    reg  [2:0]  delay_state;
    reg  [3:0]  delay_count;
    reg  [3:0]  delay_slot;
    reg         delay_negative;
    reg  [31:0] delay_remainder;
    reg  [29:0] delay_divisor;
    reg  [15:0] delay_quotient;

    // loop stage
    reg  [2:0]  loop_state;
    reg  [2:0]  loop_phase;
    reg         loop_started;
    reg  [1:0]  loop_issued;
    reg  [1:0]  loop_returned;
    reg  [1:0]  loop_written;
    reg  [2:0]  loop_records;
    reg  [3:0]  loop_slot;
    reg  [15:0] loop_discriminator;
    reg  [5:0]  loop_prn;
    reg  [31:0] filter_word;
    reg  [31:0] rate_word;
    reg  [27:0] loop_low;
    reg  [3:0]  loop_carry;

    wire [4:0]  loop_next = next_slot(active_prev & SLOT_MASK, loop_slot, ~loop_started);

    // window clock and epoch fields

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            window_clock <= 8'd0;
        end else if (epoch_start) begin
            window_clock <= 8'd1;
        end else if (window_clock != 8'd0 && window_clock != 8'd128) begin
            window_clock <= window_clock + 8'd1;
        end
    end

    wire epoch_clk;

    clock_gate u_gate_epoch (
        .clk       (clk),
        .enable    (epoch_start),
        .scan_en   (scan_en),
        .gated_clk (epoch_clk)
    );

    always @(posedge epoch_clk) begin
        epoch_number <= closed_epoch;
        epoch_segments <= closed_segments;
        epoch_timeout <= closed_timeout;
    end

    // phase and results half

    wire processing_done = read_done & ~read_request & (read_flight == 3'd0) & ~square_first & ~square_second & ~power_valid & ~power_final & ~fit_first & ~fit_second & ~rising_done & ~falling_done & ~slope_busy & (delay_state == DELAY_IDLE) & (loop_state == LOOP_IDLE) & ~loop_next[4] & ~rm_wr_en;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            phase <= PHASE_IDLE;
            half_valid <= 2'b00;
            half_epoch <= 28'd0;
            results_ready <= 1'b0;
        end else begin
            results_ready <= 1'b0;
            case (phase)
                PHASE_IDLE: begin
                    if (epoch_start)
                        phase <= PHASE_RESTART;
                end
                PHASE_RESTART: begin
                    if (restart_state == RESTART_DONE)
                        phase <= PHASE_WAIT;
                end
                PHASE_WAIT: begin
                    if (window_clock == 8'd128) begin
                        if (first_active[4])
                            phase <= PHASE_PROCESS;
                        else
                            phase <= PHASE_IDLE;
                    end
                end
                default: begin
                    if (processing_done) begin
                        phase <= PHASE_IDLE;
                        half_valid[parity] <= 1'b1;
                        if (parity)
                            half_epoch[27:14] <= epoch_number;
                        else
                            half_epoch[13:0] <= epoch_number;
                        results_ready <= 1'b1;
                    end
                end
            endcase

            // The new epoch's first dumps overwrite the bank buffer of its
            // parity, so that half stops being valid at the change.
            if (epoch_start)
                half_valid[~closed_epoch[0]] <= 1'b0;
        end
    end

    // The next epoch change must find the buffer finished.
    always @(posedge clk) begin
        if (rst_n && epoch_start)
            assert (phase == PHASE_IDLE);
    end

    // Restart rebuild: read word 4, write it to the loop rate word of the
    // closed epoch's parity and clear the filter state. A restarting slot
    // runs on word 4 through the new epoch, and the epoch after it is the
    // first to read that loop rate word.

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            restart_state <= RESTART_DONE;
            restart_slot <= 4'd0;
            restart_first <= 1'b1;
            restart_write <= 2'd0;
        end else begin
            case (restart_state)
                RESTART_FIND: begin
                    restart_first <= 1'b0;
                    restart_write <= 2'd0;
                    if (restart_next[4]) begin
                        restart_slot <= restart_next[3:0];
                        restart_state <= RESTART_READ;
                    end else begin
                        restart_state <= RESTART_DONE;
                    end
                end
                RESTART_READ: begin
                    if (sm_rd_gnt)
                        restart_state <= RESTART_DATA;
                end
                RESTART_DATA: begin
                    if (sm_rd_valid)
                        restart_state <= RESTART_WRITE;
                end
                RESTART_WRITE: begin
                    if (sm_wr_gnt) begin
                        restart_write <= restart_write + 2'd1;
                        if (restart_write == 2'd1)
                            restart_state <= RESTART_FIND;
                    end
                end
                default: begin
                    if (epoch_start) begin
                        restart_state <= RESTART_FIND;
                        restart_first <= 1'b1;
                    end
                end
            endcase
        end
    end

    // bank reads, one lag every second clock at most

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_request <= 1'b0;
            read_slot <= 4'd0;
            read_lag <= 5'd0;
            read_done <= 1'b1;
            read_flight <= 3'd0;
            flight_bank <= 6'd0;
        end else begin
            read_flight <= {read_flight[1:0], read_granted};
            flight_bank <= {flight_bank[3:0], read_lag[1:0]};
            if (phase == PHASE_WAIT && window_clock == 8'd128 && first_active[4]) begin
                read_slot <= first_active[3:0];
                read_lag <= 5'd0;
                read_done <= 1'b0;
            end else if (read_granted) begin
                read_request <= 1'b0;
                if (read_lag == 5'd16) begin
                    read_lag <= 5'd0;
                    if (read_next[4])
                        read_slot <= read_next[3:0];
                    else
                        read_done <= 1'b1;
                end else begin
                    read_lag <= read_lag + 5'd1;
                end
            end else if (!read_request && !read_done) begin
                // The last lag of an edge loads the slope divider 10 clocks
                // after its grant, and lag 40 loads the discriminator
                // divider. Hold them until the divider will be free: a
                // division past its first four clocks finishes within 8
                // clocks and waits at most 2 for the results port.
                if ((read_lag == 5'd7 || read_lag == 5'd16) && slope_busy && !slope_pending && slope_count < 4'd4)
                    read_request <= 1'b0;
                else if (read_lag == 5'd16 && delay_state != DELAY_IDLE)
                    read_request <= 1'b0;
                else
                    read_request <= 1'b1;
            end
        end
    end

    assign eu_req = {4{read_request}} & (4'b0001 << read_lag[1:0]);
    assign eu_addr = {4{parity, read_slot, read_lag_address}};

    always @(posedge clk) begin
        if (rst_n)
            assert (eu_rvalid == ({4{read_flight[2]}} & (4'b0001 << flight_bank[5:4])));
    end

    // pipeline valids

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            square_first <= 1'b0;
            square_second <= 1'b0;
            power_valid <= 1'b0;
            power_final <= 1'b0;
            fit_first <= 1'b0;
            fit_second <= 1'b0;
        end else begin
            square_first <= read_flight[2];
            square_second <= square_first;
            power_valid <= square_second;
            power_final <= power_valid;
            fit_first <= power_final;
            fit_second <= fit_first;
        end
    end

    // Capture. The bank of each read in flight is kept here, so the capture
    // does not wait for a decode of eu_rvalid. The squarer input is a
    // register of its own, loaded with the I magnitude at the capture and
    // with the Q magnitude in the clock after, so no select is in front of
    // the tree.
    wire [1:0]  bank = flight_bank[5:4];
    wire [31:0] word_i = eu_rdata_i[32*bank +: 32];
    wire [31:0] word_q = eu_rdata_q[32*bank +: 32];

    wire capture_clk;

    clock_gate u_gate_capture (
        .clk       (clk),
        .enable    (read_flight[2] | square_first),
        .scan_en   (scan_en),
        .gated_clk (capture_clk)
    );

    always @(posedge capture_clk) begin
        if (read_flight[2])
            magnitude_q <= magnitude(word_q);
        square_input <= read_flight[2] ? magnitude(word_i) : magnitude_q;
    end

    // Q moves into the squarer input in the clock after its capture, which
    // must not be the capture of the next lag. A lag in the squarer also
    // never meets every other condition of processing_done, since the loop
    // stage finishes its last slot only after the discriminator, which
    // follows lag 40 through the squarer.
    always @(posedge clk) begin
        if (rst_n) begin
            assert (!(read_flight[2] && square_first));
            assert (!(square_first && read_done && !read_request && read_flight == 3'd0 && !square_second &&
                      !power_valid && !power_final && !fit_first && !fit_second && !rising_done && !falling_done &&
                      !slope_busy && delay_state == DELAY_IDLE && loop_state == LOOP_IDLE && !loop_next[4] && !rm_wr_en));
        end
    end

    // squarer: I^2 in the first clock, Q^2 plus I^2 in the second

    wire [44:0] square_sum;
    wire [44:0] square_carry;

    square_tree #(
        .WIDTH (22)
    ) u_square_tree (
        .x            (square_input),
        .addend_sum   ({45{square_second}} & tree_sum),
        .addend_carry ({45{square_second}} & tree_carry),
        .sum          (square_sum),
        .carry        (square_carry)
    );

    wire tree_clk;

    clock_gate u_gate_tree (
        .clk       (clk),
        .enable    (square_first | square_second),
        .scan_en   (scan_en),
        .gated_clk (tree_clk)
    );

    always @(posedge tree_clk) begin
        tree_sum <= square_sum;
        tree_carry <= square_carry;
    end

    // Ps = P >> 16, added in two clocks. The first takes the carry out of
    // the low 16 bits as a compare, and the sums of bits 16 to 29 and 30 to
    // 44 apart, with the carries out of the middle block for either carry
    // in. The second adds the carries in. Every ripple stays within 16 bits.
    reg         power_low_carry;
    reg  [14:0] power_middle;
    reg         power_middle_carry;
    reg  [14:0] power_high;

    wire power_clk;

    clock_gate u_gate_power (
        .clk       (clk),
        .enable    (power_valid),
        .scan_en   (scan_en),
        .gated_clk (power_clk)
    );

    always @(posedge power_clk) begin
        power_low_carry <= tree_sum[15:0] > ~tree_carry[15:0];
        power_middle <= {1'b0, tree_sum[29:16]} + {1'b0, tree_carry[29:16]};
        power_middle_carry <= tree_sum[29:16] >= ~tree_carry[29:16];
        power_high <= tree_sum[44:30] + tree_carry[44:30];
    end

    wire        power_high_carry = power_low_carry ? power_middle_carry : power_middle[14];
    wire [13:0] power_low_part = power_middle[13:0] + {13'd0, power_low_carry};
    wire [14:0] power_high_part = power_high + {14'd0, power_high_carry};

    wire scaled_clk;

    clock_gate u_gate_scaled (
        .clk       (clk),
        .enable    (power_final),
        .scan_en   (scan_en),
        .gated_clk (scaled_clk)
    );

    always @(posedge scaled_clk) begin
        scaled_power <= {power_high_part, power_low_part};
    end

    // Edge fits. Ps is held for two clocks; x = 2k - 7 is split into two
    // signed powers of two (-7 = -8 + 1, -5 = -4 - 1, ..., 7 = 8 - 1), and
    // each term is formed in one clock and added in the next.

    wire        rising = fit_lag <= 5'd7;
    wire        falling = fit_lag >= 5'd9;
    wire        in_edge = rising | falling;
    wire [4:0]  fit_lag_next = (phase == PHASE_WAIT) ? 5'd0 : !fit_second ? fit_lag : (fit_lag == 5'd16) ? 5'd0 : fit_lag + 5'd1;

    reg  [1:0]  term_shift;
    reg         term_negative;
    reg         term_zero;
    reg         term_clear;

    // No carry runs through more than 11 bits of a sum in one clock. The
    // weighted sum adds bits 0 to 8, 9 to 17, 18 to 26 and 27 to 34 side by
    // side, and each part takes the carry out of the part below one add
    // later. The sum of powers adds bits 0 to 10 and 22 to 31 in the first
    // clock of a lag and bits 11 to 21 in the second, and bits 22 to 31
    // take their carry in at the next lag. The slope divider adds the
    // carries left in the weighted sum, and the mean write the one left in
    // the sum of powers.
    reg  [34:0] weight_addend;
    reg         weight_negative;
    reg         weight_clear;
    reg         weight_add;

    wire [34:0] weight_term = {6'd0, scaled_power} << term_shift;
    wire [34:0] weight_operand = ({35{~term_zero}} & weight_term) ^ {35{term_negative}};
    wire [34:0] weight_base = weight_clear ? 35'd0 : sum_weighted;
    wire [2:0]  weight_base_carry = weight_clear ? 3'b000 : weight_carry;
    wire [9:0]  weight_part0 = {1'b0, weight_base[8:0]} + {1'b0, weight_addend[8:0]} + {9'd0, weight_negative};
    wire [9:0]  weight_part1 = {1'b0, weight_base[17:9]} + {1'b0, weight_addend[17:9]} + {9'd0, weight_base_carry[0]};
    wire [9:0]  weight_part2 = {1'b0, weight_base[26:18]} + {1'b0, weight_addend[26:18]} + {9'd0, weight_base_carry[1]};
    wire [7:0]  weight_part3 = weight_base[34:27] + weight_addend[34:27] + {7'd0, weight_base_carry[2]};

    wire [11:0] sum_lower_added = {1'b0, sum_power[10:0]} + {1'b0, scaled_power[10:0]};
    wire [11:0] sum_lower = term_clear ? {1'b0, scaled_power[10:0]} : sum_lower_added;
    wire [11:0] sum_middle = {1'b0, sum_power[21:11]} + {1'b0, scaled_power[21:11]} + {11'd0, sum_carry[0]};
    wire [9:0]  sum_upper_added = sum_power[31:22] + {3'd0, scaled_power[28:22]} + {9'd0, sum_carry[1]};
    wire [9:0]  sum_upper = term_clear ? {3'd0, scaled_power[28:22]} : sum_upper_added;

    wire fit_clk;

    clock_gate u_gate_fit (
        .clk       (clk),
        .enable    ((fit_first | fit_second) & in_edge),
        .scan_en   (scan_en),
        .gated_clk (fit_clk)
    );

    always @(posedge fit_clk) begin
        weight_addend <= weight_operand;
        weight_negative <= term_negative;
        weight_clear <= term_clear;
        if (fit_first)
            {sum_carry[0], sum_power[10:0]} <= sum_lower;
        if (fit_first)
            sum_power[31:22] <= sum_upper;
        if (fit_first && term_clear)
            sum_power[21:11] <= 11'd0;
        if (fit_second)
            {sum_carry[1], sum_power[21:11]} <= sum_middle;
        if (fit_first && fit_lag == 5'd0)
            early_power <= scaled_power;
    end

    wire weight_clk;

    clock_gate u_gate_weight (
        .clk       (clk),
        .enable    (weight_add),
        .scan_en   (scan_en),
        .gated_clk (weight_clk)
    );

    always @(posedge weight_clk) begin
        sum_weighted <= {weight_part3, weight_part2[8:0], weight_part1[8:0], weight_part0[8:0]};
        weight_carry <= {weight_part2[9], weight_part1[9], weight_part0[9]};
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fit_lag <= 5'd0;
            fit_slot <= 4'd0;
            rising_done <= 1'b0;
            falling_done <= 1'b0;
            weight_add <= 1'b0;
            {term_clear, term_zero, term_negative, term_shift} <= 5'd0;
        end else begin
            weight_add <= (fit_first | fit_second) & in_edge;
            {term_clear, term_zero, term_negative, term_shift} <= edge_terms(fit_lag_next, power_final, fit_first);
            rising_done <= fit_second & (fit_lag == 5'd7);
            falling_done <= fit_second & (fit_lag == 5'd16);
            fit_lag <= fit_lag_next;
            if (fit_first && fit_lag == 5'd0)
                fit_slot <= read_slot;
        end
    end

    // The middle part of the sum of powers is added in the clock after the
    // first of a lag, which must not be the first of the next lag.
    always @(posedge clk) begin
        if (rst_n)
            assert (!(fit_first && fit_second));
    end

    // Slope divider, four quotient bits per clock. trunc(N / 84) is the
    // sign of N times floor((|N| >> 2) / 21), and |N| < 2^34 leaves the top
    // four quotient bits zero, so 28 bits are divided. The last weighted
    // term is added in the clock of the load, so N is taken in the clock
    // after it, as the weighted sum holds it. The next three clocks add the
    // carries left into bits 9, 18 and 27, and the clock after them forms
    // |N| >> 2 in place.
    wire [31:0] slope_dividend = negate({slope_remainder[3:0], slope_quotient}, slope_remainder[4], slope_dropped);
    wire        slope_load = rising_done | falling_done;

    reg  [4:0]  slope_step_remainder;
    reg  [27:0] slope_step_quotient;
    reg  [5:0]  slope_trial;
    integer     step;

    always @* begin
        slope_step_remainder = slope_remainder;
        slope_step_quotient = slope_quotient;
        for (step = 0; step < 4; step = step + 1) begin
            slope_trial = {slope_step_remainder, slope_step_quotient[27]};
            slope_step_quotient = {slope_step_quotient[26:0], slope_trial >= 6'd21};
            slope_step_remainder = (slope_trial >= 6'd21) ? slope_trial[4:0] - 5'd21 : slope_trial[4:0];
        end
    end

    wire slope_clk;

    clock_gate u_gate_slope (
        .clk       (clk),
        .enable    (slope_load | (slope_busy & ~slope_pending)),
        .scan_en   (scan_en),
        .gated_clk (slope_clk)
    );

    always @(posedge slope_clk) begin
        if (slope_load) begin
            slope_falling <= falling_done;
            slope_slot <= fit_slot;
        end else if (slope_count == 4'd0) begin
            slope_remainder <= sum_weighted[34:30];
            slope_quotient <= sum_weighted[29:2];
            slope_dropped <= |sum_weighted[1:0];
            slope_carry <= weight_carry;
        end else if (slope_count == 4'd1) begin
            {slope_carry[0], slope_quotient[15:7]} <= {1'b0, slope_quotient[15:7]} + {9'd0, slope_carry[0]};
        end else if (slope_count == 4'd2) begin
            {slope_carry[0], slope_quotient[24:16]} <= {1'b0, slope_quotient[24:16]} + {9'd0, slope_carry[1]} + {9'd0, slope_carry[0]};
        end else if (slope_count == 4'd3) begin
            {slope_remainder, slope_quotient[27:25]} <= {slope_remainder, slope_quotient[27:25]} + {7'd0, slope_carry[2]} + {7'd0, slope_carry[0]};
        end else if (slope_count == 4'd4) begin
            slope_negative <= slope_remainder[4];
            slope_remainder <= {1'b0, slope_dividend[31:28]};
            slope_quotient <= slope_dividend[27:0];
        end else begin
            slope_remainder <= slope_step_remainder;
            slope_quotient <= slope_step_quotient;
        end
    end

    wire slope_written;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            slope_busy <= 1'b0;
            slope_count <= 4'd0;
            slope_pending <= 1'b0;
        end else if (slope_load) begin
            slope_busy <= 1'b1;
            slope_count <= 4'd0;
        end else if (slope_busy && !slope_pending) begin
            slope_count <= slope_count + 4'd1;
            if (slope_count == 4'd11)
                slope_pending <= 1'b1;
        end else if (slope_written) begin
            slope_busy <= 1'b0;
            slope_pending <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (rst_n && slope_load)
            assert (!slope_busy);
    end

    // Discriminator divider, one quotient bit every two clocks. E is loaded
    // with L as divisor, then E - L and E + L are formed in place. A
    // negative difference is divided as it stands by adding the divisor, to
    // avoid a negation: a bit is 1 when the sum is at most zero.

    wire        delay_load = fit_first & (fit_lag == 5'd16);
    reg         delay_subtract;

    // Every add takes two clocks. The addend of a step, the divisor
    // doubled or inverted as the step needs, is formed when the step before
    // ends. The first clock adds the four bytes apart, the lowest with the
    // carry in and the others both without and with a carry in. The second
    // picks each byte by the carry out of the byte below, and the sign then
    // decides the quotient bit and the remainder.
    reg         delay_phase;
    reg  [31:0] delay_addend;
    reg  [8:0]  delay_byte0;
    reg  [8:0]  delay_byte1;
    reg  [8:0]  delay_byte1_carry;
    reg  [8:0]  delay_byte2;
    reg  [8:0]  delay_byte2_carry;
    reg  [7:0]  delay_byte3;
    reg  [7:0]  delay_byte3_carry;

    wire [8:0]  delay_pick1 = delay_byte0[8] ? delay_byte1_carry : delay_byte1;
    wire [8:0]  delay_pick2 = delay_pick1[8] ? delay_byte2_carry : delay_byte2;
    wire [7:0]  delay_pick3 = delay_pick2[8] ? delay_byte3_carry : delay_byte3;
    wire [31:0] delay_result = {delay_pick3, delay_pick2[7:0], delay_pick1[7:0], delay_byte0[7:0]};

    // The sum is zero when every bit of a ^ b equals the carry that a zero
    // sum would bring in, a | b of the bit below: no wait for the adder.
    wire [31:0] delay_operand = {2'd0, delay_divisor};
    wire [30:0] delay_either = delay_remainder[30:0] | delay_operand[30:0];
    wire        delay_zero = &((delay_remainder ^ delay_operand) ~^ {delay_either, 1'b0});
    wire        delay_bit = delay_negative ? (delay_result[31] | delay_zero) : ~delay_result[31];
    wire [15:0] delay_negated = ~delay_quotient + 16'd1;
    wire [15:0] delay_value = (delay_divisor == 30'd0) ? 16'd0 : delay_negative ? delay_negated : delay_quotient[15] ? 16'h7FFF : delay_quotient;

    wire delay_clk;

    clock_gate u_gate_delay (
        .clk       (clk),
        .enable    (delay_load | (delay_state == DELAY_DIFFERENCE) | (delay_state == DELAY_SUM) | (delay_state == DELAY_DIVIDE)),
        .scan_en   (scan_en),
        .gated_clk (delay_clk)
    );

    wire delay_arithmetic = (delay_state == DELAY_DIFFERENCE) | (delay_state == DELAY_SUM) | (delay_state == DELAY_DIVIDE);
    wire delay_step = ~delay_arithmetic | delay_phase;

    // The byte sums are taken in every clock of the divider, and only those
    // of the first clock of a step are used.
    always @(posedge delay_clk) begin
        delay_byte0 <= {1'b0, delay_remainder[7:0]} + {1'b0, delay_addend[7:0]} + {8'd0, delay_subtract};
        delay_byte1 <= {1'b0, delay_remainder[15:8]} + {1'b0, delay_addend[15:8]};
        delay_byte1_carry <= {1'b0, delay_remainder[15:8]} + {1'b0, delay_addend[15:8]} + 9'd1;
        delay_byte2 <= {1'b0, delay_remainder[23:16]} + {1'b0, delay_addend[23:16]};
        delay_byte2_carry <= {1'b0, delay_remainder[23:16]} + {1'b0, delay_addend[23:16]} + 9'd1;
        delay_byte3 <= delay_remainder[31:24] + delay_addend[31:24];
        delay_byte3_carry <= delay_remainder[31:24] + delay_addend[31:24] + 8'd1;
        if (delay_step) begin
            case (delay_state)
                DELAY_DIFFERENCE: begin
                    delay_remainder <= delay_result;
                    delay_negative <= delay_result[31];
                    delay_addend <= {1'b0, delay_divisor, 1'b0};
                end
                DELAY_SUM: begin
                    delay_divisor <= delay_result[29:0];
                    delay_addend <= {2'd0, delay_result[29:0]} ^ {32{~delay_negative}};
                end
                DELAY_DIVIDE: begin
                    delay_remainder <= {delay_bit ? delay_result[30:0] : delay_remainder[30:0], 1'b0};
                    delay_quotient <= {delay_quotient[14:0], delay_bit};
                end
                default: begin
                    delay_remainder <= {3'd0, early_power};
                    delay_divisor <= {1'b0, scaled_power};
                    delay_addend <= ~{3'd0, scaled_power};
                    delay_slot <= fit_slot;
                end
            endcase
        end
    end

    wire loop_take = (delay_state == DELAY_DONE) & (loop_state == LOOP_WAIT);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            delay_state <= DELAY_IDLE;
            delay_phase <= 1'b0;
            delay_count <= 4'd0;
            delay_subtract <= 1'b0;
        end else if (!delay_step) begin
            delay_phase <= 1'b1;
        end else begin
            delay_phase <= 1'b0;
            // carry in for the coming step
            delay_subtract <= (delay_state == DELAY_IDLE) | ((delay_state == DELAY_SUM || delay_state == DELAY_DIVIDE) & ~delay_negative);
            case (delay_state)
                DELAY_IDLE: begin
                    if (delay_load)
                        delay_state <= DELAY_DIFFERENCE;
                end
                DELAY_DIFFERENCE: begin
                    delay_state <= DELAY_SUM;
                end
                DELAY_SUM: begin
                    delay_state <= DELAY_DIVIDE;
                    delay_count <= 4'd0;
                end
                DELAY_DIVIDE: begin
                    delay_count <= delay_count + 4'd1;
                    if (delay_count == 4'd15)
                        delay_state <= DELAY_DONE;
                end
                default: begin
                    if (loop_take)
                        delay_state <= DELAY_IDLE;
                end
            endcase
        end
    end

    always @(posedge clk) begin
        if (rst_n && delay_load)
            assert (delay_state == DELAY_IDLE);
        if (rst_n && loop_take)
            assert (delay_slot == loop_slot);
    end

    // Loop stage: read PRN, S and F of the next slot while its lags are
    // read, then take D and form F' = sat(F + D) and
    // R' = S + (D >>> 5) + (F' >>> 12) through one adder. Every add takes
    // five clocks, seven bits in each of the first four and the top four
    // bits in the last, each with the carry out of the clock before. The
    // last clock adds fewer bits because it also tests for overflow and
    // saturates.

    wire        loop_arithmetic = (loop_state == LOOP_FILTER) | (loop_state == LOOP_PROPORTIONAL) | (loop_state == LOOP_INTEGRAL);
    wire [31:0] loop_d = {{16{loop_discriminator[15]}}, loop_discriminator};
    wire [31:0] loop_a = (loop_state == LOOP_FILTER) ? filter_word : rate_word;
    wire [31:0] loop_b = (loop_state == LOOP_FILTER) ? loop_d : (loop_state == LOOP_PROPORTIONAL) ? {{5{loop_d[31]}}, loop_d[31:5]} : {{12{filter_word[31]}}, filter_word[31:12]};
    wire        loop_last = loop_phase == 3'd4;
    wire [7:0]  loop_part0 = {1'b0, loop_a[6:0]} + {1'b0, loop_b[6:0]};
    wire [7:0]  loop_part1 = {1'b0, loop_a[13:7]} + {1'b0, loop_b[13:7]} + {7'd0, loop_carry[0]};
    wire [7:0]  loop_part2 = {1'b0, loop_a[20:14]} + {1'b0, loop_b[20:14]} + {7'd0, loop_carry[1]};
    wire [7:0]  loop_part3 = {1'b0, loop_a[27:21]} + {1'b0, loop_b[27:21]} + {7'd0, loop_carry[2]};
    wire [3:0]  loop_part4 = loop_a[31:28] + loop_b[31:28] + {3'd0, loop_carry[3]};
    wire [31:0] loop_sum = {loop_part4, loop_low};
    wire        loop_overflow = (loop_a[31] == loop_b[31]) & (loop_sum[31] != loop_a[31]);
    wire [31:0] filter_next = loop_overflow ? {loop_a[31], {31{~loop_a[31]}}} : loop_sum;
    wire        loop_update = active[loop_slot] & ~restart[loop_slot];

    wire restart_data = (restart_state == RESTART_DATA) & sm_rd_valid;
    wire loop_data = (loop_state == LOOP_READ) & sm_rd_valid;

    wire loop_clk;

    clock_gate u_gate_loop (
        .clk       (clk),
        .enable    (loop_take | restart_data | loop_data | loop_arithmetic),
        .scan_en   (scan_en),
        .gated_clk (loop_clk)
    );

    always @(posedge loop_clk) begin
        if (loop_take)
            loop_discriminator <= delay_value;
        if (restart_data)
            rate_word <= sm_rd_data;
        if (loop_data && loop_returned == 2'd0)
            loop_prn <= sm_rd_data[5:0];
        if (loop_data && loop_returned == 2'd1)
            rate_word <= sm_rd_data;
        if (loop_data && loop_returned == 2'd2)
            filter_word <= sm_rd_data;
        if (loop_arithmetic && loop_phase == 3'd0)
            {loop_carry[0], loop_low[6:0]} <= loop_part0;
        if (loop_arithmetic && loop_phase == 3'd1)
            {loop_carry[1], loop_low[13:7]} <= loop_part1;
        if (loop_arithmetic && loop_phase == 3'd2)
            {loop_carry[2], loop_low[20:14]} <= loop_part2;
        if (loop_arithmetic && loop_phase == 3'd3)
            {loop_carry[3], loop_low[27:21]} <= loop_part3;
        if (loop_state == LOOP_FILTER && loop_last)
            filter_word <= filter_next;
        if ((loop_state == LOOP_PROPORTIONAL || loop_state == LOOP_INTEGRAL) && loop_last)
            rate_word <= loop_sum;
    end

    wire [2:0] records_written;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            loop_state <= LOOP_IDLE;
            loop_phase <= 3'd0;
            loop_started <= 1'b0;
            loop_slot <= 4'd0;
            loop_issued <= 2'd0;
            loop_returned <= 2'd0;
            loop_written <= 2'd0;
            loop_records <= 3'd0;
        end else begin
            loop_phase <= (loop_arithmetic && !loop_last) ? loop_phase + 3'd1 : 3'd0;
            case (loop_state)
                LOOP_IDLE: begin
                    loop_issued <= 2'd0;
                    loop_returned <= 2'd0;
                    if (phase != PHASE_PROCESS) begin
                        loop_started <= 1'b0;
                    end else if (loop_next[4]) begin
                        loop_slot <= loop_next[3:0];
                        loop_started <= 1'b1;
                        loop_state <= LOOP_READ;
                    end
                end
                LOOP_READ: begin
                    if (sm_rd_gnt)
                        loop_issued <= loop_issued + 2'd1;
                    if (sm_rd_valid) begin
                        loop_returned <= loop_returned + 2'd1;
                        if (loop_returned == 2'd2)
                            loop_state <= LOOP_WAIT;
                    end
                end
                LOOP_WAIT: begin
                    if (loop_take)
                        loop_state <= LOOP_FILTER;
                end
                LOOP_FILTER: begin
                    if (loop_last)
                        loop_state <= LOOP_PROPORTIONAL;
                end
                LOOP_PROPORTIONAL: begin
                    if (loop_last)
                        loop_state <= LOOP_INTEGRAL;
                end
                LOOP_INTEGRAL: begin
                    if (loop_last) begin
                        loop_state <= LOOP_WRITE;
                        loop_written <= loop_update ? 2'd0 : 2'd2;
                        loop_records <= 3'b111;
                    end
                end
                default: begin
                    if (sm_wr_gnt)
                        loop_written <= loop_written + 2'd1;
                    loop_records <= loop_records & ~records_written;
                    if ((loop_written == 2'd2 || (loop_written == 2'd1 && sm_wr_gnt)) && (loop_records & ~records_written) == 3'd0)
                        loop_state <= LOOP_IDLE;
                end
            endcase
        end
    end

    // state memory port, shared by the restart rebuild and the loop stage

    wire [3:0] restart_word = (restart_write == 2'd1) ? 4'd14 : {2'b11, parity, 1'b1};
    wire [3:0] loop_read_word = (loop_issued == 2'd0) ? 4'd0 : (loop_issued == 2'd1) ? 4'd4 : 4'd14;

    assign sm_rd_req = (restart_state == RESTART_READ) | ((loop_state == LOOP_READ) & (loop_issued != 2'd3));
    assign sm_rd_addr = scan_restart ? {restart_slot, 4'd4} : {loop_slot, loop_read_word};
    assign sm_wr_req = (restart_state == RESTART_WRITE) | ((loop_state == LOOP_WRITE) & (loop_written != 2'd2));
    assign sm_wr_addr = scan_restart ? {restart_slot, restart_word} : {loop_slot, (loop_written == 2'd0) ? 4'd14 : {2'b11, parity, 1'b1}};
    assign sm_wr_data = scan_restart ? ((restart_write == 2'd1) ? 32'd0 : rate_word) : (loop_written == 2'd0) ? filter_word : rate_word;

    always @(posedge clk) begin
        if (rst_n && sm_rd_valid)
            assert (restart_state == RESTART_DATA || loop_state == LOOP_READ);
    end

    // Results port. Prompt power and edge means are written in fixed clocks
    // of the pipeline; the slope and loop words wait for a free clock.

    wire        prompt_write = fit_second & (fit_lag == 5'd8);
    wire        mean_write = rising_done | falling_done;
    wire        fixed_write = prompt_write | mean_write;
    wire        slope_write = ~fixed_write & slope_pending;
    wire        loop_write = ~fixed_write & ~slope_pending & (loop_records != 3'd0);
    wire [2:0]  loop_pick = loop_records[0] ? 3'b001 : loop_records[1] ? 3'b010 : 3'b100;

    assign slope_written = slope_write;
    assign records_written = loop_write ? loop_pick : 3'b000;

    wire [31:0] slope_value = negate({4'd0, slope_quotient}, slope_negative, 1'b0);
    wire [9:0]  mean_upper = sum_power[31:22] + {9'd0, sum_carry[1]};
    wire [31:0] header = {epoch_number, epoch_timeout, restart_prev[loop_slot], loop_prn, epoch_segments};

    reg  [7:0]  result_address;
    reg  [31:0] result_data;

    always @* begin
        if (prompt_write) begin
            result_address = {parity, fit_slot, 3'd1};
            result_data = {3'd0, scaled_power};
        end else if (mean_write) begin
            result_address = {parity, fit_slot, falling_done ? 3'd7 : 3'd5};
            result_data = {3'd0, mean_upper, sum_power[21:3]};
        end else if (slope_pending) begin
            result_address = {parity, slope_slot, slope_falling ? 3'd6 : 3'd4};
            result_data = slope_value;
        end else if (loop_records[0]) begin
            result_address = {parity, loop_slot, 3'd0};
            result_data = header;
        end else if (loop_records[1]) begin
            result_address = {parity, loop_slot, 3'd2};
            result_data = loop_d;
        end else begin
            result_address = {parity, loop_slot, 3'd3};
            result_data = rate_word;
        end
    end

    wire result_write = fixed_write | slope_write | loop_write;

    // The results memory may drive its macro select straight from this
    // flop, so it takes a synchronous reset like every macro select.
    always @(posedge clk) begin
        if (!rst_n)
            rm_wr_en <= 1'b0;
        else
            rm_wr_en <= result_write;
    end

    wire result_clk;

    clock_gate u_gate_result (
        .clk       (clk),
        .enable    (result_write),
        .scan_en   (scan_en),
        .gated_clk (result_clk)
    );

    always @(posedge result_clk) begin
        rm_wr_addr <= result_address;
        rm_wr_data <= result_data;
    end

endmodule
