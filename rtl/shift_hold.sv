// -----------------------------------------------------------------------------
// shift_hold.sv  functional fanout held at 0 during scan shift
// -----------------------------------------------------------------------------

module shift_hold #(
  parameter int WIDTH = 1
) (
  input  logic             hold_n,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  // Kit cells keep one AND gate after each flop, so the cone behind it stays
  // still in shift and the gates can be found by name in the layout.
  for (genvar bit_index = 0; bit_index < WIDTH; bit_index++) begin : g_bit
    sg13g2_and2_1 u_cell (
      .A (d[bit_index]),
      .B (hold_n),
      .X (q[bit_index])
    );
  end

endmodule
