diff -ruN a/tb/latency_tb.sv b/tb/latency_tb.sv
--- a/tb/latency_tb.sv
+++ b/tb/latency_tb.sv
@@ -254,7 +254,7 @@
       end
     join
     spi_read(ADDR_ID, data);
-    if (data !== 32'h48524533) fail($sformatf("ID %08h", data));
+    if (data !== 32'h48524534) fail($sformatf("ID %08h", data));
     wait_status_clear(STATUS_INIT_BUSY, "INIT_BUSY");
 
     // BIST leaves every macro at zero, so no table holds unknown words
diff -ruN a/tb/scan_shift_tb.sv b/tb/scan_shift_tb.sv
--- a/tb/scan_shift_tb.sv
+++ b/tb/scan_shift_tb.sv
@@ -53,6 +53,9 @@
     always @(posedge group_clock[g]) pulse_seen[g] = 1'b1;
   end
 
+  // applied scan enable, as the SE pins take it
+  wire applied_enable = dut.\u_core/u_clock_root/u_scan_enable_cell .X;
+
   // ===========================================================================
   // Chain order file
   // ===========================================================================
@@ -144,6 +147,71 @@
   endfunction
 
   // ===========================================================================
+  // Hold gates
+  // ===========================================================================
+
+  int   hold_listed;
+  int   hold_watched;
+  int   hold_strobes;
+  int   hold_open;
+  event hold_strobe;
+
+  // an instance u_hold_NAME/g_bit[N].u_cell of the netlist, in any hierarchy
+  function automatic bit hold_gate_name(string name);
+    int last;
+    last = name.len() - 1;
+    while (last >= 0 && name[last] == " ") last--;
+    if (last < 7 || name.substr(last - 7, last) != "].u_cell") return 1'b0;
+    return contains(name, "u_hold_") && contains(name, "/g_bit[");
+  endfunction
+
+  task automatic count_hold_gates(string path);
+    int file;
+    string line;
+    string master;
+    string name;
+    file = $fopen(path, "r");
+    if (file == 0) $fatal(1, "cannot open the netlist %s", path);
+    while ($fgets(line, file)) begin
+      if ($sscanf(line, " %s %s", master, name) != 2) continue;
+      if (master == "wire" || master == "input" || master == "output") continue;
+      if (hold_gate_name(name)) hold_listed++;
+    end
+    $fclose(file);
+  endtask
+
+  // path of the watcher bound into the cell: scan_shift_tb.dut.NAME.u_gate_watch
+  function automatic bit hold_gate_path(string path);
+    if (path.len() <= 31) return 1'b0;
+    return hold_gate_name(path.substr(18, path.len() - 14));
+  endfunction
+
+  function automatic void hold_gate_seen(string path, logic value);
+    hold_open++;
+    errors++;
+    if (hold_open <= 4)
+      $error("hold gate %s is %b at %0.1f ns with the applied scan enable at 1",
+             path.substr(18, path.len() - 14), value, $realtime);
+  endfunction
+
+  task automatic report_hold();
+    $display("hold  %0d hold gates in the netlist, %0d watched, %0d outputs not at 0 in %0d cycles with the applied scan enable at 1",
+             hold_listed, hold_watched, hold_open, hold_strobes);
+    if (hold_listed == 0) begin
+      errors++;
+      $error("no hold gate found in the netlist");
+    end
+    if (hold_watched != hold_listed) begin
+      errors++;
+      $error("%0d hold gates watched, but the netlist has %0d", hold_watched, hold_listed);
+    end
+    if (hold_strobes == 0) begin
+      errors++;
+      $error("no cycle with the applied scan enable at 1 was judged");
+    end
+  endtask
+
+  // ===========================================================================
   // Rounds
   // ===========================================================================
 
@@ -163,6 +231,12 @@
     switched_ff = 0.0;
     slot = (slot + 1) % 4;
     if (slot == 0) round_count++;
+    // The applied enable changes only on the edge that opens a round, and
+    // the gates settle long before the strobe, so every cycle is judged.
+    if (applied_enable === 1'b1) begin
+      hold_strobes++;
+      -> hold_strobe;
+    end
     if (valve[12] !== (slot <= 1)) begin
       errors++;
       $error("round %0d slot %0d: round phase on valve[12] is %b", round_count, slot, valve[12]);
@@ -357,6 +431,7 @@
   initial begin
     string path;
     string load_path;
+    string netlist_path;
     int rounds;
     int changed;
     int unknown;
@@ -366,6 +441,8 @@
 
     if (!$value$plusargs("chains=%s", path)) path = "build/flow/scan_chains.txt";
     read_chains(path);
+    if (!$value$plusargs("netlist=%s", netlist_path)) $fatal(1, "no +netlist given, so the hold gates cannot be counted");
+    count_hold_gates(netlist_path);
     if ($value$plusargs("loads=%s", load_path)) read_loads(load_path);
     rounds = 2 * longest + MARGIN;
     $display("chains from %s, longest %0d, %0d rounds a load", path, longest, rounds);
@@ -482,6 +559,7 @@
     end
 
     report_toggles();
+    report_hold();
     errors += missing_loads;
 
     if (errors == 0) $display("PASS scan shift: %0d chains, %0d rounds", CHAINS, round_count);
@@ -526,3 +604,26 @@
 bind sg13g2_sdfrbp_2 scan_toggle_counter u_toggles (.q(Q));
 bind sg13g2_sdfrbpq_1 scan_toggle_counter u_toggles (.q(Q));
 bind sg13g2_sdfrbpq_2 scan_toggle_counter u_toggles (.q(Q));
+
+// =============================================================================
+// Hold gate watcher, bound into every AND cell
+// =============================================================================
+
+module scan_hold_watch (input logic x);
+
+  string path;
+  bit    hold_gate = 1'b0;
+
+  initial begin
+    path = $sformatf("%m");
+    hold_gate = scan_shift_tb.hold_gate_path(path);
+    if (hold_gate) scan_shift_tb.hold_watched++;
+  end
+
+  always @(scan_shift_tb.hold_strobe)
+    if (hold_gate && x !== 1'b0) scan_shift_tb.hold_gate_seen(path, x);
+
+endmodule
+
+bind sg13g2_and2_1 scan_hold_watch u_gate_watch (.x(X));
+bind sg13g2_and2_2 scan_hold_watch u_gate_watch (.x(X));
diff -ruN a/tb/xprop_tb.sv b/tb/xprop_tb.sv
--- a/tb/xprop_tb.sv
+++ b/tb/xprop_tb.sv
@@ -9,12 +9,17 @@
   localparam real PERIOD = 10.0;
   localparam real RESET_NS = 200.0;
   localparam int SETTLE = 4;
+  localparam int WRITE_CYCLES = 20;
   localparam int CHECK_CYCLES = 3000;
 
   localparam logic [6:0] ADDR_ID = 7'h00;
+  localparam logic [6:0] ADDR_CONTROL = 7'h01;
   localparam logic [6:0] ADDR_STATUS = 7'h02;
+  localparam logic [6:0] ADDR_IRQ_ENABLE = 7'h03;
   localparam logic [6:0] ADDR_VALVE_MASK = 7'h11;
+  localparam int CONTROL_ENC_REVERSE = 6;
   localparam int STATUS_INIT_BUSY = 12;
+  localparam int STATUS_INIT_DONE = 14;
 
   logic        clk = 1'b0;
   logic        cam_clk = 1'b0;
@@ -77,14 +82,11 @@
   // SPI master, mode 0, 10 MHz
   // ---------------------------------------------------------------------------
 
-  task automatic spi_read(input logic [6:0] address, output logic [31:0] data);
-    logic [47:0] bits;
-    logic [47:0] received;
-    bits = {1'b1, address, 40'd0};
+  task automatic spi_frame(input int count, input logic [47:0] bits, output logic [47:0] received);
     received = '0;
     #100;
     spi_cs_n = 1'b0;
-    for (int i = 47; i >= 0; i--) begin
+    for (int i = count - 1; i >= 0; i--) begin
       spi_mosi = bits[i];
       #50;
       received = {received[46:0], spi_miso};
@@ -95,9 +97,19 @@
     #50;
     spi_cs_n = 1'b1;
     spi_mosi = 1'b0;
+  endtask
+
+  task automatic spi_read(input logic [6:0] address, output logic [31:0] data);
+    logic [47:0] received;
+    spi_frame(48, {1'b1, address, 40'd0}, received);
     data = received[31:0];
   endtask
 
+  task automatic spi_write(input logic [6:0] address, input logic [31:0] data);
+    logic [47:0] received;
+    spi_frame(40, {8'd0, 1'b0, address, data}, received);
+  endtask
+
   // ---------------------------------------------------------------------------
   // main
   // ---------------------------------------------------------------------------
@@ -118,7 +130,7 @@
     checking = 1'b1;
 
     spi_read(ADDR_ID, data);
-    if (data !== 32'h48524533) fail($sformatf("ID read %h", data));
+    if (data !== 32'h48524534) fail($sformatf("ID read %h", data));
 
     // INIT_BUSY is set after the reset and clears after the timeline sweep
     reads = 0;
@@ -131,6 +143,29 @@
     end while (data[STATUS_INIT_BUSY] !== 1'b0 && reads < 10);
     if (data[STATUS_INIT_BUSY] !== 1'b0) fail($sformatf("INIT_BUSY still set after %0d reads", reads));
     if (busy_reads == 0) fail("INIT_BUSY never seen set after the reset");
+
+    // settings after the reset, INIT_DONE after the sweep, and its interrupt
+    spi_read(ADDR_CONTROL, data);
+    if (data !== 32'd0) fail($sformatf("CONTROL read %h after the reset", data));
+    spi_read(ADDR_IRQ_ENABLE, data);
+    if (data !== 32'd0) fail($sformatf("IRQ_ENABLE read %h after the reset", data));
+    spi_read(ADDR_STATUS, data);
+    if (data[STATUS_INIT_DONE] !== 1'b1) fail($sformatf("STATUS read %b, INIT_DONE not set after INIT_BUSY", data));
+    if (spi_irq !== 1'b0) fail($sformatf("spi_irq %b with every interrupt disabled", spi_irq));
+    spi_write(ADDR_IRQ_ENABLE, 32'd1 << STATUS_INIT_DONE);
+    repeat (WRITE_CYCLES) @(posedge clk);
+    if (spi_irq !== 1'b1) fail($sformatf("spi_irq %b with INIT_DONE set and enabled", spi_irq));
+    spi_write(ADDR_STATUS, 32'd1 << STATUS_INIT_DONE);
+    repeat (WRITE_CYCLES) @(posedge clk);
+    if (spi_irq !== 1'b0) fail($sformatf("spi_irq %b after INIT_DONE was cleared", spi_irq));
+    spi_read(ADDR_STATUS, data);
+    if (data[STATUS_INIT_DONE] !== 1'b0 || $isunknown(data)) fail($sformatf("STATUS read %b after the clear", data));
+
+    // swapped encoder inputs
+    spi_write(ADDR_CONTROL, 32'd1 << CONTROL_ENC_REVERSE);
+    spi_read(ADDR_CONTROL, data);
+    if (data !== 32'd1 << CONTROL_ENC_REVERSE) fail($sformatf("CONTROL read %h after setting ENC_REVERSE", data));
+
     spi_read(ADDR_VALVE_MASK, data);
     if (data !== 32'h0000FFFF) fail($sformatf("VALVE_MASK read %h", data));
 
