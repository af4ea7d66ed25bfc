// Self-checking top-level testbench of xcc_engine, one scenario per +test.
`timescale 1ns/1ps

module xcc_tb;

    // SIZES AND LIMITS
    localparam integer FRAME_BEATS = 8192;
    localparam integer RUN_BEATS = 1024;
    localparam integer MAX_FRAMES = 16;
    localparam integer MAX_BEATS = MAX_FRAMES * FRAME_BEATS;
    localparam integer MAX_RESULTS = 4 * RUN_BEATS;
    localparam integer MAX_WRITES = 512;
    localparam integer CLEAR_CYCLES = 128;
    localparam integer RST_CYCLES = 16;
    localparam integer PRESET_CYCLES = 4;
    localparam integer FRAME_CYCLES_LIMIT = 8600;
    localparam integer APB_TIMEOUT = 100;
    localparam integer MAX_REPORTS = 100;
    localparam integer MAX_MISMATCH_REPORTS = 16;
    localparam RESTART_CASE = "beamstop_gap";
    localparam integer DIVIDER_RESET_FIRST = 584;  // cycles after the last beat of far_center
    localparam integer DIVIDER_RESETS = 24;

    // REGISTER MAP
    localparam [11:0] ADDR_ID = 12'h000;
    localparam [11:0] ADDR_CONTROL = 12'h004;
    localparam [11:0] ADDR_STATUS = 12'h008;
    localparam [11:0] ADDR_IRQ_STATUS = 12'h00C;
    localparam [11:0] ADDR_IRQ_ENABLE = 12'h010;
    localparam [11:0] ADDR_FRAMES = 12'h014;
    localparam [11:0] ADDR_CENTER_X = 12'h018;
    localparam [11:0] ADDR_CENTER_Y = 12'h01C;
    localparam [11:0] ADDR_THRESHOLD = 12'h020;
    localparam [11:0] ADDR_STOP = 12'h060;
    localparam [11:0] ADDR_CORR_SCALE = 12'h070;
    localparam [11:0] ADDR_STALL_CYCLES = 12'h080;
    localparam [11:0] ADDR_CONFLICT_CYCLES = 12'h084;
    localparam [11:0] ADDR_FRAMES_DONE = 12'h088;
    localparam [11:0] ADDR_XFORM_CYCLES = 12'h08C;
    localparam integer REGISTERS = 33;

    localparam [31:0] ID_VALUE = 32'h5843_4301;
    localparam [31:0] BUSY = 32'h0000_0001;
    localparam [31:0] STICKY_MASK = 32'h0000_3F00;
    localparam [31:0] STOP_MASK = 32'hFF7F_7F7F;

    // PORTS
    reg clk;
    reg rst_n;
    reg [31:0] s_axis_tdata;
    reg s_axis_tvalid;
    wire s_axis_tready;
    reg s_axis_tuser;
    reg s_axis_tlast;
    wire [63:0] m_axis_tdata;
    wire m_axis_tvalid;
    reg m_axis_tready;
    wire m_axis_tlast;
    reg pclk;
    reg presetn;
    reg [11:0] paddr;
    reg psel;
    reg penable;
    reg pwrite;
    reg [31:0] pwdata;
    wire [31:0] prdata;
    wire pready;
    wire pslverr;
    wire irq;
    reg scan_en;
    reg [7:0] scan_in;
    wire [7:0] scan_out;

    xcc_engine dut (
        .clk           (clk),
        .rst_n         (rst_n),
        .s_axis_tdata  (s_axis_tdata),
        .s_axis_tvalid (s_axis_tvalid),
        .s_axis_tready (s_axis_tready),
        .s_axis_tuser  (s_axis_tuser),
        .s_axis_tlast  (s_axis_tlast),
        .m_axis_tdata  (m_axis_tdata),
        .m_axis_tvalid (m_axis_tvalid),
        .m_axis_tready (m_axis_tready),
        .m_axis_tlast  (m_axis_tlast),
        .pclk          (pclk),
        .presetn       (presetn),
        .paddr         (paddr),
        .psel          (psel),
        .penable       (penable),
        .pwrite        (pwrite),
        .pwdata        (pwdata),
        .prdata        (prdata),
        .pready        (pready),
        .pslverr       (pslverr),
        .irq           (irq),
        .scan_en       (scan_en),
        .scan_in       (scan_in),
        .scan_out      (scan_out)
    );

    // BENCH STATE
    string test_name;
    integer seed;
    real period_ns;
    integer clk_high_ps;
    integer clk_low_ps;
    real pclk_phase_ns;
    integer errors;
    integer reports;
    integer result_mismatches;
    integer cycle;            // clk rising edges since time 0
    reg bench_started;        // power-up reset done, outputs are judged
    reg [31:0] random_state;

    // RANDOM NUMBERS
    // A private generator keeps the stimulus of a seed the same in every
    // simulator, whatever it does to $urandom.
    function [31:0] random32;
        input integer unused;
        begin
            random_state = random_state ^ (random_state << 13);
            random_state = random_state ^ (random_state >> 17);
            random_state = random_state ^ (random_state << 5);
            random32 = random_state;
        end
    endfunction

    function integer random_below;
        input integer limit;
        begin
            random_below = (random32(0) >> 8) % limit;
        end
    endfunction

    // REPORTING
    task automatic fail(input string message);
        begin
            errors = errors + 1;
            reports = reports + 1;
            if (reports <= MAX_REPORTS)
                $display("BENCH FAIL %s: %s (cycle %0d)", test_name, message, cycle);
            else if (reports == MAX_REPORTS + 1)
                $display("BENCH FAIL %s: further failures not shown", test_name);
        end
    endtask

    task automatic finish_bench;
        begin
            if (result_mismatches != 0)
                $display("BENCH FAIL %s: %0d result beats differ from the model", test_name, result_mismatches);
            if (errors == 0)
                $display("BENCH PASS");
            else
                $display("BENCH FAIL %s: %0d failures", test_name, errors);
            $finish;
        end
    endtask

    // CASE DATA
    reg [43:0] config_words [0:MAX_WRITES-1];
    reg [33:0] frame_beats [0:MAX_BEATS-1];
    reg [64:0] expected_beats [0:MAX_RESULTS-1];
    integer config_count;
    integer beat_count;
    integer expected_count;
    integer case_frames;      // whole frames in frames.hex
    integer run_frames;       // FRAMES as programmed, 0 read as 1
    reg [31:0] expected_sticky;
    reg [31:0] expected_irq_status;
    integer expected_runs;
    integer run_start_beat [1:4];
    integer run_conflicts [1:4];
    integer corr_sat_frame;   // first frame after which CORR_SUM_SAT is set, 0 for none
    integer power_sat_frame;

    // Read one hex word a line, skipping // comment lines.
    task automatic read_hex(input string name, input integer kind, input integer limit, output integer count);
        integer fd;
        integer found;
        string line;
        reg [64:0] word;
        begin
            count = 0;
            fd = $fopen(name, "r");
            if (fd == 0) begin
                fail($sformatf("cannot open %s", name));
            end else begin
                while ($fgets(line, fd) && count < limit) begin
                    if (line.len() >= 2 && line.substr(0, 1) == "//")
                        found = 0;
                    else
                        found = $sscanf(line, "%h", word);
                    if (found == 1) begin
                        case (kind)
                            0: config_words[count] = word[43:0];
                            1: frame_beats[count] = word[33:0];
                            default: expected_beats[count] = word;
                        endcase
                        count = count + 1;
                    end
                end
                $fclose(fd);
            end
        end
    endtask

    task automatic read_summary(input string name);
        integer fd;
        integer found;
        integer run;
        integer start_beat;
        integer frames;
        integer first_line;
        integer last_line;
        integer conflicts;
        string line;
        string key;
        reg [31:0] value;
        begin
            fd = $fopen(name, "r");
            if (fd == 0) begin
                fail($sformatf("cannot open %s", name));
            end else begin
                while ($fgets(line, fd)) begin
                    key = "";
                    found = $sscanf(line, "%s", key);
                    if (key == "run") begin
                        found = $sscanf(line, "run %d start_before_beat %d frames %d expected_lines %d %d conflict_cycles %d",
                                        run, start_beat, frames, first_line, last_line, conflicts);
                        if (found == 6 && run >= 1 && run <= 4) begin
                            run_start_beat[run] = start_beat;
                            run_conflicts[run] = conflicts;
                            if (run > expected_runs)
                                expected_runs = run;
                        end
                    end else if (key == "status_sticky") begin
                        found = $sscanf(line, "%s 0x%h", key, value);
                        if (found == 2)
                            expected_sticky = value;
                    end else if (key == "irq_status") begin
                        found = $sscanf(line, "%s 0x%h", key, value);
                        if (found == 2)
                            expected_irq_status = value;
                    end else if (key == "corr_sum_sat_frame") begin
                        found = $sscanf(line, "%s %d", key, corr_sat_frame);
                    end else if (key == "power_sum_sat_frame") begin
                        found = $sscanf(line, "%s %d", key, power_sat_frame);
                    end
                end
                $fclose(fd);
            end
        end
    endtask

    task automatic load_case(input string name);
        begin
            expected_runs = 0;
            expected_sticky = 32'h0;
            expected_irq_status = 32'h1;
            corr_sat_frame = 0;
            power_sat_frame = 0;
            for (integer run = 1; run <= 4; run = run + 1) begin
                run_start_beat[run] = 0;
                run_conflicts[run] = -1;
            end
            read_hex($sformatf("tests/cases/%s/config.hex", name), 0, MAX_WRITES, config_count);
            read_hex($sformatf("tests/cases/%s/frames.hex", name), 1, MAX_BEATS, beat_count);
            read_hex($sformatf("tests/cases/%s/expected.hex", name), 2, MAX_RESULTS, expected_count);
            read_summary($sformatf("tests/cases/%s/summary.txt", name));

            case_frames = beat_count / FRAME_BEATS;
            run_frames = 1;
            for (integer n = 0; n < config_count; n = n + 1)
                if (config_words[n][43:32] == ADDR_FRAMES)
                    run_frames = config_words[n][15:0] == 0 ? 1 : config_words[n][15:0];

            if (beat_count == 0)
                fail($sformatf("case %s has no beats", name));
            if (expected_count == 0 || expected_count % RUN_BEATS != 0)
                fail($sformatf("case %s expects %0d result beats, not whole runs", name, expected_count));
            if (expected_runs * RUN_BEATS != expected_count)
                fail($sformatf("case %s: summary gives %0d runs for %0d result beats", name, expected_runs,
                               expected_count));
            $display("case %s: %0d writes, %0d beats, %0d result beats, FRAMES %0d, sticky 0x%04h",
                     name, config_count, beat_count, expected_count, run_frames, expected_sticky);
        end
    endtask

    // CLOCKS
    // Each initial block reads the plusargs it needs, so none depends on
    // the order in which they start.
    initial begin
        clk = 1'b0;
        if (!$value$plusargs("period_ns=%f", period_ns))
            period_ns = 0.889;
        clk_high_ps = $rtoi(period_ns * 500.0 + 0.5);
        clk_low_ps = $rtoi(period_ns * 1000.0 + 0.5) - clk_high_ps;
        forever begin
            #(clk_low_ps / 1000.0) clk = 1'b1;
            #(clk_high_ps / 1000.0) clk = 1'b0;
        end
    end

    // pclk is 10 ns and starts at an offset that is no multiple of the
    // clk period, so the two clocks slide against each other.
    initial begin : PCLK
        integer pclk_seed;
        pclk = 1'b0;
        if (!$value$plusargs("seed=%d", pclk_seed))
            pclk_seed = 1;
        pclk_phase_ns = 3.271 + 1.113 * (pclk_seed % 5);
        #(pclk_phase_ns);
        forever begin
            #5.0 pclk = 1'b1;
            #5.0 pclk = 1'b0;
        end
    end

    always @(posedge clk)
        cycle <= cycle + 1;

    // RESET EDGE COUNTS
    integer rst_low_edges;    // clk edges since rst_n fell
    integer rst_high_edges;   // clk edges since rst_n rose
    integer preset_low_edges;

    always @(posedge clk) begin
        if (!rst_n) begin
            rst_low_edges = rst_low_edges + 1;
            rst_high_edges = 0;
        end else begin
            rst_low_edges = 0;
            if (rst_high_edges < 1000000)
                rst_high_edges = rst_high_edges + 1;
        end
    end

    always @(posedge pclk) begin
        if (!presetn)
            preset_low_edges = preset_low_edges + 1;
        else
            preset_low_edges = 0;
    end

    // PORT RULES IN RESET
    // Every check samples at the falling edge, where flop outputs hold the
    // value that the next rising edge sees. This stays free of races with
    // zero-delay gate models as well as with RTL.
    always @(negedge clk) begin
        if (!rst_n && rst_low_edges >= 3 && s_axis_tready === 1'b1)
            fail($sformatf("s_axis_tready high %0d clk edges after rst_n fell", rst_low_edges));
        if (rst_n && rst_high_edges < CLEAR_CYCLES && s_axis_tready === 1'b1)
            fail($sformatf("s_axis_tready high %0d clk edges after rst_n rose, inside the bank clear",
                           rst_high_edges));
        if (!rst_n && rst_low_edges >= RST_CYCLES && m_axis_tvalid === 1'b1)
            fail($sformatf("m_axis_tvalid high %0d clk edges into the core reset", rst_low_edges));
        if (rst_n && rst_high_edges < CLEAR_CYCLES && m_axis_tvalid === 1'b1)
            fail("m_axis_tvalid high during the bank clear");
    end

    always @(negedge pclk) begin
        if (!presetn && preset_low_edges >= PRESET_CYCLES && pready === 1'b1)
            fail($sformatf("pready high %0d pclk edges into presetn", preset_low_edges));
        if (!presetn && preset_low_edges >= PRESET_CYCLES && irq === 1'b1)
            fail($sformatf("irq high %0d pclk edges into presetn", preset_low_edges));
    end

    // PIXEL SOURCE
    // Beats are numbered by a running index into frames.hex, which wraps,
    // so a scenario can replay its frames. A beat once offered stays on
    // the bus until it is taken, unless the scenario restarts the source.
    integer stream_next;          // index of the beat on offer or next
    integer stream_stop;          // no beat at or past this index
    integer stream_percent;       // chance of offering in a free cycle
    reg stream_garbage;           // random words instead of frames.hex
    reg stream_pending;           // handshake at the coming edge
    reg stream_restart;
    integer stream_restart_index;
    integer stream_accepted;
    integer frame_first_cycle [0:MAX_FRAMES-1];
    integer frame_last_cycle [0:MAX_FRAMES-1];

    always @(negedge clk) begin
        if (stream_pending) begin
            if (stream_next % FRAME_BEATS == 0)
                frame_first_cycle[(stream_next / FRAME_BEATS) % MAX_FRAMES] = cycle;
            if (stream_next % FRAME_BEATS == FRAME_BEATS - 1)
                frame_last_cycle[(stream_next / FRAME_BEATS) % MAX_FRAMES] = cycle;
            stream_next = stream_next + 1;
            stream_accepted = stream_accepted + 1;
            s_axis_tvalid = 1'b0;
        end

        if (stream_restart) begin
            stream_next = stream_restart_index;
            stream_restart = 1'b0;
            s_axis_tvalid = 1'b0;
        end

        if (!s_axis_tvalid && stream_next < stream_stop && random_below(100) < stream_percent) begin
            s_axis_tvalid = 1'b1;
            if (stream_garbage) begin
                s_axis_tdata = random32(0);
                s_axis_tuser = random_below(256) == 0;
                s_axis_tlast = random_below(32) == 0;
            end else begin
                {s_axis_tlast, s_axis_tuser, s_axis_tdata} = frame_beats[stream_next % beat_count];
            end
        end

        stream_pending = bench_started && s_axis_tvalid && s_axis_tready === 1'b1;
    end

    // Start offering beats first .. stop-1 at the next free cycle.
    task automatic stream(input integer first, input integer stop, input integer percent);
        begin
            @(posedge clk);
            stream_restart_index = first;
            stream_restart = 1'b1;
            stream_stop = stop;
            stream_percent = percent;
            stream_garbage = 1'b0;
            wait (!stream_restart);
        end
    endtask

    // Stop after the beat on offer.
    task automatic stream_halt;
        begin
            @(posedge clk);
            stream_stop = 0;
        end
    endtask

    // Stop at once, taking back a beat on offer. This breaks the stream
    // rule, so it is only done while the engine is in reset.
    task automatic stream_withdraw;
        begin
            @(posedge clk);
            stream_restart_index = stream_next;
            stream_restart = 1'b1;
            stream_stop = 0;
            wait (!stream_restart);
        end
    endtask

    task automatic wait_stream(input integer limit, input string what);
        integer waited;
        begin
            waited = 0;
            while (stream_next < stream_stop && waited < limit) begin
                @(posedge clk);
                waited = waited + 1;
            end
            if (stream_next < stream_stop)
                fail($sformatf("%s: pixel stream stuck at beat %0d of %0d (frame %0d beat %0d) for %0d cycles, tready %b",
                               what, stream_next, stream_stop, stream_next / FRAME_BEATS,
                               stream_next % FRAME_BEATS, limit, s_axis_tready));
        end
    endtask

    task automatic wait_beats(input integer index, input integer limit);
        integer waited;
        begin
            waited = 0;
            while (stream_next < index && waited < limit) begin
                @(posedge clk);
                waited = waited + 1;
            end
            if (stream_next < index)
                fail($sformatf("pixel stream did not reach beat %0d within %0d cycles", index, limit));
        end
    endtask

    // RESULT SINK
    integer result_next;          // index into expected.hex of the next beat
    integer result_stop;          // beats past this one are unexpected
    reg result_checking;
    integer result_percent;       // chance of tready high in a cycle
    reg result_pending;
    reg result_waiting;           // valid and not ready at the last edge
    reg [63:0] result_held_data;
    reg result_held_last;
    integer result_valid_cycle;   // first cycle with tvalid in the readout
    integer result_done_cycle;    // cycle of the tlast handshake
    integer result_accepted;
    integer result_correlation_nonzero;

    always @(negedge clk) begin
        if (result_pending) begin
            result_accepted = result_accepted + 1;
            if (!result_checking) begin
                // a readout abandoned by a reset
            end else if (result_next >= result_stop) begin
                fail($sformatf("unexpected result beat %h (tlast %b), %0d beats already taken",
                               result_held_data, result_held_last, result_next));
            end else begin
                check_result(result_next, result_held_last, result_held_data);
                if (result_held_last)
                    result_done_cycle = cycle;
            end
            result_next = result_next + 1;
        end

        if (result_waiting && rst_n && rst_high_edges > 2 && bench_started) begin
            if (m_axis_tvalid !== 1'b1)
                fail($sformatf("m_axis_tvalid dropped before result beat %0d was taken", result_next));
            else if (m_axis_tdata !== result_held_data || m_axis_tlast !== result_held_last)
                fail($sformatf("result beat %0d changed while held: %h/%b became %h/%b", result_next,
                               result_held_data, result_held_last, m_axis_tdata, m_axis_tlast));
        end

        if (result_valid_cycle < 0 && result_checking && m_axis_tvalid === 1'b1)
            result_valid_cycle = cycle;

        m_axis_tready = random_below(100) < result_percent;
        result_waiting = bench_started && m_axis_tvalid === 1'b1 && !m_axis_tready;
        result_held_data = m_axis_tdata;
        result_held_last = m_axis_tlast;
        result_pending = bench_started && m_axis_tvalid === 1'b1 && m_axis_tready;
    end

    task automatic check_result(input integer index, input reg last, input reg [63:0] data);
        reg [64:0] expected;
        integer beat;
        integer ring;
        integer slot;
        begin
            expected = expected_beats[index];
            beat = index % RUN_BEATS;
            ring = beat / 64;
            slot = beat % 64;
            if (slot < 32 && data != 64'd0)
                result_correlation_nonzero = result_correlation_nonzero + 1;
            if ({last, data} !== expected) begin
                result_mismatches = result_mismatches + 1;
                if (result_mismatches > MAX_MISMATCH_REPORTS)
                    errors = errors + 1;
                else if (slot < 32)
                    fail($sformatf("run %0d beat %0d (ring %0d, lags %0d/%0d): expected %h tlast %b, got %h tlast %b",
                                   index / RUN_BEATS, beat, ring, 2 * slot, 2 * slot + 1,
                                   expected[63:0], expected[64], data, last));
                else
                    fail($sformatf("run %0d beat %0d (ring %0d, frequencies %0d/%0d): expected %h tlast %b, got %h tlast %b",
                                   index / RUN_BEATS, beat, ring, 2 * (slot - 32), 2 * (slot - 32) + 1,
                                   expected[63:0], expected[64], data, last));
            end
        end
    endtask

    // Expect the results first .. first+count-1 of expected.hex next.
    task automatic expect_results(input integer first, input integer count, input integer percent);
        begin
            @(posedge clk);
            result_next = first;
            result_stop = first + count;
            result_checking = 1'b1;
            result_percent = percent;
            result_valid_cycle = -1;
            result_done_cycle = -1;
            result_correlation_nonzero = 0;
        end
    endtask

    task automatic wait_results(input integer limit, input string what);
        integer waited;
        begin
            waited = 0;
            while (result_next < result_stop && waited < limit) begin
                @(posedge clk);
                waited = waited + 1;
            end
            if (result_next < result_stop)
                fail($sformatf("%s: readout stopped at beat %0d of %0d for %0d cycles (tvalid %b)",
                               what, result_next, result_stop, limit, m_axis_tvalid));
        end
    endtask

    // APB MASTER
    reg [31:0] apb_rdata;
    reg apb_error;
    reg apb_completed;        // pready seen, the transfer ended
    realtime apb_end_time;
    integer apb_wait_cycles;

    // Present the setup phase (or, after a reset, an access already in its
    // access phase). The caller is at a falling pclk edge.
    task automatic apb_setup(input reg write, input reg [11:0] address, input reg [31:0] data,
                             input reg enable);
        begin
            psel = 1'b1;
            penable = enable;
            pwrite = write;
            paddr = address;
            pwdata = write ? data : random32(0);
            apb_completed = 1'b0;
            apb_error = 1'b0;
            apb_rdata = 32'h0;
            apb_wait_cycles = 0;
        end
    endtask

    // Run the access phase to its end. The master drops the transfer when
    // presetn falls, as an APB master in the same reset domain does.
    task automatic apb_complete;
        reg done;
        begin
            done = 1'b0;
            while (!done) begin
                @(negedge pclk);
                if (!presetn) begin
                    done = 1'b1;
                end else begin
                    penable = 1'b1;
                    if (pready === 1'b1) begin
                        apb_rdata = prdata;
                        apb_error = pslverr;
                        @(posedge pclk);
                        apb_completed = presetn;
                        apb_end_time = $realtime;
                        done = 1'b1;
                    end else if (apb_wait_cycles >= APB_TIMEOUT) begin
                        fail($sformatf("APB %s of 0x%03h got no pready in %0d pclk cycles",
                                       access_name(pwrite), paddr, APB_TIMEOUT));
                        done = 1'b1;
                    end
                    apb_wait_cycles = apb_wait_cycles + 1;
                end
            end
            @(negedge pclk);
            psel = 1'b0;
            penable = 1'b0;
        end
    endtask

    task automatic apb_access(input reg write, input reg [11:0] address, input reg [31:0] data);
        begin
            @(negedge pclk);
            apb_setup(write, address, data, 1'b0);
            apb_complete;
        end
    endtask

    task automatic apb_write(input reg [11:0] address, input reg [31:0] data, input reg expect_error);
        begin
            apb_access(1'b1, address, data);
            if (apb_completed && apb_error !== expect_error)
                fail($sformatf("write 0x%08h to 0x%03h ended with %s, expected %s", data, address,
                               ending_name(apb_error), ending_name(expect_error)));
            else if (!apb_completed)
                fail($sformatf("write 0x%08h to 0x%03h did not complete", data, address));
        end
    endtask

    task automatic apb_read(input reg [11:0] address, output reg [31:0] data);
        begin
            apb_access(1'b0, address, 32'h0);
            data = apb_rdata;
            if (!apb_completed)
                fail($sformatf("read of 0x%03h did not complete", address));
            else if (apb_error)
                fail($sformatf("read of 0x%03h ended with pslverr", address));
        end
    endtask

    task automatic apb_check(input reg [11:0] address, input reg [31:0] expected, input reg [31:0] mask,
                             input string what);
        reg [31:0] value;
        begin
            apb_read(address, value);
            if (apb_completed && !apb_error && (value & mask) !== (expected & mask))
                fail($sformatf("%s: 0x%03h reads 0x%08h, expected 0x%08h under mask 0x%08h",
                               what, address, value, expected, mask));
        end
    endtask

    task automatic apb_refused(input reg write, input reg [11:0] address, input reg [31:0] data,
                               input string what);
        begin
            apb_access(write, address, data);
            if (!apb_completed)
                fail($sformatf("%s: access to 0x%03h did not complete", what, address));
            else if (!apb_error)
                fail($sformatf("%s: %s of 0x%03h ended OKAY, expected pslverr", what,
                               access_name(write), address));
        end
    endtask

    function string access_name;
        input reg write;
        begin
            if (write)
                access_name = "write";
            else
                access_name = "read";
        end
    endfunction

    function string ending_name;
        input reg error;
        begin
            if (error)
                ending_name = "pslverr";
            else
                ending_name = "OKAY";
        end
    endfunction

    // REGISTER TABLE
    function [11:0] register_address;
        input integer index;
        begin
            register_address = index < 29 ? 4 * index : 4 * index + 12;
        end
    endfunction

    function integer register_index;
        input reg [11:0] address;
        begin
            register_index = address < 12'h080 ? address / 4 : address / 4 - 3;
        end
    endfunction

    function [31:0] reset_value;
        input integer index;
        begin
            reset_value = index == 0 ? ID_VALUE : 32'h0;
        end
    endfunction

    // Bits that hold what is written.
    function [31:0] write_mask;
        input reg [11:0] address;
        begin
            if (address == ADDR_IRQ_ENABLE)
                write_mask = 32'h1;
            else if (address == ADDR_FRAMES || address == ADDR_CENTER_X || address == ADDR_CENTER_Y)
                write_mask = 32'hFFFF;
            else if (address >= ADDR_THRESHOLD && address < ADDR_STOP)
                write_mask = 32'hFFFF_FFFF;
            else if (address >= ADDR_STOP && address < ADDR_STOP + 16)
                write_mask = STOP_MASK;
            else if (address == ADDR_CORR_SCALE)
                write_mask = 32'h1F;
            else
                write_mask = 32'h0;
        end
    endfunction

    reg [31:0] shadow [0:REGISTERS-1];

    task automatic shadow_reset;
        begin
            for (integer n = 0; n < REGISTERS; n = n + 1)
                shadow[n] = reset_value(n);
        end
    endtask

    // Read registers and compare with the shadow copy. One register may be
    // given a second allowed value.
    task automatic check_register_range(input string what, input integer first, input integer last,
                                        input integer either_index, input reg [31:0] either_value);
        reg [31:0] value;
        begin
            for (integer n = first; n <= last; n = n + 1) begin
                apb_read(register_address(n), value);
                if (apb_completed && !apb_error && value !== shadow[n]
                    && !(n == either_index && value === either_value))
                    fail($sformatf("%s: register 0x%03h reads 0x%08h, expected 0x%08h", what,
                                   register_address(n), value, shadow[n]));
            end
        end
    endtask

    task automatic check_registers(input string what, input integer either_index, input reg [31:0] either_value);
        begin
            check_register_range(what, 0, REGISTERS - 1, either_index, either_value);
        end
    endtask

    task automatic check_reset_values(input string what);
        begin
            shadow_reset;
            check_registers(what, -1, 32'h0);
        end
    endtask

    // RESETS
    task automatic pulse_rst(input integer cycles);
        begin
            @(negedge clk);
            rst_n = 1'b0;
            repeat (cycles) @(negedge clk);
            rst_n = 1'b1;
        end
    endtask

    task automatic pulse_preset(input integer cycles);
        begin
            @(negedge pclk);
            presetn = 1'b0;
            repeat (cycles) @(negedge pclk);
            presetn = 1'b1;
        end
    endtask

    // The bank clear ends where s_axis_tready first rises after a core reset.
    realtime clear_end_time;
    reg clear_seen;

    always @(negedge clk) begin
        if (!rst_n)
            clear_seen = 1'b0;
        else if (!clear_seen && s_axis_tready === 1'b1) begin
            clear_seen = 1'b1;
            clear_end_time = $realtime;
        end
    end

    task automatic wait_clear(input string what);
        integer waited;
        begin
            waited = 0;
            @(negedge clk);
            while (!(rst_n && clear_seen) && waited < 2000) begin
                @(negedge clk);
                waited = waited + 1;
            end
            if (!clear_seen)
                fail($sformatf("%s: s_axis_tready still low 2000 cycles after the core reset", what));
        end
    endtask

    // RUN STEPS
    // The cases start from reset values, so a CORR_SCALE that the case
    // leaves alone is put back to 0 first.
    task automatic program_config;
        reg [11:0] address;
        reg scale_written;
        begin
            scale_written = 1'b0;
            for (integer n = 0; n < config_count; n = n + 1)
                if (config_words[n][43:32] == ADDR_CORR_SCALE)
                    scale_written = 1'b1;
            if (!scale_written) begin
                apb_write(ADDR_CORR_SCALE, 32'h0, 1'b0);
                shadow[register_index(ADDR_CORR_SCALE)] = 32'h0;
            end

            for (integer n = 0; n < config_count; n = n + 1) begin
                address = config_words[n][43:32];
                if (address != ADDR_CONTROL) begin
                    apb_write(address, config_words[n][31:0], 1'b0);
                    if (address < 12'h080)
                        shadow[register_index(address)] = config_words[n][31:0] & write_mask(address);
                end
            end
        end
    endtask

    task automatic start_run(input string what);
        begin
            apb_write(ADDR_CONTROL, 32'h1, 1'b0);
            apb_check(ADDR_STATUS, BUSY, BUSY, $sformatf("%s: BUSY after START", what));
            apb_check(ADDR_FRAMES_DONE, 32'h0, 32'hFFFF_FFFF, $sformatf("%s: FRAMES_DONE after START", what));
            apb_check(ADDR_STALL_CYCLES, 32'h0, 32'hFFFF_FFFF, $sformatf("%s: STALL_CYCLES after START", what));
            apb_check(ADDR_CONFLICT_CYCLES, 32'h0, 32'hFFFF_FFFF, $sformatf("%s: CONFLICT_CYCLES after START", what));
        end
    endtask

    task automatic wait_irq(input integer limit, input string what);
        integer waited;
        begin
            waited = 0;
            @(negedge pclk);
            while (irq !== 1'b1 && waited < limit) begin
                @(negedge pclk);
                waited = waited + 1;
            end
            if (irq !== 1'b1)
                fail($sformatf("%s: irq did not rise within %0d pclk cycles of the last beat", what, limit));
        end
    endtask

    // The end of a run as seen in the registers, against summary.txt.
    task automatic check_run_end(input integer run, input integer frames, input string what);
        begin
            apb_check(ADDR_IRQ_STATUS, expected_irq_status, 32'hFFFF_FFFF, $sformatf("%s: IRQ_STATUS", what));
            apb_check(ADDR_STATUS, expected_sticky, 32'hFFFF_FFFF, $sformatf("%s: STATUS after the run", what));
            apb_check(ADDR_FRAMES_DONE, frames, 32'hFFFF_FFFF, $sformatf("%s: FRAMES_DONE", what));
            if (run_conflicts[run] >= 0)
                apb_check(ADDR_CONFLICT_CYCLES, run_conflicts[run], 32'hFFFF_FFFF,
                          $sformatf("%s: CONFLICT_CYCLES", what));
        end
    endtask

    // Clear RUN_DONE and see irq fall.
    task automatic acknowledge_run(input string what);
        integer waited;
        begin
            apb_write(ADDR_IRQ_STATUS, 32'h1, 1'b0);
            waited = 0;
            while (irq !== 1'b0 && waited < 20) begin
                @(negedge pclk);
                waited = waited + 1;
            end
            if (irq !== 1'b0)
                fail($sformatf("%s: irq still high 20 pclk cycles after RUN_DONE was cleared", what));
            apb_check(ADDR_IRQ_STATUS, 32'h0, 32'hFFFF_FFFF, $sformatf("%s: RUN_DONE after clearing", what));
        end
    endtask

    // One run of a single-run case with random valid and ready.
    task automatic run_case(input integer valid_percent, input integer ready_percent, input string what);
        begin
            program_config;
            apb_write(ADDR_IRQ_ENABLE, 32'h1, 1'b0);
            start_run(what);
            expect_results(0, RUN_BEATS, ready_percent);
            stream(0, beat_count, valid_percent);
            wait_stream(beat_count * 4 + 20000, what);
            wait_results(40000, what);
            wait_irq(200, what);
            check_run_end(1, run_frames, what);
            apb_check(ADDR_STATUS, 32'h0, BUSY, $sformatf("%s: BUSY after the readout", what));
            acknowledge_run(what);
        end
    endtask

    // WORKLOAD
    // Every frame back to back with tvalid high whenever a beat is left,
    // m_axis_tready high.
    task automatic test_workload;
        integer frame_cycles;
        integer longest;
        reg [31:0] stall;
        reg [31:0] xform;
        reg [31:0] conflicts;
        begin
            load_case("workload");
            if (run_frames < 4 || case_frames < run_frames)
                fail($sformatf("workload holds %0d frames and programs %0d, at least 4 needed", case_frames, run_frames));

            program_config;
            apb_write(ADDR_IRQ_ENABLE, 32'h1, 1'b0);
            start_run("workload");
            expect_results(0, RUN_BEATS, 100);
            stream(0, run_frames * FRAME_BEATS, 100);
            wait_stream(run_frames * FRAME_BEATS * 2, "workload");
            wait_results(40000, "workload");
            wait_irq(200, "workload");

            longest = 0;
            for (integer f = 0; f < run_frames; f = f + 1) begin
                if (f < run_frames - 1)
                    frame_cycles = frame_first_cycle[f + 1] - frame_first_cycle[f];
                else
                    frame_cycles = frame_last_cycle[f] - frame_first_cycle[f] + 1;
                $display("workload frame %0d: first beat at cycle %0d, intake %0d cycles", f,
                         frame_first_cycle[f], frame_cycles);
                if (frame_cycles > longest)
                    longest = frame_cycles;
            end

            apb_read(ADDR_STALL_CYCLES, stall);
            apb_read(ADDR_XFORM_CYCLES, xform);
            apb_read(ADDR_CONFLICT_CYCLES, conflicts);
            $display("FIGURE frame_cycles %0d", longest);
            $display("FIGURE transform_stall_cycles %0d", stall);
            $display("FIGURE workload_frames %0d", run_frames);
            $display("FIGURE readout_cycles %0d", result_done_cycle - result_valid_cycle + 1);
            $display("FIGURE xform_cycles %0d", xform[15:0]);
            $display("FIGURE conflict_cycles %0d", conflicts);
            if (longest > FRAME_CYCLES_LIMIT)
                fail($sformatf("frame intake took %0d cycles, above the %0d allowed", longest, FRAME_CYCLES_LIMIT));
            if (stall != 0)
                fail($sformatf("STALL_CYCLES reads %0d: a frame waited for its transform", stall));

            check_run_end(1, run_frames, "workload");
            apb_check(ADDR_STATUS, 32'h0, BUSY, "workload: BUSY after the readout");
            acknowledge_run("workload");
        end
    endtask

    // SECOND RUN WHILE BUSY
    task automatic test_two_runs;
        integer frames;
        integer waited;
        begin
            load_case("two_runs");
            frames = run_frames;
            if (expected_count < 2 * RUN_BEATS || case_frames < 2 * frames)
                fail("two_runs needs two runs of frames and results");

            // run 1, START refused in its last frame and in its transform
            program_config;
            apb_write(ADDR_IRQ_ENABLE, 32'h1, 1'b0);
            start_run("run 1");
            expect_results(0, RUN_BEATS, 0);
            stream(0, frames * FRAME_BEATS, 100);
            wait_beats((frames - 1) * FRAME_BEATS + FRAME_BEATS / 2, frames * FRAME_BEATS * 2);
            apb_write(ADDR_CONTROL, 32'h1, 1'b1);
            wait_stream(FRAME_BEATS * 2, "run 1");
            apb_write(ADDR_CONTROL, 32'h1, 1'b1);

            // readout held 6,000 cycles, with a frame arriving that no run takes
            waited = 0;
            while (m_axis_tvalid !== 1'b1 && waited < 20000) begin
                @(posedge clk);
                waited = waited + 1;
            end
            if (m_axis_tvalid !== 1'b1)
                fail("run 1: no readout within 20000 cycles of the last frame");
            stream(0, FRAME_BEATS, 100);
            repeat (3000) @(posedge clk);
            apb_write(ADDR_CONTROL, 32'h1, 1'b1);
            apb_check(ADDR_STATUS, BUSY, BUSY, "run 1: BUSY while the readout is held");
            apb_check(ADDR_IRQ_STATUS, 32'h0, 32'h1, "run 1: RUN_DONE while the readout is held");
            repeat (3000) @(posedge clk);
            if (result_next != 0 || m_axis_tvalid !== 1'b1)
                fail($sformatf("run 1: readout not held after 6000 cycles (taken %0d, tvalid %b)",
                               result_next, m_axis_tvalid));

            // release and finish run 1
            @(posedge clk);
            result_percent = 100;
            wait_results(20000, "run 1");
            wait_irq(200, "run 1");
            check_run_end(1, frames, "run 1");
            acknowledge_run("run 1");
            wait_stream(FRAME_BEATS * 2, "frame between the runs");

            // run 2 on the next frames
            start_run("run 2");
            expect_results(RUN_BEATS, RUN_BEATS, 100);
            stream(run_start_beat[2], run_start_beat[2] + frames * FRAME_BEATS, 100);
            wait_stream(frames * FRAME_BEATS * 2, "run 2");
            wait_results(40000, "run 2");
            wait_irq(200, "run 2");
            check_run_end(2, frames, "run 2");
            acknowledge_run("run 2");
        end
    endtask

    // BEAM-STOP GAP WITH BACKPRESSURE
    task automatic test_beamstop_gap;
        begin
            load_case("beamstop_gap");
            run_case(70, 55, "beamstop_gap");
            if (result_correlation_nonzero == 0)
                fail("beamstop_gap: every correlation sum read out is zero");
            $display("beamstop_gap: %0d correlation beats nonzero", result_correlation_nonzero);
        end
    endtask

    // ANY SINGLE-RUN CASE
    task automatic test_case;
        string name;
        begin
            if (!$value$plusargs("case=%s", name))
                name = "workload";
            load_case(name);
            run_case(75, 75, name);
        end
    endtask

    // BEAM CENTER OUTSIDE THE MODULE
    task automatic test_outside_center;
        begin
            load_case("outside_center");
            run_case(90, 85, "outside_center");

            // far off the module, where the squarers use their top bits
            load_case("far_center");
            run_case(80, 90, "far_center");
        end
    endtask

    // FRAMING ERRORS
    task automatic test_framing;
        begin
            load_case("framing");
            if (run_frames != 1)
                fail("framing: the case no longer runs one frame");

            // FRAMES 0 runs one frame
            for (integer n = 0; n < config_count; n = n + 1)
                if (config_words[n][43:32] == ADDR_FRAMES)
                    config_words[n][31:0] = 32'h0;
            run_case(60, 80, "framing");
        end
    endtask

    // REGISTERS AND SATURATION
    task automatic test_registers;
        reg [31:0] value;
        reg [11:0] address;
        reg [31:0] sticky;
        begin
            load_case("saturation");
            check_reset_values("after power-up");

            // readback of every writable register
            for (integer n = 4; n < 29; n = n + 1) begin
                address = register_address(n);
                value = random32(0);
                apb_write(address, value, 1'b0);
                apb_check(address, value & write_mask(address), 32'hFFFF_FFFF, "readback");
                apb_write(address, ~value, 1'b0);
                apb_check(address, ~value & write_mask(address), 32'hFFFF_FFFF, "readback");
            end
            apb_check(ADDR_ID | 12'h3, ID_VALUE, 32'hFFFF_FFFF, "ID at a byte address");
            apb_check(ADDR_CONTROL, 32'h0, 32'hFFFF_FFFF, "CONTROL reads 0");

            // refused accesses
            apb_refused(1'b1, ADDR_ID, 32'h0, "write to ID");
            apb_refused(1'b1, ADDR_STALL_CYCLES, 32'h5, "write to STALL_CYCLES");
            apb_refused(1'b1, ADDR_CONFLICT_CYCLES, 32'h5, "write to CONFLICT_CYCLES");
            apb_refused(1'b1, ADDR_FRAMES_DONE, 32'h5, "write to FRAMES_DONE");
            apb_refused(1'b1, ADDR_XFORM_CYCLES, 32'h5, "write to XFORM_CYCLES");
            for (integer n = 0; n < 6; n = n + 1) begin
                case (n)
                    0: address = 12'h074;
                    1: address = 12'h07C;
                    2: address = 12'h090;
                    3: address = 12'h100;
                    4: address = 12'h800;
                    default: address = 12'hFFC;
                endcase
                apb_refused(1'b1, address, 32'hFFFF_FFFF, "write to an unmapped address");
                apb_refused(1'b0, address, 32'h0, "read of an unmapped address");
            end
            apb_check(ADDR_ID, ID_VALUE, 32'hFFFF_FFFF, "ID after refused writes");
            apb_check(ADDR_STALL_CYCLES, 32'h0, 32'hFFFF_FFFF, "STALL_CYCLES after a refused write");
            apb_check(ADDR_FRAMES_DONE, 32'h0, 32'hFFFF_FFFF, "FRAMES_DONE after a refused write");

            // configuration locked in a run
            program_config;
            apb_write(ADDR_IRQ_ENABLE, 32'h1, 1'b0);
            start_run("saturation");
            apb_refused(1'b1, ADDR_CONTROL, 32'h1, "START while busy");
            for (integer n = 5; n < 29; n = n + 1) begin
                address = register_address(n);
                if (n < 9 || n > 21) begin
                    apb_refused(1'b1, address, ~shadow[n], "configuration write while busy");
                    apb_check(address, shadow[n], 32'hFFFF_FFFF, "configuration after a refused write");
                end
            end
            apb_write(ADDR_IRQ_ENABLE, 32'h0, 1'b0);
            apb_write(ADDR_IRQ_ENABLE, 32'h1, 1'b0);
            apb_write(ADDR_STATUS, STICKY_MASK | BUSY, 1'b0);
            apb_check(ADDR_STATUS, BUSY, 32'hFFFF_FFFF, "STATUS while busy");

            // the run, with random valid and ready
            expect_results(0, RUN_BEATS, 60);
            stream(0, run_frames * FRAME_BEATS, 75);
            wait_stream(run_frames * FRAME_BEATS * 4, "saturation");
            wait_results(40000, "saturation");
            wait_irq(200, "saturation");
            check_run_end(1, run_frames, "saturation");
            apb_check(ADDR_STATUS, 32'h0, BUSY, "saturation: BUSY after the readout");

            // sticky bits clear one at a time, never by 0
            apb_read(ADDR_STATUS, sticky);
            if ((sticky & STICKY_MASK) == 0)
                fail("saturation: no sticky bit set");
            apb_write(ADDR_STATUS, 32'h0, 1'b0);
            apb_check(ADDR_STATUS, sticky, 32'hFFFF_FFFF, "STATUS after writing 0");
            for (integer bit_index = 8; bit_index < 14; bit_index = bit_index + 1) begin
                if (sticky[bit_index]) begin
                    apb_write(ADDR_STATUS, 32'h1 << bit_index, 1'b0);
                    sticky[bit_index] = 1'b0;
                    apb_check(ADDR_STATUS, sticky, 32'hFFFF_FFFF, $sformatf("STATUS after clearing bit %0d", bit_index));
                end
            end

            // irq follows IRQ_ENABLE and survives a presetn pulse
            apb_write(ADDR_IRQ_STATUS, 32'h0, 1'b0);
            apb_check(ADDR_IRQ_STATUS, 32'h1, 32'hFFFF_FFFF, "RUN_DONE after writing 0");
            apb_write(ADDR_IRQ_ENABLE, 32'h0, 1'b0);
            repeat (6) @(negedge pclk);
            if (irq !== 1'b0)
                fail("irq high with IRQ_ENABLE 0");
            apb_write(ADDR_IRQ_ENABLE, 32'h1, 1'b0);
            repeat (6) @(negedge pclk);
            if (irq !== 1'b1)
                fail("irq low with RUN_DONE and IRQ_ENABLE set");
            pulse_preset(PRESET_CYCLES);
            repeat (12) @(negedge pclk);
            if (irq !== 1'b1)
                fail("irq low 12 pclk cycles after presetn with RUN_DONE pending");
            acknowledge_run("saturation");
        end
    endtask

    // RUNNING SUMS TO SATURATION
    // One frame is sent FRAMES times. Frame n + 2 is held at the port until
    // frame n has been transformed, so STATUS read after the first beat of
    // frame n + 2 shows what frame n set, and a read that ends before the
    // last beat of frame n shows nothing of it.
    task automatic check_sum_status(input integer frame, input reg after, input string what);
        reg [31:0] value;
        reg [31:0] expected;
        begin
            if (after)
                wait_beats((frame + 1) * FRAME_BEATS + 1, (frame + 2) * FRAME_BEATS * 2);
            else
                wait_beats((frame - 1) * FRAME_BEATS + FRAME_BEATS / 2, (frame + 2) * FRAME_BEATS * 2);
            apb_read(ADDR_STATUS, value);
            if (!after && stream_next >= frame * FRAME_BEATS)
                fail($sformatf("%s: STATUS read ended after the last beat of frame %0d", what, frame));
            expected = 32'h1;
            if (corr_sat_frame < frame || (after && corr_sat_frame == frame))
                expected = expected | 32'h800;
            if (power_sat_frame < frame || (after && power_sat_frame == frame))
                expected = expected | 32'h1000;
            if ((value & 32'h1801) !== expected)
                fail($sformatf("%s: STATUS reads 0x%08h, expected BUSY and the sum bits 0x%08h", what, value, expected));
            $display("%s: STATUS 0x%08h with beat %0d of the stream", what, value, stream_next);
        end
    endtask

    task automatic test_sum_saturation;
        begin
            load_case("sum_saturation");
            if (corr_sat_frame < 2 || power_sat_frame < 2 || corr_sat_frame + 2 > run_frames)
                fail($sformatf("sum_saturation: sums saturate in frames %0d and %0d of %0d", corr_sat_frame,
                               power_sat_frame, run_frames));

            program_config;
            apb_write(ADDR_IRQ_ENABLE, 32'h1, 1'b0);
            start_run("sum_saturation");
            expect_results(0, RUN_BEATS, 100);
            stream(0, run_frames * FRAME_BEATS, 100);
            check_sum_status(corr_sat_frame, 1'b0, "before the correlation sums saturate");
            check_sum_status(corr_sat_frame, 1'b1, "after the correlation sums saturate");
            check_sum_status(power_sat_frame, 1'b0, "before the power sums saturate");
            wait_stream(run_frames * FRAME_BEATS * 2, "sum_saturation");
            wait_results(40000, "sum_saturation");
            wait_irq(200, "sum_saturation");
            check_run_end(1, run_frames, "sum_saturation");
            acknowledge_run("sum_saturation");
        end
    endtask

    // CORE RESET IN THE PIXEL STREAM
    task automatic test_stream_reset;
        integer offsets [0:7];
        integer accepted_at_fall;
        integer rise_cycle;
        integer extra;
        integer delays [0:11];
        begin
            load_case(RESTART_CASE);
            offsets[0] = 0;
            offsets[1] = 1;
            offsets[2] = 62;
            offsets[3] = 63;
            offsets[4] = 64;
            offsets[5] = 517;
            offsets[6] = 3001;
            offsets[7] = FRAME_BEATS - 1;

            for (integer n = 0; n < 8; n = n + 1) begin
                program_config;
                start_run($sformatf("stream reset %0d", n));
                stream(0, FRAME_BEATS, 70);
                wait_beats(offsets[n] + 1, FRAME_BEATS * 4);
                repeat (n % 3) @(posedge clk);

                // reset with the source still offering
                @(negedge clk);
                rst_n = 1'b0;
                // a beat may still be taken at the third edge, never later
                repeat (4) @(negedge clk);
                accepted_at_fall = stream_accepted;
                repeat (RST_CYCLES - 4) @(negedge clk);

                // a frame start waits at the port from before the release
                stream(0, 40 + 37 * n, 100);
                @(negedge clk);
                rst_n = 1'b1;
                rise_cycle = cycle;
                wait_beats(1, 2000);
                if (stream_accepted - accepted_at_fall != 1 && stream_next == 1)
                    fail($sformatf("stream reset %0d: beats taken between the reset and the first frame beat", n));
                if (frame_first_cycle[0] - rise_cycle < CLEAR_CYCLES)
                    fail($sformatf("stream reset %0d: first beat taken %0d cycles after rst_n rose",
                                   n, frame_first_cycle[0] - rise_cycle));
                $display("stream reset %0d at beat %0d: first beat taken %0d cycles after rst_n rose", n,
                         offsets[n], frame_first_cycle[0] - rise_cycle);
                wait_stream(2000, "after the stream reset");
                shadow_reset;
                check_registers($sformatf("after stream reset %0d", n), -1, 32'h0);

                pulse_rst(RST_CYCLES);
                wait_clear("cleanup reset");
            end

            // reset while a frame is in transform, then three more in a row
            // with STATUS read after each. In runs 2 to 9 the first reset
            // moves by 3 cycles, so that one of them meets a power word of
            // ring 0 waiting for the running-sum port.
            load_case("far_center");
            delays[0] = 23;
            delays[1] = 211;
            for (integer n = 2; n < 10; n = n + 1)
                delays[n] = 223 + 3 * n;
            delays[10] = 1187;
            delays[11] = 3349;
            for (integer n = 0; n < 12; n = n + 1) begin
                program_config;
                start_run($sformatf("transform reset %0d", n));
                expect_results(0, RUN_BEATS, 100);
                stream(0, FRAME_BEATS, 100);
                wait_stream(FRAME_BEATS * 2, "transform reset");
                repeat (delays[n]) @(posedge clk);
                for (integer again = 0; again < 4; again = again + 1) begin
                    pulse_rst(RST_CYCLES);
                    wait_clear("transform reset");
                    result_stop = result_next;
                    if (again == 3 && n % 4 == 0)
                        check_reset_values($sformatf("after transform reset %0d", n));
                    else
                        apb_check(ADDR_STATUS, 32'h0, 32'hFFFF_FFFF,
                                  $sformatf("reset %0d of transform reset %0d, %0d cycles after the last beat",
                                            again, n, delays[n]));
                end
            end
            load_case(RESTART_CASE);

            // reset in the readout abandons the run
            program_config;
            apb_write(ADDR_IRQ_ENABLE, 32'h1, 1'b0);
            start_run("readout reset");
            expect_results(0, RUN_BEATS, 50);
            stream(0, run_frames * FRAME_BEATS, 80);
            wait_stream(run_frames * FRAME_BEATS * 3, "readout reset");
            extra = 0;
            while (result_next < 300 && extra < 40000) begin
                @(posedge clk);
                extra = extra + 1;
            end
            if (result_next < 300)
                fail($sformatf("readout reset: only %0d result beats before the reset", result_next));
            @(negedge clk);
            result_checking = 1'b0;
            rst_n = 1'b0;
            repeat (RST_CYCLES) @(negedge clk);
            if (m_axis_tvalid !== 1'b0)
                fail("m_axis_tvalid still high at the end of the core reset");
            rst_n = 1'b1;
            @(posedge clk);
            result_stop = result_next;
            result_checking = 1'b1;
            wait_clear("readout reset");
            repeat (20) @(negedge pclk);
            if (irq !== 1'b0)
                fail("irq high after a reset abandoned the run");
            check_reset_values("after the readout reset");

            // the next run is whole
            run_case(80, 70, "run after resets");
        end
    endtask

    // CORE RESET IN THE DIVIDER
    // Ring 1's second-pass words of far_center reach the divider about 587
    // cycles after the last beat. A reset there fills the divider stages,
    // while they are held in reset, with words that would clamp and set
    // QUOT_CLAMP if a stage let one out, so the reset is moved through each
    // cycle of that window.
    task automatic test_divider_reset;
        integer delay;
        begin
            load_case("far_center");

            for (integer n = 0; n < DIVIDER_RESETS; n = n + 1) begin
                delay = DIVIDER_RESET_FIRST + n;
                program_config;
                start_run($sformatf("divider reset %0d", n));
                expect_results(0, 0, 100);
                stream(0, FRAME_BEATS, 100);
                wait_stream(FRAME_BEATS * 2, "divider reset");
                repeat (delay) @(posedge clk);
                pulse_rst(RST_CYCLES);
                wait_clear("divider reset");
                apb_check(ADDR_STATUS, 32'h0, 32'hFFFF_FFFF,
                          $sformatf("divider reset %0d cycles after the last beat", delay));
            end
            check_reset_values("after the divider resets");

            // the same frame from clean state
            run_case(100, 100, "run after divider resets");
        end
    endtask

    // CORE RESET AGAINST APB
    task automatic test_apb_reset;
        reg [31:0] value;
        reg [31:0] expected;
        reg write;
        string outcome;
        integer transfer_clks;
        realtime start_time;
        reg [11:0] target;
        reg [11:0] other;
        reg [31:0] old_value;
        reg [31:0] new_value;
        reg together;
        reg finished;
        realtime setup_time;
        realtime fall_time;
        reg early;
        begin
            shadow_reset;

            // rst_n at each clk offset against a write and a read. Offset 0
            // is the first clk falling edge after the setup edge, and the
            // negative offsets reach back to the start of the setup phase,
            // so the sweep spans the change from pslverr to OKAY.
            for (integer offset = -$rtoi(4.9 / period_ns); offset <= 12; offset = offset + 1) begin
                for (integer kind = 0; kind < 2; kind = kind + 1) begin
                    write = kind == 0;
                    value = 32'h0000_A500 | (offset + 5) << 4 | kind;
                    if (!write)
                        apb_write(ADDR_CENTER_X, value, 1'b0);
                    fork
                        begin
                            @(negedge pclk);
                            apb_setup(write, ADDR_CENTER_X, value, 1'b0);
                            apb_complete;
                        end
                        begin
                            @(negedge pclk);
                            #(5.0 + offset * period_ns);
                            @(negedge clk);
                            rst_n = 1'b0;
                            repeat (RST_CYCLES) @(negedge clk);
                            rst_n = 1'b1;
                        end
                    join
                    wait_clear("rst_n against APB");
                    if (!apb_completed)
                        fail($sformatf("rst_n at offset %0d: the %s was lost", offset, access_name(write)));
                    if (apb_error)
                        outcome = "pslverr";
                    else
                        outcome = "OKAY";
                    $display("rst_n at clk offset %0d: %s ends %s", offset, access_name(write), outcome);

                    // effect after the clear only for an OKAY that ended after it
                    shadow_reset;
                    if (write && apb_completed && !apb_error && apb_end_time > clear_end_time)
                        shadow[register_index(ADDR_CENTER_X)] = value & 32'hFFFF;
                    if (!write && apb_completed && !apb_error) begin
                        expected = apb_end_time > clear_end_time ? 32'h0 : value & 32'hFFFF;
                        if (apb_rdata !== expected)
                            fail($sformatf("rst_n at offset %0d: read ended OKAY with 0x%08h, expected 0x%08h",
                                           offset, apb_rdata, expected));
                    end
                    check_registers($sformatf("after rst_n at offset %0d", offset), -1, 32'h0);
                    if (shadow[register_index(ADDR_CENTER_X)] != 0) begin
                        apb_write(ADDR_CENTER_X, 32'h0, 1'b0);
                        shadow[register_index(ADDR_CENTER_X)] = 32'h0;
                    end
                end
            end

            // an access presented as rst_n rises, then one as the clear ends
            fork
                pulse_rst(RST_CYCLES);
                begin
                    @(posedge rst_n);
                    apb_access(1'b1, ADDR_CENTER_Y, 32'h1234);
                end
            join
            if (apb_completed && !apb_error)
                shadow[register_index(ADDR_CENTER_Y)] = 32'h1234;
            $display("write as rst_n rises ends with %s", ending_name(apb_error));
            wait_clear("access after rst_n");
            apb_write(ADDR_CENTER_X, 32'h4321, 1'b0);
            shadow[register_index(ADDR_CENTER_X)] = 32'h4321;
            check_registers("after the access at the end of the clear", -1, 32'h0);

            // presetn in every clk cycle of a transfer
            start_time = $realtime;
            apb_write(ADDR_FRAMES, 32'h3, 1'b0);
            shadow[register_index(ADDR_FRAMES)] = 32'h3;
            transfer_clks = $rtoi((apb_end_time - start_time) / period_ns) + 12;
            $display("an APB write takes %0d clk cycles from the call", transfer_clks - 12);

            for (integer offset = 0; offset < transfer_clks; offset = offset + 1) begin
                case (offset % 5)
                    0: target = ADDR_CENTER_Y;
                    1: target = ADDR_THRESHOLD + 12'h14;
                    2: target = ADDR_STOP + 12'h8;
                    3: target = ADDR_CORR_SCALE;
                    default: target = ADDR_FRAMES;
                endcase
                other = ADDR_THRESHOLD + 4 * (offset % 16);
                if (other == target)
                    other = ADDR_CENTER_X;
                write = offset % 3 != 2;
                together = offset % 7 == 3;
                old_value = shadow[register_index(target)];
                new_value = (32'h5A00_0000 + offset * 32'h0101_0111) & write_mask(target);
                if (new_value == old_value)
                    new_value = ~old_value & write_mask(target);
                finished = 1'b0;

                fork
                    begin
                        @(negedge pclk);
                        setup_time = $realtime;
                        apb_setup(write, target, new_value, 1'b0);
                        apb_complete;
                        finished = apb_completed;
                    end
                    begin
                        @(negedge pclk);
                        repeat (offset + 1) @(negedge clk);
                        presetn = 1'b0;
                        fall_time = $realtime;
                        if (together)
                            rst_n = 1'b0;
                        fork
                            begin
                                if (together) begin
                                    repeat (RST_CYCLES) @(negedge clk);
                                    rst_n = 1'b1;
                                end
                            end
                            begin
                                repeat (PRESET_CYCLES) @(negedge pclk);
                            end
                        join
                        @(negedge pclk);
                        if (psel)
                            fail("master still in a transfer at the presetn release");

                        // access presented as presetn rises
                        apb_setup(1'b0, other, 32'h0, offset % 2);
                        presetn = 1'b1;
                        apb_complete;
                    end
                join

                if (together) begin
                    shadow_reset;
                    if (!apb_completed)
                        fail($sformatf("presetn with rst_n at offset %0d: read at the release was lost", offset));
                    else if (!apb_error && apb_rdata !== 32'h0)
                        fail($sformatf("presetn with rst_n at offset %0d: read at the release gave 0x%08h, expected 0",
                                       offset, apb_rdata));
                    wait_clear("presetn with rst_n");
                    if (offset % 8 == 0)
                        check_registers($sformatf("after presetn with rst_n at offset %0d", offset), -1, 32'h0);
                    else begin
                        apb_check(target, 32'h0, 32'hFFFF_FFFF, $sformatf("after presetn with rst_n at offset %0d", offset));
                        apb_check(other, 32'h0, 32'hFFFF_FFFF, $sformatf("after presetn with rst_n at offset %0d", offset));
                    end
                end else begin
                    // The request can rise no earlier than the pclk edge that
                    // ends the setup phase, and the core side needs two clk
                    // edges to see it. Its own reset comes three clk edges
                    // after presetn falls, so presetn four clk periods ahead
                    // of that pclk edge leaves the write without effect.
                    early = setup_time + 5.0 - fall_time >= 4.0 * period_ns;
                    if (!apb_completed)
                        fail($sformatf("presetn at offset %0d: read at the release got no pready", offset));
                    else if (apb_error)
                        fail($sformatf("presetn at offset %0d: read at the release ended with pslverr", offset));
                    else if (apb_rdata !== shadow[register_index(other)])
                        fail($sformatf("presetn at offset %0d: read of 0x%03h at the release gave 0x%08h, expected 0x%08h",
                                       offset, other, apb_rdata, shadow[register_index(other)]));
                    apb_read(target, value);
                    if (write && finished && value !== new_value)
                        fail($sformatf("presetn at offset %0d: completed write lost, 0x%03h reads 0x%08h",
                                       offset, target, value));
                    else if (write && early && value !== old_value)
                        fail($sformatf("presetn %0.3f ns ahead of the access at offset %0d: 0x%03h reads 0x%08h, expected 0x%08h",
                                       setup_time + 5.0 - fall_time, offset, target, value, old_value));
                    else if (write && value !== old_value && value !== new_value)
                        fail($sformatf("presetn at offset %0d: 0x%03h reads 0x%08h, neither 0x%08h nor 0x%08h",
                                       offset, target, value, old_value, new_value));
                    else if (!write && value !== old_value)
                        fail($sformatf("presetn at offset %0d: read changed 0x%03h to 0x%08h", offset, target, value));
                    if (write && value === new_value)
                        $display("presetn at clk offset %0d, %0.3f ns ahead of the access: write took effect",
                                 offset, setup_time + 5.0 - fall_time);
                    else if (write)
                        $display("presetn at clk offset %0d, %0.3f ns ahead of the access: write had no effect",
                                 offset, setup_time + 5.0 - fall_time);
                    shadow[register_index(target)] = value;
                    if (offset % 8 == 0)
                        check_registers($sformatf("after presetn at offset %0d", offset), -1, 32'h0);
                end
            end
        end
    endtask

    // RESETS FROM A RANDOM STATE
    task automatic scramble;
        reg [11:0] address;
        reg [31:0] value;
        integer span;
        begin
            for (integer n = 4; n < 29; n = n + 1) begin
                address = register_address(n);
                if (random_below(4) != 0) begin
                    value = random32(0);
                    if (address == ADDR_FRAMES)
                        value = random_below(3);
                    apb_access(1'b1, address, value);
                    if (apb_completed && !apb_error)
                        shadow[n] = value & write_mask(address);
                end
            end
            if (random_below(2) == 0)
                apb_access(1'b1, ADDR_CONTROL, 32'h1);
            if (random_below(2) == 0)
                apb_access(1'b1, 12'h0F0 + 4 * random_below(4), random32(0));

            // pixels of the case from a random place, or filler
            span = 300 + random_below(3000);
            @(posedge clk);
            stream_restart_index = random_below(case_frames) * FRAME_BEATS + random_below(3) * random_below(FRAME_BEATS);
            stream_restart = 1'b1;
            stream_stop = stream_restart_index + span;
            stream_percent = 40 + random_below(61);
            stream_garbage = random_below(3) == 0;
            result_checking = 1'b0;
            result_percent = random_below(100);
            repeat (random_below(span)) @(posedge clk);
        end
    endtask

    task automatic test_random_reset;
        reg [11:0] target;
        reg [31:0] old_value;
        reg [31:0] new_value;
        reg [31:0] status_before;
        integer index;
        integer lead_ps;
        begin
            load_case("beamstop_gap");
            shadow_reset;

            // rst_n alone, an APB write in flight
            scramble;
            target = register_address(5 + random_below(24));
            fork
                apb_access(1'b1, target, random32(0));
                begin
                    repeat (random_below(60)) @(negedge clk);
                    #(random_below(800) / 1000.0);
                    rst_n = 1'b0;
                    #(RST_CYCLES * period_ns + 0.013);
                    rst_n = 1'b1;
                end
            join
            stream_withdraw;
            wait_clear("rst_n alone");
            result_checking = 1'b1;
            result_stop = result_next;
            check_reset_values("after rst_n alone from a random state");

            // presetn alone keeps the core, an APB write in flight
            scramble;
            apb_read(ADDR_STATUS, status_before);
            target = register_address(5 + random_below(24));
            index = register_index(target);
            old_value = shadow[index];
            new_value = random32(0) & write_mask(target);
            fork
                begin
                    @(negedge pclk);
                    apb_setup(1'b1, target, new_value, 1'b0);
                    apb_complete;
                end
                begin
                    repeat (random_below(80)) @(negedge clk);
                    #(random_below(800) / 1000.0);
                    presetn = 1'b0;
                    #(PRESET_CYCLES * 10.0 + 0.017);
                    presetn = 1'b1;
                end
            join
            // a locked register refuses the write in a run
            if (status_before & BUSY)
                new_value = old_value;
            stream_halt;
            check_register_range("after presetn alone from a random state", 0, 0, -1, 32'h0);
            check_register_range("after presetn alone from a random state", 4, 28, index, new_value);
            apb_check(ADDR_STATUS, status_before, BUSY, "BUSY kept through presetn");

            // both resets at their minimum length, started up to 30 ns apart
            scramble;
            lead_ps = random_below(60001) - 30000;
            fork
                begin
                    if (lead_ps > 0)
                        #(lead_ps / 1000.0);
                    rst_n = 1'b0;
                    #(RST_CYCLES * period_ns + 0.011);
                    rst_n = 1'b1;
                end
                begin
                    if (lead_ps < 0)
                        #(-lead_ps / 1000.0);
                    presetn = 1'b0;
                    #(PRESET_CYCLES * 10.0 + 0.019);
                    presetn = 1'b1;
                end
                apb_access(1'b1, register_address(5 + random_below(24)), random32(0));
            join
            stream_withdraw;
            wait_clear("both resets");
            result_checking = 1'b1;
            result_stop = result_next;
            check_reset_values("after both resets from a random state");

            // a whole run from there
            run_case(85, 80, "run after random resets");
        end
    endtask

    function integer watchdog_cycles;
        input string name;
        begin
            if (name == "sum_saturation")
                watchdog_cycles = 2800000;
            else if (name == "two_runs" || name == "stream_reset" || name == "apb_reset")
                watchdog_cycles = 300000;
            else if (name == "divider_reset")
                watchdog_cycles = 400000;
            else
                watchdog_cycles = 150000;
        end
    endfunction

    // MAIN

    initial begin
        errors = 0;
        reports = 0;
        cycle = 0;
        bench_started = 1'b0;
        rst_low_edges = 0;
        rst_high_edges = 0;
        preset_low_edges = 0;
        rst_n = 1'b0;
        presetn = 1'b0;
        psel = 1'b0;
        penable = 1'b0;
        pwrite = 1'b0;
        paddr = 12'h0;
        pwdata = 32'h0;
        scan_en = 1'b0;
        scan_in = 8'h0;
        s_axis_tdata = 32'h0;
        s_axis_tvalid = 1'b0;
        s_axis_tuser = 1'b0;
        s_axis_tlast = 1'b0;
        m_axis_tready = 1'b0;
        stream_next = 0;
        stream_stop = 0;
        stream_percent = 100;
        stream_garbage = 1'b0;
        stream_pending = 1'b0;
        stream_restart = 1'b0;
        stream_restart_index = 0;
        stream_accepted = 0;
        result_next = 0;
        result_stop = 0;
        result_checking = 1'b1;
        result_percent = 100;
        result_pending = 1'b0;
        result_waiting = 1'b0;
        result_held_data = 64'h0;
        result_held_last = 1'b0;
        result_mismatches = 0;
        result_valid_cycle = -1;
        result_done_cycle = -1;
        result_accepted = 0;
        result_correlation_nonzero = 0;
        apb_rdata = 32'h0;
        apb_error = 1'b0;
        apb_completed = 1'b0;
        apb_end_time = 0;
        apb_wait_cycles = 0;
        clear_end_time = 0;
        clear_seen = 1'b0;
        beat_count = 1;
        config_count = 0;
        expected_count = 0;
        case_frames = 0;
        run_frames = 1;
        for (integer f = 0; f < MAX_FRAMES; f = f + 1) begin
            frame_first_cycle[f] = 0;
            frame_last_cycle[f] = 0;
        end

        if (!$value$plusargs("test=%s", test_name))
            test_name = "workload";
        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
        random_state = 32'h9E37_79B9 ^ (seed * 32'h0019_660D + 32'h3C6E_F35F);
        if (random_state == 0)
            random_state = 32'h1;
        #0;
        $display("test %s seed %0d, clk %0d ps, pclk 10000 ps from %0.3f ns", test_name, seed,
                 clk_high_ps + clk_low_ps, pclk_phase_ns);

        // power-up reset, both resets well past their minimum
        repeat (8) @(negedge pclk);
        presetn = 1'b1;
        repeat (4) @(negedge clk);
        rst_n = 1'b1;
        bench_started = 1'b1;
        wait_clear("power-up");

        if (test_name == "workload")
            test_workload;
        else if (test_name == "two_runs")
            test_two_runs;
        else if (test_name == "beamstop_gap")
            test_beamstop_gap;
        else if (test_name == "case")
            test_case;
        else if (test_name == "outside_center")
            test_outside_center;
        else if (test_name == "framing")
            test_framing;
        else if (test_name == "registers")
            test_registers;
        else if (test_name == "stream_reset")
            test_stream_reset;
        else if (test_name == "divider_reset")
            test_divider_reset;
        else if (test_name == "apb_reset")
            test_apb_reset;
        else if (test_name == "random_reset")
            test_random_reset;
        else if (test_name == "sum_saturation")
            test_sum_saturation;
        else
            fail($sformatf("no test named %s", test_name));

        repeat (20) @(negedge clk);
        finish_bench;
    end

    // WATCHDOG
    initial begin : WATCHDOG
        string name;
        real period;
        if (!$value$plusargs("test=%s", name))
            name = "workload";
        if (!$value$plusargs("period_ns=%f", period))
            period = 0.889;
        #(watchdog_cycles(name) * period + 100000.0);
        fail("watchdog: the scenario did not finish");
        finish_bench;
    end

endmodule
