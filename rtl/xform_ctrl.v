// Frame and ring sequencing of the transform, FFT routing and run control.
module xform_ctrl (
    input  wire         clk,
    input  wire         rst,
    input  wire         scan_en,

    input  wire         run_start,
    input  wire [15:0]  frames,
    output reg          busy,
    output reg          run_done,
    output reg          frame_xformed,
    output reg  [15:0]  xform_cycles,

    input  wire         frame_taken,
    input  wire         frame_done,
    input  wire         frame_done_buf,
    output wire         take_frames,
    output wire         frame_ready,
    output wire         init_busy,

    output reg          init_en,
    output reg  [6:0]   init_addr,
    output reg          xf_buf,
    output reg  [3:0]   xf_rd_en,
    output reg  [6:0]   xf_rd_addr,
    input  wire [255:0] xf_rd_data,
    output reg  [3:0]   xf_clr_en,
    output reg  [6:0]   xf_clr_addr,

    output reg          fft_in_valid,
    output reg          fft_in_first,
    output reg  [21:0]  fft_in_re,
    output reg  [21:0]  fft_in_im,
    input  wire         fft_out_valid,
    input  wire         fft_out_first,
    input  wire [5:0]   fft_out_pos,
    input  wire [21:0]  fft_out_re,
    input  wire [21:0]  fft_out_im,
    input  wire         fft_busy,

    output wire         sep_wr_valid,
    output wire [5:0]   sep_wr_addr,
    output wire [21:0]  sep_wr_re,
    output wire [21:0]  sep_wr_im,
    output reg          sep_start,
    input  wire         sep_feed_valid,
    input  wire         sep_feed_first,
    input  wire [21:0]  sep_feed_re,
    input  wire [21:0]  sep_feed_im,
    input  wire         sep_power_valid,
    input  wire [5:0]   sep_power_k,
    input  wire [31:0]  sep_power_value,

    output wire         div_in_valid,
    output wire [5:0]   div_in_pos,
    output wire [21:0]  div_in_ci,
    output wire [21:0]  div_in_cm,
    output wire [63:0]  div_mask_map,
    input  wire         div_q_valid,
    input  wire [5:0]   div_q_pos,
    input  wire [23:0]  div_q,

    output reg          acc_first_frame,
    output wire         acc_power_valid,
    output wire [3:0]   acc_power_ring,
    output wire [5:0]   acc_power_k,
    output wire [31:0]  acc_power_value,
    output wire         acc_corr_valid,
    output wire [3:0]   acc_corr_ring,
    output wire [5:0]   acc_corr_pos,
    output wire [23:0]  acc_corr_q,
    input  wire         acc_idle,

    output reg          tx_start,
    input  wire         tx_done
);

    // The pass-1 block of the next ring is launched this many cycles after
    // the pass-2 feed of the previous ring starts, so that it enters the
    // FFT exactly 64 cycles behind it (bank read, data and FFT input
    // registers make up the other three).
    localparam [5:0] LAUNCH_GAP  = 6'd60;
    localparam [1:0] SETTLE      = 2'd3;  // cycles before run_accum idle is trusted
    localparam [3:0] LAST_RING   = 4'd15;

    // CLOCK GATE

    reg  xf_active;
    wire gated_clk;

    clock_gate u_gate (
        .clk         (clk),
        .enable      (rst | xf_active),
        .test_enable (scan_en),
        .gated_clk   (gated_clk)
    );

    // INIT CLEAR

    reg       init_active;
    reg [6:0] init_count;

    always @(posedge clk) begin
        if (rst) begin
            init_active <= 1'b1;
            init_count  <= 7'd0;
            init_en     <= 1'b0;
        end else begin
            init_en <= init_active;
            if (init_active) begin
                init_count  <= init_count + 7'd1;
                init_active <= (init_count != 7'd127);
            end
        end
    end

    always @(posedge clk) begin
        init_addr <= init_count;
    end

    assign init_busy = init_active | init_en;

    // RUN CONTROL

    reg [15:0] frames_left;
    reg        first_pending;
    reg        frame_first [0:1];  // per taken frame, in order
    reg        frame_last  [0:1];
    reg        taken_slot;
    reg        start_slot;
    reg [1:0]  occupied;           // buffers holding a taken, untransformed frame
    reg        tx_wait;
    wire       xf_finish;
    wire       xf_launch;
    reg        xf_last;

    always @(posedge clk) begin
        if (rst) begin
            busy          <= 1'b0;
            run_done      <= 1'b0;
            frames_left   <= 16'd0;
            first_pending <= 1'b0;
            taken_slot    <= 1'b0;
            start_slot    <= 1'b0;
            tx_start      <= 1'b0;
            tx_wait       <= 1'b0;
        end else begin
            run_done <= 1'b0;
            tx_start <= 1'b0;

            if (run_start && !busy) begin
                busy          <= 1'b1;
                frames_left   <= (frames == 16'd0) ? 16'd1 : frames;
                first_pending <= 1'b1;
            end else if (frame_taken && frames_left != 16'd0) begin
                frames_left   <= frames_left - 16'd1;
                first_pending <= 1'b0;
                taken_slot    <= ~taken_slot;
            end

            if (xf_launch)
                start_slot <= ~start_slot;

            if (xf_finish && xf_last) begin
                tx_start <= 1'b1;
                tx_wait  <= 1'b1;
            end

            if (tx_wait && tx_done) begin
                tx_wait  <= 1'b0;
                busy     <= 1'b0;
                run_done <= 1'b1;
            end
        end
    end

    always @(posedge clk) begin
        if (frame_taken && frames_left != 16'd0) begin
            frame_first[taken_slot] <= first_pending;
            frame_last[taken_slot]  <= (frames_left == 16'd1);
        end
    end

    wire frame_enters = frame_taken && (frames_left != 16'd0);

    always @(posedge clk) begin
        if (rst)
            occupied <= 2'd0;
        else if (frame_enters && !xf_finish)
            occupied <= occupied + 2'd1;
        else if (xf_finish && !frame_enters)
            occupied <= occupied - 2'd1;
    end

    assign take_frames = (frames_left != 16'd0);
    assign frame_ready = (occupied != 2'd2);

    // FRAME QUEUE

    reg pend_valid;
    reg pend_buf;

    assign xf_launch = pend_valid && !xf_active && !init_busy;

    always @(posedge clk) begin
        if (rst) begin
            pend_valid <= 1'b0;
            pend_buf   <= 1'b0;
        end else if (frame_done) begin
            pend_valid <= 1'b1;
            pend_buf   <= frame_done_buf;
        end else if (xf_launch) begin
            pend_valid <= 1'b0;
        end
    end

    reg [15:0] cycle_count;

    always @(posedge clk) begin
        if (rst) begin
            xf_active       <= 1'b0;
            xf_buf          <= 1'b0;
            xf_last         <= 1'b0;
            acc_first_frame <= 1'b0;
            frame_xformed   <= 1'b0;
            xform_cycles    <= 16'd0;
            cycle_count     <= 16'd0;
        end else begin
            frame_xformed <= 1'b0;
            if (xf_launch) begin
                xf_active       <= 1'b1;
                xf_buf          <= pend_buf;
                xf_last         <= frame_last[start_slot];
                acc_first_frame <= frame_first[start_slot];
                cycle_count     <= 16'd1;
            end else if (xf_finish) begin
                xf_active     <= 1'b0;
                frame_xformed <= 1'b1;
                xform_cycles  <= cycle_count;
            end else if (xf_active && cycle_count != 16'hffff) begin
                cycle_count <= cycle_count + 1'b1;
            end
        end
    end

    // RING LAUNCH

    reg        first_wait;   // ring 0 waits for an empty FFT
    reg        gap_wait;
    reg [5:0]  gap_count;
    reg [4:0]  rings_launched;
    reg        feed_run;
    reg [5:0]  feed_angle;
    reg [3:0]  feed_ring;

    wire ring_launch = (first_wait && !fft_busy) || (gap_wait && gap_count == 6'd0);

    always @(posedge clk) begin
        if (rst) begin
            first_wait     <= 1'b0;
            gap_wait       <= 1'b0;
            gap_count      <= 6'd0;
            rings_launched <= 5'd0;
            feed_run       <= 1'b0;
            feed_angle     <= 6'd0;
            feed_ring      <= 4'd0;
        end else begin
            if (xf_launch) begin
                first_wait     <= 1'b1;
                rings_launched <= 5'd0;
            end else if (ring_launch) begin
                first_wait     <= 1'b0;
                rings_launched <= rings_launched + 5'd1;
            end

            if (xf_active && sep_feed_first && rings_launched != 5'd16) begin
                gap_wait  <= 1'b1;
                gap_count <= LAUNCH_GAP;
            end else if (ring_launch) begin
                gap_wait <= 1'b0;
            end else if (gap_wait) begin
                gap_count <= gap_count - 6'd1;
            end

            if (ring_launch) begin
                feed_run   <= 1'b1;
                feed_angle <= 6'd0;
                feed_ring  <= rings_launched[3:0];
            end else if (feed_run) begin
                feed_angle <= feed_angle + 6'd1;
                feed_run   <= (feed_angle != 6'd63);
            end
        end
    end

    // BANK READ AND CLEAR

    // Angle a of ring r is in bank (a + r) mod 4, word 8r + a/8, half
    // (a/4) mod 2. Each word is read once per half, and cleared in the
    // cycle after its second read so that no read and write of one word
    // share an edge.
    wire [1:0] feed_bank = feed_angle[1:0] + feed_ring[1:0];

    reg       req_valid;
    reg       req_first;
    reg       req_last;
    reg       req_half;
    reg [1:0] req_bank;
    reg       data_valid;
    reg       data_first;
    reg       data_last;
    reg       data_half;
    reg [1:0] data_bank;

    always @(posedge clk) begin
        if (rst) begin
            xf_rd_en   <= 4'd0;
            xf_clr_en  <= 4'd0;
            req_valid  <= 1'b0;
            data_valid <= 1'b0;
        end else begin
            xf_rd_en   <= feed_run ? (4'd1 << feed_bank) : 4'd0;
            xf_clr_en  <= req_half ? xf_rd_en : 4'd0;
            req_valid  <= feed_run;
            data_valid <= req_valid;
        end
    end

    always @(posedge gated_clk) begin
        xf_rd_addr  <= {feed_ring, feed_angle[5:3]};
        xf_clr_addr <= xf_rd_addr;
        req_first   <= (feed_angle == 6'd0);
        req_last    <= (feed_angle == 6'd63);
        req_half    <= feed_angle[2];
        req_bank    <= feed_bank;
        data_first  <= req_first;
        data_last   <= req_last;
        data_half   <= req_half;
        data_bank   <= req_bank;
    end

    wire [55:0] bank_word = xf_rd_data[64*data_bank +: 56];
    wire [27:0] bin_word  = data_half ? bank_word[55:28] : bank_word[27:0];
    wire [19:0] intensity = bin_word[19:0];
    wire [7:0]  count     = bin_word[27:20];
    wire        occupied_bin = (count != 8'd0);

    // FFT INPUT

    always @(posedge clk) begin
        if (rst) begin
            fft_in_valid <= 1'b0;
            fft_in_first <= 1'b0;
        end else begin
            fft_in_valid <= data_valid | sep_feed_valid;
            fft_in_first <= (data_valid & data_first) | sep_feed_first;
        end
    end

    always @(posedge gated_clk) begin
        if (data_valid) begin
            fft_in_re <= {2'd0, intensity};
            fft_in_im <= {2'd0, count, 12'd0};
        end else if (sep_feed_valid) begin
            fft_in_re <= sep_feed_re;
            fft_in_im <= sep_feed_im;
        end else begin
            fft_in_re <= 22'd0;
            fft_in_im <= 22'd0;
        end
    end

    // MASK MAP

    // Ring r's map is complete at the end of its pass-1 read and is held
    // until ring r + 1's read ends, which is after corr_div has taken it
    // with ring r's first pass-2 output.
    reg [62:0] map_build;  // angles 0 to 62 once 63 bins are in
    reg [63:0] map_held;

    always @(posedge gated_clk) begin
        if (data_valid)
            map_build <= {occupied_bin, map_build[62:1]};
        if (data_valid && data_last)
            map_held <= {occupied_bin, map_build};
    end

    assign div_mask_map = map_held;

    // BLOCK TAGS

    // One tag (pass, ring) per block inside the FFT, pushed as the block
    // enters and popped at its first output.
    reg [4:0] tag_store [0:3];
    reg [1:0] tag_write;
    reg [1:0] tag_read;
    reg [4:0] out_tag;
    reg [3:0] sep_ring;
    reg [3:0] div_ring;

    wire       push_pass1 = data_valid & data_first;
    wire       pop_tag    = fft_out_valid & fft_out_first;
    wire [4:0] head_tag   = fft_out_first ? tag_store[tag_read] : out_tag;
    wire       head_pass2 = head_tag[4];

    always @(posedge clk) begin
        if (rst) begin
            tag_write <= 2'd0;
            tag_read  <= 2'd0;
        end else begin
            if (push_pass1 | sep_feed_first)
                tag_write <= tag_write + 2'd1;
            if (pop_tag)
                tag_read <= tag_read + 2'd1;
        end
    end

    always @(posedge clk) begin
        if (push_pass1)
            tag_store[tag_write] <= {1'b0, feed_ring};
        else if (sep_feed_first)
            tag_store[tag_write] <= {1'b1, sep_ring};
        if (pop_tag)
            out_tag <= tag_store[tag_read];
    end

    // FFT OUTPUT ROUTING

    assign sep_wr_valid = fft_out_valid & ~head_pass2;
    assign sep_wr_addr  = {fft_out_pos[0], fft_out_pos[1], fft_out_pos[2],
                           fft_out_pos[3], fft_out_pos[4], fft_out_pos[5]};
    assign sep_wr_re    = fft_out_re;
    assign sep_wr_im    = fft_out_im;

    assign div_in_valid = fft_out_valid & head_pass2;
    assign div_in_pos   = fft_out_pos;
    assign div_in_ci    = fft_out_re;
    assign div_in_cm    = fft_out_im;

    wire pass1_end = sep_wr_valid && (fft_out_pos == 6'd63);

    always @(posedge clk) begin
        if (rst) begin
            sep_start <= 1'b0;
            sep_ring  <= 4'd0;
            div_ring  <= 4'd0;
        end else begin
            sep_start <= pass1_end;
            if (pass1_end)
                sep_ring <= head_tag[3:0];
            if (pop_tag && head_pass2)
                div_ring <= head_tag[3:0];
        end
    end

    // RUNNING SUMS

    // The ring registers stay put while their stream runs, because the next
    // ring's pass-1 output always comes later.
    assign acc_power_valid = sep_power_valid;
    assign acc_power_ring  = sep_ring;
    assign acc_power_k     = sep_power_k;
    assign acc_power_value = sep_power_value;

    assign acc_corr_valid  = div_q_valid;
    assign acc_corr_ring   = div_ring;
    assign acc_corr_pos    = div_q_pos;
    assign acc_corr_q      = div_q;

    // FRAME END

    reg       settle_wait;
    reg [1:0] settle_count;

    wire last_quotient = div_q_valid && (div_q_pos == 6'd63) && (div_ring == LAST_RING);

    assign xf_finish = settle_wait && (settle_count == 2'd0) && acc_idle;

    always @(posedge clk) begin
        if (rst) begin
            settle_wait  <= 1'b0;
            settle_count <= 2'd0;
        end else if (last_quotient && xf_active) begin
            settle_wait  <= 1'b1;
            settle_count <= SETTLE;
        end else if (xf_finish) begin
            settle_wait <= 1'b0;
        end else if (settle_wait && settle_count != 2'd0) begin
            settle_count <= settle_count - 2'd1;
        end
    end

endmodule
