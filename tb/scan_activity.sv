// -----------------------------------------------------------------------------
// scan_activity.sv  net dump and round marks of the scan shift simulation
// -----------------------------------------------------------------------------

`timescale 1ns/10ps

module scan_activity;

  string path;

  initial begin
    if (!$value$plusargs("vcd=%s", path)) $fatal(1, "no +vcd file given");
    $dumpfile(path);
    $dumpvars(1, scan_shift_tb.dut);
  end

  // The testbench tallies a round at the strobe of its last slot, one strobe
  // delay after that slot's clk edge, so the round began three periods
  // before the edge.
  function automatic real round_start();
    return $realtime - scan_shift_tb.STROBE - 3 * scan_shift_tb.PERIOD;
  endfunction

  always @(scan_shift_tb.fill_rounds)
    if (scan_shift_tb.fill_rounds > 0) $display("ROUND fill %0.2f", round_start());

  always @(scan_shift_tb.captures)
    if (scan_shift_tb.captures > 0) $display("ROUND capture %0.2f", round_start());

endmodule
