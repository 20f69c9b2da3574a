diff --git a/rtl/reg_file.sv b/rtl/reg_file.sv
index cd467f3..d34d9e9 100644
--- a/rtl/reg_file.sv
+++ b/rtl/reg_file.sv
@@ -54,7 +54,8 @@ module reg_file
   input  logic        status_waiting,
   input  logic        status_playing,
   input  logic        status_underrun_pulse,
-  input  logic [15:0] status_missed_count
+  input  logic [15:0] status_missed_count,
+  input  logic        status_missed_pulse
 );
 
   // --------------------------------------------------------------------------
@@ -78,7 +79,7 @@ module reg_file
   localparam logic [3:0]  OFFSET_MISSED      = 4'hE;
   localparam logic [3:0]  OFFSET_SEQ_PC      = 4'hF;
 
-  localparam logic [31:0] CHIP_ID            = 32'h4153_5132;
+  localparam logic [31:0] CHIP_ID            = 32'h4153_5134;
   localparam logic [15:0] GAIN_UNITY         = 16'h4000;
 
   // --------------------------------------------------------------------------
@@ -275,12 +276,13 @@ module reg_file
   // Errors
   // --------------------------------------------------------------------------
 
-  logic [5:0] errors;
-  logic [5:0] error_events;
-  logic [5:0] error_clear;
-  logic [5:0] errors_next;
+  logic [6:0] errors;
+  logic [6:0] error_events;
+  logic [6:0] error_clear;
+  logic [6:0] errors_next;
 
-  assign error_events = {bus_bad_command,
+  assign error_events = {status_missed_pulse,
+                         bus_bad_command,
                          bus_request & unmapped,
                          seq_illegal_pulse,
                          seq_loop_underflow_pulse,
@@ -288,7 +290,7 @@ module reg_file
                          status_underrun_pulse};
 
   // An event in the cycle of a clearing write keeps its bit set
-  assign error_clear = write_select[OFFSET_ERRORS] ? bus_write_data[5:0] : 6'd0;
+  assign error_clear = write_select[OFFSET_ERRORS] ? bus_write_data[6:0] : 7'd0;
   assign errors_next = (errors & ~error_clear) | error_events;
 
   always_ff @(posedge clk_core or negedge rst_core_n) begin
@@ -324,7 +326,7 @@ module reg_file
       OFFSET_GAIN_B:      read_value[15:0] = cfg_gain_b;
       OFFSET_OFFSET_B:    read_value[15:0] = cfg_offset_b;
       OFFSET_STATUS:      read_value[3:0]  = {status_playing, status_waiting, seq_halted, seq_running};
-      OFFSET_ERRORS:      read_value[5:0]  = errors;
+      OFFSET_ERRORS:      read_value[6:0]  = errors;
       OFFSET_MISSED:      read_value[15:0] = status_missed_count;
       OFFSET_SEQ_PC:      read_value[8:0]  = seq_pc;
       default:            read_value = '0;
diff --git a/rtl/seq_core.sv b/rtl/seq_core.sv
index 6fb1bad..aa17041 100644
--- a/rtl/seq_core.sv
+++ b/rtl/seq_core.sv
@@ -101,10 +101,12 @@ module seq_core
   logic                  hub_playing;
   logic                  hub_underrun_pulse;
   logic [15:0]           hub_missed_count;
+  logic                  hub_missed_event;
   logic                  status_waiting;
   logic                  status_playing;
   logic                  status_underrun_pulse;
   logic [15:0]           status_missed_count;
+  logic                  status_missed_pulse;
 
   // Descriptors
   logic                  desc_a_valid;
@@ -275,7 +277,8 @@ module seq_core
     .status_waiting           (status_waiting),
     .status_playing           (status_playing),
     .status_underrun_pulse    (status_underrun_pulse),
-    .status_missed_count      (status_missed_count)
+    .status_missed_count      (status_missed_count),
+    .status_missed_pulse      (status_missed_pulse)
   );
 
   // ==========================================================================
@@ -306,6 +309,7 @@ module seq_core
     .hub_playing           (hub_playing),
     .hub_underrun_pulse    (hub_underrun_pulse),
     .hub_missed_count      (hub_missed_count),
+    .hub_missed_event      (hub_missed_event),
     .rst_stream_core_n     (rst_stream_core_n),
     .rst_stream_sample_n   (rst_stream_sample_n),
     .act_start_pc          (act_start_pc),
@@ -324,7 +328,8 @@ module seq_core
     .status_waiting        (status_waiting),
     .status_playing        (status_playing),
     .status_underrun_pulse (status_underrun_pulse),
-    .status_missed_count   (status_missed_count)
+    .status_missed_count   (status_missed_count),
+    .status_missed_pulse   (status_missed_pulse)
   );
 
   // ==========================================================================
@@ -551,7 +556,8 @@ module seq_core
     .hub_waiting         (hub_waiting),
     .hub_playing         (hub_playing),
     .hub_underrun_pulse  (hub_underrun_pulse),
-    .hub_missed_count    (hub_missed_count)
+    .hub_missed_count    (hub_missed_count),
+    .hub_missed_event    (hub_missed_event)
   );
 
   // ==========================================================================
diff --git a/rtl/stream_ctrl.sv b/rtl/stream_ctrl.sv
index 28c0800..c689d3f 100644
--- a/rtl/stream_ctrl.sv
+++ b/rtl/stream_ctrl.sv
@@ -26,6 +26,7 @@ module stream_ctrl (
   input  logic        hub_playing,
   input  logic        hub_underrun_pulse,
   input  logic [15:0] hub_missed_count,
+  input  logic        hub_missed_event,
   output logic        rst_stream_core_n,
   output logic        rst_stream_sample_n,
   output logic [8:0]  act_start_pc,
@@ -44,7 +45,8 @@ module stream_ctrl (
   output logic        status_waiting,
   output logic        status_playing,
   output logic        status_underrun_pulse,
-  output logic [15:0] status_missed_count
+  output logic [15:0] status_missed_count,
+  output logic        status_missed_pulse
 );
 
   localparam int RESET_CYCLES  = 16;
@@ -86,6 +88,9 @@ module stream_ctrl (
   logic                     missed_ack_sample;
   logic                     missed_toggle_core;
   logic                     missed_seen;
+  logic                     missed_copy;
+  logic                     missed_pending;
+  logic                     missed_flag_hold;
 
   // ==========================================================================
   // Stream reset handshake
@@ -335,16 +340,36 @@ module stream_ctrl (
   end
 
   // Missed count, copied again as soon as the previous copy is answered
+  assign missed_copy = missed_toggle == missed_ack_sample;
+
   always_ff @(posedge clk_sample or negedge rst_sample_n) begin
     if (!rst_sample_n) begin
       missed_hold   <= '0;
       missed_toggle <= 1'b0;
-    end else if (missed_toggle == missed_ack_sample) begin
+    end else if (missed_copy) begin
       missed_hold   <= hub_missed_count;
       missed_toggle <= !missed_toggle;
     end
   end
 
+  // Missed events since the last copy travel with the next one, so that
+  // events after the count has saturated still reach the core domain.
+  always_ff @(posedge clk_sample or negedge rst_sample_n) begin
+    if (!rst_sample_n) begin
+      missed_pending <= 1'b0;
+    end else begin
+      missed_pending <= hub_missed_event | (missed_pending & !missed_copy);
+    end
+  end
+
+  always_ff @(posedge clk_sample or negedge rst_sample_n) begin
+    if (!rst_sample_n) begin
+      missed_flag_hold <= 1'b0;
+    end else if (missed_copy) begin
+      missed_flag_hold <= missed_pending;
+    end
+  end
+
   sync_cell #(.WIDTH(1)) u_sync_missed (
     .clk      (clk_core),
     .rst_n    (rst_core_n),
@@ -362,6 +387,8 @@ module stream_ctrl (
     end
   end
 
+  assign status_missed_pulse = (missed_toggle_core != missed_seen) & missed_flag_hold;
+
   sync_cell #(.WIDTH(1)) u_sync_missed_ack (
     .clk      (clk_sample),
     .rst_n    (rst_sample_n),
diff --git a/rtl/stream_hub.sv b/rtl/stream_hub.sv
index 6996caa..7f3bca6 100644
--- a/rtl/stream_hub.sv
+++ b/rtl/stream_hub.sv
@@ -31,7 +31,8 @@ module stream_hub
   output logic                  hub_waiting,
   output logic                  hub_playing,
   output logic                  hub_underrun_pulse,
-  output logic [15:0]           hub_missed_count
+  output logic [15:0]           hub_missed_count,
+  output logic                  hub_missed_event
 );
 
   logic       start;
@@ -160,7 +161,8 @@ module stream_hub
     .head_trig_p         (head_trig_p),
     .decision            (decision),
     .waiting             (hub_waiting),
-    .missed_count        (hub_missed_count)
+    .missed_count        (hub_missed_count),
+    .missed_event        (hub_missed_event)
   );
 
 endmodule
diff --git a/rtl/trigger_unit.sv b/rtl/trigger_unit.sv
index d690147..b7d4b3a 100644
--- a/rtl/trigger_unit.sv
+++ b/rtl/trigger_unit.sv
@@ -20,7 +20,8 @@ module trigger_unit
   input  logic [2:0]  head_trig_p,
   output logic        decision,
   output logic        waiting,
-  output logic [15:0] missed_count
+  output logic [15:0] missed_count,
+  output logic        missed_event
 );
 
   logic [3:0] trig_level;
@@ -30,7 +31,6 @@ module trigger_unit
   logic [7:0] trigger_event;
   logic       all_armed;
   logic       ready_to_start;
-  logic       missed_event;
 
   // ==========================================================================
   // Events
