// Host register port: reg_clk handshake, crossing to the core, registers and slot sets
//
// The reg_clk side captures the host's address, data and write flag when it takes a request
// and raises a request level to the core. The core side performs the access (a register, a
// state-memory word through the host port, a results word or a bank word of the lag sums),
// loads the read holding register and raises its acknowledge level. Both holding registers
// stay still for the whole transfer, so only the two levels go through synchronizers. The
// control and status registers, the slot sets and the interrupt live on the core side.
module register_port #(
    parameter NUM_LANES = 3
) (
    // reg_clk side
    input  wire                      reg_clk,
    input  wire                      reg_rst_n,
    input  wire                      reg_req,
    input  wire                      reg_write,
    input  wire [9:0]                reg_addr,
    input  wire [31:0]               reg_wdata,
    output reg                       reg_ack,
    output wire [31:0]               reg_rdata,

    // core side
    input  wire                      clk,
    input  wire                      rst_n,
    input  wire                      seg_start,
    input  wire                      epoch_change,
    input  wire [5:0]                start_index,
    input  wire [13:0]               epoch_number,
    input  wire [9:0]                segment_count,
    input  wire                      strobe_overrun,
    input  wire                      strobe_timeout,
    input  wire                      sample_overrun,
    input  wire                      results_ready,
    input  wire [1:0]                half_valid,
    input  wire [27:0]               half_epoch,
    input  wire [32*NUM_LANES-1:0]   wait_count,
    output reg  [NUM_LANES-1:0]      wait_clear,

    // state memory, host port
    output wire                      rd_req,
    output wire [7:0]                rd_addr,
    input  wire                      rd_gnt,
    input  wire                      rd_valid,
    input  wire [31:0]               rd_data,
    output wire                      wr_req,
    output wire [7:0]                wr_addr,
    output wire [31:0]               wr_data,
    input  wire                      wr_gnt,

    // results memory, read port
    output wire                      rm_rd_en,
    output wire [7:0]                rm_rd_addr,
    input  wire                      rm_rd_valid,
    input  wire [31:0]               rm_rd_data,

    // accumulation banks, lag reads
    output wire [3:0]                lag_req,
    output wire [8:0]                lag_addr,
    input  wire [3:0]                lag_gnt,
    input  wire [3:0]                lag_rvalid,
    input  wire [127:0]              lag_rdata_i,
    input  wire [127:0]              lag_rdata_q,

    output reg  [15:0]               active,
    output reg  [15:0]               restart,
    output reg  [15:0]               active_prev,
    output reg  [15:0]               restart_prev,
    output reg                       irq
);

    localparam [15:0] SLOT_MASK = 16'hFFFF >> (16 - 4 * NUM_LANES);
    localparam [31:0] ID_VALUE = 32'h5351_0100 | NUM_LANES;

    // Host handshake
    reg        request;
    reg        host_write;
    reg [9:0]  host_addr;
    reg [31:0] host_wdata;
    reg        core_ack;
    reg [31:0] read_hold;
    wire       ack_seen;

    // The acknowledge synchronizer resets to 1. After a reg_rst_n the next request is then
    // taken only once the core has been seen with its acknowledge low, which it holds high
    // until it has finished with the holding registers of an abandoned transfer.
    sync_bit #(
        .RESET_VALUE (1'b1)
    ) u_ack_sync (
        .clk      (reg_clk),
        .rst_n    (reg_rst_n),
        .async_in (core_ack),
        .sync_out (ack_seen)
    );

    wire take_request = reg_req & ~request & ~reg_ack & ~ack_seen;

    always @(posedge reg_clk or negedge reg_rst_n) begin
        if (!reg_rst_n) begin
            request <= 1'b0;
            reg_ack <= 1'b0;
        end else begin
            if (take_request) begin
                request <= 1'b1;
            end else if (ack_seen) begin
                request <= 1'b0;
            end

            if (request & ack_seen) begin
                reg_ack <= 1'b1;
            end else if (!reg_req) begin
                reg_ack <= 1'b0;
            end
        end
    end

    // holding registers
    always @(posedge reg_clk) begin
        if (take_request) begin
            host_write <= reg_write;
            host_addr <= reg_addr;
            host_wdata <= reg_wdata;
        end
    end

    // Read data output
    // read_hold is a core register that settled before the acknowledge rose. Copying it here
    // keeps the reg_rdata output path inside the reg_clk domain.
    reg [31:0] read_data;

    always @(posedge reg_clk or negedge reg_rst_n) begin
        if (!reg_rst_n) begin
            read_data <= 32'd0;
        end else if (request & ack_seen) begin
            read_data <= host_write ? 32'd0 : read_hold;
        end else if (!reg_req) begin
            read_data <= 32'd0;
        end
    end

    assign reg_rdata = read_data;

    // Access sequence
    localparam [2:0] IDLE = 3'd0;
    localparam [2:0] REGISTER = 3'd1;
    localparam [2:0] STATE_READ = 3'd2;
    localparam [2:0] STATE_WRITE = 3'd3;
    localparam [2:0] RESULT_READ = 3'd4;
    localparam [2:0] READ_WAIT = 3'd5;
    localparam [2:0] DONE = 3'd6;
    localparam [2:0] LAG_READ = 3'd7;

    reg  [2:0]  state;
    reg  [15:0] slot_enable;
    reg  [4:0]  lag_select;
    reg         lag_arrived;
    reg  [31:0] lag_word;
    wire        request_seen;

    sync_bit u_request_sync (
        .clk      (clk),
        .rst_n    (rst_n),
        .async_in (request),
        .sync_out (request_seen)
    );

    // address decode
    wire [1:0]  region = host_addr[9:8];
    wire [7:0]  offset = host_addr[7:0];
    wire [3:0]  word = host_addr[3:0];
    wire [3:0]  slot = host_addr[7:4];
    wire [15:0] slot_idle = ~slot_enable & ~active & ~active_prev;

    wire start_word = (word == 4'd0) | (word == 4'd2) | (word == 4'd3) | (word == 4'd4);
    wire state_writable = (word == 4'd1) | (start_word & slot_idle[slot]);

    wire wait_address = (offset[7:2] == 6'b000010) & ({30'd0, offset[1:0]} < NUM_LANES);
    wire enable_address = (offset == 8'h01);
    wire status_address = (offset == 8'h02);
    wire irq_address = (offset == 8'h03);
    wire counts_address = (offset == 8'h06);
    wire lag_select_address = (offset == 8'h07);
    wire register_writable = enable_address | status_address | irq_address | counts_address | lag_select_address | wait_address;

    reg [2:0] first_state;

    always @(*) begin
        first_state = REGISTER;
        if (region == 2'b01) begin
            if (!host_write) begin
                first_state = STATE_READ;
            end else if (state_writable) begin
                first_state = STATE_WRITE;
            end
        end else if (region == 2'b10 && !host_write) begin
            first_state = RESULT_READ;
        end else if (region == 2'b11 && !offset[7] && !host_write) begin
            first_state = LAG_READ;
        end
    end

    // Everything that is not a memory or lag read or a state write passes through REGISTER
    // for one clock, including every refused write.
    wire register_access = (state == REGISTER);
    wire register_write = register_access & host_write & (region == 2'b00) & register_writable;
    wire write_refused = register_access & host_write & ~((region == 2'b00) & register_writable);
    wire read_arrived = (state == READ_WAIT) & (rd_valid | rm_rd_valid | lag_arrived);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= IDLE;
            core_ack <= 1'b0;
        end else begin
            case (state)
                IDLE: begin
                    if (request_seen) begin
                        state <= first_state;
                    end
                end
                REGISTER: begin
                    state <= DONE;
                end
                STATE_READ: begin
                    if (rd_gnt) begin
                        state <= READ_WAIT;
                    end
                end
                STATE_WRITE: begin
                    if (wr_gnt) begin
                        state <= DONE;
                    end
                end
                RESULT_READ: begin
                    state <= READ_WAIT;
                end
                LAG_READ: begin
                    if (|lag_gnt) begin
                        state <= READ_WAIT;
                    end
                end
                READ_WAIT: begin
                    if (read_arrived) begin
                        state <= DONE;
                    end
                end
                default: begin
                    if (!request_seen) begin
                        state <= IDLE;
                    end
                end
            endcase

            // A request that falls before the access is done was abandoned by a reg_rst_n.
            // The access still finishes with the held address and data, and the acknowledge
            // goes high at once so that the reg_clk side waits for it.
            if (state == IDLE) begin
                core_ack <= 1'b0;
            end else if (state == DONE) begin
                core_ack <= request_seen;
            end else begin
                core_ack <= core_ack | ~request_seen | (state == REGISTER) | (state == STATE_WRITE & wr_gnt) | read_arrived;
            end
        end
    end

    assign rd_req = (state == STATE_READ);
    assign rd_addr = offset;
    assign wr_req = (state == STATE_WRITE);
    assign wr_addr = offset;
    assign wr_data = host_wdata;
    assign rm_rd_en = (state == RESULT_READ);
    assign rm_rd_addr = offset;

    // Lag reads
    // Lag j sits in bank j mod 4 at {buffer, slot, j / 4}, its I word at an even address and
    // its Q word at the next one.
    wire [1:0]  lag_bank = offset[2:1];

    assign lag_req = {4{state == LAG_READ}} & (4'b0001 << lag_bank);
    assign lag_addr = {lag_select, offset[6:3]};

    // The bank read data comes from across the core. We register the selected word here and
    // load the holding register from it one clock later.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            lag_arrived <= 1'b0;
        end else begin
            lag_arrived <= |lag_rvalid;
        end
    end

    always @(posedge clk) begin
        if (|lag_rvalid) begin
            lag_word <= offset[0] ? lag_rdata_q[32*lag_bank +: 32] : lag_rdata_i[32*lag_bank +: 32];
        end
    end

    // Registers
    reg [4:0]  status;
    reg [4:0]  irq_enable;
    reg [15:0] restart_flag;
    reg [15:0] overrun_count;
    reg [15:0] timeout_count;

    wire [4:0] status_events = {sample_overrun, write_refused, strobe_timeout, strobe_overrun, results_ready};
    wire [4:0] status_clear = {5{register_write & status_address}} & host_wdata[4:0];
    wire       counts_clear = register_write & counts_address;
    wire       enable_write = register_write & enable_address;
    wire       epoch_update = seg_start & epoch_change;
    wire [NUM_LANES-1:0] lane_select = {{(NUM_LANES - 1){1'b0}}, 1'b1} << offset[1:0];

    // register read
    reg [31:0] register_value;
    reg [31:0] wait_value;
    integer    lane;

    always @(*) begin
        wait_value = 32'd0;
        for (lane = 0; lane < NUM_LANES; lane = lane + 1) begin
            if (offset[1:0] == lane[1:0]) begin
                wait_value = wait_count[32*lane +: 32];
            end
        end
    end

    always @(*) begin
        register_value = 32'd0;
        case (offset)
            8'h00: register_value = ID_VALUE;
            8'h01: register_value = {16'd0, slot_enable};
            8'h02: register_value = {27'd0, status};
            8'h03: register_value = {27'd0, irq_enable};
            8'h04: register_value = {half_valid[1], 1'b0, half_epoch[27:14], half_valid[0], 1'b0, half_epoch[13:0]};
            8'h05: register_value = {start_index, 2'b00, segment_count, epoch_number};
            8'h06: register_value = {timeout_count, overrun_count};
            8'h07: register_value = {27'd0, lag_select};
            default: begin
                if (wait_address) begin
                    register_value = wait_value;
                end
            end
        endcase
        if (region != 2'b00) begin
            register_value = 32'd0;
        end
    end

    // read data holding register
    always @(posedge clk) begin
        if (register_access & ~host_write) begin
            read_hold <= register_value;
        end else if (read_arrived) begin
            read_hold <= rd_valid ? rd_data : (region[0] ? lag_word : rm_rd_data);
        end
    end

    // control, status and counters
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            slot_enable <= 16'd0;
            irq_enable <= 5'd0;
            lag_select <= 5'd0;
            status <= 5'd0;
            overrun_count <= 16'd0;
            timeout_count <= 16'd0;
            wait_clear <= {NUM_LANES{1'b0}};
            irq <= 1'b0;
        end else begin
            if (enable_write) begin
                slot_enable <= host_wdata[15:0] & SLOT_MASK;
            end
            if (register_write & irq_address) begin
                irq_enable <= host_wdata[4:0];
            end
            if (register_write & lag_select_address) begin
                lag_select <= host_wdata[4:0];
            end

            // an event in the clock of its clear wins
            status <= (status & ~status_clear) | status_events;

            if (counts_clear) begin
                overrun_count <= {15'd0, strobe_overrun};
                timeout_count <= {15'd0, strobe_timeout};
            end else begin
                if (strobe_overrun & ~&overrun_count) begin
                    overrun_count <= overrun_count + 16'd1;
                end
                if (strobe_timeout & ~&timeout_count) begin
                    timeout_count <= timeout_count + 16'd1;
                end
            end

            wait_clear <= {NUM_LANES{register_write & wait_address}} & lane_select;

            irq <= |(status & irq_enable);
        end
    end

    // Slot sets
    // A SLOT_ENABLE write in the clock of an epoch update counts as coming after it, so a bit
    // that it turns on keeps its restart flag for the next epoch change.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            active <= 16'd0;
            restart <= 16'd0;
            active_prev <= 16'd0;
            restart_prev <= 16'd0;
            restart_flag <= 16'd0;
        end else begin
            if (epoch_update) begin
                active_prev <= active;
                restart_prev <= restart;
                active <= slot_enable;
                restart <= slot_enable & restart_flag;
            end
            restart_flag <= (restart_flag & {16{~epoch_update}}) | ({16{enable_write}} & host_wdata[15:0] & ~slot_enable & SLOT_MASK);
        end
    end

endmodule
