// Remap lane against generated pixels, with random bubbles and stalls.
`timescale 1ns / 1ps
module remap_lane_tb;

    localparam LATENCY = 7;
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
