// ============================================================================
// scan_mux.sv : scan output multiplexer at an output pad
// ============================================================================

module scan_mux (
  input  logic data_in,
  input  logic test_mode,
  input  logic scan_en,
  output logic data_out
);

  logic scan_data;
  logic select;

  // Placeholder for the chain's last flop, replaced when the chains are stitched
  sg13g2_tielo u_tie (
    .L_LO (scan_data)
  );

  assign select = test_mode & scan_en;

  sg13g2_mux2_1 u_mux (
    .A0 (data_in),
    .A1 (scan_data),
    .S  (select),
    .X  (data_out)
  );

endmodule
