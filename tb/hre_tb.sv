// -----------------------------------------------------------------------------
// hre_tb.sv  top-level self-checking testbench
// -----------------------------------------------------------------------------

`timescale 1ns / 1ps

module hre_tb;

  localparam int SCRIPT_DEPTH = 8192;
  localparam int SAMPLE_DEPTH = 98304;
  localparam int VALVE_DEPTH = 8192;
  localparam int SETTLE = 40;
  localparam int MAX_ERRORS = 20;
  localparam int ROUND_DEPTH = 256;
  localparam int FILL_ROUNDS = 320;
  localparam int BUSY_LINE = 5;
  localparam logic [6:0] ADDR_VALVE_MASK = 7'h11;

  // A write request passes two synchronizer flops and the strobe flop, so the
  // register takes its value on the fourth clk edge after the 40th rising
  // spi_sclk edge, as a read does in test mode.
  localparam int WRITE_TAKE_EDGES = 4;
  localparam int MASK_SETTLE = 12;

  // script operations
  localparam logic [7:0] OP_CONFIG = 8'h01;
  localparam logic [7:0] OP_WRITE = 8'h02;
  localparam logic [7:0] OP_READ = 8'h03;
  localparam logic [7:0] OP_POLL = 8'h04;
  localparam logic [7:0] OP_LINE = 8'h05;
  localparam logic [7:0] OP_DRAIN = 8'h06;
  localparam logic [7:0] OP_STEP = 8'h07;
  localparam logic [7:0] OP_WAIT = 8'h08;
  localparam logic [7:0] OP_RESET = 8'h09;
  localparam logic [7:0] OP_IRQ = 8'h0A;
  localparam logic [7:0] OP_FRAME = 8'h0B;
  localparam logic [7:0] OP_MODE = 8'h0C;
  localparam logic [7:0] OP_MARK = 8'h0D;
  localparam logic [7:0] OP_RANGE = 8'h0E;
  localparam logic [7:0] OP_SHIFT = 8'h0F;
  localparam logic [7:0] OP_RESET_FRAME = 8'h10;
  localparam logic [7:0] OP_PHASE = 8'h11;
  localparam logic [7:0] OP_PAUSE = 8'h12;
  localparam logic [7:0] OP_ROUNDS = 8'h13;
  localparam logic [7:0] OP_CAPTURE = 8'h14;
  localparam logic [7:0] OP_EDGE_WRITE = 8'h15;
  localparam logic [7:0] OP_TIMED_LINE = 8'h16;
  localparam logic [7:0] OP_TIMED_WRITE = 8'h17;
  localparam logic [7:0] OP_TIMED_READ = 8'h18;
  localparam logic [7:0] OP_TIMED_GO = 8'h19;
  localparam logic [7:0] OP_FILL_SEARCH = 8'h1A;
  localparam logic [7:0] OP_END = 8'hFF;

  // SPI edges from the fall of spi_cs_n, in ns
  localparam real EDGE_8_NS = 750.0;
  localparam real EDGE_40_NS = 3950.0;
  localparam real TIMED_MARGIN_NS = 500.0;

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
  logic        enc_a = 1'b0;
  logic        enc_b = 1'b0;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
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
    .enc_a    (enc_a),
    .enc_b    (enc_b),
    .test_mode(test_mode),
    .scan_en  (scan_en),
    .valve    (valve),
    .spi_miso (spi_miso),
    .spi_irq  (spi_irq)
  );

  // ---------------------------------------------------------------------------
  // run set-up
  // ---------------------------------------------------------------------------

  string       test;
  string       folder;
  string       period_text;
  real         period_ns = 10.0;
  real         cam_phase_ns = 3.3;
  logic        clocks_on = 1'b0;
  int          errors = 0;
  longint      cycle = 0;
  int          step_index = 0;
  int          reads_checked = 0;
  int          valve_checks = 0;
  int          phase_changes = 0;
  int          test_rounds = 0;
  int          mask_checks = 0;
  int          timed_writes = 0;

  logic [159:0] script [SCRIPT_DEPTH];
  logic [11:0]  samples [SAMPLE_DEPTH];
  logic [35:0]  valve_table [VALVE_DEPTH];
  logic [7:0]   round_plan [ROUND_DEPTH];

  task automatic fail(input string message);
    errors++;
    $display("ERROR at %0.1f ns: %s", $realtime, message);
    if (errors >= MAX_ERRORS) finish_run();
  endtask

  task automatic finish_run();
    $display("checked: %0d register reads, %0d encoder steps, %0d valve cycles, %0d valve phase changes, %0d test rounds",
             reads_checked, step_index, valve_checks, phase_changes, test_rounds);
    $display("checked: %0d cycles under a valve mask, %0d timed mask writes", mask_checks, timed_writes);
    $display("checked: %0d timed windows", timed_windows);
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
      $error("hre_tb: %0d errors in test %s", errors, test);
    end
    $finish;
    wait (1'b0);
  endtask

  // ---------------------------------------------------------------------------
  // clocks
  // ---------------------------------------------------------------------------

  // Both clocks count from one time base, so cam_clk stays locked at half rate.
  initial begin
    wait (clocks_on);
    forever begin
      clk = 1'b1;
      #(period_ns / 2.0);
      clk = 1'b0;
      #(period_ns / 2.0);
    end
  end

  // A camera stall skips whole cam_clk periods, so the phase to clk is kept.
  int cam_skip = 0;

  initial begin
    wait (clocks_on);
    #(cam_phase_ns);
    forever begin
      if (cam_skip > 0) begin
        cam_skip--;
        #(2.0 * period_ns);
      end else begin
        cam_clk = 1'b1;
        #(period_ns);
        cam_clk = 1'b0;
        #(period_ns);
      end
    end
  end

  realtime clk_rise_time = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    clk_rise_time = $realtime;
  end

  // watchdog
  initial begin
    wait (clocks_on);
    #(period_ns * 210000.0);
    fail("watchdog: the run did not end");
    finish_run();
  end

  // ---------------------------------------------------------------------------
  // valve checker
  // ---------------------------------------------------------------------------

  logic        armed = 1'b0;
  logic [15:0] valve_expect = 16'd0;
  logic [15:0] valve_care = 16'hFFFF;

  always @(negedge clk) begin
    if (armed) begin
      valve_checks <= valve_checks + 1;
      if (((valve ^ valve_expect) & valve_care) !== 16'd0) begin
        fail($sformatf("valve %04h, expected %04h (care %04h) in slot step %0d", valve, valve_expect,
                       valve_care, step_index));
        armed = 1'b0;
      end
    end
  end

  task automatic arm(input logic [15:0] expect_mask, input logic [15:0] care);
    valve_expect = expect_mask;
    valve_care = care;
    armed = 1'b1;
  endtask

  // ---------------------------------------------------------------------------
  // valve mask
  // ---------------------------------------------------------------------------

  // Valves that VALVE_MASK lets fire. While a write is on its way both the old
  // and the new set are allowed, and rst_n allows every valve at once.
  logic [15:0] mask_allowed = 16'hFFFF;

  // Leaving test mode keeps the scan bits in the valve register until the next
  // rst_n, and the valves are not defined there, so the check rests from the
  // cycle in which test_mode falls to the release.
  logic        scan_exit = 1'b0;

  always @(posedge rst_n) scan_exit = 1'b0;

  always @(negedge clk) begin
    if (!test_mode && !scan_exit && mask_allowed !== 16'hFFFF) begin
      mask_checks <= mask_checks + 1;
      if ((valve & ~mask_allowed) !== 16'd0) begin
        fail($sformatf("valve %04h with mask %04h: a masked valve fires", valve, mask_allowed));
        mask_allowed = 16'hFFFF;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // valve load phase
  // ---------------------------------------------------------------------------

  logic        phase_check = 1'b0;
  longint      release_cycle = 0;
  logic [15:0] valve_last = 16'd0;

  always @(negedge clk) begin
    if (phase_check && valve !== valve_last) begin
      phase_changes <= phase_changes + 1;
      if (((cycle - release_cycle - 1) % 2) != 1)
        fail($sformatf("valve changed on clk edge %0d after rst_n release, an even edge",
                       cycle - release_cycle - 1));
    end
    valve_last <= valve;
  end

  // ---------------------------------------------------------------------------
  // camera
  // ---------------------------------------------------------------------------

  int     line_offset [$];
  int     line_length [$];
  int     line_pause_at [$];
  int     line_pause_periods [$];
  int     pause_at [2] = '{-1, -1};
  int     pause_periods [2] = '{0, 0};
  int     lines_queued = 0;
  int     lines_started = 0;
  int     lines_middle = 0;
  int     lines_done = 0;
  logic   measure = 1'b0;
  longint line_start_cycle [$];
  realtime line_start_time [$];
  realtime sample0_time [$];

  initial begin
    int offset;
    int length;
    int stall_at [2];
    int stall_periods [2];
    wait (clocks_on);
    forever begin
      wait (line_offset.size() > 0);
      offset = line_offset.pop_front();
      length = line_length.pop_front();
      for (int k = 0; k < 2; k++) begin
        stall_at[k] = line_pause_at.pop_front();
        stall_periods[k] = line_pause_periods.pop_front();
      end
      for (int i = 0; i < length; i++) begin
        @(negedge cam_clk);
        cam_lval = 1'b1;
        cam_data = samples[offset + i];
        // stall with cam_lval high: the sample is held over the skipped edges
        for (int k = 0; k < 2; k++) if (i == stall_at[k]) cam_skip = stall_periods[k];
        if (i == 0) begin
          lines_started++;
          sample0_time.push_back($realtime);
          if (measure) begin
            line_start_cycle.push_back(cycle);
            line_start_time.push_back($realtime);
          end
        end
        if (i == length / 2) lines_middle++;
      end
      @(negedge cam_clk);
      cam_lval = 1'b0;
      cam_data = 12'($urandom);
      if (length < 1) lines_middle++;
      lines_done++;
    end
  end

  // ---------------------------------------------------------------------------
  // encoder
  // ---------------------------------------------------------------------------

  logic [1:0] encoder_phase = 2'd0;

  // forward order of (a, b): 00, 10, 11, 01
  function automatic logic [1:0] encoder_pins(input logic [1:0] phase);
    case (phase)
      2'd0: return 2'b00;
      2'd1: return 2'b10;
      2'd2: return 2'b11;
      default: return 2'b01;
    endcase
  endfunction

  task automatic encoder_step(input int kind, input int spacing);
    logic [1:0] pins;
    logic [35:0] entry;
    armed = 1'b0;
    case (kind)
      0: encoder_phase = encoder_phase + 2'd1;
      1: encoder_phase = encoder_phase - 2'd1;
      default: encoder_phase = encoder_phase + 2'd2;
    endcase
    pins = encoder_pins(encoder_phase);
    #(period_ns * 0.37);
    enc_a = pins[1];
    enc_b = pins[0];
    entry = valve_table[step_index];
    step_index++;
    repeat (SETTLE) @(posedge clk);
    if (entry[32] === 1'b1) arm(entry[15:0], entry[31:16]);
    if (spacing > SETTLE) repeat (spacing - SETTLE) @(posedge clk);
  endtask

  // ---------------------------------------------------------------------------
  // SPI master, mode 0
  // ---------------------------------------------------------------------------

  realtime cs_rise_time = 0;

  // last rising spi_sclk of a frame
  longint  last_edge_cycle = 0;
  realtime last_edge_phase = 0;

  task automatic spi_frame(input int count, input logic [63:0] bits, output logic [63:0] received);
    received = 64'd0;
    while ($realtime - cs_rise_time < 100.0) #1;
    spi_cs_n = 1'b0;
    spi_mosi = bits[count - 1];
    #50;
    for (int i = 0; i < count; i++) begin
      received = {received[62:0], spi_miso};
      spi_sclk = 1'b1;
      if (i == count - 1) begin
        last_edge_cycle = cycle;
        last_edge_phase = $realtime - clk_rise_time;
      end
      #50;
      spi_sclk = 1'b0;
      if (i < count - 1) begin
        spi_mosi = bits[count - 2 - i];
        #50;
      end
    end
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
    cs_rise_time = $realtime;
  endtask

  task automatic spi_write(input logic [6:0] address, input logic [31:0] data);
    logic [63:0] received;
    spi_frame(40, {24'd0, 1'b0, address, data}, received);
  endtask

  // The mask checker allows the old and new valves for MASK_SETTLE cycles
  // after the frame, which covers the take and the next load edge.
  task automatic register_write(input logic [6:0] address, input logic [31:0] data);
    if (address != ADDR_VALVE_MASK) begin
      spi_write(address, data);
    end else begin
      mask_allowed = mask_allowed | data[15:0];
      spi_write(address, data);
      repeat (MASK_SETTLE) @(posedge clk);
      mask_allowed = data[15:0];
    end
  endtask

  task automatic spi_read(input logic [6:0] address, output logic [31:0] data);
    logic [63:0] received;
    spi_frame(48, {16'd0, 1'b1, address, 40'd0}, received);
    data = received[31:0];
    if (received[47:32] !== 16'd0)
      fail($sformatf("spi_miso not 0 outside read data: %04h", received[47:32]));
  endtask

  // ---------------------------------------------------------------------------
  // script operations
  // ---------------------------------------------------------------------------

  task automatic do_line(input int steps, input int offset, input int length, input int kind,
                         input int spacing);
    int id;
    id = lines_queued;
    lines_queued++;
    line_offset.push_back(offset);
    line_length.push_back(length);
    for (int k = 0; k < 2; k++) begin
      line_pause_at.push_back(pause_at[k]);
      line_pause_periods.push_back(pause_periods[k]);
      pause_at[k] = -1;
      pause_periods[k] = 0;
    end
    wait (lines_middle > id);
    for (int i = 0; i < steps; i++) encoder_step(kind, spacing);
  endtask

  // The release comes offset_ps after a clk edge: the next one (align 0), or the
  // first (1) or second (2) after a rising cam_clk edge.
  task automatic do_reset(input int align, input int offset_ps, input int low_ns);
    if (align != 0) @(posedge cam_clk);
    @(posedge clk);
    if (align == 2) @(posedge clk);
    #(offset_ps / 1000.0);
    rst_n = 1'b0;
    mask_allowed = 16'hFFFF;
    #(low_ns);
    rst_n = 1'b1;
    release_cycle = cycle;
  endtask

  task automatic do_reset_frame(input int edges, input logic [63:0] bits);
    logic [63:0] received;
    rst_n = 1'b0;
    mask_allowed = 16'hFFFF;
    #150;
    fork
      spi_frame(40, bits, received);
      begin
        repeat (edges) @(posedge spi_sclk);
        #20;
        rst_n = 1'b1;
        release_cycle = cycle;
      end
    join
  endtask

  // In test mode valve[12] is the round phase, high in slots 0 and 1 of every
  // four-cycle round. The shift power window is printed in whole rounds and
  // starts only after FILL_ROUNDS, when the random fill has passed through the
  // longest chain (308 flops), because the chains still hold their reset
  // values before that and toggle less.
  task automatic do_shift(input int cycles);
    int rises = 0;
    int high = 0;
    longint last_rise = -1;
    logic previous = 1'b0;
    realtime window_start = 0;
    realtime window_end = 0;
    repeat (16) @(negedge clk) cam_data = 12'($urandom);
    previous = valve[12];
    for (int i = 0; i < cycles; i++) begin
      @(negedge clk);
      cam_data = 12'($urandom);
      if (valve[15:13] !== 3'b000) fail($sformatf("valve[15:13] %b in shift", valve[15:13]));
      if (valve[12] !== 1'b0 && valve[12] !== 1'b1) fail("round phase unknown");
      if (valve[12] === 1'b1) begin
        high++;
        if (previous === 1'b0) begin
          if (last_rise >= 0 && cycle - last_rise != 4)
            fail($sformatf("round phase rose after %0d cycles, expected 4", cycle - last_rise));
          last_rise = cycle;
          rises++;
          if (rises == FILL_ROUNDS) window_start = $realtime - period_ns / 2.0;
          window_end = $realtime - period_ns / 2.0;
        end
      end else begin
        if (previous === 1'b1 && last_rise >= 0 && high != 2) fail($sformatf("round phase high for %0d cycles, expected 2", high));
        high = 0;
      end
      previous = valve[12];
    end
    if (rises < cycles / 4 - 1) fail($sformatf("round phase rose %0d times in %0d cycles", rises, cycles));

    // shift power window
    if (rises <= FILL_ROUNDS) begin
      fail($sformatf("%0d shift rounds, too few for a power window after %0d fill rounds", rises, FILL_ROUNDS));
    end else begin
      $display("shift window: %0d whole rounds after %0d fill rounds", rises - FILL_ROUNDS, FILL_ROUNDS);
      $display("FIGURE shift_start_ns %0.0f", window_start);
      $display("FIGURE shift_end_ns %0.0f", window_end);
    end
  endtask

  // A test-mode frame out of rst_n, played from the round plan: pins driven in
  // slot 2 of every round, spi_miso and the round phase checked in every slot a
  // quarter period after the clk edge, before a group clock can fall.
  task automatic do_capture(input int rounds, input logic [7:0] start_pins, input int low_ns);
    logic [7:0] entry;
    armed = 1'b0;
    phase_check = 1'b0;
    scan_en = start_pins[7];
    spi_cs_n = start_pins[6];
    spi_mosi = start_pins[5];
    spi_sclk = 1'b0;
    @(posedge clk);
    #3;
    rst_n = 1'b0;
    mask_allowed = 16'hFFFF;
    #(low_ns);
    rst_n = 1'b1;
    release_cycle = cycle;
    for (int r = 0; r < rounds; r++) begin
      entry = round_plan[r];
      for (int s = 0; s < 4; s++) begin
        if (r != 0 || s != 0) @(posedge clk);
        #(period_ns / 4.0);
        if (valve[12] !== (s < 2)) fail($sformatf("round %0d slot %0d: round phase %b", r, s, valve[12]));
        if (valve[15:13] !== 3'b000) fail($sformatf("round %0d slot %0d: valve[15:13] %b", r, s, valve[15:13]));
        if (spi_miso !== entry[s])
          fail($sformatf("round %0d slot %0d: spi_miso %b, expected %b", r, s, spi_miso, entry[s]));
        if (s == 2) begin
          scan_en = entry[7];
          spi_cs_n = entry[6];
          spi_mosi = entry[5];
        end
      end
      test_rounds++;
    end
    scan_en = 1'b0;
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
    cs_rise_time = $realtime;
  endtask

  // A write timed so that the register takes it on a valve load edge
  // (position 0) or on the edge before one (position 1). The 40th rising
  // spi_sclk comes 0.3 period after a clk edge. A load edge that meets the
  // write still loads the old mask, so the valves show the old word up to the
  // first load edge after the write and the new word from there on.
  task automatic edge_write(input int position, input logic [6:0] address, input logic [31:0] data,
                            input logic [15:0] old_word, input logic [15:0] new_word);
    real     lead;
    real     offset;
    longint  ahead;
    longint  last_edge;
    longint  taken;
    longint  change;
    realtime phase;
    logic [15:0] wanted;
    timed_writes++;
    arm(old_word, 16'hFFFF);
    if (address == ADDR_VALVE_MASK) mask_allowed = mask_allowed | data[15:0];

    // frame start against the clk edges
    lead = 50.0 + 39.0 * 100.0;
    offset = 0.3 * period_ns - lead;
    offset = offset - period_ns * $floor(offset / period_ns);
    ahead = longint'($floor((offset + lead) / period_ns)) + WRITE_TAKE_EDGES + 1;
    repeat (12) @(negedge clk);
    while (((cycle + ahead - release_cycle) % 2) != position) @(negedge clk);
    #(period_ns / 2.0 + offset);

    fork
      spi_write(address, data);
      begin
        wait (spi_cs_n === 1'b0);
        repeat (40) @(posedge spi_sclk);
        armed = 1'b0;
        last_edge = cycle;
        phase = $realtime - clk_rise_time;
        taken = last_edge + WRITE_TAKE_EDGES;
        change = ((taken - release_cycle) % 2 == 0) ? taken + 2 : taken + 1;
        if (phase < 0.15 * period_ns || phase > 0.85 * period_ns || ((taken - release_cycle) % 2) != position)
          fail($sformatf("timed write: 40th spi_sclk edge %0.2f ns after clk edge %0d, not at position %0d",
                         phase, last_edge, position));
        for (int j = 0; j <= 8; j++) begin
          @(negedge clk);
          wanted = (cycle < change) ? old_word : new_word;
          if (valve !== wanted) begin
            fail($sformatf("write taken on clk edge %0d, %0d after rst_n release: valve %04h on edge %0d, expected %04h",
                           taken, taken - release_cycle, valve, cycle, wanted));
            break;
          end
        end
      end
    join
    if (address == ADDR_VALVE_MASK) mask_allowed = data[15:0];
  endtask

  // ---------------------------------------------------------------------------
  // timed windows
  // ---------------------------------------------------------------------------

  // Events of a window count core cycles from sample 0 of a line that would
  // start at the reference, a falling cam_clk edge. The 40th rising spi_sclk
  // edge of a write, the 8th of a read and the 4th rising cam_clk edge of a
  // line then share one phase to clk, so their core cycles differ exactly by
  // the listed offsets. A window without lines takes its reference 3 ns after
  // a clk edge.
  int          timed_line_offset [$];
  int          timed_line_length [$];
  int          timed_line_at [$];
  int          timed_line_steps [$];
  int          timed_frame_kind [$];
  int          timed_frame_at [$];
  logic [6:0]  timed_frame_address [$];
  logic [31:0] timed_frame_data [$];
  logic [31:0] timed_frame_mask [$];
  logic [31:0] timed_read_values [$];
  // 40th rising spi_sclk edge of each write
  longint      write_edge_cycle [$];
  realtime     write_edge_phase [$];
  int          timed_windows = 0;

  task automatic timed_window(input int index);
    realtime reference;
    realtime origin;
    realtime earliest;
    realtime start;
    realtime phase;
    int      first_id;
    int      lines;
    int      frames;
    logic [31:0] data;
    timed_windows++;
    timed_read_values.delete();
    write_edge_cycle.delete();
    write_edge_phase.delete();
    lines = timed_line_at.size();
    frames = timed_frame_at.size();
    wait (lines_done == lines_queued);

    if (lines > 0) begin
      phase = cam_phase_ns - period_ns * $floor(cam_phase_ns / period_ns);
      if (phase < 1.5 || phase > period_ns - 1.5)
        fail($sformatf("op %0d: cam_clk edges %0.2f ns from clk edges, too close for a timed window", index, phase));
      @(negedge cam_clk);
      reference = $realtime;
      origin = reference + 7.0 * period_ns;
    end else begin
      @(posedge clk);
      #3.0;
      reference = $realtime;
      origin = reference;
    end

    // first event no earlier than the margin, in whole cam_clk periods
    earliest = 0.0;
    for (int k = 0; k < lines; k++)
      if (timed_line_at[k] * period_ns - period_ns < earliest) earliest = timed_line_at[k] * period_ns - period_ns;
    for (int k = 0; k < frames; k++) begin
      start = (origin - reference) + timed_frame_at[k] * period_ns - (timed_frame_kind[k] == 0 ? EDGE_40_NS : EDGE_8_NS);
      if (start < earliest) earliest = start;
    end
    reference = reference + 2.0 * period_ns * $ceil((TIMED_MARGIN_NS - earliest) / (2.0 * period_ns));
    origin = (lines > 0) ? reference + 7.0 * period_ns : reference;
    first_id = lines_queued;

    fork
      begin
        for (int k = 0; k < lines; k++) begin
          start = reference + timed_line_at[k] * period_ns - period_ns;
          if (start < $realtime) fail($sformatf("op %0d: timed line %0d late", index, k));
          else #(start - $realtime);
          if (lines_done != lines_queued) fail($sformatf("op %0d: timed line %0d meets a line in flight", index, k));
          lines_queued++;
          line_offset.push_back(timed_line_offset[k]);
          line_length.push_back(timed_line_length[k]);
          for (int j = 0; j < 2; j++) begin
            line_pause_at.push_back(-1);
            line_pause_periods.push_back(0);
          end
        end
      end
      begin
        for (int k = 0; k < lines; k++) begin
          if (timed_line_steps[k] > 0) begin
            wait (lines_middle > first_id + k);
            for (int j = 0; j < timed_line_steps[k]; j++) encoder_step(0, 200);
          end
        end
      end
      begin
        for (int k = 0; k < frames; k++) begin
          start = origin + timed_frame_at[k] * period_ns - (timed_frame_kind[k] == 0 ? EDGE_40_NS : EDGE_8_NS);
          if (start < $realtime || start - cs_rise_time < 100.0) begin
            fail($sformatf("op %0d: timed frame %0d cannot start in time", index, k));
          end else begin
            #(start - $realtime);
          end
          if (timed_frame_kind[k] == 0) begin
            spi_write(timed_frame_address[k], timed_frame_data[k]);
            write_edge_cycle.push_back(last_edge_cycle);
            write_edge_phase.push_back(last_edge_phase);
          end else begin
            spi_read(timed_frame_address[k], data);
            timed_read_values.push_back(data);
            if (timed_frame_mask[k] != 32'd0) reads_checked++;
            if ((data & timed_frame_mask[k]) !== timed_frame_data[k])
              fail($sformatf("op %0d: timed read at cycle %0d: register %02h read %08h, expected %08h (mask %08h)",
                             index, timed_frame_at[k], timed_frame_address[k], data, timed_frame_data[k],
                             timed_frame_mask[k]));
          end
        end
      end
    join
    wait (lines_done == lines_queued);

    for (int k = 0; k < lines; k++) begin
      start = reference + timed_line_at[k] * period_ns;
      if (sample0_time[first_id + k] - start > 0.001 || start - sample0_time[first_id + k] > 0.001)
        fail($sformatf("op %0d: timed line %0d started at %0.3f ns, planned %0.3f ns", index, k,
                       sample0_time[first_id + k], start));
    end
    timed_line_offset.delete();
    timed_line_length.delete();
    timed_line_at.delete();
    timed_line_steps.delete();
    timed_frame_kind.delete();
    timed_frame_at.delete();
    timed_frame_address.delete();
    timed_frame_data.delete();
    timed_frame_mask.delete();
  endtask

  // ---------------------------------------------------------------------------
  // idle fill time
  // ---------------------------------------------------------------------------

  localparam logic [6:0] ADDR_STATUS = 7'h02;
  localparam logic [6:0] ADDR_FILL = 7'h0B;
  localparam logic [31:0] WRITE_PENDING = 32'h0000_0001;
  localparam logic [31:0] WRITE_REFUSED = 32'h0000_0002;
  localparam int FILL_POLLS = 40;

  task automatic timed_frame(input int kind, input int at, input logic [6:0] address, input logic [31:0] data);
    timed_frame_kind.push_back(kind);
    timed_frame_at.push_back(at);
    timed_frame_address.push_back(address);
    timed_frame_data.push_back(data);
    timed_frame_mask.push_back(32'd0);
  endtask

  // A FILL taken in cycle 0 of a timed window and a second one in cycle
  // offset. STATUS is read in cycle check_at, where the first must be pending,
  // and read_after cycles after the second post, whose WRITE_REFUSED tells
  // whether it was accepted. The reads are left unchecked by the window and
  // judged here. ok stays 0 when the probe could not be made, which has then
  // been reported as an error.
  task automatic fill_probe(input int index, input int offset, input int check_at, input int read_after,
                            output logic accepted, output logic ok);
    int          errors_before;
    int          polls;
    logic [31:0] first;
    logic [31:0] second;
    logic [31:0] data;
    ok = 1'b0;
    accepted = 1'b0;
    errors_before = errors;

    // the two posts and their reads
    timed_frame(0, 0, ADDR_FILL, 32'd1);
    timed_frame(1, check_at, ADDR_STATUS, 32'd0);
    timed_frame(0, offset, ADDR_FILL, 32'd1);
    timed_frame(1, offset + read_after, ADDR_STATUS, 32'd0);
    timed_window(index);
    if (errors != errors_before) return;

    // both writes on their planned cycles
    if (write_edge_cycle.size() != 2 || timed_read_values.size() != 2) begin
      fail($sformatf("op %0d: fill probe at %0d saw %0d write and %0d read frames, not 2 and 2", index, offset,
                     write_edge_cycle.size(), timed_read_values.size()));
      return;
    end
    for (int k = 0; k < 2; k++) begin
      if (write_edge_phase[k] < 0.15 * period_ns || write_edge_phase[k] > 0.85 * period_ns) begin
        fail($sformatf("op %0d: fill probe at %0d: 40th spi_sclk edge %0.2f ns after a clk edge", index, offset,
                       write_edge_phase[k]));
        return;
      end
    end
    if (write_edge_cycle[1] - write_edge_cycle[0] != offset) begin
      fail($sformatf("op %0d: fill probe at %0d: second FILL taken %0d cycles after the first", index, offset,
                     write_edge_cycle[1] - write_edge_cycle[0]));
      return;
    end

    // first post pending, second refused or pending
    first = timed_read_values[0];
    second = timed_read_values[1];
    reads_checked += 2;
    if ((first & (WRITE_PENDING | WRITE_REFUSED)) !== WRITE_PENDING) begin
      fail($sformatf("op %0d: fill probe at %0d: STATUS %08h in cycle %0d, the first FILL is not pending", index,
                     offset, first, check_at));
      return;
    end
    if ((second & (WRITE_PENDING | WRITE_REFUSED)) === 32'd0 || $isunknown(second[1:0])) begin
      fail($sformatf("op %0d: fill probe at %0d: STATUS %08h after the second FILL, neither refused nor pending",
                     index, offset, second));
      return;
    end
    accepted = (second[1] === 1'b0);

    // port idle and WRITE_REFUSED clear for the next probe
    polls = 0;
    do begin
      spi_read(ADDR_STATUS, data);
      polls++;
    end while ((data & WRITE_PENDING) !== 32'd0 && polls < FILL_POLLS);
    if ((data & WRITE_PENDING) !== 32'd0) begin
      fail($sformatf("op %0d: fill probe at %0d: WRITE_PENDING still set after %0d reads", index, offset, polls));
      return;
    end
    if (!accepted) spi_write(ADDR_STATUS, WRITE_REFUSED);
    $display("fill probe: second FILL %0d cycles after the first %s", offset, accepted ? "accepted" : "refused");
    ok = 1'b1;
  endtask

  // Binary search for the first offset at which the second FILL is accepted.
  // Only the ends of the range are assumed, and a search that never saw an
  // acceptance or a refusal probes that end before it reports a figure. The
  // figure must equal the model's fill time carried in the script.
  task automatic fill_time_search(input int index, input int low, input int high, input int check_at,
                                  input int read_after, input int expected);
    int   refused_at;
    int   accepted_at;
    int   middle;
    int   probes;
    logic refused_seen;
    logic accepted_seen;
    logic accepted;
    logic ok;
    refused_at = low;
    accepted_at = high;
    refused_seen = 1'b0;
    accepted_seen = 1'b0;
    probes = 0;
    if (expected <= low || expected > high) begin
      fail($sformatf("op %0d: expected fill time %0d outside the search range %0d to %0d", index, expected, low,
                     high));
      return;
    end

    while (accepted_at - refused_at > 1) begin
      middle = (refused_at + accepted_at) / 2;
      fill_probe(index, middle, check_at, read_after, accepted, ok);
      probes++;
      if (!ok) return;
      if (accepted) begin
        accepted_at = middle;
        accepted_seen = 1'b1;
      end else begin
        refused_at = middle;
        refused_seen = 1'b1;
      end
    end

    // range ends
    if (!accepted_seen) begin
      fill_probe(index, high, check_at, read_after, accepted, ok);
      probes++;
      if (!ok) return;
      if (!accepted) begin
        fail($sformatf("op %0d: no second FILL accepted up to %0d cycles after the first", index, high));
        return;
      end
    end
    if (!refused_seen) begin
      fill_probe(index, low, check_at, read_after, accepted, ok);
      probes++;
      if (!ok) return;
      if (accepted) begin
        fail($sformatf("op %0d: a second FILL %0d cycles after the first is accepted, below the search range",
                       index, low));
        return;
      end
    end

    $display("fill search: %0d probes, refused at %0d, accepted at %0d cycles after the first FILL", probes,
             refused_at, accepted_at);
    $display("FIGURE fill_time_idle %0d", accepted_at);
    if (accepted_at != expected) begin
      fail($sformatf("op %0d: idle fill time %0d cycles, the model gives %0d", index, accepted_at, expected));
    end
  endtask

  task automatic print_throughput();
    longint first;
    longint last;
    int count;
    real period;
    count = line_start_cycle.size();
    if (count < 2) begin
      fail("throughput: fewer than two lines measured");
      return;
    end
    first = line_start_cycle[0];
    last = line_start_cycle[count - 1];
    period = real'(last - first) / real'(count - 1);
    $display("line period %0.1f clk cycles over %0d lines", period, count);
    $display("FIGURE lines_per_s %0.1f", 1.0e9 / (period * 10.0));
    if (1.0e9 / (period * 10.0) < 12200.0) fail("throughput below 12,200 lines/s");

    // The functional power window is one line period, that of the line that
    // toggled the most flops in a gate-level run of the workload.
    if (count <= BUSY_LINE) begin
      fail($sformatf("%0d lines measured, none after line %0d for the power window", count, BUSY_LINE));
    end else begin
      $display("FIGURE busy_line_start_ns %0.0f", line_start_time[BUSY_LINE - 1]);
      $display("FIGURE busy_line_end_ns %0.0f", line_start_time[BUSY_LINE]);
    end
  endtask

  task automatic run_op(input int index);
    logic [7:0]  code;
    logic [7:0]  flags;
    logic [15:0] a;
    logic [31:0] b;
    logic [31:0] c;
    logic [31:0] d;
    logic [31:0] e;
    logic [31:0] data;
    logic [63:0] received;
    logic [95:0] words;
    logic        quiet;
    int          tries;
    {code, flags, a, b, c, d, e} = script[index];
    quiet = flags[7];
    if (!quiet) armed = 1'b0;
    case (code)
      OP_CONFIG: ;
      OP_WRITE: register_write(a[6:0], b);
      OP_READ: begin
        spi_read(a[6:0], data);
        reads_checked++;
        if ((data & c) !== b)
          fail($sformatf("op %0d: register %02h read %08h, expected %08h (mask %08h)", index, a, data, b, c));
      end
      OP_RANGE: begin
        spi_read(a[6:0], data);
        reads_checked++;
        if ((data & d) < b || (data & d) > c)
          fail($sformatf("op %0d: register %02h read %08h, expected %0d to %0d", index, a, data, b, c));
      end
      OP_POLL: begin
        tries = 0;
        do begin
          spi_read(a[6:0], data);
          tries++;
        end while ((data & c) !== b && tries < d);
        if ((data & c) !== b)
          fail($sformatf("op %0d: register %02h still %08h after %0d reads, waiting for %08h (mask %08h)",
                         index, a, data, tries, b, c));
      end
      OP_LINE: do_line(a, b, c, d[31:24], d[23:0]);
      OP_PAUSE: begin
        pause_at = '{int'(b[15:0]), int'(c[15:0])};
        pause_periods = '{int'(b[31:16]), int'(c[31:16])};
      end
      OP_DRAIN: begin
        wait (lines_done == lines_queued);
        repeat (d) @(posedge clk);
      end
      OP_STEP: for (int i = 0; i < a; i++) encoder_step(b, d);
      OP_WAIT: repeat (d) @(posedge clk);
      OP_RESET: do_reset(a, b, d);
      OP_RESET_FRAME: do_reset_frame(a, {b, c});
      OP_IRQ: begin
        repeat (8) @(posedge clk);
        if (spi_irq !== a[0]) fail($sformatf("op %0d: spi_irq %b, expected %b", index, spi_irq, a[0]));
      end
      OP_FRAME: spi_frame(a, {b, c}, received);
      OP_MODE: begin
        if (test_mode && !a[0]) scan_exit = 1'b1;
        test_mode = a[0];
        scan_en = a[1];
      end
      OP_SHIFT: do_shift(d);
      OP_ROUNDS: begin
        words = {d, c, b};
        for (int k = 0; k < 12; k++) if (int'(a) + k < ROUND_DEPTH) round_plan[int'(a) + k] = words[8*k +: 8];
      end
      OP_EDGE_WRITE: edge_write(a[7:0], a[14:8], b, c[15:0], c[31:16]);
      OP_TIMED_LINE: begin
        timed_line_steps.push_back(int'(a));
        timed_line_offset.push_back(int'(b));
        timed_line_length.push_back(int'(c));
        timed_line_at.push_back(int'(d));
      end
      OP_TIMED_WRITE, OP_TIMED_READ: begin
        timed_frame_kind.push_back(code == OP_TIMED_WRITE ? 0 : 1);
        timed_frame_address.push_back(a[6:0]);
        timed_frame_data.push_back(b);
        timed_frame_mask.push_back(c);
        timed_frame_at.push_back(int'(d));
      end
      OP_TIMED_GO: timed_window(index);
      OP_FILL_SEARCH: fill_time_search(index, int'(b), int'(c), int'(a), int'(d[15:0]), int'(d[31:16]));
      OP_CAPTURE: begin
        if (a > ROUND_DEPTH) fail($sformatf("op %0d: %0d rounds, more than the plan holds", index, a));
        else do_capture(a, b[7:0], d);
      end
      OP_PHASE: begin
        phase_check = a[0];
        if (!a[0] && phase_changes < b) fail($sformatf("only %0d valve changes seen", phase_changes));
      end
      OP_MARK: begin
        case (a)
          1: $display("FIGURE load_end_ns %0.0f", $realtime);
          2: measure = 1'b1;
          3: begin
            measure = 1'b0;
            print_throughput();
          end
          default: fail($sformatf("op %0d: unknown mark %0d", index, a));
        endcase
      end
      OP_END: finish_run();
      default: begin
        fail($sformatf("op %0d: unknown operation %02h, script missing or damaged", index, code));
        finish_run();
      end
    endcase
    if (e[31]) begin
      // steps settle inside encoder_step, and the valves are 0 through a reset
      if (code == OP_RESET || code == OP_RESET_FRAME || code == OP_STEP || code == OP_LINE) begin
        arm(e[15:0], 16'hFFFF);
      end else if (!quiet || !armed) begin
        repeat (SETTLE) @(posedge clk);
        arm(e[15:0], 16'hFFFF);
      end
    end else begin
      armed = 1'b0;
    end
  endtask

  // ---------------------------------------------------------------------------
  // main
  // ---------------------------------------------------------------------------

  initial begin
    if (!$value$plusargs("test=%s", test)) test = "workload";
    if ($value$plusargs("period_ns=%s", period_text)) period_ns = period_text.atoreal();
    folder = {"tests/cases/", test, "/"};
    for (int i = 0; i < SCRIPT_DEPTH; i++) script[i] = '0;
    $readmemh({folder, "script.mem"}, script);
    $readmemh({folder, "samples.mem"}, samples);
    $readmemh({folder, "valves.mem"}, valve_table);
    if (script[0][159:152] !== OP_CONFIG) begin
      $display("ERROR: no script for test %s in %s", test, folder);
      $display("BENCH FAIL");
      $error("hre_tb: no script");
      $finish;
    end
    cam_phase_ns = real'(script[0][127:96]) / 1000.0;
    $display("test %s, clk period %0.3f ns, cam_clk phase %0.3f ns", test, period_ns, cam_phase_ns);
    clocks_on = 1'b1;
    #(period_ns * 3.3);
    for (int i = 1; i < SCRIPT_DEPTH; i++) run_op(i);
    fail("script has no end");
    finish_run();
  end

endmodule
