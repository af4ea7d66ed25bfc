`timescale 1ns / 1ps

module corr_div_tb;

    localparam LATENCY    = 16;
    localparam MAX_BLOCKS = 64;
    localparam MAX_SAMPLES = MAX_BLOCKS * 64;

    reg clk = 1'b0;
    reg rst = 1'b1;

    always #0.5 clk = ~clk;

    // DUT

    reg         in_valid = 1'b0;
    reg  [5:0]  in_pos = 6'd0;
    reg  [21:0] in_ci = 22'd0;
    reg  [21:0] in_cm = 22'd0;
    reg  [5:0]  exp_i = 6'd0;
    reg  [5:0]  exp_m = 6'd0;
    reg  [4:0]  scale = 5'd0;
    reg  [63:0] mask_map = 64'd0;
    wire        q_valid;
    wire [5:0]  q_pos;
    wire [23:0] q;
    wire        clamp;

    corr_div dut (
        .clk      (clk),
        .rst      (rst),
        .scan_en  (1'b0),
        .in_valid (in_valid),
        .in_pos   (in_pos),
        .in_ci    (in_ci),
        .in_cm    (in_cm),
        .exp_i    (exp_i),
        .exp_m    (exp_m),
        .scale    (scale),
        .mask_map (mask_map),
        .q_valid  (q_valid),
        .q_pos    (q_pos),
        .q        (q),
        .clamp    (clamp)
    );

    // VECTORS

    reg [15:0] counts    [0:1];
    reg [80:0] block_mem [0:MAX_BLOCKS-1];
    reg [47:0] in_mem    [0:MAX_SAMPLES-1];
    reg [24:0] out_mem   [0:MAX_SAMPLES-1];

    integer blocks;
    integer samples;

    initial begin
        $readmemh("tests/cases/unit/transform_count.hex", counts);
        blocks  = counts[1];
        samples = blocks * 64;
        $readmemh("tests/cases/unit/corr_div_block.hex", block_mem, 0, blocks - 1);
        $readmemh("tests/cases/unit/corr_div_in.hex", in_mem, 0, samples - 1);
        $readmemh("tests/cases/unit/corr_div_out.hex", out_mem, 0, samples - 1);
    end

    // CYCLE COUNT

    integer cycle = 0;

    always @(posedge clk)
        cycle <= cycle + 1;

    // Stimulus changes a little after each edge, so that no simulator
    // lets it reach the edge that it follows.
    task tick;
        begin
            @(posedge clk);
            #0.1;
        end
    endtask

    // STIMULUS

    integer sent_cycle [0:MAX_SAMPLES-1];
    integer sent = 0;
    integer sample;
    integer gap;
    integer idle;

    initial begin
        repeat (4) tick;
        rst <= 1'b0;
        repeat (3) tick;
        for (sample = 0; sample < samples; sample = sample + 1) begin
            gap = in_mem[sample][47:44];
            for (idle = 0; idle < gap; idle = idle + 1) begin
                in_valid <= 1'b0;
                in_pos   <= $random;
                exp_i    <= $random;
                exp_m    <= $random;
                scale    <= $random;
                mask_map <= {$random, $random};
                tick;
            end
            in_valid <= 1'b1;
            in_pos   <= sample % 64;
            in_ci    <= in_mem[sample][21:0];
            in_cm    <= in_mem[sample][43:22];
            // block values only at position 0, noise elsewhere
            if (sample % 64 == 0) begin
                exp_i    <= block_mem[sample / 64][5:0];
                exp_m    <= block_mem[sample / 64][11:6];
                scale    <= block_mem[sample / 64][16:12];
                mask_map <= block_mem[sample / 64][80:17];
            end else begin
                exp_i    <= $random;
                exp_m    <= $random;
                scale    <= $random;
                mask_map <= {$random, $random};
            end
            tick;
            sent_cycle[sample] = cycle - 1;
            sent = sent + 1;
        end
        in_valid <= 1'b0;
        repeat (LATENCY + 8) tick;
        finish_run;
    end

    // CHECK

    integer received = 0;
    integer errors = 0;
    integer clamps = 0;
    integer high_clamps = 0;

    always @(posedge clk) begin
        if (!rst && q_valid) begin
            if (received >= sent) begin
                errors = errors + 1;
                $display("ERROR cycle %0d: result with no sample outstanding", cycle);
            end else begin
                if (q !== out_mem[received][23:0] || clamp !== out_mem[received][24]
                        || q_pos !== received % 64 || cycle - sent_cycle[received] != LATENCY) begin
                    errors = errors + 1;
                    if (errors <= 20)
                        $display("ERROR sample %0d (block %0d pos %0d): q %h clamp %b pos %0d latency %0d, expected %h %b %0d %0d",
                                 received, received / 64, received % 64, q, clamp, q_pos,
                                 cycle - sent_cycle[received], out_mem[received][23:0],
                                 out_mem[received][24], received % 64, LATENCY);
                end
                clamps = clamps + clamp;
                high_clamps = high_clamps + (clamp & ~q[23]);
            end
            received = received + 1;
        end else if (!rst && clamp) begin
            errors = errors + 1;
            $display("ERROR cycle %0d: clamp without a result", cycle);
        end
    end

    task finish_run;
        begin
            if (received != samples) begin
                errors = errors + 1;
                $display("ERROR %0d results for %0d samples", received, samples);
            end
            $display("corr_div_tb: %0d blocks, %0d samples, %0d clamps (%0d positive), %0d errors",
                     blocks, samples, clamps, high_clamps, errors);
            if (errors == 0)
                $display("PASS corr_div_tb");
            else
                $display("FAIL corr_div_tb");
            $finish;
        end
    endtask

endmodule
