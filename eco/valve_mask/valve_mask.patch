diff --git a/design.json b/design.json
index c253be9..81fa879 100644
--- a/design.json
+++ b/design.json
@@ -1,35 +1,35 @@
 {
   "top": "hre_chip",
   "files": [
-    "rtl/hre_pkg.sv",
-    "rtl/sync_2ff.sv",
-    "rtl/reset_sync.sv",
-    "rtl/clock_gate.sv",
-    "rtl/clock_mux.sv",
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
+    "build/eco/rtl/hre_pkg.sv",
+    "build/eco/rtl/sync_2ff.sv",
+    "build/eco/rtl/reset_sync.sv",
+    "build/eco/rtl/clock_gate.sv",
+    "build/eco/rtl/clock_mux.sv",
+    "build/eco/rtl/scan_out_mux.sv",
+    "build/eco/rtl/mbist_collar.sv",
+    "build/eco/rtl/sram_1024x64.sv",
+    "build/eco/rtl/sram_256x64.sv",
+    "build/eco/rtl/sram_64x64.sv",
+    "build/eco/rtl/sram_1024x16.sv",
+    "build/eco/rtl/hre_clock_root.sv",
+    "build/eco/rtl/spi_slave.sv",
+    "build/eco/rtl/hre_registers.sv",
+    "build/eco/rtl/mbist_sequencer.sv",
+    "build/eco/rtl/cam_fifo.sv",
+    "build/eco/rtl/cam_receiver.sv",
+    "build/eco/rtl/correction.sv",
+    "build/eco/rtl/projection_lane.sv",
+    "build/eco/rtl/projection.sv",
+    "build/eco/rtl/class_mac.sv",
+    "build/eco/rtl/class_scorer.sv",
+    "build/eco/rtl/label_fifo.sv",
+    "build/eco/rtl/object_free_list.sv",
+    "build/eco/rtl/object_merge.sv",
+    "build/eco/rtl/encoder_decoder.sv",
+    "build/eco/rtl/valve_scheduler.sv",
+    "build/eco/rtl/hre_core.sv",
+    "build/eco/rtl/hre_chip.sv"
   ],
   "inc": [],
   "clocks": [
@@ -57,11 +57,11 @@
   "bench": {
     "top": "hre_tb",
     "files": [
-      "tb/hre_tb.sv"
+      "build/eco/tb/hre_tb.sv"
     ],
     "inc": [],
     "data": [
-      "tests/cases"
+      "build/eco/tests/cases"
     ],
     "seconds": 20,
     "plusargs": [
@@ -80,7 +80,7 @@
     ]
   },
   "spec": "doc/spec.rst",
-  "model": "model/hre_model.py",
+  "model": "build/eco/model/hre_model.py",
   "macros": [
     "RM_IHPSG13_1P_1024x64_c2_bm_bist",
     "RM_IHPSG13_1P_256x64_c2_bm_bist",
diff --git a/model/gen_cases.py b/model/gen_cases.py
index c10f556..96c7833 100644
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -16,7 +16,7 @@ sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
 import hre_model as hm
 from scenario import (Scenario, FORWARD, REVERSE, INVALID, MARK_LOAD_END, MARK_STREAM_START,
                       MARK_STREAM_END, OP_MODE, OP_SHIFT, OP_PHASE, OP_RESET_FRAME, OP_WAIT,
-                      ALL)
+                      ALL, ON_LOAD_EDGE, BEFORE_LOAD_EDGE)
 
 ROOT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")
 PACKAGE = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "rtl", "hre_pkg.sv")
@@ -232,6 +232,12 @@ def workload_coefficients(weights, rng):
 # run: workload
 # -----------------------------------------------------------------------------
 
+# The bench's power window is the period of line 4, so the mask is written
+# during line 5, after the window, and the window keeps every valve.
+BUSY_LINE = 5
+WORKLOAD_MASK = 0x5A5A
+
+
 def workload():
     rng = random.Random(101)
     scenario = Scenario("workload", cam_phase_ps=4700)
@@ -282,6 +288,9 @@ def workload():
                 reflectance = spectra[material[group]] if inside else BELT
                 samples.extend(material_samples(reflectance, rng))
         scenario.line(samples, steps=1, spacing=200)
+        if line == BUSY_LINE:
+            scenario.write(hm.VALVE_MASK, WORKLOAD_MASK)
+            masked_from = len(scenario.valves)
     scenario.mark(MARK_STREAM_END)
     scenario.drain()
     scenario.step(8, spacing=120)
@@ -290,9 +299,16 @@ def workload():
     scenario.read(hm.OBJECT_COUNT)
     scenario.read(hm.REJECT_COUNT)
     scenario.read(hm.STATUS)
+    scenario.read(hm.VALVE_MASK)
     scenario.end()
-    fired = sum(1 for v in scenario.valves if v & 0xFFFF)
-    return scenario, "valves fired in %d of %d checked slots" % (fired, len(scenario.valves))
+
+    # every masked slot must keep a valve and lose one
+    fired = [word for word in scenario.words[masked_from:] if word]
+    if not fired or any(word & WORKLOAD_MASK in (0, word) for word in fired):
+        raise SystemExit("workload: the valve mask keeps or drops whole slot words")
+    total = sum(1 for v in scenario.valves if v & 0xFFFF)
+    return scenario, "valves fired in %d of %d checked slots, %d of them under the mask" \
+        % (total, len(scenario.valves), len(fired))
 
 
 # -----------------------------------------------------------------------------
@@ -671,9 +687,11 @@ READ_WRITE = [
     (hm.TABLE_ADDR, 0x000037FF),
     (hm.TABLE_DATA_LO, 0xFFFFFFFF),
     (hm.TABLE_DATA_HI, 0xFFFFFFFF),
+    (hm.VALVE_MASK, 0x0000FFFF),
 ]
 
 
+
 def spi():
     rng = random.Random(505)
     scenario = Scenario("spi", cam_phase_ps=15300)
@@ -685,7 +703,7 @@ def spi():
     scenario.wait_init()
 
     # reset values, then every register written and read back
-    for address in range(0x12):
+    for address in range(0x13):
         if address == hm.IRQ_ENABLE:
             scenario.read(address, mask=0x0FFE)
         elif address != hm.THRESHOLD:
@@ -704,7 +722,7 @@ def spi():
     scenario.read(hm.STATUS)
 
     # read-only and unmapped addresses ignore writes
-    for address in (hm.ID, hm.SLOT, hm.LINE_COUNT, hm.REJECT_COUNT, hm.OBJECT_COUNT, 0x11, 0x40, 0x7F):
+    for address in (hm.ID, hm.SLOT, hm.LINE_COUNT, hm.REJECT_COUNT, hm.OBJECT_COUNT, 0x12, 0x40, 0x7F):
         scenario.write(address, 0xFFFF_FFFF)
         scenario.read(address)
     scenario.read(hm.BIST)
@@ -728,6 +746,8 @@ def spi():
     scenario.write(hm.THRESHOLD, 32)
     scenario.write(hm.REJECT, 0x0002_000F)
     scenario.write(hm.VALVE_DISTANCE, 4)
+    # the register loop left every valve masked
+    scenario.write(hm.VALVE_MASK, 0xFFFF)
     ladder_setup(scenario)
     scenario.read(hm.TABLE_ADDR)
     enable(scenario)
@@ -785,6 +805,12 @@ def configure(scenario):
     scenario.write(hm.VALVE_DISTANCE, 4)
 
 
+# Valve 3 is off through the receiver and pipeline resets, and valve 0 until
+# the last rst_n. Valve 1 stays on: it shows a label lost at a short line's end.
+RESETS_MASK = 0xFFF7
+LAST_MASK = 0xFFFE
+
+
 def resets():
     rng = random.Random(606)
     scenario = Scenario("resets", cam_phase_ps=6100)
@@ -806,13 +832,16 @@ def resets():
     left = [(8, 13, 1), (40, 47, 2)]
 
     # rst_n in mid-line, with objects open
+    scenario.write(hm.VALVE_MASK, 0)
     stream(left, steps=0)
     scenario.reset(align=0, offset_ps=2500)
+    scenario.read(hm.VALVE_MASK)
     scenario.read(hm.CONTROL)
     scenario.read(hm.LINE_COUNT)
     scenario.wait_init()
     scenario.drain(100)
     configure(scenario)
+    scenario.write(hm.VALVE_MASK, RESETS_MASK)
     enable(scenario)
     stream([(9, 12, 3)])
     stream([])
@@ -824,6 +853,7 @@ def resets():
     scenario.write(hm.CONTROL, hm.RX_ENABLE | hm.VALVE_ENABLE | hm.RX_RESET)
     scenario.drain(20)
     scenario.write(hm.CONTROL, hm.RX_ENABLE | hm.VALVE_ENABLE)
+    scenario.read(hm.VALVE_MASK)
     scenario.wait(12)
     # starts on a valve boundary, so a label lost at the short line's end shows
     stream([(16, 30, 2)])
@@ -836,6 +866,7 @@ def resets():
     stream([(20, 25, 1), (40, 44, 2)])
     scenario.write(hm.CONTROL, hm.RX_ENABLE | hm.VALVE_ENABLE | hm.PIPE_RESET)
     scenario.write(hm.CONTROL, hm.RX_ENABLE | hm.VALVE_ENABLE)
+    scenario.read(hm.VALVE_MASK)
     scenario.read(hm.STATUS, mask=hm.INIT_BUSY)
     scenario.wait_init()
     scenario.read(hm.OBJECT_COUNT)
@@ -846,6 +877,8 @@ def resets():
     scenario.read(hm.THRESHOLD)
     scenario.frame(((0x80 | hm.THRESHOLD) << 40), 30)
     scenario.read(hm.THRESHOLD)
+    scenario.cut_write(hm.VALVE_MASK, 0, 39)
+    scenario.read(hm.VALVE_MASK)
     stream([])
     scenario.drain()
     scenario.read(hm.OBJECT_COUNT)
@@ -853,22 +886,28 @@ def resets():
 
     # rst_n released at several phases of cam_clk, and inside a frame
     settle_encoder()
-    for align, offset in ((1, 2100), (2, 5900), (1, 4000), (2, 3000)):
+    for align, offset, address in ((1, 2100, hm.THRESHOLD), (2, 5900, hm.THRESHOLD),
+                                   (1, 4000, hm.THRESHOLD), (2, 3000, hm.THRESHOLD),
+                                   (1, 3300, hm.VALVE_MASK), (2, 4700, hm.VALVE_MASK)):
         scenario.reset(align=align, offset_ps=offset)
-        scenario.write(hm.THRESHOLD, offset)
-        scenario.read(hm.THRESHOLD)
+        # the mask takes the offset in both halves, and its upper half reads 0
+        scenario.write(address, offset * 0x10001 if address == hm.VALVE_MASK else offset)
+        scenario.read(address)
     scenario.wait_init()
-    for edges in (1, 8, 39):
-        scenario.reset_frame(edges, hm.VALVE_DISTANCE, 0x155)
-        scenario.read(hm.VALVE_DISTANCE)
+    for edges, address in ((1, hm.VALVE_DISTANCE), (8, hm.VALVE_DISTANCE), (39, hm.VALVE_DISTANCE),
+                           (39, hm.VALVE_MASK)):
+        scenario.reset_frame(edges, address, 0x155)
+        scenario.read(address)
     scenario.wait_init()
 
     # resets together: soft resets held while rst_n pulses
     configure(scenario)
+    scenario.write(hm.VALVE_MASK, LAST_MASK)
     enable(scenario)
     stream([(5, 9, 2)])
     scenario.write(hm.CONTROL, hm.RX_RESET | hm.PIPE_RESET)
     scenario.reset(align=0, offset_ps=7700)
+    scenario.read(hm.VALVE_MASK)
     scenario.read(hm.CONTROL)
     scenario.wait_init()
     scenario.drain(100)
@@ -889,6 +928,15 @@ def resets():
 # run: bist
 # -----------------------------------------------------------------------------
 
+# BIST keeps the mask, which leaves on valves 2 to 5, where a reject kept from
+# before the run would fire. The zero tables then give a slot word with all 16
+# valves, on which timed writes change the mask around a load edge. Every bit
+# rises and falls at both positions.
+BIST_MASK = 0x3C3C
+TIMED_MASKS = [(ON_LOAD_EDGE, 0xC3C3), (BEFORE_LOAD_EDGE, 0x3C3C), (BEFORE_LOAD_EDGE, 0xC3C3),
+               (ON_LOAD_EDGE, 0x3C3C)]
+
+
 def bist():
     rng = random.Random(707)
     scenario = Scenario("bist", cam_phase_ps=9900)
@@ -916,11 +964,13 @@ def bist():
     scenario.write(hm.STATUS, hm.BIST_REFUSED)
 
     # the run, with valves held at 0
+    scenario.write(hm.VALVE_MASK, BIST_MASK)
     scenario.write(hm.BIST, 1)
     scenario.read(hm.STATUS, mask=hm.BIST_BUSY | hm.BIST_DONE | hm.BIST_REFUSED)
     scenario.read(hm.BIST, mask=0x7)
     scenario.poll(hm.STATUS, 0, hm.BIST_BUSY, frames=200)
     scenario.model.bist_done(0)
+    scenario.read(hm.VALVE_MASK)
     scenario.read(hm.BIST)
     scenario.irq()
     scenario.wait_init()
@@ -941,7 +991,15 @@ def bist():
     scenario.write(hm.THRESHOLD, 1)
     scenario.line(ladder_line([4] * hm.PIXELS, 0, rng), steps=1, spacing=200)
     scenario.drain()
-    scenario.step(4, spacing=60)
+    scenario.step(2, spacing=60)
+
+    # mask writes around a load edge, on a slot word that holds every valve
+    if scenario.model.slot_word() != 0xFFFF:
+        raise SystemExit("bist: slot word %04x, not all valves" % scenario.model.slot_word())
+    for position, mask in TIMED_MASKS:
+        scenario.edge_write(hm.VALVE_MASK, mask, position)
+    scenario.read(hm.VALVE_MASK)
+    scenario.step(2, spacing=60)
     scenario.read(hm.REJECT_COUNT)
     scenario.read(hm.OBJECT_COUNT)
     scenario.end()
@@ -957,10 +1015,14 @@ def shift():
     scenario.reset()
     scenario.read(hm.ID)
     scenario.wait_init()
+
+    # valve 12 shows the round phase in test mode whatever the mask
+    scenario.write(hm.VALVE_MASK, 0)
     scenario.mode(1, 1)
     scenario.shift(6000)
     scenario.mode(0, 0)
     scenario.reset()
+    scenario.read(hm.VALVE_MASK)
     scenario.read(hm.ID)
     scenario.wait_init()
     scenario.read(hm.STATUS)
@@ -980,6 +1042,10 @@ def capture():
     # must give two idle rounds, which shift every later MISO bit by two rounds.
     plan = scenario.capture_read(hm.ID, scan_after=10)
 
+    # a second frame out of rst_n reads the mask, whose flops are on groups 0
+    # to 2 while the register block is on group 3; the pulse falls in bits 15 to 0
+    plan += scenario.capture_read(hm.VALVE_MASK, scan_after=36)
+
     scenario.mode(0, 0)
     scenario.reset()
     scenario.read(hm.ID)
diff --git a/model/hre_model.py b/model/hre_model.py
index 8b9c527..75af318 100644
--- a/model/hre_model.py
+++ b/model/hre_model.py
@@ -13,7 +13,8 @@ QUEUE_DEPTH = 4
 OBJECT_IDS = 256
 MAX_RUNS = 32
 
-ID_VALUE = 0x48524531
+ID_VALUE = 0x48524532
+VALVE_MASK_RESET = 0xFFFF
 
 # register addresses
 ID = 0x00
@@ -33,6 +34,7 @@ SLOT = 0x0D
 LINE_COUNT = 0x0E
 REJECT_COUNT = 0x0F
 OBJECT_COUNT = 0x10
+VALVE_MASK = 0x11
 
 # CONTROL bits
 RX_ENABLE = 1 << 0
@@ -331,6 +333,7 @@ class HreModel:
         self.reject = 0
         self.valve_distance = 0
         self.enc_pitch = 1
+        self.valve_mask = VALVE_MASK_RESET
         self.table_addr = 0
         self.data_lo = 0
         self.data_hi = 0
@@ -412,6 +415,8 @@ class HreModel:
             return self.reject_count
         if address == OBJECT_COUNT:
             return self.object_count
+        if address == VALVE_MASK:
+            return self.valve_mask
         return 0
 
     # RX_RESET is written in the middle of a line, after pixel 64 has arrived;
@@ -446,6 +451,8 @@ class HreModel:
             self.valve_distance = data & 0x3FF
         elif address == ENC_PITCH:
             self.enc_pitch = data & 0xFFFF
+        elif address == VALVE_MASK:
+            self.valve_mask = data & 0xFFFF
         elif address == TABLE_ADDR:
             self.table_addr = data & 0x37FF
         elif address == TABLE_DATA_LO:
@@ -666,14 +673,19 @@ class HreModel:
         self.timeline[self.slot] = 0
         self.hold_zero = False
 
-    def valve_output(self):
-        """Returns the valve pins, or None where the model cannot tell."""
+    def slot_word(self):
+        """Returns the valve pins before VALVE_MASK, or None where the model cannot tell."""
         if self.test_mode:
             return None
         if self.init_busy or self.bist_busy or self.hold_zero or not (self.control & VALVE_ENABLE):
             return 0
         return self.valve_q
 
+    def valve_output(self):
+        """Returns the valve pins, or None where the model cannot tell."""
+        word = self.slot_word()
+        return None if word is None else word & self.valve_mask
+
 
 # -----------------------------------------------------------------------------
 # test mode clocking and SPI frame
diff --git a/model/scenario.py b/model/scenario.py
index 3d3d078..6646ec7 100644
--- a/model/scenario.py
+++ b/model/scenario.py
@@ -27,6 +27,7 @@ OP_PHASE = 0x11
 OP_PAUSE = 0x12
 OP_ROUNDS = 0x13
 OP_CAPTURE = 0x14
+OP_EDGE_WRITE = 0x15
 OP_END = 0xFF
 
 # operation flags
@@ -42,6 +43,10 @@ PIN_SCAN_EN = 0x80
 PIN_CS_N = 0x40
 PIN_MOSI = 0x20
 
+# where a timed write is taken, against the valve load edges
+ON_LOAD_EDGE = 0
+BEFORE_LOAD_EDGE = 1
+
 # marks
 MARK_LOAD_END = 1
 MARK_STREAM_START = 2
@@ -58,6 +63,7 @@ class Scenario:
         self.ops = []
         self.samples = []
         self.valves = []
+        self.words = []
         self.encoder = 0
         self.frames = 0
         self.op(OP_CONFIG, b=cam_phase_ps)
@@ -72,6 +78,7 @@ class Scenario:
         self.ops.append((code, flags, a & 0xFFFF, b & ALL, c & ALL, d & ALL, expect))
 
     def step_record(self, check, care=0xFFFF):
+        self.words.append(self.model.slot_word())
         valve = self.model.valve_output()
         if valve is None or not check:
             self.valves.append(0)
@@ -89,6 +96,22 @@ class Scenario:
         self.frames += 1
         self.op(OP_WRITE, a=address, b=data, quiet=quiet)
 
+    def edge_write(self, address, data, position):
+        """A write taken on a valve load edge, or on the edge before one.
+
+        The bench times the frame for that position and checks the valves on
+        every edge around it, old word before the change and new word after.
+        """
+        before = self.model.valve_output()
+        self.model.write(address, data)
+        after = self.model.valve_output()
+        if before is None or after is None:
+            raise SystemExit("%s: timed write in test mode" % self.name)
+        if before == after:
+            raise SystemExit("%s: timed write leaves the valves at %04x" % (self.name, before))
+        self.frames += 1
+        self.op(OP_EDGE_WRITE, a=(address << 8) | position, b=data, c=(after << 16) | before)
+
     def read(self, address, mask=ALL, expect=None):
         if expect is None:
             expect = self.model.read(address)
@@ -111,6 +134,12 @@ class Scenario:
         self.frames += 1
         self.op(OP_FRAME, a=count, b=bits >> 32, c=bits & ALL, quiet=quiet)
 
+    def cut_write(self, address, data, edges):
+        """The first edges of a write frame, which must write nothing."""
+        if edges >= 40:
+            raise SystemExit("%s: a cut write needs fewer than 40 edges" % self.name)
+        self.frame(((address << 32) | data) >> (40 - edges), edges)
+
     # waits for the model's busy states ----------------------------------------
 
     def wait_init(self):
diff --git a/rtl/hre_core.sv b/rtl/hre_core.sv
index 2ef4ef2..6d204a4 100644
--- a/rtl/hre_core.sv
+++ b/rtl/hre_core.sv
@@ -103,6 +103,7 @@ module hre_core
   logic [4:0]  reject_mask;
   logic [15:0] min_area;
   logic [9:0]  valve_distance;
+  logic [15:0] valve_mask;
   logic [15:0] enc_pitch;
   logic        bist_start;
 
@@ -150,6 +151,7 @@ module hre_core
     .IDLE_UNITS (6)
   ) u_registers (
     .clk               (clk_g[3]),
+    .clk_g             (clk_g),
     .rst_n             (core_rst_n),
     .spi_cs_n          (spi_cs_n),
     .spi_write_request (spi_write_request),
@@ -191,6 +193,7 @@ module hre_core
     .min_area          (min_area),
     .valve_distance    (valve_distance),
     .enc_pitch         (enc_pitch),
+    .valve_mask        (valve_mask),
     .bist_start        (bist_start),
     .spi_irq           (spi_irq)
   );
@@ -513,6 +516,7 @@ module hre_core
     .pipe_reset       (pipe_soft_reset),
     .bist_busy        (bist_busy),
     .valve_enable     (valve_enable),
+    .valve_mask       (valve_mask),
     .valve_distance   (valve_distance),
     .slot_tick        (slot_tick),
     .rj_valid         (rj_valid),
diff --git a/rtl/hre_pkg.sv b/rtl/hre_pkg.sv
index 67ace8f..b77faf5 100644
--- a/rtl/hre_pkg.sv
+++ b/rtl/hre_pkg.sv
@@ -33,8 +33,9 @@ package hre_pkg;
   parameter logic [6:0] ADDR_LINE_COUNT = 7'h0E;
   parameter logic [6:0] ADDR_REJECT_COUNT = 7'h0F;
   parameter logic [6:0] ADDR_OBJECT_COUNT = 7'h10;
+  parameter logic [6:0] ADDR_VALVE_MASK = 7'h11;
 
-  parameter logic [31:0] ID_VALUE = 32'h4852_4531;
+  parameter logic [31:0] ID_VALUE = 32'h4852_4532;
 
   // CONTROL bits
   parameter int CONTROL_RX_ENABLE = 0;
diff --git a/rtl/hre_registers.sv b/rtl/hre_registers.sv
index bc63dd9..4e6e8c2 100644
--- a/rtl/hre_registers.sv
+++ b/rtl/hre_registers.sv
@@ -8,6 +8,7 @@ module hre_registers
   parameter int IDLE_UNITS = 6
 ) (
   input  logic                  clk,
+  input  logic [3:0]            clk_g,
   input  logic                  rst_n,
 
   // SPI slave
@@ -59,6 +60,7 @@ module hre_registers
   output logic [15:0]           min_area,
   output logic [9:0]            valve_distance,
   output logic [15:0]           enc_pitch,
+  output logic [15:0]           valve_mask,
   output logic                  bist_start,
   output logic                  spi_irq
 );
@@ -166,6 +168,7 @@ module hre_registers
   logic write_table_data_hi;
   logic write_fill;
   logic write_bist;
+  logic write_valve_mask;
 
   assign write_control = write_strobe_q && access_address_q == ADDR_CONTROL;
   assign write_status = write_strobe_q && access_address_q == ADDR_STATUS;
@@ -179,6 +182,7 @@ module hre_registers
   assign write_table_data_hi = write_strobe_q && access_address_q == ADDR_TABLE_DATA_HI;
   assign write_fill = write_strobe_q && access_address_q == ADDR_FILL;
   assign write_bist = write_strobe_q && access_address_q == ADDR_BIST;
+  assign write_valve_mask = write_strobe_q && access_address_q == ADDR_VALVE_MASK;
 
   // ---------------------------------------------------------------------------
   // Settings
@@ -242,6 +246,34 @@ module hre_registers
     end
   end
 
+  // The mask bits are spread over group clocks 0 to 2 so that the scan
+  // chains stay balanced. In functional mode every group clock is clk.
+  logic [15:0] valve_mask_q;
+
+  always_ff @(posedge clk_g[0] or negedge rst_n) begin
+    if (!rst_n) begin
+      valve_mask_q[5:0] <= '1;
+    end else if (write_valve_mask) begin
+      valve_mask_q[5:0] <= access_data_q[5:0];
+    end
+  end
+
+  always_ff @(posedge clk_g[1] or negedge rst_n) begin
+    if (!rst_n) begin
+      valve_mask_q[13:6] <= '1;
+    end else if (write_valve_mask) begin
+      valve_mask_q[13:6] <= access_data_q[13:6];
+    end
+  end
+
+  always_ff @(posedge clk_g[2] or negedge rst_n) begin
+    if (!rst_n) begin
+      valve_mask_q[15:14] <= '1;
+    end else if (write_valve_mask) begin
+      valve_mask_q[15:14] <= access_data_q[15:14];
+    end
+  end
+
   assign rx_enable = control_q[CONTROL_RX_ENABLE];
   assign valve_enable = control_q[CONTROL_VALVE_ENABLE];
   assign recipe = control_q[CONTROL_RECIPE_LSB +: 2];
@@ -252,6 +284,7 @@ module hre_registers
   assign min_area = min_area_q;
   assign valve_distance = valve_distance_q;
   assign enc_pitch = enc_pitch_q;
+  assign valve_mask = valve_mask_q;
 
   // ---------------------------------------------------------------------------
   // Posted table write
@@ -529,6 +562,9 @@ module hre_registers
       ADDR_OBJECT_COUNT: begin
         read_value[15:0] = object_count_q;
       end
+      ADDR_VALVE_MASK: begin
+        read_value[15:0] = valve_mask_q;
+      end
       default: begin
         read_value = '0;
       end
diff --git a/rtl/valve_scheduler.sv b/rtl/valve_scheduler.sv
index c500cd9..303eedb 100644
--- a/rtl/valve_scheduler.sv
+++ b/rtl/valve_scheduler.sv
@@ -8,6 +8,7 @@ module valve_scheduler (
   input  logic        pipe_reset,
   input  logic        bist_busy,
   input  logic        valve_enable,
+  input  logic [15:0] valve_mask,
   input  logic [9:0]  valve_distance,
   input  logic        slot_tick,
   input  logic        rj_valid,
@@ -289,7 +290,7 @@ module valve_scheduler (
     end else begin
       load_phase_q <= ~load_phase_q;
       if (load_phase_q) begin
-        valve_q <= valve_open ? valve_next_q : 16'd0;
+        valve_q <= valve_open ? (valve_next_q & valve_mask) : 16'd0;
       end
     end
   end
diff --git a/tb/hre_tb.sv b/tb/hre_tb.sv
index 5293788..eb72923 100644
--- a/tb/hre_tb.sv
+++ b/tb/hre_tb.sv
@@ -14,6 +14,13 @@ module hre_tb;
   localparam int ROUND_DEPTH = 256;
   localparam int FILL_ROUNDS = 320;
   localparam int BUSY_LINE = 5;
+  localparam logic [6:0] ADDR_VALVE_MASK = 7'h11;
+
+  // A write request passes two synchronizer flops and the strobe flop, so the
+  // register takes its value on the fourth clk edge after the 40th rising
+  // spi_sclk edge, as a read does in test mode.
+  localparam int WRITE_TAKE_EDGES = 4;
+  localparam int MASK_SETTLE = 12;
 
   // script operations
   localparam logic [7:0] OP_CONFIG = 8'h01;
@@ -36,6 +43,7 @@ module hre_tb;
   localparam logic [7:0] OP_PAUSE = 8'h12;
   localparam logic [7:0] OP_ROUNDS = 8'h13;
   localparam logic [7:0] OP_CAPTURE = 8'h14;
+  localparam logic [7:0] OP_EDGE_WRITE = 8'h15;
   localparam logic [7:0] OP_END = 8'hFF;
 
   // ---------------------------------------------------------------------------
@@ -93,6 +101,8 @@ module hre_tb;
   int          valve_checks = 0;
   int          phase_changes = 0;
   int          test_rounds = 0;
+  int          mask_checks = 0;
+  int          timed_writes = 0;
 
   logic [159:0] script [SCRIPT_DEPTH];
   logic [11:0]  samples [SAMPLE_DEPTH];
@@ -108,6 +118,7 @@ module hre_tb;
   task automatic finish_run();
     $display("checked: %0d register reads, %0d encoder steps, %0d valve cycles, %0d valve phase changes, %0d test rounds",
              reads_checked, step_index, valve_checks, phase_changes, test_rounds);
+    $display("checked: %0d cycles under a valve mask, %0d timed mask writes", mask_checks, timed_writes);
     $display("FIGURE cycles %0d", cycle);
     if (errors == 0) begin
       $display("BENCH PASS");
@@ -154,7 +165,12 @@ module hre_tb;
     end
   end
 
-  always @(posedge clk) cycle <= cycle + 1;
+  realtime clk_rise_time = 0;
+
+  always @(posedge clk) begin
+    cycle <= cycle + 1;
+    clk_rise_time = $realtime;
+  end
 
   // watchdog
   initial begin
@@ -189,6 +205,24 @@ module hre_tb;
     armed = 1'b1;
   endtask
 
+  // ---------------------------------------------------------------------------
+  // valve mask
+  // ---------------------------------------------------------------------------
+
+  // Valves that VALVE_MASK lets fire. While a write is on its way both the old
+  // and the new set are allowed, and rst_n allows every valve at once.
+  logic [15:0] mask_allowed = 16'hFFFF;
+
+  always @(negedge clk) begin
+    if (!test_mode && mask_allowed !== 16'hFFFF) begin
+      mask_checks <= mask_checks + 1;
+      if ((valve & ~mask_allowed) !== 16'd0) begin
+        fail($sformatf("valve %04h with mask %04h: a masked valve fires", valve, mask_allowed));
+        mask_allowed = 16'hFFFF;
+      end
+    end
+  end
+
   // ---------------------------------------------------------------------------
   // valve load phase
   // ---------------------------------------------------------------------------
@@ -330,6 +364,19 @@ module hre_tb;
     spi_frame(40, {24'd0, 1'b0, address, data}, received);
   endtask
 
+  // The mask checker allows the old and new valves for MASK_SETTLE cycles
+  // after the frame, which covers the take and the next load edge.
+  task automatic register_write(input logic [6:0] address, input logic [31:0] data);
+    if (address != ADDR_VALVE_MASK) begin
+      spi_write(address, data);
+    end else begin
+      mask_allowed = mask_allowed | data[15:0];
+      spi_write(address, data);
+      repeat (MASK_SETTLE) @(posedge clk);
+      mask_allowed = data[15:0];
+    end
+  endtask
+
   task automatic spi_read(input logic [6:0] address, output logic [31:0] data);
     logic [63:0] received;
     spi_frame(48, {16'd0, 1'b1, address, 40'd0}, received);
@@ -367,6 +414,7 @@ module hre_tb;
     if (align == 2) @(posedge clk);
     #(offset_ps / 1000.0);
     rst_n = 1'b0;
+    mask_allowed = 16'hFFFF;
     #(low_ns);
     rst_n = 1'b1;
     release_cycle = cycle;
@@ -375,6 +423,7 @@ module hre_tb;
   task automatic do_reset_frame(input int edges, input logic [63:0] bits);
     logic [63:0] received;
     rst_n = 1'b0;
+    mask_allowed = 16'hFFFF;
     #150;
     fork
       spi_frame(40, bits, received);
@@ -448,6 +497,7 @@ module hre_tb;
     @(posedge clk);
     #3;
     rst_n = 1'b0;
+    mask_allowed = 16'hFFFF;
     #(low_ns);
     rst_n = 1'b1;
     release_cycle = cycle;
@@ -474,6 +524,61 @@ module hre_tb;
     cs_rise_time = $realtime;
   endtask
 
+  // A write timed so that the register takes it on a valve load edge
+  // (position 0) or on the edge before one (position 1). The 40th rising
+  // spi_sclk comes 0.3 period after a clk edge. A load edge that meets the
+  // write still loads the old mask, so the valves show the old word up to the
+  // first load edge after the write and the new word from there on.
+  task automatic edge_write(input int position, input logic [6:0] address, input logic [31:0] data,
+                            input logic [15:0] old_word, input logic [15:0] new_word);
+    real     lead;
+    real     offset;
+    longint  ahead;
+    longint  last_edge;
+    longint  taken;
+    longint  change;
+    realtime phase;
+    logic [15:0] wanted;
+    timed_writes++;
+    arm(old_word, 16'hFFFF);
+    if (address == ADDR_VALVE_MASK) mask_allowed = mask_allowed | data[15:0];
+
+    // frame start against the clk edges
+    lead = 50.0 + 39.0 * 100.0;
+    offset = 0.3 * period_ns - lead;
+    offset = offset - period_ns * $floor(offset / period_ns);
+    ahead = longint'($floor((offset + lead) / period_ns)) + WRITE_TAKE_EDGES + 1;
+    repeat (12) @(negedge clk);
+    while (((cycle + ahead - release_cycle) % 2) != position) @(negedge clk);
+    #(period_ns / 2.0 + offset);
+
+    fork
+      spi_write(address, data);
+      begin
+        wait (spi_cs_n === 1'b0);
+        repeat (40) @(posedge spi_sclk);
+        armed = 1'b0;
+        last_edge = cycle;
+        phase = $realtime - clk_rise_time;
+        taken = last_edge + WRITE_TAKE_EDGES;
+        change = ((taken - release_cycle) % 2 == 0) ? taken + 2 : taken + 1;
+        if (phase < 0.15 * period_ns || phase > 0.85 * period_ns || ((taken - release_cycle) % 2) != position)
+          fail($sformatf("timed write: 40th spi_sclk edge %0.2f ns after clk edge %0d, not at position %0d",
+                         phase, last_edge, position));
+        for (int j = 0; j <= 8; j++) begin
+          @(negedge clk);
+          wanted = (cycle < change) ? old_word : new_word;
+          if (valve !== wanted) begin
+            fail($sformatf("write taken on clk edge %0d, %0d after rst_n release: valve %04h on edge %0d, expected %04h",
+                           taken, taken - release_cycle, valve, cycle, wanted));
+            break;
+          end
+        end
+      end
+    join
+    if (address == ADDR_VALVE_MASK) mask_allowed = data[15:0];
+  endtask
+
   task automatic print_throughput();
     longint first;
     longint last;
@@ -519,7 +624,7 @@ module hre_tb;
     if (!quiet) armed = 1'b0;
     case (code)
       OP_CONFIG: ;
-      OP_WRITE: spi_write(a[6:0], b);
+      OP_WRITE: register_write(a[6:0], b);
       OP_READ: begin
         spi_read(a[6:0], data);
         reads_checked++;
@@ -569,6 +674,7 @@ module hre_tb;
         words = {d, c, b};
         for (int k = 0; k < 12; k++) if (int'(a) + k < ROUND_DEPTH) round_plan[int'(a) + k] = words[8*k +: 8];
       end
+      OP_EDGE_WRITE: edge_write(a[7:0], a[14:8], b, c[15:0], c[31:16]);
       OP_CAPTURE: begin
         if (a > ROUND_DEPTH) fail($sformatf("op %0d: %0d rounds, more than the plan holds", index, a));
         else do_capture(a, b[7:0], d);
@@ -614,7 +720,7 @@ module hre_tb;
   initial begin
     if (!$value$plusargs("test=%s", test)) test = "workload";
     if ($value$plusargs("period_ns=%s", period_text)) period_ns = period_text.atoreal();
-    folder = {"tests/cases/", test, "/"};
+    folder = {"build/eco/tests/cases/", test, "/"};
     for (int i = 0; i < SCRIPT_DEPTH; i++) script[i] = '0;
     $readmemh({folder, "script.mem"}, script);
     $readmemh({folder, "samples.mem"}, samples);
diff --git a/tb/latency_tb.sv b/tb/latency_tb.sv
index c057808..1f629a0 100644
--- a/tb/latency_tb.sv
+++ b/tb/latency_tb.sv
@@ -254,7 +254,7 @@ module latency_tb;
       end
     join
     spi_read(ADDR_ID, data);
-    if (data !== 32'h48524531) fail($sformatf("ID %08h", data));
+    if (data !== 32'h48524532) fail($sformatf("ID %08h", data));
     wait_status_clear(STATUS_INIT_BUSY, "INIT_BUSY");
 
     // BIST leaves every macro at zero, so no table holds unknown words
diff --git a/tb/xprop_tb.sv b/tb/xprop_tb.sv
index 3ad2ed4..88c898f 100644
--- a/tb/xprop_tb.sv
+++ b/tb/xprop_tb.sv
@@ -13,6 +13,7 @@ module xprop_tb;
 
   localparam logic [6:0] ADDR_ID = 7'h00;
   localparam logic [6:0] ADDR_STATUS = 7'h02;
+  localparam logic [6:0] ADDR_VALVE_MASK = 7'h11;
   localparam int STATUS_INIT_BUSY = 12;
 
   logic        clk = 1'b0;
@@ -117,7 +118,7 @@ module xprop_tb;
     checking = 1'b1;
 
     spi_read(ADDR_ID, data);
-    if (data !== 32'h48524531) fail($sformatf("ID read %h", data));
+    if (data !== 32'h48524532) fail($sformatf("ID read %h", data));
 
     // INIT_BUSY is set after the reset and clears after the timeline sweep
     reads = 0;
@@ -130,6 +131,8 @@ module xprop_tb;
     end while (data[STATUS_INIT_BUSY] !== 1'b0 && reads < 10);
     if (data[STATUS_INIT_BUSY] !== 1'b0) fail($sformatf("INIT_BUSY still set after %0d reads", reads));
     if (busy_reads == 0) fail("INIT_BUSY never seen set after the reset");
+    spi_read(ADDR_VALVE_MASK, data);
+    if (data !== 32'h0000FFFF) fail($sformatf("VALVE_MASK read %h", data));
 
     while (checked < CHECK_CYCLES) @(posedge clk);
     $display("%0d cycles checked after the reset, INIT_BUSY seen set in %0d of %0d STATUS reads",
