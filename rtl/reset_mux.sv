// ============================================================================
// reset_mux.sv : test-mode selection of an asynchronous reset
// ============================================================================

// One kit mux, kept as drawn. Built from gates, the selection keeps an open
// path from the test arm while test_mode is held at 0, and every register
// behind it would then read as reset straight from the pin.
module reset_mux (
  input  logic test_mode,
  input  logic test_rst_n,
  input  logic functional_rst_n,
  output logic rst_out_n
);

  sg13g2_mux2_1 u_mux (
    .A0 (functional_rst_n),
    .A1 (test_rst_n),
    .S  (test_mode),
    .X  (rst_out_n)
  );

endmodule
