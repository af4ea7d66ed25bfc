// Reset synchronizers and registered reset trees for both clocks.
module reset_ctrl (
    input  wire clk,
    input  wire pclk,
    input  wire rst_n,
    input  wire presetn,
    output wire rst_early,   // closes s_axis_tready
    output reg  rst,         // core leaf
    output reg  hs_rst,      // core side of the APB handshake
    output wire prst_early,  // closes pready
    output reg  prst
);

    wire core_released;
    wire handshake_released;
    wire apb_released;

    // CORE TREE
    sync_2ff u_sync_core (
        .clk (clk),
        .d   (rst_n),
        .q   (core_released)
    );

    // The port stage comes straight from the synchronizer, so tready closes
    // one edge before the leaf resets pix_rx. The leaf is a single flop whose
    // fanout is buffered by the flow's repair.
    assign rst_early = ~core_released;

    always @(posedge clk) begin
        rst <= rst_early;
    end

    // HANDSHAKE TREE
    sync_2ff u_sync_handshake (
        .clk (clk),
        .d   (presetn),
        .q   (handshake_released)
    );

    always @(posedge clk) begin
        hs_rst <= ~handshake_released;
    end

    // APB TREE
    sync_2ff u_sync_apb (
        .clk (pclk),
        .d   (presetn),
        .q   (apb_released)
    );

    assign prst_early = ~apb_released;

    always @(posedge pclk) begin
        prst <= prst_early;
    end

endmodule
