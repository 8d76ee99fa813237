diff -ruN a/rtl/encoder_decoder.sv b/rtl/encoder_decoder.sv
--- a/rtl/encoder_decoder.sv
+++ b/rtl/encoder_decoder.sv
@@ -7,12 +7,15 @@
   input  logic        rst_n,
   input  logic        enc_a,
   input  logic        enc_b,
+  input  logic        enc_reverse,
   input  logic [15:0] enc_pitch,
   output logic        slot_tick,
   output logic        enc_error
 );
 
   logic [1:0]  enc_sync;
+  logic        sync_a;
+  logic        sync_b;
   logic [1:0]  position;
   logic [1:0]  position_q;
   logic [1:0]  position_step;
@@ -35,8 +38,12 @@
     .q     (enc_sync)
   );
 
+  // A mirrored encoder swaps a and b after the synchronizers.
+  assign sync_a = enc_reverse ? enc_sync[0] : enc_sync[1];
+  assign sync_b = enc_reverse ? enc_sync[1] : enc_sync[0];
+
   // quadrature position, (a,b) = 00, 10, 11, 01 counts up
-  assign position = {enc_sync[0], enc_sync[1] ^ enc_sync[0]};
+  assign position = {sync_b, sync_a ^ sync_b};
   assign position_step = position - position_q;
 
   // The first synchronized sample after reset is the reference and gives no step.
diff -ruN a/rtl/hre_core.sv b/rtl/hre_core.sv
--- a/rtl/hre_core.sv
+++ b/rtl/hre_core.sv
@@ -39,6 +39,7 @@
   logic       spi_rst_n;
   logic       rx_soft_reset;
   logic       pipe_soft_reset;
+  logic       enc_reverse;
 
   hre_clock_root u_clock_root (
     .clk          (clk),
@@ -191,6 +192,7 @@
     .recipe            (recipe),
     .rx_soft_reset     (rx_soft_reset),
     .pipe_soft_reset   (pipe_soft_reset),
+    .enc_reverse       (enc_reverse),
     .threshold         (threshold),
     .reject_mask       (reject_mask),
     .min_area          (min_area),
@@ -511,13 +513,14 @@
   );
 
   encoder_decoder u_encoder (
-    .clk       (clk_g[2]),
-    .rst_n     (core_rst_n),
-    .enc_a     (enc_a),
-    .enc_b     (enc_b),
-    .enc_pitch (enc_pitch),
-    .slot_tick (slot_tick),
-    .enc_error (enc_error)
+    .clk         (clk_g[2]),
+    .rst_n       (core_rst_n),
+    .enc_a       (enc_a),
+    .enc_b       (enc_b),
+    .enc_reverse (enc_reverse),
+    .enc_pitch   (enc_pitch),
+    .slot_tick   (slot_tick),
+    .enc_error   (enc_error)
   );
 
   valve_scheduler u_scheduler (
diff -ruN a/rtl/hre_pkg.sv b/rtl/hre_pkg.sv
--- a/rtl/hre_pkg.sv
+++ b/rtl/hre_pkg.sv
@@ -35,7 +35,7 @@
   parameter logic [6:0] ADDR_OBJECT_COUNT = 7'h10;
   parameter logic [6:0] ADDR_VALVE_MASK = 7'h11;
 
-  parameter logic [31:0] ID_VALUE = 32'h4852_4533;
+  parameter logic [31:0] ID_VALUE = 32'h4852_4534;
 
   // CONTROL bits
   parameter int CONTROL_RX_ENABLE = 0;
@@ -43,6 +43,7 @@
   parameter int CONTROL_RECIPE_LSB = 2;
   parameter int CONTROL_RX_RESET = 4;
   parameter int CONTROL_PIPE_RESET = 5;
+  parameter int CONTROL_ENC_REVERSE = 6;
 
   // STATUS bits
   parameter int STATUS_WRITE_PENDING = 0;
@@ -59,7 +60,8 @@
   parameter int STATUS_BIST_REFUSED = 11;
   parameter int STATUS_INIT_BUSY = 12;
   parameter int STATUS_BIST_BUSY = 13;
-  parameter int STATUS_BITS = 14;
+  parameter int STATUS_INIT_DONE = 14;
+  parameter int STATUS_BITS = 15;
 
   // table select
   parameter logic [1:0] TABLE_CORRECTION = 2'd0;
diff -ruN a/rtl/hre_registers.sv b/rtl/hre_registers.sv
--- a/rtl/hre_registers.sv
+++ b/rtl/hre_registers.sv
@@ -56,6 +56,7 @@
   output logic [1:0]            recipe,
   output logic                  rx_soft_reset,
   output logic                  pipe_soft_reset,
+  output logic                  enc_reverse,
   output logic [31:0]           threshold,
   output logic [4:0]            reject_mask,
   output logic [15:0]           min_area,
@@ -189,8 +190,9 @@
   // Settings
   // ---------------------------------------------------------------------------
 
-  logic [5:0]  control_q;
+  logic [6:0]  control_q;
   logic [11:1] irq_enable_q;
+  logic        irq_enable_init_done_q;
   logic [31:0] threshold_q;
   logic [4:0]  reject_mask_q;
   logic [15:0] min_area_q;
@@ -201,7 +203,7 @@
     if (!rst_n) begin
       control_q <= '0;
     end else if (write_control) begin
-      control_q <= access_data_q[5:0];
+      control_q <= access_data_q[6:0];
     end
   end
 
@@ -215,6 +217,14 @@
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
+      irq_enable_init_done_q <= 1'b0;
+    end else if (write_irq_enable) begin
+      irq_enable_init_done_q <= access_data_q[STATUS_INIT_DONE];
+    end
+  end
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
       threshold_q <= '0;
     end else if (write_threshold) begin
       threshold_q <= access_data_q;
@@ -280,6 +290,7 @@
   assign recipe = control_q[CONTROL_RECIPE_LSB +: 2];
   assign rx_soft_reset = control_q[CONTROL_RX_RESET];
   assign pipe_soft_reset = control_q[CONTROL_PIPE_RESET];
+  assign enc_reverse = control_q[CONTROL_ENC_REVERSE];
   assign threshold = threshold_q;
   assign reject_mask = reject_mask_q;
   assign min_area = min_area_q;
@@ -438,6 +449,9 @@
   logic [11:1] status_q;
   logic [11:1] status_set;
   logic [11:1] status_clear;
+  logic        init_busy_q;
+  logic        init_done_q;
+  logic        init_done_set;
   logic        irq_q;
 
   assign status_set[STATUS_WRITE_REFUSED] = write_refused;
@@ -463,11 +477,30 @@
     end
   end
 
+  // INIT_DONE is set in the cycle after INIT_BUSY falls
+  assign init_done_set = init_busy_q && !init_busy;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      init_busy_q <= 1'b0;
+    end else begin
+      init_busy_q <= init_busy;
+    end
+  end
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      init_done_q <= 1'b0;
+    end else begin
+      init_done_q <= (init_done_q && !(write_status && access_data_q[STATUS_INIT_DONE])) || init_done_set;
+    end
+  end
+
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       irq_q <= 1'b0;
     end else begin
-      irq_q <= |(status_q & irq_enable_q);
+      irq_q <= |(status_q & irq_enable_q) | (init_done_q & irq_enable_init_done_q);
     end
   end
 
@@ -519,16 +552,18 @@
         read_value = ID_VALUE;
       end
       ADDR_CONTROL: begin
-        read_value[5:0] = control_q;
+        read_value[6:0] = control_q;
       end
       ADDR_STATUS: begin
         read_value[STATUS_WRITE_PENDING] = word_valid_q;
         read_value[11:1] = status_q;
         read_value[STATUS_INIT_BUSY] = init_busy;
         read_value[STATUS_BIST_BUSY] = bist_busy;
+        read_value[STATUS_INIT_DONE] = init_done_q;
       end
       ADDR_IRQ_ENABLE: begin
         read_value[11:1] = irq_enable_q;
+        read_value[STATUS_INIT_DONE] = irq_enable_init_done_q;
       end
       ADDR_THRESHOLD: begin
         read_value = threshold_q;
