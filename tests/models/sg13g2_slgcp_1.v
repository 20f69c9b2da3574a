// ============================================================================
// sg13g2_slgcp_1.v : simulation model of the kit's scan clock gate
// ============================================================================

// The Liberty view describes this cell by a state table, which the
// Liberty-derived models leave out, so the simulations take this one.
module sg13g2_slgcp_1 (GCLK, GATE, CLK, SCE);

  output GCLK;
  input  GATE;
  input  CLK;
  input  SCE;

  reg enable_latch;

  always @(CLK or GATE or SCE) begin
    if (!CLK) begin
      enable_latch = GATE | SCE;
    end
  end

  assign GCLK = CLK & enable_latch;

endmodule
