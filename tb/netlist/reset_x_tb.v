// Four-state check of the control outputs after both resets.
`timescale 1ns/1ps

module reset_x_tb;

    localparam integer CORE_RESET_CYCLES = 16;   // minimum rst_n length in clk cycles
    localparam integer APB_RESET_CYCLES  = 4;    // minimum presetn length in pclk cycles
    localparam integer WATCH_CYCLES      = 1000; // clk cycles watched after both resets
    localparam integer READ_START        = 300;  // clk cycle of the ID read, after the bank clear
    localparam integer READY_TIMEOUT     = 40;   // pclk cycles allowed for the read

    // PORTS
    reg         clk = 1'b0;
    reg         pclk = 1'b0;
    reg         rst_n = 1'b0;
    reg         presetn = 1'b0;
    reg  [11:0] paddr = 12'd0;
    reg         psel = 1'b0;
    reg         penable = 1'b0;
    wire        s_axis_tready;
    wire [63:0] m_axis_tdata;
    wire        m_axis_tvalid;
    wire        m_axis_tlast;
    wire [31:0] prdata;
    wire        pready;
    wire        pslverr;
    wire        irq;
    wire [7:0]  scan_out;

    // CLOCKS
    // clk at 889 ps and pclk at 10 ns, started out of phase
    always begin
        #0.444 clk = 1'b1;
        #0.445 clk = 1'b0;
    end

    initial begin
        #3.3;
        forever #5 pclk = ~pclk;
    end

    xcc_engine dut (
        .clk           (clk),
        .rst_n         (rst_n),
        .s_axis_tdata  (32'd0),
        .s_axis_tvalid (1'b0),
        .s_axis_tready (s_axis_tready),
        .s_axis_tuser  (1'b0),
        .s_axis_tlast  (1'b0),
        .m_axis_tdata  (m_axis_tdata),
        .m_axis_tvalid (m_axis_tvalid),
        .m_axis_tready (1'b1),
        .m_axis_tlast  (m_axis_tlast),
        .pclk          (pclk),
        .presetn       (presetn),
        .paddr         (paddr),
        .psel          (psel),
        .penable       (penable),
        .pwrite        (1'b0),
        .pwdata        (32'd0),
        .prdata        (prdata),
        .pready        (pready),
        .pslverr       (pslverr),
        .irq           (irq),
        .scan_en       (1'b0),
        .scan_in       (8'd0),
        .scan_out      (scan_out)
    );

    wire [2:0] core_controls = {s_axis_tready, m_axis_tvalid, m_axis_tlast};
    wire [2:0] apb_controls = {pready, pslverr, irq};

    // Shows that the run starts from unknown outputs
    initial begin
        #1;
        $display("control outputs at 1 ns: %b %b (s_axis_tready m_axis_tvalid m_axis_tlast, pready pslverr irq)",
                 core_controls, apb_controls);
    end

    // RESETS
    // Both resets are asserted from time zero and each is released after
    // exactly its minimum length in its own clock.
    reg core_watch = 1'b0;
    reg apb_watch = 1'b0;

    initial begin
        $timeformat(-12, 0, " ps", 0);
        repeat (CORE_RESET_CYCLES) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b1;
        core_watch = 1'b1;
        $display("rst_n released at %0t", $realtime);
    end

    initial begin
        repeat (APB_RESET_CYCLES) @(posedge pclk);
        @(negedge pclk);
        presetn = 1'b1;
        apb_watch = 1'b1;
        $display("presetn released at %0t", $realtime);
    end

    // WATCH
    // The outputs of each domain are sampled at both edges of clk from the
    // end of that domain's reset on.
    integer errors = 0;
    integer watched = 0;

    task automatic sample(input [8*8-1:0] edge_name);
        begin
            if ((core_watch && ^core_controls === 1'bx) || (apb_watch && ^apb_controls === 1'bx)) begin
                errors = errors + 1;
                if (errors <= 20)
                    $display("FAIL: %0t, %0s clk: s_axis_tready=%b m_axis_tvalid=%b m_axis_tlast=%b pready=%b pslverr=%b irq=%b",
                             $realtime, edge_name, s_axis_tready, m_axis_tvalid, m_axis_tlast, pready, pslverr, irq);
            end
        end
    endtask

    always @(posedge clk) begin
        sample("rising");
    end

    // Cycles are counted once both domains are out of reset.
    always @(negedge clk) begin
        sample("falling");
        if (core_watch && apb_watch)
            watched = watched + 1;
    end

    // ID READ
    // One APB read after the bank clear, so that pready and pslverr are
    // also seen during an access.
    integer wait_cycles;
    reg     read_done = 1'b0;

    initial begin
        wait (watched == READ_START);
        @(negedge pclk);
        paddr = 12'h000;
        psel = 1'b1;
        @(negedge pclk);
        penable = 1'b1;
        wait_cycles = 0;
        while (pready !== 1'b1 && wait_cycles < READY_TIMEOUT) begin
            @(posedge pclk);
            #0.1;
            wait_cycles = wait_cycles + 1;
        end
        if (pready === 1'b1) begin
            $display("ID read: prdata=%h pslverr=%b after %0d pclk cycles", prdata, pslverr, wait_cycles);
            read_done = 1'b1;
        end else begin
            $display("FAIL: no pready within %0d pclk cycles of the ID read", READY_TIMEOUT);
            errors = errors + 1;
        end
        @(negedge pclk);
        psel = 1'b0;
        penable = 1'b0;
    end

    // VERDICT
    // scan_out is a shift-mode output, so it is reported and not judged.
    integer k;
    integer unknown_scan;

    initial begin
        wait (watched == WATCH_CYCLES);
        unknown_scan = 0;
        for (k = 0; k < 8; k = k + 1)
            unknown_scan = unknown_scan + (scan_out[k] !== 1'b0 && scan_out[k] !== 1'b1);
        $display("scan_out in func mode: %b (%0d of 8 unknown, not judged)", scan_out, unknown_scan);
        if (!read_done && errors == 0) begin
            $display("FAIL: the ID read did not finish");
            errors = errors + 1;
        end
        if (errors == 0) begin
            $display("RESET X PASS: six control outputs known at every clk edge from the end of their reset to %0d cycles after both", WATCH_CYCLES);
            $finish;
        end
        $display("RESET X FAIL: %0d unknown samples or errors", errors);
        $fatal(1);
    end

endmodule
