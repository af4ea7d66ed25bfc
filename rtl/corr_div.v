// Normalized correlation: intensity over mask correlation, scaled by the block exponent difference.
module corr_div (
    input  wire        clk,
    input  wire        rst,
    input  wire        scan_en,
    input  wire        in_valid,
    input  wire [5:0]  in_pos,
    input  wire [21:0] in_ci,
    input  wire [21:0] in_cm,
    input  wire [5:0]  exp_i,
    input  wire [5:0]  exp_m,
    input  wire [4:0]  scale,
    input  wire [63:0] mask_map,
    output wire        q_valid,
    output wire [5:0]  q_pos,
    output wire [23:0] q,
    output wire        clamp
);

    localparam STAGES = 12;  // two quotient bits each

    // CLOCK GATES

    wire gated_clk;
    wire block_clk;
    wire pipe_busy;
    wire block_start = in_valid & (in_pos == 6'd0);

    clock_gate u_gate (
        .clk         (clk),
        .enable      (rst | in_valid | pipe_busy),
        .test_enable (scan_en),
        .gated_clk   (gated_clk)
    );

    // The block values load on a gated clock of their own instead of an
    // enable mux. in_valid comes late from the FFT output routing, and this
    // way it reaches one clock gate rather than 72 flop inputs.
    clock_gate u_block_gate (
        .clk         (clk),
        .enable      (rst | block_start),
        .test_enable (scan_en),
        .gated_clk   (block_clk)
    );

    // INPUT AND BLOCK CAPTURE

    reg               a_valid;
    reg        [5:0]  a_pos;
    reg        [21:0] a_ci;
    reg        [21:0] a_cm;
    reg signed [7:0]  block_shift;  // 16 + EI - EM + scale, -41 to 104
    reg        [63:0] block_map;

    wire signed [7:0] shift_next = 8'sd16 + {{2{exp_i[5]}}, exp_i} - {{2{exp_m[5]}}, exp_m} + {3'd0, scale};

    always @(posedge gated_clk) begin
        if (rst)
            a_valid <= 1'b0;
        else
            a_valid <= in_valid;
    end

    always @(posedge gated_clk) begin
        a_pos <= in_pos;
        a_ci  <= in_ci;
        a_cm  <= in_cm;
    end

    always @(posedge block_clk) begin
        block_shift <= shift_next;
        block_map   <= mask_map;
    end

    // OVERLAP, MAGNITUDE, DIVISOR CHECK

    // The map is rotated right by the lag, one level per lag bit, and the
    // common bins are ORed in groups of four here and in full next stage.
    wire [5:0]   lag = {a_pos[0], a_pos[1], a_pos[2], a_pos[3], a_pos[4], a_pos[5]};
    wire [447:0] rotate_level;

    assign rotate_level[63:0] = block_map;

    genvar level;
    generate
        for (level = 0; level < 6; level = level + 1) begin : g_rotate
            wire [63:0] level_in = rotate_level[64*level +: 64];

            assign rotate_level[64*(level+1) +: 64] = lag[level]
                ? {level_in[(1 << level) - 1:0], level_in[63:(1 << level)]}
                : level_in;
        end
    endgenerate

    wire [63:0] map_common = block_map & rotate_level[447:384];
    wire [15:0] common_group;

    genvar group;
    generate
        for (group = 0; group < 16; group = group + 1) begin : g_common
            assign common_group[group] = |map_common[4*group +: 4];
        end
    endgenerate

    wire [21:0] ci_mag = a_ci[21] ? (~a_ci + 22'd1) : a_ci;

    reg               b_valid;
    reg        [5:0]  b_pos;
    reg               b_neg;
    reg        [21:0] b_mag;
    reg        [20:0] b_cm;
    reg               b_cm_positive;
    reg        [15:0] b_common;
    reg signed [7:0]  b_shift;

    always @(posedge gated_clk) begin
        if (rst)
            b_valid <= 1'b0;
        else
            b_valid <= a_valid;
    end

    always @(posedge gated_clk) begin
        b_pos         <= a_pos;
        b_neg         <= a_ci[21];
        b_mag         <= ci_mag;
        b_cm          <= a_cm[20:0];
        b_cm_positive <= ~a_cm[21] & (|a_cm[20:0]);
        b_common      <= common_group;
        b_shift       <= block_shift;
    end

    // DIVIDEND ALIGNMENT

    // The dividend is |CI| * 2^s split at bit 24. hi takes the bits above
    // the quotient range and lo the 24 bits brought down by the divider.
    // big marks a dividend of 2^45 or more, which always clamps. Below
    // s = -22 the 7-bit amount wraps to 109 or more and shifts every bit
    // out, which is the right result.
    reg [4:0] mag_length;
    integer   bit_index;

    always @(*) begin
        mag_length = 5'd0;
        for (bit_index = 0; bit_index < 22; bit_index = bit_index + 1)
            if (b_mag[bit_index])
                mag_length = bit_index[4:0] + 5'd1;
    end

    wire        [7:0] amount = b_shift + 8'sd22;
    wire signed [8:0] top_bit = $signed({4'd0, mag_length}) + {b_shift[7], b_shift};
    wire              big = (mag_length != 5'd0) && (top_bit >= 9'sd46);
    wire [66:0]       aligned = {45'd0, b_mag} << amount[6:0];
    wire [22:0]       unused_fraction = {amount[7], aligned[21:0]};

    reg         c_valid;
    reg  [5:0]  c_pos;
    reg         c_neg;
    reg         c_zero;
    reg         c_big;
    reg  [20:0] c_hi;
    reg  [23:0] c_lo;
    reg  [20:0] c_cm;
    reg  [21:0] c_triple;    // 3D modulo 2^22, enough for a 22-bit difference

    always @(posedge gated_clk) begin
        if (rst)
            c_valid <= 1'b0;
        else
            c_valid <= b_valid;
    end

    always @(posedge gated_clk) begin
        c_pos    <= b_pos;
        c_neg    <= b_neg;
        c_zero   <= ~(b_cm_positive & (|b_common));
        c_big    <= big;
        c_hi     <= aligned[66:46];
        c_lo     <= aligned[45:22];
        c_cm     <= b_cm;
        c_triple <= {b_cm, 1'b0} + {1'b0, b_cm};
    end

    // DIVIDER STAGES

    // Restoring division, two steps a stage. The remainder R stays below
    // the divisor D, so every trial value lies within one divisor of it and
    // a 22-bit difference gives the sign. The second step is not chained on
    // the first: 4R + b - D and 4R + b - 3D are formed beside 2R + b1 - D,
    // and the first bit picks one of them. partial holds the dividend bits
    // still to come in its top and the quotient bits found so far in its
    // bottom.
    wire [STAGES:0]         d_valid;
    wire [6*STAGES+5:0]     d_pos;
    wire [STAGES:0]         d_neg;
    wire [STAGES:0]         d_zero;
    wire [STAGES:0]         d_over;
    wire [21*STAGES-1:0]    d_remainder;
    wire [24*STAGES+23:0]   d_partial;
    wire [21*STAGES-1:0]    d_divisor;
    wire [22*STAGES-1:0]    d_triple;

    assign d_valid[0]          = c_valid;
    assign d_pos[5:0]          = c_pos;
    assign d_neg[0]            = c_neg;
    assign d_zero[0]           = c_zero;
    assign d_over[0]           = c_big;
    assign d_remainder[20:0]   = c_hi;
    assign d_partial[23:0]     = c_lo;
    assign d_divisor[20:0]     = c_cm;
    assign d_triple[21:0]      = c_triple;

    genvar stage;
    generate
        for (stage = 1; stage <= STAGES; stage = stage + 1) begin : g_stage
            wire [20:0] remainder_in = d_remainder[21*(stage-1) +: 21];
            wire [23:0] partial_in   = d_partial[24*(stage-1) +: 24];
            wire [20:0] divisor_in   = d_divisor[21*(stage-1) +: 21];
            wire [21:0] triple_in    = d_triple[22*(stage-1) +: 22];

            wire [21:0] trial_1 = {remainder_in, partial_in[23]};
            wire [21:0] trial_2 = {remainder_in[19:0], partial_in[23:22]};
            wire [21:0] diff_1  = trial_1 - {1'b0, divisor_in};
            wire [21:0] diff_2  = trial_2 - {1'b0, divisor_in};
            wire [21:0] diff_3  = trial_2 - triple_in;

            wire        bit_1 = ~diff_1[21];
            wire        bit_2 = bit_1 ? ~diff_3[21] : ~diff_2[21];

            // diff_1[20] is zero whenever keep_1 reaches the remainder
            wire        unused_diff = diff_1[20];
            wire [20:0] keep_1      = diff_3[21] ? {diff_1[19:0], partial_in[22]} : diff_3[20:0];
            wire [20:0] keep_0      = diff_2[21] ? trial_2[20:0] : diff_2[20:0];
            wire [20:0] remainder_2 = bit_1 ? keep_1 : keep_0;
            wire [23:0] partial_2   = {partial_in[21:0], bit_1, bit_2};

            wire over;

            // Quotient of 2^24 or more, checked beside the first step
            if (stage == 1) begin : g_over
                assign over = d_over[0] | (remainder_in >= divisor_in);
            end else begin : g_pass
                assign over = d_over[stage-1];
            end

            reg        valid_q;
            reg [5:0]  pos_q;
            reg        neg_q;
            reg        zero_q;
            reg        over_q;
            reg [23:0] partial_q;

            always @(posedge gated_clk) begin
                if (rst)
                    valid_q <= 1'b0;
                else
                    valid_q <= d_valid[stage-1];
            end

            always @(posedge gated_clk) begin
                pos_q       <= d_pos[6*(stage-1) +: 6];
                neg_q       <= d_neg[stage-1];
                zero_q      <= d_zero[stage-1];
                over_q      <= over;
                partial_q   <= partial_2;
            end

            // The last stage needs neither remainder nor divisor
            if (stage < STAGES) begin : g_carry
                reg [20:0] remainder_q;
                reg [20:0] divisor_q;
                reg [21:0] triple_q;

                always @(posedge gated_clk) begin
                    remainder_q <= remainder_2;
                    divisor_q   <= divisor_in;
                    triple_q    <= triple_in;
                end

                assign d_remainder[21*stage +: 21] = remainder_q;
                assign d_divisor[21*stage +: 21]   = divisor_q;
                assign d_triple[22*stage +: 22]    = triple_q;
            end else begin : g_last
                wire [20:0] unused_remainder = remainder_2;
            end

            assign d_valid[stage]               = valid_q;
            assign d_pos[6*stage +: 6]          = pos_q;
            assign d_neg[stage]                 = neg_q;
            assign d_zero[stage]                = zero_q;
            assign d_over[stage]                = over_q;
            assign d_partial[24*stage +: 24]    = partial_q;
        end
    endgenerate

    // SIGN AND CLAMP

    wire [23:0] quotient  = d_partial[24*STAGES +: 24];
    wire        neg       = d_neg[STAGES];
    wire        high_pos  = ~neg & (d_over[STAGES] | quotient[23]);
    wire        high_neg  = neg & (d_over[STAGES] | (quotient[23] & (|quotient[22:0])));
    wire        limited   = ~d_zero[STAGES] & (high_pos | high_neg);

    reg         out_valid;
    reg  [5:0]  out_pos;
    reg  [23:0] out_q;
    reg         out_clamp;

    always @(posedge gated_clk) begin
        if (rst) begin
            out_valid <= 1'b0;
            out_clamp <= 1'b0;
        end else begin
            out_valid <= d_valid[STAGES];
            out_clamp <= d_valid[STAGES] & limited;
        end
    end

    always @(posedge gated_clk) begin
        out_pos <= d_pos[6*STAGES +: 6];
        if (d_zero[STAGES])
            out_q <= 24'd0;
        else if (high_pos)
            out_q <= 24'h7fffff;
        else if (high_neg)
            out_q <= 24'h800000;
        else if (neg)
            out_q <= ~quotient + 24'd1;
        else
            out_q <= quotient;
    end

    // PIPELINE OCCUPANCY

    assign pipe_busy = a_valid | b_valid | (|d_valid) | out_valid;

    assign q_valid = out_valid;
    assign q_pos   = out_pos;
    assign q       = out_q;
    assign clamp   = out_clamp;

endmodule
