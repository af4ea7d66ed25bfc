`timescale 1ns/1ps

module apb_regs_tb;

    // CLOCKS
    // The core clock alternates 444 and 445 ps half periods, so its phase
    // against pclk drifts through every offset during the run.
    reg clk = 1'b0;
    reg pclk = 1'b0;

    always begin
        #0.444 clk = 1'b1;
        #0.445 clk = 1'b0;
    end

    always #5 pclk = ~pclk;

    // PORTS
    reg         rst_n = 1'b0;
    reg         presetn = 1'b0;
    reg  [11:0] paddr = 12'd0;
    reg         psel = 1'b0;
    reg         penable = 1'b0;
    reg         pwrite = 1'b0;
    reg  [31:0] pwdata = 32'd0;
    wire [31:0] prdata;
    wire        pready;
    wire        pslverr;
    wire        irq;

    // CORE SIDE STIMULUS
    reg         busy = 1'b0;
    reg         run_done = 1'b0;
    reg         armed_done = 1'b0;
    reg         init_busy = 1'b1;
    reg  [3:0]  sum_sat = 4'd0;
    reg  [3:0]  count_sat = 4'd0;
    reg         quot_clamp = 1'b0;
    reg         corr_sat = 1'b0;
    reg         power_sat = 1'b0;
    reg         framing_error = 1'b0;
    reg         stall_cycle = 1'b0;
    reg         conflict_cycle = 1'b0;
    reg         frame_taken = 1'b0;
    reg  [15:0] xform_cycles = 16'd0;
    reg         xform_cycles_valid = 1'b0;

    wire         rst_early;
    wire         rst;
    wire         hs_rst;
    wire         prst_early;
    wire         prst;
    wire         req;
    wire [9:0]   req_addr;
    wire         req_write;
    wire [31:0]  req_wdata;
    wire         ack;
    wire [31:0]  ack_rdata;
    wire         ack_error;
    wire [15:0]  center_x;
    wire [15:0]  center_y;
    wire [511:0] thresholds;
    wire [127:0] stops;
    wire [15:0]  frames;
    wire         run_start;
    wire         irq_level;

    // DUT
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
        .req        (req),
        .req_addr   (req_addr),
        .req_write  (req_write),
        .req_wdata  (req_wdata),
        .ack        (ack),
        .ack_rdata  (ack_rdata),
        .ack_error  (ack_error),
        .irq_level  (irq_level)
    );

    core_regs u_regs (
        .clk                (clk),
        .rst                (rst),
        .hs_rst             (hs_rst),
        .req                (req),
        .req_addr           (req_addr),
        .req_write          (req_write),
        .req_wdata          (req_wdata),
        .ack                (ack),
        .ack_rdata          (ack_rdata),
        .ack_error          (ack_error),
        .center_x           (center_x),
        .center_y           (center_y),
        .thresholds         (thresholds),
        .stops              (stops),
        .frames             (frames),
        .run_start          (run_start),
        .irq                (irq_level),
        .busy               (busy),
        .run_done           (run_done | armed_done),
        .init_busy          (init_busy),
        .sum_sat            (sum_sat),
        .count_sat          (count_sat),
        .quot_clamp         (quot_clamp),
        .corr_sat           (corr_sat),
        .power_sat          (power_sat),
        .framing_error      (framing_error),
        .stall_cycle        (stall_cycle),
        .conflict_cycle     (conflict_cycle),
        .frame_taken        (frame_taken),
        .xform_cycles       (xform_cycles),
        .xform_cycles_valid (xform_cycles_valid)
    );

    // REGISTER MAP
    localparam [11:0] ID = 12'h000;
    localparam [11:0] CONTROL = 12'h004;
    localparam [11:0] STATUS = 12'h008;
    localparam [11:0] IRQ_STATUS = 12'h00C;
    localparam [11:0] IRQ_ENABLE = 12'h010;
    localparam [11:0] FRAMES = 12'h014;
    localparam [11:0] CENTER_X = 12'h018;
    localparam [11:0] CENTER_Y = 12'h01C;
    localparam [11:0] THRESHOLD = 12'h020;
    localparam [11:0] STOP = 12'h060;
    localparam [11:0] STALL_CYCLES = 12'h080;
    localparam [11:0] CONFLICT_CYCLES = 12'h084;
    localparam [11:0] FRAMES_DONE = 12'h088;
    localparam [11:0] XFORM_CYCLES = 12'h08C;
    localparam [31:0] ID_VALUE = 32'h5843_4301;
    localparam [31:0] STOP_MASK = 32'hFF7F_7F7F;

    localparam OKAY = 0;
    localparam SLVERR = 1;
    localparam ABORTED = 2;

    integer errors = 0;
    integer checks = 0;

    task check;
        input       condition;
        input [8*64-1:0] what;
        begin
            checks = checks + 1;
            if (!condition) begin
                errors = errors + 1;
                $display("FAIL at %.3f ns: %0s", $realtime, what);
            end
        end
    endtask

    // BANK CLEAR STAND-IN
    // Holds init_busy for 128 cycles after the core reset. With
    // clear_after_reset set, init_busy stays low through the reset and rises
    // only at its last edge, so the refusal must come from rst itself.
    reg [7:0] init_count = 8'd0;
    reg       clear_after_reset = 1'b0;

    always @(posedge clk) begin
        if (rst && (!clear_after_reset || !rst_early)) begin
            init_busy <= 1'b1;
            init_count <= 8'd0;
        end else if (rst) begin
            init_busy <= 1'b0;
            init_count <= 8'd0;
        end else if (init_busy) begin
            init_count <= init_count + 8'd1;
            if (init_count == 8'd127) begin
                init_busy <= 1'b0;
            end
        end
    end

    // RUN STAND-IN
    reg end_run = 1'b0;
    integer run_starts = 0;

    always @(posedge clk) begin
        if (rst) begin
            busy <= 1'b0;
            run_done <= 1'b0;
        end else begin
            run_done <= end_run;
            if (run_start) begin
                busy <= 1'b1;
            end else if (end_run) begin
                busy <= 1'b0;
            end
        end
    end

    // EFFECT MONITOR
    // Sampled at the falling edge, where write_ok shows what the next
    // rising edge does.
    integer effects = 0;
    reg [9:0]  effect_addr = 10'd0;
    reg [31:0] effect_data = 32'd0;

    always @(negedge clk) begin
        if (u_regs.write_ok === 1'b1) begin
            effects = effects + 1;
            effect_addr = u_regs.cmd_addr;
            effect_data = u_regs.cmd_wdata;
        end
        if (run_start === 1'b1) begin
            run_starts = run_starts + 1;
        end
    end

    // EVENTS AT THE WRITE EDGE
    // Drives the armed events in the cycle that lines them up with the edge
    // where the next accepted request is written.
    reg [9:0] armed = 10'd0;  // sum, count, clamp, corr, power, framing, run_done
    reg       arm_active = 1'b0;

    always @(negedge clk) begin
        if (arm_active && u_regs.rising === 1'b1) begin
            sum_sat <= {3'd0, armed[0]};
            count_sat <= {3'd0, armed[1]};
            quot_clamp <= armed[2];
            corr_sat <= armed[3];
            power_sat <= armed[4];
            framing_error <= armed[5];
            armed_done <= armed[6];
            arm_active <= 1'b0;
            @(negedge clk);
            sum_sat <= 4'd0;
            count_sat <= 4'd0;
            quot_clamp <= 1'b0;
            corr_sat <= 1'b0;
            power_sat <= 1'b0;
            framing_error <= 1'b0;
            armed_done <= 1'b0;
        end
    end

    // PREADY AHEAD OF THE APB RESET
    always @(posedge pclk) begin
        if (prst === 1'b1 && pready !== 1'b0) begin
            check(1'b0, "pready high at an edge inside the APB reset");
        end
    end

    // BUNDLED DATA HELD WITH THE ACKNOWLEDGE
    reg        ack_held = 1'b0;
    reg [32:0] bundle_held = 33'd0;

    always @(negedge clk) begin
        if (ack_held && ack === 1'b1 && {ack_error, ack_rdata} !== bundle_held) begin
            check(1'b0, "read data or error changed under the acknowledge");
        end
        ack_held = (ack === 1'b1);
        bundle_held = {ack_error, ack_rdata};
    end

    // HANDSHAKE RESET
    reg hs_rst_seen = 1'b0;
    reg ack_forced = 1'b0;

    always @(posedge clk) begin
        hs_rst_seen <= (hs_rst === 1'b1);
    end

    always @(negedge clk) begin
        if (hs_rst_seen && !ack_forced && (ack !== 1'b0 || u_regs.take !== 1'b0)) begin
            check(1'b0, "acknowledge or take survived the handshake reset");
        end
    end

    // APB MASTER
    reg  abort = 1'b0;
    reg  [31:0] read_value;
    integer outcome;

    task apb_access;
        input        write;
        input [11:0] address;
        input [31:0] data;
        integer      wait_cycles;
        begin
            @(posedge pclk);
            #1;
            psel = 1'b1;
            penable = 1'b0;
            pwrite = write;
            paddr = address;
            pwdata = data;
            @(posedge pclk);
            #1;
            penable = 1'b1;
            wait_cycles = 0;
            outcome = -1;
            while (outcome < 0) begin
                @(posedge pclk);
                wait_cycles = wait_cycles + 1;
                if (pready) begin
                    read_value = prdata;
                    outcome = pslverr ? SLVERR : OKAY;
                end else if (abort) begin
                    outcome = ABORTED;
                end else if (wait_cycles > 100) begin
                    check(1'b0, "pready never came");
                    outcome = ABORTED;
                end
            end
            #1;
            psel = 1'b0;
            penable = 1'b0;
        end
    endtask

    task write_expect;
        input [11:0] address;
        input [31:0] data;
        input        refused;
        integer      effects_before;
        begin
            effects_before = effects;
            apb_access(1'b1, address, data);
            if (refused) begin
                check(outcome == SLVERR, "write should end with pslverr");
                check(effects == effects_before, "refused write took effect");
            end else begin
                check(outcome == OKAY, "write should end OKAY");
            end
            if ((refused && outcome != SLVERR) || (!refused && outcome != OKAY)) begin
                $display("      write 0x%03h <= 0x%08h outcome %0d", address, data, outcome);
            end
        end
    endtask

    task read_expect;
        input [11:0] address;
        input [31:0] expected;
        input        refused;
        begin
            apb_access(1'b0, address, 32'd0);
            if (refused) begin
                check(outcome == SLVERR, "read should end with pslverr");
            end else begin
                check(outcome == OKAY && read_value == expected, "read value or response");
                if (outcome != OKAY || read_value != expected) begin
                    $display("      read 0x%03h = 0x%08h outcome %0d, expected 0x%08h", address, read_value, outcome, expected);
                end
            end
        end
    endtask

    task wait_clk;
        input integer cycles;
        integer n;
        begin
            for (n = 0; n < cycles; n = n + 1) begin
                @(posedge clk);
            end
        end
    endtask

    task wait_init;
        begin
            @(posedge clk);
            while (rst || init_busy) begin
                @(posedge clk);
            end
        end
    endtask

    task pulse;
        input integer which;  // 0 stall, 1 conflict, 2 frame, 3 run end
        begin
            @(negedge clk);
            case (which)
                0: stall_cycle = 1'b1;
                1: conflict_cycle = 1'b1;
                2: frame_taken = 1'b1;
                default: end_run = 1'b1;
            endcase
            @(negedge clk);
            stall_cycle = 1'b0;
            conflict_cycle = 1'b0;
            frame_taken = 1'b0;
            end_run = 1'b0;
        end
    endtask

    task event_pulse;
        input [9:0] mask;
        begin
            @(negedge clk);
            sum_sat = mask[0] ? 4'b1000 : 4'd0;
            count_sat = mask[1] ? 4'b0100 : 4'd0;
            quot_clamp = mask[2];
            corr_sat = mask[3];
            power_sat = mask[4];
            framing_error = mask[5];
            @(negedge clk);
            sum_sat = 4'd0;
            count_sat = 4'd0;
            quot_clamp = 1'b0;
            corr_sat = 1'b0;
            power_sat = 1'b0;
            framing_error = 1'b0;
            wait_clk(3);
        end
    endtask

    // Core reset of the minimum length, starting just after a clk edge.
    task core_reset_pulse;
        begin
            @(posedge clk);
            #0.2;
            rst_n = 1'b0;
            wait_clk(16);
            #0.2;
            rst_n = 1'b1;
        end
    endtask

    // RESET VALUES
    task check_reset_values;
        integer n;
        begin
            read_expect(ID, ID_VALUE, 1'b0);
            read_expect(CONTROL, 32'd0, 1'b0);
            read_expect(STATUS, 32'd0, 1'b0);
            read_expect(IRQ_STATUS, 32'd0, 1'b0);
            read_expect(IRQ_ENABLE, 32'd0, 1'b0);
            read_expect(FRAMES, 32'd0, 1'b0);
            read_expect(CENTER_X, 32'd0, 1'b0);
            read_expect(CENTER_Y, 32'd0, 1'b0);
            for (n = 0; n < 16; n = n + 1) begin
                read_expect(THRESHOLD + 4 * n, 32'd0, 1'b0);
            end
            for (n = 0; n < 4; n = n + 1) begin
                read_expect(STOP + 4 * n, 32'd0, 1'b0);
            end
            read_expect(STALL_CYCLES, 32'd0, 1'b0);
            read_expect(CONFLICT_CYCLES, 32'd0, 1'b0);
            read_expect(FRAMES_DONE, 32'd0, 1'b0);
            read_expect(XFORM_CYCLES, 32'd0, 1'b0);
            check(irq == 1'b0, "irq after reset");
            check(run_start == 1'b0 && frames == 16'd0 && center_x == 16'd0 && center_y == 16'd0, "configuration after reset");
            check(thresholds == 512'd0 && stops == 128'd0, "thresholds and stops after reset");
        end
    endtask

    // SCENARIOS
    integer    n;
    integer    k;
    integer    offset;
    integer    effects_before;
    integer    okay_count;
    integer    refused_count;
    integer    edges;
    reg [31:0] value;
    reg [31:0] shadow [0:23];
    reg [31:0] seed;

    initial begin
        seed = 32'h1234_5678;

        // POWER-UP WITH BOTH RESETS
        wait_clk(20);
        #0.2;
        rst_n = 1'b1;
        presetn = 1'b1;
        check(pready == 1'b0 && irq == 1'b0, "APB outputs during reset");

        // An access while the bank clear runs is refused.
        read_expect(ID, 32'd0, 1'b1);
        check(init_busy == 1'b1, "access landed inside the bank clear");
        wait_init;
        check_reset_values;

        // READ-WRITE REGISTERS
        for (n = 0; n < 24; n = n + 1) begin
            seed = seed * 32'd1103515245 + 32'd12345;
            shadow[n] = seed ^ (seed << 7);
        end
        write_expect(FRAMES, shadow[0], 1'b0);
        write_expect(CENTER_X, shadow[1], 1'b0);
        write_expect(CENTER_Y, shadow[2], 1'b0);
        for (n = 0; n < 16; n = n + 1) begin
            write_expect(THRESHOLD + 4 * n, shadow[3 + n], 1'b0);
        end
        for (n = 0; n < 4; n = n + 1) begin
            write_expect(STOP + 4 * n, shadow[19 + n], 1'b0);
        end
        write_expect(IRQ_ENABLE, 32'hFFFF_FFFE, 1'b0);

        read_expect(FRAMES, {16'd0, shadow[0][15:0]}, 1'b0);
        read_expect(CENTER_X, {16'd0, shadow[1][15:0]}, 1'b0);
        read_expect(CENTER_Y, {16'd0, shadow[2][15:0]}, 1'b0);
        for (n = 0; n < 16; n = n + 1) begin
            read_expect(THRESHOLD + 4 * n, shadow[3 + n], 1'b0);
            check(thresholds[32 * n +: 32] == shadow[3 + n], "threshold bus");
        end
        for (n = 0; n < 4; n = n + 1) begin
            read_expect(STOP + 4 * n, shadow[19 + n] & STOP_MASK, 1'b0);
            check(stops[32 * n +: 32] == (shadow[19 + n] & STOP_MASK), "stop bus");
        end
        read_expect(IRQ_ENABLE, 32'd0, 1'b0);
        check(frames == shadow[0][15:0] && center_x == shadow[1][15:0] && center_y == shadow[2][15:0], "configuration buses");

        // Address bits 1:0 are ignored.
        write_expect(IRQ_ENABLE | 12'h003, 32'd1, 1'b0);
        read_expect(IRQ_ENABLE | 12'h002, 32'd1, 1'b0);
        write_expect(IRQ_ENABLE, 32'd0, 1'b0);

        // UNMAPPED AND READ-ONLY
        read_expect(12'h070, 32'd0, 1'b0);
        read_expect(12'h078, 32'd0, 1'b1);
        read_expect(12'h07C, 32'd0, 1'b1);
        read_expect(12'h090, 32'd0, 1'b1);
        read_expect(12'h400, 32'd0, 1'b1);
        read_expect(12'h414, 32'd0, 1'b1);
        read_expect(12'hFFC, 32'd0, 1'b1);
        write_expect(12'h074, 32'hFFFF_FFFF, 1'b1);
        write_expect(12'h0A0, 32'hFFFF_FFFF, 1'b1);
        write_expect(12'h818, 32'hFFFF_FFFF, 1'b1);
        write_expect(12'h420, 32'hFFFF_FFFF, 1'b1);
        write_expect(ID, 32'd0, 1'b1);
        write_expect(STALL_CYCLES, 32'd5, 1'b1);
        write_expect(CONFLICT_CYCLES, 32'd5, 1'b1);
        write_expect(FRAMES_DONE, 32'd5, 1'b1);
        write_expect(XFORM_CYCLES, 32'd5, 1'b1);
        read_expect(CENTER_X, {16'd0, shadow[1][15:0]}, 1'b0);
        read_expect(THRESHOLD, shadow[3], 1'b0);
        read_expect(ID, ID_VALUE, 1'b0);
        read_expect(CONTROL, 32'd0, 1'b0);

        // COUNTERS
        for (n = 0; n < 5; n = n + 1) begin
            pulse(0);
        end
        for (n = 0; n < 7; n = n + 1) begin
            pulse(1);
        end
        for (n = 0; n < 3; n = n + 1) begin
            pulse(2);
        end
        @(negedge clk);
        xform_cycles = 16'h1234;
        xform_cycles_valid = 1'b1;
        @(negedge clk);
        xform_cycles = 16'hFFFF;
        xform_cycles_valid = 1'b0;
        read_expect(STALL_CYCLES, 32'd5, 1'b0);
        read_expect(CONFLICT_CYCLES, 32'd7, 1'b0);
        read_expect(FRAMES_DONE, 32'd3, 1'b0);
        read_expect(XFORM_CYCLES, 32'h1234, 1'b0);

        // The 32-bit counters stop at all ones.
        @(negedge clk);
        u_regs.stall_count = 32'hFFFF_FFFE;
        u_regs.conflict_count = 32'hFFFF_FFFD;
        for (n = 0; n < 3; n = n + 1) begin
            pulse(0);
            pulse(1);
        end
        read_expect(STALL_CYCLES, 32'hFFFF_FFFF, 1'b0);
        read_expect(CONFLICT_CYCLES, 32'hFFFF_FFFF, 1'b0);

        // STICKY BITS
        for (n = 0; n < 6; n = n + 1) begin
            event_pulse(10'd1 << n);
            read_expect(STATUS, 32'd1 << (8 + n), 1'b0);
            write_expect(STATUS, ~(32'd1 << (8 + n)), 1'b0);
            read_expect(STATUS, 32'd1 << (8 + n), 1'b0);
            write_expect(STATUS, 32'd1 << (8 + n), 1'b0);
            read_expect(STATUS, 32'd0, 1'b0);
        end
        event_pulse(10'h03F);
        read_expect(STATUS, 32'h0000_3F00, 1'b0);
        write_expect(STATUS, 32'hFFFF_FFFF, 1'b0);
        read_expect(STATUS, 32'd0, 1'b0);

        // Every bank's saturation reaches the same bit.
        for (n = 0; n < 4; n = n + 1) begin
            @(negedge clk);
            sum_sat = 4'd1 << n;
            count_sat = 4'd1 << ((n + 1) % 4);
            @(negedge clk);
            sum_sat = 4'd0;
            count_sat = 4'd0;
            wait_clk(3);
            read_expect(STATUS, 32'h0000_0300, 1'b0);
            write_expect(STATUS, 32'h0000_0300, 1'b0);
        end

        // A sticky event in the cycle of its write 1 to clear keeps the bit.
        for (n = 0; n < 7; n = n + 1) begin
            if (n < 6) begin
                event_pulse(10'd1 << n);
            end else begin
                pulse(3);
            end
            armed = 10'd1 << n;
            arm_active = 1'b1;
            if (n < 6) begin
                write_expect(STATUS, 32'h0000_3F00, 1'b0);
                read_expect(STATUS, 32'd1 << (8 + n), 1'b0);
                write_expect(STATUS, 32'h0000_3F00, 1'b0);
                read_expect(STATUS, 32'd0, 1'b0);
            end else begin
                write_expect(IRQ_STATUS, 32'd1, 1'b0);
                read_expect(IRQ_STATUS, 32'd1, 1'b0);
                write_expect(IRQ_STATUS, 32'd1, 1'b0);
                read_expect(IRQ_STATUS, 32'd0, 1'b0);
            end
            check(arm_active == 1'b0, "armed event never met its write");
        end

        // INTERRUPT
        write_expect(IRQ_ENABLE, 32'd1, 1'b0);
        pulse(3);
        read_expect(IRQ_STATUS, 32'd1, 1'b0);
        wait_clk(40);
        check(irq == 1'b1, "irq with RUN_DONE enabled");
        write_expect(IRQ_ENABLE, 32'd0, 1'b0);
        wait_clk(40);
        check(irq == 1'b0, "irq with RUN_DONE disabled");
        write_expect(IRQ_ENABLE, 32'd1, 1'b0);
        wait_clk(40);
        check(irq == 1'b1, "irq enabled again");
        write_expect(IRQ_STATUS, 32'd1, 1'b0);
        wait_clk(40);
        check(irq == 1'b0, "irq after RUN_DONE cleared");
        read_expect(IRQ_STATUS, 32'd0, 1'b0);

        // RUN CONTROL
        effects_before = run_starts;
        write_expect(CONTROL, 32'hFFFF_FFFE, 1'b0);
        check(run_starts == effects_before, "CONTROL without START started a run");
        write_expect(CONTROL, 32'd1, 1'b0);
        check(run_starts == effects_before + 1, "START gave no run_start pulse");
        read_expect(STATUS, 32'd1, 1'b0);
        read_expect(STALL_CYCLES, 32'd0, 1'b0);
        read_expect(CONFLICT_CYCLES, 32'd0, 1'b0);
        read_expect(FRAMES_DONE, 32'd0, 1'b0);
        read_expect(XFORM_CYCLES, 32'h1234, 1'b0);

        // While busy
        write_expect(CONTROL, 32'd1, 1'b1);
        check(run_starts == effects_before + 1, "START while busy started a run");
        write_expect(FRAMES, 32'h0000_AAAA, 1'b1);
        write_expect(CENTER_X, 32'h0000_AAAA, 1'b1);
        write_expect(CENTER_Y, 32'h0000_AAAA, 1'b1);
        for (n = 0; n < 16; n = n + 1) begin
            write_expect(THRESHOLD + 4 * n, 32'hAAAA_AAAA, 1'b1);
        end
        for (n = 0; n < 4; n = n + 1) begin
            write_expect(STOP + 4 * n, 32'hAAAA_AAAA, 1'b1);
        end
        read_expect(FRAMES, {16'd0, shadow[0][15:0]}, 1'b0);
        read_expect(CENTER_X, {16'd0, shadow[1][15:0]}, 1'b0);
        read_expect(CENTER_Y, {16'd0, shadow[2][15:0]}, 1'b0);
        read_expect(THRESHOLD + 12'h03C, shadow[18], 1'b0);
        read_expect(STOP + 12'h00C, shadow[22] & STOP_MASK, 1'b0);
        check(thresholds[31:0] == shadow[3] && stops[127:96] == (shadow[22] & STOP_MASK), "locked buses changed");
        write_expect(IRQ_ENABLE, 32'd1, 1'b0);
        write_expect(STATUS, 32'h0000_3F01, 1'b0);
        write_expect(IRQ_STATUS, 32'd1, 1'b0);
        write_expect(CONTROL, 32'd0, 1'b0);
        pulse(0);
        pulse(1);
        pulse(2);
        read_expect(STALL_CYCLES, 32'd1, 1'b0);
        read_expect(CONFLICT_CYCLES, 32'd1, 1'b0);
        read_expect(FRAMES_DONE, 32'd1, 1'b0);
        read_expect(STATUS, 32'd1, 1'b0);

        // Run ends
        pulse(3);
        read_expect(STATUS, 32'd0, 1'b0);
        read_expect(IRQ_STATUS, 32'd1, 1'b0);
        wait_clk(40);
        check(irq == 1'b1, "irq at run end");
        write_expect(FRAMES, 32'h0000_0004, 1'b0);
        read_expect(FRAMES, 32'h0000_0004, 1'b0);
        read_expect(STALL_CYCLES, 32'd1, 1'b0);
        write_expect(CONTROL, 32'd1, 1'b0);
        check(run_starts == effects_before + 2, "second START refused");
        read_expect(STALL_CYCLES, 32'd0, 1'b0);
        pulse(3);
        write_expect(IRQ_STATUS, 32'd1, 1'b0);

        // CORE RESET ALONE
        wait_clk(5);
        @(posedge clk);
        #0.2;
        rst_n = 1'b0;
        edges = 0;
        while (rst_early !== 1'b1) begin
            @(posedge clk);
            #0.1;
            edges = edges + 1;
        end
        $display("rst_n falling to rst_early: %0d clk edges", edges);
        check(edges == 2, "rst_early latency");
        @(posedge clk);
        #0.1;
        check(rst == 1'b1, "rst one edge after rst_early");
        check(hs_rst == 1'b0 && prst == 1'b0, "core reset reached another tree");
        wait_clk(12);
        #0.2;
        rst_n = 1'b1;
        edges = 0;
        while (rst !== 1'b0) begin
            @(posedge clk);
            #0.1;
            edges = edges + 1;
        end
        $display("rst_n rising to rst low: %0d clk edges", edges);
        check(edges == 3, "rst release latency");
        read_expect(FRAMES, 32'd0, 1'b1);
        wait_init;
        check_reset_values;

        // PRESETN ALONE
        write_expect(FRAMES, 32'h0000_0055, 1'b0);
        write_expect(IRQ_ENABLE, 32'd1, 1'b0);
        pulse(3);
        wait_clk(40);
        check(irq == 1'b1, "irq effects_before presetn");
        @(posedge pclk);
        #1;
        presetn = 1'b0;
        edges = 0;
        while (prst_early !== 1'b1) begin
            @(posedge pclk);
            #0.1;
            edges = edges + 1;
        end
        $display("presetn falling to prst_early: %0d pclk edges", edges);
        check(edges == 2, "prst_early latency");
        @(posedge pclk);
        #0.1;
        check(prst == 1'b1 && hs_rst == 1'b1 && rst == 1'b0, "presetn trees");
        @(posedge pclk);
        #0.1;
        check(irq == 1'b0, "irq low in presetn");
        wait_clk(1);
        #1;
        presetn = 1'b1;
        edges = 0;
        while (prst !== 1'b0) begin
            @(posedge pclk);
            #0.1;
            edges = edges + 1;
        end
        $display("presetn rising to prst low: %0d pclk edges", edges);
        check(edges == 3, "prst release latency");
        read_expect(FRAMES, 32'h0000_0055, 1'b0);
        check(irq == 1'b1, "irq back after presetn");
        write_expect(IRQ_STATUS, 32'd1, 1'b0);
        write_expect(IRQ_ENABLE, 32'd0, 1'b0);

        // CORE RESET AGAINST AN ACCESS
        // rst_n falls at clk offsets from the setup phase. Each access must
        // end OKAY with its effect or with pslverr and none.
        okay_count = 0;
        refused_count = 0;
        for (k = 0; k < 3; k = k + 1) begin
            clear_after_reset = (k == 1);
            for (offset = 0; offset <= 16; offset = offset + 1) begin
                for (n = 0; n < 2; n = n + 1) begin
                    value = 32'h0000_1000 + 32 * k + offset;
                    write_expect(CENTER_X, value, 1'b0);
                    effects_before = effects;
                    fork
                        apb_access(n == 0, CENTER_X, value + 32'h0000_0100);
                        begin
                            @(posedge pclk);
                            wait_clk(offset);
                            #0.2;
                            rst_n = 1'b0;
                            wait_clk(16);
                            #0.2;
                            rst_n = 1'b1;
                        end
                    join
                    if (n == 0) begin
                        if (outcome == OKAY) begin
                            okay_count = okay_count + 1;
                            check(effects == effects_before + 1 && effect_addr == CENTER_X[11:2] && effect_data == value + 32'h0000_0100, "OKAY write without its effect");
                        end else begin
                            refused_count = refused_count + 1;
                            check(outcome == SLVERR && effects == effects_before, "refused write with effect");
                        end
                    end else begin
                        if (outcome == OKAY) begin
                            okay_count = okay_count + 1;
                            check(read_value == value, "OKAY read with wrong data");
                        end else begin
                            refused_count = refused_count + 1;
                            check(outcome == SLVERR, "read neither OKAY nor refused");
                        end
                    end
                    wait_init;
                    read_expect(CENTER_X, 32'd0, 1'b0);
                end
            end
        end
        clear_after_reset = 1'b0;
        $display("core reset sweep: %0d OKAY, %0d refused", okay_count, refused_count);
        check(okay_count > 0 && refused_count > 0, "sweep missed one outcome");

        // ACCESSES AROUND THE END OF THE BANK CLEAR
        okay_count = 0;
        refused_count = 0;
        for (offset = 100; offset <= 140; offset = offset + 2) begin
            core_reset_pulse;
            wait_clk(offset);
            value = 32'h0000_2000 + offset;
            effects_before = effects;
            apb_access(1'b1, CENTER_Y, value);
            if (outcome == OKAY) begin
                okay_count = okay_count + 1;
                check(effects == effects_before + 1, "OKAY write near clear end without effect");
                read_expect(CENTER_Y, value, 1'b0);
            end else begin
                refused_count = refused_count + 1;
                check(outcome == SLVERR && effects == effects_before, "refused write near clear end");
                wait_init;
                read_expect(CENTER_Y, 32'd0, 1'b0);
            end
        end
        $display("bank clear sweep: %0d OKAY, %0d refused", okay_count, refused_count);
        check(okay_count > 0 && refused_count > 0, "clear sweep missed one outcome");

        // PRESETN AGAINST AN ACCESS
        // The master drops the access with the reset. A write either took
        // effect in full or did not happen, and the next access is served.
        for (offset = 0; offset <= 8; offset = offset + 1) begin
            value = 32'h0000_0300 + offset;
            write_expect(FRAMES, 32'd0, 1'b0);
            effects_before = effects;
            fork
                apb_access(1'b1, FRAMES, value);
                begin
                    @(posedge pclk);
                    for (n = 0; n < offset; n = n + 1) begin
                        @(posedge pclk);
                    end
                    #2;
                    presetn = 1'b0;
                    abort = 1'b1;
                    for (n = 0; n < 4; n = n + 1) begin
                        @(posedge pclk);
                    end
                    #2;
                    check(pready == 1'b0, "pready open in presetn");
                    presetn = 1'b1;
                    abort = 1'b0;
                end
            join
            if (outcome == OKAY) begin
                check(effects == effects_before + 1, "OKAY write without effect around presetn");
            end
            check(effects <= effects_before + 1, "write done twice around presetn");
            read_expect(FRAMES, (effects == effects_before + 1) ? value : 32'd0, 1'b0);
        end

        // PRESETN RELEASED WITH PSEL HIGH
        // The master already waits in its access phase, then in its setup
        // phase, when apb_if leaves reset.
        for (n = 0; n < 2; n = n + 1) begin
            @(posedge pclk);
            #1;
            presetn = 1'b0;
            effects_before = effects;
            for (k = 0; k < 3; k = k + 1) begin
                @(posedge pclk);
            end
            #1;
            psel = 1'b1;
            penable = (n == 0);
            pwrite = 1'b1;
            paddr = CENTER_Y;
            pwdata = 32'h0000_7700 + n;
            for (k = 0; k < 3; k = k + 1) begin
                @(posedge pclk);
                check(pready == 1'b0, "pready during presetn");
            end
            #1;
            presetn = 1'b1;
            outcome = -1;
            for (k = 0; k < 60 && outcome < 0; k = k + 1) begin
                @(posedge pclk);
                if (pready) begin
                    outcome = pslverr ? SLVERR : OKAY;
                end
            end
            #1;
            psel = 1'b0;
            penable = 1'b0;
            check(outcome == OKAY && effects == effects_before + 1, "access held through presetn not served");
            read_expect(CENTER_Y, 32'h0000_7700 + n, 1'b0);
        end

        // ACKNOWLEDGE MEETING THE APB RESET
        // The core side normally drops its acknowledge within a few clk
        // cycles of presetn, so the acknowledge is forced here to reach the
        // response at each pclk edge around the reset.
        for (offset = 0; offset <= 6; offset = offset + 1) begin
            ack_forced = 1'b1;
            force u_regs.ack = 1'b0;
            fork
                apb_access(1'b0, ID, 32'd0);
                begin
                    @(posedge req);
                    @(posedge pclk);
                    #1;
                    presetn = 1'b0;
                    abort = 1'b1;
                    for (k = 0; k < offset; k = k + 1) begin
                        @(posedge pclk);
                    end
                    #1;
                    force u_regs.ack = 1'b1;
                    for (k = 0; k < 8; k = k + 1) begin
                        @(posedge pclk);
                    end
                    #1;
                    release u_regs.ack;
                    presetn = 1'b1;
                    abort = 1'b0;
                    @(posedge clk);
                    ack_forced = 1'b0;
                end
            join
            read_expect(ID, ID_VALUE, 1'b0);
        end

        // ACKNOWLEDGE STILL HIGH AFTER THE APB RESET
        // The core side is held with its acknowledge up. apb_if must not
        // raise a request until the acknowledge falls.
        ack_forced = 1'b1;
        force u_regs.ack = 1'b1;
        @(posedge pclk);
        #1;
        presetn = 1'b0;
        for (k = 0; k < 4; k = k + 1) begin
            @(posedge pclk);
        end
        #1;
        presetn = 1'b1;
        effects_before = effects;
        fork
            apb_access(1'b1, FRAMES, 32'h0000_0123);
            begin
                for (k = 0; k < 20; k = k + 1) begin
                    @(posedge pclk);
                    check(req == 1'b0, "request raised over a high acknowledge");
                end
                release u_regs.ack;
                @(posedge clk);
                ack_forced = 1'b0;
            end
        join
        check(outcome == OKAY && effects == effects_before + 1, "access after the acknowledge fell");
        read_expect(FRAMES, 32'h0000_0123, 1'b0);

        // REQUEST HIGH WHEN THE HANDSHAKE LEAVES RESET
        // The core's request input is forced up while the handshake is in
        // reset and held past its release. The core side must wait for the
        // request to fall and rise again before it acts.
        write_expect(FRAMES, 32'h0000_0456, 1'b0);
        effects_before = effects;
        @(posedge pclk);
        #1;
        presetn = 1'b0;
        while (hs_rst !== 1'b1) begin
            @(posedge clk);
        end
        force u_regs.req = 1'b1;
        for (k = 0; k < 4; k = k + 1) begin
            @(posedge pclk);
        end
        #1;
        presetn = 1'b1;
        while (hs_rst !== 1'b0) begin
            @(posedge clk);
        end
        wait_clk(20);
        release u_regs.req;
        wait_clk(40);
        check(effects == effects_before, "stale request served after the handshake reset");
        read_expect(FRAMES, 32'h0000_0456, 1'b0);

        // BOTH RESETS TOGETHER WITH PSEL HIGH
        @(posedge pclk);
        #1;
        presetn = 1'b0;
        rst_n = 1'b0;
        psel = 1'b1;
        penable = 1'b1;
        pwrite = 1'b0;
        paddr = ID;
        wait_clk(50);
        #0.2;
        presetn = 1'b1;
        rst_n = 1'b1;
        outcome = -1;
        for (k = 0; k < 60 && outcome < 0; k = k + 1) begin
            @(posedge pclk);
            if (pready) begin
                outcome = pslverr ? SLVERR : OKAY;
            end
        end
        #1;
        psel = 1'b0;
        penable = 1'b0;
        check(outcome == SLVERR, "access in the bank clear after both resets");
        wait_init;
        check_reset_values;

        $display("%0d checks, %0d failed", checks, errors);
        if (errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL");
        end
        $finish;
    end

    // WATCHDOG
    initial begin
        #2000000;
        $display("BENCH FAIL watchdog");
        $finish;
    end

endmodule
