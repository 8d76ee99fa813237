// -----------------------------------------------------------------------------
// hre_clock_root.sv  group clock gates and scan enable timing
// -----------------------------------------------------------------------------

module hre_clock_root (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       test_mode,
  input  logic       scan_en,
  output logic [3:0] clk_g,
  output logic       scan_enable,
  output logic       shift_hold_n,
  output logic       round_phase
);

  logic [1:0] slot_q;
  logic       scan_en_sync;
  logic       applied_q;
  logic       idle_q;
  logic       plan_se;
  logic       plan_idle;
  logic       plan_se_q;
  logic       plan_idle_q;
  logic [1:0] target_slot;
  logic       target_se;
  logic       target_idle;
  logic [3:0] gate_next;
  logic [3:0] gate_en_q;
  logic       round_phase_q;

  // scan enable synchronizer
  sync_2ff #(
    .WIDTH (1)
  ) u_scan_en_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (scan_en),
    .q     (scan_en_sync)
  );

  // A round is four clk cycles, slot 0 to 3. Group g pulses on the edge that
  // opens slot g in shift, and every group on the edge that opens slot 0 in
  // capture. A change of the synchronized scan enable is applied at a round
  // boundary and that round stays idle, so a capture edge follows the last
  // shift edge by at least one full round and the reverse.
  assign plan_se = scan_en_sync;
  assign plan_idle = scan_en_sync ^ applied_q;

  // round plan, decided in slot 2 and applied at the boundary
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_q <= 2'd0;
      plan_se_q <= 1'b1;
      plan_idle_q <= 1'b1;
      applied_q <= 1'b1;
      idle_q <= 1'b1;
    end else begin
      slot_q <= slot_q + 2'd1;
      if (slot_q == 2'd2) begin
        plan_se_q <= plan_se;
        plan_idle_q <= plan_idle;
      end
      if (slot_q == 2'd3) begin
        applied_q <= plan_se_q;
        idle_q <= plan_idle_q;
      end
    end
  end

  // The enable registered now opens the gate for the edge two slots ahead,
  // because the gate latch passes it only in the following low phase.
  assign target_slot = slot_q + 2'd2;

  always_comb begin
    case (slot_q)
      2'd2: begin
        target_se = plan_se;
        target_idle = plan_idle;
      end
      2'd3: begin
        target_se = plan_se_q;
        target_idle = plan_idle_q;
      end
      default: begin
        target_se = applied_q;
        target_idle = idle_q;
      end
    endcase
  end

  always_comb begin
    for (int group = 0; group < 4; group++) begin
      if (target_idle) begin
        gate_next[group] = 1'b0;
      end else if (target_se) begin
        gate_next[group] = target_slot == 2'(group);
      end else begin
        gate_next[group] = target_slot == 2'd0;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gate_en_q <= 4'b0000;
      round_phase_q <= 1'b1;
    end else begin
      gate_en_q <= gate_next;
      round_phase_q <= slot_q == 2'd3 || slot_q == 2'd0;
    end
  end

  // group clock gates, always open in functional mode
  clock_gate u_gate0 (
    .clk         (clk),
    .enable      (gate_en_q[0] | ~test_mode),
    .test_enable (1'b0),
    .gated_clk   (clk_g[0])
  );

  clock_gate u_gate1 (
    .clk         (clk),
    .enable      (gate_en_q[1] | ~test_mode),
    .test_enable (1'b0),
    .gated_clk   (clk_g[1])
  );

  clock_gate u_gate2 (
    .clk         (clk),
    .enable      (gate_en_q[2] | ~test_mode),
    .test_enable (1'b0),
    .gated_clk   (clk_g[2])
  );

  clock_gate u_gate3 (
    .clk         (clk),
    .enable      (gate_en_q[3] | ~test_mode),
    .test_enable (1'b0),
    .gated_clk   (clk_g[3])
  );

  // The round phase is high in slots 0 and 1 and changes only every second
  // cycle, which is the proof for its two-cycle path to valve[12].
  round_phase_two_cycles : assert property (@(posedge clk) disable iff (!rst_n)
    (round_phase_q == $past(round_phase_q)) || ($past(round_phase_q) == $past(round_phase_q, 2)));

  // One kit cell drives every SE pin, so the scan enable net survives
  // synthesis under a known name for scan insertion and its buffer tree.
  sg13g2_and2_1 u_scan_enable_cell (
    .A (applied_q),
    .B (test_mode),
    .X (scan_enable)
  );
  // The applied enable also holds the functional fanout of the heaviest
  // registers at 0 in shift. It changes only at a round boundary and that round
  // is idle, which is the proof for the one-round multicycle of the paths from
  // applied_q through these gates.
  sg13g2_nand2_1 u_hold_cell (
    .A (applied_q),
    .B (test_mode),
    .Y (shift_hold_n)
  );

  applied_at_idle_round : assert property (@(posedge clk) disable iff (!rst_n)
    (applied_q != $past(applied_q)) |-> (slot_q == 2'd0) && idle_q);

  assign round_phase = round_phase_q;

endmodule
