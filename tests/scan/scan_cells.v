// ============================================================================
// scan_cells.v : scan flop and bond pad models for shift simulation
// ============================================================================

// A zero-delay flop behind a clock gate sees its clock edge a few delta
// cycles after an ungated neighbour, and would take that neighbour's new
// value. The 100 ps on Q keeps every chain a shift register in simulation.

`timescale 1ns/1ps

module sg13g2_sdfrbp_1 (output Q, output Q_N, input CLK, input D, input RESET_B, input SCD, input SCE);
  reg state;
  always @(posedge CLK or negedge RESET_B)
    if (!RESET_B) state <= 1'b0;
    else          state <= SCE ? SCD : D;
  assign #0.1 Q   = state;
  assign #0.1 Q_N = ~state;
endmodule

module sg13g2_sdfrbp_2 (output Q, output Q_N, input CLK, input D, input RESET_B, input SCD, input SCE);
  reg state;
  always @(posedge CLK or negedge RESET_B)
    if (!RESET_B) state <= 1'b0;
    else          state <= SCE ? SCD : D;
  assign #0.1 Q   = state;
  assign #0.1 Q_N = ~state;
endmodule

module sg13g2_sdfrbpq_1 (output Q, input CLK, input D, input RESET_B, input SCD, input SCE);
  reg state;
  always @(posedge CLK or negedge RESET_B)
    if (!RESET_B) state <= 1'b0;
    else          state <= SCE ? SCD : D;
  assign #0.1 Q = state;
endmodule

module sg13g2_sdfrbpq_2 (output Q, input CLK, input D, input RESET_B, input SCD, input SCE);
  reg state;
  always @(posedge CLK or negedge RESET_B)
    if (!RESET_B) state <= 1'b0;
    else          state <= SCE ? SCD : D;
  assign #0.1 Q = state;
endmodule

// Set wins over clear, as the library's cell has it
module sg13g2_sdfbbp_1 (output Q, output Q_N, input CLK, input D, input RESET_B, input SET_B, input SCD, input SCE);
  reg state;
  always @(posedge CLK or negedge RESET_B or negedge SET_B)
    if (!SET_B)        state <= 1'b1;
    else if (!RESET_B) state <= 1'b0;
    else               state <= SCE ? SCD : D;
  assign #0.1 Q   = state;
  assign #0.1 Q_N = ~state;
endmodule

// The bond pad is drawn only, and carries no logic
module bondpad_70x70 (inout pad);
endmodule
