// Pair merge and conflict stall against generated pairs with conflict bursts.
`timescale 1ns / 1ps
module bin_merge_tb;

    localparam PERIOD = 10;

    reg [1023:0] vector_dir;

    reg [63:0] pairs [0:16383];
    reg [31:0] expected [0:4*16384-1];
    reg [31:0] bank_list [0:16383];
    reg [31:0] summary [0:1023];

    reg clk = 1'b0;
    reg rst = 1'b1;

    always #(PERIOD / 2) clk = ~clk;

    // WATCHDOG
    integer edges = 0;

    always @(posedge clk) begin
        edges = edges + 1;
        if (edges > 100000)
            $fatal(1, "FAIL bin_merge: no end after 100000 cycles");
    end

    // PAIR SOURCE
    // Stands in for the lane outputs, which move only at an edge with advance high
    integer    pair_index = 0;
    reg [63:0] pair = 64'd0;

    wire        hold;
    wire        advance;
    wire [3:0]  upd_valid;
    wire [27:0] upd_addr;
    wire [3:0]  upd_half;
    wire [3:0]  upd_buf;
    wire [51:0] upd_sum;
    wire [7:0]  upd_count;
    wire        frame_done;
    wire        frame_done_buf;
    wire        conflict_cycle;

    bin_merge dut (
        .clk            (clk),
        .rst            (rst),
        .even_valid     (pair[0]),
        .even_ring      (pair[4:1]),
        .even_angle     (pair[10:5]),
        .even_count     (pair[22:11]),
        .even_buf       (pair[23]),
        .even_end       (pair[24]),
        .odd_valid      (pair[25]),
        .odd_ring       (pair[29:26]),
        .odd_angle      (pair[35:30]),
        .odd_count      (pair[47:36]),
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

    reg running = 1'b0;

    always @(posedge clk) begin
        if (running && advance) begin
            pair_index <= pair_index + 1;
            pair <= pairs[pair_index][63] ? 64'd0 : pairs[pair_index];
        end
    end

    // UPDATE CHECK
    integer bank;
    integer taken [0:3];
    integer length [0:3];
    integer errors = 0;
    integer conflicts = 0;
    integer frames = 0;
    integer cycles = 0;
    reg [31:0] word;

    always @(negedge clk) begin
        if (!rst) begin
            if (hold !== ~advance) begin
                errors = errors + 1;
                $display("ERROR hold and advance disagree at %0t", $time);
            end
            if (conflict_cycle)
                conflicts = conflicts + 1;
            if (pair_index >= 1 && pair_index <= summary[0])
                cycles = cycles + 1;
            if (frame_done) begin
                if (frames >= summary[2] || frame_done_buf !== summary[3 + frames][0]) begin
                    errors = errors + 1;
                    $display("ERROR frame_done %0d buf %b", frames, frame_done_buf);
                end
                frames = frames + 1;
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

    // RUN
    integer index;

    task load_bank;
        input integer number;
        begin
            case (number)
                0: $readmemh({vector_dir, "/merge_bank0.hex"}, bank_list);
                1: $readmemh({vector_dir, "/merge_bank1.hex"}, bank_list);
                2: $readmemh({vector_dir, "/merge_bank2.hex"}, bank_list);
                default: $readmemh({vector_dir, "/merge_bank3.hex"}, bank_list);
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

    initial begin
        if (!$value$plusargs("vectors=%s", vector_dir))
            vector_dir = "build/input/vectors";
        $readmemh({vector_dir, "/merge_pairs.hex"}, pairs);
        $readmemh({vector_dir, "/merge_summary.hex"}, summary);
        for (bank = 0; bank < 4; bank = bank + 1)
            load_bank(bank);

        repeat (3) @(posedge clk);
        #(PERIOD / 4);
        rst = 1'b0;
        running = 1'b1;
        while (pair_index <= summary[0])
            @(posedge clk);
        #(PERIOD / 4);
        running = 1'b0;
        repeat (20) @(posedge clk);
        @(negedge clk);

        for (bank = 0; bank < 4; bank = bank + 1) begin
            if (taken[bank] != length[bank]) begin
                errors = errors + 1;
                $display("ERROR bank %0d issued %0d updates, expected %0d", bank, taken[bank], length[bank]);
            end
        end
        if (conflicts != summary[1] || frames != summary[2]) begin
            errors = errors + 1;
            $display("ERROR %0d conflicts and %0d frames, expected %0d and %0d", conflicts, frames,
                     summary[1], summary[2]);
        end
        // Each pair takes one cycle and each conflict exactly one more
        if (cycles != summary[0] + summary[1]) begin
            errors = errors + 1;
            $display("ERROR %0d cycles for %0d pairs and %0d conflicts", cycles, summary[0], summary[1]);
        end
        if (errors != 0 || summary[0] == 0)
            $fatal(1, "FAIL bin_merge: %0d errors", errors);
        $display("PASS bin_merge: %0d pairs, %0d conflicts, %0d updates, %0d frame ends in %0d cycles",
                 summary[0], conflicts, taken[0] + taken[1] + taken[2] + taken[3], frames, cycles);
        $finish;
    end

endmodule
