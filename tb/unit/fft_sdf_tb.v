// Cycle-by-cycle check of fft_sdf against the vectors of tests/cases/unit/gen_fft.py.

module fft_sdf_tb;

    parameter VECTORS = "tests/cases/unit/fft";
    localparam DEPTH = 16384;

    reg         clk;
    reg         rst;
    reg         in_valid;
    reg         in_first;
    reg  [21:0] in_re;
    reg  [21:0] in_im;
    wire        out_valid;
    wire        out_first;
    wire [5:0]  out_pos;
    wire [21:0] out_re;
    wire [21:0] out_im;
    wire        busy;

    fft_sdf dut (
        .clk       (clk),
        .rst       (rst),
        .scan_en   (1'b0),
        .in_valid  (in_valid),
        .in_first  (in_first),
        .in_re     (in_re),
        .in_im     (in_im),
        .out_valid (out_valid),
        .out_first (out_first),
        .out_pos   (out_pos),
        .out_re    (out_re),
        .out_im    (out_im),
        .busy      (busy)
    );

    // VECTORS
    // stimulus: [46] rst, [45] in_valid, [44] in_first, [43:22] re, [21:0] im
    // expected: [53] compare, [52] busy, [51] out_valid, [50] out_first,
    //           [49:44] out_pos, [43:22] re, [21:0] im
    reg [31:0] length [0:0];
    reg [46:0] stimulus [0:DEPTH-1];
    reg [53:0] expected [0:DEPTH-1];

    integer cycles;
    integer cycle;
    integer passed;
    integer failed;
    integer outputs;
    integer gated;

    // CLOCK GATE
    // Every edge must reach the FFT while it holds a block, takes a sample
    // or is reset, and no other edge may.
    reg enabled;
    reg clocked;

    always @(posedge clk) begin
        enabled <= busy | in_valid | rst;
    end

    always @(posedge dut.gated_clk) begin
        clocked <= 1'b1;
    end

    // CLOCK
    initial begin
        clk = 1'b0;
        forever #5 clk = ~clk;
    end

    task compare;
        input integer index;
        reg [53:0] want;
        reg        good;
        begin
            want = expected[index];
            if (want[53]) begin
                good = clocked === enabled;
                if (clocked === 1'b1)
                    gated = gated + 1;
                good = good && busy === want[52] && out_valid === want[51] && out_first === want[50];
                if (want[51]) begin
                    good = good && out_pos === want[49:44];
                    good = good && out_re === want[43:22] && out_im === want[21:0];
                    outputs = outputs + 1;
                end
                if (good) begin
                    passed = passed + 1;
                end else begin
                    failed = failed + 1;
                    if (failed <= 20)
                        $display("cycle %0d: got clock %b busy %b valid %b first %b pos %0d re %h im %h, want clock %b busy %b valid %b first %b pos %0d re %h im %h",
                                 index, clocked, busy, out_valid, out_first, out_pos, out_re, out_im,
                                 enabled, want[52], want[51], want[50], want[49:44], want[43:22], want[21:0]);
                end
            end
            clocked = 1'b0;
        end
    endtask

    // RUN
    // Inputs change 1 ns after the falling edge, and outputs are compared
    // just before, so each expected row holds the state after the edge
    // that ended the previous cycle.
    initial begin
        $readmemh({VECTORS, "/cycles.hex"}, length);
        cycles = length[0];
        if ((cycles < 1 || cycles > DEPTH) !== 1'b0)
            $fatal(1, "fft_sdf_tb: no usable vectors in %0s", VECTORS);
        $readmemh({VECTORS, "/stimulus.hex"}, stimulus, 0, cycles - 1);
        $readmemh({VECTORS, "/expected.hex"}, expected, 0, cycles - 1);

        passed = 0;
        failed = 0;
        outputs = 0;
        gated = 0;
        clocked = 1'b0;
        rst = 1'b1;
        in_valid = 1'b0;
        in_first = 1'b0;
        in_re = 22'd0;
        in_im = 22'd0;

        #1;
        for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin
            compare(cycle);
            rst = stimulus[cycle][46];
            in_valid = stimulus[cycle][45];
            in_first = stimulus[cycle][44];
            in_re = stimulus[cycle][43:22];
            in_im = stimulus[cycle][21:0];
            #10;
        end

        $display("fft_sdf_tb: %0d cycles, %0d output samples compared, FFT clocked in %0d cycles",
                 cycles, outputs, gated);
        $display("fft_sdf_tb: %0d passed, %0d failed", passed, failed);
        if (failed != 0 || outputs == 0 || gated >= cycles - 1)
            $fatal(1, "fft_sdf_tb: FAIL");
        $finish;
    end

endmodule
