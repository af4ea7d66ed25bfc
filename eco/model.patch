--- a/model/xcc_model.py
+++ b/model/xcc_model.py
@@ -37,6 +37,8 @@
 FRAMES_DONE = 0x088
 XFORM_CYCLES = 0x08C
 
+ID_VALUE = 0x58434302
+
 START = 1
 BUSY = 1 << 0
 BIN_SUM_SAT = 1 << 8
@@ -45,6 +47,8 @@
 CORR_SUM_SAT = 1 << 11
 POWER_SUM_SAT = 1 << 12
 FRAMING_ERROR = 1 << 13
+RUN_DONE = 1 << 0
+ERROR = 1 << 1
 
 STICKY_NAMES = (
     (BIN_SUM_SAT, "BIN_SUM_SAT"),
@@ -474,13 +478,14 @@
         self.status = 0
 
     def add_ring(self, ring, result, first_frame):
+        events = 0
         for p in range(ANGLES):
             value = result.quotient[p]
             if not first_frame:
                 value += self.corr[ring][p]
             if value > CORR_SUM_MAX or value < CORR_SUM_MIN:
                 value = min(max(value, CORR_SUM_MIN), CORR_SUM_MAX)
-                self.status |= CORR_SUM_SAT
+                events |= CORR_SUM_SAT
             self.corr[ring][p] = value
 
         for k in range(ANGLES):
@@ -489,8 +494,10 @@
                 value += self.power[ring][k]
             if value > POWER_SUM_MAX:
                 value = POWER_SUM_MAX
-                self.status |= POWER_SUM_SAT
+                events |= POWER_SUM_SAT
             self.power[ring][k] = value
+        self.status |= events
+        return events
 
     def readout(self):
         beats = []
@@ -527,6 +534,8 @@
         self.status = 0
         self.busy = False
         self.run_done = False
+        self.error = False
+        self.irq_enable = 0
         self.frames_wanted = 0
         self.frames_taken = 0
         self.conflict_cycles = 0
@@ -560,14 +569,19 @@
             self.status &= ~(data & 0x3F00)
             return True
         if address == IRQ_STATUS:
-            if data & 1:
+            if data & RUN_DONE:
                 self.run_done = False
+            if data & ERROR:
+                self.error = False
+            return True
+        if address == IRQ_ENABLE:
+            self.irq_enable = data & (RUN_DONE | ERROR)
             return True
         locked = (address in (FRAMES, CENTER_X, CENTER_Y, CORR_SCALE)
                   or THRESHOLD <= address < THRESHOLD + 4 * RINGS
                   or STOP <= address < STOP + 16)
         if not locked:
-            return address == IRQ_ENABLE
+            return False
         if self.busy:
             return False
         if address == FRAMES:
@@ -584,6 +598,18 @@
             self.config.stops[(address - STOP) // 4] = data & 0xFFFFFFFF
         return True
 
+    def irq_status(self):
+        return int(self.run_done) * RUN_DONE | int(self.error) * ERROR
+
+    def irq(self):
+        return bool(self.irq_status() & self.irq_enable)
+
+    # Every event that sets a sticky bit, or sets it again, sets ERROR.
+    def event(self, bits):
+        self.status |= bits
+        if bits:
+            self.error = True
+
     def geometry(self):
         key = self.config.key()
         if key not in self._geometry:
@@ -599,7 +625,7 @@
     def beat(self, tlast, tuser, tdata):
         if self.waiting:
             if not tuser:
-                self.status |= FRAMING_ERROR
+                self.event(FRAMING_ERROR)
                 return
             self.waiting = False
             self.position = 0
@@ -608,11 +634,11 @@
                 self.frames_taken += 1
                 self.pixels = [[0] * COLUMNS for _ in range(LINES)]
         elif tuser:
-            self.status |= FRAMING_ERROR
+            self.event(FRAMING_ERROR)
 
         line, beat = divmod(self.position, BEATS_PER_LINE)
         if bool(tlast) != (beat == BEATS_PER_LINE - 1):
-            self.status |= FRAMING_ERROR
+            self.event(FRAMING_ERROR)
         if self.taking:
             self.pixels[line][2 * beat] = tdata & 0xFFFF
             self.pixels[line][2 * beat + 1] = tdata >> 16 & 0xFFFF
@@ -640,14 +666,14 @@
         record.conflicts = conflicts
         record.status = bin_status
         record.rings = []
-        self.status |= bin_status
+        self.event(bin_status)
         self.conflict_cycles += conflicts
 
         for ring, result in enumerate(rings):
             if result.clamped:
-                self.status |= QUOT_CLAMP
+                self.event(QUOT_CLAMP)
                 record.status |= QUOT_CLAMP
-            self.sums.add_ring(ring, result, first_frame)
+            self.event(self.sums.add_ring(ring, result, first_frame))
             record.rings.append(result)
         self.status |= self.sums.status
         record.status |= self.sums.status
--- a/model/selfcheck.py
+++ b/model/selfcheck.py
@@ -227,6 +227,42 @@
     check("readout order", good, "1,024 beats, lags and frequencies in natural order")
 
 
+# INTERRUPTS
+
+def check_interrupts():
+    engine = m.Engine()
+    stray = (0, 0, 0)
+    engine.write(m.IRQ_ENABLE, 0xFFFFFFFF)
+    enable = engine.irq_enable == m.RUN_DONE | m.ERROR and not engine.irq()
+
+    engine.stream([stray])
+    raised = engine.irq_status() == m.ERROR and engine.status == m.FRAMING_ERROR and engine.irq()
+    engine.write(m.IRQ_STATUS, ~m.ERROR & 0xFFFFFFFF)
+    kept = engine.irq_status() == m.ERROR
+    engine.write(m.IRQ_STATUS, m.ERROR)
+    cleared = engine.irq_status() == 0 and engine.status == m.FRAMING_ERROR and not engine.irq()
+
+    # the sticky bit is still set, so only ERROR shows the second event
+    engine.stream([stray])
+    again = engine.irq_status() == m.ERROR
+    engine.write(m.STATUS, 0x3F00)
+    engine.write(m.IRQ_ENABLE, m.RUN_DONE)
+    kept &= engine.irq_status() == m.ERROR and engine.status == 0 and not engine.irq()
+
+    # a sum held at its limit saturates again in every later frame
+    sums = m.RunSums()
+    result = m.RingResult()
+    result.quotient = [1] * m.ANGLES
+    result.power = [0] * m.ANGLES
+    sums.corr[3] = [m.CORR_SUM_MAX] * m.ANGLES
+    again &= sums.add_ring(3, result, False) == m.CORR_SUM_SAT
+    again &= sums.add_ring(3, result, False) == m.CORR_SUM_SAT
+    again &= sums.add_ring(4, result, False) == 0
+
+    check("interrupt rules", enable and raised and kept and cleared and again,
+          "ERROR set by every sticky event, write 1 to clear, enables onto irq")
+
+
 def main():
     check_tables()
     check_fft()
@@ -236,6 +272,7 @@
     check_divider()
     check_banks()
     check_readout()
+    check_interrupts()
     if failures:
         print(f"FAILED {len(failures)}: {', '.join(failures)}")
         return 1
