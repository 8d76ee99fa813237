// -----------------------------------------------------------------------------
// latency_tb.sv  pixel-to-label latency in core cycles
// -----------------------------------------------------------------------------

`timescale 1ns / 1ps

module latency_tb;

  localparam real PERIOD = 10.0;
  localparam real CAM_HALF = PERIOD;
  localparam int LIMIT = 77;
  localparam int SAMPLES = 4096;
  localparam int BANDS = 32;
  localparam int PHASES = 9;
  localparam int DRAIN_CYCLES = 2000;

  // cam_clk rising edge after a clk edge; only the phase within a clk period matters
  localparam real PHASE_NS [PHASES] = '{0.5, 1.5, 2.5, 3.5, 5.0, 6.5, 7.5, 8.5, 9.5};

  // registers
  localparam logic [6:0] ADDR_ID = 7'h00;
  localparam logic [6:0] ADDR_CONTROL = 7'h01;
  localparam logic [6:0] ADDR_STATUS = 7'h02;
  localparam logic [6:0] ADDR_TABLE_ADDR = 7'h08;
  localparam logic [6:0] ADDR_TABLE_DATA_LO = 7'h09;
  localparam logic [6:0] ADDR_TABLE_DATA_HI = 7'h0A;
  localparam logic [6:0] ADDR_FILL = 7'h0B;
  localparam logic [6:0] ADDR_BIST = 7'h0C;
  localparam int STATUS_WRITE_PENDING = 0;
  localparam int STATUS_INIT_BUSY = 12;
  localparam int STATUS_BIST_BUSY = 13;

  // ---------------------------------------------------------------------------
  // chip pins
  // ---------------------------------------------------------------------------

  logic        clk = 1'b0;
  logic        cam_clk = 1'b0;
  logic        cam_lval = 1'b0;
  logic [11:0] cam_data = 12'd0;
  logic        rst_n = 1'b0;
  logic        spi_sclk = 1'b0;
  logic        spi_cs_n = 1'b1;
  logic        spi_mosi = 1'b0;
  wire  [15:0] valve;
  wire         spi_miso;
  wire         spi_irq;

  hre_chip dut (
    .cam_clk  (cam_clk),
    .cam_lval (cam_lval),
    .cam_data (cam_data),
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

  task automatic fail(input string message);
    errors++;
    $display("ERROR at %0.1f ns: %s", $realtime, message);
  endtask

  always #(PERIOD / 2.0) clk = !clk;

  // watchdog
  initial begin
    #(PERIOD * 400000.0);
    fail("watchdog: the run did not end");
    finish_run();
  end

  // ---------------------------------------------------------------------------
  // SPI master, mode 0, 10 MHz
  // ---------------------------------------------------------------------------

  task automatic spi_frame(input int count, input logic [63:0] bits, output logic [63:0] received);
    received = '0;
    #100;
    spi_cs_n = 1'b0;
    for (int i = count - 1; i >= 0; i--) begin
      spi_mosi = bits[i];
      #50;
      received = {received[62:0], spi_miso};
      spi_sclk = 1'b1;
      #50;
      spi_sclk = 1'b0;
    end
    #50;
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
  endtask

  task automatic spi_write(input logic [6:0] address, input logic [31:0] data);
    logic [63:0] received;
    spi_frame(40, {24'd0, 1'b0, address, data}, received);
  endtask

  task automatic spi_read(input logic [6:0] address, output logic [31:0] data);
    logic [63:0] received;
    spi_frame(48, {16'd0, 1'b1, address, 40'd0}, received);
    data = received[31:0];
  endtask

  task automatic wait_status_clear(input int bit_index, input string name);
    logic [31:0] status;
    int tries = 0;
    do begin
      spi_read(ADDR_STATUS, status);
      tries++;
    end while (status[bit_index] !== 1'b0 && tries < 200);
    if (status[bit_index] !== 1'b0) fail($sformatf("%s still set after %0d reads", name, tries));
  endtask

  // ---------------------------------------------------------------------------
  // camera
  // ---------------------------------------------------------------------------

  // One cam_clk period: the rising edge registers the values driven before it.
  task automatic camera_cycle(input logic lval, input logic [11:0] data);
    cam_lval = lval;
    cam_data = data;
    #(CAM_HALF);
    cam_clk = 1'b1;
    #(CAM_HALF);
    cam_clk = 1'b0;
  endtask

  // Full-rate lines with one cycle of blanking, cam_clk rising phase_ns after
  // a clk edge. The camera clock stops between runs of lines.
  task automatic camera_lines(input real phase_ns, input int lines);
    @(posedge clk);
    #(phase_ns + PERIOD - CAM_HALF);
    for (int i = 0; i < 4; i++) camera_cycle(1'b0, 12'($urandom));
    for (int line = 0; line < lines; line++) begin
      for (int i = 0; i < SAMPLES; i++) camera_cycle(1'b1, 12'($urandom));
      camera_cycle(1'b0, 12'($urandom));
    end
    for (int i = 0; i < 4; i++) camera_cycle(1'b0, 12'($urandom));
  endtask

  // ---------------------------------------------------------------------------
  // latency probes
  // ---------------------------------------------------------------------------

  // Band 31 of each pixel at the camera input register, and each label, are
  // taken 1 ns after their clock edge, when the registers have settled.
  int      sample_index = 0;
  int      pending_pixel [$];
  realtime pending_time [$];
  int      phase_index = 0;
  int      pixels_sent = 0;
  int      labels_seen = 0;
  int      phase_min [PHASES];
  int      phase_max [PHASES];
  int      phase_count [PHASES];

  always @(posedge dut.u_core.u_receiver.cam_clk) begin
    realtime edge_time;
    edge_time = $realtime;
    #1;
    if (dut.u_core.u_receiver.input_lval === 1'b1) begin
      if (sample_index % BANDS == BANDS - 1) begin
        pending_pixel.push_back(sample_index / BANDS);
        pending_time.push_back(edge_time);
        pixels_sent++;
      end
      sample_index++;
    end else begin
      sample_index = 0;
    end
  end

  always @(posedge dut.u_core.u_scorer.clk_shared) begin
    realtime edge_time;
    int      pixel;
    int      cycles;
    edge_time = $realtime;
    #1;
    if (rst_n === 1'b1 && dut.u_core.u_scorer.lb_valid !== 1'b0) begin
      if (dut.u_core.u_scorer.lb_valid !== 1'b1) begin
        fail("lb_valid unknown");
      end else if (pending_pixel.size() == 0) begin
        fail($sformatf("label for pixel %0d with no pixel pending", dut.u_core.u_scorer.lb_pixel));
      end else begin
        pixel = pending_pixel.pop_front();
        // core edges after the camera edge, up to and including the label edge
        cycles = int'($ceil((edge_time - pending_time.pop_front()) / PERIOD - 1.0e-6));
        labels_seen++;
        if (dut.u_core.u_scorer.lb_pixel !== 7'(pixel))
          fail($sformatf("label for pixel %0d, expected pixel %0d", dut.u_core.u_scorer.lb_pixel, pixel));
        if (phase_count[phase_index] == 0 || cycles < phase_min[phase_index]) phase_min[phase_index] = cycles;
        if (phase_count[phase_index] == 0 || cycles > phase_max[phase_index]) phase_max[phase_index] = cycles;
        phase_count[phase_index]++;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // main
  // ---------------------------------------------------------------------------

  task automatic finish_run();
    int low = 0;
    int high = 0;
    int total = 0;
    for (int p = 0; p < PHASES; p++) begin
      if (phase_count[p] == 0) continue;
      $display("phase %5.1f ns: %5d pixels, latency %0d to %0d cycles", PHASE_NS[p], phase_count[p],
               phase_min[p], phase_max[p]);
      if (total == 0 || phase_min[p] < low) low = phase_min[p];
      if (total == 0 || phase_max[p] > high) high = phase_max[p];
      total += phase_count[p];
    end
    if (total == 0) fail("no pixel measured");
    $display("FIGURE latency_pixels %0d", total);
    $display("FIGURE latency_cycles_min %0d", low);
    $display("FIGURE latency_cycles_max %0d", high);
    if (high > LIMIT) fail($sformatf("latency %0d cycles, above the limit of %0d", high, LIMIT));
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
      $error("latency_tb: %0d errors", errors);
    end
    $finish;
  endtask

  initial begin
    logic [31:0] data;
    int lines;
    int waited;
    if (!$value$plusargs("lines=%d", lines)) lines = 2;

    // reset from the start, with both clocks running
    fork
      begin
        for (int i = 0; i < 12; i++) camera_cycle(1'b0, 12'd0);
      end
      begin
        #220;
        rst_n = 1'b1;
      end
    join
    spi_read(ADDR_ID, data);
    if (data !== 32'h48524533) fail($sformatf("ID %08h", data));
    wait_status_clear(STATUS_INIT_BUSY, "INIT_BUSY");

    // BIST leaves every macro at zero, so no table holds unknown words
    spi_write(ADDR_BIST, 32'd1);
    wait_status_clear(STATUS_BIST_BUSY, "BIST_BUSY");
    spi_read(ADDR_BIST, data);
    if (data[2:0] !== 3'b010) fail($sformatf("BIST register %08h after the run", data));
    wait_status_clear(STATUS_INIT_BUSY, "INIT_BUSY");

    // unit gain, no dark level, in every correction entry
    spi_write(ADDR_TABLE_ADDR, 32'h0000_3000);
    spi_write(ADDR_TABLE_DATA_LO, 32'h0400_0000);
    spi_write(ADDR_TABLE_DATA_HI, 32'h0400_0000);
    spi_write(ADDR_FILL, 32'd1);
    wait_status_clear(STATUS_WRITE_PENDING, "WRITE_PENDING");
    spi_write(ADDR_CONTROL, 32'd1);

    for (int p = 0; p < PHASES; p++) begin
      waited = 0;
      phase_index = p;
      camera_lines(PHASE_NS[p], lines);
      while (pending_pixel.size() > 0 && waited < DRAIN_CYCLES) begin
        @(posedge clk);
        waited++;
      end
      if (pending_pixel.size() > 0)
        fail($sformatf("phase %0.1f ns: %0d pixels without a label", PHASE_NS[p], pending_pixel.size()));
      pending_pixel.delete();
      pending_time.delete();
      repeat (20) @(posedge clk);
    end
    if (labels_seen != pixels_sent) fail($sformatf("%0d labels for %0d pixels", labels_seen, pixels_sent));
    spi_read(ADDR_STATUS, data);
    if (data[3:2] !== 2'b00) fail($sformatf("STATUS %08h: line error or FIFO overflow", data));
    finish_run();
  end

endmodule
