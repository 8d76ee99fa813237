// -----------------------------------------------------------------------------
// first_edge_probe.sv  two copies of each moved unit and their state
// -----------------------------------------------------------------------------

module first_edge_probe (
  input  logic        clk_early,
  input  logic        clk_late,
  input  logic        rst_n,
  input  logic        ot_we,
  input  logic [7:0]  ot_addr,
  input  logic [63:0] ot_wdata,
  input  logic [9:0]  timeline_addr,
  input  logic        bist_req,
  input  logic        bist_we,
  input  logic [9:0]  bist_addr,
  input  logic        bist_data,
  input  logic        bist_check,
  input  logic        bist_expect,
  input  logic [11:0] lane_sample,
  input  logic [15:0] lane_weight,
  input  logic [5:0]  lane_control,
  input  logic [7:0]  ot0_word,
  input  logic [9:0]  timeline_word,
  output logic        all_equal,
  output logic        timeline_word_equal
);

  // The ports of the moved units hold the values that their drivers give in
  // reset (driver_check). Everything else is left free.
  logic        timeline_req;
  logic        timeline_we;
  logic [15:0] timeline_wdata;

  assign timeline_req = 1'b1;
  assign timeline_we = 1'b1;
  assign timeline_wdata = 16'd0;

  // ===========================================================================
  // Units, two copies each
  // ===========================================================================

  logic [63:0] ot0_rdata_a, ot0_rdata_b;
  logic        ot0_fail_a, ot0_fail_b;
  logic [15:0] timeline_rdata_a, timeline_rdata_b;
  logic        timeline_fail_a, timeline_fail_b;
  logic [15:0] x_even_a, x_even_b, x_odd_a, x_odd_b;

  sram_256x64 ot0_a (
    .clk (clk_early), .rst_n (rst_n), .test_mode (1'b0), .scan_enable (1'b0),
    .req (1'b0), .we (ot_we), .addr (ot_addr), .wdata (ot_wdata), .rdata_q (ot0_rdata_a),
    .bist_active (1'b0), .bist_req (bist_req), .bist_we (bist_we), .bist_addr (bist_addr),
    .bist_data (bist_data), .bist_check (bist_check), .bist_expect (bist_expect),
    .bist_fail (ot0_fail_a)
  );

  sram_256x64 ot0_b (
    .clk (clk_late), .rst_n (rst_n), .test_mode (1'b0), .scan_enable (1'b0),
    .req (1'b0), .we (ot_we), .addr (ot_addr), .wdata (ot_wdata), .rdata_q (ot0_rdata_b),
    .bist_active (1'b0), .bist_req (bist_req), .bist_we (bist_we), .bist_addr (bist_addr),
    .bist_data (bist_data), .bist_check (bist_check), .bist_expect (bist_expect),
    .bist_fail (ot0_fail_b)
  );

  sram_1024x16 timeline_a (
    .clk (clk_early), .rst_n (rst_n), .test_mode (1'b0), .scan_enable (1'b0),
    .req (timeline_req), .we (timeline_we), .addr (timeline_addr), .wdata (timeline_wdata),
    .rdata_q (timeline_rdata_a),
    .bist_active (1'b0), .bist_req (bist_req), .bist_we (bist_we), .bist_addr (bist_addr),
    .bist_data (bist_data), .bist_check (bist_check), .bist_expect (bist_expect),
    .bist_fail (timeline_fail_a)
  );

  sram_1024x16 timeline_b (
    .clk (clk_late), .rst_n (rst_n), .test_mode (1'b0), .scan_enable (1'b0),
    .req (timeline_req), .we (timeline_we), .addr (timeline_addr), .wdata (timeline_wdata),
    .rdata_q (timeline_rdata_b),
    .bist_active (1'b0), .bist_req (bist_req), .bist_we (bist_we), .bist_addr (bist_addr),
    .bist_data (bist_data), .bist_check (bist_check), .bist_expect (bist_expect),
    .bist_fail (timeline_fail_b)
  );

  projection_lane lane_a (
    .clk (clk_early), .rst_n (rst_n), .sample (lane_sample), .weight (lane_weight),
    .product_enable (lane_control[5]), .even_enable (lane_control[4]),
    .odd_enable (lane_control[3]), .restart (lane_control[2]),
    .even_round (lane_control[1]), .odd_round (lane_control[0]),
    .x_even (x_even_a), .x_odd (x_odd_a)
  );

  projection_lane lane_b (
    .clk (clk_late), .rst_n (rst_n), .sample (lane_sample), .weight (lane_weight),
    .product_enable (lane_control[5]), .even_enable (lane_control[4]),
    .odd_enable (lane_control[3]), .restart (lane_control[2]),
    .even_round (lane_control[1]), .odd_round (lane_control[0]),
    .x_even (x_even_b), .x_odd (x_odd_b)
  );

  // ===========================================================================
  // State of both copies
  // ===========================================================================

  // Every register and memory of a unit, a beside b. reset_window.sby counts
  // the flip-flops (66) and memories (4) of the model, so that none is left
  // out of the comparison.
  `define COLLAR_STATE(unit) \
    {unit.read_q, unit.u_collar.enable_q, unit.u_collar.enable_hold_q, unit.u_collar.req_q, \
     unit.u_collar.we_q, unit.u_collar.addr_q, unit.u_collar.data_q, unit.u_collar.check_q, \
     unit.u_collar.expect_q, unit.u_collar.check_pipe_q, unit.u_collar.expect_pipe_q, \
     unit.u_collar.fail_q}

  logic ot0_regs_equal;
  logic timeline_regs_equal;
  logic lane_regs_equal;

  assign ot0_regs_equal = {`COLLAR_STATE(ot0_a)} == {`COLLAR_STATE(ot0_b)}
      && ot0_a.rdata_q == ot0_b.rdata_q
      && ot0_a.u_macro.i_SRAM_1P_behavioral_bm_bist.dr_r == ot0_b.u_macro.i_SRAM_1P_behavioral_bm_bist.dr_r;

  assign timeline_regs_equal = {`COLLAR_STATE(timeline_a)} == {`COLLAR_STATE(timeline_b)}
      && timeline_a.rdata_q == timeline_b.rdata_q
      && timeline_a.u_macro.i_SRAM_1P_behavioral_bm_bist.dr_r == timeline_b.u_macro.i_SRAM_1P_behavioral_bm_bist.dr_r;

  assign lane_regs_equal = lane_a.product == lane_b.product
      && lane_a.acc_even == lane_b.acc_even && lane_a.acc_odd == lane_b.acc_odd
      && lane_a.x_even == lane_b.x_even && lane_a.x_odd == lane_b.x_odd;

  logic ot0_word_equal;

  assign ot0_word_equal = ot0_a.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[ot0_word]
      == ot0_b.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[ot0_word];
  assign timeline_word_equal = timeline_a.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[timeline_word]
      == timeline_b.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[timeline_word];

  assign all_equal = ot0_regs_equal && timeline_regs_equal && lane_regs_equal
      && ot0_word_equal && timeline_word_equal;

endmodule
