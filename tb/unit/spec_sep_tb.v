`timescale 1ns / 1ps

module spec_sep_tb;

    localparam FEED_DELAY = 78;   // start to first feed sample
    localparam DONE_DELAY = 142;  // start to done
    localparam MAX_CASES  = 64;

    reg clk = 1'b0;
    reg rst = 1'b1;

    always #0.5 clk = ~clk;

    // DUT

    reg         wr_valid = 1'b0;
    reg  [5:0]  wr_addr = 6'd0;
    reg  [21:0] wr_re = 22'd0;
    reg  [21:0] wr_im = 22'd0;
    reg         start = 1'b0;
    wire        feed_valid;
    wire        feed_first;
    wire [21:0] feed_re;
    wire [21:0] feed_im;
    wire        power_valid;
    wire [5:0]  power_k;
    wire [31:0] power_value;
    wire [5:0]  exp_i;
    wire [5:0]  exp_m;
    wire        done;

    spec_sep dut (
        .clk         (clk),
        .rst         (rst),
        .scan_en     (1'b0),
        .wr_valid    (wr_valid),
        .wr_addr     (wr_addr),
        .wr_re       (wr_re),
        .wr_im       (wr_im),
        .start       (start),
        .feed_valid  (feed_valid),
        .feed_first  (feed_first),
        .feed_re     (feed_re),
        .feed_im     (feed_im),
        .power_valid (power_valid),
        .power_k     (power_k),
        .power_value (power_value),
        .exp_i       (exp_i),
        .exp_m       (exp_m),
        .done        (done)
    );

    // VECTORS

    reg [15:0] counts  [0:1];
    reg [43:0] in_mem  [0:MAX_CASES*64-1];
    reg [75:0] out_mem [0:MAX_CASES*64-1];
    reg [11:0] exp_mem [0:MAX_CASES-1];

    integer cases;

    initial begin
        $readmemh("tests/cases/unit/transform_count.hex", counts);
        cases = counts[0];
        $readmemh("tests/cases/unit/spec_sep_in.hex", in_mem, 0, cases * 64 - 1);
        $readmemh("tests/cases/unit/spec_sep_out.hex", out_mem, 0, cases * 64 - 1);
        $readmemh("tests/cases/unit/spec_sep_exp.hex", exp_mem, 0, cases - 1);
    end

    // CYCLE COUNT

    integer cycle = 0;

    always @(posedge clk)
        cycle <= cycle + 1;

    // Stimulus changes a little after each edge, so that no simulator
    // lets it reach the edge that it follows.
    task tick;
        begin
            @(posedge clk);
            #0.1;
        end
    endtask

    function [5:0] bitrev6;
        input [5:0] value;
        bitrev6 = {value[0], value[1], value[2], value[3], value[4], value[5]};
    endfunction

    // STIMULUS

    // Words arrive in FFT output order. Odd cases leave idle cycles among
    // them and even cases send the next ring the cycle after done.
    integer test_case;
    integer position;
    integer start_cycle;
    integer address;

    initial begin
        start_cycle = -1000;
        repeat (4) tick;
        rst <= 1'b0;
        repeat (3) tick;
        for (test_case = 0; test_case < cases; test_case = test_case + 1) begin
            for (position = 0; position < 64; position = position + 1) begin
                if (test_case % 2 == 1 && position % 7 == 3) begin
                    wr_valid <= 1'b0;
                    wr_re    <= $random;
                    tick;
                end
                address   = bitrev6(position);
                wr_valid <= 1'b1;
                wr_addr  <= address;
                wr_re    <= in_mem[test_case * 64 + address][21:0];
                wr_im    <= in_mem[test_case * 64 + address][43:22];
                tick;
            end
            wr_valid <= 1'b0;
            start    <= 1'b1;
            tick;
            start_cycle = cycle - 1;
            start <= 1'b0;
            // a second start while busy must be ignored
            repeat (20) tick;
            start <= 1'b1;
            tick;
            start <= 1'b0;
            while (!done) tick;
            if (test_case % 2 == 1)
                repeat (5) tick;
        end
        repeat (10) tick;
        finish_run;
    end

    // CHECK

    integer errors = 0;
    integer feeds = 0;
    integer index = 0;
    integer checked_case = -1;

    always @(posedge clk) begin
        if (!rst) begin
            if (feed_valid) begin
                if (feed_first) begin
                    checked_case = checked_case + 1;
                    index = 0;
                    if (cycle - start_cycle != FEED_DELAY) begin
                        errors = errors + 1;
                        $display("ERROR case %0d: first feed %0d cycles after start, expected %0d",
                                 checked_case, cycle - start_cycle, FEED_DELAY);
                    end
                end else if (cycle - start_cycle != FEED_DELAY + index) begin
                    errors = errors + 1;
                    $display("ERROR case %0d: feed sample %0d not contiguous", checked_case, index);
                end
                if (index > 63 || checked_case < 0) begin
                    errors = errors + 1;
                    $display("ERROR cycle %0d: feed sample outside a block", cycle);
                end else if (feed_re !== out_mem[checked_case * 64 + index][21:0]
                        || feed_im !== out_mem[checked_case * 64 + index][43:22]
                        || power_value !== out_mem[checked_case * 64 + index][75:44]
                        || !power_valid || power_k !== index
                        || {exp_m, exp_i} !== exp_mem[checked_case]) begin
                    errors = errors + 1;
                    if (errors <= 20)
                        $display("ERROR case %0d k %0d: feed %h %h power %h k %0d exp %h, expected %h %h %h exp %h",
                                 checked_case, index, feed_re, feed_im, power_value, power_k,
                                 {exp_m, exp_i}, out_mem[checked_case * 64 + index][21:0],
                                 out_mem[checked_case * 64 + index][43:22],
                                 out_mem[checked_case * 64 + index][75:44], exp_mem[checked_case]);
                end
                index = index + 1;
                feeds = feeds + 1;
            end else begin
                if (power_valid || feed_first) begin
                    errors = errors + 1;
                    $display("ERROR cycle %0d: power or first without feed", cycle);
                end
                // block exponents hold between feeds
                if (checked_case >= 0 && {exp_m, exp_i} !== exp_mem[checked_case]) begin
                    errors = errors + 1;
                    $display("ERROR cycle %0d: block exponents changed between feeds", cycle);
                end
            end
            if (done && (cycle - start_cycle != DONE_DELAY || index != 64)) begin
                errors = errors + 1;
                $display("ERROR case %0d: done %0d cycles after start after %0d samples",
                         checked_case, cycle - start_cycle, index);
            end
        end
    end

    task finish_run;
        begin
            if (feeds != cases * 64 || checked_case != cases - 1) begin
                errors = errors + 1;
                $display("ERROR %0d feed samples in %0d blocks for %0d cases",
                         feeds, checked_case + 1, cases);
            end
            if (dut.u_spectrum.u_ram.collisions != 0) begin
                errors = errors + 1;
                $display("ERROR %0d read-write collisions on the spectrum buffer",
                         dut.u_spectrum.u_ram.collisions);
            end
            $display("spec_sep_tb: %0d cases, %0d feed samples, %0d errors", cases, feeds, errors);
            if (errors == 0)
                $display("PASS spec_sep_tb");
            else
                $display("FAIL spec_sep_tb");
            $finish;
        end
    endtask

endmodule
