// Halving radix-2 butterfly of one delay-feedback stage of the FFT.
module fft_stage (
    input  wire        clk,
    input  wire        second,       // pair the new sample with the delayed one
    input  wire        rotate,       // new sample times -j
    input  wire [21:0] in_re,
    input  wire [21:0] in_im,
    input  wire [21:0] delayed_re,
    input  wire [21:0] delayed_im,
    output wire [21:0] feedback_re,
    output wire [21:0] feedback_im,
    output reg  [21:0] out_re,
    output reg  [21:0] out_im
);

    // Round half to even of v/2. The only result outside 22 bits is +2^21,
    // from (2^21 - 1) - (-2^21), and it is clamped to 2^21 - 1.
    function [21:0] half;
        input [22:0] value;
        reg   [22:0] rounded;
        begin
            rounded = {value[22], value[22:1]} + {22'd0, value[0] & value[1]};
            if (rounded[22] != rounded[21])
                half = {rounded[22], {21{rounded[21]}}};
            else
                half = rounded[21:0];
        end
    endfunction

    // OPERANDS
    wire [21:0] operand_re = rotate ? in_im : in_re;
    wire [21:0] operand_im = rotate ? in_re : in_im;

    wire [22:0] re_plus = {delayed_re[21], delayed_re} + {operand_re[21], operand_re};
    wire [22:0] re_minus = {delayed_re[21], delayed_re} - {operand_re[21], operand_re};
    wire [22:0] im_plus = {delayed_im[21], delayed_im} + {operand_im[21], operand_im};
    wire [22:0] im_minus = {delayed_im[21], delayed_im} - {operand_im[21], operand_im};

    // -j*b = (b_im, -b_re), so the imaginary sum and difference swap
    wire [22:0] im_sum = rotate ? im_minus : im_plus;
    wire [22:0] im_difference = rotate ? im_plus : im_minus;

    // DIFFERENCE INTO THE DELAY LINE
    assign feedback_re = second ? half(re_minus) : in_re;
    assign feedback_im = second ? half(im_difference) : in_im;

    // SUM OR DELAYED DIFFERENCE OUT
    always @(posedge clk) begin
        out_re <= second ? half(re_plus) : delayed_re;
        out_im <= second ? half(im_sum) : delayed_im;
    end

endmodule
