// Remap lane placing one pixel a cycle in its ring and angle bin.
module remap_lane #(
    parameter TAG_WIDTH = 2
) (
    input  wire                 clk,
    input  wire                 rst,
    input  wire                 scan_en,
    input  wire                 advance,
    input  wire                 in_valid,
    input  wire [6:0]           in_x,
    input  wire [6:0]           in_y,
    // verilator lint_off UNUSEDSIGNAL
    input  wire [15:0]          in_pix,         // bits 14:12 ignored
    // verilator lint_on UNUSEDSIGNAL
    input  wire                 in_keep,
    input  wire [TAG_WIDTH-1:0] in_tag,
    input  wire [15:0]          center_x,
    input  wire [15:0]          center_y,
    input  wire [511:0]         thresholds,
    input  wire [127:0]         stops,
    output wire                 out_valid,
    output wire [3:0]           out_ring,
    output wire [5:0]           out_angle,
    output wire [11:0]          out_count,
    output wire [TAG_WIDTH-1:0] out_tag
);

    localparam RING_STAGES = 4;
    localparam CORDIC_STAGES = 6;
    localparam LATENCY = 2 + CORDIC_STAGES;         // advancing edges from in_* to out_*
    localparam RING_DELAY = LATENCY - 1 - RING_STAGES;

    // LANE CLOCK
    // Every lane register stops together while advance is low. The gate stays
    // open in reset so that the valid and tag registers clear.
    wire gate_enable = advance | rst;
    wire lane_clk;

    clock_gate u_gate (
        .clk         (clk),
        .enable      (gate_enable),
        .test_enable (scan_en),
        .gated_clk   (lane_clk)
    );

    // OFFSETS FROM THE CENTER
    wire signed [16:0] pixel_x = {6'd0, in_x, 4'd0};
    wire signed [16:0] pixel_y = {6'd0, in_y, 4'd0};
    wire signed [16:0] center_x_wide = {center_x[15], center_x};
    wire signed [16:0] center_y_wide = {center_y[15], center_y};

    wire signed [16:0] dx = pixel_x - center_x_wide;
    wire signed [16:0] dy = pixel_y - center_y_wide;
    wire [15:0]        dx_negated = center_x - pixel_x[15:0];
    wire signed [16:0] dy_negated = center_y_wide - pixel_y;

    // |dx| and |dy| stay below 2^16 for any center
    wire               left = dx[16];
    wire [15:0]        abs_x = left ? dx_negated : dx[15:0];
    wire [15:0]        abs_y = dy[16] ? dy_negated[15:0] : dy[15:0];

    // The turned Y is dy, or -dy on the left half, and counts as not
    // negative when it is zero.
    wire up_first = left ? ~dy_negated[16] : ~dy[16];

    // DROP BEFORE THE RING
    wire covered;

    beam_stop u_stop (
        .x       (in_x),
        .y       (in_y),
        .stops   (stops),
        .covered (covered)
    );

    wire kept_start = in_valid & in_keep & ~in_pix[15] & ~covered;

    // STAGE 1
    reg [15:0] abs_x_q;
    reg [15:0] abs_y_q;
    reg        left_q;
    reg        up_first_q;

    always @(posedge lane_clk) begin
        abs_x_q <= abs_x;
        abs_y_q <= abs_y;
        left_q <= left;
        up_first_q <= up_first;
    end

    // STAGE 2, FIRST CORDIC ITERATION
    // Iteration 0 on X = |dx| and the turned Y gives X = |dx| + |dy| and
    // Y = +-(|dy| - |dx|), with the sign of the turned Y. It has a stage of
    // its own, so that the pixel coordinates reach only a subtractor and the
    // CORDIC start words load nothing but the CORDIC. X is at most 69,600,
    // so it fits 17 bits unsigned.
    wire [16:0] x_first = {1'b0, abs_x_q} + {1'b0, abs_y_q};
    wire [16:0] y_first = up_first_q ? ({1'b0, abs_y_q} - {1'b0, abs_x_q}) : ({1'b0, abs_x_q} - {1'b0, abs_y_q});

    reg [16:0] x_first_q;
    reg [16:0] y_first_q;
    reg        half_turn_q;
    reg        up_start_q;

    always @(posedge lane_clk) begin
        x_first_q <= x_first;
        y_first_q <= y_first;
        half_turn_q <= left_q;
        up_start_q <= up_first_q;
    end

    // RING
    wire [3:0] ring;
    wire       outside;

    ring_calc u_ring (
        .clk        (lane_clk),
        .abs_x      (abs_x_q),
        .abs_y      (abs_y_q),
        .thresholds (thresholds),
        .ring       (ring),
        .outside    (outside)
    );

    reg [4*RING_DELAY-1:0] ring_pipe;

    always @(posedge lane_clk) begin
        ring_pipe <= {ring_pipe[4*RING_DELAY-5:0], ring};
    end

    // ANGLE
    cordic_angle u_cordic (
        .clk       (lane_clk),
        .x_start   (x_first_q),
        .y_start   (y_first_q),
        .half_turn (half_turn_q),
        .up_start  (up_start_q),
        .angle     (out_angle)
    );

    // SIDE BAND
    // The drop for ring 16 joins the kept bit one stage after ring_calc delivers it.
    reg [LATENCY-1:0]           kept_pipe;
    reg [TAG_WIDTH*LATENCY-1:0] tag_pipe;
    reg [12*LATENCY-1:0]        count_pipe;

    integer stage;

    always @(posedge lane_clk) begin
        if (rst) begin
            kept_pipe <= {LATENCY{1'b0}};
            tag_pipe <= {TAG_WIDTH*LATENCY{1'b0}};
        end else begin
            kept_pipe[0] <= kept_start;
            for (stage = 1; stage < LATENCY; stage = stage + 1) begin
                if (stage == RING_STAGES + 1)
                    kept_pipe[stage] <= kept_pipe[stage-1] & ~outside;
                else
                    kept_pipe[stage] <= kept_pipe[stage-1];
            end
            tag_pipe <= {tag_pipe[TAG_WIDTH*(LATENCY-1)-1:0], in_tag};
        end
    end

    always @(posedge lane_clk) begin
        count_pipe <= {count_pipe[12*(LATENCY-1)-1:0], in_pix[11:0]};
    end

    // OUTPUTS
    assign out_valid = kept_pipe[LATENCY-1];
    assign out_ring = ring_pipe[4*RING_DELAY-1 -: 4];
    assign out_count = count_pipe[12*LATENCY-1 -: 12];
    assign out_tag = tag_pipe[TAG_WIDTH*LATENCY-1 -: TAG_WIDTH];

endmodule
