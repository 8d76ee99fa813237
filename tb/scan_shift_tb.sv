// -----------------------------------------------------------------------------
// scan_shift_tb.sv  shift, capture and unload of the stitched netlist
// -----------------------------------------------------------------------------

`timescale 1ns/10ps

module scan_shift_tb;

  localparam int CHAINS = 12;
  localparam int GROUPS = 4;
  localparam int MARGIN = 16;
  localparam int SETTLE_ROUNDS = 4;
  localparam real PERIOD = 10.0;
  localparam real STROBE = 2.5;

  typedef enum int {SHIFT, IDLE, CAPTURE} round_kind_t;

  logic        cam_clk = 1'b0;
  logic        cam_lval = 1'b0;
  logic [11:0] cam_data = '0;
  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        spi_sclk = 1'b0;
  logic        spi_cs_n = 1'b1;
  logic        spi_mosi = 1'b0;
  logic        enc_a = 1'b0;
  logic        enc_b = 1'b0;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b1;
  wire  [15:0] valve;
  wire         spi_miso;
  wire         spi_irq;

  hre_chip dut (.*);

  always #(PERIOD / 2) clk = ~clk;

  bit camera_running = 1'b1;
  always begin
    #(PERIOD);
    cam_clk = camera_running ? ~cam_clk : 1'b0;
  end

  // group clock pins
  wire [GROUPS-1:0] group_clock;
  assign group_clock[0] = dut.\u_core/u_clock_root/u_gate0/u_cell .GCLK;
  assign group_clock[1] = dut.\u_core/u_clock_root/u_gate1/u_cell .GCLK;
  assign group_clock[2] = dut.\u_core/u_clock_root/u_gate2/u_cell .GCLK;
  assign group_clock[3] = dut.\u_core/u_clock_root/u_gate3/u_cell .GCLK;

  bit [GROUPS-1:0] pulse_seen;
  for (genvar g = 0; g < GROUPS; g++) begin : g_monitor
    always @(posedge group_clock[g]) pulse_seen[g] = 1'b1;
  end

  // ===========================================================================
  // Chain order file
  // ===========================================================================

  int length [CHAINS];
  bit macro_data [CHAINS][$];
  int longest;

  function automatic bit contains(string text, string part);
    for (int i = 0; i + part.len() <= text.len(); i++) begin
      if (text.substr(i, i + part.len() - 1) == part) return 1'b1;
    end
    return 1'b0;
  endfunction

  task automatic read_chains(string path);
    int file;
    string line;
    int chain;
    int position;
    int group;
    string name;
    file = $fopen(path, "r");
    if (file == 0) $fatal(1, "cannot open the chain order file %s", path);
    while ($fgets(line, file)) begin
      if (line.len() < 2) continue;
      if ($sscanf(line, " %d %d %s %d", chain, position, name, group) != 4) continue;
      if (chain < 0 || chain >= CHAINS) $fatal(1, "chain %0d in %s", chain, path);
      if (position != macro_data[chain].size()) $fatal(1, "chain %0d position %0d out of order", chain, position);
      if (group != chain / 3) $fatal(1, "chain %0d holds %s of group %0d", chain, name, group);
      // The pin register of a macro takes the macro's output, which the
      // model leaves unknown until the macro is read.
      macro_data[chain].push_back(contains(name, "rdata_q"));
    end
    $fclose(file);
    longest = 0;
    for (int c = 0; c < CHAINS; c++) begin
      length[c] = macro_data[c].size();
      if (length[c] == 0) $fatal(1, "chain %0d is empty in %s", c, path);
      if (length[c] > longest) longest = length[c];
    end
  endtask

  // ===========================================================================
  // Flop output toggles
  // ===========================================================================

  int  errors;
  int  toggles;
  real switched_ff;
  bit  weighted;
  real load_table [string];
  int  missing_loads;
  int  counters;

  // capacitance a flop output drives, one "instance fF" line each
  task automatic read_loads(string path);
    int file;
    string line;
    string name;
    real load_ff;
    file = $fopen(path, "r");
    if (file == 0) $fatal(1, "cannot open the load file %s", path);
    while ($fgets(line, file)) begin
      if (line.len() < 2 || line[0] == "#") continue;
      if ($sscanf(line, "%s %f", name, load_ff) != 2) $fatal(1, "unreadable line in %s: %s", path, line);
      load_table[name] = load_ff;
    end
    $fclose(file);
    weighted = 1'b1;
  endtask

  function automatic void flop_toggled(real load_ff);
    toggles++;
    switched_ff += load_ff;
  endfunction

  // path of the counter bound into the flop: scan_shift_tb.dut.NAME.u_toggles
  function automatic real flop_load(string path);
    string name;
    name = path.substr(18, path.len() - 11);
    if (!weighted) return 0.0;
    if (!load_table.exists(name)) begin
      missing_loads++;
      if (missing_loads <= 4) $error("no load given for flop %s", name);
      return 0.0;
    end
    return load_table[name];
  endfunction

  // ===========================================================================
  // Rounds
  // ===========================================================================

  int  slot;
  int  round_count;
  int  pulse_count [GROUPS][3];
  int  slot_toggles;
  real slot_switched_ff;

  // one strobe a clk cycle, STROBE after the edge that opens the slot
  task automatic strobe();
    @(posedge clk);
    #(STROBE);
    slot_toggles = toggles;
    slot_switched_ff = switched_ff;
    toggles = 0;
    switched_ff = 0.0;
    slot = (slot + 1) % 4;
    if (slot == 0) round_count++;
    if (valve[12] !== (slot <= 1)) begin
      errors++;
      $error("round %0d slot %0d: round phase on valve[12] is %b", round_count, slot, valve[12]);
    end
  endtask

  function automatic bit expect_pulse(round_kind_t kind, int group);
    case (kind)
      SHIFT:   return slot == group;
      CAPTURE: return slot == 0;
      default: return 1'b0;
    endcase
  endfunction

  task automatic check_pulses(round_kind_t kind);
    for (int g = 0; g < GROUPS; g++) begin
      if (pulse_seen[g]) pulse_count[g][kind]++;
      if (pulse_seen[g] !== expect_pulse(kind, g)) begin
        errors++;
        $error("round %0d (%s) slot %0d: group %0d pulse %b, expected %b",
               round_count, kind.name(), slot, g, pulse_seen[g], expect_pulse(kind, g));
      end
    end
    pulse_seen = '0;
  endtask

  // toggles by slot: rounds with random fill in every chain, the worst
  // shift round of the run, and the captures
  int    fill_rounds;
  int    fill_toggles [4];
  real   fill_switched_ff [4];
  int    worst_total = -1;
  int    worst_toggles [4];
  string worst_phase;
  int    worst_slot_toggles;
  int    round_toggles [4];
  real   round_switched_ff [4];
  int    captures;
  int    capture_toggles [2][4];
  real   capture_switched_ff [2][4];

  function automatic void tally_round(string phase, bit fill);
    int total = 0;
    for (int s = 0; s < 4; s++) begin
      total += round_toggles[s];
      if (round_toggles[s] > worst_slot_toggles) worst_slot_toggles = round_toggles[s];
      if (fill) begin
        fill_toggles[s] += round_toggles[s];
        fill_switched_ff[s] += round_switched_ff[s];
      end
    end
    if (fill) fill_rounds++;
    if (total > worst_total) begin
      worst_total = total;
      worst_toggles = round_toggles;
      worst_phase = phase;
    end
  endfunction

  // Shift rounds: after group g's edge the chains of group g are sampled at
  // their valve pins and take their next scan bit. scan_en falls in slot 2
  // of fall_round, two rounds before the last shift round. Rounds from
  // fill_from up to fall_round hold random bits in every chain.
  task automatic shift_rounds(string phase, int rounds, ref bit stream [CHAINS][$],
                              ref logic sample [CHAINS][$], input int fall_round, input int fill_from);
    for (int r = 0; r < rounds; r++) begin
      for (int s = 0; s < 4; s++) begin
        strobe();
        check_pulses(SHIFT);
        round_toggles[slot] = slot_toggles;
        round_switched_ff[slot] = slot_switched_ff;
        for (int c = 3 * slot; c < 3 * slot + 3; c++) begin
          sample[c].push_back(valve[c]);
          if (r + 1 < stream[c].size()) cam_data[c] = stream[c][r + 1];
        end
        if (r == fall_round && slot == 2) scan_en = 1'b0;
      end
      tally_round(phase, fill_from >= 0 && r >= fill_from && r < fall_round);
    end
  endtask

  task automatic other_round(round_kind_t kind, bit raise_scan_en);
    for (int s = 0; s < 4; s++) begin
      strobe();
      check_pulses(kind);
      if (kind == CAPTURE && captures < 2) begin
        capture_toggles[captures][slot] = slot_toggles;
        capture_switched_ff[captures][slot] = slot_switched_ff;
      end
      if (raise_scan_en && slot == 2) scan_en = 1'b1;
    end
    if (kind == CAPTURE) captures++;
  endtask

  // first scan bit of every chain, after the last edge of the round before
  task automatic first_bits(ref bit stream [CHAINS][$]);
    for (int c = 0; c < CHAINS; c++) cam_data[c] = stream[c][0];
  endtask

  // the tail of every chain after a capture, before the first shift edge
  task automatic tails(ref logic sample [CHAINS][$]);
    for (int c = 0; c < CHAINS; c++) sample[c].push_back(valve[c]);
  endtask

  // ===========================================================================
  // Checks
  // ===========================================================================

  // After shift edge k a chain of length L shows the bit taken at edge k-L+1.
  task automatic check_stream(string phase, ref bit stream [CHAINS][$], ref logic sample [CHAINS][$],
                              input int first);
    for (int c = 0; c < CHAINS; c++) begin
      int misses = 0;
      int checked = 0;
      for (int k = length[c] - 1; k < stream[c].size(); k++) begin
        logic seen = sample[c][first + k];
        checked++;
        if (seen !== stream[c][k - length[c] + 1]) begin
          if (misses < 4) $error("%s chain %0d: after edge %0d valve[%0d] is %b, expected %b",
                                 phase, c, k, c, seen, stream[c][k - length[c] + 1]);
          misses++;
        end
      end
      errors += misses;
      $display("%s  chain %2d  length %4d  %4d bits through, %0d wrong", phase, c, length[c], checked, misses);
    end
  endtask

  // captured content by chain position, from the unload samples
  task automatic captured(ref logic sample [CHAINS][$], ref logic content [CHAINS][$]);
    for (int c = 0; c < CHAINS; c++) begin
      content[c].delete();
      for (int p = 0; p < length[c]; p++) content[c].push_back(sample[c][length[c] - 1 - p]);
    end
  endtask

  // Slot s of a shift round is group s's edge. Switched capacitance is the
  // sum of the loads of the flops that toggled, given only with +loads.
  task automatic report_toggles();
    int  flops;
    int  round_mean;
    real mean;
    string switched;
    flops = 0;
    for (int c = 0; c < CHAINS; c++) flops += length[c];
    if (counters < flops) begin
      errors++;
      $error("toggle counters on %0d flops, fewer than the %0d chain flops", counters, flops);
    end
    if (fill_rounds == 0) begin
      errors++;
      $error("no shift round with random fill in every chain was counted");
      return;
    end
    round_mean = 0;
    for (int s = 0; s < 4; s++) round_mean += fill_toggles[s];
    $display("group  slot  flops  toggles  share  worst  switched  (shift, mean of %0d rounds with random fill; worst round of %s)",
             fill_rounds, worst_phase);
    for (int g = 0; g < GROUPS; g++) begin
      flops = 0;
      for (int c = 3 * g; c < 3 * g + 3; c++) flops += length[c];
      mean = real'(fill_toggles[g]) / fill_rounds;
      switched = weighted ? $sformatf("%6.2f pF", fill_switched_ff[g] / fill_rounds / 1000.0) : "     -";
      $display("group  %4d  %5d  %7.1f  %4.1f%%  %5d  %s", g, flops, mean,
               100.0 * fill_toggles[g] / round_mean, worst_toggles[g], switched);
    end
    $display("group  round        %7.1f         %5d  %s", real'(round_mean) / fill_rounds, worst_total,
             weighted ? $sformatf("%6.2f pF", (fill_switched_ff[0] + fill_switched_ff[1] + fill_switched_ff[2]
                                               + fill_switched_ff[3]) / fill_rounds / 1000.0) : "     -");
    $display("group  worst single slot %0d toggles, over all shift rounds", worst_slot_toggles);
    for (int s = 0; s < 4; s++) begin
      $display("capture  slot %0d  toggles %5d, %5d%s", s, capture_toggles[0][s], capture_toggles[1][s],
               weighted ? $sformatf("  switched %6.2f pF, %6.2f pF", capture_switched_ff[0][s] / 1000.0,
                                    capture_switched_ff[1][s] / 1000.0) : "");
    end
  endtask

  // ===========================================================================
  // Sequence
  // ===========================================================================

  bit   stream_a [CHAINS][$];
  bit   stream_c [CHAINS][$];
  bit   stream_e [CHAINS][$];
  logic sample_a [CHAINS][$];
  logic sample_c [CHAINS][$];
  logic sample_e [CHAINS][$];
  logic capture_1 [CHAINS][$];
  logic capture_2 [CHAINS][$];
  bit   load [CHAINS][$];

  initial begin
    string path;
    string load_path;
    int rounds;
    int changed;
    int unknown;
    int differ;
    int held;
    logic previous;

    if (!$value$plusargs("chains=%s", path)) path = "build/flow/scan_chains.txt";
    read_chains(path);
    if ($value$plusargs("loads=%s", load_path)) read_loads(load_path);
    rounds = 2 * longest + MARGIN;
    $display("chains from %s, longest %0d, %0d rounds a load", path, longest, rounds);

    // streams: a random prefix, then the load that stays in the chain
    for (int c = 0; c < CHAINS; c++) begin
      for (int k = 0; k < length[c]; k++) load[c].push_back($urandom_range(1));
      for (int k = 0; k < rounds - length[c]; k++) begin
        stream_a[c].push_back($urandom_range(1));
        stream_c[c].push_back($urandom_range(1));
      end
      for (int k = 0; k < length[c]; k++) begin
        stream_a[c].push_back(load[c][k]);
        stream_c[c].push_back(load[c][k]);
      end
      for (int k = 0; k < longest + MARGIN; k++) stream_e[c].push_back($urandom_range(1));
    end

    // functional reset with both clocks running, then test mode
    repeat (30) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    repeat (20) @(posedge clk);
    camera_running = 1'b0;
    @(posedge clk);
    #1;
    test_mode = 1'b1;

    // slot 0 is the first strobe with the round phase high
    slot = -1;
    previous = 1'b1;
    for (int cycle = 0; cycle < 16 && slot < 0; cycle++) begin
      @(posedge clk);
      #(STROBE);
      if (valve[12] === 1'b1 && previous === 1'b0) slot = 0;
      previous = valve[12];
    end
    if (slot < 0) $fatal(1, "no round phase on valve[12] after test mode");
    for (int s = 1; s < 4; s++) strobe();
    pulse_seen = '0;
    for (int g = 0; g < GROUPS; g++) pulse_count[g] = '{0, 0, 0};

    for (int r = 0; r < SETTLE_ROUNDS; r++) other_round(SHIFT, 1'b0);
    first_bits(stream_a);

    // load, capture, unload with the same load again, capture, unload
    shift_rounds("load 1", rounds, stream_a, sample_a, rounds - 2, longest);
    other_round(IDLE, 1'b1);
    other_round(CAPTURE, 1'b0);
    for (int s = 0; s < 4; s++) begin
      strobe();
      check_pulses(IDLE);
      if (slot == 3) begin
        tails(sample_c);
        first_bits(stream_c);
      end
    end
    shift_rounds("load 2", rounds, stream_c, sample_c, rounds - 2, -1);
    other_round(IDLE, 1'b1);
    other_round(CAPTURE, 1'b0);
    for (int s = 0; s < 4; s++) begin
      strobe();
      check_pulses(IDLE);
      if (slot == 3) begin
        tails(sample_e);
        first_bits(stream_e);
      end
    end
    shift_rounds("unload", longest + MARGIN, stream_e, sample_e, -1, -1);

    // ==========================================================================
    check_stream("load 1", stream_a, sample_a, 0);
    check_stream("load 2", stream_c, sample_c, 1);
    check_stream("unload", stream_e, sample_e, 1);

    captured(sample_c, capture_1);
    captured(sample_e, capture_2);
    changed = 0;
    unknown = 0;
    differ = 0;
    held = 0;
    for (int c = 0; c < CHAINS; c++) begin
      for (int p = 0; p < length[c]; p++) begin
        if (macro_data[c][p]) begin
          if (capture_1[c][p] === 1'bx || capture_2[c][p] === 1'bx) held++;
          continue;
        end
        if (capture_1[c][p] !== 1'b0 && capture_1[c][p] !== 1'b1) begin
          unknown++;
          if (unknown <= 4) $error("chain %0d position %0d captured %b", c, p, capture_1[c][p]);
        end else if (capture_1[c][p] !== capture_2[c][p]) begin
          differ++;
          if (differ <= 4) $error("chain %0d position %0d captured %b, then %b from the same load",
                                  c, p, capture_1[c][p], capture_2[c][p]);
        end
        if (capture_1[c][p] !== load[c][p]) changed++;
      end
    end
    errors += unknown + differ;
    if (changed == 0) begin
      errors++;
      $error("the capture changed no flop: no capture took place");
    end
    $display("capture  %0d flops changed by the capture, %0d unknown, %0d differ between the two captures",
             changed, unknown, differ);
    $display("capture  %0d macro pin register bits unknown (the model's output before a read)", held);
    for (int g = 0; g < GROUPS; g++) begin
      $display("group %0d  pulses: %0d shift, %0d capture, %0d in idle rounds",
               g, pulse_count[g][SHIFT], pulse_count[g][CAPTURE], pulse_count[g][IDLE]);
      if (pulse_count[g][CAPTURE] != 2) begin
        errors++;
        $error("group %0d had %0d capture pulses in two captures", g, pulse_count[g][CAPTURE]);
      end
    end

    report_toggles();
    errors += missing_loads;

    if (errors == 0) $display("PASS scan shift: %0d chains, %0d rounds", CHAINS, round_count);
    else $error("FAIL scan shift: %0d errors", errors);
    $finish;
  end

endmodule

// =============================================================================
// Flop output toggle counter, bound into every flip-flop cell
// =============================================================================

module scan_toggle_counter (input logic q);

  logic last = 1'bx;
  bit   weighed = 1'b0;
  real  load_ff = 0.0;

  initial scan_shift_tb.counters++;

  // only a change between known levels counts
  always @(q) begin
    if ((q === 1'b0 || q === 1'b1) && last === ~q) begin
      if (!weighed) begin
        load_ff = scan_shift_tb.flop_load($sformatf("%m"));
        weighed = 1'b1;
      end
      scan_shift_tb.flop_toggled(load_ff);
    end
    last = q;
  end

endmodule

bind sg13g2_dfrbp_1 scan_toggle_counter u_toggles (.q(Q));
bind sg13g2_dfrbp_2 scan_toggle_counter u_toggles (.q(Q));
bind sg13g2_dfrbpq_1 scan_toggle_counter u_toggles (.q(Q));
bind sg13g2_dfrbpq_2 scan_toggle_counter u_toggles (.q(Q));
bind sg13g2_sdfbbp_1 scan_toggle_counter u_toggles (.q(Q));
bind sg13g2_sdfrbp_1 scan_toggle_counter u_toggles (.q(Q));
bind sg13g2_sdfrbp_2 scan_toggle_counter u_toggles (.q(Q));
bind sg13g2_sdfrbpq_1 scan_toggle_counter u_toggles (.q(Q));
bind sg13g2_sdfrbpq_2 scan_toggle_counter u_toggles (.q(Q));
