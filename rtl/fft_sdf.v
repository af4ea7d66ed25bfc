// 64-point radix-2^2 single-path delay-feedback FFT with bit-reversed output.
module fft_sdf (
    input  wire        clk,
    input  wire        rst,
    input  wire        scan_en,
    input  wire        in_valid,
    input  wire        in_first,
    input  wire [21:0] in_re,
    input  wire [21:0] in_im,
    output reg         out_valid,
    output reg         out_first,
    output reg  [5:0]  out_pos,
    output wire [21:0] out_re,
    output wire [21:0] out_im,
    output wire        busy
);

    localparam WORD = 44;

    // Bit of (position - offset), the block position seen by a later stage.
    function offset_bit;
        input [5:0] position;
        input [5:0] offset;
        input [2:0] select;
        reg   [5:0] difference;
        begin
            difference = position - offset;
            offset_bit = difference[select];
        end
    endfunction

    // Twiddle index n3*(h + 2q) of position h*32 + q*16 + n3
    function [5:0] twiddle_64;
        input [5:0] position;
        begin
            twiddle_64 = (position[4] ? {1'b0, position[3:0], 1'b0} : 6'd0)
                       + (position[5] ? {2'b00, position[3:0]} : 6'd0);
        end
    endfunction

    // Twiddle index 4*n3*(h + 2q) of position h*8 + q*4 + n3
    function [5:0] twiddle_16;
        input [3:0] position;
        reg   [3:0] product;
        begin
            product = (position[2] ? {1'b0, position[1:0], 1'b0} : 4'd0)
                    + (position[3] ? {2'b00, position[1:0]} : 4'd0);
            twiddle_16 = {product, 2'b00};
        end
    endfunction

    // CLOCK GATE
    wire gated_clk;

    clock_gate u_gate (
        .clk         (clk),
        .enable      (busy | in_valid | rst),
        .test_enable (scan_en),
        .gated_clk   (gated_clk)
    );

    // BLOCK POSITION
    // position is the index of the sample in the input register. A block
    // restarts it only when the FFT is empty or on the 64-cycle grid, so every
    // stage finds its own sample index at a fixed offset from it.
    wire start = in_valid & in_first;

    reg  [5:0] position;
    reg        slot_current;     // a block entered in the current 64 cycles
    reg        slot_previous;    // a block entered in the 64 cycles before
    wire [5:0] ahead = start ? 6'd0 : position + 6'd1;

    always @(posedge gated_clk) begin
        if (rst) begin
            position <= 6'd0;
            slot_current <= 1'b0;
            slot_previous <= 1'b0;
        end else begin
            position <= ahead;
            if (ahead == 6'd0) begin
                slot_previous <= slot_current;
                slot_current <= start;
            end
        end
    end

    assign busy = slot_current | slot_previous | out_valid;

    // STAGE CONTROLS
    // Offsets are the cycles from the input register to each stage's input,
    // modulo 64, and every control is registered one cycle ahead of its
    // sample. The twiddle index is two cycles ahead because the twiddle is
    // registered once more inside the multiplier. A BF2II rotates in the
    // whole second half of its block, since the rotation only matters where
    // the pair is formed.
    localparam [5:0] AT_STAGE_16 = 33;
    localparam [5:0] AT_TWIDDLE_64 = 49;
    localparam [5:0] AT_STAGE_8 = 52;
    localparam [5:0] AT_STAGE_4 = 61;
    localparam [5:0] AT_TWIDDLE_16 = 1;     // 65
    localparam [5:0] AT_STAGE_2 = 4;        // 68
    localparam [5:0] AT_STAGE_1 = 7;        // 71
    localparam [5:0] AT_OUTPUT = 9;         // 73

    reg       second_32;
    reg       second_16;
    reg       rotate_16;
    reg       second_8;
    reg       second_4;
    reg       rotate_4;
    reg       second_2;
    reg       second_1;
    reg       rotate_1;
    reg [5:0] twiddle_index_64;
    reg [5:0] twiddle_index_16;

    always @(posedge gated_clk) begin
        if (rst) begin
            second_32 <= 1'b0;
            second_16 <= 1'b0;
            rotate_16 <= 1'b0;
            second_8 <= 1'b0;
            second_4 <= 1'b0;
            rotate_4 <= 1'b0;
            second_2 <= 1'b0;
            second_1 <= 1'b0;
            rotate_1 <= 1'b0;
            twiddle_index_64 <= 6'd0;
            twiddle_index_16 <= 6'd0;
        end else begin
            second_32 <= ahead[5];
            second_16 <= offset_bit(ahead, AT_STAGE_16, 3'd4);
            rotate_16 <= offset_bit(ahead, AT_STAGE_16, 3'd5);
            twiddle_index_64 <= twiddle_64(ahead - AT_TWIDDLE_64);
            second_8 <= offset_bit(ahead, AT_STAGE_8, 3'd3);
            second_4 <= offset_bit(ahead, AT_STAGE_4, 3'd2);
            rotate_4 <= offset_bit(ahead, AT_STAGE_4, 3'd3);
            twiddle_index_16 <= twiddle_16(ahead[3:0] - AT_TWIDDLE_16[3:0]);
            second_2 <= offset_bit(ahead, AT_STAGE_2, 3'd1);
            second_1 <= offset_bit(ahead, AT_STAGE_1, 3'd0);
            rotate_1 <= offset_bit(ahead, AT_STAGE_1, 3'd1);
        end
    end

    // INPUT REGISTER
    // Zeros fill the cycles between blocks while the FFT drains.
    reg [21:0] sample_re;
    reg [21:0] sample_im;

    always @(posedge gated_clk) begin
        sample_re <= in_valid ? in_re : 22'd0;
        sample_im <= in_valid ? in_im : 22'd0;
    end

    // STAGE 1, L = 64
    wire [21:0] feedback_32_re;
    wire [21:0] feedback_32_im;
    wire [21:0] stage_32_re;
    wire [21:0] stage_32_im;
    reg  [32*WORD-1:0] line_32;

    fft_stage u_stage_32 (
        .clk         (gated_clk),
        .second      (second_32),
        .rotate      (1'b0),
        .in_re       (sample_re),
        .in_im       (sample_im),
        .delayed_re  (line_32[32*WORD-1 -: 22]),
        .delayed_im  (line_32[32*WORD-23 -: 22]),
        .feedback_re (feedback_32_re),
        .feedback_im (feedback_32_im),
        .out_re      (stage_32_re),
        .out_im      (stage_32_im)
    );

    always @(posedge gated_clk) begin
        line_32 <= {line_32[31*WORD-1:0], feedback_32_re, feedback_32_im};
    end

    wire [21:0] feedback_16_re;
    wire [21:0] feedback_16_im;
    wire [21:0] stage_16_re;
    wire [21:0] stage_16_im;
    reg  [16*WORD-1:0] line_16;

    fft_stage u_stage_16 (
        .clk         (gated_clk),
        .second      (second_16),
        .rotate      (rotate_16),
        .in_re       (stage_32_re),
        .in_im       (stage_32_im),
        .delayed_re  (line_16[16*WORD-1 -: 22]),
        .delayed_im  (line_16[16*WORD-23 -: 22]),
        .feedback_re (feedback_16_re),
        .feedback_im (feedback_16_im),
        .out_re      (stage_16_re),
        .out_im      (stage_16_im)
    );

    always @(posedge gated_clk) begin
        line_16 <= {line_16[15*WORD-1:0], feedback_16_re, feedback_16_im};
    end

    wire [15:0] cosine_64;
    wire [15:0] sine_64;
    wire [21:0] rotated_64_re;
    wire [21:0] rotated_64_im;

    fft_twiddle u_twiddle_64 (
        .index  (twiddle_index_64),
        .cosine (cosine_64),
        .sine   (sine_64)
    );

    fft_cmul u_cmul_64 (
        .clk    (gated_clk),
        .in_re  (stage_16_re),
        .in_im  (stage_16_im),
        .cosine (cosine_64),
        .sine   (sine_64),
        .out_re (rotated_64_re),
        .out_im (rotated_64_im)
    );

    // STAGE 2, L = 16
    wire [21:0] feedback_8_re;
    wire [21:0] feedback_8_im;
    wire [21:0] stage_8_re;
    wire [21:0] stage_8_im;
    reg  [8*WORD-1:0] line_8;

    fft_stage u_stage_8 (
        .clk         (gated_clk),
        .second      (second_8),
        .rotate      (1'b0),
        .in_re       (rotated_64_re),
        .in_im       (rotated_64_im),
        .delayed_re  (line_8[8*WORD-1 -: 22]),
        .delayed_im  (line_8[8*WORD-23 -: 22]),
        .feedback_re (feedback_8_re),
        .feedback_im (feedback_8_im),
        .out_re      (stage_8_re),
        .out_im      (stage_8_im)
    );

    always @(posedge gated_clk) begin
        line_8 <= {line_8[7*WORD-1:0], feedback_8_re, feedback_8_im};
    end

    wire [21:0] feedback_4_re;
    wire [21:0] feedback_4_im;
    wire [21:0] stage_4_re;
    wire [21:0] stage_4_im;
    reg  [4*WORD-1:0] line_4;

    fft_stage u_stage_4 (
        .clk         (gated_clk),
        .second      (second_4),
        .rotate      (rotate_4),
        .in_re       (stage_8_re),
        .in_im       (stage_8_im),
        .delayed_re  (line_4[4*WORD-1 -: 22]),
        .delayed_im  (line_4[4*WORD-23 -: 22]),
        .feedback_re (feedback_4_re),
        .feedback_im (feedback_4_im),
        .out_re      (stage_4_re),
        .out_im      (stage_4_im)
    );

    always @(posedge gated_clk) begin
        line_4 <= {line_4[3*WORD-1:0], feedback_4_re, feedback_4_im};
    end

    wire [15:0] cosine_16;
    wire [15:0] sine_16;
    wire [21:0] rotated_16_re;
    wire [21:0] rotated_16_im;

    fft_twiddle u_twiddle_16 (
        .index  (twiddle_index_16),
        .cosine (cosine_16),
        .sine   (sine_16)
    );

    fft_cmul u_cmul_16 (
        .clk    (gated_clk),
        .in_re  (stage_4_re),
        .in_im  (stage_4_im),
        .cosine (cosine_16),
        .sine   (sine_16),
        .out_re (rotated_16_re),
        .out_im (rotated_16_im)
    );

    // STAGE 3, L = 4
    wire [21:0] feedback_2_re;
    wire [21:0] feedback_2_im;
    wire [21:0] stage_2_re;
    wire [21:0] stage_2_im;
    reg  [2*WORD-1:0] line_2;

    fft_stage u_stage_2 (
        .clk         (gated_clk),
        .second      (second_2),
        .rotate      (1'b0),
        .in_re       (rotated_16_re),
        .in_im       (rotated_16_im),
        .delayed_re  (line_2[2*WORD-1 -: 22]),
        .delayed_im  (line_2[2*WORD-23 -: 22]),
        .feedback_re (feedback_2_re),
        .feedback_im (feedback_2_im),
        .out_re      (stage_2_re),
        .out_im      (stage_2_im)
    );

    always @(posedge gated_clk) begin
        line_2 <= {line_2[WORD-1:0], feedback_2_re, feedback_2_im};
    end

    wire [21:0] feedback_1_re;
    wire [21:0] feedback_1_im;
    reg  [WORD-1:0] line_1;

    fft_stage u_stage_1 (
        .clk         (gated_clk),
        .second      (second_1),
        .rotate      (rotate_1),
        .in_re       (stage_2_re),
        .in_im       (stage_2_im),
        .delayed_re  (line_1[WORD-1 -: 22]),
        .delayed_im  (line_1[WORD-23 -: 22]),
        .feedback_re (feedback_1_re),
        .feedback_im (feedback_1_im),
        .out_re      (out_re),
        .out_im      (out_im)
    );

    always @(posedge gated_clk) begin
        line_1 <= {feedback_1_re, feedback_1_im};
    end

    // OUTPUT FRAMING
    // Sample n of a block presented at cycle t leaves as out_pos n at cycle
    // t + 74. A block's output therefore begins 10 cycles into the slot after
    // its own, which is when slot_previous holds it.
    wire [5:0] out_ahead = ahead - AT_OUTPUT;

    always @(posedge gated_clk) begin
        if (rst) begin
            out_valid <= 1'b0;
            out_first <= 1'b0;
            out_pos <= 6'd0;
        end else begin
            out_pos <= out_ahead;
            out_first <= (out_ahead == 6'd0) & slot_previous;
            if (out_ahead == 6'd0)
                out_valid <= slot_previous;
        end
    end

endmodule
