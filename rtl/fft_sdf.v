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
    localparam ROW = 38;            // product width of the L = 16 rotation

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

    // A BF2II pair in the second half of its block, which is taken times -j
    function rotated_pair;
        input [5:0] position;
        input [5:0] offset;
        input [2:0] select;         // second-half bit; the pair bit is one below
        reg   [5:0] difference;
        begin
            difference = position - offset;
            rotated_pair = difference[select] & difference[select - 3'd1];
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

    // Twiddle 4*n3*(h + 2q) of position h*8 + q*4 + n3, one-hot over
    // W[0], W[4], W[8], W[12], W[16], W[24], W[36] from bit 0 up
    function [6:0] twiddle_16;
        input [3:0] position;
        reg   [3:0] product;
        begin
            product = (position[2] ? {1'b0, position[1:0], 1'b0} : 4'd0)
                    + (position[3] ? {2'b00, position[1:0]} : 4'd0);
            case (product)
                4'd1:    twiddle_16 = 7'b0000010;
                4'd2:    twiddle_16 = 7'b0000100;
                4'd3:    twiddle_16 = 7'b0001000;
                4'd4:    twiddle_16 = 7'b0010000;
                4'd6:    twiddle_16 = 7'b0100000;
                4'd9:    twiddle_16 = 7'b1000000;
                default: twiddle_16 = 7'b0000001;
            endcase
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
    // sample. A swap belongs to the stage before the one that uses it, so it
    // looks one cycle further ahead. Both twiddles are two cycles ahead,
    // because each is registered once more on its way to the products.
    localparam [5:0] AT_STAGE_16 = 33;
    localparam [5:0] AT_TWIDDLE_64 = 49;
    localparam [5:0] AT_STAGE_8 = 52;
    localparam [5:0] AT_STAGE_4 = 61;
    localparam [5:0] AT_TWIDDLE_16 = 1;     // 65
    localparam [5:0] AT_STAGE_2 = 4;        // 68
    localparam [5:0] AT_STAGE_1 = 7;        // 71
    localparam [5:0] AT_OUTPUT = 9;         // 73

    reg       second_32;
    reg       swap_32;
    reg       second_16;
    reg       rotate_16;
    reg       swap_16;
    reg       second_8;
    reg       swap_8;
    reg       second_4;
    reg       rotate_4;
    reg       swap_4;
    reg       second_2;
    reg       swap_2;
    reg       second_1;
    reg       rotate_1;
    reg [5:0] twiddle_index_64;
    reg [6:0] twiddle_kind_16;

    // An odd quadrant at L = 64, and W[12] and W[16] at L = 16, leave the
    // stage before the multiplier with re and im exchanged.
    wire [5:0] twiddle_next_64 = twiddle_64(ahead - AT_TWIDDLE_64);
    wire [6:0] twiddle_next_16 = twiddle_16(ahead[3:0] - AT_TWIDDLE_16[3:0]);

    always @(posedge gated_clk) begin
        if (rst) begin
            second_32 <= 1'b0;
            swap_32 <= 1'b0;
            second_16 <= 1'b0;
            rotate_16 <= 1'b0;
            swap_16 <= 1'b0;
            second_8 <= 1'b0;
            swap_8 <= 1'b0;
            second_4 <= 1'b0;
            rotate_4 <= 1'b0;
            swap_4 <= 1'b0;
            second_2 <= 1'b0;
            swap_2 <= 1'b0;
            second_1 <= 1'b0;
            rotate_1 <= 1'b0;
            twiddle_index_64 <= 6'd0;
            twiddle_kind_16 <= 7'b0000001;
        end else begin
            second_32 <= ahead[5];
            swap_32 <= rotated_pair(ahead, AT_STAGE_16 - 6'd1, 3'd5);
            second_16 <= offset_bit(ahead, AT_STAGE_16, 3'd4);
            rotate_16 <= rotated_pair(ahead, AT_STAGE_16, 3'd5);
            swap_16 <= twiddle_next_64[4];
            twiddle_index_64 <= twiddle_next_64;
            second_8 <= offset_bit(ahead, AT_STAGE_8, 3'd3);
            swap_8 <= rotated_pair(ahead, AT_STAGE_4 - 6'd1, 3'd3);
            second_4 <= offset_bit(ahead, AT_STAGE_4, 3'd2);
            rotate_4 <= rotated_pair(ahead, AT_STAGE_4, 3'd3);
            swap_4 <= twiddle_next_16[3] | twiddle_next_16[4];
            twiddle_kind_16 <= twiddle_next_16;
            second_2 <= offset_bit(ahead, AT_STAGE_2, 3'd1);
            swap_2 <= rotated_pair(ahead, AT_STAGE_1 - 6'd1, 3'd1);
            second_1 <= offset_bit(ahead, AT_STAGE_1, 3'd0);
            rotate_1 <= rotated_pair(ahead, AT_STAGE_1, 3'd1);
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

    // DELAY LINES
    // Every tap after the first holds the complement of the tap before it,
    // so a line of even length ends on complemented words. The kit's flops
    // have only an inverted output, and a chain written this way maps with no
    // inverter at either end or between taps.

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
        .swap        (swap_32),
        .in_re       (sample_re),
        .in_im       (sample_im),
        .delayed_re  (~line_32[32*WORD-1 -: 22]),
        .delayed_im  (~line_32[32*WORD-23 -: 22]),
        .feedback_re (feedback_32_re),
        .feedback_im (feedback_32_im),
        .out_re      (stage_32_re),
        .out_im      (stage_32_im)
    );

    always @(posedge gated_clk) begin
        line_32 <= {~line_32[31*WORD-1:0], feedback_32_re, feedback_32_im};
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
        .swap        (swap_16),
        .in_re       (stage_32_re),
        .in_im       (stage_32_im),
        .delayed_re  (~line_16[16*WORD-1 -: 22]),
        .delayed_im  (~line_16[16*WORD-23 -: 22]),
        .feedback_re (feedback_16_re),
        .feedback_im (feedback_16_im),
        .out_re      (stage_16_re),
        .out_im      (stage_16_im)
    );

    always @(posedge gated_clk) begin
        line_16 <= {~line_16[15*WORD-1:0], feedback_16_re, feedback_16_im};
    end

    wire [14:0] cosine_64;
    wire [14:0] sine_64;
    wire [21:0] rotated_64_re;
    wire [21:0] rotated_64_im;

    fft_twiddle u_twiddle_64 (
        .index  (twiddle_index_64[3:0]),
        .cosine (cosine_64),
        .sine   (sine_64)
    );

    fft_cmul u_cmul_64 (
        .clk      (gated_clk),
        .in_re    (stage_16_re),
        .in_im    (stage_16_im),
        .cosine   (cosine_64),
        .sine     (sine_64),
        .quadrant (twiddle_index_64[5:4]),
        .out_re   (rotated_64_re),
        .out_im   (rotated_64_im)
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
        .swap        (swap_8),
        .in_re       (rotated_64_re),
        .in_im       (rotated_64_im),
        .delayed_re  (~line_8[8*WORD-1 -: 22]),
        .delayed_im  (~line_8[8*WORD-23 -: 22]),
        .feedback_re (feedback_8_re),
        .feedback_im (feedback_8_im),
        .out_re      (stage_8_re),
        .out_im      (stage_8_im)
    );

    always @(posedge gated_clk) begin
        line_8 <= {~line_8[7*WORD-1:0], feedback_8_re, feedback_8_im};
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
        .swap        (swap_4),
        .in_re       (stage_8_re),
        .in_im       (stage_8_im),
        .delayed_re  (~line_4[4*WORD-1 -: 22]),
        .delayed_im  (~line_4[4*WORD-23 -: 22]),
        .feedback_re (feedback_4_re),
        .feedback_im (feedback_4_im),
        .out_re      (stage_4_re),
        .out_im      (stage_4_im)
    );

    always @(posedge gated_clk) begin
        line_4 <= {~line_4[3*WORD-1:0], feedback_4_re, feedback_4_im};
    end

    // TWIDDLE, L = 16
    // Only seven twiddles occur here, so each part is a sum of shifted copies
    // of two operands instead of a multiplier (x = re and y = im for the real
    // part, x = im and y = re for the imaginary part). W[12] and W[16] arrive
    // from stage 4 with re and im exchanged, W[36] is -W[4] and W[24] is
    // -j*W[8], which leaves three coefficient sets and a sign per operand:
    //   W[0]  x 2^14
    //   W[4]  x 15137 = 2^14 - 2^11 + 2^9 + 2^8 + 2^5 + 1
    //         y  6270 = 2^12 + 2^11 + 2^7 - 2
    //   W[8]  x 11585 = 2^14 - 2^12 - 2^10 + 2^8 + 2^6 + 1
    //         y 11585 = 2^13 + 2^11 + 2^10 + 2^8 + 2^6 + 1
    // The sets share twelve rows, and a row moves by one bit at most between
    // them. A negative operand enters as its complement, and the coefficient
    // that this leaves out is added in the constant row.

    // Rows from bit 0: x<<14, x<<8, x, x<<11|12, x<<5|6, x<<9|10, y<<12|13,
    // y<<11, y<<7|8, y<<1|0, y<<10, y<<6
    localparam [47:0] SLOT_BASE   = {4'd6, 4'd10, 4'd0, 4'd7, 4'd11, 4'd12,
                                     4'd9, 4'd5, 4'd11, 4'd0, 4'd8, 4'd14};
    localparam [23:0] SLOT_SOURCE = {2'd3, 2'd3, 2'd2, 2'd2, 2'd2, 2'd2,
                                     2'd1, 2'd1, 2'd1, 2'd1, 2'd1, 2'd0};  // x, x or y past W[0], y in W[8]
    localparam [11:0] SLOT_PAIR   = 12'b0011_0111_1000;  // t or 2t, 23-bit field
    localparam [11:0] SLOT_MINUS  = 12'b0000_0000_1000;  // negative in both sets
    localparam [11:0] SLOT_FLIP_8 = 12'b0000_0010_0000;  // negative in W[8]
    localparam [11:0] SLOT_FLIP_4 = 12'b0010_0000_0000;  // negative in W[4]
    localparam [11:0] SLOT_MOVE_8 = 12'b0001_0111_1000;  // one more shift in W[8]
    localparam [11:0] SLOT_MOVE_4 = 12'b0010_0000_0000;  // one more shift in W[4]

    localparam [15:0] COSINE_0 = 16'd16384;
    localparam [15:0] COSINE_4 = 16'd15137;
    localparam [15:0] SINE_4   = 16'd6270;
    localparam [15:0] COSINE_8 = 16'd11585;

    // {negate x, negate y, W[4] set, W[8] set} for a one-hot twiddle, where
    // W[0] is all zero
    function [3:0] twiddle_controls;
        input       imaginary;
        input [6:1] kind;
        begin
            twiddle_controls[3] = imaginary ? (kind[3] | kind[4] | kind[5] | kind[6]) : (kind[5] | kind[6]);
            twiddle_controls[2] = imaginary ? (kind[1] | kind[2] | kind[5]) : kind[6];
            twiddle_controls[1] = kind[1] | kind[3] | kind[6];
            twiddle_controls[0] = kind[2] | kind[5];
        end
    endfunction

    // Rows in inverted-sign form. A negative row is the complement, and its
    // +1 goes to the constant row with the sign corrections.
    function [12*ROW-1:0] slot_rows;
        input [21:0] x;
        input [21:0] y;
        input [3:0]  controls;
        reg   [21:0] x_signed;
        reg   [21:0] y_signed;
        reg   [87:0] sources;
        reg   [21:0] value;
        reg   [22:0] field;
        reg          set_4;
        reg          set_8;
        reg          minus;
        reg          move;
        integer      i;
        begin
            set_4 = controls[1];
            set_8 = controls[0];
            x_signed = x ^ {22{controls[3]}};
            y_signed = y ^ {22{controls[2]}};
            sources = {y_signed & {22{set_8}},
                       y_signed & {22{set_4 | set_8}},
                       x_signed & {22{set_4 | set_8}},
                       x_signed};
            for (i = 0; i < 12; i = i + 1) begin
                minus = SLOT_MINUS[i] ^ (SLOT_FLIP_8[i] & set_8) ^ (SLOT_FLIP_4[i] & set_4);
                move = (SLOT_MOVE_8[i] & set_8) | (SLOT_MOVE_4[i] & set_4);
                value = sources[22*SLOT_SOURCE[2*i +: 2] +: 22];
                if (minus)
                    value = ~value;
                if (SLOT_PAIR[i]) begin
                    field = move ? {value, 1'b0} : {value[21], value};
                    field[22] = ~field[22];
                end else begin
                    field = {1'b0, ~value[21], value[20:0]};
                end
                slot_rows[ROW*i +: ROW] = {{(ROW-23){1'b0}}, field} << SLOT_BASE[4*i +: 4];
            end
        end
    endfunction

    // Sign corrections, +1s of negative rows, the coefficient left out by
    // each complemented operand, and the 2^13 of the Q14 rounding
    function [ROW-1:0] slot_constant;
        input [3:0] controls;
        reg   [5:0] top;
        reg   [3:0] shift;
        reg         set_4;
        reg         set_8;
        integer     i;
        begin
            set_4 = controls[1];
            set_8 = controls[0];
            slot_constant = {{(ROW-14){1'b0}}, 14'd8192};
            for (i = 0; i < 12; i = i + 1) begin
                top = {2'b00, SLOT_BASE[4*i +: 4]} + (SLOT_PAIR[i] ? 6'd22 : 6'd21);
                slot_constant = slot_constant - ({{(ROW-1){1'b0}}, 1'b1} << top);
                shift = SLOT_BASE[4*i +: 4] + {3'd0, (SLOT_MOVE_8[i] & set_8) | (SLOT_MOVE_4[i] & set_4)};
                if (SLOT_MINUS[i] ^ (SLOT_FLIP_8[i] & set_8) ^ (SLOT_FLIP_4[i] & set_4))
                    slot_constant = slot_constant + ({{(ROW-1){1'b0}}, 1'b1} << shift);
            end
            if (controls[3])
                slot_constant = slot_constant + {{(ROW-16){1'b0}}, set_8 ? COSINE_8 : set_4 ? COSINE_4 : COSINE_0};
            if (controls[2] & (set_4 | set_8))
                slot_constant = slot_constant + {{(ROW-16){1'b0}}, set_8 ? COSINE_8 : SINE_4};
        end
    endfunction

    // Constant row of the one-hot twiddle, folded per twiddle at elaboration
    function [ROW-1:0] kind_constant;
        input       imaginary;
        input [6:0] kind;
        integer     k;
        begin
            kind_constant = kind[0] ? slot_constant(4'd0) : {ROW{1'b0}};
            for (k = 1; k < 7; k = k + 1)
                if (kind[k])
                    kind_constant = kind_constant | slot_constant(twiddle_controls(imaginary, 6'd1 << (k - 1)));
        end
    endfunction

    // 3:2 compressor on whole rows, {carry, sum}
    function [2*ROW-1:0] compress;
        input [ROW-1:0] a;
        input [ROW-1:0] b;
        input [ROW-1:0] c;
        reg   [ROW-2:0] carry;
        begin
            carry = (a[ROW-2:0] & b[ROW-2:0]) | (a[ROW-2:0] & c[ROW-2:0]) | (b[ROW-2:0] & c[ROW-2:0]);
            compress = {carry, 1'b0, a ^ b ^ c};
        end
    endfunction

    // Thirteen rows down to two in five levels
    function [2*ROW-1:0] reduce;
        input [13*ROW-1:0] rows;
        reg   [9*ROW-1:0]  level_1;
        reg   [6*ROW-1:0]  level_2;
        reg   [4*ROW-1:0]  level_3;
        reg   [3*ROW-1:0]  level_4;
        integer            g;
        begin
            for (g = 0; g < 4; g = g + 1)
                level_1[2*ROW*g +: 2*ROW] = compress(rows[3*ROW*g +: ROW], rows[3*ROW*g+ROW +: ROW], rows[3*ROW*g+2*ROW +: ROW]);
            level_1[8*ROW +: ROW] = rows[12*ROW +: ROW];
            for (g = 0; g < 3; g = g + 1)
                level_2[2*ROW*g +: 2*ROW] = compress(level_1[3*ROW*g +: ROW], level_1[3*ROW*g+ROW +: ROW], level_1[3*ROW*g+2*ROW +: ROW]);
            for (g = 0; g < 2; g = g + 1)
                level_3[2*ROW*g +: 2*ROW] = compress(level_2[3*ROW*g +: ROW], level_2[3*ROW*g+ROW +: ROW], level_2[3*ROW*g+2*ROW +: ROW]);
            level_4[0 +: 2*ROW] = compress(level_3[0 +: ROW], level_3[ROW +: ROW], level_3[2*ROW +: ROW]);
            level_4[2*ROW +: ROW] = level_3[3*ROW +: ROW];
            reduce = compress(level_4[0 +: ROW], level_4[ROW +: ROW], level_4[2*ROW +: ROW]);
        end
    endfunction

    // Round half to even of v/2^14, then limit to 22 bits. A tie shows as
    // zero low bits after the 2^13, where the LSB is cleared.
    function [21:0] round_saturate;
        input [ROW-1:0] value;
        reg   [23:0]    quotient;
        begin
            quotient = {value[ROW-1:15], value[14] & (value[13:0] != 14'd0)};
            if (quotient[23:21] == 3'b000 || quotient[23:21] == 3'b111)
                round_saturate = quotient[21:0];
            else
                round_saturate = {quotient[23], {21{~quotient[23]}}};
        end
    endfunction

    // Row controls and constants, one cycle ahead of the sample
    reg [3:0]     controls_16_re;
    reg [3:0]     controls_16_im;
    reg [ROW-1:0] constant_16_re;
    reg [ROW-1:0] constant_16_im;

    always @(posedge gated_clk) begin
        if (rst) begin
            controls_16_re <= 4'd0;
            controls_16_im <= 4'd0;
            constant_16_re <= kind_constant(1'b0, 7'b0000001);
            constant_16_im <= kind_constant(1'b1, 7'b0000001);
        end else begin
            controls_16_re <= twiddle_controls(1'b0, twiddle_kind_16[6:1]);
            controls_16_im <= twiddle_controls(1'b1, twiddle_kind_16[6:1]);
            constant_16_re <= kind_constant(1'b0, twiddle_kind_16);
            constant_16_im <= kind_constant(1'b1, twiddle_kind_16);
        end
    end

    // Rows to carry-save form
    reg [2*ROW-1:0] partial_16_re;
    reg [2*ROW-1:0] partial_16_im;

    always @(posedge gated_clk) begin
        partial_16_re <= reduce({constant_16_re, slot_rows(stage_4_re, stage_4_im, controls_16_re)});
        partial_16_im <= reduce({constant_16_im, slot_rows(stage_4_im, stage_4_re, controls_16_im)});
    end

    // Sum, round, saturate
    wire [ROW-1:0] sum_16_re = partial_16_re[2*ROW-1:ROW] + partial_16_re[ROW-1:0];
    wire [ROW-1:0] sum_16_im = partial_16_im[2*ROW-1:ROW] + partial_16_im[ROW-1:0];
    reg  [21:0]    rotated_16_re;
    reg  [21:0]    rotated_16_im;

    always @(posedge gated_clk) begin
        rotated_16_re <= round_saturate(sum_16_re);
        rotated_16_im <= round_saturate(sum_16_im);
    end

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
        .swap        (swap_2),
        .in_re       (rotated_16_re),
        .in_im       (rotated_16_im),
        .delayed_re  (~line_2[2*WORD-1 -: 22]),
        .delayed_im  (~line_2[2*WORD-23 -: 22]),
        .feedback_re (feedback_2_re),
        .feedback_im (feedback_2_im),
        .out_re      (stage_2_re),
        .out_im      (stage_2_im)
    );

    always @(posedge gated_clk) begin
        line_2 <= {~line_2[WORD-1:0], feedback_2_re, feedback_2_im};
    end

    wire [21:0] feedback_1_re;
    wire [21:0] feedback_1_im;
    reg  [WORD-1:0] line_1;

    fft_stage u_stage_1 (
        .clk         (gated_clk),
        .second      (second_1),
        .rotate      (rotate_1),
        .swap        (1'b0),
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
