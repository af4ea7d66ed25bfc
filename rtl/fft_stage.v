// Halving radix-2 butterfly of one delay-feedback stage of the FFT.
module fft_stage (
    input  wire        clk,
    input  wire        second,       // pair the new sample with the delayed one
    input  wire        rotate,       // paired sample arrives swapped and is taken times -j
    input  wire        swap,         // output leaves with re and im exchanged
    input  wire [21:0] in_re,
    input  wire [21:0] in_im,
    input  wire [21:0] delayed_re,
    input  wire [21:0] delayed_im,
    output wire [21:0] feedback_re,
    output wire [21:0] feedback_im,
    output reg  [21:0] out_re,
    output reg  [21:0] out_im
);

    // Round half to even of (a + b)/2 and (a - b)/2 on the halved operands.
    // Whether the exact half is a tie, and the parity it rounds against, both
    // follow from the two low bits of a and b, so the rounding enters as a
    // carry in rather than as an increment after the adder.
    function [21:0] half_sum;
        input [21:0] a;
        input [21:0] b;
        reg          carry;
        begin
            carry = (a[0] & b[0]) | ((a[0] ^ b[0]) & (a[1] ^ b[1]));
            half_sum = {a[21], a[21:1]} + {b[21], b[21:1]} + {21'd0, carry};
        end
    endfunction

    // The difference can need a carry of two, so the adjustment is a small
    // third operand. Its one result outside 22 bits, +2^21 from
    // (2^21 - 1) - (-2^21), wraps to -2^21 and is inverted to 2^21 - 1 by a
    // flag decoded from the operands alone, which keeps the limit off the
    // carry chain.
    function [21:0] half_difference;
        input [21:0] a;
        input [21:0] b;
        reg   [1:0]  adjust;
        reg          overflow;
        begin
            adjust[1] = a[0] & ~b[0] & (a[1] ^ b[1]);
            adjust[0] = ~((a[0] ^ b[0]) & (a[1] ^ b[1]));
            overflow = (a == 22'h1fffff) & (b == 22'h200000);
            half_difference = ({a[21], a[21:1]} + {~b[21], ~b[21:1]} + {20'd0, adjust}) ^ {22{overflow}};
        end
    endfunction

    // BUTTERFLY
    // A rotated pair gets (b_im, b_re) from the stage before, and -j*b =
    // (b_im, -b_re), so only the imaginary sum and difference trade places.
    // Selects sit behind the adders, where their fanout is off the carry path.
    wire [21:0] re_sum = half_sum(delayed_re, in_re);
    wire [21:0] re_difference = half_difference(delayed_re, in_re);
    wire [21:0] im_plus = half_sum(delayed_im, in_im);
    wire [21:0] im_minus = half_difference(delayed_im, in_im);

    wire [21:0] im_sum = rotate ? im_minus : im_plus;
    wire [21:0] im_difference = rotate ? im_plus : im_minus;

    // DIFFERENCE INTO THE DELAY LINE
    assign feedback_re = second ? re_difference : in_re;
    assign feedback_im = second ? im_difference : in_im;

    // SUM OR DELAYED DIFFERENCE OUT
    wire [21:0] leaving_re = second ? re_sum : delayed_re;
    wire [21:0] leaving_im = second ? im_sum : delayed_im;

    always @(posedge clk) begin
        out_re <= swap ? leaving_im : leaving_re;
        out_im <= swap ? leaving_re : leaving_im;
    end

endmodule
