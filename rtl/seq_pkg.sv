// ============================================================================
// seq_pkg.sv : shared sizes, field positions and codes
// ============================================================================

package seq_pkg;

  // FIFO sizing
  localparam int FIFO_DEPTH = 8;
  localparam int FIFO_WIDTH = 83;

  // FIFO entry fields
  localparam int ENTRY_START = 64;
  localparam int ENTRY_WAIT  = 65;
  localparam int ENTRY_TRIG  = 66;
  localparam int ENTRY_LEN   = 69;
  localparam int LEN_BITS    = 14;

  // SPI memory regions
  localparam logic [1:0] REGION_INSTRUCTION = 2'd0;
  localparam logic [1:0] REGION_DAC_A       = 2'd1;
  localparam logic [1:0] REGION_DAC_B       = 2'd2;
  localparam logic [1:0] REGION_PATTERN     = 2'd3;

  // Opcodes
  localparam logic [3:0] OP_HALT    = 4'h0;
  localparam logic [3:0] OP_PLAY    = 4'h1;
  localparam logic [3:0] OP_LOOP    = 4'h2;
  localparam logic [3:0] OP_ENDLOOP = 4'h3;
  localparam logic [3:0] OP_JUMP    = 4'h4;

  // Trigger sources
  localparam logic [2:0] TRIG_SOFTWARE = 3'd4;

endpackage
