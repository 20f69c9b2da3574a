--- a/rtl/reg_file.sv
+++ b/rtl/reg_file.sv
@@ -50,6 +50,7 @@
   input  logic        seq_loop_overflow_pulse,
   input  logic        seq_loop_underflow_pulse,
   input  logic        seq_illegal_pulse,
+  input  logic [8:0]  seq_pc,
   input  logic        status_waiting,
   input  logic        status_playing,
   input  logic        status_underrun_pulse,
@@ -75,8 +76,9 @@
   localparam logic [3:0]  OFFSET_STATUS      = 4'hC;
   localparam logic [3:0]  OFFSET_ERRORS      = 4'hD;
   localparam logic [3:0]  OFFSET_MISSED      = 4'hE;
+  localparam logic [3:0]  OFFSET_SEQ_PC      = 4'hF;
 
-  localparam logic [31:0] CHIP_ID            = 32'h4153_5131;
+  localparam logic [31:0] CHIP_ID            = 32'h4153_5132;
   localparam logic [15:0] GAIN_UNITY         = 16'h4000;
 
   // --------------------------------------------------------------------------
@@ -324,6 +326,7 @@
       OFFSET_STATUS:      read_value[3:0]  = {status_playing, status_waiting, seq_halted, seq_running};
       OFFSET_ERRORS:      read_value[5:0]  = errors;
       OFFSET_MISSED:      read_value[15:0] = status_missed_count;
+      OFFSET_SEQ_PC:      read_value[8:0]  = seq_pc;
       default:            read_value = '0;
     endcase
   end
--- a/rtl/seq_core.sv
+++ b/rtl/seq_core.sv
@@ -96,6 +96,7 @@
   logic                  seq_loop_overflow_pulse;
   logic                  seq_loop_underflow_pulse;
   logic                  seq_illegal_pulse;
+  logic [8:0]            seq_pc;
   logic                  hub_waiting;
   logic                  hub_playing;
   logic                  hub_underrun_pulse;
@@ -270,6 +271,7 @@
     .seq_loop_overflow_pulse  (seq_loop_overflow_pulse),
     .seq_loop_underflow_pulse (seq_loop_underflow_pulse),
     .seq_illegal_pulse        (seq_illegal_pulse),
+    .seq_pc                   (seq_pc),
     .status_waiting           (status_waiting),
     .status_playing           (status_playing),
     .status_underrun_pulse    (status_underrun_pulse),
@@ -391,7 +393,8 @@
     .seq_halted               (seq_halted),
     .seq_loop_overflow_pulse  (seq_loop_overflow_pulse),
     .seq_loop_underflow_pulse (seq_loop_underflow_pulse),
-    .seq_illegal_pulse        (seq_illegal_pulse)
+    .seq_illegal_pulse        (seq_illegal_pulse),
+    .seq_pc                   (seq_pc)
   );
 
   // ==========================================================================
--- a/rtl/seq_ctrl.sv
+++ b/rtl/seq_ctrl.sv
@@ -44,7 +44,8 @@
   output logic                seq_halted,
   output logic                seq_loop_overflow_pulse,
   output logic                seq_loop_underflow_pulse,
-  output logic                seq_illegal_pulse
+  output logic                seq_illegal_pulse,
+  output logic [8:0]          seq_pc
 );
 
   localparam int QUEUE_DEPTH = 4;
@@ -353,6 +354,19 @@
 
   assign seq_running = running;
 
+  // The execute address holds the executing instruction through its execute
+  // cycle. This copy sits on the chip reset, so a halting address survives
+  // the stream reset until the next start.
+  always_ff @(posedge clk_core or negedge rst_core_n) begin
+    if (!rst_core_n) begin
+      seq_pc <= '0;
+    end else if (started && !start_seen) begin
+      seq_pc <= '0;
+    end else if (execute) begin
+      seq_pc <= exec_pc;
+    end
+  end
+
   // ==========================================================================
   // Descriptor queues
   // ==========================================================================
