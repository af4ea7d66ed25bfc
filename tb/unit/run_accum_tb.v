`timescale 1ns / 1ps
module run_accum_tb;

    localparam FRAMES = 4;

    reg clk = 1'b0;
    always #0.5 clk = ~clk;

    reg         rst;
    reg         scan_en;
    reg         first_frame;
    reg         power_valid;
    reg [3:0]   power_ring;
    reg [5:0]   power_k;
    reg [31:0]  power_value;
    reg         corr_valid;
    reg [3:0]   corr_ring;
    reg [5:0]   corr_pos;
    reg [23:0]  corr_q;
    reg         start;
    reg         m_axis_tready;

    wire        ro_req;
    wire [7:0]  ro_addr;
    wire [255:0] ro_data;
    wire        idle;
    wire        corr_sat;
    wire        power_sat;
    wire [63:0] m_axis_tdata;
    wire        m_axis_tvalid;
    wire        m_axis_tlast;
    wire        done;

    run_accum u_accum (
        .clk         (clk),
        .rst         (rst),
        .scan_en     (scan_en),
        .first_frame (first_frame),
        .power_valid (power_valid),
        .power_ring  (power_ring),
        .power_k     (power_k),
        .power_value (power_value),
        .corr_valid  (corr_valid),
        .corr_ring   (corr_ring),
        .corr_pos    (corr_pos),
        .corr_q      (corr_q),
        .ro_req      (ro_req),
        .ro_addr     (ro_addr),
        .ro_data     (ro_data),
        .idle        (idle),
        .corr_sat    (corr_sat),
        .power_sat   (power_sat)
    );

    result_tx u_tx (
        .clk           (clk),
        .rst           (rst),
        .scan_en       (scan_en),
        .start         (start),
        .ro_req        (ro_req),
        .ro_addr       (ro_addr),
        .ro_data       (ro_data),
        .m_axis_tdata  (m_axis_tdata),
        .m_axis_tvalid (m_axis_tvalid),
        .m_axis_tready (m_axis_tready),
        .m_axis_tlast  (m_axis_tlast),
        .done          (done)
    );

    // REFERENCE
    reg [31:0] ref_corr [0:1023];    // ring * 64 + position
    reg [31:0] ref_power [0:1023];   // ring * 64 + frequency

    integer errors = 0;
    integer seed = 1;
    integer expected_corr_sat = 0;
    integer expected_power_sat = 0;
    integer seen_corr_sat = 0;
    integer seen_power_sat = 0;
    reg     word_corr_sat;
    reg     word_power_sat;
    integer i;

    function [5:0] bitrev6;
        input [5:0] v;
        bitrev6 = {v[0], v[1], v[2], v[3], v[4], v[5]};
    endfunction

    task add_corr;
        input [3:0]  ring;
        input [5:0]  pos;
        input [23:0] q;
        reg   [32:0] s;
        reg   [31:0] old;
        begin
            old = ref_corr[ring * 64 + pos];
            if (first_frame) begin
                ref_corr[ring * 64 + pos] = {{8{q[23]}}, q};
            end else begin
                s = {old[31], old} + {{9{q[23]}}, q};
                if (s[32] != s[31]) begin
                    ref_corr[ring * 64 + pos] = s[32] ? 32'h8000_0000 : 32'h7fff_ffff;
                    word_corr_sat = 1'b1;
                end else begin
                    ref_corr[ring * 64 + pos] = s[31:0];
                end
            end
            if (pos[2:0] == 3'd7) begin
                if (word_corr_sat)
                    expected_corr_sat = expected_corr_sat + 1;
                word_corr_sat = 1'b0;
            end
        end
    endtask

    task add_power;
        input [3:0]  ring;
        input [5:0]  k;
        input [31:0] v;
        reg   [32:0] s;
        begin
            if (first_frame) begin
                ref_power[ring * 64 + k] = v;
            end else begin
                s = {1'b0, ref_power[ring * 64 + k]} + {1'b0, v};
                if (s[32]) begin
                    ref_power[ring * 64 + k] = 32'hffff_ffff;
                    word_power_sat = 1'b1;
                end else begin
                    ref_power[ring * 64 + k] = s[31:0];
                end
            end
            if (k[2:0] == 3'd7) begin
                if (word_power_sat)
                    expected_power_sat = expected_power_sat + 1;
                word_power_sat = 1'b0;
            end
        end
    endtask

    // Sets one sum in the macro and in the reference, to reach the limits
    // without hundreds of frames.
    task poke;
        input        power;
        input [3:0]  ring;
        input [5:0]  index;
        input [31:0] value;
        reg   [7:0]  word;
        reg   [2:0]  lane;
        begin
            word = power ? {ring, 1'b1, index[5:3]} : {ring, 1'b0, index[5:3]};
            lane = index[2:0];
            u_accum.u_sums.u_ram.mem[word][32 * lane +: 32] = value;
            if (power)
                ref_power[ring * 64 + index] = value;
            else
                ref_corr[ring * 64 + index] = value;
        end
    endtask

    // MONITORS
    reg         hold_check = 1'b0;
    reg [63:0]  hold_data;
    reg         hold_last;
    integer     beat = 0;
    reg         reading = 1'b0;
    integer     done_count = 0;
    integer     ring_now;
    integer     index_now;
    reg [63:0]  expect_beat;

    always @(posedge clk) begin
        if (rst)
            hold_check = 1'b0;
        if (!rst) begin
            if (corr_sat)
                seen_corr_sat = seen_corr_sat + 1;
            if (power_sat)
                seen_power_sat = seen_power_sat + 1;
            if (ro_req && !idle) begin
                $display("ERROR: readout request while run_accum is busy at %0t", $time);
                errors = errors + 1;
            end
            if (u_accum.power_full && power_valid && power_k[2:0] == 3'd7
                    && !(u_accum.state_add && !u_accum.job_corr)) begin
                $display("ERROR: power word overwritten before its add at %0t", $time);
                errors = errors + 1;
            end
            if (u_accum.corr_full && corr_valid && corr_pos[2:0] == 3'd7
                    && !(u_accum.state_add && u_accum.job_corr)) begin
                $display("ERROR: correlation word overwritten before its add at %0t", $time);
                errors = errors + 1;
            end

            // stream rules
            if (hold_check) begin
                if (!m_axis_tvalid || m_axis_tdata !== hold_data || m_axis_tlast !== hold_last) begin
                    $display("ERROR: stalled beat changed at %0t", $time);
                    errors = errors + 1;
                end
            end
            hold_check = m_axis_tvalid && !m_axis_tready;
            hold_data = m_axis_tdata;
            hold_last = m_axis_tlast;

            if (m_axis_tvalid && m_axis_tready) begin
                if (!reading || beat >= 1024) begin
                    $display("ERROR: beat outside a readout at %0t", $time);
                    errors = errors + 1;
                end else begin
                    ring_now = beat / 64;
                    index_now = beat % 32;
                    if (beat % 64 < 32)
                        expect_beat = {ref_corr[ring_now * 64 + bitrev6(2 * index_now + 1)],
                                       ref_corr[ring_now * 64 + bitrev6(2 * index_now)]};
                    else
                        expect_beat = {ref_power[ring_now * 64 + 2 * index_now + 1],
                                       ref_power[ring_now * 64 + 2 * index_now]};
                    if (m_axis_tdata !== expect_beat) begin
                        if (errors < 20)
                            $display("ERROR: beat %0d is %h, expected %h", beat, m_axis_tdata, expect_beat);
                        errors = errors + 1;
                    end
                    if (m_axis_tlast !== (beat == 1023)) begin
                        $display("ERROR: tlast %b on beat %0d", m_axis_tlast, beat);
                        errors = errors + 1;
                    end
                end
                beat = beat + 1;
            end
            if (done)
                done_count = done_count + 1;
        end
    end

    // STREAMS
    // Ring r's power stream starts at power_start[r], its correlation
    // stream some tens of cycles later, possibly over the tail of the power
    // stream and the head of the next ring's.
    integer power_start [0:15];
    integer corr_start [0:15];
    integer frame_length;
    integer t;
    integer r;
    integer pr;
    integer cr;
    integer big_ring;
    reg [2:0] lane_pick;

    task run_frame;
        input is_first;
        begin
            power_start[0] = 2 + {$random(seed)} % 8;
            corr_start[0] = power_start[0] + 20 + {$random(seed)} % 80;
            for (r = 1; r < 16; r = r + 1) begin
                power_start[r] = power_start[r - 1] + 64 + {$random(seed)} % 60;
                corr_start[r] = power_start[r] + 20 + {$random(seed)} % 80;
                if (corr_start[r] < corr_start[r - 1] + 64)
                    corr_start[r] = corr_start[r - 1] + 64;
            end
            frame_length = corr_start[15] + 64;
            first_frame = is_first;
            word_corr_sat = 1'b0;
            word_power_sat = 1'b0;
            pr = 0;
            cr = 0;
            for (t = 0; t < frame_length; t = t + 1) begin
                power_valid = 1'b0;
                corr_valid = 1'b0;
                if (pr < 16 && t >= power_start[pr]) begin
                    power_valid = 1'b1;
                    power_ring = pr;
                    power_k = t - power_start[pr];
                    if (pr == big_ring)
                        power_value = 32'h3fff_ffff - ($random(seed) & 32'hffff);
                    else
                        power_value = {$random(seed)} % 32'h0100_0000;
                    add_power(power_ring, power_k, power_value);
                    if (power_k == 6'd63)
                        pr = pr + 1;
                end
                if (cr < 16 && t >= corr_start[cr]) begin
                    corr_valid = 1'b1;
                    corr_ring = cr;
                    corr_pos = t - corr_start[cr];
                    if (cr == big_ring)
                        corr_q = corr_pos[0] ? 24'h7fffff : 24'h800000;
                    else
                        corr_q = $random(seed);
                    add_corr(corr_ring, corr_pos, corr_q);
                    if (corr_pos == 6'd63)
                        cr = cr + 1;
                end
                @(negedge clk);
            end
            power_valid = 1'b0;
            corr_valid = 1'b0;
            t = 0;
            while (!idle && t < 100) begin
                @(negedge clk);
                t = t + 1;
            end
            if (!idle) begin
                $display("ERROR: run_accum not idle after the frame");
                errors = errors + 1;
            end
        end
    endtask

    // READOUT
    integer ready_mode;
    integer cycles;

    always @(negedge clk) begin
        if (ready_mode == 0)
            m_axis_tready = 1'b1;
        else if (ready_mode == 1)
            m_axis_tready = ($random(seed) & 1);
        else if (ready_mode == 2)
            m_axis_tready = (({$random(seed)} % 16) == 0) ? ~m_axis_tready : m_axis_tready;
        else
            m_axis_tready = 1'b0;
    end

    task readout;
        input integer mode;
        begin
            ready_mode = mode;
            beat = 0;
            done_count = 0;
            reading = 1'b1;
            start = 1'b1;
            @(negedge clk);
            start = 1'b0;
            cycles = 1;
            while (done_count == 0 && cycles < 20000) begin
                @(negedge clk);
                cycles = cycles + 1;
            end
            repeat (4) @(negedge clk);
            reading = 1'b0;
            if (beat != 1024 || done_count != 1) begin
                $display("ERROR: readout gave %0d beats and %0d done pulses", beat, done_count);
                errors = errors + 1;
            end
            $display("readout with ready mode %0d: %0d cycles from start to done", mode, cycles);
            ready_mode = 0;
        end
    endtask

    // Core reset in the middle of a readout drops the stream at once and
    // leaves the sums in place.
    task readout_reset;
        begin
            ready_mode = 1;
            beat = 0;
            reading = 1'b1;
            start = 1'b1;
            @(negedge clk);
            start = 1'b0;
            repeat (100 + {$random(seed)} % 900) @(negedge clk);
            rst = 1'b1;
            @(negedge clk);
            for (i = 0; i < 15; i = i + 1) begin
                if (m_axis_tvalid || ro_req || idle || done) begin
                    $display("ERROR: outputs active during reset");
                    errors = errors + 1;
                end
                @(negedge clk);
            end
            rst = 1'b0;
            reading = 1'b0;
            repeat (4) @(negedge clk);
            if (m_axis_tvalid || !idle) begin
                $display("ERROR: state after reset tvalid %b idle %b", m_axis_tvalid, idle);
                errors = errors + 1;
            end
            ready_mode = 0;
        end
    endtask

    // SEQUENCE
    integer run;
    integer frame;

    initial begin
        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
        $display("run_accum_tb seed %0d", seed);

        rst = 1'b1;
        scan_en = 1'b0;
        first_frame = 1'b0;
        power_valid = 1'b0;
        power_ring = 4'd0;
        power_k = 6'd0;
        power_value = 32'd0;
        corr_valid = 1'b0;
        corr_ring = 4'd0;
        corr_pos = 6'd0;
        corr_q = 24'd0;
        start = 1'b0;
        ready_mode = 0;
        big_ring = 16;

        // stale sums of an earlier run
        for (i = 0; i < 256; i = i + 1)
            u_accum.u_sums.u_ram.mem[i] = {8{$random(seed)}};
        for (i = 0; i < 1024; i = i + 1) begin
            ref_corr[i] = 32'hx;
            ref_power[i] = 32'hx;
        end

        repeat (4) @(negedge clk);
        rst = 1'b0;
        repeat (2) @(negedge clk);

        for (run = 0; run < 2; run = run + 1) begin
            big_ring = 16;
            for (frame = 0; frame < FRAMES; frame = frame + 1) begin
                run_frame(frame == 0);
                if (frame == 0) begin
                    // one sum of each word near its limit for the saturation checks
                    big_ring = 5 + run;
                    for (i = 0; i < 8; i = i + 1) begin
                        lane_pick = $random(seed);
                        poke(1'b0, big_ring, 8 * i + lane_pick, lane_pick[0] ? 32'h7ff0_0000 : 32'h800f_ffff);
                        lane_pick = $random(seed);
                        poke(1'b1, big_ring, 8 * i + lane_pick, 32'hfff0_0000 + i);
                    end
                end
                repeat ({$random(seed)} % 50) @(negedge clk);
            end

            readout(0);
            readout(1);
            if (run == 1) begin
                readout(2);
                readout_reset;
                readout(0);
            end
        end

        if (seen_corr_sat != expected_corr_sat || seen_power_sat != expected_power_sat) begin
            $display("ERROR: saturation pulses corr %0d power %0d, expected %0d %0d",
                     seen_corr_sat, seen_power_sat, expected_corr_sat, expected_power_sat);
            errors = errors + 1;
        end
        $display("saturated word adds corr %0d power %0d", seen_corr_sat, seen_power_sat);

        if (errors == 0)
            $display("PASS run_accum_tb");
        else
            $display("FAIL run_accum_tb errors %0d", errors);
        $finish;
    end

endmodule
