// Hit test of one pixel against the four beam-stop rectangles.
module beam_stop (
    input  wire [6:0]   x,
    input  wire [6:0]   y,
    // verilator lint_off UNUSEDSIGNAL
    input  wire [127:0] stops,          // bits 7, 15 and 23 of each word are spare
    // verilator lint_on UNUSEDSIGNAL
    output wire         covered
);

    wire [3:0] hit;

    genvar k;
    generate
        for (k = 0; k < 4; k = k + 1) begin : rectangle
            wire [6:0] x_low = stops[32*k +: 7];
            wire [6:0] x_high = stops[32*k + 8 +: 7];
            wire [6:0] y_low = stops[32*k + 16 +: 7];
            wire [6:0] y_high = stops[32*k + 24 +: 7];
            wire       enable = stops[32*k + 31];

            assign hit[k] = enable & (x >= x_low) & (x <= x_high) & (y >= y_low) & (y <= y_high);
        end
    endgenerate

    assign covered = |hit;

endmodule
