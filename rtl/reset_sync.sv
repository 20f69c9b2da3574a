// ============================================================================
// reset_sync.sv : chip reset release for one clock domain
// ============================================================================

module reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_sync_n
);

  logic sync_stage1;
  logic sync_stage2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sync_stage1 <= 1'b0;
      sync_stage2 <= 1'b0;
    end else begin
      sync_stage1 <= 1'b1;
      sync_stage2 <= sync_stage1;
    end
  end

  // Scan shift must never reset a chain, so test mode takes the pin
  reset_mux u_test_select (
    .test_mode        (test_mode),
    .test_rst_n       (rst_n),
    .functional_rst_n (sync_stage2),
    .rst_out_n        (rst_sync_n)
  );

endmodule
