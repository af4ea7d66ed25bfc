// Pair merge and bank crossbar with a one-cycle stall on a bank conflict.
module bin_merge (
    input  wire        clk,
    input  wire        rst,
    input  wire        even_valid,
    input  wire [3:0]  even_ring,
    input  wire [5:0]  even_angle,
    input  wire [11:0] even_count,
    input  wire        even_buf,
    input  wire        even_end,
    input  wire        odd_valid,
    input  wire [3:0]  odd_ring,
    input  wire [5:0]  odd_angle,
    input  wire [11:0] odd_count,
    output reg         hold,
    output reg         advance,
    output reg  [3:0]  upd_valid,
    output reg  [27:0] upd_addr,        // bank b in bits 7b+6:7b
    output reg  [3:0]  upd_half,
    output reg  [3:0]  upd_buf,
    output reg  [51:0] upd_sum,         // bank b in bits 13b+12:13b
    output reg  [7:0]  upd_count,       // bank b in bits 2b+1:2b
    output reg         frame_done,
    output reg         frame_done_buf,
    output wire        conflict_cycle
);

    // BINS OF THE PAIR
    wire [1:0] even_bank = even_angle[1:0] + even_ring[1:0];
    wire [1:0] odd_bank = odd_angle[1:0] + odd_ring[1:0];
    wire [6:0] even_addr = {even_ring, even_angle[5:3]};
    wire [6:0] odd_addr = {odd_ring, odd_angle[5:3]};

    wire same_bin = (even_ring == odd_ring) & (even_angle == odd_angle);
    wire same_bank = even_bank == odd_bank;
    wire both = even_valid & odd_valid;
    wire merged = both & same_bin;
    wire conflict = ~hold & both & same_bank & ~same_bin;

    // PENDING ODD UPDATE
    // In a hold cycle the lanes are stopped and their outputs already show the
    // next pair, so the odd update of the conflicting pair is taken from here.
    // It is loaded every cycle and read only in the cycle after a conflict.
    reg [1:0]  pending_bank;
    reg [6:0]  pending_addr;
    reg        pending_half;
    reg [11:0] pending_count;
    reg        pending_buf;
    reg        pending_end;

    always @(posedge clk) begin
        pending_bank <= odd_bank;
        pending_addr <= odd_addr;
        pending_half <= odd_angle[2];
        pending_count <= odd_count;
        pending_buf <= even_buf;
        pending_end <= even_end;
    end

    // FIRST SLOT
    // The even pixel's update, or the pending one in a hold cycle
    wire [12:0] pair_sum = {1'b0, even_count} + {1'b0, odd_count};

    wire        first_valid = hold | even_valid;
    wire [1:0]  first_bank = hold ? pending_bank : even_bank;
    wire [6:0]  first_addr = hold ? pending_addr : even_addr;
    wire        first_half = hold ? pending_half : even_angle[2];
    wire        first_buf = hold ? pending_buf : even_buf;
    wire [12:0] first_sum = hold ? {1'b0, pending_count} : merged ? pair_sum : {1'b0, even_count};
    wire [1:0]  first_increment = (~hold & merged) ? 2'd2 : 2'd1;

    // SECOND SLOT
    // The odd pixel's update when it goes to another bank in the same cycle
    wire second_valid = ~hold & odd_valid & ~(even_valid & same_bank);

    // CROSSBAR
    genvar bank;
    generate
        for (bank = 0; bank < 4; bank = bank + 1) begin : crossbar
            wire first_here = first_valid & (first_bank == bank);
            wire second_here = second_valid & (odd_bank == bank);

            always @(posedge clk) begin
                if (rst)
                    upd_valid[bank] <= 1'b0;
                else
                    upd_valid[bank] <= first_here | second_here;
            end

            always @(posedge clk) begin
                if (first_here) begin
                    upd_addr[7*bank +: 7] <= first_addr;
                    upd_half[bank] <= first_half;
                    upd_buf[bank] <= first_buf;
                    upd_sum[13*bank +: 13] <= first_sum;
                    upd_count[2*bank +: 2] <= first_increment;
                end else begin
                    upd_addr[7*bank +: 7] <= odd_addr;
                    upd_half[bank] <= odd_angle[2];
                    upd_buf[bank] <= even_buf;
                    upd_sum[13*bank +: 13] <= {1'b0, odd_count};
                    upd_count[2*bank +: 2] <= 2'd1;
                end
            end
        end
    endgenerate

    // STALL AND FRAME END
    wire frame_end = hold ? pending_end : (even_end & ~conflict);

    always @(posedge clk) begin
        if (rst) begin
            hold <= 1'b0;
            advance <= 1'b1;
            frame_done <= 1'b0;
            frame_done_buf <= 1'b0;
        end else begin
            hold <= conflict;
            advance <= ~conflict;
            frame_done <= frame_end;
            if (frame_end)
                frame_done_buf <= first_buf;
        end
    end

    assign conflict_cycle = hold;

endmodule
