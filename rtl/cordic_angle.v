// Vectoring CORDIC giving the angle bin of (x, y), two iterations a stage.
module cordic_angle (
    input  wire        clk,
    input  wire [18:0] x_start,
    input  wire [18:0] y_start,
    input  wire        half_turn,
    output wire [5:0]  angle
);

    localparam STAGES = 6;

    // arctan(2^-i) in 1/65536 turn, entry i in bits 16i+15:16i
    localparam [191:0] ARCTAN = {
        16'd5,    16'd10,   16'd20,   16'd41,
        16'd81,   16'd163,  16'd326,  16'd651,
        16'd1297, 16'd2555, 16'd4836, 16'd8192
    };

    wire [19*STAGES-1:0] x_chain;
    wire [19*STAGES-1:0] y_chain;
    wire [16*STAGES-1:0] z_chain;
    reg  [5:0]           angle_q;

    assign x_chain[18:0] = x_start;
    assign y_chain[18:0] = y_start;
    assign z_chain[15:0] = {half_turn, 15'd0};

    genvar stage;
    generate
        for (stage = 0; stage < STAGES; stage = stage + 1) begin : pipe
            localparam FIRST = 2 * stage;
            localparam SECOND = 2 * stage + 1;

            wire signed [18:0] x_a = x_chain[19*stage +: 19];
            wire signed [18:0] y_a = y_chain[19*stage +: 19];
            wire [15:0]        z_a = z_chain[16*stage +: 16];

            // ITERATION 2*stage
            // The last stage uses only the sign of y_b and the top six bits of z_c.
            // verilator lint_off UNUSEDSIGNAL
            wire               up_a = ~y_a[18];
            wire signed [18:0] y_b = up_a ? y_a - (x_a >>> FIRST) : y_a + (x_a >>> FIRST);
            wire [15:0]        z_b = up_a ? z_a + ARCTAN[16*FIRST +: 16] : z_a - ARCTAN[16*FIRST +: 16];

            // ITERATION 2*stage+1
            wire               up_b = ~y_b[18];
            wire [15:0]        z_c = up_b ? z_b + ARCTAN[16*SECOND +: 16] : z_b - ARCTAN[16*SECOND +: 16];
            // verilator lint_on UNUSEDSIGNAL

            if (stage < STAGES - 1) begin : inner
                wire signed [18:0] x_b = up_a ? x_a + (y_a >>> FIRST) : x_a - (y_a >>> FIRST);
                wire signed [18:0] x_c = up_b ? x_b + (y_b >>> SECOND) : x_b - (y_b >>> SECOND);
                wire signed [18:0] y_c = up_b ? y_b - (x_b >>> SECOND) : y_b + (x_b >>> SECOND);

                reg [18:0] x_q;
                reg [18:0] y_q;
                reg [15:0] z_q;

                always @(posedge clk) begin
                    x_q <= x_c;
                    y_q <= y_c;
                    z_q <= z_c;
                end

                assign x_chain[19*(stage+1) +: 19] = x_q;
                assign y_chain[19*(stage+1) +: 19] = y_q;
                assign z_chain[16*(stage+1) +: 16] = z_q;
            end else begin : last
                always @(posedge clk) begin
                    angle_q <= z_c[15:10];
                end
            end
        end
    endgenerate

    assign angle = angle_q;

endmodule
