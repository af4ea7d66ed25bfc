// Single-port 256 x 256 SRAM wrapper with shift-mode enable blocking.
module sram_1p_256x256 (
    input  wire         clk,
    input  wire         scan_en,
    input  wire         en,
    input  wire         we,
    input  wire [7:0]   addr,
    input  wire [255:0] wr_data,
    output wire [255:0] rd_data
);

    fakeram7_256x256 u_ram (
        .clk     (clk),
        .ce_in   (en & ~scan_en),
        .we_in   (we & ~scan_en),
        .addr_in (addr),
        .wd_in   (wr_data),
        .rd_out  (rd_data)
    );

endmodule
