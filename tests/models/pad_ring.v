// ============================================================================
// pad_ring.v : bond pad, pad filler and corner stubs for netlists
// ============================================================================

// These cells hold metal and supply only, and the Liberty views give them no
// function. The bond pad's pin is read only, since the pad cell beside it
// drives or reads the same net.
module bondpad_70x70 (pad);
  input pad;
endmodule

module sg13g2_Corner ();
endmodule

module sg13g2_Filler200 ();
endmodule

module sg13g2_Filler400 ();
endmodule

module sg13g2_Filler1000 ();
endmodule

module sg13g2_Filler2000 ();
endmodule

module sg13g2_Filler4000 ();
endmodule

module sg13g2_Filler10000 ();
endmodule
