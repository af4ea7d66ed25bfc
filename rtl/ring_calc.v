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

    // PARTIAL SQUARES
    wire [24:0] low_x = low_row(abs_x, 0) + low_row(abs_x, 1) + low_row(abs_x, 2) + low_row(abs_x, 3)
                      + low_row(abs_x, 4) + low_row(abs_x, 5) + low_row(abs_x, 6) + low_row(abs_x, 7);
    wire [15:0] high_x = high_row(abs_x, 8) + high_row(abs_x, 9) + high_row(abs_x, 10) + high_row(abs_x, 11)
                       + high_row(abs_x, 12) + high_row(abs_x, 13) + high_row(abs_x, 14) + high_row(abs_x, 15);
    wire [24:0] low_y = low_row(abs_y, 0) + low_row(abs_y, 1) + low_row(abs_y, 2) + low_row(abs_y, 3)
                      + low_row(abs_y, 4) + low_row(abs_y, 5) + low_row(abs_y, 6) + low_row(abs_y, 7);
    wire [15:0] high_y = high_row(abs_y, 8) + high_row(abs_y, 9) + high_row(abs_y, 10) + high_row(abs_y, 11)
                       + high_row(abs_y, 12) + high_row(abs_y, 13) + high_row(abs_y, 14) + high_row(abs_y, 15);

    reg [24:0] low_x_q;
    reg [15:0] high_x_q;
    reg [24:0] low_y_q;
    reg [15:0] high_y_q;

    always @(posedge clk) begin
        low_x_q <= low_x;
        high_x_q <= high_x;
        low_y_q <= low_y;
        high_y_q <= high_y;
    end

    // SQUARED RADIUS
    reg [31:0] radius_sq;

    always @(posedge clk) begin
        radius_sq <= {7'd0, low_x_q} + {7'd0, low_y_q} + {high_x_q, 16'd0} + {high_y_q, 16'd0};
    end

    // THRESHOLD COMPARE
    // A hand-built compare tree maps to fewer cells than a subtractor's carry.
    function at_most;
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
