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

    // INPUT REGISTER
    // The stream inputs go straight into flops, loaded every cycle, and the
    // intake works on the copy one cycle later. Only the frame-end case of
    // READY looks at s_axis_tvalid itself.
    reg        offered;             // tvalid at the last edge
    reg        ready_seen;          // tready at the last edge
    reg [31:0] in_data;
    reg        in_user;
    reg        in_last;
    reg        in_take;             // take_frames at the last edge

    always @(posedge clk) begin
        if (rst) begin
            offered <= 1'b0;
            ready_seen <= 1'b0;
        end else begin
            offered <= s_axis_tvalid;
            ready_seen <= s_axis_tready;
        end
    end

    always @(posedge clk) begin
        in_data <= s_axis_tdata;
        in_user <= s_axis_tuser;
        in_last <= s_axis_tlast;
        in_take <= take_frames;
    end

    wire accepted = offered & ready_seen;

    // FRAME STATE
    reg        in_frame;
    reg [12:0] beat_count;          // position of the next beat in the frame
    reg        frame_keep;
    reg        frame_buf;
    reg        next_buf;            // buffer of the next taken frame

    wire start = ~in_frame & in_user;
    wire framed = in_frame | in_user;
    wire last_beat = in_frame & (&beat_count);
    wire line_end = in_frame & (&beat_count[5:0]);

    wire [12:0] position = in_frame ? beat_count : 13'd0;
    wire        beat_keep = in_frame ? frame_keep : in_take;
    wire        beat_buf = in_frame ? frame_buf : next_buf;

    wire        in_frame_next = in_frame ? ~(accepted & last_beat) : (accepted & in_user);
    wire [12:0] count_next = ~accepted ? beat_count : in_frame ? beat_count + 13'd1 : 13'd1;

    always @(posedge clk) begin
        if (rst) begin
            in_frame <= 1'b0;
            beat_count <= 13'd0;
            frame_keep <= 1'b0;
            frame_buf <= 1'b0;
            next_buf <= 1'b0;
        end else begin
            in_frame <= in_frame_next;
            if (accepted & framed)
                beat_count <= count_next;
            if (accepted & start) begin
                frame_keep <= in_take;
                frame_buf <= next_buf;
                next_buf <= next_buf ^ in_take;
            end
        end
    end

    // EVENTS
    // A stall cycle is a start beat offered while tready was closed for a busy
    // buffer. That decision was taken two edges before the beat reaches the
    // input register, so pending is delayed twice to meet it.
    reg pending_q;
    reg pending_qq;

    wire misplaced = in_frame ? in_user : ~in_user;
    wire bad_last = framed & (in_last != line_end);

    always @(posedge clk) begin
        if (rst) begin
            frame_taken <= 1'b0;
            framing_error <= 1'b0;
            stall_cycle <= 1'b0;
            pending_q <= 1'b0;
            pending_qq <= 1'b0;
        end else begin
            frame_taken <= accepted & start & in_take;
            framing_error <= accepted & (misplaced | bad_last);
            stall_cycle <= pending_qq & ~in_frame & offered & in_user;
            pending_q <= take_frames & ~frame_ready;
            pending_qq <= pending_q;
        end
    end

    // INCOMING ENTRY
    wire        entry_valid = accepted & framed;
    wire [47:0] entry = {position, beat_keep, beat_buf, beat_keep & last_beat, in_data};

    // SKID BUFFER
    // Holds the beat that meets a hold, and in the cycle after it the beat
    // behind, which tready could no longer stop. One entry is enough because
    // hold never lasts two cycles and READY closes after a hold that met a beat.
    reg        skid_valid;
    reg [47:0] skid;

    wire skid_load = entry_valid & (hold | skid_valid);
    wire skid_valid_next = hold ? (skid_valid | entry_valid) : (skid_valid & entry_valid);

    always @(posedge clk) begin
        if (rst)
            skid_valid <= 1'b0;
        else
            skid_valid <= skid_valid_next;
    end

    always @(posedge clk) begin
        if (skid_load)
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
    // A hold that meets a beat in the input register or the skid closes tready
    // for one cycle, so the skid never needs a second entry.
    wire skid_close = hold & (skid_valid | accepted);

    // frame_ready and take_frames are seen one cycle before the beat they gate,
    // so frame_ready must not fall while a start waits, except after frame_taken.
    // When the beat at the port would be the last of the frame, whether the
    // next one can start a frame depends on this edge's tvalid.
    wire pending = take_frames & ~frame_ready;
    wire next_is_last = accepted ? (in_frame & (beat_count == 13'd8190)) : (&beat_count);
    wire last_at_port = in_frame_next & next_is_last & s_axis_tready;
    wire frame_block_next = pending & (~in_frame_next | (last_at_port & s_axis_tvalid));
    wire ready_next = ~rst & ~init_busy & ~skid_close & ~frame_block_next;

    always @(posedge clk) begin
        if (rst_early)
            s_axis_tready <= 1'b0;
        else
            s_axis_tready <= ready_next;
    end

endmodule
