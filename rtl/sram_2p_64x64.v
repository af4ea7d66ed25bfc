// Two-port 64 x 64 register file wrapper with shift-mode enable blocking.
module sram_2p_64x64 (
    input  wire        clk,
    input  wire        scan_en,
    input  wire        rd_en,
    input  wire [5:0]  rd_addr,
    output wire [63:0] rd_data,
    input  wire        wr_en,
    input  wire [5:0]  wr_addr,
    input  wire [63:0] wr_data
);

    fakeregfile_64x64 u_ram (
        .rclk      (clk),
        .wclk      (clk),
        .ren_in    (rd_en & ~scan_en),
        .raddr_in  (rd_addr),
        .rdata_out (rd_data),
        .wen_in    (wr_en & ~scan_en),
        .waddr_in  (wr_addr),
        .wdata_in  (wr_data),
        .wmask_in  ({64{1'b1}})
    );

endmodule
