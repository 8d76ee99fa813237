// -----------------------------------------------------------------------------
// driver_probe.sv  ports of the moved units while rst_n is low
// -----------------------------------------------------------------------------

module driver_probe (
  input logic        cam_clk,
  input logic        cam_lval,
  input logic [11:0] cam_data,
  input logic        clk,
  input logic        spi_sclk,
  input logic        spi_cs_n,
  input logic        spi_mosi,
  input logic        enc_a,
  input logic        enc_b,
  output logic [6:0] broken
);

  logic [15:0] valve;
  logic        spi_miso;
  logic        spi_irq;

  hre_core u_core (
    .cam_clk   (cam_clk),
    .cam_lval  (cam_lval),
    .cam_data  (cam_data),
    .clk       (clk),
    .rst_n     (1'b0),
    .spi_sclk  (spi_sclk),
    .spi_cs_n  (spi_cs_n),
    .spi_mosi  (spi_mosi),
    .enc_a     (enc_a),
    .enc_b     (enc_b),
    .test_mode (1'b0),
    .scan_en   (1'b0),
    .valve     (valve),
    .spi_miso  (spi_miso),
    .spi_irq   (spi_irq)
  );

  // The core is in reset from power-up on, with every output at 0. Every
  // memory wrapper is in reset with its test port off, and its functional
  // port does one of three things: nothing, a read of word 0 of correction
  // table 0, or a write of 0 to word 0 of the timeline while the clear sweep
  // waits. The formal statements sit in driver_check, because the frontend
  // that reads this file reads the design's own assertions, one of which it
  // cannot take.
  `define WRAPPERS(field, join) \
    u_core.u_ct0.field join u_core.u_ct1.field join u_core.u_weights.field join \
    u_core.u_coeffs.field join u_core.u_ot0.field join u_core.u_ot1.field join \
    u_core.u_runs.field join u_core.u_timeline.field

  assign broken[0] = `WRAPPERS(rst_n, ||) || u_core.u_projection.g_lane[1].u_lane.rst_n;
  assign broken[1] = `WRAPPERS(test_mode, ||) || `WRAPPERS(scan_enable, ||);
  assign broken[2] = `WRAPPERS(bist_active, ||);
  assign broken[3] = u_core.u_ct1.req || u_core.u_weights.req || u_core.u_coeffs.req
      || u_core.u_ot0.req || u_core.u_ot1.req || u_core.u_runs.req;
  assign broken[4] = !(u_core.u_ct0.req && !u_core.u_ct0.we && u_core.u_ct0.addr == 10'd0);
  assign broken[5] = !(u_core.u_timeline.req && u_core.u_timeline.we
      && u_core.u_timeline.addr == 10'd0 && u_core.u_timeline.wdata == 16'd0);
  assign broken[6] = |valve || spi_miso || spi_irq;

endmodule
