// Pixel intake, both remap lanes and the merge together against generated frames.
`timescale 1ns / 1ps
module input_path_tb;

    localparam PERIOD = 10;
    localparam DRIVE = 3;           // inputs change this long after the edge
    localparam FRAME_BEATS = 8192;

    reg [1023:0] vector_dir;

    reg [31:0] config_words [0:21];
    reg [63:0] beats [0:65535];
    reg [31:0] expected [0:4*16384-1];
    reg [31:0] bank_list [0:16383];
    reg [31:0] summary [0:63];

    // CLOCK AND RESET TREE
    reg clk = 1'b0;
    reg rst_early = 1'b1;
    reg rst = 1'b1;
    reg init_busy = 1'b1;

    always #(PERIOD / 2) clk = ~clk;

    // WATCHDOG
    integer edges = 0;

    always @(posedge clk) begin
        edges = edges + 1;
        if (edges > 200000)
            $fatal(1, "FAIL input_path: no end after 200000 cycles");
    end

    always @(posedge clk) begin
        rst <= rst_early;
    end

    // DESIGN
    reg         frame_ready = 1'b1;
    reg         take_frames = 1'b0;
    reg [31:0]  s_axis_tdata = 32'd0;
    reg         s_axis_tvalid = 1'b0;
    reg         s_axis_tuser = 1'b0;
    reg         s_axis_tlast = 1'b0;
    wire        s_axis_tready;

    reg  [15:0]  center_x;
    reg  [15:0]  center_y;
    reg  [511:0] thresholds;
    reg  [127:0] stops;

    wire        hold;
    wire        advance;
    wire        pair_valid;
    wire [6:0]  pair_x;
    wire [6:0]  pair_y;
    wire [15:0] pair_pix0;
    wire [15:0] pair_pix1;
    wire        pair_keep;
    wire        pair_buf;
    wire        pair_end;
    wire        frame_taken;
    wire        stall_cycle;
    wire        framing_error;

    pix_rx u_pix_rx (
        .clk           (clk),
        .rst           (rst),
        .rst_early     (rst_early),
        .init_busy     (init_busy),
        .frame_ready   (frame_ready),
        .take_frames   (take_frames),
        .hold          (hold),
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
        .frame_taken   (frame_taken),
        .stall_cycle   (stall_cycle),
        .framing_error (framing_error)
    );

    wire        even_valid;
    wire [3:0]  even_ring;
    wire [5:0]  even_angle;
    wire [11:0] even_count;
    wire [1:0]  even_tag;
    wire        odd_valid;
    wire [3:0]  odd_ring;
    wire [5:0]  odd_angle;
    wire [11:0] odd_count;
    wire [1:0]  odd_tag;

    remap_lane u_lane_0 (
        .clk        (clk),
        .rst        (rst),
        .scan_en    (1'b0),
        .advance    (advance),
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
        .scan_en    (1'b0),
        .advance    (advance),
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

    wire [3:0]  upd_valid;
    wire [27:0] upd_addr;
    wire [3:0]  upd_half;
    wire [3:0]  upd_buf;
    wire [51:0] upd_sum;
    wire [7:0]  upd_count;
    wire        frame_done;
    wire        frame_done_buf;
    wire        conflict_cycle;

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
        .hold           (hold),
        .advance        (advance),
        .upd_valid      (upd_valid),
        .upd_addr       (upd_addr),
        .upd_half       (upd_half),
        .upd_buf        (upd_buf),
        .upd_sum        (upd_sum),
        .upd_count      (upd_count),
        .frame_done     (frame_done),
        .frame_done_buf (frame_done_buf),
        .conflict_cycle (conflict_cycle)
    );

    integer errors = 0;

    // READY FROM A FLOP
    // Inputs move DRIVE after the edge, so a path from any input to tready
    // would show as a change away from the edge.
    time last_edge = 0;

    always @(posedge clk) begin
        last_edge = $time;
    end

    always @(s_axis_tready) begin
        if ($time != last_edge) begin
            errors = errors + 1;
            $display("ERROR s_axis_tready changed between edges at %0t", $time);
        end
    end

    // INTAKE RULES
    // Values of the cycle before are what a registered tready may depend on.
    reg     previous_frame_ready = 1'b1;
    reg     previous_take = 1'b0;
    reg     previous_closed = 1'b1;
    reg     previous_hold = 1'b0;
    reg     waiting = 1'b1;
    reg     presenting_start = 1'b0;
    integer frame_position = 0;
    integer accepted = 0;
    integer expected_stalls = 0;
    integer closed_cycles = 0;

    always @(posedge clk) begin
        // tready may close outside a frame-start hold only for the skid buffer
        if (!s_axis_tready && !previous_closed && !rst
            && !(waiting && previous_take && !previous_frame_ready))
            closed_cycles = closed_cycles + 1;

        // A closed buffer must not stop the last beat of the frame before
        if (!waiting && frame_position == FRAME_BEATS - 1 && s_axis_tvalid && !s_axis_tready
            && !previous_hold && !previous_closed) begin
            errors = errors + 1;
            $display("ERROR tready closed for the last beat of a frame at %0t", $time);
        end

        if (s_axis_tready && previous_closed) begin
            errors = errors + 1;
            $display("ERROR tready open in the cycle after reset or bank clear at %0t", $time);
        end

        if (waiting && presenting_start && s_axis_tvalid && previous_take && !previous_frame_ready) begin
            expected_stalls = expected_stalls + 1;
            if (s_axis_tready) begin
                errors = errors + 1;
                $display("ERROR frame start taken without a free buffer at %0t", $time);
            end
        end

        if (s_axis_tvalid && s_axis_tready) begin
            accepted = accepted + 1;
            if (waiting) begin
                if (s_axis_tuser) begin
                    waiting = 1'b0;
                    frame_position = 1;
                end
            end else begin
                frame_position = frame_position + 1;
                if (frame_position == FRAME_BEATS)
                    waiting = 1'b1;
            end
        end

        previous_frame_ready = frame_ready;
        previous_take = take_frames;
        previous_closed = rst_early | init_busy;
        previous_hold = hold;
    end

    // OUTPUT CHECK
    integer bank;
    integer taken [0:3];
    integer length [0:3];
    integer conflicts = 0;
    integer frames_done = 0;
    integer frames_taken = 0;
    integer stalls = 0;
    integer framing_errors = 0;
    reg [31:0] word;

    always @(negedge clk) begin
        if (!rst) begin
            conflicts = conflicts + conflict_cycle;
            frames_taken = frames_taken + frame_taken;
            stalls = stalls + stall_cycle;
            framing_errors = framing_errors + framing_error;
            if (frame_done) begin
                if (frames_done >= summary[4] || frame_done_buf !== summary[5 + frames_done][0]) begin
                    errors = errors + 1;
                    $display("ERROR frame_done %0d with buffer %b", frames_done, frame_done_buf);
                end
                frames_done = frames_done + 1;
            end
            for (bank = 0; bank < 4; bank = bank + 1) begin
                if (upd_valid[bank]) begin
                    word = {8'd0, upd_count[2*bank +: 2], upd_sum[13*bank +: 13], upd_buf[bank],
                            upd_half[bank], upd_addr[7*bank +: 7]};
                    if (taken[bank] >= length[bank] || word !== expected[16384*bank + taken[bank]]) begin
                        errors = errors + 1;
                        if (errors < 10)
                            $display("ERROR bank %0d update %0d: %h, expected %h", bank, taken[bank], word,
                                     expected[16384*bank + taken[bank]]);
                    end
                    taken[bank] = taken[bank] + 1;
                end
            end
        end
    end

    // STIMULUS
    integer index;
    integer word_index;
    integer ahead;
    reg     closing;

    task load_bank;
        input integer number;
        begin
            case (number)
                0: $readmemh({vector_dir, "/path_bank0.hex"}, bank_list);
                1: $readmemh({vector_dir, "/path_bank1.hex"}, bank_list);
                2: $readmemh({vector_dir, "/path_bank2.hex"}, bank_list);
                default: $readmemh({vector_dir, "/path_bank3.hex"}, bank_list);
            endcase
            index = 0;
            while (bank_list[index] !== 32'h8000_0000) begin
                expected[16384*number + index] = bank_list[index];
                index = index + 1;
            end
            length[number] = index;
            taken[number] = 0;
        end
    endtask

    task next_cycle;
        begin
            @(posedge clk);
            #(DRIVE);
        end
    endtask

    // Present one beat and hold it until it is accepted, as AXI4-Stream requires.
    // With close_early the frame buffer is already busy and the beat follows an
    // idle cycle.
    task send;
        input [63:0] beat;
        input        close_early;
        integer      hold_cycles;
        integer      waited;
        begin
            hold_cycles = beat[35] ? beat[47:36] : 0;
            take_frames = beat[34];
            if (close_early) begin
                frame_ready = 1'b0;
                s_axis_tvalid = 1'b0;
                next_cycle;
            end
            if (hold_cycles != 0) begin
                frame_ready = 1'b0;
                s_axis_tvalid = 1'b0;
                next_cycle;
                next_cycle;
            end
            s_axis_tdata = beat[31:0];
            s_axis_tuser = beat[32];
            s_axis_tlast = beat[33];
            s_axis_tvalid = 1'b1;
            presenting_start = beat[35];
            waited = 0;
            @(posedge clk);
            while (!s_axis_tready) begin
                #(DRIVE);
                waited = waited + 1;
                if (hold_cycles != 0 && waited >= hold_cycles)
                    frame_ready = 1'b1;
                @(posedge clk);
            end
            #(DRIVE);
            if (!close_early)
                frame_ready = 1'b1;
            presenting_start = 1'b0;
            s_axis_tvalid = 1'b0;
            s_axis_tdata = $random;
            s_axis_tuser = $random;
            s_axis_tlast = $random;
            while (($random & 7) < 2)
                next_cycle;
        end
    endtask

    initial begin
        if (!$value$plusargs("vectors=%s", vector_dir))
            vector_dir = "build/input/vectors";
        $readmemh({vector_dir, "/path_config.hex"}, config_words);
        $readmemh({vector_dir, "/path_beats.hex"}, beats);
        $readmemh({vector_dir, "/path_summary.hex"}, summary);
        for (bank = 0; bank < 4; bank = bank + 1)
            load_bank(bank);

        center_x = config_words[0][15:0];
        center_y = config_words[1][15:0];
        for (word_index = 0; word_index < 16; word_index = word_index + 1)
            thresholds[32*word_index +: 32] = config_words[2 + word_index];
        for (word_index = 0; word_index < 4; word_index = word_index + 1)
            stops[32*word_index +: 32] = config_words[18 + word_index];

        // Reset and bank clear, with a beat offered throughout
        s_axis_tvalid = 1'b1;
        s_axis_tuser = 1'b1;
        repeat (4) next_cycle;
        rst_early = 1'b0;
        repeat (30) next_cycle;
        if (accepted != 0) begin
            errors = errors + 1;
            $display("ERROR %0d beats accepted during reset or bank clear", accepted);
        end
        init_busy = 1'b0;
        s_axis_tvalid = 1'b0;
        next_cycle;

        // The last three beats before a held frame start already see the
        // buffer busy
        index = 0;
        while (beats[index] !== 64'h8000_0000_0000_0000) begin
            closing = 1'b0;
            for (ahead = 1; ahead <= 3; ahead = ahead + 1) begin
                if (beats[index + ahead] !== 64'h8000_0000_0000_0000 && beats[index + ahead][35]
                    && beats[index + ahead][47:36] != 0)
                    closing = 1'b1;
            end
            send(beats[index], closing);
            index = index + 1;
        end
        repeat (40) next_cycle;

        for (bank = 0; bank < 4; bank = bank + 1) begin
            if (taken[bank] != length[bank]) begin
                errors = errors + 1;
                $display("ERROR bank %0d issued %0d updates, expected %0d", bank, taken[bank], length[bank]);
            end
        end
        if (accepted != summary[0] || frames_taken != summary[1] || framing_errors != summary[2]
            || conflicts != summary[3] || frames_done != summary[4]) begin
            errors = errors + 1;
            $display("ERROR beats %0d taken %0d framing %0d conflicts %0d done %0d, expected %0d %0d %0d %0d %0d",
                     accepted, frames_taken, framing_errors, conflicts, frames_done,
                     summary[0], summary[1], summary[2], summary[3], summary[4]);
        end
        if (stalls != expected_stalls || expected_stalls == 0) begin
            errors = errors + 1;
            $display("ERROR %0d stall cycles counted, expected %0d", stalls, expected_stalls);
        end
        // A conflict may cost the intake one cycle and no more
        if (closed_cycles > conflicts) begin
            errors = errors + 1;
            $display("ERROR tready closed %0d cycles for %0d conflicts", closed_cycles, conflicts);
        end
        if (errors != 0 || summary[0] == 0)
            $fatal(1, "FAIL input_path: %0d errors", errors);
        $display("PASS input_path: %0d beats, %0d updates, %0d conflicts, %0d closed cycles, %0d stall cycles, %0d framing errors",
                 accepted, taken[0] + taken[1] + taken[2] + taken[3], conflicts, closed_cycles, stalls, framing_errors);
        $finish;
    end

endmodule
