diff -ruN a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -1,36 +1,36 @@
 {
   "top": "hre_chip",
   "files": [
-    "rtl/hre_pkg.sv",
-    "rtl/sync_2ff.sv",
-    "rtl/reset_sync.sv",
-    "rtl/clock_gate.sv",
-    "rtl/clock_mux.sv",
-    "rtl/shift_hold.sv",
-    "rtl/scan_out_mux.sv",
-    "rtl/mbist_collar.sv",
-    "rtl/sram_1024x64.sv",
-    "rtl/sram_256x64.sv",
-    "rtl/sram_64x64.sv",
-    "rtl/sram_1024x16.sv",
-    "rtl/hre_clock_root.sv",
-    "rtl/spi_slave.sv",
-    "rtl/hre_registers.sv",
-    "rtl/mbist_sequencer.sv",
-    "rtl/cam_fifo.sv",
-    "rtl/cam_receiver.sv",
-    "rtl/correction.sv",
-    "rtl/projection_lane.sv",
-    "rtl/projection.sv",
-    "rtl/class_mac.sv",
-    "rtl/class_scorer.sv",
-    "rtl/label_fifo.sv",
-    "rtl/object_free_list.sv",
-    "rtl/object_merge.sv",
-    "rtl/encoder_decoder.sv",
-    "rtl/valve_scheduler.sv",
-    "rtl/hre_core.sv",
-    "rtl/hre_chip.sv"
+    "build/r21/rtl/hre_pkg.sv",
+    "build/r21/rtl/sync_2ff.sv",
+    "build/r21/rtl/reset_sync.sv",
+    "build/r21/rtl/clock_gate.sv",
+    "build/r21/rtl/clock_mux.sv",
+    "build/r21/rtl/shift_hold.sv",
+    "build/r21/rtl/scan_out_mux.sv",
+    "build/r21/rtl/mbist_collar.sv",
+    "build/r21/rtl/sram_1024x64.sv",
+    "build/r21/rtl/sram_256x64.sv",
+    "build/r21/rtl/sram_64x64.sv",
+    "build/r21/rtl/sram_1024x16.sv",
+    "build/r21/rtl/hre_clock_root.sv",
+    "build/r21/rtl/spi_slave.sv",
+    "build/r21/rtl/hre_registers.sv",
+    "build/r21/rtl/mbist_sequencer.sv",
+    "build/r21/rtl/cam_fifo.sv",
+    "build/r21/rtl/cam_receiver.sv",
+    "build/r21/rtl/correction.sv",
+    "build/r21/rtl/projection_lane.sv",
+    "build/r21/rtl/projection.sv",
+    "build/r21/rtl/class_mac.sv",
+    "build/r21/rtl/class_scorer.sv",
+    "build/r21/rtl/label_fifo.sv",
+    "build/r21/rtl/object_free_list.sv",
+    "build/r21/rtl/object_merge.sv",
+    "build/r21/rtl/encoder_decoder.sv",
+    "build/r21/rtl/valve_scheduler.sv",
+    "build/r21/rtl/hre_core.sv",
+    "build/r21/rtl/hre_chip.sv"
   ],
   "inc": [],
   "clocks": [
@@ -58,11 +58,11 @@
   "bench": {
     "top": "hre_tb",
     "files": [
-      "tb/hre_tb.sv"
+      "build/r21/tb/hre_tb.sv"
     ],
     "inc": [],
     "data": [
-      "tests/cases"
+      "build/r21/tests/cases"
     ],
     "seconds": 20,
     "plusargs": [
@@ -81,7 +81,7 @@
     ]
   },
   "spec": "doc/spec.rst",
-  "model": "model/hre_model.py",
+  "model": "build/r21/model/hre_model.py",
   "macros": [
     "RM_IHPSG13_1P_1024x64_c2_bm_bist",
     "RM_IHPSG13_1P_256x64_c2_bm_bist",
diff -ruN a/model/gen_cases.py b/model/gen_cases.py
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -16,7 +16,8 @@
 import hre_model as hm
 from scenario import (Scenario, FORWARD, REVERSE, INVALID, MARK_LOAD_END, MARK_STREAM_START,
                       MARK_STREAM_END, OP_MODE, OP_SHIFT, OP_PHASE, OP_RESET_FRAME, OP_WAIT,
-                      OP_FILL_SEARCH, ALL, ON_LOAD_EDGE, BEFORE_LOAD_EDGE, fill_search_probes)
+                      OP_FILL_SEARCH, OP_IRQ_TIME, ALL, ON_LOAD_EDGE, BEFORE_LOAD_EDGE, IRQ_FROM_WRITE,
+                      IRQ_FROM_RISE, IRQ_FROM_RELEASE, fill_search_probes)
 
 ROOT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")
 PACKAGE = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "rtl", "hre_pkg.sv")
@@ -150,6 +151,9 @@
             cycles += op[2] * max(op[5], 40)
         if op[0] == 0x14:
             cycles += op[2] * 4 + op[5] // 10
+        if op[0] == OP_IRQ_TIME:
+            watch = op[4] if op[4] else op[5]
+            cycles += WRITE_FRAME_CYCLES + watch + 20 + (op[5] if op[2] & IRQ_FROM_RISE else 0)
     return cycles
 
 
@@ -693,6 +697,8 @@
     scenario.step(4, spacing=60)
     scenario.read(hm.SLOT)
 
+    mirrored_encoder(scenario)
+
     # idle fill time, searched by the bench over both releases' values
     fill_time = scenario.fill_search(FILL_SEARCH_LOW, FILL_SEARCH_HIGH)
     scenario.read(hm.STATUS, mask=0x0FFE)
@@ -705,13 +711,77 @@
         % (FILL_SEARCH_LOW, FILL_SEARCH_HIGH, fill_time, probes, slow, FILL_TIME_R11)
 
 
+def count_to_zero(scenario, ahead):
+    """Steps that count up until the pitch count is back at 0."""
+    model = scenario.model
+    steps = model.enc_pitch - model.count if model.count > 0 else -model.count
+    if steps:
+        scenario.step(steps, kind=ahead, spacing=60)
+
+
+def mirrored_encoder(scenario):
+    """CONTROL.ENC_REVERSE swaps a and b: counts, ticks and writes of the bit."""
+    model = scenario.model
+    scenario.step((-scenario.encoder) % 4, spacing=60)
+    count_to_zero(scenario, FORWARD)
+
+    # the belt runs both ways with the bit set
+    scenario.write(hm.ENC_PITCH, 2)
+    scenario.write(hm.CONTROL, hm.VALVE_ENABLE | hm.ENC_REVERSE)
+    scenario.read(hm.CONTROL)
+    scenario.read(hm.STATUS, mask=hm.ENC_ERROR)
+    scenario.step(5, kind=REVERSE, spacing=60)
+    scenario.read(hm.SLOT)
+    scenario.step(4, spacing=60)
+    scenario.read(hm.SLOT)
+    scenario.step(5, kind=REVERSE, spacing=60)
+    scenario.read(hm.SLOT)
+    scenario.step(1, kind=INVALID, spacing=60)
+    scenario.read(hm.STATUS, mask=hm.ENC_ERROR)
+    scenario.write(hm.STATUS, hm.ENC_ERROR)
+    scenario.step(3, kind=REVERSE, spacing=60)
+    scenario.read(hm.SLOT)
+    count_to_zero(scenario, REVERSE)
+    scenario.write(hm.ENC_PITCH, 1)
+    scenario.step(scenario.encoder, kind=REVERSE, spacing=60)
+
+    # With a pitch of 1 a step up ticks at once and a step down leaves the
+    # next step up without a tick, so SLOT shows any step that a write gives.
+    # a != b: a change, the same value, a change; a = b: two changes
+    cases = [
+        (REVERSE, 0, True),
+        (FORWARD, 0, False),
+        (FORWARD, hm.ENC_REVERSE, True),
+        (None, 0, False),
+        (FORWARD, hm.ENC_REVERSE, False),
+    ]
+    for ahead, reverse, error in cases:
+        if ahead is not None:
+            scenario.step(1, kind=ahead, spacing=60)
+        pins = hm.QUADRATURE[scenario.encoder]
+        if error != (pins[0] != pins[1] and bool(reverse) != bool(model.control & hm.ENC_REVERSE)):
+            raise SystemExit("encoder: ENC_REVERSE write case at pins %s is not the one planned" % (pins,))
+        scenario.read(hm.SLOT)
+        scenario.write(hm.CONTROL, hm.VALVE_ENABLE | reverse)
+        scenario.read(hm.STATUS, mask=hm.ENC_ERROR)
+        if error:
+            scenario.write(hm.STATUS, hm.ENC_ERROR)
+            scenario.read(hm.STATUS, mask=hm.ENC_ERROR)
+        scenario.read(hm.SLOT)
+        scenario.step(1, kind=REVERSE if reverse else FORWARD, spacing=60)
+        scenario.read(hm.SLOT)
+    scenario.step(1, kind=REVERSE, spacing=60)
+    scenario.write(hm.CONTROL, hm.VALVE_ENABLE)
+    scenario.read(hm.STATUS, mask=hm.STICKY)
+
+
 # -----------------------------------------------------------------------------
 # run: spi
 # -----------------------------------------------------------------------------
 
 READ_WRITE = [
-    (hm.CONTROL, 0x0000000F),
-    (hm.IRQ_ENABLE, 0x00000FFE),
+    (hm.CONTROL, 0x0000004F),
+    (hm.IRQ_ENABLE, 0x00004FFE),
     (hm.THRESHOLD, 0xFFFFFFFF),
     (hm.REJECT, 0xFFFF001F),
     (hm.VALVE_DISTANCE, 0x000003FF),
@@ -737,7 +807,7 @@
     # reset values, then every register written and read back
     for address in range(0x13):
         if address == hm.IRQ_ENABLE:
-            scenario.read(address, mask=0x0FFE)
+            scenario.read(address, mask=hm.IRQ_BITS)
         elif address != hm.THRESHOLD:
             scenario.read(address)
     scenario.read(0x7F)
@@ -745,11 +815,11 @@
     for address, mask in READ_WRITE:
         for pattern in (0xFFFFFFFF, 0x5A5A_A5A5, 0xA5A5_5A5A, 0x0000_0000):
             if address == hm.CONTROL:
-                pattern &= 0x0F
+                pattern &= 0x4F
             if address == hm.TABLE_DATA_HI:
                 scenario.write(hm.TABLE_ADDR, 0x3000)
             scenario.write(address, pattern)
-            scenario.read(address, mask=mask & (0x0FFE if address == hm.IRQ_ENABLE else ALL))
+            scenario.read(address, mask=mask & (hm.IRQ_BITS if address == hm.IRQ_ENABLE else ALL))
     scenario.write(hm.STATUS, 0xFFFFFFFF)
     scenario.read(hm.STATUS)
 
@@ -823,10 +893,44 @@
     scenario.read(hm.REJECT_COUNT)
     scenario.read(hm.OBJECT_COUNT)
     scenario.read(hm.STATUS)
+    init_after_reset(scenario)
     scenario.end()
     return scenario, ""
 
 
+INIT_WATCH = 1200
+
+
+def init_after_reset(scenario):
+    """INIT_DONE and spi_irq after rst_n, and the reset of ENC_REVERSE."""
+    # the enable written before the clear ends, INIT_DONE 0 until then
+    scenario.step((-scenario.encoder) % 4, spacing=60)
+    scenario.reset()
+    scenario.write(hm.IRQ_ENABLE, hm.INIT_DONE)
+    scenario.read(hm.STATUS, mask=hm.INIT_DONE | hm.INIT_BUSY)
+    scenario.irq_time(IRQ_FROM_RELEASE, hm.IRQ_AFTER_RESET, INIT_WATCH)
+    scenario.model.init_done()
+    scenario.read(hm.STATUS)
+
+    # rst_n clears INIT_DONE, IRQ_ENABLE[14] and ENC_REVERSE
+    scenario.write(hm.CONTROL, hm.ENC_REVERSE)
+    scenario.write(hm.IRQ_ENABLE, hm.IRQ_BITS)
+    scenario.read(hm.IRQ_ENABLE)
+    scenario.reset()
+    scenario.read(hm.STATUS, mask=hm.INIT_DONE | hm.INIT_BUSY)
+    scenario.read(hm.IRQ_ENABLE)
+    scenario.read(hm.CONTROL)
+    scenario.wait_init()
+    scenario.read(hm.STATUS)
+    scenario.irq()
+    scenario.step(3, spacing=60)
+    scenario.read(hm.SLOT)
+
+    # cleared by writing 1
+    scenario.write(hm.STATUS, hm.INIT_DONE)
+    scenario.read(hm.STATUS)
+
+
 # -----------------------------------------------------------------------------
 # run: resets
 # -----------------------------------------------------------------------------
@@ -1248,10 +1352,105 @@
     scenario.read(hm.OBJECT_COUNT)
     scenario.read(hm.REJECT_COUNT)
     scenario.read(hm.STATUS, mask=hm.WRITE_PENDING | hm.WRITE_REFUSED)
+
+    mirrored_belt(scenario, rng)
+    init_after_pipe_reset(scenario)
+    init_after_bist(scenario)
     scenario.end()
     return scenario, "%d test rounds; single writes %s" % (len(plan), " ".join(outcomes))
 
 
+def labelled_probe(scenario, rng):
+    """Samples of a probe line whose pixel 0 takes label 1 with the table as it is."""
+    entries = pixel_entries(scenario.model.correction, 0)
+    for _ in range(4000):
+        samples = [0] * hm.BANDS
+        for band in range(PROBE_BANDS):
+            samples[band] = rng.randint(150, 3000)
+        for _ in range(24):
+            total = sum(hm.correct_pixel(samples, entries)[:PROBE_BANDS])
+            if abs(total - WINDOW_TARGET) <= 8:
+                break
+            band = rng.randrange(PROBE_BANDS)
+            gain = max(1, (entries[band] >> 12) & 0xFFFF)
+            samples[band] = max(0, min(4095, samples[band] + ((WINDOW_TARGET - total) * 16384) // gain))
+        if probe_label(scenario.model, samples, entries) == 1:
+            return samples
+    raise SystemExit("%s: no probe samples for label 1" % scenario.name)
+
+
+def mirrored_belt(scenario, rng):
+    """A probe object fires valve 0 on a belt that backs up on the way, with
+    the encoder counting through ENC_REVERSE and without it."""
+    model = scenario.model
+    scenario.step((-scenario.encoder) % 4, spacing=60)
+    scenario.write(hm.ENC_PITCH, 2)
+    count_to_zero(scenario, FORWARD)
+    for reverse in (hm.ENC_REVERSE, 0):
+        ahead, back = (REVERSE, FORWARD) if reverse else (FORWARD, REVERSE)
+        scenario.write(hm.CONTROL, hm.RX_ENABLE | hm.VALVE_ENABLE | reverse)
+        first = model.slot
+        scenario.line(labelled_probe(scenario, rng), steps=2, kind=ahead)
+        scenario.line([0], steps=2, kind=ahead)
+        scenario.drain(200)
+        scenario.step(3, kind=back, spacing=60)
+        scenario.read(hm.SLOT)
+        scenario.step(13, kind=ahead, spacing=60)
+        scenario.read(hm.SLOT)
+        scenario.read(hm.REJECT_COUNT)
+        if model.slot - first != 7 or model.valve_q or not any(word == 1 for word in scenario.words[-13:]):
+            raise SystemExit("%s: the mirrored belt case does not fire valve 0 on its way" % scenario.name)
+        count_to_zero(scenario, ahead)
+    scenario.write(hm.ENC_PITCH, 1)
+    scenario.write(hm.STATUS, hm.STICKY)
+
+
+def init_after_pipe_reset(scenario):
+    """INIT_DONE after PIPE_RESET: spi_irq with and without IRQ_ENABLE[14],
+    and a write of 1 in the cycle of the event and in the cycle after it."""
+    control = scenario.model.control & ~hm.PIPE_RESET
+    scenario.write(hm.IRQ_ENABLE, hm.INIT_DONE)
+    scenario.irq()
+    scenario.write(hm.CONTROL, control | hm.PIPE_RESET)
+    scenario.read(hm.STATUS, mask=hm.INIT_DONE | hm.INIT_BUSY)
+    scenario.irq_time(IRQ_FROM_WRITE, hm.IRQ_AFTER_PIPE_RESET, INIT_WATCH, hm.CONTROL, control)
+    scenario.model.init_done()
+    scenario.read(hm.STATUS, mask=hm.INIT_DONE | hm.INIT_BUSY)
+    scenario.write(hm.STATUS, hm.INIT_DONE)
+    scenario.read(hm.STATUS)
+    scenario.irq()
+
+    # every other interrupt enabled
+    scenario.write(hm.IRQ_ENABLE, hm.IRQ_BITS & ~hm.INIT_DONE)
+    scenario.write(hm.CONTROL, control | hm.PIPE_RESET)
+    scenario.irq_time(IRQ_FROM_WRITE, 0, INIT_WATCH, hm.CONTROL, control)
+    scenario.model.init_done()
+    scenario.read(hm.STATUS)
+    scenario.write(hm.IRQ_ENABLE, 0)
+
+    for offset in (0, 1):
+        scenario.write(hm.STATUS, hm.INIT_DONE)
+        scenario.write(hm.CONTROL, control | hm.PIPE_RESET)
+        scenario.clear_race(offset)
+        scenario.read(hm.STATUS)
+    scenario.write(hm.STATUS, hm.INIT_DONE)
+
+
+def init_after_bist(scenario):
+    """INIT_DONE after BIST, whose spi_irq rise follows that of BIST_DONE by the clear."""
+    scenario.write(hm.CONTROL, hm.VALVE_ENABLE)
+    scenario.write(hm.IRQ_ENABLE, hm.BIST_DONE | hm.INIT_DONE)
+    scenario.write(hm.BIST, 1)
+    scenario.model.bist_done(0)
+    scenario.irq_time(IRQ_FROM_RISE, hm.IRQ_AFTER_BIST_DONE, 14000, hm.STATUS, hm.BIST_DONE)
+    scenario.model.init_done()
+    scenario.read(hm.STATUS)
+    scenario.read(hm.BIST)
+    scenario.write(hm.STATUS, hm.INIT_DONE)
+    scenario.irq()
+    scenario.read(hm.STATUS)
+
+
 # -----------------------------------------------------------------------------
 # run: valve_phase
 # -----------------------------------------------------------------------------
diff -ruN a/model/hre_model.py b/model/hre_model.py
--- a/model/hre_model.py
+++ b/model/hre_model.py
@@ -13,7 +13,7 @@
 OBJECT_IDS = 256
 MAX_RUNS = 32
 
-ID_VALUE = 0x48524533
+ID_VALUE = 0x48524534
 VALVE_MASK_RESET = 0xFFFF
 
 # register addresses
@@ -41,6 +41,8 @@
 VALVE_ENABLE = 1 << 1
 RX_RESET = 1 << 4
 PIPE_RESET = 1 << 5
+ENC_REVERSE = 1 << 6
+CONTROL_BITS = 0x7F
 
 # STATUS bits
 WRITE_PENDING = 1 << 0
@@ -57,8 +59,21 @@
 BIST_REFUSED = 1 << 11
 INIT_BUSY = 1 << 12
 BIST_BUSY = 1 << 13
-STICKY = 0x0FFE
-IRQ_BITS = 0x0FFE
+INIT_DONE = 1 << 14
+STICKY = 0x4FFE
+IRQ_BITS = 0x4FFE
+
+# timeline clear, in core cycles
+INIT_CYCLES = 1024
+RESET_EDGES = 2
+IRQ_DELAY = 2
+
+# Rise of spi_irq for INIT_DONE: after rst_n, counted from the release; after
+# PIPE_RESET, from the cycle in which the write that clears it is taken; after
+# BIST, from the rise for BIST_DONE.
+IRQ_AFTER_RESET = RESET_EDGES + INIT_CYCLES + IRQ_DELAY
+IRQ_AFTER_PIPE_RESET = 1 + INIT_CYCLES + IRQ_DELAY
+IRQ_AFTER_BIST_DONE = INIT_CYCLES
 
 # tables
 TABLE_CORRECTION = 0
@@ -483,6 +498,8 @@
         self.hold_zero = True
 
     def init_done(self):
+        if self.init_busy:
+            self.status |= INIT_DONE
         self.init_busy = False
 
     # registers ---------------------------------------------------------------
@@ -491,7 +508,8 @@
         value = self.status
         if self.pending is not None:
             value |= WRITE_PENDING
-        if self.init_busy:
+        # the clear is held at its start while PIPE_RESET is 1 or BIST runs
+        if self.init_busy or self.bist_busy or self.control & PIPE_RESET:
             value |= INIT_BUSY
         if self.bist_busy:
             value |= BIST_BUSY
@@ -548,7 +566,10 @@
             return
         if address == CONTROL:
             old = self.control
-            self.control = data & 0x3F
+            self.control = data & CONTROL_BITS
+            # swapping a and b moves the decoder's position by two where they differ
+            if (old ^ self.control) & ENC_REVERSE and self.enc_state[0] != self.enc_state[1]:
+                self.status |= ENC_ERROR
             if (self.control & RX_RESET) and not (old & RX_RESET) and self.open_line is not None:
                 # the line stops, and ends as a short line when the next one starts
                 if self.open_line[0] == "line":
@@ -564,7 +585,7 @@
         elif address == STATUS:
             self.status &= ~(data & STICKY)
         elif address == IRQ_ENABLE:
-            self.irq_enable = data & 0x0FFE
+            self.irq_enable = data & IRQ_BITS
         elif address == THRESHOLD:
             self.threshold = data
         elif address == REJECT:
@@ -781,10 +802,15 @@
 
     # encoder -----------------------------------------------------------------
 
+    def decoded(self, pins):
+        """The decoder's (a, b), with the pins swapped while ENC_REVERSE is 1."""
+        return (pins[1], pins[0]) if self.control & ENC_REVERSE else pins
+
     def encoder_input(self, new_state):
         """The encoder pins take new_state; returns True on a slot tick."""
-        old = self.enc_state
+        old = self.decoded(self.enc_state)
         self.enc_state = new_state
+        new_state = self.decoded(new_state)
         if old == new_state:
             return False
         index_old = QUADRATURE.index(old)
diff -ruN a/model/scenario.py b/model/scenario.py
--- a/model/scenario.py
+++ b/model/scenario.py
@@ -33,6 +33,7 @@
 OP_TIMED_READ = 0x18
 OP_TIMED_GO = 0x19
 OP_FILL_SEARCH = 0x1A
+OP_IRQ_TIME = 0x1B
 OP_END = 0xFF
 
 # operation flags
@@ -64,6 +65,11 @@
 FRAME_GAP_READ = 500
 HEADER = "// generated by model/gen_cases.py, do not edit\n"
 
+# where an interrupt watch starts
+IRQ_FROM_WRITE = 0x0000
+IRQ_FROM_RISE = 0x4000
+IRQ_FROM_RELEASE = 0x8000
+
 # fill search probes: STATUS reads after the first post and after the second
 FILL_CHECK_AT = 150
 FILL_READ_AFTER = 110
@@ -376,6 +382,45 @@
         self.op(OP_FILL_SEARCH, a=FILL_CHECK_AT, b=low, c=high, d=(expected << 16) | FILL_READ_AFTER, quiet=True)
         return expected
 
+    # timeline clear and interrupt ---------------------------------------------
+
+    def irq_time(self, start, cycles, watch, address=0, data=0):
+        """spi_irq rises exactly cycles after the start of the watch, or stays 0.
+
+        The watch starts at the last release of rst_n, at the cycle in which a
+        write is taken, or at the next rise of spi_irq, after which the write
+        is made. Cycles of 0 expect no rise within watch cycles.
+        """
+        if start == IRQ_FROM_WRITE:
+            self.frames += 1
+            self.model.write(address, data)
+        if start == IRQ_FROM_RISE:
+            self.frames += 1
+        self.op(OP_IRQ_TIME, a=start | address, b=data, c=cycles, d=watch, quiet=True)
+        if start == IRQ_FROM_RISE:
+            self.model.write(address, data)
+
+    def clear_race(self, offset):
+        """PIPE_RESET clears and a write of 1 to INIT_DONE is taken offset
+        cycles after the INIT_DONE event, both placed on exact cycles."""
+        model = self.model
+        control = model.control
+        if not control & hm.PIPE_RESET or model.pending is not None or model.open_line is not None:
+            raise SystemExit("%s: a clear race needs PIPE_RESET set and an idle chip" % self.name)
+        event = 1 + hm.INIT_CYCLES
+        clear = event + offset
+        model.write(hm.CONTROL, control & ~hm.PIPE_RESET)
+        if offset < 0:
+            model.write(hm.STATUS, hm.INIT_DONE)
+        model.init_done()
+        if offset > 0:
+            model.write(hm.STATUS, hm.INIT_DONE)
+        self.frames += 2
+        self.ops.append((OP_TIMED_WRITE, FLAG_QUIET, hm.CONTROL, control & ~hm.PIPE_RESET, 0, 0, 0))
+        self.ops.append((OP_TIMED_WRITE, FLAG_QUIET, hm.STATUS, hm.INIT_DONE, 0, clear & ALL, 0))
+        self.op(OP_TIMED_GO)
+        self.ops[-1] = self.ops[-1][:6] + (self.expect_now(),)
+
     # other -------------------------------------------------------------------
 
     def wait(self, cycles, quiet=True):
diff -ruN a/tb/hre_tb.sv b/tb/hre_tb.sv
--- a/tb/hre_tb.sv
+++ b/tb/hre_tb.sv
@@ -49,6 +49,7 @@
   localparam logic [7:0] OP_TIMED_READ = 8'h18;
   localparam logic [7:0] OP_TIMED_GO = 8'h19;
   localparam logic [7:0] OP_FILL_SEARCH = 8'h1A;
+  localparam logic [7:0] OP_IRQ_TIME = 8'h1B;
   localparam logic [7:0] OP_END = 8'hFF;
 
   // SPI edges from the fall of spi_cs_n, in ns
@@ -105,6 +106,7 @@
   real         cam_phase_ns = 3.3;
   logic        clocks_on = 1'b0;
   int          errors = 0;
+  int          max_errors = MAX_ERRORS;
   longint      cycle = 0;
   int          step_index = 0;
   int          reads_checked = 0;
@@ -113,6 +115,7 @@
   int          test_rounds = 0;
   int          mask_checks = 0;
   int          timed_writes = 0;
+  int          irq_watches = 0;
 
   logic [159:0] script [SCRIPT_DEPTH];
   logic [11:0]  samples [SAMPLE_DEPTH];
@@ -122,14 +125,14 @@
   task automatic fail(input string message);
     errors++;
     $display("ERROR at %0.1f ns: %s", $realtime, message);
-    if (errors >= MAX_ERRORS) finish_run();
+    if (errors >= max_errors) finish_run();
   endtask
 
   task automatic finish_run();
     $display("checked: %0d register reads, %0d encoder steps, %0d valve cycles, %0d valve phase changes, %0d test rounds",
              reads_checked, step_index, valve_checks, phase_changes, test_rounds);
     $display("checked: %0d cycles under a valve mask, %0d timed mask writes", mask_checks, timed_writes);
-    $display("checked: %0d timed windows", timed_windows);
+    $display("checked: %0d timed windows, %0d interrupt watches", timed_windows, irq_watches);
     $display("FIGURE cycles %0d", cycle);
     if (errors == 0) begin
       $display("BENCH PASS");
@@ -260,6 +263,24 @@
   end
 
   // ---------------------------------------------------------------------------
+  // interrupt rises
+  // ---------------------------------------------------------------------------
+
+  // Rises of spi_irq since the start of the current watch, sampled at the
+  // falling clk edge, so a rise at an edge counts in that edge's cycle.
+  int          irq_rises = 0;
+  longint      irq_rise_cycle = -1;
+  logic        irq_last = 1'b0;
+
+  always @(negedge clk) begin
+    if (spi_irq === 1'b1 && irq_last !== 1'b1) begin
+      irq_rises++;
+      irq_rise_cycle = cycle;
+    end
+    irq_last = spi_irq;
+  end
+
+  // ---------------------------------------------------------------------------
   // camera
   // ---------------------------------------------------------------------------
 
@@ -446,6 +467,7 @@
     #(low_ns);
     rst_n = 1'b1;
     release_cycle = cycle;
+    irq_rises = 0;
   endtask
 
   task automatic do_reset_frame(input int edges, input logic [63:0] bits);
@@ -726,6 +748,26 @@
     join
     wait (lines_done == lines_queued);
 
+    // writes taken on their planned cycles, one against the other
+    begin
+      int writes;
+      int first_at;
+      writes = 0;
+      first_at = 0;
+      for (int k = 0; k < frames; k++) begin
+        if (timed_frame_kind[k] != 0) continue;
+        if (writes >= write_edge_cycle.size()) break;
+        if (write_edge_phase[writes] < 0.1 * period_ns || write_edge_phase[writes] > 0.9 * period_ns)
+          fail($sformatf("op %0d: timed write %0d: 40th spi_sclk edge %0.2f ns after a clk edge", index, k,
+                         write_edge_phase[writes]));
+        if (writes == 0) first_at = timed_frame_at[k];
+        else if (write_edge_cycle[writes] - write_edge_cycle[0] != timed_frame_at[k] - first_at)
+          fail($sformatf("op %0d: timed write %0d taken %0d cycles after the first, planned %0d", index, k,
+                         write_edge_cycle[writes] - write_edge_cycle[0], timed_frame_at[k] - first_at));
+        writes++;
+      end
+    end
+
     for (int k = 0; k < lines; k++) begin
       start = reference + timed_line_at[k] * period_ns;
       if (sample0_time[first_id + k] - start > 0.001 || start - sample0_time[first_id + k] > 0.001)
@@ -904,6 +946,79 @@
     end
   endtask
 
+  // ---------------------------------------------------------------------------
+  // interrupt timing
+  // ---------------------------------------------------------------------------
+
+  localparam int IRQ_SETTLE = 8;
+
+  // spi_irq must rise exactly expected cycles after the start of the watch,
+  // and only once, or stay 0 for watch cycles where expected is 0. The start
+  // is the last release of rst_n, the cycle in which a write is taken, or the
+  // next rise of spi_irq, after which the write is made. A timed write has its
+  // 40th rising spi_sclk edge 3 ns after a clk edge, so it is taken in the
+  // cycle that begins with the third clk edge after it.
+  task automatic irq_watch(input int index, input logic [15:0] start, input logic [31:0] data, input int expected,
+                           input int watch);
+    longint  reference;
+    realtime origin;
+    realtime begin_time;
+    int      lead;
+    int      waited;
+    irq_watches++;
+    armed = 1'b0;
+    if (start[15]) begin
+      reference = release_cycle;
+    end else if (start[14]) begin
+      irq_rises = 0;
+      waited = 0;
+      while (irq_rises == 0 && waited < watch) begin
+        @(posedge clk);
+        waited++;
+      end
+      if (irq_rises == 0) begin
+        fail($sformatf("op %0d: no rise of spi_irq within %0d cycles", index, watch));
+        return;
+      end
+      reference = irq_rise_cycle;
+      irq_rises = 0;
+      spi_write(start[6:0], data);
+    end else begin
+      @(posedge clk);
+      #3.0;
+      origin = $realtime;
+      lead = int'($ceil((EDGE_40_NS + 100.0) / period_ns));
+      begin_time = origin + lead * period_ns - EDGE_40_NS;
+      while (begin_time - cs_rise_time < 100.0) begin_time = begin_time + period_ns;
+      #(begin_time - $realtime);
+      spi_write(start[6:0], data);
+      if (last_edge_phase < 1.0 || last_edge_phase > period_ns - 1.0) begin
+        fail($sformatf("op %0d: 40th spi_sclk edge %0.2f ns after a clk edge", index, last_edge_phase));
+        return;
+      end
+      reference = last_edge_cycle + WRITE_TAKE_EDGES - 1;
+      if (cycle - reference >= expected && expected != 0) begin
+        fail($sformatf("op %0d: interrupt watch starts too late", index));
+        return;
+      end
+      irq_rises = 0;
+    end
+
+    while (cycle < reference + (expected != 0 ? expected : watch) + IRQ_SETTLE) @(posedge clk);
+    @(negedge clk);
+    if (expected == 0) begin
+      if (irq_rises != 0 || spi_irq !== 1'b0)
+        fail($sformatf("op %0d: spi_irq rose %0d cycles after the start, expected no rise within %0d", index,
+                       irq_rise_cycle - reference, watch));
+    end else if (irq_rises != 1 || irq_rise_cycle - reference != expected || spi_irq !== 1'b1) begin
+      if (irq_rises == 0)
+        fail($sformatf("op %0d: spi_irq did not rise, expected %0d cycles after the start", index, expected));
+      else
+        fail($sformatf("op %0d: spi_irq rose %0d times, last %0d cycles after the start, expected once at %0d",
+                       index, irq_rises, irq_rise_cycle - reference, expected));
+    end
+  endtask
+
   task automatic print_throughput();
     longint first;
     longint last;
@@ -1016,6 +1131,7 @@
       end
       OP_TIMED_GO: timed_window(index);
       OP_FILL_SEARCH: fill_time_search(index, int'(b), int'(c), int'(a), int'(d[15:0]), int'(d[31:16]));
+      OP_IRQ_TIME: irq_watch(index, a, b, int'(c), int'(d));
       OP_CAPTURE: begin
         if (a > ROUND_DEPTH) fail($sformatf("op %0d: %0d rounds, more than the plan holds", index, a));
         else do_capture(a, b[7:0], d);
@@ -1061,7 +1177,9 @@
   initial begin
     if (!$value$plusargs("test=%s", test)) test = "workload";
     if ($value$plusargs("period_ns=%s", period_text)) period_ns = period_text.atoreal();
-    folder = {"tests/cases/", test, "/"};
+    // a longer error list, to see every check that fails on another release
+    if ($value$plusargs("max_errors=%d", max_errors)) $display("error limit %0d", max_errors);
+    folder = {"build/r21/tests/cases/", test, "/"};
     for (int i = 0; i < SCRIPT_DEPTH; i++) script[i] = '0;
     $readmemh({folder, "script.mem"}, script);
     $readmemh({folder, "samples.mem"}, samples);
