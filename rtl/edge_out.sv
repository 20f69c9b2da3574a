// ============================================================================
// edge_out.sv : stream bus station, pin register, forwarded clock
// ============================================================================

module edge_out #(
  parameter int WIDTH = 15
) (
  input  logic             clk_sample,
  input  logic             rst_sample_n,
  input  logic [WIDTH-1:0] head,
  output logic [WIDTH-1:0] data_out,
  output logic             forwarded_clk
);

  logic [WIDTH-1:0] station;

  // Station and pin register
  always_ff @(posedge clk_sample or negedge rst_sample_n) begin
    if (!rst_sample_n) begin
      station  <= '0;
      data_out <= '0;
    end else begin
      station  <= head;
      data_out <= station;
    end
  end

  // Forwarded clock, delay cells are added in layout
  clock_invert u_clock_invert (
    .clk          (clk_sample),
    .inverted_clk (forwarded_clk)
  );

endmodule
