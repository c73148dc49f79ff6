// Carry-save x * x + addend_sum + addend_carry, reduced by a Dadda tree
module square_tree #(
    parameter WIDTH = 22
) (
    input  wire [WIDTH-1:0] x,
    input  wire [2*WIDTH:0] addend_sum,
    input  wire [2*WIDTH:0] addend_carry,
    output wire [2*WIDTH:0] sum,
    output wire [2*WIDTH:0] carry
);

    localparam OUT = 2 * WIDTH + 1;

    // lowest i whose product x[i] & x[column - 1 - i] lands in the column
    function integer first_cross;
        input integer column;
        begin
            first_cross = (column > WIDTH) ? column - WIDTH : 0;
        end
    endfunction

    function integer diagonals;
        input integer column;
        begin
            diagonals = (column % 2 == 0 && column / 2 < WIDTH) ? 1 : 0;
        end
    endfunction

    function integer crosses;
        input integer column;
        integer i;
        begin
            crosses = 0;
            for (i = 0; i < WIDTH; i = i + 1)
                if (column - 1 - i > i && column - 1 - i < WIDTH)
                    crosses = crosses + 1;
        end
    endfunction

    // initial column height: products and the two addend bits
    function integer initial_bits;
        input integer column;
        begin
            initial_bits = diagonals(column) + crosses(column) + 2;
        end
    endfunction

    function integer tallest;
        input integer dummy;
        integer column;
        begin
            tallest = dummy;
            for (column = 0; column < OUT; column = column + 1)
                if (initial_bits(column) > tallest)
                    tallest = initial_bits(column);
        end
    endfunction

    localparam HEIGHT = tallest(0);

    // Dadda heights 2, 3, 4, 6, 9, 13, ... below the tallest column
    function integer dadda_height;
        input integer index;
        integer i;
        begin
            dadda_height = 2;
            for (i = 0; i < index; i = i + 1)
                dadda_height = dadda_height * 3 / 2;
        end
    endfunction

    function integer stage_count;
        input integer dummy;
        integer i;
        begin
            stage_count = dummy;
            for (i = 0; i < 16; i = i + 1)
                if (dadda_height(i) < HEIGHT)
                    stage_count = i + 1;
        end
    endfunction

    localparam STAGES = stage_count(0);

    // Column plan before a stage, 32 bits per column: the bit counts in
    // [0 +: 32 * OUT], the full adders above them and the half adders on
    // top. Columns are planned from the LSB so that each one knows the
    // carries it receives.
    function [96*OUT-1:0] plan;
        input integer stage;
        reg [32*OUT-1:0] bits;
        reg [32*OUT-1:0] full;
        reg [32*OUT-1:0] half;
        integer s;
        integer c;
        integer carries;
        integer excess;
        begin
            full = {32*OUT{1'b0}};
            half = {32*OUT{1'b0}};
            for (c = 0; c < OUT; c = c + 1)
                bits[32*c +: 32] = initial_bits(c);
            for (s = 0; s <= stage; s = s + 1) begin
                carries = 0;
                for (c = 0; c < OUT; c = c + 1) begin
                    excess = bits[32*c +: 32] + carries - dadda_height(STAGES - 1 - s);
                    if (excess < 0)
                        excess = 0;
                    full[32*c +: 32] = excess / 2;
                    half[32*c +: 32] = excess % 2;
                    carries = excess / 2 + excess % 2;
                end
                if (s < stage) begin
                    carries = 0;
                    for (c = 0; c < OUT; c = c + 1) begin
                        excess = bits[32*c +: 32] - 2 * full[32*c +: 32] - half[32*c +: 32] + carries;
                        carries = full[32*c +: 32] + half[32*c +: 32];
                        bits[32*c +: 32] = excess;
                    end
                end
            end
            plan = {half, full, bits};
        end
    endfunction

    // every stage's plan, stage s at [96 * OUT * s +: 96 * OUT]
    function [96*OUT*(STAGES+1)-1:0] plan_all;
        input integer dummy;
        integer stage;
        begin
            plan_all = 0;
            for (stage = dummy; stage <= STAGES; stage = stage + 1)
                plan_all[96*OUT*stage +: 96*OUT] = plan(stage);
        end
    endfunction

    localparam [96*OUT*(STAGES+1)-1:0] PLANS = plan_all(0);

    genvar s;
    genvar c;
    genvar i;

    // Stage s, column c holds its bits in gen_stage[s].gen_column[c].bits.
    // Stage 0 holds the folded partial products: x[i] on the diagonal at
    // bit 2i, and each cross product x[i] & x[j], j > i, once at bit i + j + 1.
    // Every later column takes the sums of its own adders, the bits passed
    // on, and the carries of the column below.
    generate
        for (s = 0; s <= STAGES; s = s + 1) begin : gen_stage
            localparam [96*OUT-1:0] PLAN = PLANS[96*OUT*(s == 0 ? 0 : s - 1) +: 96*OUT];
            localparam [96*OUT-1:0] OWN_PLAN = PLANS[96*OUT*s +: 96*OUT];

            for (c = 0; c < OUT; c = c + 1) begin : gen_column
                localparam [31:0] SIZE = OWN_PLAN[32*c +: 32];

                wire [SIZE-1:0] bits;

                if (s == 0) begin : gen_initial
                    localparam PRODUCTS = SIZE - 2;

                    for (i = 0; i < WIDTH; i = i + 1) begin : gen_product
                        if (2 * i == c) begin : gen_diagonal
                            assign bits[0] = x[i];
                        end
                        if (c - 1 - i > i && c - 1 - i < WIDTH) begin : gen_cross
                            assign bits[diagonals(c) + i - first_cross(c)] = x[i] & x[c-1-i];
                        end
                    end

                    assign bits[PRODUCTS] = addend_sum[c];
                    assign bits[PRODUCTS+1] = addend_carry[c];
                end else begin : gen_reduced
                    localparam [31:0] COUNT = PLAN[32*c +: 32];
                    localparam [31:0] FULL = PLAN[32*OUT + 32*c +: 32];
                    localparam [31:0] HALF = PLAN[64*OUT + 32*c +: 32];
                    localparam [31:0] KEPT = COUNT - 2 * FULL - HALF;
                    localparam [31:0] BELOW_FULL = (c > 0) ? PLAN[32*OUT + 32*(c-1) +: 32] : 0;
                    localparam [31:0] BELOW_HALF = (c > 0) ? PLAN[64*OUT + 32*(c-1) +: 32] : 0;

                    for (i = 0; i < FULL; i = i + 1) begin : gen_full_sum
                        assign bits[i] = gen_stage[s-1].gen_column[c].bits[3*i] ^ gen_stage[s-1].gen_column[c].bits[3*i+1] ^ gen_stage[s-1].gen_column[c].bits[3*i+2];
                    end

                    if (HALF > 0) begin : gen_half_sum
                        assign bits[FULL] = gen_stage[s-1].gen_column[c].bits[3*FULL] ^ gen_stage[s-1].gen_column[c].bits[3*FULL+1];
                    end

                    for (i = 3 * FULL + 2 * HALF; i < COUNT; i = i + 1) begin : gen_pass
                        assign bits[i-2*FULL-HALF] = gen_stage[s-1].gen_column[c].bits[i];
                    end

                    for (i = 0; i < BELOW_FULL; i = i + 1) begin : gen_full_carry
                        wire a = gen_stage[s-1].gen_column[c-1].bits[3*i];
                        wire b = gen_stage[s-1].gen_column[c-1].bits[3*i+1];
                        wire d = gen_stage[s-1].gen_column[c-1].bits[3*i+2];

                        assign bits[KEPT+i] = (a & b) | (a & d) | (b & d);
                    end

                    if (BELOW_HALF > 0) begin : gen_half_carry
                        assign bits[KEPT+BELOW_FULL] = gen_stage[s-1].gen_column[c-1].bits[3*BELOW_FULL] & gen_stage[s-1].gen_column[c-1].bits[3*BELOW_FULL+1];
                    end
                end
            end
        end
    endgenerate

    localparam [96*OUT-1:0] FINAL_PLAN = PLANS[96*OUT*STAGES +: 96*OUT];

    generate
        for (c = 0; c < OUT; c = c + 1) begin : gen_result
            localparam [31:0] SIZE = FINAL_PLAN[32*c +: 32];

            assign sum[c] = gen_stage[STAGES].gen_column[c].bits[0];
            if (SIZE > 1) begin : gen_carry
                assign carry[c] = gen_stage[STAGES].gen_column[c].bits[1];
            end else begin : gen_no_carry
                assign carry[c] = 1'b0;
            end
        end
    endgenerate

endmodule
