// Squared radius of one pixel and its ring against sixteen thresholds.
module ring_calc (
    input  wire         clk,
    input  wire [15:0]  abs_x,
    input  wire [15:0]  abs_y,
    input  wire [511:0] thresholds,
    output reg  [3:0]   ring,
    output reg          outside
);

    // SQUARER ROWS
    // Row i of a square is a[i] * (4^i + (a >> (i+1)) * 2^(2i+2)), which needs 152
    // partial-product bits instead of 256. Rows 0 to 7 sum below 2^25, and rows
    // 8 to 15 have no bits below 2^16, so they are kept from bit 16 up.
    function [24:0] low_row;
        input [15:0]  a;
        input integer i;
        begin
            if (a[i])
                low_row = (({9'd0, a >> (i + 1)} << 2) | 25'd1) << (2 * i);
            else
                low_row = 25'd0;
        end
    endfunction

    function [15:0] high_row;
        input [15:0]  a;
        input integer i;
        begin
            if (a[i])
                high_row = ((a >> (i + 1) << 2) | 16'd1) << (2 * i - 16);
            else
                high_row = 16'd0;
        end
    endfunction

    // 3:2 compressor, carry word in the upper half
    function automatic [49:0] compress;
        input [24:0] a;
        input [24:0] b;
        input [24:0] c;
        reg   [23:0] majority;
        begin
            majority = (a[23:0] & b[23:0]) | (a[23:0] & c[23:0]) | (b[23:0] & c[23:0]);
            compress = {majority, 1'b0, a ^ b ^ c};
        end
    endfunction

    // The low rows stay in carry-save form, and the radius adder takes both
    // words. Each word of the tree is at most the rows' sum, so no carry is
    // lost above bit 24.
    function automatic [49:0] low_square;
        input [15:0] a;
        reg   [49:0] level_1a;
        reg   [49:0] level_1b;
        reg   [49:0] level_2a;
        reg   [49:0] level_2b;
        reg   [49:0] level_3;
        begin
            level_1a = compress(low_row(a, 0), low_row(a, 1), low_row(a, 2));
            level_1b = compress(low_row(a, 3), low_row(a, 4), low_row(a, 5));
            level_2a = compress(level_1a[24:0], level_1a[49:25], level_1b[24:0]);
            level_2b = compress(level_1b[49:25], low_row(a, 6), low_row(a, 7));
            level_3 = compress(level_2a[24:0], level_2a[49:25], level_2b[24:0]);
            low_square = compress(level_3[24:0], level_3[49:25], level_2b[49:25]);
        end
    endfunction

    // PARTIAL SQUARES
    wire [49:0] low_x = low_square(abs_x);
    wire [15:0] high_x = high_row(abs_x, 8) + high_row(abs_x, 9) + high_row(abs_x, 10) + high_row(abs_x, 11)
                       + high_row(abs_x, 12) + high_row(abs_x, 13) + high_row(abs_x, 14) + high_row(abs_x, 15);
    wire [49:0] low_y = low_square(abs_y);
    wire [15:0] high_y = high_row(abs_y, 8) + high_row(abs_y, 9) + high_row(abs_y, 10) + high_row(abs_y, 11)
                       + high_row(abs_y, 12) + high_row(abs_y, 13) + high_row(abs_y, 14) + high_row(abs_y, 15);

    reg [49:0] low_x_q;             // carry word in bits 49:25
    reg [15:0] high_x_q;
    reg [49:0] low_y_q;
    reg [15:0] high_y_q;

    always @(posedge clk) begin
        low_x_q <= low_x;
        high_x_q <= high_x;
        low_y_q <= low_y;
        high_y_q <= high_y;
    end

    // SQUARED RADIUS
    // Six terms through three carry-save levels into one adder
    function automatic [63:0] compress_wide;
        input [31:0] a;
        input [31:0] b;
        input [31:0] c;
        reg   [30:0] majority;
        begin
            majority = (a[30:0] & b[30:0]) | (a[30:0] & c[30:0]) | (b[30:0] & c[30:0]);
            compress_wide = {majority, 1'b0, a ^ b ^ c};
        end
    endfunction

    wire [63:0] radius_1a = compress_wide({7'd0, low_x_q[24:0]}, {7'd0, low_x_q[49:25]}, {high_x_q, 16'd0});
    wire [63:0] radius_1b = compress_wide({7'd0, low_y_q[24:0]}, {7'd0, low_y_q[49:25]}, {high_y_q, 16'd0});
    wire [63:0] radius_2 = compress_wide(radius_1a[31:0], radius_1a[63:32], radius_1b[31:0]);
    wire [63:0] radius_3 = compress_wide(radius_2[31:0], radius_2[63:32], radius_1b[63:32]);

    reg [31:0] radius_sq;

    always @(posedge clk) begin
        radius_sq <= radius_3[31:0] + radius_3[63:32];
    end

    // THRESHOLD COMPARE
    // A hand-built compare tree maps to fewer cells than a subtractor's carry.
    function automatic at_most;
        input [31:0] threshold;
        input [31:0] value;
        reg   [31:0] greater;
        reg   [31:0] equal;
        integer      width;
        integer      k;
        begin
            greater = value & ~threshold;
            equal = ~(value ^ threshold);
            for (width = 16; width >= 1; width = width / 2) begin
                for (k = 0; k < width; k = k + 1) begin
                    greater[k] = greater[2*k+1] | (equal[2*k+1] & greater[2*k]);
                    equal[k] = equal[2*k+1] & equal[2*k];
                end
            end
            at_most = greater[0] | equal[0];
        end
    endfunction

    reg [15:0] beyond;

    genvar t;
    generate
        for (t = 0; t < 16; t = t + 1) begin : compare
            always @(posedge clk) begin
                beyond[t] <= at_most(thresholds[32*t +: 32], radius_sq);
            end
        end
    endgenerate

    // RING COUNT
    reg [4:0] count;

    integer bit_index;

    always @(*) begin
        count = 5'd0;
        for (bit_index = 0; bit_index < 16; bit_index = bit_index + 1) begin
            count = count + {4'd0, beyond[bit_index]};
        end
    end

    always @(posedge clk) begin
        ring <= count[3:0];
        outside <= count[4];
    end

endmodule
