// -----------------------------------------------------------------------------
// xprop_tb.sv  no unknown control output after reset
// -----------------------------------------------------------------------------

`timescale 1ns / 1ps

module xprop_tb;

  localparam real PERIOD = 10.0;
  localparam real RESET_NS = 200.0;
  localparam int SETTLE = 4;
  localparam int CHECK_CYCLES = 3000;

  localparam logic [6:0] ADDR_ID = 7'h00;
  localparam logic [6:0] ADDR_STATUS = 7'h02;
  localparam logic [6:0] ADDR_VALVE_MASK = 7'h11;
  localparam int STATUS_INIT_BUSY = 12;

  logic        clk = 1'b0;
  logic        cam_clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        spi_sclk = 1'b0;
  logic        spi_cs_n = 1'b1;
  logic        spi_mosi = 1'b0;
  wire  [15:0] valve;
  wire         spi_miso;
  wire         spi_irq;

  hre_chip dut (
    .cam_clk  (cam_clk),
    .cam_lval (1'b0),
    .cam_data (12'd0),
    .clk      (clk),
    .rst_n    (rst_n),
    .spi_sclk (spi_sclk),
    .spi_cs_n (spi_cs_n),
    .spi_mosi (spi_mosi),
    .enc_a    (1'b0),
    .enc_b    (1'b0),
    .test_mode(1'b0),
    .scan_en  (1'b0),
    .valve    (valve),
    .spi_miso (spi_miso),
    .spi_irq  (spi_irq)
  );

  int errors = 0;
  int checked = 0;
  logic checking = 1'b0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) $display("ERROR at %0.1f ns: %s", $realtime, message);
  endtask

  // cam_clk at half rate, 3.3 ns after clk
  always #(PERIOD / 2.0) clk = !clk;

  initial begin
    #3.3;
    forever #(PERIOD) cam_clk = !cam_clk;
  end

  // ---------------------------------------------------------------------------
  // output checks
  // ---------------------------------------------------------------------------

  always @(negedge clk) begin
    if (checking) begin
      checked++;
      if ($isunknown({valve, spi_miso, spi_irq}))
        fail($sformatf("unknown output: valve %b spi_miso %b spi_irq %b", valve, spi_miso, spi_irq));
    end
  end

  // ---------------------------------------------------------------------------
  // SPI master, mode 0, 10 MHz
  // ---------------------------------------------------------------------------

  task automatic spi_read(input logic [6:0] address, output logic [31:0] data);
    logic [47:0] bits;
    logic [47:0] received;
    bits = {1'b1, address, 40'd0};
    received = '0;
    #100;
    spi_cs_n = 1'b0;
    for (int i = 47; i >= 0; i--) begin
      spi_mosi = bits[i];
      #50;
      received = {received[46:0], spi_miso};
      spi_sclk = 1'b1;
      #50;
      spi_sclk = 1'b0;
    end
    #50;
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
    data = received[31:0];
  endtask

  // ---------------------------------------------------------------------------
  // main
  // ---------------------------------------------------------------------------

  initial begin
    logic [31:0] data;
    int reads;
    int busy_reads;

    // Every register starts unknown. rst_n is low from the start for its
    // minimum length, with both clocks running. A high rst_n before the first
    // reset is not tried, because the RTL assertions then see unknown state.
    #(RESET_NS);
    if (valve !== 16'd0 || spi_miso !== 1'b0 || spi_irq !== 1'b0)
      fail($sformatf("outputs not 0 in reset: valve %b spi_miso %b spi_irq %b", valve, spi_miso, spi_irq));
    rst_n = 1'b1;
    repeat (SETTLE) @(posedge clk);
    checking = 1'b1;

    spi_read(ADDR_ID, data);
    if (data !== 32'h48524533) fail($sformatf("ID read %h", data));

    // INIT_BUSY is set after the reset and clears after the timeline sweep
    reads = 0;
    busy_reads = 0;
    do begin
      spi_read(ADDR_STATUS, data);
      reads++;
      if ($isunknown(data)) fail($sformatf("STATUS read %b", data));
      if (data[STATUS_INIT_BUSY] === 1'b1) busy_reads++;
    end while (data[STATUS_INIT_BUSY] !== 1'b0 && reads < 10);
    if (data[STATUS_INIT_BUSY] !== 1'b0) fail($sformatf("INIT_BUSY still set after %0d reads", reads));
    if (busy_reads == 0) fail("INIT_BUSY never seen set after the reset");
    spi_read(ADDR_VALVE_MASK, data);
    if (data !== 32'h0000FFFF) fail($sformatf("VALVE_MASK read %h", data));

    while (checked < CHECK_CYCLES) @(posedge clk);
    $display("%0d cycles checked after the reset, INIT_BUSY seen set in %0d of %0d STATUS reads",
             checked, busy_reads, reads);
    if (errors == 0) begin
      $display("XCHECK PASS");
    end else begin
      $display("%0d errors", errors);
      $display("XCHECK FAIL");
      $error("xprop_tb: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #(PERIOD * 20000.0);
    $display("XCHECK FAIL");
    $error("xprop_tb: watchdog");
    $finish;
  end

endmodule
