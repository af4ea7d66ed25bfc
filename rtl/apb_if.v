// APB3 slave that carries each access to the core over a four-phase handshake.
module apb_if (
    input  wire        pclk,
    input  wire        prst_early,
    input  wire        prst,

    // APB
    input  wire [11:2] paddr,      // byte address, bits 1:0 ignored
    input  wire        psel,
    input  wire        pwrite,
    input  wire [31:0] pwdata,
    output reg  [31:0] prdata,
    output reg         pready,
    output reg         pslverr,
    output reg         irq,

    // HANDSHAKE
    output reg         req,
    output reg  [9:0]  req_addr,   // word address
    output reg         req_write,
    output reg  [31:0] req_wdata,
    input  wire        ack,
    input  wire [31:0] ack_rdata,  // bundled with ack
    input  wire        ack_error,  // bundled with ack
    input  wire        irq_level
);

    localparam [1:0] IDLE = 2'd0;
    localparam [1:0] WAIT = 2'd1;
    localparam [1:0] DONE = 2'd2;

    reg  [1:0] state;
    wire       ack_seen;
    wire       irq_seen;
    wire       start;
    wire       finish;

    // SYNCHRONIZERS
    sync_2ff u_sync_ack (
        .clk (pclk),
        .d   (ack),
        .q   (ack_seen)
    );

    sync_2ff u_sync_irq (
        .clk (pclk),
        .d   (irq_level),
        .q   (irq_seen)
    );

    // A new access waits for the previous acknowledge to fall. After reset
    // this also covers an acknowledge left high by the core side.
    assign start = (state == IDLE) & psel & ~ack_seen;
    assign finish = (state == WAIT) & ack_seen;

    // ACCESS HOLD
    always @(posedge pclk) begin
        if (start) begin
            req_addr <= paddr;
            req_write <= pwrite;
            req_wdata <= pwdata;
        end
    end

    // SEQUENCE
    always @(posedge pclk) begin
        if (prst) begin
            state <= IDLE;
            req <= 1'b0;
        end else begin
            case (state)
                IDLE: begin
                    if (start) begin
                        state <= WAIT;
                        req <= 1'b1;
                    end
                end
                WAIT: begin
                    if (finish) begin
                        state <= DONE;
                        req <= 1'b0;
                    end
                end
                default: begin
                    state <= IDLE;
                end
            endcase
        end
    end

    // RESPONSE
    always @(posedge pclk) begin
        if (prst_early) begin
            pready <= 1'b0;
            pslverr <= 1'b0;
        end else begin
            pready <= finish;
            pslverr <= finish & ack_error;
        end
    end

    // Read data is zero outside the response cycle, so no unknown reaches
    // the bus after reset.
    always @(posedge pclk) begin
        if (finish) begin
            prdata <= ack_rdata;
        end else begin
            prdata <= 32'd0;
        end
    end

    // INTERRUPT
    always @(posedge pclk) begin
        if (prst) begin
            irq <= 1'b0;
        end else begin
            irq <= irq_seen;
        end
    end

endmodule
