// Vectoring CORDIC iterations 1 to 11 giving the angle bin, two iterations a stage.
module cordic_angle (
    input  wire        clk,
    input  wire [16:0] x_start,         // X after iteration 0, never negative
    input  wire [16:0] y_start,         // Y after iteration 0
    input  wire        half_turn,
    input  wire        up_start,        // direction of iteration 0
    output wire [5:0]  angle
);

    localparam STAGES = 6;

    // arctan(2^-i) in 1/65536 turn, entry i in bits 16i+15:16i
    localparam [191:0] ARCTAN = {
        16'd5,    16'd10,   16'd20,   16'd41,
        16'd81,   16'd163,  16'd326,  16'd651,
        16'd1297, 16'd2555, 16'd4836, 16'd8192
    };

    // Every start the lane can give keeps X in 0 to 81,044 through all twelve
    // iterations, so a 17-bit X gives the same results as the 19-bit word of
    // the definition. Y shrinks as the angle converges. Over every start,
    // |Y| after iterations 1, 3, 5, 7, 9 and 11 stays within 34,800, 17,400,
    // 4,636, 1,265, 317 and 82, so the Y word entering stage k is entry k of
    // Y_WIDTH wide and the Y sums of that stage are only formed to that width.
    // Their results fit, so the wrapped sums and their signs stay exact.
    localparam [191:0] Y_WIDTH = {32'd8, 32'd10, 32'd12, 32'd14, 32'd16, 32'd17};

    // Sum of four words and three single bits through two carry-save levels
    // and one carry-propagate adder. The bits fill the empty low end of each
    // carry word and the carry input of the last adder.
    function automatic [16:0] add4;
        input [16:0] a;
        input [16:0] b;
        input [16:0] c;
        input [16:0] d;
        input        bit_1;
        input        bit_2;
        input        bit_3;
        reg   [16:0] sum_1;
        reg   [16:0] carry_1;
        reg   [16:0] sum_2;
        reg   [16:0] carry_2;
        // verilator lint_off UNUSEDSIGNAL
        reg   [17:0] total;
        // verilator lint_on UNUSEDSIGNAL
        begin
            sum_1 = a ^ b ^ c;
            carry_1 = {(a[15:0] & b[15:0]) | (a[15:0] & c[15:0]) | (b[15:0] & c[15:0]), bit_1};
            sum_2 = sum_1 ^ carry_1 ^ d;
            carry_2 = {(sum_1[15:0] & carry_1[15:0]) | (sum_1[15:0] & d[15:0]) | (carry_1[15:0] & d[15:0]), bit_2};
            total = {sum_2, 1'b1} + {carry_2, bit_3};
            add4 = total[17:1];
        end
    endfunction

    // The last stage reads only the sign of Y and the angle, so the X word
    // behind the fifth stage and the low Y bits are left unused.
    // verilator lint_off UNUSEDSIGNAL
    wire [17*STAGES-1:0] x_chain;
    wire [17*STAGES-1:0] y_chain;
    // verilator lint_on UNUSEDSIGNAL
    wire [16*STAGES-1:0] z_chain;
    wire [STAGES-1:0]    late_chain;    // direction of the iteration before the stage
    reg  [5:0]           angle_q;

    assign x_chain[16:0] = x_start;
    assign y_chain[16:0] = y_start;
    assign z_chain[15:0] = {half_turn, 15'd0};
    assign late_chain[0] = up_start;

    genvar stage;
    generate
        for (stage = 0; stage < STAGES; stage = stage + 1) begin : pipe
            localparam FIRST = 2 * stage + 1;
            localparam SECOND = 2 * stage + 2;
            localparam integer WIDTH = Y_WIDTH[32*stage +: 32];

            wire               late_a = late_chain[stage];
            wire               up_a = ~y_chain[17*stage+WIDTH-1];
            wire [15:0]        z_a = z_chain[16*stage +: 16];

            // ANGLE
            // Stage k adds the arctangents of iterations 2k and 2k+1, whose
            // directions both come from flops.
            localparam [15:0] BEFORE = ARCTAN[16*(FIRST-1) +: 16];
            localparam [15:0] NOW = ARCTAN[16*FIRST +: 16];

            wire [15:0] step = late_a ? (up_a ? BEFORE + NOW : BEFORE - NOW)
                                      : (up_a ? NOW - BEFORE : -(BEFORE + NOW));

            if (stage < STAGES - 1) begin : inner
                localparam integer NEXT_WIDTH = Y_WIDTH[32*(stage+1) +: 32];

                wire [16:0]        x_a = x_chain[17*stage +: 17];
                wire signed [16:0] y_a = y_chain[17*stage +: 17];

                // Both directions of iteration 2*stage+1 are worked out, and
                // the sign of y_a picks one only at the end. This keeps the sign
                // flop and its fanout off the front of every adder.
                // ITERATION 2*stage+1
                // The sums x_b and y_b of this iteration are never formed. Only
                // the sign of y_b is resolved, and the next iteration adds up
                // their terms.
                wire [16:0]        q = x_a >> FIRST;
                // verilator lint_off UNUSEDSIGNAL
                wire signed [17:0] w = up_a ? {1'b1, ~q} : {1'b0, q};
                // verilator lint_on UNUSEDSIGNAL
                wire               carry_y = up_a;

                // verilator lint_off UNUSEDSIGNAL
                wire [WIDTH:0] y_b_sum = {y_a[WIDTH-1:0], 1'b1} + {w[WIDTH-1:0], carry_y};
                // verilator lint_on UNUSEDSIGNAL
                wire           up_b = ~y_b_sum[WIDTH];

                // ITERATION 2*stage+2
                wire signed [16:0] p = y_a >>> FIRST;
                wire signed [16:0] u = up_a ? p : ~p;
                wire               carry_x = ~up_a;

                // (a + b + c) >>> k is (a >>> k) + (b >>> k) plus the carry out
                // of the low k bits of a + b + c, which keeps the floor exact.
                // verilator lint_off UNUSEDSIGNAL
                wire [SECOND+1:0] low_x = {1'b0, x_a[SECOND-1:0], 1'b1} + {1'b0, u[SECOND-1:0], carry_x};
                wire [SECOND+1:0] low_y = {1'b0, y_a[SECOND-1:0], 1'b1} + {1'b0, w[SECOND-1:0], carry_y};
                // verilator lint_on UNUSEDSIGNAL
                wire              shift_carry_x = low_x[SECOND+1];
                wire              shift_carry_y = low_y[SECOND+1];

                // verilator lint_off UNUSEDSIGNAL
                wire signed [17:0] w_shifted = w >>> SECOND;
                // verilator lint_on UNUSEDSIGNAL
                wire [16:0] x_high = x_a >> SECOND;
                wire [16:0] u_high = u >>> SECOND;
                wire [16:0] y_high = y_a >>> SECOND;
                wire [16:0] w_high = w_shifted[16:0];

                // Both directions of the second iteration, picked by the sign of y_b
                wire [16:0] x_up = add4(x_a, u, y_high, w_high, carry_x, 1'b0, shift_carry_y);
                wire [16:0] x_down = add4(x_a, u, ~y_high, ~w_high, carry_x, 1'b1, ~shift_carry_y);
                wire [16:0] y_up = add4(y_a, w[16:0], ~x_high, ~u_high, carry_y, 1'b1, ~shift_carry_x);
                wire [16:0] y_down = add4(y_a, w[16:0], x_high, u_high, carry_y, 1'b0, shift_carry_x);

                // verilator lint_off UNUSEDSIGNAL
                wire [16:0] y_next = up_b ? y_up : y_down;
                // verilator lint_on UNUSEDSIGNAL

                reg [16:0]           x_q;
                reg [NEXT_WIDTH-1:0] y_q;
                reg [15:0]           z_q;
                reg                  late_q;

                always @(posedge clk) begin
                    x_q <= up_b ? x_up : x_down;
                    y_q <= y_next[NEXT_WIDTH-1:0];
                    z_q <= z_a + step;
                    late_q <= up_b;
                end

                assign x_chain[17*(stage+1) +: 17] = x_q;
                assign y_chain[17*(stage+1) +: 17] = {{(18-NEXT_WIDTH){y_q[NEXT_WIDTH-1]}}, y_q[NEXT_WIDTH-2:0]};
                assign z_chain[16*(stage+1) +: 16] = z_q;
                assign late_chain[stage+1] = late_q;
            end else begin : last
                // ITERATION 11
                // verilator lint_off UNUSEDSIGNAL
                wire [15:0] z_end = z_a + step;
                // verilator lint_on UNUSEDSIGNAL

                always @(posedge clk) begin
                    angle_q <= z_end[15:10];
                end
            end
        end
    endgenerate

    assign angle = angle_q;

endmodule
