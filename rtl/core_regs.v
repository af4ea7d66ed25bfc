// Register file, counters and the core side of the APB handshake.
module core_regs (
    input  wire         clk,
    input  wire         rst,
    input  wire         hs_rst,

    // HANDSHAKE
    input  wire         req,
    input  wire [9:0]   req_addr,
    input  wire         req_write,
    input  wire [31:0]  req_wdata,
    output reg          ack,
    output reg  [31:0]  ack_rdata,
    output reg          ack_error,

    // CONFIGURATION
    output reg  [15:0]  center_x,
    output reg  [15:0]  center_y,
    output reg  [511:0] thresholds,
    output reg  [127:0] stops,
    output reg  [15:0]  frames,
    output reg  [4:0]   corr_scale,
    output reg          run_start,
    output reg          irq,

    // EVENTS AND STATUS
    input  wire         busy,
    input  wire         run_done,
    input  wire         init_busy,
    input  wire [3:0]   sum_sat,
    input  wire [3:0]   count_sat,
    input  wire         quot_clamp,
    input  wire         corr_sat,
    input  wire         power_sat,
    input  wire         framing_error,
    input  wire         stall_cycle,
    input  wire         conflict_cycle,
    input  wire         frame_taken,
    input  wire [15:0]  xform_cycles,
    input  wire         xform_cycles_valid
);

    localparam [31:0] ID_VALUE = 32'h5843_4301;
    localparam [31:0] STOP_MASK = 32'hFF7F_7F7F;

    // Word addresses
    localparam [9:0] ADDR_ID = 10'h000;
    localparam [9:0] ADDR_CONTROL = 10'h001;
    localparam [9:0] ADDR_STATUS = 10'h002;
    localparam [9:0] ADDR_IRQ_STATUS = 10'h003;
    localparam [9:0] ADDR_IRQ_ENABLE = 10'h004;
    localparam [9:0] ADDR_FRAMES = 10'h005;
    localparam [9:0] ADDR_CENTER_X = 10'h006;
    localparam [9:0] ADDR_CENTER_Y = 10'h007;
    localparam [9:0] ADDR_CORR_SCALE = 10'h01C;
    localparam [9:0] ADDR_STALL = 10'h020;
    localparam [9:0] ADDR_CONFLICT = 10'h021;
    localparam [9:0] ADDR_FRAMES_DONE = 10'h022;
    localparam [9:0] ADDR_XFORM = 10'h023;

    integer i;

    reg [5:0]  sticky;        // STATUS bits 13:8
    reg        run_done_flag;
    reg        irq_enable;
    reg [31:0] stall_count;
    reg [31:0] conflict_count;
    reg [15:0] frames_done;
    reg [15:0] xform_count;

    // HANDSHAKE
    wire       req_seen;
    reg        req_last;
    reg        take;
    reg [9:0]  cmd_addr;
    reg        cmd_write;
    reg [31:0] cmd_wdata;
    wire       rising;

    sync_2ff u_sync_req (
        .clk (clk),
        .d   (req),
        .q   (req_seen)
    );

    assign rising = req_seen & ~req_last;

    // The history flop resets to 1, so a request already high when the
    // handshake leaves reset is not served.
    always @(posedge clk) begin
        if (hs_rst) begin
            req_last <= 1'b1;
            take <= 1'b0;
        end else begin
            req_last <= req_seen;
            take <= rising;
        end
    end

    // Access fields are held on the APB side while the request is high.
    always @(posedge clk) begin
        if (rising) begin
            cmd_addr <= req_addr;
            cmd_write <= req_write;
            cmd_wdata <= req_wdata;
        end
    end

    // DECODE
    wire       in_low_block;
    wire       in_counter_block;
    wire       is_threshold;
    wire       is_stop;
    wire       is_locked;
    wire       is_read_only;
    wire       is_start;
    wire       refused;
    wire       write_ok;
    wire       start_ok;
    wire [3:0] threshold_index;

    assign in_low_block = (cmd_addr[9:5] == 5'd0) & ((cmd_addr[4:2] != 3'b111) | (cmd_addr[1:0] == 2'b00));
    assign in_counter_block = (cmd_addr[9:2] == 8'h08);
    assign is_threshold = (cmd_addr[9:5] == 5'd0) & (cmd_addr[4] ^ cmd_addr[3]);
    assign is_stop = (cmd_addr[9:2] == 8'h06);
    assign is_locked = is_threshold | is_stop | (cmd_addr == ADDR_FRAMES) | (cmd_addr == ADDR_CENTER_X) | (cmd_addr == ADDR_CENTER_Y) | (cmd_addr == ADDR_CORR_SCALE);
    assign is_read_only = in_counter_block | (cmd_addr == ADDR_ID);
    assign is_start = (cmd_addr == ADDR_CONTROL) & cmd_wdata[0];
    assign threshold_index = cmd_addr[3:0] - 4'd8;

    assign refused = rst | init_busy | ~(in_low_block | in_counter_block) | (cmd_write & (is_read_only | (busy & (is_locked | is_start))));
    assign write_ok = take & cmd_write & ~refused;
    assign start_ok = write_ok & is_start;

    // READ MUX
    reg [31:0] read_data;

    always @(*) begin
        read_data = 32'd0;
        case (cmd_addr)
            ADDR_ID: read_data = ID_VALUE;
            ADDR_STATUS: read_data = {18'd0, sticky, 7'd0, busy};
            ADDR_IRQ_STATUS: read_data = {31'd0, run_done_flag};
            ADDR_IRQ_ENABLE: read_data = {31'd0, irq_enable};
            ADDR_FRAMES: read_data = {16'd0, frames};
            ADDR_CENTER_X: read_data = {16'd0, center_x};
            ADDR_CENTER_Y: read_data = {16'd0, center_y};
            ADDR_CORR_SCALE: read_data = {27'd0, corr_scale};
            ADDR_STALL: read_data = stall_count;
            ADDR_CONFLICT: read_data = conflict_count;
            ADDR_FRAMES_DONE: read_data = {16'd0, frames_done};
            ADDR_XFORM: read_data = {16'd0, xform_count};
            default: read_data = 32'd0;
        endcase
        if (is_threshold) begin
            read_data = thresholds[32 * threshold_index +: 32];
        end
        if (is_stop) begin
            read_data = stops[32 * cmd_addr[1:0] +: 32];
        end
    end

    // RESPONSE
    // Data and error change only when a request is taken, so they are
    // stable for the whole time the acknowledge is high.
    always @(posedge clk) begin
        if (take) begin
            ack_rdata <= refused ? 32'd0 : read_data;
            ack_error <= refused;
        end
    end

    always @(posedge clk) begin
        if (hs_rst) begin
            ack <= 1'b0;
        end else begin
            ack <= req_seen & (ack | take);
        end
    end

    // CONFIGURATION
    always @(posedge clk) begin
        if (rst) begin
            frames <= 16'd0;
            center_x <= 16'd0;
            center_y <= 16'd0;
            corr_scale <= 5'd0;
            thresholds <= 512'd0;
            stops <= 128'd0;
            irq_enable <= 1'b0;
            run_start <= 1'b0;
        end else begin
            run_start <= start_ok;
            if (write_ok) begin
                if (cmd_addr == ADDR_FRAMES) begin
                    frames <= cmd_wdata[15:0];
                end
                if (cmd_addr == ADDR_CENTER_X) begin
                    center_x <= cmd_wdata[15:0];
                end
                if (cmd_addr == ADDR_CENTER_Y) begin
                    center_y <= cmd_wdata[15:0];
                end
                if (cmd_addr == ADDR_CORR_SCALE) begin
                    corr_scale <= cmd_wdata[4:0];
                end
                if (cmd_addr == ADDR_IRQ_ENABLE) begin
                    irq_enable <= cmd_wdata[0];
                end
                for (i = 0; i < 16; i = i + 1) begin
                    if (is_threshold && threshold_index == i[3:0]) begin
                        thresholds[32 * i +: 32] <= cmd_wdata;
                    end
                end
                for (i = 0; i < 4; i = i + 1) begin
                    if (is_stop && cmd_addr[1:0] == i[1:0]) begin
                        stops[32 * i +: 32] <= cmd_wdata & STOP_MASK;
                    end
                end
            end
        end
    end

    // EVENT CAPTURE
    // Events are registered at entry because their sources sit across the
    // block.
    reg [5:0] sticky_event;
    reg       run_done_event;
    reg       stall_event;
    reg       conflict_event;
    reg       frame_event;

    always @(posedge clk) begin
        if (rst) begin
            sticky_event <= 6'd0;
            run_done_event <= 1'b0;
            stall_event <= 1'b0;
            conflict_event <= 1'b0;
            frame_event <= 1'b0;
        end else begin
            sticky_event <= {framing_error, power_sat, corr_sat, quot_clamp, |count_sat, |sum_sat};
            run_done_event <= run_done;
            stall_event <= stall_cycle;
            conflict_event <= conflict_cycle;
            frame_event <= frame_taken;
        end
    end

    // STICKY BITS
    // An event in the cycle of a write 1 to clear keeps its bit set.
    wire [5:0] sticky_clear;
    wire       run_done_clear;

    assign sticky_clear = (write_ok & (cmd_addr == ADDR_STATUS)) ? cmd_wdata[13:8] : 6'd0;
    assign run_done_clear = write_ok & (cmd_addr == ADDR_IRQ_STATUS) & cmd_wdata[0];

    always @(posedge clk) begin
        if (rst) begin
            sticky <= 6'd0;
            run_done_flag <= 1'b0;
            irq <= 1'b0;
        end else begin
            sticky <= (sticky & ~sticky_clear) | sticky_event;
            run_done_flag <= (run_done_flag & ~run_done_clear) | run_done_event;
            irq <= run_done_flag & irq_enable;
        end
    end

    // COUNTERS
    always @(posedge clk) begin
        if (rst || start_ok) begin
            stall_count <= 32'd0;
            conflict_count <= 32'd0;
            frames_done <= 16'd0;
        end else begin
            if (stall_event && stall_count != 32'hFFFF_FFFF) begin
                stall_count <= stall_count + 32'd1;
            end
            if (conflict_event && conflict_count != 32'hFFFF_FFFF) begin
                conflict_count <= conflict_count + 32'd1;
            end
            if (frame_event) begin
                frames_done <= frames_done + 16'd1;
            end
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            xform_count <= 16'd0;
        end else if (xform_cycles_valid) begin
            xform_count <= xform_cycles;
        end
    end

endmodule
