// -----------------------------------------------------------------------------
// and_cell.sv  logic of the kit's AND cell for the proofs
// -----------------------------------------------------------------------------

module sg13g2_and2_1 (
  input  logic A,
  input  logic B,
  output logic X
);

  assign X = A & B;

endmodule
