module fakeregfile_128x64 (
    input  wire        rclk,
    input  wire        wclk,
    input  wire        ren_in,
    input  wire [6:0]  raddr_in,
    output reg  [63:0] rdata_out,
    input  wire        wen_in,
    input  wire [6:0]  waddr_in,
    input  wire [63:0] wdata_in,
    input  wire [63:0] wmask_in
);

    // Returned by a read that meets a write of the same word at one edge.
    // The real macro gives no defined value there, and a two-state
    // simulator cannot show X, so the model returns this pattern instead.
    localparam [63:0] POISON = 64'hBAD0_C0DE_BAD0_C0DE;

    reg [63:0] mem [0:127];
    integer collisions;  // read-write hits on one word, for benches

    initial collisions = 0;

    always @(posedge rclk) begin
        if (ren_in) begin
            if (wen_in && waddr_in == raddr_in) begin
                rdata_out <= POISON;
                collisions <= collisions + 1;
            end else begin
                rdata_out <= mem[raddr_in];
            end
        end
    end

    always @(posedge wclk) begin
        if (wen_in)
            mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end

endmodule
