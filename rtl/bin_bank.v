// Bin bank holding two frame buffers behind a forwarding accumulate loop.
module bin_bank (
    input  wire        clk,
    input  wire        rst,
    input  wire        scan_en,

    input  wire        upd_valid,
    input  wire [6:0]  upd_addr,
    input  wire        upd_half,
    input  wire        upd_buf,
    input  wire [12:0] upd_sum,
    input  wire [1:0]  upd_count,

    input  wire        xf_buf,
    input  wire        xf_rd_en,
    input  wire [6:0]  xf_rd_addr,
    output wire [63:0] xf_rd_data,
    input  wire        xf_clr_en,
    input  wire [6:0]  xf_clr_addr,

    input  wire        init_en,
    input  wire [6:0]  init_addr,

    output reg         sum_sat,
    output reg         count_sat
);

    // STATE
    reg        entry_valid;
    reg [6:0]  entry_addr;
    reg        entry_half;
    reg        entry_buf;
    reg [12:0] entry_sum;
    reg [1:0]  entry_count;

    reg        add_valid;
    reg [6:0]  add_addr;
    reg        add_half;
    reg        add_buf;
    reg [12:0] add_sum;
    reg [1:0]  add_count;
    reg        from_write_a;         // one-hot source of the old word
    reg        from_write_b;
    reg        from_held;
    reg        from_ram_a;
    reg        from_ram_b;

    reg        write_valid;          // write register holds an accumulated word
    reg        write_buf;
    reg        write_a_en;
    reg [6:0]  write_a_addr;
    reg [55:0] write_a_data;
    reg        write_b_en;
    reg [6:0]  write_b_addr;
    reg [55:0] write_b_data;

    reg [55:0] held_data;            // word written at the previous edge

    reg        xf_data_buf;

    wire [63:0] ram_a_rd_data;
    wire [63:0] ram_b_rd_data;

    // CLOCK GATES
    wire pipe_clk;
    wire write_a_clk;
    wire write_b_clk;

    wire accumulate_a = add_valid & ~add_buf;
    wire accumulate_b = add_valid & add_buf;
    wire clear_a = xf_clr_en & ~xf_buf;
    wire clear_b = xf_clr_en & xf_buf;

    wire pipe_active = upd_valid | entry_valid | add_valid | write_valid | xf_rd_en;
    wire write_a_active = accumulate_a | clear_a | init_en | write_a_en;
    wire write_b_active = accumulate_b | clear_b | init_en | write_b_en;

    clock_gate u_gate_pipe (
        .clk         (clk),
        .enable      (pipe_active | rst),
        .test_enable (scan_en),
        .gated_clk   (pipe_clk)
    );

    clock_gate u_gate_write_a (
        .clk         (clk),
        .enable      (write_a_active | rst),
        .test_enable (scan_en),
        .gated_clk   (write_a_clk)
    );

    clock_gate u_gate_write_b (
        .clk         (clk),
        .enable      (write_b_active | rst),
        .test_enable (scan_en),
        .gated_clk   (write_b_clk)
    );

    // ENTRY
    always @(posedge pipe_clk) begin
        if (rst)
            entry_valid <= 1'b0;
        else
            entry_valid <= upd_valid;
    end

    always @(posedge pipe_clk) begin
        entry_addr <= upd_addr;
        entry_half <= upd_half;
        entry_buf <= upd_buf;
        entry_sum <= upd_sum;
        entry_count <= upd_count;
    end

    // READ PORTS
    // The transform request reaches the macro through one mux so that its
    // data returns one cycle after the request. Accumulate and transform
    // never use one buffer in the same cycle.
    wire xf_read_a = xf_rd_en & ~xf_buf;
    wire xf_read_b = xf_rd_en & xf_buf;

    wire       ram_a_rd_en = xf_read_a | (entry_valid & ~entry_buf);
    wire [6:0] ram_a_rd_addr = xf_read_a ? xf_rd_addr : entry_addr;
    wire       ram_b_rd_en = xf_read_b | (entry_valid & entry_buf);
    wire [6:0] ram_b_rd_addr = xf_read_b ? xf_rd_addr : entry_addr;

    always @(posedge pipe_clk) begin
        if (xf_rd_en)
            xf_data_buf <= xf_buf;
    end

    assign xf_rd_data = xf_data_buf ? ram_b_rd_data : ram_a_rd_data;

    // FORWARDING SELECT
    // Decided one stage early so that only an AND-OR sits between the macro
    // output and the adders.
    wire [6:0] written_addr = write_buf ? write_b_addr : write_a_addr;

    wire same_as_add = add_valid & (add_buf == entry_buf) & (add_addr == entry_addr);
    wire same_as_written = write_valid & (write_buf == entry_buf) & (written_addr == entry_addr);

    always @(posedge pipe_clk) begin
        if (rst) begin
            add_valid <= 1'b0;
            from_write_a <= 1'b0;
            from_write_b <= 1'b0;
            from_held <= 1'b0;
            from_ram_a <= 1'b0;
            from_ram_b <= 1'b0;
        end else begin
            add_valid <= entry_valid;
            from_write_a <= same_as_add & ~entry_buf;
            from_write_b <= same_as_add & entry_buf;
            from_held <= ~same_as_add & same_as_written;
            from_ram_a <= ~same_as_add & ~same_as_written & ~entry_buf;
            from_ram_b <= ~same_as_add & ~same_as_written & entry_buf;
        end
    end

    always @(posedge pipe_clk) begin
        add_addr <= entry_addr;
        add_half <= entry_half;
        add_buf <= entry_buf;
        add_sum <= entry_sum;
        add_count <= entry_count;
    end

    // SATURATING ADD
    wire [55:0] old_word = ({56{from_write_a}} & write_a_data)
                         | ({56{from_write_b}} & write_b_data)
                         | ({56{from_held}} & held_data)
                         | ({56{from_ram_a}} & ram_a_rd_data[55:0])
                         | ({56{from_ram_b}} & ram_b_rd_data[55:0]);

    // Both halves have an adder, the idle one adding zero, so the half
    // select stays off the macro-to-register path.
    wire [12:0] low_sum_addend = add_half ? 13'd0 : add_sum;
    wire [1:0]  low_count_addend = add_half ? 2'd0 : add_count;
    wire [12:0] high_sum_addend = add_half ? add_sum : 13'd0;
    wire [1:0]  high_count_addend = add_half ? add_count : 2'd0;

    wire [20:0] low_sum_raw = {1'b0, old_word[19:0]} + {8'd0, low_sum_addend};
    wire [8:0]  low_count_raw = {1'b0, old_word[27:20]} + {7'd0, low_count_addend};
    wire [20:0] high_sum_raw = {1'b0, old_word[47:28]} + {8'd0, high_sum_addend};
    wire [8:0]  high_count_raw = {1'b0, old_word[55:48]} + {7'd0, high_count_addend};

    wire [19:0] low_sum = low_sum_raw[20] ? 20'hfffff : low_sum_raw[19:0];
    wire [7:0]  low_count = low_count_raw[8] ? 8'hff : low_count_raw[7:0];
    wire [19:0] high_sum = high_sum_raw[20] ? 20'hfffff : high_sum_raw[19:0];
    wire [7:0]  high_count = high_count_raw[8] ? 8'hff : high_count_raw[7:0];

    wire [55:0] new_word = {high_count, high_sum, low_count, low_sum};

    always @(posedge pipe_clk) begin
        if (rst) begin
            sum_sat <= 1'b0;
            count_sat <= 1'b0;
        end else begin
            sum_sat <= add_valid & (low_sum_raw[20] | high_sum_raw[20]);
            count_sat <= add_valid & (low_count_raw[8] | high_count_raw[8]);
        end
    end

    // WRITE REGISTERS
    always @(posedge pipe_clk) begin
        if (rst)
            write_valid <= 1'b0;
        else
            write_valid <= add_valid;
    end

    always @(posedge pipe_clk) begin
        write_buf <= add_buf;
        held_data <= write_buf ? write_b_data : write_a_data;
    end

    always @(posedge write_a_clk) begin
        if (rst)
            write_a_en <= 1'b0;
        else
            write_a_en <= accumulate_a | clear_a | init_en;
    end

    always @(posedge write_a_clk) begin
        write_a_addr <= accumulate_a ? add_addr : (clear_a ? xf_clr_addr : init_addr);
        write_a_data <= accumulate_a ? new_word : 56'd0;
    end

    always @(posedge write_b_clk) begin
        if (rst)
            write_b_en <= 1'b0;
        else
            write_b_en <= accumulate_b | clear_b | init_en;
    end

    always @(posedge write_b_clk) begin
        write_b_addr <= accumulate_b ? add_addr : (clear_b ? xf_clr_addr : init_addr);
        write_b_data <= accumulate_b ? new_word : 56'd0;
    end

    // BUFFERS
    sram_2p_128x64 u_buf_a (
        .clk     (clk),
        .scan_en (scan_en),
        .rd_en   (ram_a_rd_en),
        .rd_addr (ram_a_rd_addr),
        .rd_data (ram_a_rd_data),
        .wr_en   (write_a_en),
        .wr_addr (write_a_addr),
        .wr_data ({8'd0, write_a_data})
    );

    sram_2p_128x64 u_buf_b (
        .clk     (clk),
        .scan_en (scan_en),
        .rd_en   (ram_b_rd_en),
        .rd_addr (ram_b_rd_addr),
        .rd_data (ram_b_rd_data),
        .wr_en   (write_b_en),
        .wr_addr (write_b_addr),
        .wr_data ({8'd0, write_b_data})
    );

endmodule
