// Remap lane against generated pixels, with random bubbles and stalls.
`timescale 1ns / 1ps
module remap_lane_tb;

    localparam LATENCY = 8;
    localparam PERIOD = 10;

    reg [1023:0] vector_dir;

    reg [31:0] config_words [0:22*64-1];
    reg [63:0] vectors [0:32767];

    reg          clk = 1'b0;
    reg          rst = 1'b1;
    reg          advance = 1'b0;
    reg          in_valid = 1'b0;
    reg  [6:0]   in_x = 7'd0;
    reg  [6:0]   in_y = 7'd0;
    reg  [15:0]  in_pix = 16'd0;
    reg          in_keep = 1'b0;
    reg  [1:0]   in_tag = 2'd0;
    reg  [15:0]  center_x = 16'd0;
    reg  [15:0]  center_y = 16'd0;
    reg  [511:0] thresholds = 512'd0;
    reg  [127:0] stops = 128'd0;

    wire         out_valid;
    wire [3:0]   out_ring;
    wire [5:0]   out_angle;
    wire [11:0]  out_count;
    wire [1:0]   out_tag;

    remap_lane dut (
        .clk        (clk),
        .rst        (rst),
        .scan_en    (1'b0),
        .advance    (advance),
        .in_valid   (in_valid),
        .in_x       (in_x),
        .in_y       (in_y),
        .in_pix     (in_pix),
        .in_keep    (in_keep),
        .in_tag     (in_tag),
        .center_x   (center_x),
        .center_y   (center_y),
        .thresholds (thresholds),
        .stops      (stops),
        .out_valid  (out_valid),
        .out_ring   (out_ring),
        .out_angle  (out_angle),
        .out_count  (out_count),
        .out_tag    (out_tag)
    );

    always #(PERIOD / 2) clk = ~clk;

    // WATCHDOG
    integer edges = 0;

    always @(posedge clk) begin
        edges = edges + 1;
        if (edges > 200000)
            $fatal(1, "FAIL remap_lane: no end after 200000 cycles");
    end

    // EXPECTED QUEUE
    // Entry: bit 40 pixel, 39:38 tag, 37 kept, 36:33 ring, 32:27 angle, 26:15 count
    reg [63:0] expected [0:65535];
    integer    captured = 0;
    integer    advanced = 0;
    integer    checked = 0;
    integer    errors = 0;
    integer    pixels = 0;

    reg [63:0] presented;
    reg        presented_is_pixel;

    always @(posedge clk) begin
        if (!rst && advance) begin
            expected[captured] <= {23'd0, presented_is_pixel, in_tag, presented[23], presented[22:19],
                                   presented[18:13], presented[12:1], 15'd0};
            captured <= captured + 1;
            advanced <= advanced + 1;
        end
    end

    // OUTPUT CHECK
    reg [24:0] previous_out;
    reg [63:0] entry;

    always @(negedge clk) begin
        if (!rst) begin
            if (advanced >= LATENCY && checked < advanced - LATENCY + 1) begin
                entry = expected[advanced - LATENCY];
                checked = advanced - LATENCY + 1;
                if (out_tag !== entry[39:38] || out_valid !== (entry[40] & entry[37])) begin
                    errors = errors + 1;
                    if (errors < 10)
                        $display("ERROR item %0d: valid %b tag %b, expected valid %b tag %b",
                                 advanced - LATENCY, out_valid, out_tag, entry[40] & entry[37], entry[39:38]);
                end
                if (entry[40] && (out_ring !== entry[36:33] || out_angle !== entry[32:27] || out_count !== entry[26:15])) begin
                    errors = errors + 1;
                    if (errors < 10)
                        $display("ERROR item %0d: ring %0d angle %0d count %0d, expected %0d %0d %0d",
                                 advanced - LATENCY, out_ring, out_angle, out_count,
                                 entry[36:33], entry[32:27], entry[26:15]);
                end
            end else if (advanced >= LATENCY && {out_valid, out_ring, out_angle, out_count, out_tag} !== previous_out) begin
                errors = errors + 1;
                if (errors < 10)
                    $display("ERROR outputs moved without advance at %0t", $time);
            end
            previous_out = {out_valid, out_ring, out_angle, out_count, out_tag};
        end
    end

    // EXTREME OFFSETS
    // Offsets (dx, dy) at which X or Y of the CORDIC peaks after some
    // iteration, found by an exhaustive search of the definition over every
    // center. They hold the narrowed Y words of the lane at their limits. The
    // angle is checked against the definition below, with every threshold at
    // all ones so that the ring is 0.
    localparam EXTREMES = 38;

    integer extreme_dx [0:EXTREMES-1];
    integer extreme_dy [0:EXTREMES-1];

    initial begin
        extreme_dx[0] = 34800;   extreme_dy[0] = 0;
        extreme_dx[1] = 0;       extreme_dy[1] = 34800;
        extreme_dx[2] = 34800;   extreme_dy[2] = 34800;
        extreme_dx[3] = 34800;   extreme_dy[3] = 34799;
        extreme_dx[4] = 34800;   extreme_dy[4] = 34798;
        extreme_dx[5] = 34799;   extreme_dy[5] = 34798;
        extreme_dx[6] = 34799;   extreme_dy[6] = 34800;
        extreme_dx[7] = 22144;   extreme_dy[7] = 34798;
        extreme_dx[8] = -22145;  extreme_dy[8] = 34800;
        extreme_dx[9] = -22144;  extreme_dy[9] = 34799;
        extreme_dx[10] = -28784; extreme_dy[10] = 34799;
        extreme_dx[11] = -28785; extreme_dy[11] = 34800;
        extreme_dx[12] = -28783; extreme_dy[12] = 34798;
        extreme_dx[13] = -32646; extreme_dy[13] = 34799;
        extreme_dx[14] = -32637; extreme_dy[14] = 34789;
        extreme_dx[15] = 32648;  extreme_dy[15] = 34800;
        extreme_dx[16] = 32649;  extreme_dy[16] = 34800;
        extreme_dx[17] = 34746;  extreme_dy[17] = 34793;
        extreme_dx[18] = 34747;  extreme_dy[18] = 34794;
        extreme_dx[19] = 34746;  extreme_dy[19] = 34792;
        extreme_dx[20] = 34749;  extreme_dy[20] = 34795;
        extreme_dx[21] = 34692;  extreme_dy[21] = 34739;
        extreme_dx[22] = 34691;  extreme_dy[22] = 34738;
        extreme_dx[23] = 34692;  extreme_dy[23] = 34738;
        extreme_dx[24] = 34697;  extreme_dy[24] = 34743;
        extreme_dx[25] = 34252;  extreme_dy[25] = 34298;
        extreme_dx[26] = 34251;  extreme_dy[26] = 34297;
        extreme_dx[27] = 34253;  extreme_dy[27] = 34298;
        extreme_dx[28] = -1;     extreme_dy[28] = 34800;
        extreme_dx[29] = 1;      extreme_dy[29] = 34800;
        extreme_dx[30] = -32767; extreme_dy[30] = 0;
        extreme_dx[31] = -1;     extreme_dy[31] = 0;
        extreme_dx[32] = 0;      extreme_dy[32] = 0;
        extreme_dx[33] = -32767; extreme_dy[33] = -32767;
        extreme_dx[34] = -32767; extreme_dy[34] = 34800;
        extreme_dx[35] = 34800;  extreme_dy[35] = -32767;
        extreme_dx[36] = 0;      extreme_dy[36] = -32767;
        extreme_dx[37] = -5;     extreme_dy[37] = 0;
    end

    function integer arctan;
        input integer i;
        begin
            case (i)
                0: arctan = 8192;
                1: arctan = 4836;
                2: arctan = 2555;
                3: arctan = 1297;
                4: arctan = 651;
                5: arctan = 326;
                6: arctan = 163;
                7: arctan = 81;
                8: arctan = 41;
                9: arctan = 20;
                10: arctan = 10;
                default: arctan = 5;
            endcase
        end
    endfunction

    function [5:0] reference_angle;
        input integer dx;
        input integer dy;
        integer x;
        integer y;
        integer z;
        integer i;
        integer shifted_x;
        begin
            x = (dx < 0) ? -dx : dx;
            y = (dx < 0) ? -dy : dy;
            z = (dx < 0) ? 32768 : 0;
            for (i = 0; i < 12; i = i + 1) begin
                shifted_x = x >>> i;
                if (y >= 0) begin
                    x = x + (y >>> i);
                    y = y - shifted_x;
                    z = z + arctan(i);
                end else begin
                    x = x - (y >>> i);
                    y = y + shifted_x;
                    z = z - arctan(i);
                end
            end
            reference_angle = z[15:10];
        end
    endfunction

    // Pixel 0 or 127 and a center that give one offset
    task present_offset;
        input integer dx;
        input integer dy;
        reg [6:0]  x;
        reg [6:0]  y;
        reg [11:0] count;
        begin
            x = (dx > 32767) ? 7'd127 : 7'd0;
            y = (dy > 32767) ? 7'd127 : 7'd0;
            center_x = 16 * x - dx;
            center_y = 16 * y - dy;
            count = $random;
            present(1'b1, {8'd0, x, y, 4'd0, count, 1'b1, 1'b0, 1'b1, 4'd0, reference_angle(dx, dy), count, 1'b0});
        end
    endtask

    // STIMULUS
    integer index;
    integer current_config;
    integer word;
    integer drain;

    task load_config;
        input integer number;
        begin
            center_x = config_words[22*number][15:0];
            center_y = config_words[22*number + 1][15:0];
            for (word = 0; word < 16; word = word + 1)
                thresholds[32*word +: 32] = config_words[22*number + 2 + word];
            for (word = 0; word < 4; word = word + 1)
                stops[32*word +: 32] = config_words[22*number + 18 + word];
        end
    endtask

    // Present one item and hold it until an advancing edge takes it
    task present;
        input        is_pixel;
        input [63:0] vector;
        begin
            presented = vector;
            presented_is_pixel = is_pixel;
            in_valid = is_pixel;
            in_x = vector[55:49];
            in_y = vector[48:42];
            in_pix = is_pixel ? vector[41:26] : $random;
            in_keep = is_pixel ? vector[25] : $random;
            in_tag = $random;
            advance = ($random & 3) != 0;
            @(posedge clk);
            while (!advance) begin
                #(PERIOD / 4);
                advance = ($random & 3) != 0;
                @(posedge clk);
            end
            #(PERIOD / 4);
        end
    endtask

    initial begin
        if (!$value$plusargs("vectors=%s", vector_dir))
            vector_dir = "build/input/vectors";
        $readmemh({vector_dir, "/lane_config.hex"}, config_words);
        $readmemh({vector_dir, "/lane_vectors.hex"}, vectors);

        presented = 64'd0;
        presented_is_pixel = 1'b0;
        repeat (3) @(posedge clk);
        #(PERIOD / 4);
        rst = 1'b0;
        if (out_valid !== 1'b0 || out_tag !== 2'b00) begin
            errors = errors + 1;
            $display("ERROR lane outputs not cleared by reset");
        end

        current_config = -1;
        index = 0;
        while (vectors[index] !== 64'hFFFF_FFFF_FFFF_FFFF) begin
            if (vectors[index][63:56] != current_config) begin
                for (drain = 0; drain < LATENCY + 1; drain = drain + 1)
                    present(1'b0, 64'd0);
                current_config = vectors[index][63:56];
                load_config(current_config);
            end
            if (($random & 7) == 0)
                present(1'b0, 64'd0);
            present(1'b1, vectors[index]);
            pixels = pixels + 1;
            index = index + 1;
        end

        for (drain = 0; drain < LATENCY + 1; drain = drain + 1)
            present(1'b0, 64'd0);
        thresholds = {512{1'b1}};
        stops = 128'd0;
        for (index = 0; index < EXTREMES; index = index + 1) begin
            if (($random & 3) == 0)
                present(1'b0, 64'd0);
            present_offset(extreme_dx[index], extreme_dy[index]);
            pixels = pixels + 1;
        end
        for (drain = 0; drain < LATENCY + 1; drain = drain + 1)
            present(1'b0, 64'd0);
        advance = 1'b0;
        repeat (2) @(negedge clk);

        if (checked != captured - LATENCY + 1) begin
            errors = errors + 1;
            $display("ERROR checked %0d of %0d items", checked, captured);
        end
        if (errors != 0 || pixels == 0)
            $fatal(1, "FAIL remap_lane: %0d errors over %0d pixels", errors, pixels);
        $display("PASS remap_lane: %0d pixels, %0d items checked", pixels, checked);
        $finish;
    end

endmodule
