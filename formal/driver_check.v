// -----------------------------------------------------------------------------
// driver_check.v  assertions on the reset probes of the core
// -----------------------------------------------------------------------------

module driver_check (
  input wire        cam_clk,
  input wire        cam_lval,
  input wire [11:0] cam_data,
  input wire        clk,
  input wire        spi_sclk,
  input wire        spi_cs_n,
  input wire        spi_mosi,
  input wire        enc_a,
  input wire        enc_b
);

  wire [6:0] broken;

  driver_probe probe (
    .cam_clk  (cam_clk),
    .cam_lval (cam_lval),
    .cam_data (cam_data),
    .clk      (clk),
    .spi_sclk (spi_sclk),
    .spi_cs_n (spi_cs_n),
    .spi_mosi (spi_mosi),
    .enc_a    (enc_a),
    .enc_b    (enc_b),
    .broken   (broken)
  );

  always @* begin
    units_in_reset          : assert (!broken[0]);
    functional_mode         : assert (!broken[1]);
    bist_off                : assert (!broken[2]);
    tables_idle             : assert (!broken[3]);
    correction_word_0_read  : assert (!broken[4]);
    timeline_word_0_cleared : assert (!broken[5]);
    outputs_low             : assert (!broken[6]);
  end

endmodule
