// Spectrum buffer, in-place separation into the two power spectra, and the second-pass feed.
module spec_sep (
    input  wire        clk,
    input  wire        rst,
    input  wire        scan_en,
    input  wire        wr_valid,
    input  wire [5:0]  wr_addr,
    input  wire [21:0] wr_re,
    input  wire [21:0] wr_im,
    input  wire        start,
    output reg         feed_valid,
    output reg         feed_first,
    output reg  [21:0] feed_re,
    output reg  [21:0] feed_im,
    output reg         power_valid,
    output reg  [5:0]  power_k,
    output reg  [31:0] power_value,
    output reg  [5:0]  exp_i,
    output reg  [5:0]  exp_m,
    output reg         done
);

    // Every step below is placed at a fixed count after start. Count n is
    // seen in the n-th cycle after the start pulse.
    localparam [7:0] SEP_READ_LAST   = 8'd62;  // separation reads from the launch to here
    localparam [7:0] SUM_FIRST       = 8'd2;
    localparam [7:0] SUM_LAST        = 8'd66;
    localparam [7:0] ENCODE_I_FIRST  = 8'd8;   // k = 0, intensity value leaves the encoder
    localparam [7:0] ENCODE_I_LAST   = 8'd72;  // k = 32
    localparam [7:0] FEED_READ_FIRST = 8'd73;
    localparam [7:0] FEED_READ_LAST  = 8'd136;
    localparam [7:0] FEED_OUT_FIRST  = 8'd76;  // output registers load k = 0
    localparam [7:0] FEED_OUT_LAST   = 8'd139;
    localparam [7:0] STEP_LAST       = 8'd140;

    localparam [5:0] EXP_ZERO = 6'b100000;  // -32, exponent of a zero value

    // CLOCK GATE

    wire gated_clk;
    reg  active;
    reg  wr_en_q;

    clock_gate u_gate (
        .clk         (clk),
        .enable      (rst | start | wr_valid | active | wr_en_q | done),
        .test_enable (scan_en),
        .gated_clk   (gated_clk)
    );

    // SEQUENCER

    reg [7:0] step;

    always @(posedge gated_clk) begin
        if (rst) begin
            active <= 1'b0;
            step   <= 8'd0;
        end else if (!active) begin
            active <= start;
            step   <= 8'd0;
        end else begin
            active <= (step != STEP_LAST);
            step   <= step + 8'd1;
        end
    end

    wire launch = start & ~active;

    // SPECTRUM BUFFER

    reg         rd_en_q;
    reg  [5:0]  rd_addr_q;
    wire [63:0] rd_data;
    reg  [5:0]  wr_addr_q;
    reg  [63:0] wr_data_q;

    sram_2p_64x64 u_spectrum (
        .clk     (clk),
        .scan_en (scan_en),
        .rd_en   (rd_en_q),
        .rd_addr (rd_addr_q),
        .rd_data (rd_data),
        .wr_en   (wr_en_q),
        .wr_addr (wr_addr_q),
        .wr_data (wr_data_q)
    );

    // READ ORDER

    // Separation reads 0, 1, 63, 2, 62, ... 31, 33, 32, the first at the
    // launch and the others at counts 0 to 62, so that each word reaches
    // the read register at the count where the bare macro output used to
    // arrive. The feed reads 0 to 63 once both block exponents are final.
    wire       sep_read   = launch || (active && (step <= SEP_READ_LAST));
    wire       feed_read  = active && (step >= FEED_READ_FIRST) && (step <= FEED_READ_LAST);
    wire [6:0] read_index = active ? (step[6:0] + 7'd1) : 7'd0;
    wire [5:0] half_index = read_index[6:1];
    wire [5:0] sep_addr   = read_index[0] ? (half_index + 6'd1) : (6'd0 - half_index);
    wire [5:0] feed_step  = step[5:0] - FEED_READ_FIRST[5:0];

    always @(posedge gated_clk) begin
        if (rst)
            rd_en_q <= 1'b0;
        else
            rd_en_q <= sep_read | feed_read;
    end

    always @(posedge gated_clk) begin
        rd_addr_q <= sep_read ? sep_addr : feed_step;
    end

    // PAIR SUMS

    // Word k is in the read register at odd counts 3 to 63 and is held,
    // word 64 - k at the next even count. Words 0 and 32 pair with
    // themselves, and 32 is taken one cycle late, still in the register.
    // The sums start from a register, not from the macro, because the read
    // data arrives too late for a 23-bit add.
    reg  signed [21:0] data_re;
    reg  signed [21:0] data_im;

    always @(posedge gated_clk) begin
        data_re <= rd_data[21:0];
        data_im <= rd_data[43:22];
    end

    reg  signed [21:0] hold_re;
    reg  signed [21:0] hold_im;

    // The pair controls are decoded one count ahead and registered, so that
    // the step counter does not drive the operand selects of the sums.
    reg hold_load;
    reg sum_load;
    reg self_pair;
    reg dc_term;

    always @(posedge gated_clk) begin
        hold_load <= active && !step[0] && (step >= 8'd2) && (step <= 8'd62);
        sum_load  <= active && step[0] && (step >= SUM_FIRST - 8'd1) && (step <= SUM_LAST - 8'd1);
        self_pair <= active && ((step == SUM_FIRST - 8'd1) || (step == SUM_LAST - 8'd1));
        dc_term   <= active && (step == SUM_FIRST - 8'd1);
    end

    always @(posedge gated_clk) begin
        if (hold_load) begin
            hold_re <= data_re;
            hold_im <= data_im;
        end
    end

    wire signed [21:0] first_re = self_pair ? data_re : hold_re;
    wire signed [21:0] first_im = self_pair ? data_im : hold_im;

    wire signed [22:0] sum_re  = {first_re[21], first_re} + {data_re[21], data_re};
    wire signed [22:0] diff_re = {first_re[21], first_re} - {data_re[21], data_re};
    wire signed [22:0] sum_im  = {first_im[21], first_im} + {data_im[21], data_im};
    wire signed [22:0] diff_im = {first_im[21], first_im} - {data_im[21], data_im};

    // One squarer pair takes (sr, di) in the cycle after the sums are
    // loaded and (si, dr) in the next. The mask pair waits one cycle in
    // spare_a/spare_b. With y = x ^ sign, x^2 = y^2 + (x < 0 ? 2y + 1 : 0),
    // so each operand is folded to y here and squared unsigned.
    reg signed [22:0] spare_a;
    reg signed [22:0] spare_b;

    wire signed [22:0] next_a = sum_load ? (dc_term ? 23'sd0 : sum_re) : spare_a;
    wire signed [22:0] next_b = sum_load ? (dc_term ? 23'sd0 : diff_im) : spare_b;

    reg         negative_a;
    reg         negative_b;
    reg  [21:0] folded_a;
    reg  [21:0] folded_b;

    always @(posedge gated_clk) begin
        spare_a    <= sum_im;
        spare_b    <= diff_re;
        negative_a <= next_a[22];
        negative_b <= next_b[22];
        folded_a   <= next_a[21:0] ^ {22{next_a[22]}};
        folded_b   <= next_b[21:0] ^ {22{next_b[22]}};
    end

    // SQUARERS

    // Row i of y^2 is y[i] * (4^i + (y >> (i+1)) * 2^(2i+2)), bits 2i to i+22.
    // Rows k and k+11 never share a bit for k >= 1, so they go into one word,
    // which leaves 12 words and the correction 2y + 1 of a negative operand.
    // The first stage reduces these 13 words to a sum and a carry word, and
    // the second adds the two.
    function automatic [44:0] square_row;
        input [21:0]  value;
        input integer row;
        begin
            if (value[row])
                square_row = (({23'd0, value >> (row + 1)} << 2) | 45'd1) << (2 * row);
            else
                square_row = 45'd0;
        end
    endfunction

    // 3:2 compressor, sum word in the lower half, carry word in the upper
    function automatic [89:0] compress;
        input [44:0] a;
        input [44:0] b;
        input [44:0] c;
        reg   [43:0] majority;
        begin
            majority = (a[43:0] & b[43:0]) | (a[43:0] & c[43:0]) | (b[43:0] & c[43:0]);
            compress = {majority, 1'b0, a ^ b ^ c};
        end
    endfunction

    wire [1:0]  negative_pair = {negative_b, negative_a};
    wire [43:0] folded_pair   = {folded_b, folded_a};
    wire [89:0] square_pair;

    genvar lane;
    genvar row;
    generate
        for (lane = 0; lane < 2; lane = lane + 1) begin : g_square
            wire [21:0]  folded = folded_pair[22*lane +: 22];
            wire [584:0] words;

            assign words[44:0] = square_row(folded, 0);
            assign words[89:45] = square_row(folded, 11);
            for (row = 1; row < 11; row = row + 1) begin : g_row
                assign words[45*(row+1) +: 45] = square_row(folded, row) | square_row(folded, row + 11);
            end
            assign words[584:540] = negative_pair[lane] ? {22'd0, folded, 1'b1} : 45'd0;

            // CARRY-SAVE TREE
            wire [89:0] level_1a = compress(words[44:0], words[89:45], words[134:90]);
            wire [89:0] level_1b = compress(words[179:135], words[224:180], words[269:225]);
            wire [89:0] level_1c = compress(words[314:270], words[359:315], words[404:360]);
            wire [89:0] level_1d = compress(words[449:405], words[494:450], words[539:495]);
            wire [89:0] level_2a = compress(level_1a[44:0], level_1a[89:45], level_1b[44:0]);
            wire [89:0] level_2b = compress(level_1b[89:45], level_1c[44:0], level_1c[89:45]);
            wire [89:0] level_2c = compress(level_1d[44:0], level_1d[89:45], words[584:540]);
            wire [89:0] level_3a = compress(level_2a[44:0], level_2a[89:45], level_2b[44:0]);
            wire [89:0] level_3b = compress(level_2b[89:45], level_2c[44:0], level_2c[89:45]);
            wire [89:0] level_4  = compress(level_3a[44:0], level_3a[89:45], level_3b[44:0]);
            wire [89:0] level_5  = compress(level_4[44:0], level_4[89:45], level_3b[89:45]);

            reg [44:0] partial_sum;
            reg [44:0] partial_carry;

            always @(posedge gated_clk) begin
                partial_sum   <= level_5[44:0];
                partial_carry <= level_5[89:45];
            end

            reg [44:0] square;

            always @(posedge gated_clk) begin
                square <= partial_sum + partial_carry;
            end

            assign square_pair[45*lane +: 45] = square;
        end
    endgenerate

    reg [45:0] power_sum;

    always @(posedge gated_clk) begin
        power_sum <= {1'b0, square_pair[44:0]} + {1'b0, square_pair[89:45]};
    end

    // FLOAT ENCODE

    reg [5:0] sum_length;
    integer   bit_index;

    always @(*) begin
        sum_length = 6'd0;
        for (bit_index = 0; bit_index < 46; bit_index = bit_index + 1)
            if (power_sum[bit_index])
                sum_length = bit_index[5:0] + 6'd1;
    end

    reg [45:0] norm_value;
    (* fsm_encoding = "none" *)
    reg [5:0]  norm_length;

    always @(posedge gated_clk) begin
        norm_value  <= power_sum;
        norm_length <= sum_length;
    end

    // mant = v >> (len - 21) or v << (21 - len), done as one right shift
    // of v * 2^20 by len - 1.
    wire [65:0] norm_shifted = {norm_value, 20'd0} >> (norm_length - 6'd1);
    wire [44:0] unused_norm  = norm_shifted[65:21];

    reg [20:0] enc_mant;
    reg [5:0]  enc_exp;

    always @(posedge gated_clk) begin
        if (norm_length == 6'd0) begin
            enc_mant <= 21'd0;
            enc_exp  <= EXP_ZERO;
        end else begin
            enc_mant <= norm_shifted[20:0];
            enc_exp  <= norm_length - 6'd21;
        end
    end

    // BLOCK EXPONENTS

    // The intensity value of pair k leaves the encoder at count 2k + 8 and
    // the mask value at 2k + 9.
    reg signed [5:0] block_exp_i;
    reg signed [5:0] block_exp_m;

    wire encode_window = active && (step >= ENCODE_I_FIRST) && (step <= ENCODE_I_LAST + 8'd1);
    wire encode_i      = encode_window && !step[0];
    wire encode_m      = encode_window && step[0];

    always @(posedge gated_clk) begin
        if (launch) begin
            block_exp_i <= EXP_ZERO;
            block_exp_m <= EXP_ZERO;
        end else begin
            if (encode_i && ($signed(enc_exp) > block_exp_i))
                block_exp_i <= enc_exp;
            if (encode_m && ($signed(enc_exp) > block_exp_m))
                block_exp_m <= enc_exp;
        end
    end

    // WRITE PORT

    // Word k is written at count 2k + 10 and its mirror 64 - k at 2k + 11.
    // Pass-1 words only arrive before start, so they never meet these.
    reg [20:0] held_mant_i;
    reg [5:0]  held_exp_i;

    always @(posedge gated_clk) begin
        held_mant_i <= enc_mant;
        held_exp_i  <= enc_exp;
    end

    wire [5:0] pair_index   = step[6:1];
    wire       write_pair   = encode_m;
    wire       write_mirror = active && !step[0] && (step >= 8'd12) && (step <= ENCODE_I_LAST);
    wire [5:0] pair_addr    = pair_index - 6'd4;
    wire [5:0] mirror_addr  = 6'd5 - pair_index;

    always @(posedge gated_clk) begin
        if (rst)
            wr_en_q <= 1'b0;
        else
            wr_en_q <= wr_valid | write_pair | write_mirror;
    end

    always @(posedge gated_clk) begin
        if (write_pair) begin
            wr_addr_q <= pair_addr;
            wr_data_q <= {8'd0, enc_exp, 1'b0, enc_mant, held_exp_i, 1'b0, held_mant_i};
        end else if (write_mirror) begin
            wr_addr_q <= mirror_addr;
        end else begin
            wr_addr_q <= wr_addr;
            wr_data_q <= {20'd0, wr_im, wr_re};
        end
    end

    // SECOND-PASS ALIGN

    wire [8:0]  unused_word = {rd_data[63:56], rd_data[49]};
    wire [20:0] word_mant_i = rd_data[20:0];
    wire [5:0]  word_exp_i  = rd_data[27:22];
    wire [20:0] word_mant_m = rd_data[48:28];
    wire [5:0]  word_exp_m  = rd_data[55:50];

    reg [20:0] align_mant_i;
    reg [20:0] align_mant_m;
    reg [6:0]  align_shift_i;
    reg [6:0]  align_shift_m;
    reg [5:0]  power_shift;

    always @(posedge gated_clk) begin
        align_mant_i  <= word_mant_i;
        align_mant_m  <= word_mant_m;
        align_shift_i <= {block_exp_i[5], block_exp_i} - {word_exp_i[5], word_exp_i};
        align_shift_m <= {block_exp_m[5], block_exp_m} - {word_exp_m[5], word_exp_m};
        power_shift   <= word_exp_i + 6'd20;
    end

    // FEED OUTPUT

    // pw = mant * 2^(exp - 16), a left shift by exp + 20 and a fixed right
    // shift by 36. A zero word has mant 0, so its wrapped shift is harmless.
    wire [65:0] power_wide = {45'd0, align_mant_i} << power_shift;
    wire [35:0] unused_power_fraction = power_wide[35:0];
    wire        feed_out   = active && (step >= FEED_OUT_FIRST) && (step <= FEED_OUT_LAST);
    wire [5:0]  feed_index = step[5:0] - FEED_OUT_FIRST[5:0];

    // A 21-bit mantissa shifted by 21 to 31 is already zero, so only
    // shifts of 32 and more need forcing to zero.
    always @(posedge gated_clk) begin
        if (align_shift_i[6:5] != 2'd0)
            feed_re <= 22'd0;
        else
            feed_re <= {1'b0, align_mant_i >> align_shift_i[4:0]};
        if (align_shift_m[6:5] != 2'd0)
            feed_im <= 22'd0;
        else
            feed_im <= {1'b0, align_mant_m >> align_shift_m[4:0]};
        power_value <= {2'd0, power_wide[65:36]};
        power_k     <= feed_index;
    end

    always @(posedge gated_clk) begin
        if (rst) begin
            feed_valid  <= 1'b0;
            feed_first  <= 1'b0;
            power_valid <= 1'b0;
            done        <= 1'b0;
            exp_i       <= EXP_ZERO;
            exp_m       <= EXP_ZERO;
        end else begin
            feed_valid  <= feed_out;
            feed_first  <= active && (step == FEED_OUT_FIRST);
            power_valid <= feed_out;
            done        <= active && (step == STEP_LAST);
            if (active && (step == FEED_OUT_FIRST)) begin
                exp_i <= block_exp_i;
                exp_m <= block_exp_m;
            end
        end
    end

endmodule
