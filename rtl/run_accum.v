// Running sums of correlation and power in the single-port 256 x 256 macro.
module run_accum (
    input  wire         clk,
    input  wire         rst,
    input  wire         scan_en,

    input  wire         first_frame,

    input  wire         power_valid,
    input  wire [3:0]   power_ring,
    input  wire [5:0]   power_k,
    input  wire [31:0]  power_value,

    input  wire         corr_valid,
    input  wire [3:0]   corr_ring,
    input  wire [5:0]   corr_pos,
    input  wire [23:0]  corr_q,

    input  wire         ro_req,
    input  wire [7:0]   ro_addr,
    output wire [255:0] ro_data,

    output reg          idle,
    output reg          corr_sat,
    output reg          power_sat
);

    // STATE
    wire [223:0] power_fill;         // lanes 0 to 6 of the word being gathered
    reg [255:0] power_pend;          // complete word waiting for the port
    reg [7:0]   power_pend_addr;
    reg         power_pend_fresh;
    reg         power_full;
    reg         power_part;

    wire [167:0] corr_fill;
    reg [191:0] corr_pend;
    reg [7:0]   corr_pend_addr;
    reg         corr_pend_fresh;
    reg         corr_full;
    reg         corr_part;

    reg         state_read;
    reg         state_add;
    reg         state_write;
    reg         job_corr;
    reg         job_fresh;
    wire        start_job;

    reg         port_en;
    reg         port_we;
    reg [7:0]   port_addr;
    reg [255:0] write_data;

    wire [255:0] ram_rd_data;

    wire power_last = power_valid & (power_k[2:0] == 3'd7);
    wire corr_last = corr_valid & (corr_pos[2:0] == 3'd7);

    // CLOCK GATES
    wire control_clk;
    wire power_pend_clk;
    wire corr_pend_clk;
    wire write_clk;

    wire control_active = ~idle | power_valid | corr_valid | ro_req | port_en;

    clock_gate u_gate_control (
        .clk         (clk),
        .enable      (control_active | rst),
        .test_enable (scan_en),
        .gated_clk   (control_clk)
    );

    clock_gate u_gate_power_pend (
        .clk         (clk),
        .enable      (power_last | rst),
        .test_enable (scan_en),
        .gated_clk   (power_pend_clk)
    );

    clock_gate u_gate_corr_pend (
        .clk         (clk),
        .enable      (corr_last | rst),
        .test_enable (scan_en),
        .gated_clk   (corr_pend_clk)
    );

    clock_gate u_gate_write (
        .clk         (clk),
        .enable      (start_job | (state_add & ~job_fresh) | rst),
        .test_enable (scan_en),
        .gated_clk   (write_clk)
    );

    // GATHER
    // Each lane has its own gate, so a lane loads only when its value
    // arrives and no hold mux is needed. Lane 7 goes straight into the
    // pending word with the other seven.
    genvar lane;
    generate
        for (lane = 0; lane < 7; lane = lane + 1) begin : gather
            localparam [2:0] INDEX = lane;
            wire power_lane_clk;
            wire corr_lane_clk;
            reg [31:0] power_held;
            reg [23:0] corr_held;

            clock_gate u_gate_power_lane (
                .clk         (clk),
                .enable      ((power_valid & (power_k[2:0] == INDEX)) | rst),
                .test_enable (scan_en),
                .gated_clk   (power_lane_clk)
            );

            clock_gate u_gate_corr_lane (
                .clk         (clk),
                .enable      ((corr_valid & (corr_pos[2:0] == INDEX)) | rst),
                .test_enable (scan_en),
                .gated_clk   (corr_lane_clk)
            );

            always @(posedge power_lane_clk) begin
                power_held <= power_value;
            end

            always @(posedge corr_lane_clk) begin
                corr_held <= corr_q;
            end

            assign power_fill[32 * lane +: 32] = power_held;
            assign corr_fill[24 * lane +: 24] = corr_held;
        end
    endgenerate

    always @(posedge power_pend_clk) begin
        power_pend <= {power_value, power_fill};
        power_pend_addr <= {power_ring, 1'b1, power_k[5:3]};
        power_pend_fresh <= first_frame;
    end

    always @(posedge corr_pend_clk) begin
        corr_pend <= {corr_q, corr_fill};
        corr_pend_addr <= {corr_ring, 1'b0, corr_pos[5:3]};
        corr_pend_fresh <= first_frame;
    end

    // SEQUENCER
    // A job reads its word, adds, and writes it back. In the first frame
    // of a run the read is skipped and the gathered values overwrite the
    // word. A readout read is taken only while nothing is pending.
    wire port_free = ~state_read & ~state_add;
    wire take_ro = ro_req & idle & port_free & ~state_write;
    wire job_ready = power_full | corr_full;
    assign start_job = ~take_ro & port_free & job_ready;
    wire pick_corr = ~power_full;
    wire pick_fresh = pick_corr ? corr_pend_fresh : power_pend_fresh;
    wire [7:0] pick_addr = pick_corr ? corr_pend_addr : power_pend_addr;

    always @(posedge control_clk) begin
        if (rst) begin
            state_read <= 1'b0;
            state_add <= 1'b0;
            state_write <= 1'b0;
            port_en <= 1'b0;
            port_we <= 1'b0;
        end else if (take_ro) begin
            state_read <= 1'b0;
            state_add <= 1'b0;
            state_write <= 1'b0;
            port_en <= 1'b1;
            port_we <= 1'b0;
        end else if (start_job) begin
            state_read <= ~pick_fresh;
            state_add <= pick_fresh;
            state_write <= 1'b0;
            port_en <= ~pick_fresh;
            port_we <= 1'b0;
        end else if (state_read) begin
            state_read <= 1'b0;
            state_add <= 1'b1;
            state_write <= 1'b0;
            port_en <= 1'b0;
            port_we <= 1'b0;
        end else if (state_add) begin
            state_read <= 1'b0;
            state_add <= 1'b0;
            state_write <= 1'b1;
            port_en <= 1'b1;
            port_we <= 1'b1;
        end else begin
            state_read <= 1'b0;
            state_add <= 1'b0;
            state_write <= 1'b0;
            port_en <= 1'b0;
            port_we <= 1'b0;
        end
    end

    always @(posedge control_clk) begin
        if (take_ro)
            port_addr <= ro_addr;
        else if (start_job)
            port_addr <= pick_addr;
    end

    always @(posedge control_clk) begin
        if (start_job) begin
            job_corr <= pick_corr;
            job_fresh <= pick_fresh;
        end
    end

    // PENDING FLAGS
    always @(posedge control_clk) begin
        if (rst) begin
            power_full <= 1'b0;
            corr_full <= 1'b0;
            power_part <= 1'b0;
            corr_part <= 1'b0;
        end else begin
            if (power_last)
                power_full <= 1'b1;
            else if (state_add & ~job_corr)
                power_full <= 1'b0;

            if (corr_last)
                corr_full <= 1'b1;
            else if (state_add & job_corr)
                corr_full <= 1'b0;

            if (power_valid)
                power_part <= ~power_last;

            if (corr_valid)
                corr_part <= ~corr_last;
        end
    end

    always @(posedge control_clk) begin
        if (rst)
            idle <= 1'b0;
        else
            idle <= ~(power_valid | corr_valid | power_part | corr_part | power_full | corr_full
                      | state_read | state_add | state_write);
    end

    // LANE ADDERS
    // Correlation lanes are signed, power lanes unsigned, both saturating.
    // The chosen pending word is loaded into write_data when the job starts
    // and the sum replaces it, so job_corr, which fans out to every lane,
    // stays off the adders. A fresh job skips the sum and writes the word
    // as loaded.
    wire [7:0] lane_overflow;
    wire [255:0] lane_sum;
    wire [255:0] job_value;

    genvar i;
    generate
        for (i = 0; i < 8; i = i + 1) begin : adder
            wire [31:0] corr_value = {{8{corr_pend[24 * i + 23]}}, corr_pend[24 * i +: 24]};
            wire [31:0] old_value = ram_rd_data[32 * i +: 32];
            wire [31:0] new_value = write_data[32 * i +: 32];
            wire        old_top = job_corr & old_value[31];
            wire        new_top = job_corr & new_value[31];
            wire [32:0] raw = {old_top, old_value} + {new_top, new_value};
            wire        signed_overflow = raw[32] ^ raw[31];
            wire [31:0] signed_limit = raw[32] ? 32'h8000_0000 : 32'h7fff_ffff;

            assign lane_overflow[i] = job_corr ? signed_overflow : raw[32];
            assign lane_sum[32 * i +: 32] = ~lane_overflow[i] ? raw[31:0]
                                          : (job_corr ? signed_limit : 32'hffff_ffff);
            assign job_value[32 * i +: 32] = pick_corr ? corr_value : power_pend[32 * i +: 32];
        end
    endgenerate

    always @(posedge write_clk) begin
        if (state_add)
            write_data <= lane_sum;
        else
            write_data <= job_value;
    end

    always @(posedge control_clk) begin
        if (rst) begin
            corr_sat <= 1'b0;
            power_sat <= 1'b0;
        end else begin
            corr_sat <= state_add & ~job_fresh & job_corr & (|lane_overflow);
            power_sat <= state_add & ~job_fresh & ~job_corr & (|lane_overflow);
        end
    end

    // SUMS
    sram_1p_256x256 u_sums (
        .clk     (clk),
        .scan_en (scan_en),
        .en      (port_en),
        .we      (port_we),
        .addr    (port_addr),
        .wr_data (write_data),
        .rd_data (ram_rd_data)
    );

    assign ro_data = ram_rd_data;

endmodule
