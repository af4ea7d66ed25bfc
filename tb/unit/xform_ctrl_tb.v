// Unit bench for xform_ctrl with spec_sep and corr_div, and stand-ins for the banks, FFT and sums.
`timescale 1ns / 1ps

module xform_ctrl_tb;

    parameter FFT_DELAY    = 72;    // stand-in FFT, first input to first output
    parameter FRAME_FAST   = 2000;  // intake of the first run, faster than the transform
    parameter FRAME_NORMAL = 8192;

    reg clk = 1'b0;
    reg rst = 1'b1;

    always #0.5 clk = ~clk;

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

    integer errors = 0;

    // DUT AND UNITS

    reg          run_start = 1'b0;
    reg  [15:0]  frames = 16'd0;
    reg          frame_taken = 1'b0;
    reg          frame_done = 1'b0;
    reg          frame_done_buf = 1'b0;
    reg          acc_idle = 1'b1;
    reg          tx_done = 1'b0;
    wire         busy;
    wire         run_done;
    wire         frame_xformed;
    wire [15:0]  xform_cycles;
    wire         take_frames;
    wire         frame_ready;
    wire         init_busy;
    wire         init_en;
    wire [6:0]   init_addr;
    wire         xf_buf;
    wire [3:0]   xf_rd_en;
    wire [6:0]   xf_rd_addr;
    reg  [255:0] xf_rd_data = 256'd0;
    wire [3:0]   xf_clr_en;
    wire [6:0]   xf_clr_addr;
    wire         fft_in_valid;
    wire         fft_in_first;
    wire [21:0]  fft_in_re;
    wire [21:0]  fft_in_im;
    wire         fft_out_valid;
    wire         fft_out_first;
    reg  [5:0]   fft_out_pos = 6'd0;
    wire [21:0]  fft_out_re;
    wire [21:0]  fft_out_im;
    wire         fft_busy;
    wire         sep_wr_valid;
    wire [5:0]   sep_wr_addr;
    wire [21:0]  sep_wr_re;
    wire [21:0]  sep_wr_im;
    wire         sep_start;
    wire         sep_feed_valid;
    wire         sep_feed_first;
    wire [21:0]  sep_feed_re;
    wire [21:0]  sep_feed_im;
    wire         sep_power_valid;
    wire [5:0]   sep_power_k;
    wire [31:0]  sep_power_value;
    wire [5:0]   sep_exp_i;
    wire [5:0]   sep_exp_m;
    wire         sep_done;
    wire         div_in_valid;
    wire [5:0]   div_in_pos;
    wire [21:0]  div_in_ci;
    wire [21:0]  div_in_cm;
    wire [63:0]  div_mask_map;
    wire         div_q_valid;
    wire [5:0]   div_q_pos;
    wire [23:0]  div_q;
    wire         div_clamp;
    wire         acc_first_frame;
    wire         acc_power_valid;
    wire [3:0]   acc_power_ring;
    wire [5:0]   acc_power_k;
    wire [31:0]  acc_power_value;
    wire         acc_corr_valid;
    wire [3:0]   acc_corr_ring;
    wire [5:0]   acc_corr_pos;
    wire [23:0]  acc_corr_q;
    wire         tx_start;

    xform_ctrl dut (
        .clk (clk), .rst (rst), .scan_en (1'b0),
        .run_start (run_start), .frames (frames), .busy (busy), .run_done (run_done),
        .frame_xformed (frame_xformed), .xform_cycles (xform_cycles),
        .frame_taken (frame_taken), .frame_done (frame_done), .frame_done_buf (frame_done_buf),
        .take_frames (take_frames), .frame_ready (frame_ready), .init_busy (init_busy),
        .init_en (init_en), .init_addr (init_addr), .xf_buf (xf_buf),
        .xf_rd_en (xf_rd_en), .xf_rd_addr (xf_rd_addr), .xf_rd_data (xf_rd_data),
        .xf_clr_en (xf_clr_en), .xf_clr_addr (xf_clr_addr),
        .fft_in_valid (fft_in_valid), .fft_in_first (fft_in_first),
        .fft_in_re (fft_in_re), .fft_in_im (fft_in_im),
        .fft_out_valid (fft_out_valid), .fft_out_first (fft_out_first), .fft_out_pos (fft_out_pos),
        .fft_out_re (fft_out_re), .fft_out_im (fft_out_im), .fft_busy (fft_busy),
        .sep_wr_valid (sep_wr_valid), .sep_wr_addr (sep_wr_addr),
        .sep_wr_re (sep_wr_re), .sep_wr_im (sep_wr_im), .sep_start (sep_start),
        .sep_feed_valid (sep_feed_valid), .sep_feed_first (sep_feed_first),
        .sep_feed_re (sep_feed_re), .sep_feed_im (sep_feed_im),
        .sep_power_valid (sep_power_valid), .sep_power_k (sep_power_k),
        .sep_power_value (sep_power_value),
        .div_in_valid (div_in_valid), .div_in_pos (div_in_pos), .div_in_ci (div_in_ci),
        .div_in_cm (div_in_cm), .div_mask_map (div_mask_map),
        .div_q_valid (div_q_valid), .div_q_pos (div_q_pos), .div_q (div_q),
        .acc_first_frame (acc_first_frame), .acc_power_valid (acc_power_valid),
        .acc_power_ring (acc_power_ring), .acc_power_k (acc_power_k),
        .acc_power_value (acc_power_value), .acc_corr_valid (acc_corr_valid),
        .acc_corr_ring (acc_corr_ring), .acc_corr_pos (acc_corr_pos), .acc_corr_q (acc_corr_q),
        .acc_idle (acc_idle), .tx_start (tx_start), .tx_done (tx_done)
    );

    spec_sep u_sep (
        .clk (clk), .rst (rst), .scan_en (1'b0),
        .wr_valid (sep_wr_valid), .wr_addr (sep_wr_addr), .wr_re (sep_wr_re), .wr_im (sep_wr_im),
        .start (sep_start), .feed_valid (sep_feed_valid), .feed_first (sep_feed_first),
        .feed_re (sep_feed_re), .feed_im (sep_feed_im), .power_valid (sep_power_valid),
        .power_k (sep_power_k), .power_value (sep_power_value),
        .exp_i (sep_exp_i), .exp_m (sep_exp_m), .done (sep_done)
    );

    corr_div u_div (
        .clk (clk), .rst (rst), .scan_en (1'b0),
        .in_valid (div_in_valid), .in_pos (div_in_pos), .in_ci (div_in_ci), .in_cm (div_in_cm),
        .exp_i (sep_exp_i), .exp_m (sep_exp_m), .scale (5'd0), .mask_map (div_mask_map),
        .q_valid (div_q_valid), .q_pos (div_q_pos), .q (div_q), .clamp (div_clamp)
    );

    // BANK STAND-IN

    // Four banks of two buffers, 128 words each, read data one cycle after
    // the request as from the macro.
    reg [55:0] bank_mem [0:1023];  // {bank, buffer, word}
    integer    bank;
    integer    word;

    always @(posedge clk) begin
        for (bank = 0; bank < 4; bank = bank + 1) begin
            if (xf_rd_en[bank]) begin
                xf_rd_data[64*bank +: 64] <= {8'd0, bank_mem[bank*256 + xf_buf*128 + xf_rd_addr]};
                if (xf_clr_en[bank] && xf_clr_addr == xf_rd_addr) begin
                    errors = errors + 1;
                    $display("ERROR cycle %0d: read and clear of bank %0d word %0d at one edge",
                             cycle, bank, xf_rd_addr);
                end
            end
            if (xf_clr_en[bank])
                bank_mem[bank*256 + xf_buf*128 + xf_clr_addr] <= 56'd0;
            if (init_en) begin
                bank_mem[bank*256 + init_addr]       <= 56'd0;
                bank_mem[bank*256 + 128 + init_addr] <= 56'd0;
            end
        end
    end

    function [27:0] bin_of;
        input integer buffer;
        input integer ring;
        input integer angle;
        reg [55:0] bank_word;
        begin
            bank_word = bank_mem[((angle + ring) % 4) * 256 + buffer * 128 + ring * 8 + angle / 8];
            bin_of = ((angle / 4) % 2) ? bank_word[55:28] : bank_word[27:0];
        end
    endfunction

    // FFT STAND-IN

    // Identity transform behind a fixed delay, so that each output block is
    // its input block in time order.
    reg [FFT_DELAY-1:0] line_valid = 0;
    reg [FFT_DELAY-1:0] line_first = 0;
    reg [43:0]          line_data [0:FFT_DELAY-1];
    integer             stage;

    always @(posedge clk) begin
        line_valid <= {line_valid[FFT_DELAY-2:0], fft_in_valid & ~rst};
        line_first <= {line_first[FFT_DELAY-2:0], fft_in_first & ~rst};
        line_data[0] <= {fft_in_im, fft_in_re};
        for (stage = 1; stage < FFT_DELAY; stage = stage + 1)
            line_data[stage] <= line_data[stage-1];
        if (line_valid[FFT_DELAY-2])
            fft_out_pos <= line_first[FFT_DELAY-2] ? 6'd0 : fft_out_pos + 6'd1;
    end

    assign fft_out_valid = line_valid[FFT_DELAY-1];
    assign fft_out_first = line_first[FFT_DELAY-1];
    assign fft_out_re    = line_data[FFT_DELAY-1][21:0];
    assign fft_out_im    = line_data[FFT_DELAY-1][43:22];
    assign fft_busy      = |line_valid;

    // RUN_ACCUM AND RESULT_TX STAND-INS

    // The sums stand-in stays busy 40 cycles after its last value, longer
    // than the settling wait in xform_ctrl.

    integer quiet = 0;

    always @(posedge clk) begin
        if (acc_power_valid || acc_corr_valid) begin
            acc_idle <= 1'b0;
            quiet = 0;
        end else begin
            quiet = quiet + 1;
            if (quiet >= 40)
                acc_idle <= 1'b1;
        end
    end

    reg idle_before = 1'b1;

    always @(posedge clk)
        idle_before <= acc_idle;

    integer tx_count = -1;

    always @(posedge clk) begin
        tx_done <= 1'b0;
        if (tx_start) begin
            if (tx_count >= 0) begin
                errors = errors + 1;
                $display("ERROR cycle %0d: result_tx started twice", cycle);
            end
            tx_count = 200;
        end else if (tx_count > 0) begin
            tx_count = tx_count - 1;
        end else if (tx_count == 0) begin
            tx_done <= 1'b1;
            tx_count = -1;
        end
    end

    // INIT CLEAR CHECK

    integer init_cycles = 0;
    integer init_next = 0;

    always @(posedge clk) begin
        if (!rst && init_en) begin
            if (init_addr != init_next[6:0] || !init_busy) begin
                errors = errors + 1;
                $display("ERROR cycle %0d: init address %0d, expected %0d", cycle, init_addr, init_next);
            end
            init_next   = init_next + 1;
            init_cycles = init_cycles + 1;
        end
    end

    // INTAKE STAND-IN

    // Starts a frame whenever a run takes frames and frame_ready is high,
    // fills its buffer with random bins, and reports it done 20 cycles
    // after its 8,192 beats or the period given.
    reg [27:0] snapshot [0:2047];   // {buffer, ring, angle}
    integer    period = FRAME_NORMAL;
    integer    fill_buf = 0;
    integer    ring;
    integer    angle;
    integer    stalls = 0;
    integer    frames_in = 0;
    reg [27:0] bin;

    task run_intake;
        begin
            while (!take_frames) tick;
            while (take_frames) begin
                while (!frame_ready) begin
                    stalls = stalls + 1;
                    tick;
                end
                if (dut.xf_active && dut.xf_buf == fill_buf[0]) begin
                    errors = errors + 1;
                    $display("ERROR cycle %0d: frame starts in buffer %0d under transform", cycle, fill_buf);
                end
                frame_taken <= 1'b1;
                tick;
                frame_taken <= 1'b0;
                for (ring = 0; ring < 16; ring = ring + 1)
                    for (angle = 0; angle < 64; angle = angle + 1) begin
                        bin = bin_of(fill_buf, ring, angle);
                        if (bin != 28'd0) begin
                            errors = errors + 1;
                            $display("ERROR buffer %0d ring %0d angle %0d not cleared", fill_buf, ring, angle);
                        end
                    end
                for (word = 0; word < 128; word = word + 1)
                    for (bank = 0; bank < 4; bank = bank + 1)
                        bank_mem[bank*256 + fill_buf*128 + word] = {$random, $random} & {8'hff, 20'hfffff, 8'hff, 20'hfffff};
                // empty bins, and a ring with a single one
                for (ring = 0; ring < 16; ring = ring + 1)
                    for (angle = 0; angle < 64; angle = angle + 1) begin
                        if (($random & 3) == 0 || (ring == 5 && angle != 17)) begin
                            word = ((angle + ring) % 4) * 256 + fill_buf * 128 + ring * 8 + angle / 8;
                            if ((angle / 4) % 2)
                                bank_mem[word] = {28'd0, bank_mem[word][27:0]};
                            else
                                bank_mem[word] = {bank_mem[word][55:28], 28'd0};
                        end
                    end
                for (ring = 0; ring < 16; ring = ring + 1)
                    for (angle = 0; angle < 64; angle = angle + 1)
                        snapshot[fill_buf*1024 + ring*64 + angle] = bin_of(fill_buf, ring, angle);
                repeat (period + 20) tick;
                frame_done     <= 1'b1;
                frame_done_buf <= fill_buf[0];
                tick;
                frame_done <= 1'b0;
                frames_in = frames_in + 1;
                fill_buf = 1 - fill_buf;
            end
        end
    endtask

    // FFT INPUT CHECK

    // Blocks enter as pass 1 of ring 0, pass 2 of ring 0, pass 1 of ring 1,
    // and so on, each one contiguous, and only into an empty FFT or exactly
    // 64 cycles behind the block before.
    integer block = 0;
    integer sample = 64;
    integer last_first = -1000;
    reg [63:0] ring_map;
    reg [27:0] expect_bin;

    always @(posedge clk) begin
        if (!rst && fft_in_valid) begin
            if (fft_in_first) begin
                if (sample != 64) begin
                    errors = errors + 1;
                    $display("ERROR cycle %0d: block %0d cut at %0d samples", cycle, block, sample);
                end
                if (fft_busy && cycle - last_first != 64) begin
                    errors = errors + 1;
                    $display("ERROR cycle %0d: block enters %0d cycles after the last", cycle, cycle - last_first);
                end
                last_first = cycle;
                sample = 0;
            end else if (sample >= 64 || cycle - last_first != sample) begin
                errors = errors + 1;
                $display("ERROR cycle %0d: FFT input outside a contiguous block", cycle);
            end
            if (block % 2 == 0 && sample < 64) begin
                expect_bin = snapshot[dut.xf_buf*1024 + (block / 2) * 64 + sample];
                if (fft_in_re !== {2'd0, expect_bin[19:0]} || fft_in_im !== {2'd0, expect_bin[27:20], 12'd0}) begin
                    errors = errors + 1;
                    if (errors < 20)
                        $display("ERROR ring %0d angle %0d: FFT input %h %h, bin %h",
                                 block / 2, sample, fft_in_re, fft_in_im, expect_bin);
                end
            end
            sample = sample + 1;
            if (sample == 64)
                block = (block + 1) % 32;
        end
    end

    // MASK MAP CHECK

    integer div_block = 0;

    always @(posedge clk) begin
        if (!rst && div_in_valid && div_in_pos == 6'd0) begin
            for (angle = 0; angle < 64; angle = angle + 1) begin
                expect_bin = snapshot[dut.xf_buf*1024 + div_block * 64 + angle];
                ring_map[angle] = (expect_bin[27:20] != 8'd0);
            end
            if (div_mask_map !== ring_map) begin
                errors = errors + 1;
                $display("ERROR ring %0d: mask map %h, expected %h", div_block, div_mask_map, ring_map);
            end
            div_block = (div_block + 1) % 16;
        end
    end

    // RUNNING SUM STREAM CHECK

    integer power_count = 0;
    integer corr_count = 0;
    integer frames_out = 0;
    integer run_frames = 0;

    always @(posedge clk) begin
        if (!rst && acc_power_valid) begin
            if (acc_power_ring != power_count / 64 || acc_power_k != power_count % 64) begin
                errors = errors + 1;
                $display("ERROR power %0d: ring %0d k %0d", power_count, acc_power_ring, acc_power_k);
            end
            power_count = power_count + 1;
        end
        if (!rst && acc_corr_valid) begin
            if (acc_corr_ring != corr_count / 64 || acc_corr_pos != corr_count % 64) begin
                errors = errors + 1;
                $display("ERROR quotient %0d: ring %0d pos %0d", corr_count, acc_corr_ring, acc_corr_pos);
            end
            corr_count = corr_count + 1;
        end
        if (!rst && frame_xformed) begin
            if (power_count != 1024 || corr_count != 1024 || acc_first_frame != (run_frames == 0)) begin
                errors = errors + 1;
                $display("ERROR frame %0d: %0d power and %0d quotient values, first_frame %b",
                         frames_out, power_count, corr_count, acc_first_frame);
            end
            if (!idle_before) begin
                errors = errors + 1;
                $display("ERROR frame %0d: ended while run_accum was busy", frames_out);
            end
            if (xform_cycles > 8192) begin
                errors = errors + 1;
                $display("ERROR frame %0d: transform took %0d cycles", frames_out, xform_cycles);
            end
            $display("frame %0d transformed in %0d cycles", frames_out, xform_cycles);
            power_count = 0;
            corr_count = 0;
            frames_out = frames_out + 1;
            run_frames = run_frames + 1;
        end
    end

    // RUNS

    integer run_begin;

    task one_run;
        input integer count;
        input integer frame_period;
        integer expected;
        begin
            expected = (count == 0) ? 1 : count;
            period = frame_period;
            run_frames = 0;
            frames <= count;
            run_start <= 1'b1;
            tick;
            run_start <= 1'b0;
            run_begin = frames_in;
            run_intake;
            if (frames_in - run_begin != expected) begin
                errors = errors + 1;
                $display("ERROR run took %0d frames, expected %0d", frames_in - run_begin, expected);
            end
            while (!run_done) begin
                tick;
                if (!busy && !run_done) begin
                    errors = errors + 1;
                    $display("ERROR cycle %0d: busy fell before run_done", cycle);
                end
            end
            tick;
            if (busy || run_frames != expected) begin
                errors = errors + 1;
                $display("ERROR run ended with busy %b after %0d frames", busy, run_frames);
            end
        end
    endtask

    initial begin
        repeat (16) tick;
        rst <= 1'b0;
        tick;
        while (init_busy) tick;
        if (init_cycles != 128) begin
            errors = errors + 1;
            $display("ERROR init clear took %0d cycles", init_cycles);
        end
        one_run(3, FRAME_FAST);
        $display("run 1: %0d stall cycles at a %0d-cycle frame period", stalls, FRAME_FAST);
        if (stalls == 0) begin
            errors = errors + 1;
            $display("ERROR fast intake never saw frame_ready low");
        end
        stalls = 0;
        repeat (50) tick;
        one_run(0, FRAME_NORMAL);
        if (stalls != 0) begin
            errors = errors + 1;
            $display("ERROR %0d stall cycles at the normal frame period", stalls);
        end
        if (u_sep.u_spectrum.u_ram.collisions != 0) begin
            errors = errors + 1;
            $display("ERROR %0d collisions on the spectrum buffer", u_sep.u_spectrum.u_ram.collisions);
        end
        $display("xform_ctrl_tb: FFT delay %0d, %0d frames, %0d errors", FFT_DELAY, frames_out, errors);
        if (errors == 0)
            $display("PASS xform_ctrl_tb");
        else
            $display("FAIL xform_ctrl_tb");
        $finish;
    end

    initial begin
        #2000000;
        $display("FAIL xform_ctrl_tb: time-out");
        $finish;
    end

endmodule
