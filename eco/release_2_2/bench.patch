diff -ruN a/model/gen_cases.py b/model/gen_cases.py
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -17,7 +17,7 @@
 from scenario import (Scenario, FORWARD, REVERSE, INVALID, MARK_LOAD_END, MARK_STREAM_START,
                       MARK_STREAM_END, OP_MODE, OP_SHIFT, OP_PHASE, OP_RESET_FRAME, OP_WAIT,
                       OP_FILL_SEARCH, OP_IRQ_TIME, ALL, ON_LOAD_EDGE, BEFORE_LOAD_EDGE, IRQ_FROM_WRITE,
-                      IRQ_FROM_RISE, IRQ_FROM_RELEASE, fill_search_probes)
+                      IRQ_FROM_RISE, IRQ_FROM_RELEASE, fill_search_probes, OP_TEST_PULSE, OP_TEST_ENTRY)
 
 ROOT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")
 PACKAGE = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "rtl", "hre_pkg.sv")
@@ -36,7 +36,7 @@
 WRITE_FRAME_CYCLES = 410
 READ_FRAME_CYCLES = 490
 LINE_CYCLES = 8194
-CYCLE_LIMIT = 200000
+CYCLE_LIMIT = 420000
 
 # idle fill search range, and the fill time of release 1.1 it must also fit
 FILL_SEARCH_LOW = 1024
@@ -154,6 +154,10 @@
         if op[0] == OP_IRQ_TIME:
             watch = op[4] if op[4] else op[5]
             cycles += WRITE_FRAME_CYCLES + watch + 20 + (op[5] if op[2] & IRQ_FROM_RISE else 0)
+        if op[0] == OP_TEST_PULSE:
+            cycles += op[2] * 4 + op[5] // 10 + 2
+        if op[0] == OP_TEST_ENTRY:
+            cycles += (op[2] >> 8) * 4 + op[5] // 10 + 50
     return cycles
 
 
@@ -1068,8 +1072,9 @@
     scenario.read(hm.OBJECT_COUNT)
     scenario.read(hm.REJECT_COUNT)
     scenario.read(hm.LINE_COUNT)
+    note = stopped_lines(scenario)
     scenario.end()
-    return scenario, ""
+    return scenario, note
 
 
 # -----------------------------------------------------------------------------
@@ -1319,7 +1324,8 @@
 # -----------------------------------------------------------------------------
 
 def capture():
-    scenario = Scenario("capture", cam_phase_ps=2700)
+    scenario = Scenario("capture", cam_phase_ps=2700, test_power_up=True)
+    test_reset(scenario)
     scenario.mode(1, 0)
 
     # The scan enable pulse falls between turnaround pulses 10 and 11 and
@@ -1355,6 +1361,8 @@
 
     mirrored_belt(scenario, rng)
     init_after_pipe_reset(scenario)
+    posts_in_pipe_reset(scenario)
+    clear_restart(scenario)
     init_after_bist(scenario)
     scenario.end()
     return scenario, "%d test rounds; single writes %s" % (len(plan), " ".join(outcomes))
@@ -1436,6 +1444,50 @@
     scenario.write(hm.STATUS, hm.INIT_DONE)
 
 
+# words of recipe 3, which no probe line uses
+HELD_POSTS = [(hm.TABLE_WEIGHTS, 0xC3, 0x0123_4567_89AB_CDEF),
+              (hm.TABLE_COEFFICIENTS, 0xC5, 0x0FED_CBA9_8765_4321)]
+
+
+def posts_in_pipe_reset(scenario):
+    """Weight and coefficient posts wait while PIPE_RESET holds their units,
+    with the camera idle, and commit after the write that clears it."""
+    control = scenario.model.control & ~hm.PIPE_RESET
+    for table, address, word in HELD_POSTS:
+        scenario.write(hm.CONTROL, control | hm.PIPE_RESET)
+        scenario.wait(200)
+        scenario.table_address(table, address)
+        scenario.write(hm.TABLE_DATA_LO, word & ALL)
+        scenario.write(hm.TABLE_DATA_HI, word >> 32)
+        scenario.read(hm.STATUS, mask=hm.WRITE_PENDING | hm.WRITE_REFUSED)
+        scenario.read(hm.TABLE_ADDR)
+        scenario.wait(1500)
+        scenario.read(hm.STATUS, mask=hm.WRITE_PENDING | hm.WRITE_REFUSED)
+        scenario.write(hm.CONTROL, control)
+        scenario.read(hm.STATUS, mask=hm.WRITE_PENDING | hm.WRITE_REFUSED)
+        scenario.read(hm.TABLE_ADDR)
+        scenario.wait_init()
+    scenario.write(hm.STATUS, hm.INIT_DONE)
+
+
+def clear_restart(scenario):
+    """PIPE_RESET set again in the last busy cycle of the clear that its
+    fall started: INIT_BUSY stays 1, and INIT_DONE and spi_irq come once,
+    at the end of the clear after the next fall."""
+    control = scenario.model.control & ~hm.PIPE_RESET
+    scenario.write(hm.IRQ_ENABLE, hm.INIT_DONE)
+    scenario.write(hm.CONTROL, control | hm.PIPE_RESET)
+    scenario.timed_registers(writes=[(0, hm.CONTROL, control),
+                                     (hm.INIT_CYCLES, hm.CONTROL, control | hm.PIPE_RESET)])
+    scenario.read(hm.STATUS, mask=hm.INIT_DONE | hm.INIT_BUSY)
+    scenario.irq()
+    scenario.irq_time(IRQ_FROM_WRITE, hm.IRQ_AFTER_PIPE_RESET, INIT_WATCH, hm.CONTROL, control)
+    scenario.model.init_done()
+    scenario.read(hm.STATUS, mask=hm.INIT_DONE | hm.INIT_BUSY)
+    scenario.write(hm.STATUS, hm.INIT_DONE)
+    scenario.write(hm.IRQ_ENABLE, 0)
+
+
 def init_after_bist(scenario):
     """INIT_DONE after BIST, whose spi_irq rise follows that of BIST_DONE by the clear."""
     scenario.write(hm.CONTROL, hm.VALVE_ENABLE)
@@ -2013,8 +2065,259 @@
     scenario.drain(300)
     scenario.read(hm.OBJECT_COUNT)
     scenario.read(hm.LINE_COUNT)
+    note = "objects closed %d" % scenario.model.object_count
+    bist_start(scenario)
     scenario.end()
-    return scenario, "objects closed %d" % scenario.model.object_count
+    return scenario, note
+
+
+# -----------------------------------------------------------------------------
+# label recipe
+# -----------------------------------------------------------------------------
+
+# Vector 0 is band 0, and class c scores 256 (c + 1) x0 - 4 (c + 1)^2 4096,
+# the largest where c + 1 = x0 / 128. Band 0 = 128 L gives label L, and band
+# 0 = 0 gives background at a threshold of 0.
+LABEL_LEVEL = 128
+LABEL_REJECT = 0x0001_001F
+
+
+def label_recipe(scenario):
+    """The label recipe on tables that BIST cleared, with unity correction."""
+    weights = [0] * 64
+    weights[0] = 0x1000
+    sparse_table(scenario, hm.TABLE_WEIGHTS, 0, weights)
+    words = [0] * hm.TERMS
+    words[36] = coefficient_word([256 * (c + 1) for c in range(hm.CLASSES)])
+    words[44] = coefficient_word([-4 * (c + 1) ** 2 for c in range(hm.CLASSES)], constant=True)
+    sparse_table(scenario, hm.TABLE_COEFFICIENTS, 0, words)
+    scenario.fill(IDENTITY_WORD)
+    scenario.write(hm.THRESHOLD, 0)
+
+
+def label_samples(segments):
+    row = label_row(segments)
+    samples = []
+    for pixel in range(hm.PIXELS):
+        samples.append(LABEL_LEVEL * row[pixel])
+        samples.extend([0] * (hm.BANDS - 1))
+    return samples, row
+
+
+def label_line(scenario, segments, steps=0):
+    samples, row = label_samples(segments)
+    labels = scenario.line(samples, steps=steps, spacing=200)
+    check_labels(scenario, labels, row, "label recipe")
+
+
+def bist_taken(scenario):
+    """A start that must be taken, the run and the clear after it."""
+    scenario.read(hm.STATUS, mask=hm.BIST_BUSY | hm.BIST_REFUSED)
+    scenario.poll(hm.STATUS, 0, hm.BIST_BUSY, frames=200)
+    scenario.model.bist_done(0)
+    scenario.read(hm.BIST)
+    scenario.wait_init()
+    scenario.write(hm.STATUS, hm.BIST_DONE | hm.INIT_DONE)
+
+
+# -----------------------------------------------------------------------------
+# stopped lines, cases of the resets run
+# -----------------------------------------------------------------------------
+
+# two objects, one of each label, that a one-sample line must close
+STOP_ROW = [(8, 39, 1), (70, 99, 2)]
+# RX_RESET about 3,300 cycles after the middle of the line, past pixel 110
+STOP_WAIT = 2900
+STOP_PIXEL = 111
+
+# lines stopped in the cycle of their sample 0 and 40 cycles after it
+STOP_TAKES = [0, 40]
+STOP_ROWS = [(8, 20, 1), (40, 50, 2), (90, 100, 1)]
+
+WEIGHT_ROW = [(4, 12, 1), (36, 44, 2), (68, 76, 1), (100, 108, 2)]
+
+
+def stopped_lines(scenario):
+    rng = random.Random(1303)
+    model = scenario.model
+    start(scenario, valve_distance=4, reject=LABEL_REJECT, threshold=0)
+    bist_clear(scenario)
+    label_recipe(scenario)
+    enable(scenario)
+    control = model.control
+    notes = []
+
+    # Line B stops past pixel 110 and ends when the one-sample line C starts.
+    # C's end then closes B's objects, and D opens two new ones.
+    before = model.object_count
+    label_line(scenario, STOP_ROW)
+    label_line(scenario, STOP_ROW)
+    scenario.wait(STOP_WAIT)
+    scenario.stop_line(control | hm.RX_RESET, STOP_PIXEL)
+    scenario.camera_wait(100)
+    scenario.write(hm.CONTROL, control)
+    scenario.wait(100)
+    scenario.line([rng.randint(0, 4095)])
+    label_line(scenario, STOP_ROW)
+    label_line(scenario, [])
+    scenario.drain()
+    scenario.read(hm.OBJECT_COUNT)
+    scenario.read(hm.LINE_COUNT)
+    scenario.read(hm.STATUS, mask=hm.LINE_ERROR)
+    scenario.write(hm.STATUS, hm.LINE_ERROR)
+    notes.append("one-sample line %d closes" % (model.object_count - before))
+
+    # Lines stopped before their first pixel still end, each closing the
+    # objects of the line before it.
+    before = model.object_count
+    for take in STOP_TAKES:
+        label_line(scenario, STOP_ROWS)
+        scenario.timed_registers(lines=[(0, [0] * hm.SAMPLES, 0)],
+                                 writes=[(take, hm.CONTROL, control | hm.RX_RESET)])
+        scenario.write(hm.CONTROL, control)
+        scenario.wait(100)
+    label_line(scenario, STOP_ROWS)
+    label_line(scenario, [])
+    scenario.drain()
+    scenario.read(hm.OBJECT_COUNT)
+    scenario.read(hm.LINE_COUNT)
+    notes.append("early stops %d closes" % (model.object_count - before))
+
+    # A weight post made in a line that RX_RESET stops commits once the
+    # line's samples have passed, so the next line takes weight 0 on band 0
+    # and labels nothing.
+    before = model.object_count
+    label_line(scenario, WEIGHT_ROW)
+    scenario.table_address(hm.TABLE_WEIGHTS, 0)
+    scenario.write(hm.TABLE_DATA_LO, 0)
+    scenario.line([0] * hm.SAMPLES)
+    scenario.write(hm.TABLE_DATA_HI, 0)
+    scenario.stop_line(control | hm.RX_RESET, 0)
+    scenario.wait(2600)
+    scenario.write(hm.CONTROL, control)
+    scenario.wait(3100)
+    scenario.read(hm.STATUS, mask=hm.WRITE_PENDING | hm.WRITE_REFUSED)
+    scenario.read(hm.TABLE_ADDR)
+    samples, _ = label_samples(WEIGHT_ROW)
+    check_labels(scenario, scenario.line(samples), [0] * hm.PIXELS, "weight 0")
+    label_line(scenario, [])
+    scenario.drain()
+    scenario.read(hm.OBJECT_COUNT)
+    scenario.read(hm.REJECT_COUNT)
+    scenario.read(hm.STATUS, mask=hm.STICKY & ~hm.INIT_DONE)
+    notes.append("weight post %d closes" % (model.object_count - before))
+    return "; ".join(notes)
+
+
+# -----------------------------------------------------------------------------
+# BIST start conditions, cases of the scenes run
+# -----------------------------------------------------------------------------
+
+IDLE_WAIT = 20000
+# BIST start 3,000 cycles after the first sample of a discarded line
+DISCARD_START = 3000
+# RX_RESET about 4,500 cycles into a line, and RX_RESET cleared 2,000 later
+HELD_WAIT = 1600
+
+
+def bist_start(scenario):
+    model = scenario.model
+    start(scenario, valve_distance=4, reject=LABEL_REJECT, threshold=0)
+    bist_clear(scenario)
+    running = hm.RX_ENABLE | hm.VALVE_ENABLE
+    samples, _ = label_samples([(0, 127, 1)])
+
+    # PIPE_RESET taken in the cycle before one that ends with a load edge,
+    # with all 16 valves firing: the valves are 0 from that load edge. Taken
+    # in a cycle that ends with a load edge, that edge still loads the word.
+    # The zero tables label every pixel 1 at a threshold of 0 and none at 1.
+    scenario.write(hm.CONTROL, running)
+    for position in (BEFORE_LOAD_EDGE, ON_LOAD_EDGE):
+        scenario.write(hm.THRESHOLD, 0)
+        check_labels(scenario, scenario.line(samples, steps=1, spacing=200), [1] * hm.PIXELS, "zero tables")
+        scenario.drain()
+        scenario.write(hm.THRESHOLD, 1)
+        scenario.line(samples, steps=1, spacing=200)
+        scenario.drain()
+        scenario.step(2, spacing=60)
+        if model.slot_word() != 0xFFFF:
+            raise SystemExit("bist_start: slot word %04x, not all valves" % model.slot_word())
+        scenario.edge_write(hm.CONTROL, running | hm.PIPE_RESET, position, after=0)
+        scenario.write(hm.CONTROL, running)
+        scenario.wait_init()
+        scenario.read(hm.REJECT_COUNT)
+
+    # PIPE_RESET taken two cycles before a line's sample 0: the line is discarded
+    scenario.timed_registers(lines=[(0, samples, 0)], writes=[(-2, hm.CONTROL, running | hm.PIPE_RESET)])
+    scenario.read(hm.LINE_COUNT)
+    scenario.read(hm.STATUS, mask=hm.INIT_BUSY | hm.LINE_ERROR)
+    scenario.write(hm.CONTROL, running)
+    scenario.wait_init()
+    scenario.drain(100)
+
+    # a start while the receiver discards a line
+    label_recipe(scenario)
+    scenario.write(hm.CONTROL, hm.VALVE_ENABLE)
+    scenario.wait(IDLE_WAIT)
+    scenario.timed_registers(lines=[(0, samples, 0)], writes=[(DISCARD_START, hm.BIST, 1)])
+    bist_taken(scenario)
+    scenario.read(hm.LINE_COUNT)
+
+    # a start after a line that RX_RESET stopped, with no line after it
+    label_recipe(scenario)
+    scenario.write(hm.CONTROL, running)
+    before = model.object_count
+    label_line(scenario, [(0, 127, 1)])
+    scenario.stop_line(hm.VALVE_ENABLE | hm.RX_RESET, 70)
+    scenario.wait(HELD_WAIT)
+    scenario.write(hm.CONTROL, hm.VALVE_ENABLE)
+    scenario.wait(IDLE_WAIT)
+    scenario.write(hm.BIST, 1)
+    bist_taken(scenario)
+    scenario.read(hm.OBJECT_COUNT)
+    scenario.read(hm.LINE_COUNT)
+    if model.object_count != before:
+        raise SystemExit("bist_start: the stopped line closes objects")
+
+
+# -----------------------------------------------------------------------------
+# resets in test mode, cases that open the capture run
+# -----------------------------------------------------------------------------
+
+# Object lines whose rejects fire in consecutive slots after a background
+# line: one word after an empty slot, and a second word after the first.
+ENTRY_CASES = [([[(8, 39, 1)]], 2000), ([[(8, 39, 1)], [(72, 103, 2)]], 6000)]
+ENTRY_DISTANCE = 4
+POWER_UP_CYCLES = 4
+
+
+def test_reset(scenario):
+    model = scenario.model
+
+    # two rounds out of power-up, then rst_n released at 2, 4 and 6 ns
+    scenario.wait(POWER_UP_CYCLES)
+    for offset in (2000, 4000, 6000):
+        scenario.test_pulse(offset)
+    scenario.mode(0, 0)
+
+    start(scenario, valve_distance=ENTRY_DISTANCE, reject=LABEL_REJECT, threshold=0)
+    bist_clear(scenario)
+    label_recipe(scenario)
+    for rows, offset in ENTRY_CASES:
+        enable(scenario)
+        first = model.slot
+        for segments in rows:
+            label_line(scenario, segments, steps=1)
+        label_line(scenario, [], steps=1)
+        scenario.drain()
+        last = first + len(rows) - 1 + ENTRY_DISTANCE
+        scenario.step(last - 1 - model.slot, spacing=60)
+
+        # valve_q changes on the load edge two edges before rst_n falls
+        scenario.test_entry(1, offset)
+        scenario.test_pulse(4000)
+        scenario.mode(0, 0)
+        start(scenario, valve_distance=ENTRY_DISTANCE, reject=LABEL_REJECT, threshold=0)
 
 
 # -----------------------------------------------------------------------------
diff -ruN a/model/hre_model.py b/model/hre_model.py
--- a/model/hre_model.py
+++ b/model/hre_model.py
@@ -576,6 +576,13 @@
                     self.open_line = ("short",) + self.open_line[1:5] + (self.rx_reset_pixel,)
                 else:
                     self.open_line = None
+            if (self.control & RX_RESET) and not (old & RX_RESET) and self.streaming:
+                # the receiver issues no more samples, so a weight post waiting for
+                # the line's end commits once the stopped line's samples have passed
+                self.streaming = False
+                if self.pending is not None and self.pending[1] == TABLE_WEIGHTS \
+                        and not self.pending[0] and not self.control & PIPE_RESET:
+                    self.commit()
             if (old & PIPE_RESET) and not (self.control & PIPE_RESET):
                 self.pipe_reset()
                 # a post held by the reset commits once its owner runs again
@@ -671,6 +678,9 @@
         self.timeline = [0] * SLOTS
         self.merge.reset()
         self.init_busy = True
+        # a line stopped by RX_RESET before the run has no end left to send
+        if self.open_line is not None and self.open_line[0] == "short":
+            self.open_line = None
 
     # camera ------------------------------------------------------------------
 
@@ -720,8 +730,9 @@
         self.finish_line()
         underflow = self.underflow_next
         self.underflow_next = False
+        # INIT_BUSY is 1 while PIPE_RESET is held
         enabled = (self.control & RX_ENABLE) and not self.init_busy and not self.bist_busy \
-            and not (self.control & RX_RESET)
+            and not (self.control & (RX_RESET | PIPE_RESET))
         self.streaming = True
         if not enabled:
             self.open_line = None
@@ -734,9 +745,6 @@
             self.status |= LINE_ERROR
         samples = samples[:SAMPLES]
         recipe = (self.control >> 2) & 3
-        if self.control & PIPE_RESET:
-            self.open_line = ("count", None, None, None, None, 0)
-            return None
         labels, _ = self.labels_of_line(samples, recipe, entries)
         self.open_line = ("line", labels, self.slot, samples, recipe, PIXELS)
         return labels
diff -ruN a/model/scenario.py b/model/scenario.py
--- a/model/scenario.py
+++ b/model/scenario.py
@@ -34,6 +34,8 @@
 OP_TIMED_GO = 0x19
 OP_FILL_SEARCH = 0x1A
 OP_IRQ_TIME = 0x1B
+OP_TEST_PULSE = 0x1C
+OP_TEST_ENTRY = 0x1D
 OP_END = 0xFF
 
 # operation flags
@@ -53,6 +55,12 @@
 ON_LOAD_EDGE = 0
 BEFORE_LOAD_EDGE = 1
 
+# run set-up flags
+CONFIG_TEST_POWER_UP = 0x0001
+
+# capture rounds checked after a release of rst_n in test mode
+TEST_ROUNDS = 16
+
 # marks
 MARK_LOAD_END = 1
 MARK_STREAM_START = 2
@@ -95,7 +103,7 @@
 
 
 class Scenario:
-    def __init__(self, name, cam_phase_ps=3300):
+    def __init__(self, name, cam_phase_ps=3300, test_power_up=False):
         self.name = name
         self.model = hm.HreModel(hm.CLASSES)
         self.ops = []
@@ -104,7 +112,8 @@
         self.words = []
         self.encoder = 0
         self.frames = 0
-        self.op(OP_CONFIG, b=cam_phase_ps)
+        self.op(OP_CONFIG, a=CONFIG_TEST_POWER_UP if test_power_up else 0, b=cam_phase_ps)
+        self.model.test_mode = test_power_up
 
     # records -----------------------------------------------------------------
 
@@ -134,15 +143,18 @@
         self.frames += 1
         self.op(OP_WRITE, a=address, b=data, quiet=quiet)
 
-    def edge_write(self, address, data, position):
+    def edge_write(self, address, data, position, after=None):
         """A write taken on a valve load edge, or on the edge before one.
 
         The bench times the frame for that position and checks the valves on
         every edge around it, old word before the change and new word after.
+        After, where given, is the word from the first load edge that follows
+        the write, which the model leaves open while PIPE_RESET is held.
         """
         before = self.model.valve_output()
         self.model.write(address, data)
-        after = self.model.valve_output()
+        if after is None:
+            after = self.model.valve_output()
         if before is None or after is None:
             raise SystemExit("%s: timed write in test mode" % self.name)
         if before == after:
@@ -234,6 +246,10 @@
         self.model.underflow_next = underflow
         self.op(OP_PAUSE, b=words[0], c=words[1], quiet=True)
 
+    def camera_wait(self, cycles):
+        """Waits until the camera has sent every line, leaving the model's line open."""
+        self.op(OP_DRAIN, d=cycles, quiet=True)
+
     def drain(self, cycles=2500):
         self.model.finish_line()
         self.op(OP_DRAIN, d=cycles, quiet=True)
@@ -353,6 +369,74 @@
         self.ops[-1] = self.ops[-1][:6] + (self.expect_now(),)
         return port, results
 
+    def timed_registers(self, lines=(), writes=()):
+        """Lines and register writes placed on exact core cycles of one window.
+
+        Cycles count as in timed(). The writes are register writes, no table
+        posts, and reach the model in cycle order with the line starts. A
+        write that sets RX_RESET inside a line stops it after the pixels whose
+        samples were issued by then. Returns the labels of each line.
+        """
+        model = self.model
+        if model.open_line is not None:
+            model.finish_line()
+        if model.pending is not None:
+            raise SystemExit("%s: a timed window needs an idle table port" % self.name)
+        lines = sorted(lines, key=lambda line: line[0])
+        for (at, samples, steps) in lines:
+            if at % 2 or steps:
+                raise SystemExit("%s: a timed line starts on an odd cycle or has steps" % self.name)
+        for first, second in zip(lines, lines[1:]):
+            if second[0] - first[0] < 2 * len(first[1]) + 2:
+                raise SystemExit("%s: timed lines overlap" % self.name)
+        for (_, address, _) in writes:
+            if address in (hm.TABLE_ADDR, hm.TABLE_DATA_HI, hm.FILL):
+                raise SystemExit("%s: table write %02x among timed register writes" % (self.name, address))
+        port = None
+        if lines:
+            port = hm.TablePort(model.correction).run([(at, len(samples)) for (at, samples, _) in lines], [])
+
+        # model events in cycle order, a line start ahead of a write in its cycle
+        events = [(at, 0, index) for index, (at, _, _) in enumerate(lines)]
+        events += [(at, 1, index) for index, (at, _, _) in enumerate(writes)]
+        results = [None] * len(lines)
+        current = None
+        for (at, kind, index) in sorted(events):
+            if current is not None and at > current[0] + 2 * current[1]:
+                model.finish_line()
+                current = None
+            if kind == 0:
+                start, samples, _ = lines[index]
+                offset = len(self.samples)
+                self.samples.extend(samples)
+                results[index] = model.line(samples, port.line_entries(index, len(samples)))
+                self.ops.append((OP_TIMED_LINE, FLAG_QUIET, 0, offset, len(samples), start & ALL, 0))
+                current = (start, len(samples))
+            else:
+                _, address, data = writes[index]
+                if current is not None:
+                    issued = min(current[1], (at - current[0]) // 2 + 1)
+                    model.rx_reset_pixel = issued // hm.BANDS
+                model.write(address, data)
+
+        # frames in the order of their chip select, 395 cycles ahead of their take
+        frames = sorted((at - 395, (OP_TIMED_WRITE, FLAG_QUIET, address, data & ALL, 0, at & ALL, 0))
+                        for (at, address, data) in writes)
+        for first, second in zip(frames, frames[1:]):
+            if second[0] - first[0] < FRAME_GAP_WRITE:
+                raise SystemExit("%s: timed frames overlap" % self.name)
+        for (_, entry) in frames:
+            self.frames += 1
+            self.ops.append(entry)
+        self.op(OP_TIMED_GO)
+        self.ops[-1] = self.ops[-1][:6] + (self.expect_now(),)
+        return results
+
+    def stop_line(self, control, delivered):
+        """CONTROL write that sets RX_RESET in a line, after its pixel delivered - 1."""
+        self.model.rx_reset_pixel = delivered
+        self.write(hm.CONTROL, control)
+
     def fill_search(self, low, high):
         """Idle fill time, searched by the bench between two offsets.
 
@@ -518,6 +602,30 @@
         self.ops.append((OP_CAPTURE, 0, len(plan), before, 0, low_ns, 0))
         return plan
 
+    def test_pulse(self, offset_ps, rounds=TEST_ROUNDS, low_ns=200):
+        """rst_n pulse in test mode, released offset_ps after a clk edge."""
+        self.model.reset()
+        self.model.test_mode = True
+        self.ops.append((OP_TEST_PULSE, 0, rounds, offset_ps, 0, low_ns, 0))
+
+    def test_entry(self, edges, offset_ps, rounds=TEST_ROUNDS, low_ns=200):
+        """A step that changes the valve word, then test mode with rst_n.
+
+        The chip enters test mode and rst_n falls right after the edges-th
+        clk edge that follows the load edge of the new word, and rst_n is
+        released offset_ps after a clk edge.
+        """
+        model = self.model
+        before = model.valve_output()
+        self.apply_step(FORWARD, check=False)
+        after = model.valve_output()
+        if before is None or not after or after == before:
+            raise SystemExit("%s: the step before test mode changes the valves from %s to %s"
+                             % (self.name, before, after))
+        self.ops.append((OP_TEST_ENTRY, 0, (rounds << 8) | edges, offset_ps, after, low_ns, 0))
+        model.reset()
+        model.test_mode = True
+
     def phase(self, on, minimum=0):
         self.op(OP_PHASE, a=1 if on else 0, b=minimum, quiet=True)
 
diff -ruN a/tb/hre_tb.sv b/tb/hre_tb.sv
--- a/tb/hre_tb.sv
+++ b/tb/hre_tb.sv
@@ -7,7 +7,7 @@
 module hre_tb;
 
   localparam int SCRIPT_DEPTH = 8192;
-  localparam int SAMPLE_DEPTH = 98304;
+  localparam int SAMPLE_DEPTH = 131072;
   localparam int VALVE_DEPTH = 8192;
   localparam int SETTLE = 40;
   localparam int MAX_ERRORS = 20;
@@ -50,6 +50,8 @@
   localparam logic [7:0] OP_TIMED_GO = 8'h19;
   localparam logic [7:0] OP_FILL_SEARCH = 8'h1A;
   localparam logic [7:0] OP_IRQ_TIME = 8'h1B;
+  localparam logic [7:0] OP_TEST_PULSE = 8'h1C;
+  localparam logic [7:0] OP_TEST_ENTRY = 8'h1D;
   localparam logic [7:0] OP_END = 8'hFF;
 
   // SPI edges from the fall of spi_cs_n, in ns
@@ -161,13 +163,17 @@
   end
 
   // A camera stall skips whole cam_clk periods, so the phase to clk is kept.
+  // The same holds cam_clk low in test mode.
   int cam_skip = 0;
+  logic cam_halt = 1'b0;
 
   initial begin
     wait (clocks_on);
     #(cam_phase_ns);
     forever begin
-      if (cam_skip > 0) begin
+      if (cam_halt) begin
+        #(2.0 * period_ns);
+      end else if (cam_skip > 0) begin
         cam_skip--;
         #(2.0 * period_ns);
       end else begin
@@ -189,7 +195,7 @@
   // watchdog
   initial begin
     wait (clocks_on);
-    #(period_ns * 210000.0);
+    #(period_ns * 450000.0);
     fail("watchdog: the run did not end");
     finish_run();
   end
@@ -1019,6 +1025,120 @@
     end
   endtask
 
+  // ---------------------------------------------------------------------------
+  // resets in test mode
+  // ---------------------------------------------------------------------------
+
+  localparam int ENTRY_WINDOW = 40;
+
+  // No chip state is defined before the first reset, so a run that powers up
+  // in test mode holds the design's assertions off until rst_n first falls.
+  logic asserts_held = 1'b0;
+
+  always @(negedge rst_n) begin
+    if (asserts_held) begin
+      asserts_held = 1'b0;
+      $asserton(0, dut);
+    end
+  end
+
+  // Test mode from power-up, with cam_clk and spi_sclk low and rst_n high,
+  // so the chip runs from the state that the simulator gives it. A
+  // simulator that gives an unknown state starts the run with rst_n low and
+  // test_mode 0 for three cycles instead, which clears every register.
+  task automatic power_up_test_mode();
+    test_mode = 1'b1;
+    scan_en = 1'b0;
+    cam_halt = 1'b1;
+    #(period_ns / 10.0);
+    if ($isunknown(valve[12])) begin
+      test_mode = 1'b0;
+      cam_halt = 1'b0;
+      $display("test-mode power-up: state unknown to the simulator, cleared by rst_n in functional mode");
+    end else begin
+      $assertoff(0, dut);
+      asserts_held = 1'b1;
+      rst_n = 1'b1;
+      $display("test-mode power-up: rst_n high from the state that the simulator gives");
+    end
+  endtask
+
+  // Capture rounds after a release of rst_n in test mode, with the round
+  // phase on valve[12] checked in every slot, as in do_capture.
+  task automatic test_rounds_after_release(input int rounds);
+    for (int r = 0; r < rounds; r++) begin
+      for (int s = 0; s < 4; s++) begin
+        if (r != 0 || s != 0) @(posedge clk);
+        #(period_ns / 4.0);
+        if (valve[12] !== (s < 2)) fail($sformatf("test reset round %0d slot %0d: round phase %b", r, s, valve[12]));
+        if (valve[15:13] !== 3'b000)
+          fail($sformatf("test reset round %0d slot %0d: valve[15:13] %b", r, s, valve[15:13]));
+      end
+      test_rounds++;
+    end
+  endtask
+
+  // rst_n pulse in test mode with scan_en low: asserted offset_ps after a clk
+  // edge and held low_ns, so it is released offset_ps after a clk edge.
+  task automatic test_pulse(input int rounds, input int offset_ps, input int low_ns);
+    armed = 1'b0;
+    phase_check = 1'b0;
+    scan_en = 1'b0;
+    spi_sclk = 1'b0;
+    @(posedge clk);
+    #(offset_ps / 1000.0);
+    rst_n = 1'b0;
+    mask_allowed = 16'hFFFF;
+    #(low_ns);
+    rst_n = 1'b1;
+    release_cycle = cycle;
+    test_rounds_after_release(rounds);
+  endtask
+
+  // From functional mode: one encoder step forward must bring the valves to
+  // word. The chip enters test mode, with rst_n asserted, 1 ns after the
+  // edges-th clk edge that follows the load edge which showed the word, and
+  // rst_n is released offset_ps after a clk edge at least low_ns later.
+  task automatic test_entry(input int index, input int edges, input int rounds, input int offset_ps,
+                            input logic [15:0] word, input int low_ns);
+    int waited;
+    logic [1:0] pins;
+    armed = 1'b0;
+    phase_check = 1'b0;
+    cam_halt = 1'b1;
+    repeat (4) @(posedge clk);
+
+    // the step
+    @(negedge clk);
+    encoder_phase = encoder_phase + 2'd1;
+    pins = encoder_pins(encoder_phase);
+    enc_a = pins[1];
+    enc_b = pins[0];
+    step_index++;
+    waited = 0;
+    while (valve !== word && waited < ENTRY_WINDOW) begin
+      @(negedge clk);
+      waited++;
+    end
+    if (valve !== word) begin
+      fail($sformatf("op %0d: valves %04h %0d cycles after the step, expected %04h", index, valve, waited, word));
+      return;
+    end
+
+    // test mode and rst_n
+    repeat (edges) @(posedge clk);
+    #1.0;
+    test_mode = 1'b1;
+    scan_en = 1'b0;
+    spi_sclk = 1'b0;
+    rst_n = 1'b0;
+    mask_allowed = 16'hFFFF;
+    #(low_ns - 1.0 + offset_ps / 1000.0);
+    rst_n = 1'b1;
+    release_cycle = cycle;
+    test_rounds_after_release(rounds);
+  endtask
+
   task automatic print_throughput();
     longint first;
     longint last;
@@ -1109,6 +1229,7 @@
         if (test_mode && !a[0]) scan_exit = 1'b1;
         test_mode = a[0];
         scan_en = a[1];
+        if (!a[0]) cam_halt = 1'b0;
       end
       OP_SHIFT: do_shift(d);
       OP_ROUNDS: begin
@@ -1132,6 +1253,8 @@
       OP_TIMED_GO: timed_window(index);
       OP_FILL_SEARCH: fill_time_search(index, int'(b), int'(c), int'(a), int'(d[15:0]), int'(d[31:16]));
       OP_IRQ_TIME: irq_watch(index, a, b, int'(c), int'(d));
+      OP_TEST_PULSE: test_pulse(int'(a), int'(b), int'(d));
+      OP_TEST_ENTRY: test_entry(index, int'(a[7:0]), int'(a[15:8]), int'(b), c[15:0], int'(d));
       OP_CAPTURE: begin
         if (a > ROUND_DEPTH) fail($sformatf("op %0d: %0d rounds, more than the plan holds", index, a));
         else do_capture(a, b[7:0], d);
@@ -1192,8 +1315,13 @@
     end
     cam_phase_ns = real'(script[0][127:96]) / 1000.0;
     $display("test %s, clk period %0.3f ns, cam_clk phase %0.3f ns", test, period_ns, cam_phase_ns);
+    if (script[0][128]) power_up_test_mode();
     clocks_on = 1'b1;
     #(period_ns * 3.3);
+    if (script[0][128] && !test_mode) begin
+      test_mode = 1'b1;
+      cam_halt = 1'b1;
+    end
     for (int i = 1; i < SCRIPT_DEPTH; i++) run_op(i);
     fail("script has no end");
     finish_run();
