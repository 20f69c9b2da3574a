diff --git a/tb/angelica_seq_tb.sv b/tb/angelica_seq_tb.sv
index dd5e700..f7d1de7 100644
--- a/tb/angelica_seq_tb.sv
+++ b/tb/angelica_seq_tb.sv
@@ -100,6 +100,12 @@ module angelica_seq_tb;
     string text;
     if ($value$plusargs("test=%s", text))
       test_name = text;
+    // Runs that outlast the usual limit: MISSED driven to saturation, and the
+    // write of 1 tried against missed events
+    if (test_name == "triggers")
+      limit_us = 8000.0;
+    else if (test_name == "errors")
+      limit_us = 2000.0;
     void'($value$plusargs("seed=%d", seed));
     if ($value$plusargs("period_ns=%s", text))
       core_period = text.atoreal();
@@ -121,6 +127,7 @@ module angelica_seq_tb;
 
   bit     core_enable = 1'b1;
   longint core_edges  = 0;
+  longint core_ring [0:255];
 
   initial begin : core_clock
     real half;
@@ -133,6 +140,7 @@ module angelica_seq_tb;
       half       = core_period / 2.0;
       clk_core   = 1'b1;
       core_edges = core_edges + 1;
+      core_ring[int'(core_edges % 256)] = now_ps();
       #(half * 1ns);
       clk_core = 1'b0;
       #(half * 1ns);
@@ -280,8 +288,8 @@ module angelica_seq_tb;
   localparam int TRACK_WAITING = 2;
   localparam int TRACK_PLAYING = 3;
   localparam int TRACK_ERROR0  = 4;
-  localparam int TRACK_MISSED  = 10;
-  localparam int TRACKS        = 11;
+  localparam int TRACK_MISSED  = 11;
+  localparam int TRACKS        = 12;
 
   typedef struct packed {
     int     id;
@@ -351,10 +359,11 @@ module angelica_seq_tb;
     track_set(TRACK_ERROR0 + bit_index, value, lo, hi);
   endfunction
 
-  // Every ERRORS bit known to be 0 now and from here on
+  // Every ERRORS bit known to be 0 now and from here on. MISSED_TRIGGER
+  // leaves playback alone, so segments chain with it set.
   function automatic bit errors_clear();
-    for (int i = 0; i < 6; i++)
-      if (track_last[TRACK_ERROR0 + i] != 0)
+    for (int i = 0; i < ERROR_BITS; i++)
+      if (i != ERR_MISSED_TRIGGER && track_last[TRACK_ERROR0 + i] != 0)
         return 1'b0;
     return 1'b1;
   endfunction
@@ -363,7 +372,7 @@ module angelica_seq_tb;
   // Reference model: sequencer
   // ==========================================================================
 
-  localparam int SEG_CAP   = 4096;
+  localparam int SEG_CAP   = 16384;
   localparam int STEP_CAP  = 200000;
   localparam int END_HALT  = 0;
   localparam int END_ERROR = 1;
@@ -482,6 +491,7 @@ module angelica_seq_tb;
   localparam int LAUNCH_EDGE      = 5;   // capture edge 0, launch edge 5
 
   mode_t       mode          = M_OFF;
+  int          arm_next_edges = ARM_NEXT_EDGES;
   bit          chip_reset    = 1'b0;
   longint      reset_fall_ps = 0;
   bit          checking      = 1'b0;
@@ -706,7 +716,7 @@ module angelica_seq_tb;
     if (seg_wait[k]) begin
       wait_free   = 1'b0;
       wait_source = seg_trig[k];
-      armed_edge  = edge_count + (after_start ? ARM_START_EDGES : ARM_NEXT_EDGES);
+      armed_edge  = edge_count + (after_start ? ARM_START_EDGES : arm_next_edges);
     end
     else begin
       wait_free     = 1'b1;
@@ -754,6 +764,63 @@ module angelica_seq_tb;
       model_start();
   endfunction
 
+  // --------------------------------------------------------------------------
+  // Missed trigger flag
+  // --------------------------------------------------------------------------
+  // Every counted event sets ERRORS.MISSED_TRIGGER, saturated or not. A pin
+  // event is counted no later than the edge that would have launched its
+  // segment, and the flag follows within 4 sample and 8 core clocks of that.
+  // A software trigger gets the window that MISSED has.
+
+  bit     flag_open        = 1'b0;   // the test settles the flag itself
+  int     missed_shown     = 0;      // MISSED read since the last clear, -1 none
+  bit     flag_owed        = 1'b0;
+  longint flag_clear_end   = 0;
+  int     flag_owed_checks = 0;
+
+  function automatic longint flag_deadline(longint capture_ps);
+    return capture_ps + longint'((real'(LAUNCH_EDGE + 4) * sample_period + 8.0 * core_period) *
+                                 1000.0);
+  endfunction
+
+  function automatic void flag_set(int value, longint lo, longint hi);
+    error_set(ERR_MISSED_TRIGGER, flag_open ? -1 : value, lo, hi);
+  endfunction
+
+  function automatic void flag_event(int source, longint event_ps);
+    if (source == 4)
+      flag_set(1, event_ps, event_ps + 300_000);
+    else
+      flag_set(1, event_ps, flag_deadline(edge_time(edge_count)));
+  endfunction
+
+  function automatic void flag_cleared(longint t_ps);
+    missed_shown   = -1;
+    flag_owed      = 1'b0;
+    flag_clear_end = t_ps + 400_000;
+  endfunction
+
+  // A MISSED read above the one before it, both taken after the last clear,
+  // shows a count that set the flag; every ERRORS read owes it from then on
+  // until the next clear
+  function automatic void flag_rule_missed(int value, longint lo);
+    if (lo < flag_clear_end) begin
+      missed_shown = -1;
+      return;
+    end
+    if (missed_shown >= 0 && value > missed_shown)
+      flag_owed = 1'b1;
+    missed_shown = value;
+  endfunction
+
+  function automatic void flag_rule_errors(logic value);
+    if (!flag_owed)
+      return;
+    flag_owed_checks = flag_owed_checks + 1;
+    if (value !== 1'b1)
+      fail("ERRORS.MISSED_TRIGGER clear after a MISSED read that showed a new count");
+  endfunction
+
   // Trigger edge captured on edge n
   function automatic void capture_trigger(int source, longint event_ps);
     if (expect_missed[source] > 0) begin
@@ -761,6 +828,7 @@ module angelica_seq_tb;
       if (missed_count < 65535)
         missed_count = missed_count + 1;
       track_set(TRACK_MISSED, missed_count, event_ps, event_ps + 300_000);
+      flag_event(source, event_ps);
       return;
     end
     if (mode == M_WAIT && !wait_free && wait_source == source) begin
@@ -1054,8 +1122,10 @@ module angelica_seq_tb;
       wr_fail      = 1'b0;
       for (int i = 0; i < 5; i++)
         expect_missed[i] = 0;
-      for (int i = 0; i < 6; i++)
+      for (int i = 0; i < ERROR_BITS; i++)
         track_force(TRACK_ERROR0 + i, 0, now_ps(), now_ps() + 50_000);
+      missed_shown = 0;
+      flag_owed    = 1'b0;
       track_force(TRACK_MISSED, 0, now_ps(), now_ps() + 50_000);
       track_force(TRACK_RUNNING, 0, now_ps(), now_ps() + 50_000);
       track_force(TRACK_HALTED, 0, now_ps(), now_ps() + 50_000);
@@ -1315,9 +1385,12 @@ module angelica_seq_tb;
               model_soft_trigger();
           end
           REG_ERRORS: begin
-            for (int i = 0; i < 6; i++)
+            for (int i = 0; i < ERROR_BITS; i++)
               if (data[i] && track_last[TRACK_ERROR0 + i] != 0)
-                error_set(i, 0, t_ps, t_ps + 400_000);
+                error_set(i, (i == ERR_MISSED_TRIGGER && flag_open) ? -1 : 0, t_ps,
+                          t_ps + 400_000);
+            if (data[ERR_MISSED_TRIGGER])
+              flag_cleared(t_ps);
           end
           REG_SEQ_PC: ;
           REG_ID, REG_STATUS, REG_MISSED:
@@ -1389,7 +1462,7 @@ module angelica_seq_tb;
             end
           end
           REG_ERRORS: begin
-            for (int i = 0; i < 6; i++) begin
+            for (int i = 0; i < ERROR_BITS; i++) begin
               bit_value = track_query(TRACK_ERROR0 + i, lo, hi);
               if (bit_value < 0)
                 known[i] = 1'b0;
@@ -1419,7 +1492,7 @@ module angelica_seq_tb;
       track_fold();
       known = 1'b1;
       any   = 1'b0;
-      for (int i = 0; i < 6; i++) begin
+      for (int i = 0; i < ERROR_BITS; i++) begin
         bit_value = track_query(TRACK_ERROR0 + i, now_ps() - 60_000, now_ps());
         if (bit_value < 0)
           known = 1'b0;
@@ -1546,6 +1619,12 @@ module angelica_seq_tb;
       if (frame_error >= 0)
         error_set(frame_error, -1, now_ps(), now_ps());
 
+      // A write of 1 to ERRORS clears its bits before the frame has ended
+      if (spi_req_kind == KIND_WRITE && spi_req_address == REG_BASE + REG_ERRORS && !core_held)
+        for (int i = 0; i < ERROR_BITS; i++)
+          if (spi_req_data[i] && track_last[TRACK_ERROR0 + i] == 1)
+            error_set(i, -1, now_ps(), now_ps());
+
       spi.transfer(spi_req_bits, spi_req_count, gap, spi_req_early, spi_resp_miso);
       if (frame_error >= 0)
         error_set(frame_error, 1, now_ps(), now_ps() + 400_000);
@@ -1673,6 +1752,10 @@ module angelica_seq_tb;
                        data, value, known));
       if (address == REG_BASE + REG_SEQ_PC)
         pc_check(int'(data[8:0]), spi.edge_ps[23], pc_read_floor, pc_read_epoch);
+      if (address == REG_BASE + REG_MISSED)
+        flag_rule_missed(int'(data[15:0]), spi.edge_ps[23]);
+      if (address == REG_BASE + REG_ERRORS)
+        flag_rule_errors(data[ERR_MISSED_TRIGGER]);
     end
   endfunction
 
@@ -2172,6 +2255,285 @@ module angelica_seq_tb;
       seq_pc_check(16'h0A, "after the halt");
       group_end();
     end
+
+    missed_round("missed trigger flag on every source", 4'b0110);
+    missed_saturation();
+    missed_round("missed trigger flag after saturation", 4'b1001);
+    missed_chip_reset();
+  endtask
+
+  // ==========================================================================
+  // Tests: missed trigger flag
+  // ==========================================================================
+  // DAC A at divider 1 and B and P at divider 8, segments of LEN 8: B and P
+  // hold the head of the next segment from the start of a segment on, A only
+  // from its last word. An event on the source that the next segment waits
+  // for is counted when it is captured 1 to 26 sample clocks after the
+  // trigger that launched the playing segment; these tests place their
+  // events 4 to 24 sample clocks after it.
+
+  localparam logic [5:0] SPLIT_DIVIDER   = 6'h3C;
+  localparam longint     WRITE_ISSUE_PS  = 4_375_000;  // frame start to bit 87
+  localparam int         BURST_ARM_EDGES = 4;          // last sample to the next trigger
+  localparam int         BURST_SEGMENTS  = 11100;      // loop count of the saturation program
+
+  longint error_rise_ps     = 0;
+  longint error_fall_ps     = 0;
+  longint missed_capture_ps = 0;
+  longint flag_delay_min    = 0;
+  longint flag_delay_max    = 0;
+  int     flag_delays       = 0;
+  longint soft_latency_ps   = 0;
+
+  always @(posedge error_pin)
+    error_rise_ps = now_ps();
+  always @(negedge error_pin)
+    error_fall_ps = now_ps();
+
+  function automatic longint sample_step_ps();
+    return longint'(sample_period * 1000.0);
+  endfunction
+
+  // Event on trig[n] that the model counts, captured after the given number of
+  // sample clocks plus one
+  task automatic missed_pulse(int n, int wait_edges = 0);
+    expect_missed[n] = expect_missed[n] + 1;
+    repeat (wait_edges) @(posedge clk_sample);
+    @(posedge clk_sample);
+    missed_capture_ps = now_ps() + sample_step_ps();
+    #((0.4 + real'(rand_below(9200)) / 1000.0) * 1ns);
+    trig[n] = ~cfg_pol[n];
+    #((20.0 + real'(rand_below(20))) * 1ns);
+    trig[n] = cfg_pol[n];
+  endtask
+
+  // Flag rise after the last missed pulse, with every other ERRORS bit clear
+  task automatic flag_rise_check(string what);
+    longint deadline;
+    longint delay;
+    deadline = flag_deadline(missed_capture_ps);
+    if (now_ps() < deadline + 1_000)
+      #((deadline + 1_000 - now_ps()) * 1ps);
+    if (error_pin !== 1'b1 || error_rise_ps <= missed_capture_ps) begin
+      fail($sformatf("%s: error pin %b, no rise from the capture at %0.3f ns to %0.3f ns", what,
+                     error_pin, real'(missed_capture_ps) / 1000.0, real'(deadline) / 1000.0));
+      return;
+    end
+    delay = error_rise_ps - missed_capture_ps;
+    if (flag_delays == 0 || delay < flag_delay_min)
+      flag_delay_min = delay;
+    if (flag_delays == 0 || delay > flag_delay_max)
+      flag_delay_max = delay;
+    flag_delays = flag_delays + 1;
+  endtask
+
+  // Count, flag, status and pin after a missed event, then the clear
+  task automatic flag_after_event(string what, bit clear);
+    logic [63:0] data;
+    spi_check(REG_BASE + REG_MISSED);
+    spi_check(REG_BASE + REG_ERRORS);
+    spi_check(REG_BASE + REG_STATUS);
+    if (error_pin !== 1'b1)
+      fail($sformatf("%s: error pin low with MISSED_TRIGGER set", what));
+    if (!clear)
+      return;
+
+    // A write of 0 leaves the bit set, a write of 1 clears it
+    reg_write(REG_ERRORS, 64'h3F);
+    spi_read(REG_BASE + REG_ERRORS, data);
+    if (data[ERR_MISSED_TRIGGER] !== 1'b1)
+      fail($sformatf("%s: MISSED_TRIGGER cleared by a write of 0", what));
+    reg_write(REG_ERRORS, 64'h1 << ERR_MISSED_TRIGGER);
+    #(500ns);
+    spi_check(REG_BASE + REG_ERRORS);
+    if (error_pin !== 1'b0)
+      fail($sformatf("%s: error pin high after MISSED_TRIGGER cleared", what));
+    spi_check(REG_BASE + REG_MISSED);
+  endtask
+
+  // trig[n] launches the next segment, and a software trigger is timed to be
+  // captured 12 sample clocks after it, from the latency of the software
+  // trigger that started the round
+  task automatic soft_missed(int n);
+    longint capture;
+    longint start;
+    capture = edge_time(edge_count) + 480 * sample_step_ps();
+    start   = capture + (12 + LAUNCH_EDGE) * sample_step_ps() - soft_latency_ps - WRITE_ISSUE_PS;
+    if (start < now_ps() + 200_000) begin
+      bench_fault("software trigger latency too long to time the missed event");
+      return;
+    end
+    expect_missed[4] = expect_missed[4] + 1;
+    fork
+      begin
+        #((start - now_ps()) * 1ps);
+        soft_trigger();
+      end
+      begin
+        #((capture - 5_000 - now_ps()) * 1ps);
+        trig[n] = ~cfg_pol[n];
+        #(30ns);
+        trig[n] = cfg_pol[n];
+      end
+    join
+    #(300ns);
+    if (error_pin !== 1'b1 || error_rise_ps <= spi.edge_ps[87])
+      fail($sformatf("software trigger: error pin %b, no rise after bit 87 at %0.3f ns", error_pin,
+                     real'(spi.edge_ps[87]) / 1000.0));
+  endtask
+
+  // A missed event on every source, trig[0] to trig[3] and the software
+  // trigger, each checked and cleared; the last one stays set while two
+  // segments chain
+  task automatic missed_round(string name, logic [3:0] polarity);
+    longint write_ps;
+
+    group_begin(name);
+    program_clear();
+    program_add(play_word(1, 4, 8, 12'h040, 12'h080, 12'h020));
+    for (int n = 0; n < 4; n++)
+      program_add(play_word(1, n, 8, 12'h040 + 2 * n, 12'h080, 12'h020));
+    program_add(play_word(1, 4, 8, 12'h041, 12'h080, 12'h020));
+    program_add(play_word(0, 0, 8, 12'h048, 12'h081, 12'h021));
+    program_add(play_word(0, 0, 12, 12'h040, 12'h082, 12'h022));
+    program_add(halt_word());
+    program_load(16'h50);
+    start_program(16'h50, SPLIT_DIVIDER, polarity);
+    reg_write(REG_ERRORS, 64'h7F);
+    #(500ns);
+    spi_check(REG_BASE + REG_ERRORS);
+    spi_check(REG_BASE + REG_MISSED);
+    if (error_pin !== 1'b0)
+      fail("error pin high with ERRORS cleared");
+
+    // Software trigger latency, write to first sample
+    wait_armed();
+    soft_trigger();
+    write_ps = spi.edge_ps[87];
+    wait_segment(0);
+    soft_latency_ps = edge_time(start_edge) - write_ps;
+
+    // Segment n plays while segment n + 1 waits for trig[n]
+    for (int n = 0; n < 4; n++) begin
+      wait_segment(n, 2);
+      missed_pulse(n, rand_below(4));
+      flag_rise_check($sformatf("trig[%0d]", n));
+      flag_after_event($sformatf("trig[%0d]", n), 1'b1);
+      if (n < 3) begin
+        wait_armed();
+        trigger_pulse(n);
+      end
+    end
+
+    wait_armed();
+    soft_missed(3);
+    flag_after_event("software trigger", 1'b0);
+
+    // Segments 6 and 7 follow segment 5 without a gap
+    wait_armed();
+    soft_trigger();
+    wait_done();
+    #(1us);
+    spi_check(REG_BASE + REG_ERRORS);
+    spi_check(REG_BASE + REG_STATUS);
+    reg_write(REG_ERRORS, 64'h1 << ERR_MISSED_TRIGGER);
+    #(500ns);
+    spi_check(REG_BASE + REG_ERRORS);
+    if (error_pin !== 1'b0)
+      fail("error pin high after MISSED_TRIGGER cleared");
+    run_low();
+    #(300ns);
+    group_end();
+  endtask
+
+  // Real trigger on trig[0], then six missed events 4 to 24 sample clocks
+  // after its capture, 40 ns apart
+  task automatic burst_segment();
+    while (!(mode == M_WAIT && !wait_free && edge_count + 1 >= armed_edge))
+      @(posedge clk_sample);
+    trigger_pulse(0, -1.0, 20.0);
+    expect_missed[0] = expect_missed[0] + 6;
+    for (int i = 0; i < 6; i++) begin
+      #(20ns);
+      trig[0] = ~cfg_pol[0];
+      #(20ns);
+      trig[0] = cfg_pol[0];
+    end
+  endtask
+
+  // MISSED driven to 0xFFFF by events on trig[0]. Once it has saturated, the
+  // flag is cleared while the events go on, and they must set it again.
+  task automatic missed_saturation();
+    bit cleared;
+    int after;
+
+    group_begin("MISSED saturation");
+    program_clear();
+    program_add(play_word(1, 0, 8, 12'h040, 12'h080, 12'h020));
+    program_add(loop_word(BURST_SEGMENTS));
+    program_add(play_word(1, 0, 8, 12'h040, 12'h080, 12'h020));
+    program_add(endloop_word());
+    program_add(halt_word());
+    program_load(16'h60);
+    start_program(16'h60, SPLIT_DIVIDER, 4'h0);
+    spi_check(REG_BASE + REG_MISSED);
+    wait_armed();
+    arm_next_edges = BURST_ARM_EDGES;
+    cleared        = 1'b0;
+    after          = 0;
+    fork
+      begin
+        wait (missed_count == 65535);
+        reg_write(REG_ERRORS, 64'h1 << ERR_MISSED_TRIGGER);
+        cleared = 1'b1;
+      end
+      while (after < 3) begin
+        if (cur + 2 >= seg_total) begin
+          bench_fault("saturation program too short");
+          break;
+        end
+        burst_segment();
+        if (cleared)
+          after = after + 1;
+      end
+    join
+    arm_next_edges = ARM_NEXT_EDGES;
+    $display("NOTE MISSED saturated after %0d segments with six missed events each", cur);
+
+    #(1us);
+    spi_check(REG_BASE + REG_MISSED);
+    spi_check(REG_BASE + REG_ERRORS);
+    spi_check(REG_BASE + REG_STATUS);
+    if (error_pin !== 1'b1)
+      fail("error pin low after missed events beyond saturation");
+    run_low();
+    #(300ns);
+    group_end();
+  endtask
+
+  // The chip reset clears the flag, also with a counted event on its way
+  task automatic missed_chip_reset();
+    group_begin("missed trigger flag after a chip reset");
+    start_program(16'h60, SPLIT_DIVIDER, 4'h0);
+    wait_armed();
+    trigger_pulse(0);
+    wait_segment(0, 2);
+    missed_pulse(0);
+    flag_rise_check("trig[0] before the chip reset");
+    spi_check(REG_BASE + REG_ERRORS);
+    wait_armed();
+    trigger_pulse(0);
+    wait_segment(1, 2);
+    missed_pulse(0);
+    chip_reset_pulse();
+    #(50ns);
+    spi_check(REG_BASE + REG_ERRORS);
+    spi_check(REG_BASE + REG_MISSED);
+    if (error_pin !== 1'b0)
+      fail("error pin high after the chip reset");
+    run_low();
+    #(300ns);
+    group_end();
   endtask
 
   // ==========================================================================
@@ -2852,6 +3214,52 @@ module angelica_seq_tb;
     wait_segment(3);
     spi_check(REG_BASE + REG_STATUS);
     group_end();
+
+    // A missed event counted before run falls, and the flag through the
+    // stream resets that follow
+    group_begin("missed trigger flag across stream resets");
+    program_clear();
+    program_add(play_word(1, 0, 8, 0, 0, 0));
+    program_add(play_word(1, 1, 8, 0, 0, 0));
+    program_add(halt_word());
+    program_load(16'h40);
+    start_program(16'h40, SPLIT_DIVIDER, 4'h0);
+    reg_write(REG_ERRORS, 64'h7F);
+    #(500ns);
+    spi_check(REG_BASE + REG_ERRORS);
+    spi_check(REG_BASE + REG_MISSED);
+    wait_armed();
+    trigger_pulse(0);
+    wait_segment(0, 2);
+    missed_pulse(1, rand_below(4));
+
+    // run falls after the edge that would have launched a segment
+    while (now_ps() < missed_capture_ps + LAUNCH_EDGE * sample_step_ps())
+      @(posedge clk_sample);
+    #(1ns);
+    run = 1'b0;
+    #(1us);
+    spi_check(REG_BASE + REG_ERRORS);
+    spi_check(REG_BASE + REG_MISSED);
+    spi_check(REG_BASE + REG_STATUS);
+    if (error_pin !== 1'b1)
+      fail("error pin low with MISSED_TRIGGER set after run fell");
+
+    // Kept through a start and a CONTROL.STREAM_RESET pulse
+    run_high();
+    wait_armed();
+    reg_write(REG_CONTROL, 64'h1);
+    wait_armed();
+    spi_check(REG_BASE + REG_ERRORS);
+    run_low();
+    #(300ns);
+    spi_check(REG_BASE + REG_ERRORS);
+    reg_write(REG_ERRORS, 64'h1 << ERR_MISSED_TRIGGER);
+    #(500ns);
+    spi_check(REG_BASE + REG_ERRORS);
+    if (error_pin !== 1'b0)
+      fail("error pin high after MISSED_TRIGGER cleared");
+    group_end();
   endtask
 
   // ==========================================================================
@@ -3015,6 +3423,7 @@ module angelica_seq_tb;
     error_case("illegal opcode 0xF", 16'h18, ERR_ILLEGAL, 16'h19, CASE_KEEP);
     error_case("halt after a jump, stream reset register", 16'h1A, -1, 16'h1D, CASE_KEEP);
     error_case("halt after a loop, stream reset register", 16'h1E, -1, 16'h22, CASE_HELD);
+    flag_clear_race();
     underrun_case();
   endtask
 
@@ -3051,6 +3460,174 @@ module angelica_seq_tb;
     group_end();
   endtask
 
+  // ==========================================================================
+  // Test: ERRORS write of 1 in the cycle of a missed event
+  // ==========================================================================
+  // The error pin shows the clk_core edge on which MISSED_TRIGGER rises and,
+  // when a write clears it later, the edge of the clear. Each attempt starts
+  // with ERRORS clear and places bit 87 of the write at mid-cycle of clk_core,
+  // so its clear edge follows from bit 87 alone; the missed event is aimed at
+  // that edge, and the count's handshake spreads the flag edge over a few core
+  // clocks. A flag that the write swallows shows as a counted event with no
+  // rise of the pin.
+
+  int     race_clear_edges = 0;   // clk_core edges from bit 87 to the clear
+  longint race_delay_sum   = 0;
+  int     race_delays      = 0;
+  int     race_same        = 0;
+  int     race_before      = 0;   // write's clear edge before the flag's
+  int     race_after       = 0;
+
+  function automatic longint core_step_ps();
+    return core_ring[int'(core_edges % 256)] - core_ring[int'((core_edges + 255) % 256)];
+  endfunction
+
+  // Last clk_core edge at or before t, for t not before the latest edge
+  function automatic longint core_edge_before(longint t);
+    longint last;
+    last = core_ring[int'(core_edges % 256)];
+    return last + ((t - last) / core_step_ps()) * core_step_ps();
+  endfunction
+
+  // Flag edge minus clear edge in core clocks, and the value left
+  function automatic void race_judge(int distance, int final_value, longint clear_ps);
+    if (final_value == 0) begin
+      race_after = race_after + 1;
+      if (error_fall_ps != clear_ps)
+        bench_fault($sformatf("write of 1 cleared at %0.3f ns, planned for %0.3f ns",
+                              real'(error_fall_ps) / 1000.0, real'(clear_ps) / 1000.0));
+      if (distance >= 0)
+        fail($sformatf("MISSED_TRIGGER set %0d core clocks after the write of 1 and cleared by it",
+                       distance));
+    end
+    else if (distance < 0)
+      fail($sformatf("write of 1 %0d core clocks after MISSED_TRIGGER rose left it set", -distance));
+    else if (distance == 0)
+      race_same = race_same + 1;
+    else
+      race_before = race_before + 1;
+  endfunction
+
+  // One trig[0] launch and one missed event, with or without the write
+  task automatic race_attempt(bit write);
+    longint core;
+    longint capture;
+    longint missed;
+    longint clear_ps;
+    longint issue_ps;
+    longint mark;
+    int     final_value;
+
+    core     = core_step_ps();
+    capture  = edge_time(edge_count) + 500 * sample_step_ps();
+    missed   = capture + longint'(4 + rand_below(17)) * sample_step_ps();
+    clear_ps = 0;
+    issue_ps = 0;
+    if (write) begin
+      clear_ps = core_edge_before(missed + race_delay_sum / longint'(race_delays) + core / 2);
+      issue_ps = clear_ps - longint'(race_clear_edges) * core + core / 2;
+    end
+    if (error_pin !== 1'b0)
+      bench_fault("attempt started with the error pin high");
+    mark      = now_ps();
+    flag_open = write;
+
+    fork
+      begin
+        if (write) begin
+          #((issue_ps - WRITE_ISSUE_PS - now_ps()) * 1ps);
+          reg_write(REG_ERRORS, 64'h1 << ERR_MISSED_TRIGGER);
+          if (spi.edge_ps[87] != issue_ps)
+            bench_fault("write of ERRORS not issued at the planned time");
+        end
+      end
+      begin
+        #((capture - 5_000 - now_ps()) * 1ps);
+        trig[0] = ~cfg_pol[0];
+        #(20ns);
+        trig[0] = cfg_pol[0];
+        expect_missed[0] = expect_missed[0] + 1;
+        #((missed - 5_000 - now_ps()) * 1ps);
+        trig[0] = ~cfg_pol[0];
+        #(20ns);
+        trig[0] = cfg_pol[0];
+      end
+    join
+    #((flag_deadline(missed) + 20_000 - now_ps()) * 1ps);
+
+    if (error_rise_ps <= missed) begin
+      fail($sformatf("missed event captured at %0.3f ns raised no error pin (write of 1 clearing at %0.3f ns)",
+                     real'(missed) / 1000.0, real'(clear_ps) / 1000.0));
+      final_value = 0;
+    end
+    else begin
+      race_delay_sum = race_delay_sum + (error_rise_ps - missed);
+      race_delays    = race_delays + 1;
+      final_value    = (write && error_fall_ps > error_rise_ps) ? 0 : 1;
+      if (write)
+        race_judge(int'(real'(error_rise_ps - clear_ps) / real'(core)), final_value, clear_ps);
+    end
+    flag_open = 1'b0;
+    if (write)
+      track_force(TRACK_ERROR0 + ERR_MISSED_TRIGGER, final_value, mark, now_ps());
+  endtask
+
+  task automatic flag_clear_race();
+    longint core;
+    longint issue_ps;
+
+    group_begin("ERRORS write of 1 in the cycle of a missed event");
+    load_a(8, 8);
+    program_clear();
+    program_add(play_word(1, 0, 8, 8, 0, 0));
+    program_add(loop_word(70));
+    program_add(play_word(1, 0, 8, 8, 0, 0));
+    program_add(endloop_word());
+    program_add(halt_word());
+    program_load(16'h40);
+    start_program(16'h40, SPLIT_DIVIDER, 4'h0);
+    reg_write(REG_ERRORS, 64'h7F);
+    #(500ns);
+    spi_check(REG_BASE + REG_ERRORS);
+
+    // Flag edge of an event alone
+    wait_armed();
+    race_attempt(1'b0);
+    if (race_delays == 0) begin
+      group_end();
+      return;
+    end
+
+    // Clear edge of a write alone
+    core     = core_step_ps();
+    issue_ps = core_edge_before(now_ps() + WRITE_ISSUE_PS + 500_000) + core / 2;
+    #((issue_ps - WRITE_ISSUE_PS - now_ps()) * 1ps);
+    reg_write(REG_ERRORS, 64'h1 << ERR_MISSED_TRIGGER);
+    #(300ns);
+    if (spi.edge_ps[87] != issue_ps || error_pin !== 1'b0 || error_fall_ps <= issue_ps)
+      bench_fault("no clear edge from the write of 1 alone");
+    race_clear_edges = int'(real'(error_fall_ps - issue_ps + core / 2) / real'(core));
+
+    for (int i = 0; i < 60 && !(race_same >= 2 && race_before > 0 && race_after > 0); i++) begin
+      wait_armed();
+      race_attempt(1'b1);
+      if (error_pin === 1'b1) begin
+        spi_check(REG_BASE + REG_ERRORS);
+        reg_write(REG_ERRORS, 64'h1 << ERR_MISSED_TRIGGER);
+        #(500ns);
+      end
+    end
+    $display("NOTE write of 1 against a missed event: clear on clk_core edge %0d after bit 87, on the flag's edge %0d times, before it %0d, after it %0d",
+             race_clear_edges, race_same, race_before, race_after);
+    if (race_same == 0)
+      bench_fault("no write of 1 met a missed event in one clk_core cycle");
+    spi_check(REG_BASE + REG_MISSED);
+    spi_check(REG_BASE + REG_ERRORS);
+    run_low();
+    #(300ns);
+    group_end();
+  endtask
+
   // ==========================================================================
   // Test: segment and read-back cases
   // ==========================================================================
@@ -3353,6 +3930,11 @@ module angelica_seq_tb;
                        forward_total[s], sample_rises));
     if (pc_running_reads > 0)
       $display("NOTE SEQ_PC read %0d times before the program surely halted", pc_running_reads);
+    if (flag_delays > 0)
+      $display("NOTE MISSED_TRIGGER rose %0.1f to %0.1f ns after the capture of its event, seen %0d times",
+               real'(flag_delay_min) / 1000.0, real'(flag_delay_max) / 1000.0, flag_delays);
+    if (flag_owed_checks > 0)
+      $display("NOTE ERRORS read %0d times after MISSED showed a new count", flag_owed_checks);
     if (run_stops > 0)
       $display("NOTE run falling to idle outputs: %0d to %0d sample clocks, seen %0d times",
                run_stop_min, run_stop_max, run_stops);
diff --git a/tb/seq_model.sv b/tb/seq_model.sv
index 7185719..34cadd5 100644
--- a/tb/seq_model.sv
+++ b/tb/seq_model.sv
@@ -35,7 +35,7 @@ package seq_model_pkg;
   localparam int REG_MISSED      = 14;
   localparam int REG_SEQ_PC      = 15;
 
-  localparam logic [63:0] CHIP_ID = 64'h0000_0000_4153_5132;
+  localparam logic [63:0] CHIP_ID = 64'h0000_0000_4153_5134;
 
   // Group codes
   localparam int GROUP_NONE    = 0;
@@ -52,6 +52,8 @@ package seq_model_pkg;
   localparam int ERR_ILLEGAL        = 3;
   localparam int ERR_BAD_ADDRESS    = 4;
   localparam int ERR_BAD_COMMAND    = 5;
+  localparam int ERR_MISSED_TRIGGER = 6;
+  localparam int ERROR_BITS         = 7;
 
   // SPI status byte
   localparam logic [7:0] SPI_VALID   = 8'h80;
@@ -71,7 +73,7 @@ package seq_model_pkg;
       REG_OFFSET_A:    return 64'hFFFF;
       REG_GAIN_B:      return 64'hFFFF;
       REG_OFFSET_B:    return 64'hFFFF;
-      REG_ERRORS:      return 64'h3F;
+      REG_ERRORS:      return 64'h7F;
       default:         return 64'h0;
     endcase
   endfunction
