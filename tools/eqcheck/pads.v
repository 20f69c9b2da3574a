// ============================================================================
// pads.v : pad ring cells as wires for equivalence
// ============================================================================

// eqcheck compares the pads as boxes, whose outputs are free, so the test
// pins could not be held behind them. Both designs read the signal pads as
// the wires that they are.

module sg13g2_IOPadIn (inout iovdd, inout iovss, inout vdd, inout vss, input pad, output p2c);
  assign p2c = pad;
endmodule

module sg13g2_IOPadOut16mA (inout iovdd, inout iovss, inout vdd, inout vss, output pad, input c2p);
  assign pad = c2p;
endmodule

// Supply pads hold no logic, and the reference drops them as unread
module sg13g2_IOPadVdd ();
endmodule

module sg13g2_IOPadVss ();
endmodule

module sg13g2_IOPadIOVdd ();
endmodule

module sg13g2_IOPadIOVss ();
endmodule
