// Two-stage complex multiply by a twiddle with Q14 rounding and saturation.
module fft_cmul (
    input  wire        clk,
    input  wire [21:0] in_re,
    input  wire [21:0] in_im,
    input  wire [14:0] cosine,       // W[m mod 16], one cycle ahead of in_re and in_im
    input  wire [14:0] sine,         // W[m mod 16], one cycle ahead of in_re and in_im
    input  wire [1:0]  quadrant,     // m / 16, one cycle ahead of in_re and in_im
    output reg  [21:0] out_re,
    output reg  [21:0] out_im
);

    // Both products of an output share one radix-4 Booth tree that stops at
    // carry-save form, so the first stage holds no carry chain. Rows are kept
    // 24 bits wide by the usual inverted-sign form. Row i of each product
    // then owes -2^23 * 4^i, 21845 << 24 over all sixteen, and the constant
    // row carries that together with the 2^13 of the Q14 rounding.
    localparam [38:0] BIAS = 39'd8192 - (39'd21845 << 24);

    // Booth digits of bits {b[2i+1], b[2i], b[2i-1]}, {negative, double, single} each
    function [23:0] booth_digits;
        input [15:0] coefficient;
        reg   [16:0] extended;
        reg   [2:0]  bits;
        integer      i;
        begin
            extended = {coefficient, 1'b0};
            for (i = 0; i < 8; i = i + 1) begin
                bits = extended[2*i +: 3];
                booth_digits[3*i] = bits[1] ^ bits[0];
                booth_digits[3*i+1] = (bits[2] & ~bits[1] & ~bits[0]) | (~bits[2] & bits[1] & bits[0]);
                booth_digits[3*i+2] = bits[2];
            end
        end
    endfunction

    // Eight rows of z times the coefficient, or its negative when flip is set
    function [8*39-1:0] booth_rows;
        input [21:0] z;
        input [23:0] digits;
        input        flip;
        reg   [2:0]  digit;
        reg   [23:0] magnitude;
        reg   [23:0] value;
        reg   [38:0] row;
        integer      i;
        begin
            for (i = 0; i < 8; i = i + 1) begin
                digit = digits[3*i +: 3];
                if (digit[0])
                    magnitude = {{2{z[21]}}, z};
                else if (digit[1])
                    magnitude = {z[21], z, 1'b0};
                else
                    magnitude = 24'd0;
                value = (digit[2] ^ flip) ? ~magnitude : magnitude;
                row = {15'd0, ~value[23], value[22:0]};
                booth_rows[39*i +: 39] = row << (2 * i);
            end
        end
    endfunction

    // The +1 of every negated row, at bit 2i
    function [38:0] booth_negatives;
        input [23:0] digits;
        input        flip;
        integer      i;
        begin
            booth_negatives = 39'd0;
            for (i = 0; i < 8; i = i + 1)
                booth_negatives[2*i] = digits[3*i+2] ^ flip;
        end
    endfunction

    // 3:2 compressor on whole rows, {carry, sum}
    function [77:0] compress;
        input [38:0] a;
        input [38:0] b;
        input [38:0] c;
        reg   [37:0] carry;
        begin
            carry = (a[37:0] & b[37:0]) | (a[37:0] & c[37:0]) | (b[37:0] & c[37:0]);
            compress = {carry, 1'b0, a ^ b ^ c};
        end
    endfunction

    // Eighteen rows down to two in six levels
    function [77:0] reduce;
        input [18*39-1:0] rows;
        reg   [12*39-1:0] level_1;
        reg   [8*39-1:0]  level_2;
        reg   [6*39-1:0]  level_3;
        reg   [4*39-1:0]  level_4;
        reg   [3*39-1:0]  level_5;
        integer           g;
        begin
            for (g = 0; g < 6; g = g + 1)
                level_1[78*g +: 78] = compress(rows[117*g +: 39], rows[117*g+39 +: 39], rows[117*g+78 +: 39]);
            for (g = 0; g < 4; g = g + 1)
                level_2[78*g +: 78] = compress(level_1[117*g +: 39], level_1[117*g+39 +: 39], level_1[117*g+78 +: 39]);
            for (g = 0; g < 2; g = g + 1)
                level_3[78*g +: 78] = compress(level_2[117*g +: 39], level_2[117*g+39 +: 39], level_2[117*g+78 +: 39]);
            level_3[156 +: 78] = level_2[234 +: 78];
            for (g = 0; g < 2; g = g + 1)
                level_4[78*g +: 78] = compress(level_3[117*g +: 39], level_3[117*g+39 +: 39], level_3[117*g+78 +: 39]);
            level_5[0 +: 78] = compress(level_4[0 +: 39], level_4[39 +: 39], level_4[78 +: 39]);
            level_5[78 +: 39] = level_4[117 +: 39];
            reduce = compress(level_5[0 +: 39], level_5[39 +: 39], level_5[78 +: 39]);
        end
    endfunction

    // Round half to even of v/2^14, then limit to 22 bits. The 2^13 in the
    // bias rounds half up, and a tie shows as zero low bits after it, where
    // the LSB is cleared instead of running a second carry chain.
    function [21:0] round_saturate;
        input [38:0] value;
        reg   [24:0] quotient;
        begin
            quotient = {value[38:15], value[14] & (value[13:0] != 14'd0)};
            if (quotient[24:21] == 4'b0000 || quotient[24:21] == 4'b1111)
                round_saturate = quotient[21:0];
            else
                round_saturate = {quotient[24], {21{~quotient[24]}}};
        end
    endfunction

    // COEFFICIENT RECODING
    // The twiddle arrives a cycle early so that its recoding is off the
    // product path.
    reg [23:0] cosine_digits;
    reg [23:0] sine_digits;
    reg [3:0]  flips;

    always @(posedge clk) begin
        cosine_digits <= booth_digits({1'b0, cosine});
        sine_digits <= booth_digits({1'b0, sine});
        case (quadrant)
            2'd0: flips <= 4'b1000;
            2'd1: flips <= 4'b1110;
            2'd2: flips <= 4'b0111;
            default: flips <= 4'b0001;
        endcase
    end

    // PARTIAL PRODUCTS
    // W[m] = W[m mod 16] * (-j)^quadrant, and an odd quadrant arrives with re
    // and im exchanged, so each product only takes its own sign (flips from
    // bit 0: re_in*c and im_in*s of re, im_in*c and re_in*s of im).
    wire [18*39-1:0] re_rows = {BIAS | booth_negatives(cosine_digits, flips[0]),
                                booth_negatives(sine_digits, flips[1]),
                                booth_rows(in_im, sine_digits, flips[1]),
                                booth_rows(in_re, cosine_digits, flips[0])};
    wire [18*39-1:0] im_rows = {BIAS | booth_negatives(cosine_digits, flips[2]),
                                booth_negatives(sine_digits, flips[3]),
                                booth_rows(in_re, sine_digits, flips[3]),
                                booth_rows(in_im, cosine_digits, flips[2])};

    reg [77:0] re_partial;
    reg [77:0] im_partial;

    always @(posedge clk) begin
        re_partial <= reduce(re_rows);
        im_partial <= reduce(im_rows);
    end

    // SUM, ROUND, SATURATE
    wire [38:0] re_sum = re_partial[77:39] + re_partial[38:0];
    wire [38:0] im_sum = im_partial[77:39] + im_partial[38:0];

    always @(posedge clk) begin
        out_re <= round_saturate(re_sum);
        out_im <= round_saturate(im_sum);
    end

endmodule
