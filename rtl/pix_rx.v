// Pixel stream intake with framing, frame take and a one-beat skid buffer.
module pix_rx (
    input  wire        clk,
    input  wire        rst,
    input  wire        rst_early,
    input  wire        init_busy,
    input  wire        frame_ready,
    input  wire        take_frames,
    input  wire        hold,
    input  wire [31:0] s_axis_tdata,
    input  wire        s_axis_tvalid,
    output reg         s_axis_tready,
    input  wire        s_axis_tuser,
    input  wire        s_axis_tlast,
    output reg         pair_valid,
    output reg  [6:0]  pair_x,
    output reg  [6:0]  pair_y,
    output reg  [15:0] pair_pix0,
    output reg  [15:0] pair_pix1,
    output reg         pair_keep,
    output reg         pair_buf,
    output reg         pair_end,
    output reg         frame_taken,
    output reg         stall_cycle,
    output reg         framing_error
);

    // FRAME STATE
    reg        in_frame;
    reg [12:0] beat_count;          // position of the next beat in the frame
    reg        frame_keep;
    reg        frame_buf;
    reg        next_buf;            // buffer of the next taken frame
    reg        frame_block;         // tready closed for a frame buffer

    wire accept = s_axis_tvalid & s_axis_tready;
    wire start = ~in_frame & s_axis_tuser;
    wire framed = in_frame | s_axis_tuser;
    wire last_beat = in_frame & (&beat_count);
    wire line_end = in_frame & (&beat_count[5:0]);

    wire [12:0] position = in_frame ? beat_count : 13'd0;
    wire        beat_keep = in_frame ? frame_keep : take_frames;
    wire        beat_buf = in_frame ? frame_buf : next_buf;

    wire in_frame_next = in_frame ? ~(accept & last_beat) : (accept & s_axis_tuser);

    always @(posedge clk) begin
        if (rst) begin
            in_frame <= 1'b0;
            beat_count <= 13'd0;
            frame_keep <= 1'b0;
            frame_buf <= 1'b0;
            next_buf <= 1'b0;
        end else if (accept) begin
            if (in_frame) begin
                beat_count <= beat_count + 13'd1;
                in_frame <= ~last_beat;
            end else if (s_axis_tuser) begin
                beat_count <= 13'd1;
                in_frame <= 1'b1;
                frame_keep <= take_frames;
                frame_buf <= next_buf;
                next_buf <= next_buf ^ take_frames;
            end
        end
    end

    // EVENTS
    wire misplaced = in_frame ? s_axis_tuser : ~s_axis_tuser;
    wire bad_last = framed & (s_axis_tlast != line_end);

    always @(posedge clk) begin
        if (rst) begin
            frame_taken <= 1'b0;
            framing_error <= 1'b0;
            stall_cycle <= 1'b0;
        end else begin
            frame_taken <= accept & start & take_frames;
            framing_error <= accept & (misplaced | bad_last);
            stall_cycle <= frame_block & ~in_frame & s_axis_tvalid & s_axis_tuser;
        end
    end

    // INCOMING ENTRY
    wire        entry_valid = accept & framed;
    wire [47:0] entry = {position, beat_keep, beat_buf, beat_keep & last_beat, s_axis_tdata};

    // SKID BUFFER
    // tready is registered, so the beat accepted in the first cycle of a hold
    // lands here. tready stays low while this entry is full.
    reg        skid_valid;
    reg [47:0] skid;

    wire skid_valid_next = hold & (skid_valid | entry_valid);

    always @(posedge clk) begin
        if (rst)
            skid_valid <= 1'b0;
        else
            skid_valid <= skid_valid_next;
    end

    always @(posedge clk) begin
        if (hold & entry_valid)
            skid <= entry;
    end

    // PAIR REGISTER
    wire        out_valid = skid_valid | entry_valid;
    wire [47:0] out_entry = skid_valid ? skid : entry;

    always @(posedge clk) begin
        if (rst) begin
            pair_valid <= 1'b0;
            pair_end <= 1'b0;
        end else if (~hold) begin
            pair_valid <= out_valid;
            pair_end <= out_valid & out_entry[32];
        end
    end

    always @(posedge clk) begin
        if (~hold) begin
            pair_y <= out_entry[47:41];
            pair_x <= {out_entry[40:35], 1'b0};
            pair_keep <= out_entry[34];
            pair_buf <= out_entry[33];
            pair_pix1 <= out_entry[31:16];
            pair_pix0 <= out_entry[15:0];
        end
    end

    // READY
    wire frame_block_next = ~in_frame_next & take_frames & ~frame_ready;
    wire ready_next = ~rst & ~init_busy & ~skid_valid_next & ~frame_block_next;

    always @(posedge clk) begin
        if (rst_early) begin
            s_axis_tready <= 1'b0;
            frame_block <= 1'b0;
        end else begin
            s_axis_tready <= ready_next;
            frame_block <= frame_block_next;
        end
    end

endmodule
