// Angular cross-correlation engine for one detector module.
module xcc_engine (
    // CORE CLOCK AND RESET
    input  wire        clk,
    input  wire        rst_n,

    // PIXEL STREAM
    input  wire [31:0] s_axis_tdata,
    input  wire        s_axis_tvalid,
    output wire        s_axis_tready,
    input  wire        s_axis_tuser,
    input  wire        s_axis_tlast,

    // RESULT STREAM
    output wire [63:0] m_axis_tdata,
    output wire        m_axis_tvalid,
    input  wire        m_axis_tready,
    output wire        m_axis_tlast,

    // APB
    input  wire        pclk,
    input  wire        presetn,
    // verilator lint_off UNUSEDSIGNAL
    input  wire [11:0] paddr,     // bits 1:0 ignored
    input  wire        psel,
    input  wire        penable,   // an access starts on psel alone
    // verilator lint_on UNUSEDSIGNAL
    input  wire        pwrite,
    input  wire [31:0] pwdata,
    output wire [31:0] prdata,
    output wire        pready,
    output wire        pslverr,
    output wire        irq,

    // SCAN
    input  wire        scan_en,
    // verilator lint_off UNUSEDSIGNAL
    input  wire [7:0]  scan_in,   // chains are stitched on the placed design
    // verilator lint_on UNUSEDSIGNAL
    output wire [7:0]  scan_out
);

    // RESETS
    wire rst_early;
    wire rst;
    wire hs_rst;
    wire prst_early;
    wire prst;

    reset_ctrl u_reset (
        .clk        (clk),
        .pclk       (pclk),
        .rst_n      (rst_n),
        .presetn    (presetn),
        .rst_early  (rst_early),
        .rst        (rst),
        .hs_rst     (hs_rst),
        .prst_early (prst_early),
        .prst       (prst)
    );

    // Scan outputs are rewired when the chains are stitched.
    assign scan_out = 8'd0;

    // REGISTERS
    wire         apb_req;
    wire [9:0]   apb_req_addr;
    wire         apb_req_write;
    wire [31:0]  apb_req_wdata;
    wire         regs_ack;
    wire [31:0]  regs_ack_rdata;
    wire         regs_ack_error;
    wire         regs_irq;
    wire [15:0]  center_x;
    wire [15:0]  center_y;
    wire [511:0] thresholds;
    wire [127:0] stops;
    wire [15:0]  frames;
    wire [4:0]   corr_scale;
    wire         run_start;

    wire         xf_busy;
    wire         xf_run_done;
    wire         xf_frame_xformed;
    wire [15:0]  xf_xform_cycles;
    wire         init_busy;
    wire [3:0]   bank_sum_sat;
    wire [3:0]   bank_count_sat;
    wire         div_clamp;
    wire         acc_corr_sat;
    wire         acc_power_sat;
    wire         rx_framing_error;
    wire         rx_stall_cycle;
    wire         rx_frame_taken;
    wire         merge_conflict_cycle;

    apb_if u_apb (
        .pclk       (pclk),
        .prst_early (prst_early),
        .prst       (prst),
        .paddr      (paddr[11:2]),
        .psel       (psel),
        .pwrite     (pwrite),
        .pwdata     (pwdata),
        .prdata     (prdata),
        .pready     (pready),
        .pslverr    (pslverr),
        .irq        (irq),
        .req        (apb_req),
        .req_addr   (apb_req_addr),
        .req_write  (apb_req_write),
        .req_wdata  (apb_req_wdata),
        .ack        (regs_ack),
        .ack_rdata  (regs_ack_rdata),
        .ack_error  (regs_ack_error),
        .irq_level  (regs_irq)
    );

    core_regs u_regs (
        .clk                (clk),
        .rst                (rst),
        .hs_rst             (hs_rst),
        .req                (apb_req),
        .req_addr           (apb_req_addr),
        .req_write          (apb_req_write),
        .req_wdata          (apb_req_wdata),
        .ack                (regs_ack),
        .ack_rdata          (regs_ack_rdata),
        .ack_error          (regs_ack_error),
        .center_x           (center_x),
        .center_y           (center_y),
        .thresholds         (thresholds),
        .stops              (stops),
        .frames             (frames),
        .corr_scale         (corr_scale),
        .run_start          (run_start),
        .irq                (regs_irq),
        .busy               (xf_busy),
        .run_done           (xf_run_done),
        .init_busy          (init_busy),
        .sum_sat            (bank_sum_sat),
        .count_sat          (bank_count_sat),
        .quot_clamp         (div_clamp),
        .corr_sat           (acc_corr_sat),
        .power_sat          (acc_power_sat),
        .framing_error      (rx_framing_error),
        .stall_cycle        (rx_stall_cycle),
        .conflict_cycle     (merge_conflict_cycle),
        .frame_taken        (rx_frame_taken),
        .xform_cycles       (xf_xform_cycles),
        .xform_cycles_valid (xf_frame_xformed)
    );

    // PIXEL INPUT
    wire        take_frames;
    wire        frame_ready;
    wire        merge_hold;
    wire        merge_advance;
    wire        pair_valid;
    wire [6:0]  pair_x;
    wire [6:0]  pair_y;
    wire [15:0] pair_pix0;
    wire [15:0] pair_pix1;
    wire        pair_keep;
    wire        pair_buf;
    wire        pair_end;

    pix_rx u_pix_rx (
        .clk           (clk),
        .rst           (rst),
        .rst_early     (rst_early),
        .init_busy     (init_busy),
        .frame_ready   (frame_ready),
        .take_frames   (take_frames),
        .hold          (merge_hold),
        .s_axis_tdata  (s_axis_tdata),
        .s_axis_tvalid (s_axis_tvalid),
        .s_axis_tready (s_axis_tready),
        .s_axis_tuser  (s_axis_tuser),
        .s_axis_tlast  (s_axis_tlast),
        .pair_valid    (pair_valid),
        .pair_x        (pair_x),
        .pair_y        (pair_y),
        .pair_pix0     (pair_pix0),
        .pair_pix1     (pair_pix1),
        .pair_keep     (pair_keep),
        .pair_buf      (pair_buf),
        .pair_end      (pair_end),
        .frame_taken   (rx_frame_taken),
        .stall_cycle   (rx_stall_cycle),
        .framing_error (rx_framing_error)
    );

    // REMAP LANES
    // The even lane carries the pair's buffer bit and frame end in its tag.
    wire        even_valid;
    wire [3:0]  even_ring;
    wire [5:0]  even_angle;
    wire [11:0] even_count;
    wire [1:0]  even_tag;
    wire        odd_valid;
    wire [3:0]  odd_ring;
    wire [5:0]  odd_angle;
    wire [11:0] odd_count;
    // verilator lint_off UNUSEDSIGNAL
    wire [1:0]  odd_tag;
    // verilator lint_on UNUSEDSIGNAL

    remap_lane u_lane_0 (
        .clk        (clk),
        .rst        (rst),
        .scan_en    (scan_en),
        .advance    (merge_advance),
        .in_valid   (pair_valid),
        .in_x       (pair_x),
        .in_y       (pair_y),
        .in_pix     (pair_pix0),
        .in_keep    (pair_keep),
        .in_tag     ({pair_end, pair_buf}),
        .center_x   (center_x),
        .center_y   (center_y),
        .thresholds (thresholds),
        .stops      (stops),
        .out_valid  (even_valid),
        .out_ring   (even_ring),
        .out_angle  (even_angle),
        .out_count  (even_count),
        .out_tag    (even_tag)
    );

    remap_lane u_lane_1 (
        .clk        (clk),
        .rst        (rst),
        .scan_en    (scan_en),
        .advance    (merge_advance),
        .in_valid   (pair_valid),
        .in_x       ({pair_x[6:1], 1'b1}),
        .in_y       (pair_y),
        .in_pix     (pair_pix1),
        .in_keep    (pair_keep),
        .in_tag     (2'b00),
        .center_x   (center_x),
        .center_y   (center_y),
        .thresholds (thresholds),
        .stops      (stops),
        .out_valid  (odd_valid),
        .out_ring   (odd_ring),
        .out_angle  (odd_angle),
        .out_count  (odd_count),
        .out_tag    (odd_tag)
    );

    // MERGE AND CROSSBAR
    wire [3:0]  upd_valid;
    wire [27:0] upd_addr;
    wire [3:0]  upd_half;
    wire [3:0]  upd_buf;
    wire [51:0] upd_sum;
    wire [7:0]  upd_count;
    wire        frame_done;
    wire        frame_done_buf;

    bin_merge u_merge (
        .clk            (clk),
        .rst            (rst),
        .even_valid     (even_valid),
        .even_ring      (even_ring),
        .even_angle     (even_angle),
        .even_count     (even_count),
        .even_buf       (even_tag[0]),
        .even_end       (even_tag[1]),
        .odd_valid      (odd_valid),
        .odd_ring       (odd_ring),
        .odd_angle      (odd_angle),
        .odd_count      (odd_count),
        .hold           (merge_hold),
        .advance        (merge_advance),
        .upd_valid      (upd_valid),
        .upd_addr       (upd_addr),
        .upd_half       (upd_half),
        .upd_buf        (upd_buf),
        .upd_sum        (upd_sum),
        .upd_count      (upd_count),
        .frame_done     (frame_done),
        .frame_done_buf (frame_done_buf),
        .conflict_cycle (merge_conflict_cycle)
    );

    // BANKS
    wire         xf_buf;
    wire [3:0]   xf_rd_en;
    wire [6:0]   xf_rd_addr;
    wire [255:0] xf_rd_data;
    wire [3:0]   xf_clr_en;
    wire [6:0]   xf_clr_addr;
    wire         init_en;
    wire [6:0]   init_addr;

    bin_bank u_bank_0 (
        .clk         (clk),
        .rst         (rst),
        .scan_en     (scan_en),
        .upd_valid   (upd_valid[0]),
        .upd_addr    (upd_addr[6:0]),
        .upd_half    (upd_half[0]),
        .upd_buf     (upd_buf[0]),
        .upd_sum     (upd_sum[12:0]),
        .upd_count   (upd_count[1:0]),
        .xf_buf      (xf_buf),
        .xf_rd_en    (xf_rd_en[0]),
        .xf_rd_addr  (xf_rd_addr),
        .xf_rd_data  (xf_rd_data[63:0]),
        .xf_clr_en   (xf_clr_en[0]),
        .xf_clr_addr (xf_clr_addr),
        .init_en     (init_en),
        .init_addr   (init_addr),
        .sum_sat     (bank_sum_sat[0]),
        .count_sat   (bank_count_sat[0])
    );

    bin_bank u_bank_1 (
        .clk         (clk),
        .rst         (rst),
        .scan_en     (scan_en),
        .upd_valid   (upd_valid[1]),
        .upd_addr    (upd_addr[13:7]),
        .upd_half    (upd_half[1]),
        .upd_buf     (upd_buf[1]),
        .upd_sum     (upd_sum[25:13]),
        .upd_count   (upd_count[3:2]),
        .xf_buf      (xf_buf),
        .xf_rd_en    (xf_rd_en[1]),
        .xf_rd_addr  (xf_rd_addr),
        .xf_rd_data  (xf_rd_data[127:64]),
        .xf_clr_en   (xf_clr_en[1]),
        .xf_clr_addr (xf_clr_addr),
        .init_en     (init_en),
        .init_addr   (init_addr),
        .sum_sat     (bank_sum_sat[1]),
        .count_sat   (bank_count_sat[1])
    );

    bin_bank u_bank_2 (
        .clk         (clk),
        .rst         (rst),
        .scan_en     (scan_en),
        .upd_valid   (upd_valid[2]),
        .upd_addr    (upd_addr[20:14]),
        .upd_half    (upd_half[2]),
        .upd_buf     (upd_buf[2]),
        .upd_sum     (upd_sum[38:26]),
        .upd_count   (upd_count[5:4]),
        .xf_buf      (xf_buf),
        .xf_rd_en    (xf_rd_en[2]),
        .xf_rd_addr  (xf_rd_addr),
        .xf_rd_data  (xf_rd_data[191:128]),
        .xf_clr_en   (xf_clr_en[2]),
        .xf_clr_addr (xf_clr_addr),
        .init_en     (init_en),
        .init_addr   (init_addr),
        .sum_sat     (bank_sum_sat[2]),
        .count_sat   (bank_count_sat[2])
    );

    bin_bank u_bank_3 (
        .clk         (clk),
        .rst         (rst),
        .scan_en     (scan_en),
        .upd_valid   (upd_valid[3]),
        .upd_addr    (upd_addr[27:21]),
        .upd_half    (upd_half[3]),
        .upd_buf     (upd_buf[3]),
        .upd_sum     (upd_sum[51:39]),
        .upd_count   (upd_count[7:6]),
        .xf_buf      (xf_buf),
        .xf_rd_en    (xf_rd_en[3]),
        .xf_rd_addr  (xf_rd_addr),
        .xf_rd_data  (xf_rd_data[255:192]),
        .xf_clr_en   (xf_clr_en[3]),
        .xf_clr_addr (xf_clr_addr),
        .init_en     (init_en),
        .init_addr   (init_addr),
        .sum_sat     (bank_sum_sat[3]),
        .count_sat   (bank_count_sat[3])
    );

    // TRANSFORM CONTROL
    wire         fft_in_valid;
    wire         fft_in_first;
    wire [21:0]  fft_in_re;
    wire [21:0]  fft_in_im;
    wire         fft_out_valid;
    wire         fft_out_first;
    wire [5:0]   fft_out_pos;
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
    // verilator lint_off UNUSEDSIGNAL
    wire         sep_done;
    // verilator lint_on UNUSEDSIGNAL
    wire         div_in_valid;
    wire [5:0]   div_in_pos;
    wire [21:0]  div_in_ci;
    wire [21:0]  div_in_cm;
    wire [63:0]  div_mask_map;
    wire         div_q_valid;
    wire [5:0]   div_q_pos;
    wire [23:0]  div_q;
    wire         acc_first_frame;
    wire         acc_power_valid;
    wire [3:0]   acc_power_ring;
    wire [5:0]   acc_power_k;
    wire [31:0]  acc_power_value;
    wire         acc_corr_valid;
    wire [3:0]   acc_corr_ring;
    wire [5:0]   acc_corr_pos;
    wire [23:0]  acc_corr_q;
    wire         acc_idle;
    wire         tx_start;
    wire         tx_done;

    xform_ctrl u_xform (
        .clk             (clk),
        .rst             (rst),
        .scan_en         (scan_en),
        .run_start       (run_start),
        .frames          (frames),
        .busy            (xf_busy),
        .run_done        (xf_run_done),
        .frame_xformed   (xf_frame_xformed),
        .xform_cycles    (xf_xform_cycles),
        .frame_taken     (rx_frame_taken),
        .frame_done      (frame_done),
        .frame_done_buf  (frame_done_buf),
        .take_frames     (take_frames),
        .frame_ready     (frame_ready),
        .init_busy       (init_busy),
        .init_en         (init_en),
        .init_addr       (init_addr),
        .xf_buf          (xf_buf),
        .xf_rd_en        (xf_rd_en),
        .xf_rd_addr      (xf_rd_addr),
        .xf_rd_data      (xf_rd_data),
        .xf_clr_en       (xf_clr_en),
        .xf_clr_addr     (xf_clr_addr),
        .fft_in_valid    (fft_in_valid),
        .fft_in_first    (fft_in_first),
        .fft_in_re       (fft_in_re),
        .fft_in_im       (fft_in_im),
        .fft_out_valid   (fft_out_valid),
        .fft_out_first   (fft_out_first),
        .fft_out_pos     (fft_out_pos),
        .fft_out_re      (fft_out_re),
        .fft_out_im      (fft_out_im),
        .fft_busy        (fft_busy),
        .sep_wr_valid    (sep_wr_valid),
        .sep_wr_addr     (sep_wr_addr),
        .sep_wr_re       (sep_wr_re),
        .sep_wr_im       (sep_wr_im),
        .sep_start       (sep_start),
        .sep_feed_valid  (sep_feed_valid),
        .sep_feed_first  (sep_feed_first),
        .sep_feed_re     (sep_feed_re),
        .sep_feed_im     (sep_feed_im),
        .sep_power_valid (sep_power_valid),
        .sep_power_k     (sep_power_k),
        .sep_power_value (sep_power_value),
        .div_in_valid    (div_in_valid),
        .div_in_pos      (div_in_pos),
        .div_in_ci       (div_in_ci),
        .div_in_cm       (div_in_cm),
        .div_mask_map    (div_mask_map),
        .div_q_valid     (div_q_valid),
        .div_q_pos       (div_q_pos),
        .div_q           (div_q),
        .acc_first_frame (acc_first_frame),
        .acc_power_valid (acc_power_valid),
        .acc_power_ring  (acc_power_ring),
        .acc_power_k     (acc_power_k),
        .acc_power_value (acc_power_value),
        .acc_corr_valid  (acc_corr_valid),
        .acc_corr_ring   (acc_corr_ring),
        .acc_corr_pos    (acc_corr_pos),
        .acc_corr_q      (acc_corr_q),
        .acc_idle        (acc_idle),
        .tx_start        (tx_start),
        .tx_done         (tx_done)
    );

    // FFT
    fft_sdf u_fft (
        .clk       (clk),
        .rst       (rst),
        .scan_en   (scan_en),
        .in_valid  (fft_in_valid),
        .in_first  (fft_in_first),
        .in_re     (fft_in_re),
        .in_im     (fft_in_im),
        .out_valid (fft_out_valid),
        .out_first (fft_out_first),
        .out_pos   (fft_out_pos),
        .out_re    (fft_out_re),
        .out_im    (fft_out_im),
        .busy      (fft_busy)
    );

    // SEPARATION
    spec_sep u_sep (
        .clk         (clk),
        .rst         (rst),
        .scan_en     (scan_en),
        .wr_valid    (sep_wr_valid),
        .wr_addr     (sep_wr_addr),
        .wr_re       (sep_wr_re),
        .wr_im       (sep_wr_im),
        .start       (sep_start),
        .feed_valid  (sep_feed_valid),
        .feed_first  (sep_feed_first),
        .feed_re     (sep_feed_re),
        .feed_im     (sep_feed_im),
        .power_valid (sep_power_valid),
        .power_k     (sep_power_k),
        .power_value (sep_power_value),
        .exp_i       (sep_exp_i),
        .exp_m       (sep_exp_m),
        .done        (sep_done)
    );

    // DIVIDER
    corr_div u_div (
        .clk      (clk),
        .rst      (rst),
        .scan_en  (scan_en),
        .in_valid (div_in_valid),
        .in_pos   (div_in_pos),
        .in_ci    (div_in_ci),
        .in_cm    (div_in_cm),
        .exp_i    (sep_exp_i),
        .exp_m    (sep_exp_m),
        .scale    (corr_scale),
        .mask_map (div_mask_map),
        .q_valid  (div_q_valid),
        .q_pos    (div_q_pos),
        .q        (div_q),
        .clamp    (div_clamp)
    );

    // RUNNING SUMS
    wire         ro_req;
    wire [7:0]   ro_addr;
    wire [255:0] ro_data;

    run_accum u_accum (
        .clk         (clk),
        .rst         (rst),
        .scan_en     (scan_en),
        .first_frame (acc_first_frame),
        .power_valid (acc_power_valid),
        .power_ring  (acc_power_ring),
        .power_k     (acc_power_k),
        .power_value (acc_power_value),
        .corr_valid  (acc_corr_valid),
        .corr_ring   (acc_corr_ring),
        .corr_pos    (acc_corr_pos),
        .corr_q      (acc_corr_q),
        .ro_req      (ro_req),
        .ro_addr     (ro_addr),
        .ro_data     (ro_data),
        .idle        (acc_idle),
        .corr_sat    (acc_corr_sat),
        .power_sat   (acc_power_sat)
    );

    // RESULT OUTPUT
    result_tx u_tx (
        .clk           (clk),
        .rst           (rst),
        .scan_en       (scan_en),
        .start         (tx_start),
        .ro_req        (ro_req),
        .ro_addr       (ro_addr),
        .ro_data       (ro_data),
        .m_axis_tdata  (m_axis_tdata),
        .m_axis_tvalid (m_axis_tvalid),
        .m_axis_tready (m_axis_tready),
        .m_axis_tlast  (m_axis_tlast),
        .done          (tx_done)
    );

endmodule
