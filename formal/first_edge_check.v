// -----------------------------------------------------------------------------
// first_edge_check.v  moved units with and without the first clk edge
// -----------------------------------------------------------------------------

module first_edge_check (
  input wire        clk,
  input wire        rst_n,
  input wire        ot_we,
  input wire [7:0]  ot_addr,
  input wire [63:0] ot_wdata,
  input wire        bist_req,
  input wire        bist_we,
  input wire [9:0]  bist_addr,
  input wire        bist_data,
  input wire        bist_check,
  input wire        bist_expect,
  input wire [11:0] lane_sample,
  input wire [15:0] lane_weight,
  input wire [5:0]  lane_control,
  input wire [7:0]  ot0_word,
  input wire [9:0]  timeline_word
);

  // ===========================================================================
  // Clocks
  // ===========================================================================

  // The early copies take every rising edge of clk. The late copies miss the
  // first one, as a unit behind a group gate whose latch was closed when it
  // came. The run starts with clk low, so no edge falls on the first step.
  reg       first_step_q = 1'b1;
  reg       clk_q = 1'b0;
  reg [2:0] edges_q = 3'd0;
  wire      clk_late;

  always @($global_clock) begin
    first_step_q <= 1'b0;
    clk_q <= clk;
    if (clk && !clk_q && edges_q != 3'd7)
      edges_q <= edges_q + 3'd1;
  end

  assign clk_late = clk && (edges_q >= 3'd2 || (edges_q == 3'd1 && !clk_q));

  // ===========================================================================
  // Reset window
  // ===========================================================================

  // The clear sweep waits in reset, so the timeline address stays at 0.
  // SWEEP_IN_RESET lets it run, which the lemma must not survive.
  wire [9:0] timeline_addr;

`ifdef SWEEP_IN_RESET
  assign timeline_addr = {7'd0, edges_q};
`else
  assign timeline_addr = 10'd0;
`endif

  always @* begin
    assume (!rst_n);
    if (first_step_q)
      assume (!clk);
  end

  // One word of each memory, free but fixed for the run, stands for all.
  reg [7:0] ot0_word_q = 8'd0;
  reg [9:0] timeline_word_q = 10'd0;

  always @($global_clock) begin
    ot0_word_q <= ot0_word;
    timeline_word_q <= timeline_word;
  end

  always @* begin
    if (!first_step_q)
      assume (ot0_word == ot0_word_q && timeline_word == timeline_word_q);
  end

  // ===========================================================================
  // Copies
  // ===========================================================================

  wire all_equal;
  wire timeline_word_equal;

  first_edge_probe probe (
    .clk_early           (clk),
    .clk_late            (clk_late),
    .rst_n               (rst_n),
    .ot_we               (ot_we),
    .ot_addr             (ot_addr),
    .ot_wdata            (ot_wdata),
    .timeline_addr       (timeline_addr),
    .bist_req            (bist_req),
    .bist_we             (bist_we),
    .bist_addr           (bist_addr),
    .bist_data           (bist_data),
    .bist_check          (bist_check),
    .bist_expect         (bist_expect),
    .lane_sample         (lane_sample),
    .lane_weight         (lane_weight),
    .lane_control        (lane_control),
    .ot0_word            (ot0_word),
    .timeline_word       (timeline_word),
    .all_equal           (all_equal),
    .timeline_word_equal (timeline_word_equal)
  );

  // ===========================================================================
  // Lemma
  // ===========================================================================

  // same power-up state in both copies
  always @* begin
    if (first_step_q)
      assume (all_equal);
  end

  // equal again once clk has risen twice
  always @* begin
    if (edges_q >= 3'd2)
      state_equal_after_second_edge : assert (all_equal);
  end

  // the first edge reaches the early copies alone
  always @* begin
    cover (edges_q == 3'd1 && timeline_word == 10'd0 && !timeline_word_equal);
  end

endmodule
