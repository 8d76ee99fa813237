// -----------------------------------------------------------------------------
// clock_root_check.v  group clocks and hold input from any power-up
// -----------------------------------------------------------------------------

module clock_root_check (
  input wire clk,
  input wire rst_n,
  input wire test_mode,
  input wire scan_en
);

  wire [3:0] clk_g;
  wire       scan_enable;
  wire       round_phase;
  wire       shift_hold_n;

  hre_clock_root dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .clk_g        (clk_g),
    .scan_enable  (scan_enable),
`ifdef HOLD
    .shift_hold_n (shift_hold_n),
`endif
    .round_phase  (round_phase)
  );

`ifndef HOLD
  assign shift_hold_n = 1'b1;
`endif

  // functional mode
  always @*
    assume (!test_mode);

  // set once clk has been low for a solver step, the first low phase
  reg low_seen_q = 1'b0;

  always @($global_clock)
    low_seen_q <= low_seen_q | !clk;

  always @* begin
    if (low_seen_q)
      group_clocks_follow_clk : assert (clk_g == {4{clk}});
    hold_open : assert (shift_hold_n);
    scan_enable_off : assert (!scan_enable);
  end

  // a power-up with a group clock low under a high clk
  always @*
    cover (!low_seen_q && clk && clk_g != {4{clk}});

endmodule
