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
index 5293788..0846bf3 100644
--- a/tb/hre_tb.sv
+++ b/tb/hre_tb.sv
@@ -614,7 +614,7 @@ module hre_tb;
   initial begin
     if (!$value$plusargs("test=%s", test)) test = "workload";
     if ($value$plusargs("period_ns=%s", period_text)) period_ns = period_text.atoreal();
-    folder = {"tests/cases/", test, "/"};
+    folder = {"build/eco/tests/cases/", test, "/"};
     for (int i = 0; i < SCRIPT_DEPTH; i++) script[i] = '0;
     $readmemh({folder, "script.mem"}, script);
     $readmemh({folder, "samples.mem"}, samples);
