diff --git a/tb/angelica_seq_tb.sv b/tb/angelica_seq_tb.sv
index 73e32e1..a453d94 100644
--- a/tb/angelica_seq_tb.sv
+++ b/tb/angelica_seq_tb.sv
@@ -72,7 +72,7 @@ module angelica_seq_tb;
   int unsigned seed          = 1;
   real         core_period   = 8.5106;
   real         sample_period = 10.0;
-  real         limit_us      = 600.0;
+  real         limit_us      = 1200.0;
   bit          settings_done = 1'b0;
 
   // xorshift32, so that every simulator draws the same sequence
@@ -379,6 +379,10 @@ module angelica_seq_tb;
   int seg_end   = END_HALT;
   int seg_error = 0;
 
+  // Executed addresses in order, and the step of each segment's PLAY
+  int exec_trace [$];
+  int seg_step   [0:SEG_CAP-1];
+
   function automatic void expand_program(int start_pc);
     int          pc;
     int          depth;
@@ -391,6 +395,7 @@ module angelica_seq_tb;
     seg_total = 0;
     seg_end   = END_OPEN;
     seg_error = 0;
+    exec_trace.delete();
     for (int i = 0; i < INSTR_WORDS; i++)
       instr_used[i] = 1'b0;
     for (int step = 0; step < STEP_CAP; step++) begin
@@ -399,6 +404,7 @@ module angelica_seq_tb;
       if (!instr_set[pc])
         bench_fault($sformatf("program reaches unwritten instruction 0x%03x", pc));
       instr_used[pc] = 1'b1;
+      exec_trace.push_back(pc);
       word = mem_instr[pc];
       case (word[63:60])
         4'h0: begin
@@ -417,6 +423,7 @@ module angelica_seq_tb;
           seg_a[seg_total]    = int'(word[41:31]);
           seg_b[seg_total]    = int'(word[30:20]);
           seg_p[seg_total]    = int'(word[19:10]);
+          seg_step[seg_total] = exec_trace.size() - 1;
           seg_total           = seg_total + 1;
           pc                  = (pc + 1) & 511;
         end
@@ -495,6 +502,7 @@ module angelica_seq_tb;
   longint      release_edge  = 0;
   longint      earliest_edge = 0;
   longint      start_edge    = 0;
+  longint      done_ps       = 0;
   int          starts        = 0;
   int          run_stops     = 0;
   int          run_stop_min  = 0;
@@ -684,7 +692,8 @@ module angelica_seq_tb;
     if (k >= seg_total) begin
       if (seg_end == END_OPEN && seg_total >= SEG_CAP)
         bench_fault("program longer than the segment list");
-      mode = M_DONE;
+      mode    = M_DONE;
+      done_ps = now_ps();
       if (seg_end != END_OPEN) begin
         track_set(TRACK_HALTED, 1, now_ps() - 100_000, now_ps() + 400_000);
         track_set(TRACK_RUNNING, 0, now_ps() - 100_000, now_ps() + 400_000);
@@ -725,6 +734,7 @@ module angelica_seq_tb;
     starts        = starts + 1;
     start_pending = 1'b0;
     trigger_q.delete();
+    pc_start();
     expand_program(int'(reg_value[REG_START_PC][8:0]));
     track_force(TRACK_HALTED, seg_end == END_OPEN ? 0 : -1, now_ps(), now_ps() + 400_000);
     track_force(TRACK_RUNNING, seg_end == END_OPEN ? 1 : -1, now_ps(), now_ps() + 1_500_000);
@@ -733,13 +743,13 @@ module angelica_seq_tb;
     enter_segment(0, 1'b1);
   endfunction
 
-  // Streams stopped (idle) by a stream reset
+  // Streams stopped (idle) by a stream reset. HALTED keeps its value until
+  // the next start.
   function automatic void model_stopped();
+    pc_stop();
     mode         = M_OFF;
     stop_pending = 1'b0;
     track_set(TRACK_RUNNING, 0, now_ps() - 300_000, now_ps() + 300_000);
-    if (track_last[TRACK_HALTED] != 0)
-      track_set(TRACK_HALTED, -1, now_ps() - 300_000, now_ps() + 300_000);
     if (start_pending && run && rst_n)
       model_start();
   endfunction
@@ -1052,6 +1062,7 @@ module angelica_seq_tb;
       track_force(TRACK_WAITING, 0, now_ps(), now_ps() + 50_000);
       track_force(TRACK_PLAYING, 0, now_ps(), now_ps() + 50_000);
       reset_fall_ps = now_ps();
+      pc_reset();
     end
     else if (rst_n === 1'b1 && chip_reset) begin
       chip_reset   = 1'b0;
@@ -1098,6 +1109,163 @@ module angelica_seq_tb;
     start_pending = 1'b1;
   endfunction
 
+  // ==========================================================================
+  // Reference model: sequencer address
+  // ==========================================================================
+  // The sequencer runs ahead of the played segments by an amount that the
+  // pins do not show, so a SEQ_PC read while the program runs is matched
+  // against the executed trace: an address executed at or after the step of
+  // the previous read and the PLAY of the latest segment surely issued. After
+  // a start 0x000 is accepted as well, until a segment shows that the program
+  // has executed something.
+
+  localparam int PC_FIXED = 0;   // one value
+  localparam int PC_TRACE = 1;   // running
+  localparam int PC_HELD  = 2;   // stopped, held value not read yet
+
+  localparam longint PC_START_PS = 1_500_000;  // start to the sequencer surely running
+  localparam longint PC_STOP_PS  = 500_000;    // idle pins to the sequencer surely held
+  localparam longint PC_HALT_PS  = 1_000_000;  // last segment played to the halt surely executed
+
+  int     pc_state      = PC_FIXED;
+  int     pc_value      = 0;
+  int     pc_step       = -1;
+  longint pc_lock_ps    = 0;
+  bit     pc_prior [0:INSTR_WORDS-1];
+  longint pc_prior_end  = 0;
+  int     pc_epoch      = 0;
+  int     pc_read_floor = -1;
+  int     pc_read_epoch = 0;
+  int     pc_running_reads = 0;
+
+  initial
+    for (int i = 0; i < INSTR_WORDS; i++)
+      pc_prior[i] = 1'b0;
+
+  // Earliest trace step that a read may show now
+  function automatic int pc_floor();
+    if (pc_state != PC_TRACE)
+      return -1;
+    case (mode)
+      M_PLAY, M_LAUNCH: return seg_step[cur];
+      M_WAIT: begin
+        if (!wait_free && edge_count >= armed_edge)
+          return seg_step[cur];
+        return (cur > 0) ? seg_step[cur - 1] : -1;
+      end
+      M_DONE: begin
+        if (seg_end != END_OPEN && now_ps() >= done_ps + PC_HALT_PS)
+          return exec_trace.size() - 1;
+        return (seg_total > 0) ? seg_step[seg_total - 1] : -1;
+      end
+      default: return -1;
+    endcase
+  endfunction
+
+  // Values a read may still show for a while after a start
+  function automatic void pc_save_prior(longint end_ps);
+    if (now_ps() >= pc_prior_end)
+      for (int i = 0; i < INSTR_WORDS; i++)
+        pc_prior[i] = 1'b0;
+    if (pc_state == PC_FIXED)
+      pc_prior[pc_value] = 1'b1;
+    else begin
+      if (pc_step < 0)
+        pc_prior[0] = 1'b1;
+      for (int p = (pc_step < 0) ? 0 : pc_step; p < exec_trace.size(); p++)
+        pc_prior[exec_trace[p]] = 1'b1;
+    end
+    if (end_ps > pc_prior_end)
+      pc_prior_end = end_ps;
+  endfunction
+
+  // The chip reset clears the register at once, off the clock
+  function automatic void pc_reset();
+    pc_state     = PC_FIXED;
+    pc_value     = 0;
+    pc_step      = -1;
+    pc_prior_end = now_ps();
+    pc_epoch     = pc_epoch + 1;
+  endfunction
+
+  // Called ahead of the program's expansion, which replaces the trace
+  function automatic void pc_start();
+    pc_save_prior(now_ps() + PC_START_PS);
+    pc_state = PC_TRACE;
+    pc_step  = -1;
+    pc_epoch = pc_epoch + 1;
+  endfunction
+
+  function automatic void pc_stop();
+    int floor;
+    if (pc_state != PC_TRACE)
+      return;
+    floor = pc_floor();
+    if (floor > pc_step)
+      pc_step = floor;
+    pc_state   = PC_HELD;
+    pc_lock_ps = now_ps() + PC_STOP_PS;
+  endfunction
+
+  function automatic string pc_expect_text(int first);
+    string text;
+    bit    listed [0:INSTR_WORDS-1];
+    int    count;
+    text  = (first < 0) ? "0x000" : "";
+    count = 0;
+    for (int i = 0; i < INSTR_WORDS; i++)
+      listed[i] = 1'b0;
+    for (int p = (first < 0) ? 0 : first; p < exec_trace.size() && count < 8; p++) begin
+      if (listed[exec_trace[p]])
+        continue;
+      listed[exec_trace[p]] = 1'b1;
+      text  = {text, (text.len() > 0) ? " " : "", $sformatf("0x%03x", exec_trace[p])};
+      count = count + 1;
+    end
+    if (text.len() == 0)
+      text = "nothing";
+    return $sformatf("one of %s (executed from step %0d of %0d)", text, (first < 0) ? 0 : first,
+                     exec_trace.size());
+  endfunction
+
+  function automatic void pc_check(int value, longint lo, int floor, int epoch);
+    int first;
+    int found;
+    if (epoch != pc_epoch)
+      floor = -1;
+
+    // A read that may predate the last start
+    if (lo < pc_prior_end && pc_prior[value])
+      return;
+
+    if (pc_state == PC_FIXED) begin
+      if (value != pc_value)
+        fail($sformatf("SEQ_PC 0x%03x, expected 0x%03x", value, pc_value));
+      return;
+    end
+
+    if (pc_state == PC_TRACE && !(seg_end != END_OPEN && floor == exec_trace.size() - 1))
+      pc_running_reads = pc_running_reads + 1;
+    first = (floor > pc_step) ? floor : pc_step;
+    if (!(first < 0 && value == 0)) begin
+      found = -1;
+      for (int p = (first < 0) ? 0 : first; p < exec_trace.size(); p++)
+        if (exec_trace[p] == value) begin
+          found = p;
+          break;
+        end
+      if (found < 0)
+        fail($sformatf("SEQ_PC 0x%03x, expected %s", value, pc_expect_text(first)));
+      else
+        pc_step = found;
+    end
+
+    if (pc_state == PC_HELD && lo >= pc_lock_ps) begin
+      pc_state = PC_FIXED;
+      pc_value = value;
+    end
+  endfunction
+
   // ==========================================================================
   // Reference model: SPI accesses
   // ==========================================================================
@@ -1151,7 +1319,8 @@ module angelica_seq_tb;
               if (data[i] && track_last[TRACK_ERROR0 + i] != 0)
                 error_set(i, 0, t_ps, t_ps + 400_000);
           end
-          REG_ID, REG_STATUS, REG_MISSED, 15:
+          REG_SEQ_PC: ;
+          REG_ID, REG_STATUS, REG_MISSED:
             bench_fault($sformatf("write to read-only register %0d", offset));
           default: begin
             if (offset >= REG_IDLE_A && offset <= REG_IDLE_P)
@@ -1208,7 +1377,8 @@ module angelica_seq_tb;
       end
       default: begin
         case (offset)
-          REG_CONTROL, 15: value = '0;
+          REG_CONTROL: value = '0;
+          REG_SEQ_PC: known[8:0] = '0;
           REG_STATUS: begin
             for (int i = 0; i < 4; i++) begin
               bit_value = track_query(TRACK_RUNNING + i, lo, hi);
@@ -1392,6 +1562,14 @@ module angelica_seq_tb;
     end
   end
 
+  // SEQ_PC read issued: every segment on the pins now was issued before
+  always @(spi.bit_index)
+    if (spi.in_frame && spi.bit_index == 23 && spi_req_kind == KIND_READ &&
+        spi_req_address == REG_BASE + REG_SEQ_PC) begin
+      pc_read_floor = pc_floor();
+      pc_read_epoch = pc_epoch;
+    end
+
   task automatic spi_request(int kind, logic [0:FRAME_BITS-1] bits, int count, bit early_end);
     spi_req_kind  = kind;
     spi_req_bits  = bits;
@@ -1493,6 +1671,8 @@ module angelica_seq_tb;
       if ((data & known) !== (value & known))
         fail($sformatf("read 0x%04x: data 0x%016x, expected 0x%016x (mask 0x%016x)", address,
                        data, value, known));
+      if (address == REG_BASE + REG_SEQ_PC)
+        pc_check(int'(data[8:0]), spi.edge_ps[23], pc_read_floor, pc_read_epoch);
     end
   endfunction
 
@@ -1703,6 +1883,22 @@ module angelica_seq_tb;
       reg_write(offset, data);
   endtask
 
+  // SEQ_PC against one planned value, besides the model's own check
+  task automatic seq_pc_check(int expected, string what);
+    logic [63:0] data;
+    spi_read(REG_BASE + REG_SEQ_PC, data);
+    if (data[8:0] !== 9'(expected))
+      fail($sformatf("%s: SEQ_PC 0x%03x, expected 0x%03x", what, data[8:0], expected));
+  endtask
+
+  // SEQ_PC read late enough that the value from before the last start is no
+  // longer accepted. The read samples from bit 23 on, 1.2 us into its frame.
+  task automatic seq_pc_after_start();
+    while (now_ps() + 1_000_000 < pc_prior_end)
+      #(100ns);
+    spi_check(REG_BASE + REG_SEQ_PC);
+  endtask
+
   // Stream start with the given settings, pins at rest
   task automatic start_program(int pc, logic [5:0] divider, logic [3:0] polarity);
     if (run) begin
@@ -1841,9 +2037,18 @@ module angelica_seq_tb;
     spi_check(PATTERN_BASE + 16'(p0 + 4));
     spi_write(DAC_A_BASE + 16'h1F0, random_dac_word());
     spi_check(DAC_A_BASE + 16'h1F0);
-    wait_done();
-    rate_window = 1'b0;
-    window_end  = now_ps();
+
+    // Sequencer address through the nested loops and jumps. The rate window
+    // closes with the last segment, not with the read in flight then.
+    fork
+      begin
+        wait_done();
+        rate_window = 1'b0;
+        window_end  = now_ps();
+      end
+      for (int i = 0; i < 40 && mode != M_DONE; i++)
+        spi_check(REG_BASE + REG_SEQ_PC);
+    join
     group_end();
 
     group_begin("workload status");
@@ -1851,6 +2056,7 @@ module angelica_seq_tb;
     spi_check(REG_BASE + REG_STATUS);
     spi_check(REG_BASE + REG_ERRORS);
     spi_check(REG_BASE + REG_MISSED);
+    seq_pc_check(16'h24, "after the halt");
     $display("NOTE workload: %0d segments over %0d sample clocks", seg_total, rate_edges);
     $display("FIGURE workload_start_ns %0.1f", real'(window_start) / 1000.0);
     $display("FIGURE workload_end_ns %0.1f", real'(window_end) / 1000.0);
@@ -1963,6 +2169,7 @@ module angelica_seq_tb;
       spi_check(REG_BASE + REG_MISSED);
       spi_check(REG_BASE + REG_STATUS);
       spi_check(REG_BASE + REG_ERRORS);
+      seq_pc_check(16'h0A, "after the halt");
       group_end();
     end
   endtask
@@ -2045,6 +2252,8 @@ module angelica_seq_tb;
         end
       end
       wait_done();
+      #(1us);
+      seq_pc_check(16'h46, "after the halt");
       group_end();
     end
   endtask
@@ -2056,6 +2265,7 @@ module angelica_seq_tb;
   task automatic test_registers();
     logic [0:FRAME_BITS-1] miso;
     logic [15:0]           unmapped [0:5];
+    logic [63:0]           data;
 
     group_begin("register reset values");
     for (int i = 0; i < 16; i++)
@@ -2071,7 +2281,9 @@ module angelica_seq_tb;
     end
     reg_write(REG_CONTROL, 64'hFFFF_FFFF_FFFF_FFFC);
     spi_check(REG_BASE + REG_CONTROL);
-    spi_check(REG_BASE + 16'hF);
+    reg_write(REG_SEQ_PC, 64'hFFFF_FFFF_FFFF_FFFF);
+    seq_pc_check(0, "write of all ones after the chip reset");
+    spi_check(REG_BASE + REG_ERRORS);
     group_end();
 
     group_begin("unmapped addresses");
@@ -2135,9 +2347,19 @@ module angelica_seq_tb;
     trigger_pulse(0);
     wait_segment(2);
     spi_check(REG_BASE + REG_STATUS);
+    group_end();
+
+    // JUMP back to the PLAY before it, then the held value after the stop
+    group_begin("sequencer address register");
+    for (int i = 0; i < 3; i++)
+      spi_check(REG_BASE + REG_SEQ_PC);
     run_low();
     #(1us);
     spi_check(REG_BASE + REG_STATUS);
+    spi_read(REG_BASE + REG_SEQ_PC, data);
+    reg_write(REG_SEQ_PC, ~data);
+    seq_pc_check(int'(data[8:0]), "write of the complement with run low");
+    spi_check(REG_BASE + REG_ERRORS);
     group_end();
   endtask
 
@@ -2194,8 +2416,12 @@ module angelica_seq_tb;
       spi_write(address[i], random_word(address_group(address[i])));
       if (i % 3 == 0)
         spi_check(played[(i / 3) % 4]);
+      if (i % 5 == 2)
+        spi_check(REG_BASE + REG_SEQ_PC);
     end
     spi_check(REG_BASE + REG_STATUS);
+    for (int i = 0; i < 4; i++)
+      spi_check(REG_BASE + REG_SEQ_PC);
 
     // Frame reset in mid-traffic: a cut write writes nothing, a cut read
     // leaves no response for the next one
@@ -2219,6 +2445,7 @@ module angelica_seq_tb;
     end
     for (int i = 0; i < 4; i++)
       spi_check(played[i]);
+    spi_check(REG_BASE + REG_SEQ_PC);
     if (mode != M_WAIT)
       fail("program no longer waiting during the traffic");
     trigger_pulse(1);
@@ -2226,6 +2453,7 @@ module angelica_seq_tb;
     #(1us);
     spi_check(REG_BASE + REG_ERRORS);
     spi_check(REG_BASE + REG_STATUS);
+    seq_pc_check(16'h108, "after the halt");
     group_end();
   endtask
 
@@ -2335,11 +2563,16 @@ module angelica_seq_tb;
     program_add(endloop_word());
     program_add(halt_word());
     program_load(0);
+    program_load(16'h150);
+
+    // The copy at 0x150 runs first, so that SEQ_PC holds none of the
+    // addresses of the program at 0 when rst_n falls
     reg_write(REG_GAIN_A, 64'h3000);
-    start_program(0, 6'h00, 4'h0);
+    start_program(16'h150, 6'h00, 4'h0);
     wait_armed();
     trigger_pulse(0);
     wait_segment(3);
+    spi_check(REG_BASE + REG_SEQ_PC);
 
     // rst_n pulsed in the turnaround of a read, rising before spi_cs_n
     fork
@@ -2360,14 +2593,17 @@ module angelica_seq_tb;
     spi_check(DAC_B_BASE + 16'h23);
     spi_check(PATTERN_BASE + 16'h30);
     spi_check(INSTR_BASE + 16'h1);
+    spi_check(REG_BASE + REG_SEQ_PC);
 
     // run stayed high: the program at START_PC 0 starts with reset settings
     wait_armed();
+    spi_check(REG_BASE + REG_SEQ_PC);
     trigger_pulse(0);
     wait_segment(5);
     run_low();
     #(1us);
     spi_check(REG_BASE + REG_STATUS);
+    spi_check(REG_BASE + REG_SEQ_PC);
     group_end();
 
     // At 25 MHz the core domain's part of the start fits between sample
@@ -2402,6 +2638,40 @@ module angelica_seq_tb;
     end
     sample_period = 10.0;
     group_end();
+
+    // The program at 0 is now PLAY, HALT
+    group_begin("sequencer address across chip resets");
+    program_clear();
+    program_add(play_word(0, 0, 2, 16'h40, 16'h40, 16'h40));
+    program_add(loop_word(2));
+    program_add(play_word(0, 0, 2, 16'h40, 16'h40, 16'h40));
+    program_add(endloop_word());
+    program_add(halt_word());
+    program_load(16'h1A0);
+    start_program(16'h1A0, 6'h00, 4'h0);
+    wait_done();
+    #(1us);
+    seq_pc_check(16'h1A4, "after the halt");
+    run_low();
+    #(1us);
+    seq_pc_check(16'h1A4, "run low after the halt");
+    chip_reset_pulse();
+    #(50ns);
+    seq_pc_check(16'h000, "chip reset with run low");
+
+    start_program(16'h1A0, 6'h00, 4'h0);
+    wait_done();
+    #(1us);
+    seq_pc_check(16'h1A4, "after the halt");
+    chip_reset_pulse();
+    #(50ns);
+    spi_check(REG_BASE + REG_SEQ_PC);
+    wait_done();
+    #(1us);
+    seq_pc_check(16'h001, "after the halt of the program at 0");
+    run_low();
+    #(500ns);
+    group_end();
   endtask
 
   // ==========================================================================
@@ -2504,6 +2774,11 @@ module angelica_seq_tb;
     offsets[6] = 110.0;
     run_low();
     #(200ns);
+
+    // SEQ_PC holds the loop address after the stop, and every start that
+    // follows runs the program at 0x8, which shares no address with it
+    spi_check(REG_BASE + REG_SEQ_PC);
+    spi_check(REG_BASE + REG_SEQ_PC);
     reg_write(REG_START_PC, 64'h8);
     for (int i = 0; i < 7; i++) begin
       reg_write(REG_IDLE_A, 64'(rand32() & 32'h7FFF) | 64'h2000);
@@ -2515,6 +2790,7 @@ module angelica_seq_tb;
       #(40ns);
       run = 1'b1;
       wait_segment(3);
+      seq_pc_after_start();
       run_low();
       #(300ns);
     end
@@ -2585,7 +2861,7 @@ module angelica_seq_tb;
   task automatic test_start_state();
     group_begin("registers after reset from a random state");
     for (int i = 0; i < 16; i++)
-      if (i != REG_CONTROL && i != 15)
+      if (i != REG_CONTROL)
         spi_check(REG_BASE + 16'(i));
     group_end();
 
@@ -2617,6 +2893,7 @@ module angelica_seq_tb;
     #(1us);
     spi_check(REG_BASE + REG_STATUS);
     spi_check(REG_BASE + REG_ERRORS);
+    seq_pc_check(16'h65, "after the halt");
     group_end();
   endtask
 
@@ -2624,21 +2901,54 @@ module angelica_seq_tb;
   // Test: sequencer errors
   // ==========================================================================
 
-  task automatic error_case(string name, int pc, int error_bit);
+  localparam int CASE_STOP = 0;   // run low at the end
+  localparam int CASE_HELD = 1;   // run low, then the held address and HALTED
+  localparam int CASE_KEEP = 2;   // run left high for the next case
+
+  // A case that finds run high restarts from the previous case's halt
+  // through CONTROL.STREAM_RESET with its own START_PC. Its program must not
+  // execute the old halting address, so that a held value would show.
+  task automatic error_case(string name, int pc, int error_bit, int halt_pc,
+                            int ending = CASE_STOP);
+    logic [63:0] data;
+    int          old_halt;
+
     group_begin(name);
-    start_program(pc, 6'b01_01_01, 4'h0);
+    if (run) begin
+      old_halt = exec_trace[exec_trace.size() - 1];
+      reg_write(REG_START_PC, 64'(pc));
+      reg_write(REG_CONTROL, 64'h1);
+      seq_pc_after_start();
+      foreach (exec_trace[i])
+        if (exec_trace[i] == old_halt)
+          bench_fault($sformatf("restarted program executes the old halt 0x%03x", old_halt));
+    end
+    else
+      start_program(pc, 6'b01_01_01, 4'h0);
     wait_armed();
     trigger_pulse(0);
     wait_done();
     #(1us);
     if (seg_end != (error_bit < 0 ? END_HALT : END_ERROR) ||
-        (error_bit >= 0 && seg_error != error_bit))
+        (error_bit >= 0 && seg_error != error_bit) ||
+        exec_trace[exec_trace.size() - 1] != halt_pc)
       bench_fault("error case program does not end as planned");
     spi_check(REG_BASE + REG_ERRORS);
     spi_check(REG_BASE + REG_STATUS);
+    seq_pc_check(halt_pc, "after the halt");
     reg_write(REG_ERRORS, 64'h3F);
-    run_low();
-    #(600ns);
+    if (ending != CASE_KEEP) begin
+      run_low();
+      #(600ns);
+    end
+    if (ending == CASE_HELD) begin
+      seq_pc_check(halt_pc, "run low after the halt");
+      spi_read(REG_BASE + REG_STATUS, data);
+      if (data[1] !== 1'b1)
+        fail($sformatf("run low after the halt: STATUS 0x%02x, expected HALTED 1", data[7:0]));
+      reg_write(REG_CONTROL, 64'h1);
+      seq_pc_check(halt_pc, "stream reset pulse with run low");
+    end
     group_end();
   endtask
 
@@ -2682,16 +2992,29 @@ module angelica_seq_tb;
     // 0x18 opcode 0xF
     program_add(play_word(1, 0, 8, 0, 0, 0));
     program_add({4'hF, 60'h0});
+    // 0x1A jump over an illegal word to a halt
+    program_add(play_word(1, 0, 8, 0, 0, 0));
+    program_add(jump_word(16'h1D));
+    program_add({4'h7, 60'h0});
+    program_add(halt_word());
+    // 0x1E halt after a loop that runs its body three times
+    program_add(play_word(1, 0, 8, 0, 0, 0));
+    program_add(loop_word(3));
+    program_add(play_word(0, 0, 8, 1, 1, 1));
+    program_add(endloop_word());
+    program_add(halt_word());
     program_load(0);
     group_end();
 
-    error_case("loop overflow", 16'h00, ERR_LOOP_OVERFLOW);
-    error_case("loop underflow", 16'h07, ERR_LOOP_UNDERFLOW);
-    error_case("illegal opcode 0x5", 16'h0A, ERR_ILLEGAL);
-    error_case("LEN 0", 16'h0F, ERR_ILLEGAL);
-    error_case("WAIT on TRIG 6", 16'h11, ERR_ILLEGAL);
-    error_case("halt with segments queued", 16'h13, -1);
-    error_case("illegal opcode 0xF", 16'h18, ERR_ILLEGAL);
+    error_case("loop overflow", 16'h00, ERR_LOOP_OVERFLOW, 16'h05);
+    error_case("loop underflow", 16'h07, ERR_LOOP_UNDERFLOW, 16'h09, CASE_HELD);
+    error_case("illegal opcode 0x5", 16'h0A, ERR_ILLEGAL, 16'h0E);
+    error_case("LEN 0", 16'h0F, ERR_ILLEGAL, 16'h10);
+    error_case("WAIT on TRIG 6", 16'h11, ERR_ILLEGAL, 16'h12);
+    error_case("halt with segments queued", 16'h13, -1, 16'h17);
+    error_case("illegal opcode 0xF", 16'h18, ERR_ILLEGAL, 16'h19, CASE_KEEP);
+    error_case("halt after a jump, stream reset register", 16'h1A, -1, 16'h1D, CASE_KEEP);
+    error_case("halt after a loop, stream reset register", 16'h1E, -1, 16'h22, CASE_HELD);
     underrun_case();
   endtask
 
@@ -2771,12 +3094,15 @@ module angelica_seq_tb;
     wait_armed();
     trigger_pulse(2);
     wait_done();
+    #(1us);
+    seq_pc_check(16'h86, "after the halt");
     group_end();
 
     // Sample memory read back while stopped, and run falling during a read
     group_begin("read-back with run low");
     run_low();
     #(300ns);
+    seq_pc_check(16'h86, "run low after the halt");
     spi_check(DAC_A_BASE + 16'h305);
     spi_check(DAC_B_BASE + 16'h302);
     spi_check(PATTERN_BASE + 16'h300);
@@ -2799,6 +3125,37 @@ module angelica_seq_tb;
       #(200ns);
     end
     group_end();
+
+    // Nested loops around a JUMP over two illegal words: every read while
+    // the segments chain must follow the executed order
+    group_begin("sequencer address through loops and jumps");
+    program_clear();
+    program_add(play_word(0, 0, 8, 11'h300, 11'h300, 10'h300));
+    program_add(loop_word(30));
+    program_add(play_word(0, 0, 8, 11'h300, 11'h300, 10'h300));
+    program_add(loop_word(2));
+    program_add(play_word(0, 0, 8, 11'h300, 11'h300, 10'h300));
+    program_add(jump_word(16'hA8));
+    program_add({4'h6, 60'h0});
+    program_add({4'h6, 60'h0});
+    program_add(play_word(0, 0, 8, 11'h300, 11'h300, 10'h300));
+    program_add(endloop_word());
+    program_add(play_word(0, 0, 8, 11'h300, 11'h300, 10'h300));
+    program_add(endloop_word());
+    program_add(jump_word(16'hAE));
+    program_add({4'h6, 60'h0});
+    program_add(halt_word());
+    program_load(16'hA0);
+    start_program(16'hA0, 6'b11_01_00, 4'h0);
+    wait_segment(0);
+    for (int i = 0; i < 30 && mode != M_DONE; i++)
+      spi_check(REG_BASE + REG_SEQ_PC);
+    wait_done();
+    #(1us);
+    seq_pc_check(16'hAE, "after the halt");
+    run_low();
+    #(300ns);
+    group_end();
   endtask
 
   // ==========================================================================
@@ -2947,6 +3304,120 @@ module angelica_seq_tb;
     group_end();
   endtask
 
+  // ==========================================================================
+  // Test: memory writes across the chip reset, WR_FAIL across short reads
+  // ==========================================================================
+
+  // A write frame with rst_n falling t_ns after the rising edge of bit 87.
+  // An ended frame raises spi_cs_n 1 ns after that edge and must write the
+  // word. An open frame holds spi_cs_n low for further bits until 2 clk_core
+  // periods plus 10 ns after rst_n falls, clear of the window where either
+  // outcome is allowed, and must write nothing.
+  task automatic write_across_reset(logic [15:0] address, real t_ns, bit open_frame);
+    logic [0:FRAME_BITS-1] miso;
+    logic [63:0]           old_value;
+    logic [63:0]           new_value;
+    int                    count;
+    real                   edge_ns;
+    real                   fall_ns;
+    int                    failures_seen;
+    string                 kind;
+
+    kind      = open_frame ? "open" : "ended";
+    old_value = random_word(address_group(address));
+    spi_write(address, old_value);
+    spi_check(address);
+    do
+      new_value = random_word(address_group(address));
+    while (new_value[31:0] == old_value[31:0] || new_value[63:32] == old_value[63:32]);
+
+    count = 88;
+    if (open_frame)
+      while (50.0 * real'(count - 88) + 30.0 < t_ns + 2.0 * core_period + 10.0)
+        count = count + 1;
+
+    @(posedge clk_core);
+    #((real'(rand_below(1000)) / 1000.0 * core_period) * 1ns);
+    fork
+      spi_frame(write_bits(address, new_value), count, !open_frame, miso);
+      begin
+        wait (spi.in_frame && spi.bit_index == 87);
+        edge_ns = $realtime;
+        if (!open_frame)
+          wait (!spi.in_frame);
+        #((edge_ns + t_ns - $realtime) * 1ns);
+        fall_ns = $realtime;
+        chip_reset_pulse();
+      end
+    join
+    if (open_frame && real'(spi.cs_rise_ps) / 1000.0 < fall_ns + 2.0 * core_period + 10.0)
+      bench_fault("spi_cs_n rose less than 2 clk_core periods plus 10 ns after rst_n fell");
+    if (!open_frame)
+      model_write_quiet(address, new_value);
+
+    #(50ns);
+    failures_seen = failures;
+    spi_check(address);
+    if (failures != failures_seen)
+      $display("NOTE %s frame, rst_n %0.1f ns after bit 87: read-back failed", kind, t_ns);
+  endtask
+
+  // A refused write, then a read frame of edges rising edges of spi_sclk.
+  // WR_FAIL is cleared only on the edge of bit 34, where the master samples
+  // it.
+  task automatic wr_fail_cut(logic [15:0] address, int edges);
+    logic [0:FRAME_BITS-1] miso;
+    spi_write(16'h4000, {rand32(), rand32()});
+    spi_frame(read_bits(address), edges, 1'b1, miso);
+    if (edges > 34) begin
+      if (miso[32:34] !== 3'b101)
+        fail($sformatf("read of %0d edges: status bits 32 to 34 %b, expected VALID and WR_FAIL",
+                       edges, miso[32:34]));
+      wr_fail = 1'b0;
+    end
+    spi_check(address);
+    spi_check(address);
+  endtask
+
+  task automatic test_reset_write();
+    logic [15:0] swept;
+    logic [15:0] watched [0:5];
+    int          cuts [0:3];
+
+    group_begin("reset write load");
+    swept      = INSTR_BASE + 16'h040;
+    watched[0] = INSTR_BASE + 16'h03F;
+    watched[1] = INSTR_BASE + 16'h041;
+    watched[2] = INSTR_BASE + 16'h140;
+    watched[3] = DAC_A_BASE + 16'h040;
+    watched[4] = DAC_B_BASE + 16'h040;
+    watched[5] = PATTERN_BASE + 16'h040;
+    foreach (watched[i])
+      spi_write(watched[i], random_word(address_group(watched[i])));
+    spi_write(INSTR_BASE + 16'h005, random_word(GROUP_INSTR));
+    group_end();
+
+    group_begin("ended write frame, rst_n after spi_cs_n");
+    for (real t_ns = 1.0; t_ns <= 60.0; t_ns += 7.3)
+      write_across_reset(swept, t_ns, 1'b0);
+    foreach (watched[i])
+      spi_check(watched[i]);
+    group_end();
+
+    group_begin("open write frame, rst_n before spi_cs_n");
+    for (real t_ns = 0.5; t_ns <= 60.0; t_ns += 7.3)
+      write_across_reset(swept, t_ns, 1'b1);
+    foreach (watched[i])
+      spi_check(watched[i]);
+    group_end();
+
+    group_begin("WR_FAIL across read frames cut short");
+    cuts = '{31, 32, 34, 35};
+    foreach (cuts[i])
+      wr_fail_cut(INSTR_BASE + 16'h005, cuts[i]);
+    group_end();
+  endtask
+
   // ==========================================================================
   // Run selection
   // ==========================================================================
@@ -2966,7 +3437,10 @@ module angelica_seq_tb;
       "start_state": test_start_state();
       "errors":    test_errors();
       "review":    test_review();
-      "frames":    test_frames();
+      "frames": begin
+        test_frames();
+        test_reset_write();
+      end
       default: fail($sformatf("unknown test %s", test_name));
     endcase
     report_figures();
@@ -2994,6 +3468,8 @@ module angelica_seq_tb;
                                forward_total[s] > sample_rises + 2))
         fail($sformatf("stream %0d: %0d forwarded clock edges against %0d sample clocks", s,
                        forward_total[s], sample_rises));
+    if (pc_running_reads > 0)
+      $display("NOTE SEQ_PC read %0d times before the program surely halted", pc_running_reads);
     if (run_stops > 0)
       $display("NOTE run falling to idle outputs: %0d to %0d sample clocks, seen %0d times",
                run_stop_min, run_stop_max, run_stops);
diff --git a/tb/seq_model.sv b/tb/seq_model.sv
index bd56b03..7185719 100644
--- a/tb/seq_model.sv
+++ b/tb/seq_model.sv
@@ -33,8 +33,9 @@ package seq_model_pkg;
   localparam int REG_STATUS      = 12;
   localparam int REG_ERRORS      = 13;
   localparam int REG_MISSED      = 14;
+  localparam int REG_SEQ_PC      = 15;
 
-  localparam logic [63:0] CHIP_ID = 64'h0000_0000_4153_5131;
+  localparam logic [63:0] CHIP_ID = 64'h0000_0000_4153_5132;
 
   // Group codes
   localparam int GROUP_NONE    = 0;
