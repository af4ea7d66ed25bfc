// End-of-run readout of the running sums to the 64-bit result stream.
module result_tx (
    input  wire         clk,
    input  wire         rst,
    input  wire         scan_en,

    input  wire         start,

    output reg          ro_req,
    output reg  [7:0]   ro_addr,
    input  wire [255:0] ro_data,

    output reg  [63:0]  m_axis_tdata,
    output reg          m_axis_tvalid,
    input  wire         m_axis_tready,
    output reg          m_axis_tlast,

    output reg          done
);

    wire       control_clk;
    wire       out_clk;
    wire       hold_clk;

    // STATE
    reg        running;
    reg        fetch_end;
    reg        paused;
    reg        force_read;           // next power fetch must read its word again

    reg [3:0]  next_ring;            // next fetch to issue
    reg        next_power;
    reg [4:0]  next_index;
    reg        next_half;

    reg        issue_valid;          // fetch on ro_req and ro_addr this cycle
    reg [3:0]  issue_ring;
    reg        issue_power;
    reg [4:0]  issue_index;
    reg        issue_half;

    reg        wait_valid;
    reg [3:0]  wait_ring;
    reg        wait_power;
    reg [4:0]  wait_index;
    reg        wait_half;

    reg        land_valid;           // fetch whose data is on ro_data
    reg [3:0]  land_ring;
    reg        land_power;
    reg [4:0]  land_index;
    reg        land_half;

    reg [31:0] low_hold;

    // LANE SELECT
    // Lag 2i sits at position bitrev6(2i) in words 0 to 3, lag 2i + 1 at
    // 32 positions further in words 4 to 7, both in lane bitrev3(i >> 2).
    // A power beat takes lanes 2m and 2m + 1 with m = i mod 4. The lanes are
    // decoded one stage ahead into one-hot selects, so that the fetch fields
    // do not drive the wide multiplexers behind the macro output.
    wire [2:0] wait_upper = wait_power ? {wait_index[1:0], 1'b1} : {wait_index[2], wait_index[3], wait_index[4]};

    reg [7:0] upper_select;     // high word of every beat, and the held low word of a lag pair
    reg [3:0] even_select;      // low word of a power beat
    reg       land_last;

    always @(posedge control_clk) begin
        upper_select <= 8'd1 << wait_upper;
        even_select <= 4'd1 << wait_index[1:0];
        land_last <= (wait_ring == 4'd15) & wait_power & (wait_index == 5'd31);
    end

    reg [31:0] upper_value;
    reg [31:0] even_value;
    integer    lane;

    always @(*) begin
        upper_value = 32'd0;
        even_value = 32'd0;
        for (lane = 0; lane < 8; lane = lane + 1)
            upper_value = upper_value | (ro_data[32*lane +: 32] & {32{upper_select[lane]}});
        for (lane = 0; lane < 4; lane = lane + 1)
            even_value = even_value | (ro_data[64*lane +: 32] & {32{even_select[lane]}});
    end

    wire beat_ready = land_valid & (land_power | land_half);
    wire beat_last = land_last;
    wire out_free = ~m_axis_tvalid | m_axis_tready;
    wire load_out = beat_ready & out_free;

    // A beat that lands while the stream is stalled is dropped and fetched
    // again, since the sums cannot be read ahead without a deeper buffer.
    wire rewind = beat_ready & ~out_free;
    wire accept_last = m_axis_tvalid & m_axis_tready & m_axis_tlast;

    // CLOCK GATES
    clock_gate u_gate_control (
        .clk         (clk),
        .enable      (running | start | done | rst),
        .test_enable (scan_en),
        .gated_clk   (control_clk)
    );

    clock_gate u_gate_out (
        .clk         (clk),
        .enable      (load_out | rst),
        .test_enable (scan_en),
        .gated_clk   (out_clk)
    );

    clock_gate u_gate_hold (
        .clk         (clk),
        .enable      ((land_valid & ~land_power & ~land_half) | rst),
        .test_enable (scan_en),
        .gated_clk   (hold_clk)
    );

    // FETCH ORDER
    wire fetch = running & ~fetch_end & ~paused & ~rewind;
    wire fetch_read = ~next_power | force_read | (next_index[1:0] == 2'd0);

    wire [7:0] corr_addr = {next_ring, 1'b0, next_half, next_index[0], next_index[1]};
    wire [7:0] power_addr = {next_ring, 1'b1, next_index[4:2]};

    always @(posedge control_clk) begin
        if (rst) begin
            running <= 1'b0;
            fetch_end <= 1'b0;
            paused <= 1'b0;
            force_read <= 1'b0;
            done <= 1'b0;
        end else begin
            if (start & ~running)
                running <= 1'b1;
            else if (accept_last)
                running <= 1'b0;

            if (start & ~running)
                fetch_end <= 1'b0;
            else if (rewind)
                fetch_end <= 1'b0;
            else if (fetch & next_power & (next_index == 5'd31) & (next_ring == 4'd15))
                fetch_end <= 1'b1;

            if (rewind)
                paused <= 1'b1;
            else if (out_free)
                paused <= 1'b0;

            if (rewind)
                force_read <= 1'b1;
            else if (fetch & next_power)
                force_read <= 1'b0;

            done <= accept_last;
        end
    end

    always @(posedge control_clk) begin
        if (start & ~running) begin
            next_ring <= 4'd0;
            next_power <= 1'b0;
            next_index <= 5'd0;
            next_half <= 1'b0;
        end else if (rewind) begin
            next_ring <= land_ring;
            next_power <= land_power;
            next_index <= land_index;
            next_half <= 1'b0;
        end else if (fetch) begin
            if (!next_power) begin
                {next_power, next_index, next_half} <= {1'b0, next_index, next_half} + 7'd1;
            end else begin
                next_power <= (next_index != 5'd31);
                next_index <= next_index + 5'd1;
                if (next_index == 5'd31)
                    next_ring <= next_ring + 4'd1;
            end
        end
    end

    // FETCH PIPELINE
    // Fetches behind a dropped beat are discarded with it.
    always @(posedge control_clk) begin
        if (rst) begin
            ro_req <= 1'b0;
            issue_valid <= 1'b0;
            wait_valid <= 1'b0;
            land_valid <= 1'b0;
        end else begin
            ro_req <= fetch & fetch_read;
            issue_valid <= fetch;
            wait_valid <= issue_valid & ~rewind;
            land_valid <= wait_valid & ~rewind;
        end
    end

    always @(posedge control_clk) begin
        ro_addr <= next_power ? power_addr : corr_addr;
        issue_ring <= next_ring;
        issue_power <= next_power;
        issue_index <= next_index;
        issue_half <= next_half;
        wait_ring <= issue_ring;
        wait_power <= issue_power;
        wait_index <= issue_index;
        wait_half <= issue_half;
        land_ring <= wait_ring;
        land_power <= wait_power;
        land_index <= wait_index;
        land_half <= wait_half;
    end

    // OUTPUT
    always @(posedge hold_clk) begin
        low_hold <= upper_value;
    end

    always @(posedge out_clk) begin
        m_axis_tdata <= {upper_value, land_power ? even_value : low_hold};
    end

    always @(posedge out_clk) begin
        if (rst)
            m_axis_tlast <= 1'b0;
        else
            m_axis_tlast <= beat_last;
    end

    always @(posedge control_clk) begin
        if (rst)
            m_axis_tvalid <= 1'b0;
        else if (load_out)
            m_axis_tvalid <= 1'b1;
        else if (m_axis_tready)
            m_axis_tvalid <= 1'b0;
    end

endmodule
