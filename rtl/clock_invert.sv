// ============================================================================
// clock_invert.sv : clock inverter wrapper
// ============================================================================

module clock_invert (
  input  logic clk,
  output logic inverted_clk
);

  sg13g2_inv_1 u_inv (
    .A (clk),
    .Y (inverted_clk)
  );

endmodule
