`timescale 1ns / 1ps
module bin_bank_tb;

    localparam FRAMES = 8;
    localparam UPDATES = 3000;
    localparam [19:0] SUM_MAX = 20'hfffff;
    localparam [7:0] COUNT_MAX = 8'hff;

    reg clk = 1'b0;
    always #0.5 clk = ~clk;

    reg        rst;
    reg        scan_en;
    reg        upd_valid;
    reg [6:0]  upd_addr;
    reg        upd_half;
    reg        upd_buf;
    reg [12:0] upd_sum;
    reg [1:0]  upd_count;
    reg        xf_buf;
    reg        xf_rd_en;
    reg [6:0]  xf_rd_addr;
    reg        xf_clr_en;
    reg [6:0]  xf_clr_addr;
    reg        init_en;
    reg [6:0]  init_addr;
    wire [63:0] xf_rd_data;
    wire       sum_sat;
    wire       count_sat;

    bin_bank dut (
        .clk         (clk),
        .rst         (rst),
        .scan_en     (scan_en),
        .upd_valid   (upd_valid),
        .upd_addr    (upd_addr),
        .upd_half    (upd_half),
        .upd_buf     (upd_buf),
        .upd_sum     (upd_sum),
        .upd_count   (upd_count),
        .xf_buf      (xf_buf),
        .xf_rd_en    (xf_rd_en),
        .xf_rd_addr  (xf_rd_addr),
        .xf_rd_data  (xf_rd_data),
        .xf_clr_en   (xf_clr_en),
        .xf_clr_addr (xf_clr_addr),
        .init_en     (init_en),
        .init_addr   (init_addr),
        .sum_sat     (sum_sat),
        .count_sat   (count_sat)
    );

    // REFERENCE
    reg [55:0] ref_a [0:127];
    reg [55:0] ref_b [0:127];

    integer errors = 0;
    integer seed = 1;
    integer expected_sum_sat = 0;
    integer expected_count_sat = 0;
    integer seen_sum_sat = 0;
    integer seen_count_sat = 0;
    integer hits_write = 0;
    integer hits_held = 0;
    integer i;

    reg        xf_check_now = 1'b0;  // transform read to check at this edge
    reg [55:0] xf_expect_now;
    reg [6:0]  xf_addr_now;

    function [55:0] apply;
        input [55:0] word;
        input        half;
        input [12:0] sum;
        input [1:0]  count;
        reg   [20:0] s;
        reg   [8:0]  c;
        begin
            s = (half ? word[47:28] : word[19:0]) + sum;
            c = (half ? word[55:48] : word[27:20]) + count;
            if (s[20]) begin
                s = {1'b0, SUM_MAX};
                expected_sum_sat = expected_sum_sat + 1;
            end
            if (c[8]) begin
                c = {1'b0, COUNT_MAX};
                expected_count_sat = expected_count_sat + 1;
            end
            apply = half ? {c[7:0], s[19:0], word[27:0]} : {word[55:28], c[7:0], s[19:0]};
        end
    endfunction

    // MONITORS
    always @(posedge clk) begin
        if (!rst) begin
            if (sum_sat)
                seen_sum_sat = seen_sum_sat + 1;
            if (count_sat)
                seen_count_sat = seen_count_sat + 1;
            if (dut.from_write_a || dut.from_write_b)
                hits_write = hits_write + (dut.add_valid ? 1 : 0);
            if (dut.from_held)
                hits_held = hits_held + (dut.add_valid ? 1 : 0);
            if (dut.entry_valid && xf_rd_en && dut.entry_buf == xf_buf) begin
                $display("ERROR: accumulate and transform read on buffer %0d at %0t", xf_buf, $time);
                errors = errors + 1;
            end
            if (dut.add_valid && xf_clr_en && dut.add_buf == xf_buf) begin
                $display("ERROR: accumulate and transform clear on buffer %0d at %0t", xf_buf, $time);
                errors = errors + 1;
            end
        end
    end

    // Checked just before the edge so that a change of xf_buf in the cycle
    // after the request is seen.
    always @(posedge clk) begin
        if (xf_check_now && xf_rd_data !== {8'd0, xf_expect_now}) begin
            if (errors < 20)
                $display("ERROR: transform read of word %0d gave %h, expected %h",
                         xf_addr_now, xf_rd_data, xf_expect_now);
            errors = errors + 1;
        end
    end

    // STIMULUS HELPERS
    task idle_inputs;
        begin
            upd_valid = 1'b0;
            xf_rd_en = 1'b0;
            xf_clr_en = 1'b0;
            init_en = 1'b0;
        end
    endtask

    task compare_buffers;
        input [255:0] label;
        integer a;
        begin
            for (a = 0; a < 128; a = a + 1) begin
                if (dut.u_buf_a.u_ram.mem[a] !== {8'd0, ref_a[a]}) begin
                    if (errors < 20)
                        $display("ERROR: %0s buffer 0 word %0d is %h, expected %h", label, a, dut.u_buf_a.u_ram.mem[a], ref_a[a]);
                    errors = errors + 1;
                end
                if (dut.u_buf_b.u_ram.mem[a] !== {8'd0, ref_b[a]}) begin
                    if (errors < 20)
                        $display("ERROR: %0s buffer 1 word %0d is %h, expected %h", label, a, dut.u_buf_b.u_ram.mem[a], ref_b[a]);
                    errors = errors + 1;
                end
            end
        end
    endtask

    // TRAFFIC STATE
    integer frame;
    integer issued;
    integer cycle;
    integer xf_pending;
    integer xf_start;
    integer xf_frame;
    integer xf_next;
    integer clear_next;
    integer clear_due [0:127];
    reg     xf_active;
    reg     xf_check;
    reg [55:0] xf_expect;
    reg [6:0]  hot [0:2];
    reg [6:0]  recent [0:2];
    reg [6:0]  last_addr;
    reg        last_half;
    reg [6:0]  addr_pick;
    reg        half_pick;
    integer    roll;
    integer    latency_edges;

    initial begin
        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
        $display("bin_bank_tb seed %0d", seed);

        rst = 1'b1;
        scan_en = 1'b0;
        idle_inputs;
        upd_addr = 7'd0;
        upd_half = 1'b0;
        upd_buf = 1'b0;
        upd_sum = 13'd0;
        upd_count = 2'd0;
        xf_buf = 1'b0;
        xf_rd_addr = 7'd0;
        xf_clr_addr = 7'd0;
        init_addr = 7'd0;

        // Garbage left by power-up must be removed by the init clear.
        for (i = 0; i < 128; i = i + 1) begin
            dut.u_buf_a.u_ram.mem[i] = {$random(seed), $random(seed)};
            dut.u_buf_b.u_ram.mem[i] = {$random(seed), $random(seed)};
            ref_a[i] = 56'd0;
            ref_b[i] = 56'd0;
        end

        repeat (4) @(negedge clk);
        rst = 1'b0;

        // INIT CLEAR
        for (i = 0; i < 128; i = i + 1) begin
            init_en = 1'b1;
            init_addr = i[6:0];
            @(negedge clk);
        end
        idle_inputs;
        repeat (3) @(negedge clk);
        compare_buffers("init");

        // SHIFT MODE BLOCKS WRITES
        scan_en = 1'b1;
        upd_valid = 1'b1;
        upd_addr = 7'd9;
        upd_buf = 1'b0;
        upd_sum = 13'd100;
        upd_count = 2'd1;
        @(negedge clk);
        upd_valid = 1'b0;
        repeat (4) @(negedge clk);
        scan_en = 1'b0;
        @(negedge clk);
        compare_buffers("shift");

        // LATENCY
        upd_valid = 1'b1;
        upd_addr = 7'd5;
        upd_half = 1'b1;
        upd_buf = 1'b1;
        upd_sum = 13'd77;
        upd_count = 2'd1;
        ref_b[5] = apply(ref_b[5], 1'b1, 13'd77, 2'd1);
        @(posedge clk);
        #0.1;
        upd_valid = 1'b0;
        latency_edges = 0;
        while (dut.u_buf_b.u_ram.mem[5] !== {8'd0, ref_b[5]} && latency_edges < 8) begin
            @(posedge clk);
            #0.1;
            latency_edges = latency_edges + 1;
        end
        $display("entry to write: %0d edges", latency_edges);
        if (latency_edges != 3) begin
            $display("ERROR: update written %0d edges after entry, expected 3", latency_edges);
            errors = errors + 1;
        end
        @(negedge clk);

        // FRAMES
        // Frame f fills buffer f mod 2 while the transform reads and clears
        // the buffer of frame f - 1.
        frame = 0;
        issued = 0;
        cycle = 0;
        xf_pending = -1;
        xf_start = 0;
        xf_active = 1'b0;
        xf_check = 1'b0;
        xf_frame = -1;
        xf_next = 0;
        clear_next = 0;
        last_addr = 7'd0;
        last_half = 1'b0;
        for (i = 0; i < 3; i = i + 1) begin
            hot[i] = $random(seed);
            recent[i] = 7'd0;
        end

        while (frame < FRAMES || xf_active || xf_pending >= 0) begin
            // last cycle's transform read is checked at the coming edge
            xf_check_now = xf_check;
            xf_expect_now = xf_expect;
            xf_addr_now = xf_rd_addr;
            idle_inputs;
            xf_check = 1'b0;

            // updates
            if (frame < FRAMES && issued < UPDATES && (($random(seed) & 3) != 0 || issued < 3)) begin
                roll = {$random(seed)} % 100;
                if (frame > 0 && issued < 3) begin
                    addr_pick = recent[issued];
                    half_pick = $random(seed);
                end else if (roll < 20) begin
                    addr_pick = last_addr;
                    half_pick = last_half;
                end else if (roll < 35) begin
                    addr_pick = last_addr;
                    half_pick = ~last_half;
                end else if (roll < 70) begin
                    addr_pick = hot[{$random(seed)} % 3];
                    half_pick = $random(seed);
                end else begin
                    addr_pick = $random(seed);
                    half_pick = $random(seed);
                end
                upd_valid = 1'b1;
                upd_addr = addr_pick;
                upd_half = half_pick;
                upd_buf = frame[0];
                upd_sum = (roll < 50) ? 13'h1fff - ($random(seed) & 13'h00ff) : $random(seed);
                upd_count = $random(seed);
                if (frame[0])
                    ref_b[addr_pick] = apply(ref_b[addr_pick], half_pick, upd_sum, upd_count);
                else
                    ref_a[addr_pick] = apply(ref_a[addr_pick], half_pick, upd_sum, upd_count);
                last_addr = addr_pick;
                last_half = half_pick;
                recent[2] = recent[1];
                recent[1] = recent[0];
                recent[0] = addr_pick;
                issued = issued + 1;
            end

            // next frame once its buffer has been cleared, the last one left
            // in its buffer for the final comparison
            if (frame < FRAMES && issued == UPDATES && !xf_active && xf_pending < 0) begin
                if (frame < FRAMES - 1) begin
                    xf_pending = frame;
                    xf_start = cycle + 4;
                end
                frame = frame + 1;
                issued = 0;
                for (i = 0; i < 3; i = i + 1)
                    hot[i] = $random(seed);
            end

            // The transform starts four cycles after the last update, the
            // earliest read that follows its write.
            if (xf_pending >= 0 && cycle >= xf_start) begin
                xf_active = 1'b1;
                xf_frame = xf_pending;
                xf_pending = -1;
                xf_next = 0;
                clear_next = 0;
            end

            // transform read and clear of the finished buffer
            if (xf_active) begin
                xf_buf = xf_frame[0];
                if (xf_next < 128 && ($random(seed) % 5) != 0) begin
                    xf_rd_en = 1'b1;
                    xf_rd_addr = xf_next[6:0];
                    xf_expect = xf_frame[0] ? ref_b[xf_next] : ref_a[xf_next];
                    xf_check = 1'b1;
                    clear_due[xf_next] = cycle + ({$random(seed)} % 4);
                    xf_next = xf_next + 1;
                end
                if (clear_next < xf_next && clear_due[clear_next] <= cycle) begin
                    xf_clr_en = 1'b1;
                    xf_clr_addr = clear_next[6:0];
                    if (xf_frame[0])
                        ref_b[clear_next] = 56'd0;
                    else
                        ref_a[clear_next] = 56'd0;
                    clear_next = clear_next + 1;
                    if (clear_next == 128)
                        xf_active = 1'b0;
                end
            end

            // buffer select is free while the transform ports are idle
            if (!xf_rd_en && !xf_clr_en)
                xf_buf = $random(seed);

            cycle = cycle + 1;
            @(negedge clk);
        end

        idle_inputs;
        xf_check_now = 1'b0;
        repeat (4) @(negedge clk);
        compare_buffers("final");

        if (seen_sum_sat != expected_sum_sat || seen_count_sat != expected_count_sat) begin
            $display("ERROR: saturation pulses sum %0d count %0d, expected %0d %0d",
                     seen_sum_sat, seen_count_sat, expected_sum_sat, expected_count_sat);
            errors = errors + 1;
        end
        if (hits_write == 0 || hits_held == 0 || dut.u_buf_a.u_ram.collisions == 0) begin
            $display("ERROR: forwarding paths not exercised");
            errors = errors + 1;
        end

        $display("frames %0d, forwarded from write register %0d, from held word %0d, read-write collisions %0d %0d",
                 FRAMES, hits_write, hits_held, dut.u_buf_a.u_ram.collisions, dut.u_buf_b.u_ram.collisions);
        $display("saturations sum %0d count %0d", seen_sum_sat, seen_count_sat);
        if (errors == 0)
            $display("PASS bin_bank_tb");
        else
            $display("FAIL bin_bank_tb errors %0d", errors);
        $finish;
    end

endmodule
