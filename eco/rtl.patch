--- a/rtl/core_regs.v
+++ b/rtl/core_regs.v
@@ -40,7 +40,7 @@
     input  wire         xform_cycles_valid
 );
 
-    localparam [31:0] ID_VALUE = 32'h5843_4301;
+    localparam [31:0] ID_VALUE = 32'h5843_4302;
     localparam [31:0] STOP_MASK = 32'hFF7F_7F7F;
 
     // Word addresses
@@ -62,7 +62,9 @@
 
     reg [5:0]  sticky;        // STATUS bits 13:8
     reg        run_done_flag;
+    reg        error_flag;    // IRQ_STATUS bit 1
     reg        irq_enable;
+    reg        error_enable;  // IRQ_ENABLE bit 1
     reg [31:0] stall_count;
     reg [31:0] conflict_count;
     reg [15:0] frames_done;
@@ -140,8 +142,8 @@
         case (cmd_addr)
             ADDR_ID: read_data = ID_VALUE;
             ADDR_STATUS: read_data = {18'd0, sticky, 7'd0, busy};
-            ADDR_IRQ_STATUS: read_data = {31'd0, run_done_flag};
-            ADDR_IRQ_ENABLE: read_data = {31'd0, irq_enable};
+            ADDR_IRQ_STATUS: read_data = {30'd0, error_flag, run_done_flag};
+            ADDR_IRQ_ENABLE: read_data = {30'd0, error_enable, irq_enable};
             ADDR_FRAMES: read_data = {16'd0, frames};
             ADDR_CENTER_X: read_data = {16'd0, center_x};
             ADDR_CENTER_Y: read_data = {16'd0, center_y};
@@ -188,6 +190,7 @@
             thresholds <= 512'd0;
             stops <= 128'd0;
             irq_enable <= 1'b0;
+            error_enable <= 1'b0;
             run_start <= 1'b0;
         end else begin
             run_start <= start_ok;
@@ -206,6 +209,7 @@
                 end
                 if (cmd_addr == ADDR_IRQ_ENABLE) begin
                     irq_enable <= cmd_wdata[0];
+                    error_enable <= cmd_wdata[1];
                 end
                 for (i = 0; i < 16; i = i + 1) begin
                     if (is_threshold && threshold_index == i[3:0]) begin
@@ -250,19 +254,26 @@
     // An event in the cycle of a write 1 to clear keeps its bit set.
     wire [5:0] sticky_clear;
     wire       run_done_clear;
+    wire       error_clear;
 
     assign sticky_clear = (write_ok & (cmd_addr == ADDR_STATUS)) ? cmd_wdata[13:8] : 6'd0;
     assign run_done_clear = write_ok & (cmd_addr == ADDR_IRQ_STATUS) & cmd_wdata[0];
+    assign error_clear = write_ok & (cmd_addr == ADDR_IRQ_STATUS) & cmd_wdata[1];
 
     always @(posedge clk) begin
         if (rst) begin
             sticky <= 6'd0;
             run_done_flag <= 1'b0;
+            error_flag <= 1'b0;
             irq <= 1'b0;
         end else begin
             sticky <= (sticky & ~sticky_clear) | sticky_event;
             run_done_flag <= (run_done_flag & ~run_done_clear) | run_done_event;
-            irq <= run_done_flag & irq_enable;
+            // ERROR is set by every event that sets or sets again one of
+            // the sticky STATUS bits, and an event in the cycle of its
+            // write 1 to clear keeps it set.
+            error_flag <= (error_flag & ~error_clear) | (|sticky_event);
+            irq <= (run_done_flag & irq_enable) | (error_flag & error_enable);
         end
     end
 
