// -----------------------------------------------------------------------------
// kit_cells.v  formal models of the kit cells that the RTL instantiates
// -----------------------------------------------------------------------------

// The latch is open while CLK is low and holds while it is high, as in the
// statetable of the kit's Liberty view. Its power-up value is left free.
module sg13g2_slgcp_1 (
  input  wire CLK,
  input  wire GATE,
  input  wire SCE,
  output wire GCLK
);

  reg enable_latch;

  always @*
    if (!CLK)
      enable_latch = GATE | SCE;

  assign GCLK = CLK & enable_latch;

endmodule

module sg13g2_and2_1 (
  input  wire A,
  input  wire B,
  output wire X
);

  assign X = A & B;

endmodule

module sg13g2_nand2_1 (
  input  wire A,
  input  wire B,
  output wire Y
);

  assign Y = ~(A & B);

endmodule

module sg13g2_mux2_1 (
  input  wire A0,
  input  wire A1,
  input  wire S,
  output wire X
);

  assign X = S ? A1 : A0;

endmodule

module sg13g2_tielo (
  output wire L_LO
);

  assign L_LO = 1'b0;

endmodule
