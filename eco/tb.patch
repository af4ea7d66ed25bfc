--- a/tb/xcc_tb.v
+++ b/tb/xcc_tb.v
@@ -39,8 +39,10 @@
     localparam [11:0] ADDR_XFORM_CYCLES = 12'h08C;
     localparam integer REGISTERS = 33;
 
-    localparam [31:0] ID_VALUE = 32'h5843_4301;
+    localparam [31:0] ID_VALUE = 32'h5843_4302;
     localparam [31:0] BUSY = 32'h0000_0001;
+    localparam [31:0] RUN_DONE = 32'h0000_0001;
+    localparam [31:0] ERROR = 32'h0000_0002;
     localparam [31:0] STICKY_MASK = 32'h0000_3F00;
     localparam [31:0] STOP_MASK = 32'hFF7F_7F7F;
 
@@ -269,6 +271,11 @@
             read_hex($sformatf("tests/cases/%s/expected.hex", name), 2, MAX_RESULTS, expected_count);
             read_summary($sformatf("tests/cases/%s/summary.txt", name));
 
+            // summary.txt gives RUN_DONE alone, and every event behind a
+            // sticky STATUS bit also sets ERROR
+            if ((expected_sticky & STICKY_MASK) != 0)
+                expected_irq_status = expected_irq_status | ERROR;
+
             case_frames = beat_count / FRAME_BEATS;
             run_frames = 1;
             for (integer n = 0; n < config_count; n = n + 1)
@@ -734,7 +741,7 @@
         input reg [11:0] address;
         begin
             if (address == ADDR_IRQ_ENABLE)
-                write_mask = 32'h1;
+                write_mask = RUN_DONE | ERROR;
             else if (address == ADDR_FRAMES || address == ADDR_CENTER_X || address == ADDR_CENTER_Y)
                 write_mask = 32'hFFFF;
             else if (address >= ADDR_THRESHOLD && address < ADDR_STOP)
@@ -883,6 +890,19 @@
         end
     endtask
 
+    task automatic wait_irq_level(input reg level, input integer limit, input string what);
+        integer waited;
+        begin
+            waited = 0;
+            while (irq !== level && waited < limit) begin
+                @(negedge pclk);
+                waited = waited + 1;
+            end
+            if (irq !== level)
+                fail($sformatf("%s: irq not %b within %0d pclk cycles", what, level, limit));
+        end
+    endtask
+
     // The end of a run as seen in the registers, against summary.txt.
     task automatic check_run_end(input integer run, input integer frames, input string what);
         begin
@@ -899,7 +919,7 @@
     task automatic acknowledge_run(input string what);
         integer waited;
         begin
-            apb_write(ADDR_IRQ_STATUS, 32'h1, 1'b0);
+            apb_write(ADDR_IRQ_STATUS, RUN_DONE, 1'b0);
             waited = 0;
             while (irq !== 1'b0 && waited < 20) begin
                 @(negedge pclk);
@@ -907,7 +927,8 @@
             end
             if (irq !== 1'b0)
                 fail($sformatf("%s: irq still high 20 pclk cycles after RUN_DONE was cleared", what));
-            apb_check(ADDR_IRQ_STATUS, 32'h0, 32'hFFFF_FFFF, $sformatf("%s: RUN_DONE after clearing", what));
+            apb_check(ADDR_IRQ_STATUS, expected_irq_status & ~RUN_DONE, 32'hFFFF_FFFF,
+                      $sformatf("%s: RUN_DONE after clearing", what));
         end
     endtask
 
@@ -1079,6 +1100,7 @@
 
     // FRAMING ERRORS
     task automatic test_framing;
+        integer accepted;
         begin
             load_case("framing");
             if (run_frames != 1)
@@ -1089,6 +1111,71 @@
                 if (config_words[n][43:32] == ADDR_FRAMES)
                     config_words[n][31:0] = 32'h0;
             run_case(60, 80, "framing");
+
+            // presetn alone with ERROR pending, in traffic. The frames are
+            // replayed outside a run, and the stray beats ahead of the frame
+            // start set FRAMING_ERROR and ERROR again.
+            apb_write(ADDR_IRQ_ENABLE, ERROR, 1'b0);
+            wait_irq_level(1'b1, 20, "framing: ERROR enabled");
+            stream(0, beat_count, 100);
+            repeat (300) @(posedge clk);
+            accepted = stream_accepted;
+            fork
+                apb_access(1'b1, ADDR_IRQ_ENABLE, ERROR);
+                begin
+                    @(negedge pclk);
+                    repeat (3) @(negedge clk);
+                    presetn = 1'b0;
+                    repeat (PRESET_CYCLES) @(negedge pclk);
+                    @(negedge pclk);
+                    if (psel)
+                        fail("framing: master still in a transfer at the presetn release");
+
+                    // read presented as presetn rises
+                    apb_setup(1'b0, ADDR_IRQ_STATUS, 32'h0, 1'b0);
+                    presetn = 1'b1;
+                    apb_complete;
+                end
+            join
+            if (!apb_completed || apb_error)
+                fail("framing: IRQ_STATUS read as presetn rose did not end OKAY");
+            else if (apb_rdata !== ERROR)
+                fail($sformatf("framing: IRQ_STATUS read as presetn rose gave 0x%08h, expected ERROR", apb_rdata));
+            if (stream_accepted == accepted)
+                fail("framing: no beat taken across presetn");
+            wait_irq_level(1'b1, 20, "framing: ERROR pending after presetn");
+            apb_check(ADDR_IRQ_ENABLE, ERROR, 32'hFFFF_FFFF, "framing: IRQ_ENABLE after presetn");
+            apb_check(ADDR_STATUS, expected_sticky, 32'hFFFF_FFFF, "framing: STATUS after presetn");
+
+            // rst_n alone with ERROR pending, in traffic. rst_n is held until
+            // the read in flight has ended, so that the write after it meets
+            // an idle bus in the first pclk cycle.
+            fork
+                apb_access(1'b0, ADDR_IRQ_STATUS, 32'h0);
+                begin
+                    @(negedge pclk);
+                    repeat (3) @(negedge clk);
+                    rst_n = 1'b0;
+                    repeat (4) @(negedge clk);
+                    stream_withdraw;
+                    repeat (RST_CYCLES) @(negedge clk);
+                    while (psel)
+                        @(negedge clk);
+                    rst_n = 1'b1;
+                end
+            join
+            if (!apb_completed)
+                fail("framing: IRQ_STATUS read in flight at rst_n was lost");
+            else if (!apb_error && apb_rdata !== ERROR)
+                fail($sformatf("framing: IRQ_STATUS read in flight at rst_n ended OKAY with 0x%08h", apb_rdata));
+
+            // write in the bank clear, refused
+            apb_write(ADDR_IRQ_ENABLE, RUN_DONE | ERROR, 1'b1);
+            wait_clear("framing: rst_n with ERROR pending");
+            apb_check(ADDR_IRQ_STATUS, 32'h0, 32'hFFFF_FFFF, "framing: IRQ_STATUS after rst_n");
+            if (irq !== 1'b0)
+                fail("framing: irq high after rst_n cleared ERROR");
+            check_reset_values("framing: after rst_n with ERROR pending");
         end
     endtask
 
@@ -1177,7 +1264,8 @@
 
             // irq follows IRQ_ENABLE and survives a presetn pulse
             apb_write(ADDR_IRQ_STATUS, 32'h0, 1'b0);
-            apb_check(ADDR_IRQ_STATUS, 32'h1, 32'hFFFF_FFFF, "RUN_DONE after writing 0");
+            apb_check(ADDR_IRQ_STATUS, expected_irq_status, 32'hFFFF_FFFF,
+                      "IRQ_STATUS after writing 0 and clearing STATUS");
             apb_write(ADDR_IRQ_ENABLE, 32'h0, 1'b0);
             repeat (6) @(negedge pclk);
             if (irq !== 1'b0)
@@ -1191,6 +1279,31 @@
             if (irq !== 1'b1)
                 fail("irq low 12 pclk cycles after presetn with RUN_DONE pending");
             acknowledge_run("saturation");
+
+            // ERROR onto irq, alone and beside RUN_DONE
+            apb_write(ADDR_IRQ_ENABLE, ERROR, 1'b0);
+            wait_irq_level(1'b1, 20, "ERROR pending and enabled");
+            apb_write(ADDR_IRQ_ENABLE, RUN_DONE, 1'b0);
+            wait_irq_level(1'b0, 20, "ERROR pending, only RUN_DONE enabled");
+            repeat (12) @(negedge pclk);
+            if (irq !== 1'b0)
+                fail("irq high with ERROR pending and only RUN_DONE enabled");
+            apb_write(ADDR_IRQ_ENABLE, 32'hFFFF_FFFF, 1'b0);
+            apb_check(ADDR_IRQ_ENABLE, RUN_DONE | ERROR, 32'hFFFF_FFFF, "IRQ_ENABLE after writing all ones");
+            wait_irq_level(1'b1, 20, "ERROR pending, both enabled");
+            apb_write(ADDR_IRQ_STATUS, ~ERROR, 1'b0);
+            apb_check(ADDR_IRQ_STATUS, ERROR, 32'hFFFF_FFFF, "ERROR after writing 1 to every other bit");
+            repeat (12) @(negedge pclk);
+            if (irq !== 1'b1)
+                fail("irq fell with ERROR still pending");
+
+            // write 1 to clear, irq low within two pclk cycles of the end
+            // of the write, which apb_write returns half a cycle after
+            apb_write(ADDR_IRQ_STATUS, ERROR, 1'b0);
+            wait_irq_level(1'b0, 1, "ERROR cleared");
+            apb_check(ADDR_IRQ_STATUS, 32'h0, 32'hFFFF_FFFF, "IRQ_STATUS after clearing ERROR");
+            apb_check(ADDR_STATUS, 32'h0, 32'hFFFF_FFFF, "STATUS after clearing ERROR");
+            apb_write(ADDR_IRQ_ENABLE, 32'h0, 1'b0);
         end
     endtask
 
@@ -1222,6 +1335,7 @@
     endtask
 
     task automatic test_sum_saturation;
+        reg [31:0] sticky;
         begin
             load_case("sum_saturation");
             if (corr_sat_frame < 2 || power_sat_frame < 2 || corr_sat_frame + 2 > run_frames)
@@ -1235,6 +1349,14 @@
             stream(0, run_frames * FRAME_BEATS, 100);
             check_sum_status(corr_sat_frame, 1'b0, "before the correlation sums saturate");
             check_sum_status(corr_sat_frame, 1'b1, "after the correlation sums saturate");
+
+            // Every sticky bit of the next frames is set already, so only
+            // ERROR shows their events.
+            apb_read(ADDR_STATUS, sticky);
+            apb_write(ADDR_IRQ_STATUS, ERROR, 1'b0);
+            apb_check(ADDR_STATUS, sticky, STICKY_MASK, "STATUS after clearing ERROR");
+            wait_beats((corr_sat_frame + 3) * FRAME_BEATS + 1, 3 * FRAME_BEATS * 2);
+            apb_check(ADDR_IRQ_STATUS, ERROR, 32'hFFFF_FFFF, "ERROR set again by frames with their bits set");
             check_sum_status(power_sat_frame, 1'b0, "before the power sums saturate");
             wait_stream(run_frames * FRAME_BEATS * 2, "sum_saturation");
             wait_results(40000, "sum_saturation");
@@ -1642,6 +1764,7 @@
         reg [31:0] old_value;
         reg [31:0] new_value;
         reg [31:0] status_before;
+        reg [31:0] irq_before;
         integer index;
         integer lead_ps;
         begin
@@ -1670,6 +1793,7 @@
             // presetn alone keeps the core, an APB write in flight
             scramble;
             apb_read(ADDR_STATUS, status_before);
+            apb_read(ADDR_IRQ_STATUS, irq_before);
             target = register_address(5 + random_below(24));
             index = register_index(target);
             old_value = shadow[index];
@@ -1694,7 +1818,10 @@
             stream_halt;
             check_register_range("after presetn alone from a random state", 0, 0, -1, 32'h0);
             check_register_range("after presetn alone from a random state", 4, 28, index, new_value);
-            apb_check(ADDR_STATUS, status_before, BUSY, "BUSY kept through presetn");
+            apb_check(ADDR_STATUS, status_before, BUSY | (status_before & STICKY_MASK),
+                      "BUSY and sticky bits kept through presetn");
+            apb_check(ADDR_IRQ_STATUS, irq_before, irq_before & ERROR, "ERROR kept through presetn");
+            $display("presetn alone with STATUS 0x%08h and IRQ_STATUS 0x%08h", status_before, irq_before);
 
             // both resets at their minimum length, started up to 30 ns apart
             scramble;
--- a/tb/unit/apb_regs_tb.v
+++ b/tb/unit/apb_regs_tb.v
@@ -149,7 +149,7 @@
     localparam [11:0] CONFLICT_CYCLES = 12'h084;
     localparam [11:0] FRAMES_DONE = 12'h088;
     localparam [11:0] XFORM_CYCLES = 12'h08C;
-    localparam [31:0] ID_VALUE = 32'h5843_4301;
+    localparam [31:0] ID_VALUE = 32'h5843_4302;
     localparam [31:0] STOP_MASK = 32'hFF7F_7F7F;
 
     localparam OKAY = 0;
@@ -234,6 +234,7 @@
     // where the next accepted request is written.
     reg [9:0] armed = 10'd0;  // sum, count, clamp, corr, power, framing, run_done
     reg       arm_active = 1'b0;
+    reg       arm_met = 1'b0;     // event registered at the edge of the write
 
     always @(negedge clk) begin
         if (arm_active && u_regs.rising === 1'b1) begin
@@ -246,6 +247,7 @@
             armed_done <= armed[6];
             arm_active <= 1'b0;
             @(negedge clk);
+            arm_met <= u_regs.write_ok === 1'b1 && (u_regs.sticky_event !== 6'd0 || u_regs.run_done_event === 1'b1);
             sum_sat <= 4'd0;
             count_sat <= 4'd0;
             quot_clamp <= 1'b0;
@@ -521,7 +523,7 @@
             read_expect(STOP + 4 * n, shadow[19 + n] & STOP_MASK, 1'b0);
             check(stops[32 * n +: 32] == (shadow[19 + n] & STOP_MASK), "stop bus");
         end
-        read_expect(IRQ_ENABLE, 32'd0, 1'b0);
+        read_expect(IRQ_ENABLE, 32'd2, 1'b0);
         check(frames == shadow[0][15:0] && center_x == shadow[1][15:0] && center_y == shadow[2][15:0], "configuration buses");
 
         // Address bits 1:0 are ignored.
@@ -583,19 +585,35 @@
         read_expect(STALL_CYCLES, 32'hFFFF_FFFF, 1'b0);
         read_expect(CONFLICT_CYCLES, 32'hFFFF_FFFF, 1'b0);
 
-        // STICKY BITS
+        // STICKY BITS AND ERROR
+        // Each source alone sets its bit and ERROR, and sets ERROR again
+        // while its bit is still set. Clearing STATUS leaves ERROR.
         for (n = 0; n < 6; n = n + 1) begin
             event_pulse(10'd1 << n);
             read_expect(STATUS, 32'd1 << (8 + n), 1'b0);
+            read_expect(IRQ_STATUS, 32'd2, 1'b0);
+            write_expect(IRQ_STATUS, 32'd2, 1'b0);
+            read_expect(IRQ_STATUS, 32'd0, 1'b0);
+            read_expect(STATUS, 32'd1 << (8 + n), 1'b0);
+            event_pulse(10'd1 << n);
+            read_expect(IRQ_STATUS, 32'd2, 1'b0);
             write_expect(STATUS, ~(32'd1 << (8 + n)), 1'b0);
             read_expect(STATUS, 32'd1 << (8 + n), 1'b0);
             write_expect(STATUS, 32'd1 << (8 + n), 1'b0);
             read_expect(STATUS, 32'd0, 1'b0);
+            read_expect(IRQ_STATUS, 32'd2, 1'b0);
+            write_expect(IRQ_STATUS, 32'hFFFF_FFFD, 1'b0);
+            read_expect(IRQ_STATUS, 32'd2, 1'b0);
+            write_expect(IRQ_STATUS, 32'd2, 1'b0);
+            read_expect(IRQ_STATUS, 32'd0, 1'b0);
         end
         event_pulse(10'h03F);
         read_expect(STATUS, 32'h0000_3F00, 1'b0);
         write_expect(STATUS, 32'hFFFF_FFFF, 1'b0);
         read_expect(STATUS, 32'd0, 1'b0);
+        read_expect(IRQ_STATUS, 32'd2, 1'b0);
+        write_expect(IRQ_STATUS, 32'hFFFF_FFFF, 1'b0);
+        read_expect(IRQ_STATUS, 32'd0, 1'b0);
 
         // Every bank's saturation reaches the same bit.
         for (n = 0; n < 4; n = n + 1) begin
@@ -608,9 +626,12 @@
             wait_clk(3);
             read_expect(STATUS, 32'h0000_0300, 1'b0);
             write_expect(STATUS, 32'h0000_0300, 1'b0);
+            read_expect(IRQ_STATUS, 32'd2, 1'b0);
+            write_expect(IRQ_STATUS, 32'd2, 1'b0);
         end
 
-        // A sticky event in the cycle of its write 1 to clear keeps the bit.
+        // A sticky event in the cycle of its write 1 to clear keeps the bit,
+        // and ERROR in the cycle of its own write 1 to clear as well.
         for (n = 0; n < 7; n = n + 1) begin
             if (n < 6) begin
                 event_pulse(10'd1 << n);
@@ -619,13 +640,26 @@
             end
             armed = 10'd1 << n;
             arm_active = 1'b1;
+            arm_met = 1'b0;
             if (n < 6) begin
                 write_expect(STATUS, 32'h0000_3F00, 1'b0);
+                check(arm_met, "armed event and STATUS clear not in one cycle");
                 read_expect(STATUS, 32'd1 << (8 + n), 1'b0);
                 write_expect(STATUS, 32'h0000_3F00, 1'b0);
                 read_expect(STATUS, 32'd0, 1'b0);
+                check(arm_active == 1'b0, "armed event never met its write");
+                armed = 10'd1 << n;
+                arm_active = 1'b1;
+                arm_met = 1'b0;
+                write_expect(IRQ_STATUS, 32'd2, 1'b0);
+                check(arm_met, "armed event and ERROR clear not in one cycle");
+                read_expect(IRQ_STATUS, 32'd2, 1'b0);
+                write_expect(IRQ_STATUS, 32'd2, 1'b0);
+                read_expect(IRQ_STATUS, 32'd0, 1'b0);
+                write_expect(STATUS, 32'h0000_3F00, 1'b0);
             end else begin
                 write_expect(IRQ_STATUS, 32'd1, 1'b0);
+                check(arm_met, "armed event and RUN_DONE clear not in one cycle");
                 read_expect(IRQ_STATUS, 32'd1, 1'b0);
                 write_expect(IRQ_STATUS, 32'd1, 1'b0);
                 read_expect(IRQ_STATUS, 32'd0, 1'b0);
@@ -650,6 +684,37 @@
         check(irq == 1'b0, "irq after RUN_DONE cleared");
         read_expect(IRQ_STATUS, 32'd0, 1'b0);
 
+        // ERROR onto irq, alone and beside RUN_DONE
+        event_pulse(10'h008);
+        write_expect(STATUS, 32'h0000_3F00, 1'b0);
+        read_expect(IRQ_STATUS, 32'd2, 1'b0);
+        wait_clk(40);
+        check(irq == 1'b0, "irq with ERROR pending and disabled");
+        write_expect(IRQ_ENABLE, 32'd2, 1'b0);
+        read_expect(IRQ_ENABLE, 32'd2, 1'b0);
+        wait_clk(40);
+        check(irq == 1'b1, "irq with ERROR enabled");
+        write_expect(IRQ_ENABLE, 32'd1, 1'b0);
+        wait_clk(40);
+        check(irq == 1'b0, "irq with ERROR pending and only RUN_DONE enabled");
+        write_expect(IRQ_ENABLE, 32'd3, 1'b0);
+        pulse(3);
+        read_expect(IRQ_STATUS, 32'd3, 1'b0);
+        write_expect(IRQ_STATUS, 32'd2, 1'b0);
+        wait_clk(40);
+        check(irq == 1'b1, "irq with RUN_DONE left after ERROR cleared");
+        read_expect(IRQ_STATUS, 32'd1, 1'b0);
+        event_pulse(10'h001);
+        write_expect(IRQ_STATUS, 32'd1, 1'b0);
+        wait_clk(40);
+        check(irq == 1'b1, "irq with ERROR left after RUN_DONE cleared");
+        write_expect(IRQ_STATUS, 32'd2, 1'b0);
+        wait_clk(40);
+        check(irq == 1'b0, "irq after ERROR cleared");
+        read_expect(IRQ_STATUS, 32'd0, 1'b0);
+        write_expect(STATUS, 32'h0000_3F00, 1'b0);
+        write_expect(IRQ_ENABLE, 32'd0, 1'b0);
+
         // RUN CONTROL
         effects_before = run_starts;
         write_expect(CONTROL, 32'hFFFF_FFFE, 1'b0);
@@ -708,6 +773,12 @@
         write_expect(IRQ_STATUS, 32'd1, 1'b0);
 
         // CORE RESET ALONE
+        // ERROR and its enable are set going in, and the core reset clears
+        // both.
+        event_pulse(10'h004);
+        write_expect(IRQ_ENABLE, 32'd2, 1'b0);
+        wait_clk(40);
+        check(irq == 1'b1, "irq from ERROR before the core reset");
         wait_clk(5);
         @(posedge clk);
         #0.2;
@@ -778,6 +849,48 @@
         write_expect(IRQ_STATUS, 32'd1, 1'b0);
         write_expect(IRQ_ENABLE, 32'd0, 1'b0);
 
+        // PRESETN ALONE WITH ERROR PENDING
+        // ERROR and its enable live in clk and stay. A read waits with psel
+        // high as presetn rises and is served.
+        event_pulse(10'h010);
+        write_expect(IRQ_ENABLE, 32'd2, 1'b0);
+        wait_clk(40);
+        check(irq == 1'b1, "irq from ERROR before presetn");
+        @(posedge pclk);
+        #1;
+        presetn = 1'b0;
+        for (k = 0; k < 4; k = k + 1) begin
+            @(posedge pclk);
+        end
+        #1;
+        check(irq == 1'b0, "irq low in presetn with ERROR pending");
+        psel = 1'b1;
+        penable = 1'b0;
+        pwrite = 1'b0;
+        paddr = IRQ_STATUS;
+        presetn = 1'b1;
+        outcome = -1;
+        for (k = 0; k < 60 && outcome < 0; k = k + 1) begin
+            @(posedge pclk);
+            if (pready) begin
+                read_value = prdata;
+                outcome = pslverr ? SLVERR : OKAY;
+            end
+        end
+        #1;
+        psel = 1'b0;
+        penable = 1'b0;
+        check(outcome == OKAY && read_value == 32'd2, "IRQ_STATUS read as presetn rose");
+        wait_clk(40);
+        check(irq == 1'b1, "irq back after presetn with ERROR pending");
+        read_expect(IRQ_ENABLE, 32'd2, 1'b0);
+        read_expect(STATUS, 32'h0000_1000, 1'b0);
+        write_expect(IRQ_STATUS, 32'd2, 1'b0);
+        write_expect(STATUS, 32'h0000_3F00, 1'b0);
+        write_expect(IRQ_ENABLE, 32'd0, 1'b0);
+        wait_clk(40);
+        check(irq == 1'b0, "irq after ERROR cleared behind presetn");
+
         // CORE RESET AGAINST AN ACCESS
         // rst_n falls at clk offsets from the setup phase. Each access must
         // end OKAY with its effect or with pslverr and none.
