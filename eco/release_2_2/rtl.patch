diff -ruN a/rtl/cam_receiver.sv b/rtl/cam_receiver.sv
--- a/rtl/cam_receiver.sv
+++ b/rtl/cam_receiver.sv
@@ -222,6 +222,7 @@
     end
   end
 
-  assign idle = (state == STATE_IDLE) && (count == 4'd0) && !rx_valid && !rx_last;
+  // A line being discarded does not hold off a BIST start.
+  assign idle = (state != STATE_LINE) && !rx_valid && !rx_last;
 
 endmodule
diff -ruN a/rtl/class_scorer.sv b/rtl/class_scorer.sv
--- a/rtl/class_scorer.sv
+++ b/rtl/class_scorer.sv
@@ -37,6 +37,7 @@
   // verilator lint_on UNUSEDSIGNAL
 
   input  logic         tw_valid,
+  input  logic         running,
   input  logic [1:0]   tw_table,
   input  logic [7:0]   tw_addr,
   input  logic [63:0]  tw_data,
@@ -244,9 +245,10 @@
 
   // The coefficient of a term is read while its operands sit in the operand
   // registers and arrives at the pin register together with the term value.
+  // No write commits while PIPE_RESET holds the pipeline.
   logic table_write;
 
-  assign table_write  = tw_valid && !tw_fill && (tw_table == 2'd2) && !operand_valid;
+  assign table_write  = tw_valid && running && !tw_fill && (tw_table == 2'd2) && !operand_valid;
   assign tw_ready     = table_write;
   assign coeffs_req   = operand_valid || table_write;
   assign coeffs_we    = table_write;
diff -ruN a/rtl/correction.sv b/rtl/correction.sv
--- a/rtl/correction.sv
+++ b/rtl/correction.sv
@@ -48,6 +48,8 @@
   output logic [6:0]  cr_pixel,
   output logic [1:0]  cr_recipe,
   output logic [9:0]  cr_slot,
+  output logic        cr_open,
+  output logic        running,
 
   output logic        idle
 );
@@ -84,7 +86,6 @@
   // stopped line, when the pin register holds no word 0, and after a commit
   // to word 0 only once no write is waiting, so that a fill runs in
   // consecutive cycles.
-  logic        running;
   logic        prefetch_pending;
   logic        word0_stale;
   logic        read_pair;
@@ -291,6 +292,7 @@
     end
   end
 
-  assign idle = !dark_valid && !gain_valid && !cr_valid && !dark_last && !gain_last && !cr_last;
+  assign idle    = !dark_valid && !gain_valid && !cr_valid && !dark_last && !gain_last && !cr_last;
+  assign cr_open = in_line || !idle;
 
 endmodule
diff -ruN a/rtl/hre_core.sv b/rtl/hre_core.sv
--- a/rtl/hre_core.sv
+++ b/rtl/hre_core.sv
@@ -254,6 +254,8 @@
   logic [6:0]  cr_pixel;
   logic [1:0]  cr_recipe;
   logic [9:0]  cr_slot;
+  logic        cr_open;
+  logic        pipe_running;
 
   logic         pj_valid;
   logic         pj_first;
@@ -385,6 +387,8 @@
     .cr_pixel  (cr_pixel),
     .cr_recipe (cr_recipe),
     .cr_slot   (cr_slot),
+    .cr_open   (cr_open),
+    .running   (pipe_running),
     .idle      (unit_idle[1])
   );
 
@@ -413,6 +417,8 @@
     .cr_pixel      (cr_pixel),
     .cr_recipe     (cr_recipe),
     .cr_slot       (cr_slot),
+    .cr_open       (cr_open),
+    .running       (pipe_running),
     .weights_req   (weights_req),
     .weights_we    (weights_we),
     .weights_addr  (weights_addr),
@@ -463,6 +469,7 @@
     .coeffs_wdata (coeffs_wdata),
     .coeffs_rdata (coeffs_rdata),
     .tw_valid     (tw_valid),
+    .running      (pipe_running),
     .tw_table     (tw_table),
     .tw_addr      (tw_addr[7:0]),
     .tw_data      (tw_data),
diff -ruN a/rtl/object_merge.sv b/rtl/object_merge.sv
--- a/rtl/object_merge.sv
+++ b/rtl/object_merge.sv
@@ -797,7 +797,9 @@
   // Status
   // ---------------------------------------------------------------------------
 
-  assign idle = fifo_empty & (state_q == S_IDLE) & ~run_active_q & ~close_decide_q & ~rj_valid;
+  // The open run of a line stopped by RX_RESET waits for the next line's
+  // first label and is no work in flight. BIST's clear empties it.
+  assign idle = fifo_empty & (state_q == S_IDLE) & ~close_decide_q & ~rj_valid;
 
   assign unused_bits = ^{runs_rdata[63:31], runs_rdata[24:17], ot0_rdata[63:50], ot1_rdata[63:12*CLASSES], fifo_full};
 
diff -ruN a/rtl/projection.sv b/rtl/projection.sv
--- a/rtl/projection.sv
+++ b/rtl/projection.sv
@@ -24,6 +24,8 @@
   input  logic [6:0]   cr_pixel,
   input  logic [1:0]   cr_recipe,
   input  logic [9:0]   cr_slot,
+  input  logic         cr_open,
+  input  logic         running,
 
   output logic         weights_req,
   output logic         weights_we,
@@ -72,12 +74,17 @@
 
   // Samples are taken only inside a line that was seen to start, so a pixel
   // always begins at band 0 and a pixel cut short by the line end never
-  // reaches band 31.
+  // reaches band 31. A line stopped by RX_RESET sends no end event and stays
+  // open here until the next line's first sample ends it.
   logic in_line;
   logic accept;
   logic pixel_first;
+  logic line_end;
+  logic stopped;
 
-  assign accept = cr_valid && (cr_first || in_line);
+  assign accept   = cr_valid && (cr_first || in_line);
+  assign line_end = in_line && (cr_last || (cr_valid && cr_first));
+  assign stopped  = in_line && !cr_open;
 
   always_ff @(posedge clk_control or negedge rst_n) begin
     if (!rst_n) begin
@@ -145,10 +152,12 @@
   // ---------------------------------------------------------------------------
 
   // Phase 0 of a band is read with the sample, phase 1 one cycle later.
-  // Table writes wait for the gap between lines.
+  // Table writes wait for the gap between lines, or for a stopped line whose
+  // samples have passed correction, and never commit while PIPE_RESET holds
+  // the pipeline.
   logic table_write;
 
-  assign table_write   = tw_valid && !tw_fill && (tw_table == 2'd1) && !in_line
+  assign table_write   = tw_valid && running && !tw_fill && (tw_table == 2'd1) && (!in_line || stopped)
                          && !accept && !sample_valid;
   assign tw_ready      = table_write;
   assign weights_req   = accept || sample_valid || table_write;
@@ -228,7 +237,7 @@
       last_delay <= '0;
     end else begin
       pj_valid   <= odd_round;
-      last_delay <= {last_delay[LAST_DELAY-2:0], cr_last && in_line};
+      last_delay <= {last_delay[LAST_DELAY-2:0], line_end};
       pj_last    <= last_delay[LAST_DELAY-1];
       if (accept && (cr_band == 5'd31)) begin
         pj_first  <= pixel_first;
diff -ruN a/rtl/valve_scheduler.sv b/rtl/valve_scheduler.sv
--- a/rtl/valve_scheduler.sv
+++ b/rtl/valve_scheduler.sv
@@ -281,7 +281,7 @@
 
   // The valve register loads only when load_phase_q is 1, every second cycle,
   // because the valve pads are timed as two-cycle paths.
-  assign valve_open = valve_enable & ~init_busy_q & ~bist_busy;
+  assign valve_open = valve_enable & ~init_busy & ~bist_busy;
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -295,8 +295,13 @@
     end
   end
 
-  // two-cycle proof for the valve pads
+  // Two-cycle proof for the valve pads. In test mode the group clock gives no
+  // edge during a reset, so the history of the first two edges after it still
+  // holds values from before the reset. The check starts once the clear has
+  // counted two edges, where both past values are taken after the reset, and
+  // runs while PIPE_RESET or BIST holds the clear at its start.
   valve_stable_two_cycles : assert property (@(posedge clk) disable iff (!rst_n)
+    (init_busy_q && !hold_sweep && (sweep_addr_q < 10'd2)) ||
     (valve_q == $past(valve_q)) || ($past(valve_q) == $past(valve_q, 2)));
 
   // ---------------------------------------------------------------------------
@@ -304,7 +309,9 @@
   // ---------------------------------------------------------------------------
 
   assign cur_slot = slot_q;
-  assign init_busy = init_busy_q;
+  // INIT_BUSY rises with PIPE_RESET and BIST_BUSY themselves, one cycle
+  // ahead of the register.
+  assign init_busy = init_busy_q | hold_sweep;
   assign idle = (queue_count_q == 3'd0) & ~engine_busy_q & ~rmw_read_q & ~rmw_write_q;
 
 endmodule
