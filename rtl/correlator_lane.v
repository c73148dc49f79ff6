// Correlator lane: slots 4 LANE to 4 LANE + 3, one 64-sample pass each per window.
// While pass p runs, we write back pass p - 1 and prefetch pass p + 1 into a spare
// context, which trades places with the running NCO state at the pass boundary.
// Samples go through three stages (table, wipe-off, accumulate), and at the end
// of a pass the 64 lag pairs are copied into four shadow queues, one per bank.
module correlator_lane #(
    parameter LANE = 0
) (
    input  wire         clk,
    // rst_n also gates the assertions, synchronously
    /* verilator lint_off SYNCASYNCNET */
    input  wire         rst_n,
    /* verilator lint_on SYNCASYNCNET */
    input  wire         scan_en,

    input  wire         seg_start,
    input  wire         epoch_change,
    input  wire [5:0]   start_index,
    input  wire         parity,
    input  wire [7:0]   sample,
    input  wire [3:0]   slot_active,
    input  wire [3:0]   slot_restart,

    output wire         rd_req,
    output wire [7:0]   rd_addr,
    input  wire         rd_gnt,
    input  wire         rd_valid,
    input  wire [31:0]  rd_data,

    output wire         wr_req,
    output wire [7:0]   wr_addr,
    output wire [31:0]  wr_data,
    input  wire         wr_gnt,

    output wire [3:0]   dump_valid,
    output wire [151:0] dump_entry,
    input  wire [3:0]   dump_grant
);

    localparam [1:0] LANE_BITS = LANE[1:0];

    // Window clock, parked at 320 between windows. It reads c in window clock c
    // from clock 1 on. Nothing is scheduled in clock 0, the seg_start clock.
    reg [8:0] window_clock;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            window_clock <= 9'd320;
        else if (seg_start)
            window_clock <= 9'd1;
        else if (window_clock != 9'd320)
            window_clock <= window_clock + 9'd1;
    end

    // The prefetch of pass q starts in window clock 64 q + 2. The slot sets of a
    // new epoch settle in clock 1, and the write-back that the prefetch must
    // wait for has been flagged by then.
    wire [2:0] phase = window_clock[8:6];
    wire [5:0] position = window_clock[5:0];
    wire in_pass = (phase != 3'd0) && (window_clock < 9'd320);
    wire context_swap = (position == 6'd63) && (window_clock < 9'd320);
    wire fetch_start = (position == 6'd2) && (window_clock < 9'd256);
    wire [1:0] phase_slot = phase[1:0];
    wire next_active = (phase != 3'd4) && slot_active[phase_slot];

    // Pass flags, moved along at each context swap. The done flags belong to
    // the pass that has just ended. Its copy and write-back use them, and for
    // pass 3 these run on after the next seg_start.
    reg       run_active;
    reg       run_skip;
    reg [5:0] run_start;
    reg       done_active;
    reg       done_first;
    reg       done_parity;
    reg [1:0] done_pass;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            run_active <= 1'b0;
            run_skip <= 1'b0;
            run_start <= 6'd0;
            done_active <= 1'b0;
            done_first <= 1'b0;
            done_parity <= 1'b0;
            done_pass <= 2'd0;
        end else if (context_swap) begin
            run_active <= next_active;
            run_skip <= slot_restart[phase_slot] & epoch_change;
            run_start <= start_index;
            done_active <= run_active;
            done_first <= epoch_change;
            done_parity <= parity;
            done_pass <= phase_slot - 2'd1;
        end
    end

    // Stage flags
    wire sample_due = in_pass && run_active;
    wire sample_valid = sample_due && (!run_skip || position >= run_start);

    reg t1_valid;
    reg t1_active;
    reg t1_first;
    reg t1_last;
    reg t2_last;
    reg t3_last;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            t1_valid <= 1'b0;
            t1_active <= 1'b0;
            t1_first <= 1'b0;
            t1_last <= 1'b0;
            t2_last <= 1'b0;
            t3_last <= 1'b0;
        end else begin
            t1_valid <= sample_valid;
            t1_active <= sample_due;
            t1_first <= in_pass && position == 6'd0;
            t1_last <= in_pass && position == 6'd63;
            t2_last <= t1_last;
            t3_last <= t2_last;
        end
    end

    // Running NCO state. Each phase is kept as four bytes and the carries out
    // of the lower three, which the byte above takes in at the next step, so
    // that no add is longer than 8 bits. The phase is the base plus the carries
    // at bits 8, 16 and 24.
    reg [31:0] carrier_base;
    reg [3:1]  carrier_carry;
    reg [31:0] carrier_rate;
    reg [31:0] code_base;
    reg [3:1]  code_carry;
    reg [31:0] code_rate;
    reg [9:0]  chip_count;
    reg [9:0]  g1;
    reg [9:0]  g2;
    reg [5:0]  prn;

    // Phase of a split state, with its wrap in bit 32. A byte can take its own
    // carry and one from below, so it adds 0, 1 or 2, and the carries from
    // below look ahead over bytes that are all ones.
    function [32:0] joined;
        input [31:0] base;
        input [3:1]  carry;
        reg          up2;
        reg          up3;
        begin
            up2 = carry[1] & (&base[15:8]);
            up3 = (&base[23:17]) & ((carry[2] & up2) | ((carry[2] | up2) & base[16]));
            joined[7:0] = base[7:0];
            joined[15:8] = base[15:8] + {7'd0, carry[1]};
            joined[23:16] = base[23:16] + {6'd0, carry[2] & up2, carry[2] ^ up2};
            joined[31:24] = base[31:24] + {6'd0, carry[3] & up3, carry[3] ^ up3};
            joined[32] = (&base[31:25]) & ((carry[3] & up3) | ((carry[3] | up3) & base[24]));
        end
    endfunction

    // Byte steps. Each add takes its carry in through a low bit of its own,
    // which keeps it one adder, and that bit is dropped.
    wire [31:0] carrier_step;
    wire [31:0] code_step;
    /* verilator lint_off UNUSEDSIGNAL */
    wire [3:0]  carrier_step_carry;
    /* verilator lint_on UNUSEDSIGNAL */
    wire [3:0]  code_step_carry;
    wire [3:0]  carrier_carry_in = {carrier_carry, 1'b0};
    wire [3:0]  code_carry_in = {code_carry, 1'b0};

    genvar j;

    generate
        for (j = 0; j < 4; j = j + 1) begin : gen_byte
            /* verilator lint_off UNUSEDSIGNAL */
            wire [9:0] carrier_sum = {1'b0, carrier_base[8 * j +: 8], 1'b1} + {1'b0, carrier_rate[8 * j +: 8], carrier_carry_in[j]};
            wire [9:0] code_sum = {1'b0, code_base[8 * j +: 8], 1'b1} + {1'b0, code_rate[8 * j +: 8], code_carry_in[j]};
            /* verilator lint_on UNUSEDSIGNAL */

            assign carrier_step[8 * j +: 8] = carrier_sum[8:1];
            assign carrier_step_carry[j] = carrier_sum[9];
            assign code_step[8 * j +: 8] = code_sum[8:1];
            assign code_step_carry[j] = code_sum[9];
        end
    endgenerate

    // The generators change places with the spare one clock after the
    // phases, once the carry of the last sample has been applied.
    reg code_swap;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            code_swap <= 1'b0;
        else
            code_swap <= context_swap;
    end

    // Spare context, words 8 to 12 in a chain with word 8 at the head. It holds
    // the next pass before a swap and the finished pass after it. The write-back
    // shifts it out at the head and the prefetch shifts the next words in at the
    // tail, so both see one fixed port instead of a five-way mux.
    reg [31:0] spare_carrier_phase;
    reg [31:0] spare_code_phase;
    reg [3:1]  spare_carrier_carry;
    reg [3:1]  spare_code_carry;
    reg [31:0] spare_code_state;
    reg [63:0] spare_history;

    // Rates and PRN of the next pass
    reg [31:0] fetched_carrier_rate;
    reg [31:0] fetched_code_rate;
    reg [5:0]  fetched_prn;

    always @(posedge clk) begin
        if (context_swap) begin
            carrier_base <= spare_carrier_phase;
            carrier_carry <= 3'd0;
            code_base <= spare_code_phase;
            code_carry <= 3'd0;
            carrier_rate <= fetched_carrier_rate;
            code_rate <= fetched_code_rate;
            prn <= fetched_prn;
        end else if (sample_valid) begin
            carrier_base <= carrier_step;
            carrier_carry <= carrier_step_carry[2:0];
            code_base <= code_step;
            code_carry <= code_step_carry[2:0];
        end
    end

    // Joined phases
    /* verilator lint_off UNUSEDSIGNAL */
    wire [32:0] carrier_joined = joined(carrier_base, carrier_carry);
    wire [32:0] code_joined = joined(code_base, code_carry);
    wire [32:0] spare_carrier_joined = joined(spare_carrier_phase, spare_carrier_carry);
    /* verilator lint_on UNUSEDSIGNAL */
    wire [32:0] spare_code_joined = joined(spare_code_phase, spare_code_carry);
    wire [5:0]  carrier_index = carrier_joined[31:26];

    // The code carry of a step is the top byte's carry, corrected by the wraps
    // of the split states before and after it, so that a phase of 2^32 or more
    // counts once. The top carry and the first wrap are registered, and the
    // second wrap is read from the new state, which after a context swap is in
    // the spare.
    reg code_stepped;
    reg code_step_wrap;

    always @(posedge clk) begin
        code_stepped <= sample_valid;
        code_step_wrap <= sample_valid & (code_step_carry[3] ^ code_joined[32]);
    end

    wire code_wrapped = code_swap ? spare_code_joined[32] : code_joined[32];
    wire code_pending = code_step_wrap ^ (code_stepped & code_wrapped);

    // A code carry steps the generators in the clock after its sample, which
    // keeps the adders out of the generator path. code_state is the generator
    // state that the current sample sees.
    wire [9:0]  count_step = (chip_count == 10'd1022) ? 10'd0 : chip_count + 10'd1;
    wire [9:0]  g1_step = {g1[8:0], g1[2] ^ g1[9]};
    wire [9:0]  g2_step = {g2[8:0], g2[1] ^ g2[2] ^ g2[5] ^ g2[7] ^ g2[8] ^ g2[9]};
    wire [29:0] code_state = code_pending ? {count_step, g1_step, g2_step} : {chip_count, g1, g2};

    always @(posedge clk) begin
        if (code_swap)
            {chip_count, g1, g2} <= spare_code_state[29:0];
        else if (code_pending)
            {chip_count, g1, g2} <= code_state;
    end

    // G2 phase-select taps, bit i - 1 for stage i
    reg [9:0] g2_taps;

    always @* begin
        case (prn)
            6'd1:  g2_taps = 10'b0000100010;
            6'd2:  g2_taps = 10'b0001000100;
            6'd3:  g2_taps = 10'b0010001000;
            6'd4:  g2_taps = 10'b0100010000;
            6'd5:  g2_taps = 10'b0100000001;
            6'd6:  g2_taps = 10'b1000000010;
            6'd7:  g2_taps = 10'b0010000001;
            6'd8:  g2_taps = 10'b0100000010;
            6'd9:  g2_taps = 10'b1000000100;
            6'd10: g2_taps = 10'b0000000110;
            6'd11: g2_taps = 10'b0000001100;
            6'd12: g2_taps = 10'b0000110000;
            6'd13: g2_taps = 10'b0001100000;
            6'd14: g2_taps = 10'b0011000000;
            6'd15: g2_taps = 10'b0110000000;
            6'd16: g2_taps = 10'b1100000000;
            6'd17: g2_taps = 10'b0000001001;
            6'd18: g2_taps = 10'b0000010010;
            6'd19: g2_taps = 10'b0000100100;
            6'd20: g2_taps = 10'b0001001000;
            6'd21: g2_taps = 10'b0010010000;
            6'd22: g2_taps = 10'b0100100000;
            6'd23: g2_taps = 10'b0000000101;
            6'd24: g2_taps = 10'b0000101000;
            6'd25: g2_taps = 10'b0001010000;
            6'd26: g2_taps = 10'b0010100000;
            6'd27: g2_taps = 10'b0101000000;
            6'd28: g2_taps = 10'b1010000000;
            6'd29: g2_taps = 10'b0000100001;
            6'd30: g2_taps = 10'b0001000010;
            6'd31: g2_taps = 10'b0010000100;
            6'd32: g2_taps = 10'b0100001000;
            default: g2_taps = 10'd0;
        endcase
    end

    wire       chip_g1 = code_swap ? spare_code_state[19] : code_state[19];
    wire [9:0] chip_g2 = code_swap ? spare_code_state[9:0] : code_state[9:0];
    wire       chip = chip_g1 ^ (^(chip_g2 & g2_taps));

    // Stage 1: sample, table and chip registers
    wire [3:0] cosine;
    wire [3:0] sine;

    carrier_table u_carrier_table (
        .phase  (carrier_index),
        .cosine (cosine),
        .sine   (sine)
    );

    reg [7:0] sample_t1;
    reg [3:0] cosine_t1;
    reg [3:0] sine_t1;
    reg       chip_t1;

    always @(posedge clk) begin
        sample_t1 <= sample;
        cosine_t1 <= cosine;
        sine_t1 <= sine;
        chip_t1 <= chip;
    end

    // Stage 2: carrier wipe-off and lag history
    wire signed [3:0] sample_i = sample_t1[7:4];
    wire signed [3:0] sample_q = sample_t1[3:0];
    wire signed [3:0] cosine_s = cosine_t1;
    wire signed [3:0] sine_s = sine_t1;
    wire signed [7:0] wipe_i = sample_i * cosine_s + sample_q * sine_s;
    wire signed [7:0] wipe_q = sample_q * cosine_s - sample_i * sine_s;

    // Each sample adds 128 + I' or 128 - I' (and the same for Q'), so the
    // operand is unsigned and the upper six accumulator bits only count
    // carries. Skipped samples add 128 alone.
    reg [7:0] plus_i;
    reg [7:0] minus_i;
    reg [7:0] plus_q;
    reg [7:0] minus_q;

    always @(posedge clk) begin
        plus_i <= t1_valid ? (wipe_i ^ 8'h80) : 8'h80;
        minus_i <= t1_valid ? (8'h80 - wipe_i) : 8'h80;
        plus_q <= t1_valid ? (wipe_q ^ 8'h80) : 8'h80;
        minus_q <= t1_valid ? (8'h80 - wipe_q) : 8'h80;
    end

    // The history trades places with the spare copy two clocks after the NCO
    // state, when the first sample of the next pass reaches this stage.
    // Skipped samples shift in a zero instead of holding. They occur only in
    // the first pass of a restart, whose history starts empty, so the result
    // is the same and the register needs no hold path.
    wire history_swap = t1_first | t2_last;
    reg  [63:0] history;
    wire [62:0] history_base = history_swap ? spare_history[62:0] : history[62:0];

    always @(posedge clk) begin
        if (t1_active || history_swap)
            history <= {history_base, chip_t1 & t1_valid};
    end

    // Stage 3: lag accumulators and shadow queues, one pair per bank. Lag j
    // belongs to bank j mod 4, entry j / 4. The queues are copied one clock
    // after the last sample of an active pass.
    wire copy = t3_last & done_active;
    wire [3:0] copy_tag = {done_first, done_parity, done_pass};

    genvar b;
    genvar e;

    generate
        for (b = 0; b < 4; b = b + 1) begin : gen_bank
            wire [15:0]  lag_history;
            wire [223:0] sum_i;
            wire [223:0] sum_q;
            wire [447:0] lag_sums;
            wire [3:0]   tag;
            wire [3:0]   index;
            wire [27:0]  head;

            for (e = 0; e < 16; e = e + 1) begin : gen_entry
                assign lag_history[e] = history[4 * e + b];
                assign lag_sums[28 * e +: 28] = {sum_i[14 * e +: 14], sum_q[14 * e +: 14]};
            end

            lag_accumulators u_accumulators (
                .clk          (clk),
                .rst_n        (rst_n),
                .scan_en      (scan_en),
                .active_ahead (t1_active),
                .first_ahead  (t1_first),
                .history      (lag_history),
                .plus_i       (plus_i),
                .minus_i      (minus_i),
                .plus_q       (plus_q),
                .minus_q      (minus_q),
                .sum_i        (sum_i),
                .sum_q        (sum_q)
            );

            shadow_queue u_queue (
                .clk      (clk),
                .rst_n    (rst_n),
                .scan_en  (scan_en),
                .copy     (copy),
                .lag_sums (lag_sums),
                .copy_tag (copy_tag),
                .grant    (dump_grant[b]),
                .valid    (dump_valid[b]),
                .tag      (tag),
                .index    (index),
                .head     (head)
            );

            assign dump_entry[38 * b +: 38] = {tag[3:2], LANE_BITS, tag[1:0], index, head};
        end
    endgenerate

    // Write-back of words 8 to 12 from the chain head
    reg       write_busy;
    reg [2:0] write_step;
    reg [1:0] write_pass;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_busy <= 1'b0;
            write_step <= 3'd0;
            write_pass <= 2'd0;
        end else if (t2_last && done_active) begin
            write_busy <= 1'b1;
            write_step <= 3'd0;
            write_pass <= done_pass;
        end else if (wr_gnt && write_busy) begin
            write_step <= write_step + 3'd1;
            if (write_step == 3'd4)
                write_busy <= 1'b0;
        end
    end

    assign wr_req = write_busy;
    assign wr_addr = {LANE_BITS, write_pass, 1'b1, write_step};
    assign wr_data = spare_carrier_phase;

    // Prefetch. Reads 0 to 2 fill the rate and PRN registers. The others go
    // into the chain, so they wait until the write-back of the pass two
    // before has left it. A restart shifts in zeros for the carrier phase and
    // the history around its start code phase and state.
    reg       fetch_busy;
    reg [3:0] fetch_issued;
    reg [3:0] fetch_returned;
    reg [2:0] fetch_filled;
    reg [1:0] fetch_pass;
    reg       fetch_restart;
    reg [3:0] fetch_rate_word;

    wire [3:0] fetch_total = fetch_restart ? 4'd5 : 4'd8;
    wire       chain_free = !write_busy && (!fetch_restart || fetch_filled != 3'd0);
    wire       fetch_waits = (fetch_issued >= 4'd3) && !chain_free;
    wire       chain_word = rd_valid && fetch_returned >= 4'd3;
    wire       chain_zero = fetch_restart && !write_busy &&
                            (fetch_filled == 3'd0 ? fetch_busy : (fetch_returned == 4'd5 && fetch_filled != 3'd5));
    reg  [3:0] fetch_word;

    always @* begin
        case (fetch_issued[2:0])
            3'd0:    fetch_word = 4'd1;
            3'd1:    fetch_word = fetch_rate_word;
            3'd2:    fetch_word = 4'd0;
            3'd3:    fetch_word = fetch_restart ? 4'd2 : 4'd8;
            3'd4:    fetch_word = fetch_restart ? 4'd3 : 4'd9;
            3'd5:    fetch_word = 4'd10;
            3'd6:    fetch_word = 4'd11;
            default: fetch_word = 4'd12;
        endcase
    end

    assign rd_req = fetch_busy && !fetch_waits;
    assign rd_addr = {LANE_BITS, fetch_pass, fetch_word};

    // Every granted prefetch read falls in a clock after which phase_slot
    // still names the pass in fetch_pass, so the address would be the same
    // if fetch_pass followed phase_slot. The copy exists only for the
    // assertion.
    reg [1:0] phase_slot_before;

    always @(posedge clk) begin
        phase_slot_before <= phase_slot;
        if (rst_n && rd_req && rd_gnt)
            assert (fetch_pass == phase_slot_before);
    end

    // A chain read is granted only after the write-back has left the chain
    // and, in a restart, after the zero carrier phase has entered it. Its
    // data arrive three clocks after the grant, so a read granted in the
    // clock of the zero would still land behind it and no port shows it.
    always @(posedge clk) begin
        if (rst_n && rd_req && rd_gnt && fetch_issued >= 4'd3)
            assert (!write_busy && !(fetch_restart && fetch_filled == 3'd0));
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fetch_busy <= 1'b0;
            fetch_issued <= 4'd0;
            fetch_returned <= 4'd0;
            fetch_filled <= 3'd0;
            fetch_pass <= 2'd0;
            fetch_restart <= 1'b0;
            fetch_rate_word <= 4'd0;
        end else if (fetch_start) begin
            fetch_busy <= slot_active[phase_slot];
            fetch_issued <= 4'd0;
            fetch_returned <= 4'd0;
            fetch_filled <= 3'd0;
            fetch_pass <= phase_slot;
            fetch_restart <= slot_restart[phase_slot] & epoch_change;
            fetch_rate_word <= slot_restart[phase_slot] ? 4'd4 : {2'b11, parity, 1'b1};
        end else begin
            if (rd_req && rd_gnt) begin
                fetch_issued <= fetch_issued + 4'd1;
                if (fetch_issued == fetch_total - 4'd1)
                    fetch_busy <= 1'b0;
            end
            if (rd_valid)
                fetch_returned <= fetch_returned + 4'd1;
            if (chain_word || chain_zero)
                fetch_filled <= fetch_filled + 3'd1;
        end
    end

    wire [2:0] returned_slot = fetch_returned[2:0];

    always @(posedge clk) begin
        if (rd_valid && returned_slot == 3'd2)
            fetched_prn <= rd_data[5:0];
    end

    // Chain. The swaps never meet a shift: the write-back starts after the
    // history swap and must end before the next context swap, and the prefetch
    // of a pass ends before its context swap (see the checks below).
    wire        chain_shift = (wr_gnt && write_busy) || chain_word || chain_zero;
    wire [31:0] chain_in = chain_zero ? 32'd0 : rd_data;

    // The finished phases enter the chain split and are joined at the code
    // swap, one clock later, which keeps the carry lookahead out of the swap
    // path. The write-back starts two clocks after the code swap, and no
    // shift may fall in either swap (see the checks below).
    always @(posedge clk) begin
        if (context_swap) begin
            spare_carrier_phase <= carrier_step;
            spare_carrier_carry <= carrier_step_carry[2:0];
            spare_code_phase <= code_step;
            spare_code_carry <= code_step_carry[2:0];
        end else if (code_swap) begin
            spare_carrier_phase <= spare_carrier_joined[31:0];
            spare_code_phase <= spare_code_joined[31:0];
        end else if (chain_shift) begin
            spare_carrier_phase <= spare_code_phase;
            spare_code_phase <= spare_code_state;
        end
    end

    always @(posedge clk) begin
        if (code_swap)
            spare_code_state <= {2'b00, code_state};
        else if (chain_shift)
            spare_code_state <= spare_history[31:0];
    end

    always @(posedge clk) begin
        if (history_swap)
            spare_history <= history;
        else if (chain_shift)
            spare_history <= {chain_in, spare_history[63:32]};
    end

    // Code rate of the pass, R + ((C * 681) >>> 20), two bits a clock. The
    // digits of 681 = 2^9 + 2^7 + 2^5 + 2^3 + 1 are two apart, so a two-bit
    // digit times 681 is only wiring. Product bits 0 to 51 leave the partial
    // sum two at a time, and from bit 20 on they are added to R, which
    // rotates out under the result. C rotates back into place after 16 steps
    // and is sign-extended after that.
    reg       rate_busy;
    reg [4:0] rate_step;
    reg [9:0] rate_partial;
    reg       rate_carry;

    wire [1:0]  rate_digit = rate_step[4] ? {2{fetched_carrier_rate[31]}} : fetched_carrier_rate[1:0];
    wire [11:0] rate_sum = {2'b00, rate_partial} + {1'b0, rate_digit, rate_digit, rate_digit, rate_digit, 1'b0, rate_digit};
    wire [2:0]  rate_add = {1'b0, rate_sum[1:0]} + {1'b0, fetched_code_rate[1:0]} + {2'b00, rate_carry};
    wire        rate_load = rd_valid && returned_slot == 3'd1;
    wire        rate_high = rate_step >= 5'd10;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rate_busy <= 1'b0;
            rate_step <= 5'd0;
        end else if (rate_load) begin
            rate_busy <= 1'b1;
            rate_step <= 5'd0;
        end else if (rate_busy) begin
            rate_step <= rate_step + 5'd1;
            if (rate_step == 5'd25)
                rate_busy <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (rate_load) begin
            rate_partial <= 10'd0;
            rate_carry <= 1'b0;
        end else if (rate_busy) begin
            rate_partial <= rate_sum[11:2];
            if (rate_high)
                rate_carry <= rate_add[2];
        end
    end

    always @(posedge clk) begin
        if (rd_valid && returned_slot == 3'd0)
            fetched_carrier_rate <= rd_data;
        else if (rate_busy && !rate_step[4])
            fetched_carrier_rate <= {fetched_carrier_rate[1:0], fetched_carrier_rate[31:2]};
    end

    always @(posedge clk) begin
        if (rate_load)
            fetched_code_rate <= rd_data;
        else if (rate_busy && rate_high)
            fetched_code_rate <= {rate_add[1:0], fetched_code_rate[31:2]};
    end

    // Schedule checks
    always @(posedge clk) begin
        if (rst_n) begin
            if (seg_start)
                assert (window_clock == 9'd320);
            if (fetch_start)
                assert (!fetch_busy && !rate_busy);
            if (context_swap && next_active)
                assert (!fetch_busy && fetch_returned == fetch_total && fetch_filled == 3'd5 && !rate_busy);
            if (context_swap || (t2_last && done_active))
                assert (!write_busy);
            if (context_swap || code_swap)
                assert (!chain_shift);
        end
    end

endmodule
