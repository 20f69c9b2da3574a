// ============================================================================
// latency_sdf_tb.sv : trigger latency at the pins with annotated delays
// ============================================================================

module latency_sdf_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // ==========================================================================
  // Pins and design
  // ==========================================================================

  logic        clk_core   = 1'b0;
  logic        clk_sample = 1'b0;
  logic        rst_n      = 1'b0;
  logic        run        = 1'b0;
  logic [3:0]  trig       = 4'h0;
  logic        test_mode  = 1'b0;
  logic        scan_en    = 1'b0;
  wire         spi_sclk;
  wire         spi_cs_n;
  wire         spi_mosi;
  wire         spi_miso;
  wire         error_pin;
  wire  [13:0] dac_a_data;
  wire         dac_a_marker;
  wire         dac_a_clk;
  wire  [13:0] dac_b_data;
  wire         dac_b_marker;
  wire         dac_b_clk;
  wire  [15:0] pat_data;
  wire         pat_clk;

  angelica_seq dut (
    .clk_core     (clk_core),
    .clk_sample   (clk_sample),
    .spi_sclk     (spi_sclk),
    .spi_cs_n     (spi_cs_n),
    .spi_mosi     (spi_mosi),
    .spi_miso     (spi_miso),
    .rst_n        (rst_n),
    .run          (run),
    .trig         (trig),
    .error        (error_pin),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .dac_a_data   (dac_a_data),
    .dac_a_marker (dac_a_marker),
    .dac_a_clk    (dac_a_clk),
    .dac_b_data   (dac_b_data),
    .dac_b_marker (dac_b_marker),
    .dac_b_clk    (dac_b_clk),
    .pat_data     (pat_data),
    .pat_clk      (pat_clk)
  );

  spi_master spi (
    .sclk (spi_sclk),
    .cs_n (spi_cs_n),
    .mosi (spi_mosi),
    .miso (spi_miso)
  );

  // ==========================================================================
  // Settings
  // ==========================================================================

  localparam real LIMIT_CLOCKS = 7.0;
  localparam int  PHASES       = 40;
  localparam int  MAX_EDGES    = 32;

  // Every forwarded edge must lie within this of its launching clk_sample
  // edge plus the bus's measured delay. The SDF's delays repeat to the
  // picosecond, so a larger offset means a lost or added edge.
  localparam longint EDGE_TOLERANCE_PS = 250;

  // Valid before and after the forwarded rising edge, DAC A, DAC B, pattern
  localparam longint BEFORE_PS [0:2] = '{4_000, 4_000, 4_500};
  localparam longint AFTER_PS        = 1_000;
  localparam int     PIN_COUNT [0:2] = '{15, 15, 16};

  // In the first pass the idle values stay at their reset value of 0, and
  // the first sample of every segment sets every data and marker pin. The
  // second pass inverts both, with falling trigger edges.
  localparam logic [63:0] DAC_WORD     = 64'h0000_7FFF_0000_7FFF;
  localparam logic [63:0] PATTERN_WORD = 64'h0000_FFFF_0000_FFFF;
  localparam logic [15:0] ALL_SET [0:2] = '{16'h7FFF, 16'h7FFF, 16'hFFFF};

  // Clock periods in ns, the chip's unless a level gives its own as
  // +core_ns and +sample_ns. They are set where they are declared, so
  // that every clock starts at the given period.
  function automatic real period_ns(string name, real chip_ns);
    string text;
    if (!$value$plusargs({name, "=%s"}, text))
      return chip_ns;
    if (text.atoreal() <= 0.0)
      $fatal(1, "+%s=%s gives no period", name, text);
    return text.atoreal();
  endfunction

  real   core_ns    = period_ns("core_ns", 8.5106);
  real   sample_ns  = period_ns("sample_ns", 10.0);
  string corner     = "unnamed";
  int    gap_clocks = 60;
  real   limit_us   = 700.0;
  bit    falling    = 1'b0;

  initial begin
    void'($value$plusargs("corner=%s", corner));
    void'($value$plusargs("gap_clocks=%d", gap_clocks));
  end

  function automatic longint now_ps();
    real now_ns;
    now_ns = $realtime;
    return longint'(now_ns * 1000.0);
  endfunction

  function automatic string ns_text(longint ps);
    return $sformatf("%0.3f", real'(ps) / 1000.0);
  endfunction

  int failures = 0;

  function automatic void fail(string message);
    failures = failures + 1;
    if (failures <= 40)
      $display("FAIL [%0.3f ns] %s", $realtime, message);
  endfunction

  // ==========================================================================
  // Clocks and reset
  // ==========================================================================

  // clk_sample stays low for its first 100 ns, so that the delay from its
  // first rising edge to each forwarded clock pin is measured without a
  // period of doubt.
  localparam longint SAMPLE_START_PS = 100_000;

  initial begin : core_clock
    #0.7ns;
    forever begin
      clk_core = 1'b1;
      #(core_ns / 2.0 * 1ns);
      clk_core = 1'b0;
      #(core_ns / 2.0 * 1ns);
    end
  end

  initial begin : sample_clock
    #(real'(SAMPLE_START_PS) / 1000.0 * 1ns);
    forever begin
      clk_sample = 1'b1;
      #(sample_ns / 2.0 * 1ns);
      clk_sample = 1'b0;
      #(sample_ns / 2.0 * 1ns);
    end
  end

  // ==========================================================================
  // Pins by bus
  // ==========================================================================

  wire [15:0] bus_value [0:2];
  wire        forwarded [0:2];

  assign bus_value[0] = {1'b0, dac_a_marker, dac_a_data};
  assign bus_value[1] = {1'b0, dac_b_marker, dac_b_data};
  assign bus_value[2] = pat_data;
  assign forwarded[0] = dac_a_clk;
  assign forwarded[1] = dac_b_clk;
  assign forwarded[2] = pat_clk;

  function automatic string bus_name(int s);
    return (s == 0) ? "DAC A" : (s == 1) ? "DAC B" : "pattern";
  endfunction

  // ==========================================================================
  // Forwarded clock delay
  // ==========================================================================

  // Without annotation each forwarded clock follows clk_sample in the same
  // time step, so a delay under 1 ns means the delays did not apply. The
  // forwarded clock is clk_sample inverted, and its rising edge, which
  // captures the data, is launched by the falling edge of clk_sample.
  longint clock_delay_ps   [0:2];
  longint launch_delay_ps  [0:2];
  longint sample_high_ps   = -1;
  longint sample_period_ps = -1;

  initial begin : sample_edges
    longint first_ps;
    @(posedge clk_sample);
    first_ps = now_ps();
    @(negedge clk_sample);
    sample_high_ps = now_ps() - first_ps;
    @(posedge clk_sample);
    sample_period_ps = now_ps() - first_ps;
  end

  for (genvar s = 0; s < 3; s++) begin : first_edge
    initial begin
      clock_delay_ps[s]  = -1;
      launch_delay_ps[s] = -1;
      #(real'(SAMPLE_START_PS - 1_000) / 1000.0 * 1ns);
      @(negedge forwarded[s]);
      clock_delay_ps[s] = now_ps() - SAMPLE_START_PS;
      @(posedge forwarded[s]);
      launch_delay_ps[s] = now_ps() - SAMPLE_START_PS - sample_high_ps;
    end
  end

  // ==========================================================================
  // Output windows
  // ==========================================================================

  bit     watching = 1'b0;
  longint last_change_ps [0:2];
  longint last_rise_ps   [0:2];
  longint setup_margin   [0:2];
  longint hold_margin    [0:2];
  int     window_faults  [0:2];

  initial
    for (int s = 0; s < 3; s++) begin
      last_change_ps[s] = -1_000_000;
      last_rise_ps[s]   = -1_000_000;
      setup_margin[s]   = 1_000_000;
      hold_margin[s]    = 1_000_000;
      window_faults[s]  = 0;
    end

  function automatic void window_rise(int s);
    longint valid_ps;
    valid_ps = now_ps() - last_change_ps[s];
    if (watching && valid_ps < longint'(sample_ns * 1000.0)) begin
      if (valid_ps - BEFORE_PS[s] < setup_margin[s])
        setup_margin[s] = valid_ps - BEFORE_PS[s];
      if (valid_ps < BEFORE_PS[s]) begin
        window_faults[s] = window_faults[s] + 1;
        fail($sformatf("%s data changed %s ns before its forwarded clock, %s ns required",
                       bus_name(s), ns_text(valid_ps), ns_text(BEFORE_PS[s])));
      end
    end
    last_rise_ps[s] = now_ps();
  endfunction

  function automatic void window_change(int s);
    longint held_ps;
    held_ps = now_ps() - last_rise_ps[s];
    if (watching && held_ps < longint'(sample_ns * 1000.0)) begin
      if (held_ps - AFTER_PS < hold_margin[s])
        hold_margin[s] = held_ps - AFTER_PS;
      if (held_ps < AFTER_PS) begin
        window_faults[s] = window_faults[s] + 1;
        fail($sformatf("%s data changed %s ns after its forwarded clock, %s ns required",
                       bus_name(s), ns_text(held_ps), ns_text(AFTER_PS)));
      end
    end
    last_change_ps[s] = now_ps();
  endfunction

  // ==========================================================================
  // Edges after a trigger
  // ==========================================================================

  // Forwarded edges are recorded from the reference clk_sample edge ahead
  // of the trigger, data changes from the trigger.
  bit          recording = 1'b0;
  bit          tracking  = 1'b0;
  longint      reference_ps;
  longint      trigger_ps;
  longint      change_ps  [0:2][0:15];
  logic [15:0] prior      [0:2];
  longint      rise_ps    [0:2][0:MAX_EDGES-1];
  logic [15:0] rise_value [0:2][0:MAX_EDGES-1];
  int          rises      [0:2];

  function automatic void pin_change(int s);
    logic [15:0] flipped;
    window_change(s);
    flipped = bus_value[s] ^ prior[s];
    prior[s] = bus_value[s];
    if (!tracking)
      return;
    for (int b = 0; b < PIN_COUNT[s]; b++)
      if (flipped[b] !== 1'b0 && change_ps[s][b] < 0)
        change_ps[s][b] = now_ps();
  endfunction

  function automatic void clock_rise(int s);
    window_rise(s);
    if (recording && rises[s] < MAX_EDGES) begin
      rise_ps[s][rises[s]]    = now_ps();
      rise_value[s][rises[s]] = bus_value[s];
      rises[s] = rises[s] + 1;
    end
  endfunction

  // Shortest high time of each forwarded clock at its pin
  longint high_ps [0:2];

  initial
    for (int s = 0; s < 3; s++)
      high_ps[s] = 1_000_000;

  for (genvar s = 0; s < 3; s++) begin : monitor
    always @(bus_value[s])
      pin_change(s);
    always @(posedge forwarded[s])
      clock_rise(s);
    always @(negedge forwarded[s])
      if (watching && now_ps() - last_rise_ps[s] < high_ps[s])
        high_ps[s] = now_ps() - last_rise_ps[s];
  end

  // ==========================================================================
  // Figures
  // ==========================================================================

  longint worst_ps         = -1;
  longint best_ps          = 1_000_000;
  longint worst_spread     = 0;
  int     capture_low      = MAX_EDGES;
  int     capture_high     = -MAX_EDGES;
  int     triggers_done    = 0;
  int     triggers_between = 0;

  // Each forwarded edge is labelled by the clk_sample falling edge that
  // launched it, its time less the bus's launch delay, counted from the
  // reference edge. Edge 1 is launched by the first falling edge after the
  // reference, so the label does not depend on where the trigger falls
  // between the forwarded clock pins.
  int rise_label [0:2][0:MAX_EDGES-1];

  function automatic bit label_edges(int pin, real phase_ns);
    longint offset_ps;
    longint whole;
    longint off_ps;
    bit     labelled;
    labelled = 1'b1;
    for (int s = 0; s < 3; s++)
      for (int k = 0; k < rises[s]; k++) begin
        offset_ps = rise_ps[s][k] - launch_delay_ps[s] - reference_ps - sample_high_ps;
        whole     = longint'($floor(real'(offset_ps) / real'(sample_period_ps) + 0.5));
        off_ps    = offset_ps - whole * sample_period_ps;
        rise_label[s][k] = int'(whole) + 1;
        if (off_ps > EDGE_TOLERANCE_PS || off_ps < -EDGE_TOLERANCE_PS) begin
          fail($sformatf("trig[%0d] phase %0.3f ns: %s forwarded edge %s ns off its clk_sample edge",
                         pin, phase_ns, bus_name(s), ns_text(off_ps)));
          labelled = 1'b0;
        end
        else if (k > 0 && rise_label[s][k] != rise_label[s][k - 1] + 1) begin
          fail($sformatf("trig[%0d] phase %0.3f ns: %s forwarded edges labelled %0d and then %0d",
                         pin, phase_ns, bus_name(s), rise_label[s][k - 1], rise_label[s][k]));
          labelled = 1'b0;
        end
      end
    return labelled;
  endfunction

  // Latency, capture edge and value of every data pin after one trigger
  function automatic void judge(int pin, string phase_name, real phase_ns, bit in_window);
    longint first_ps;
    longint last_ps;
    longint bus_done [0:2];
    int     capture  [0:2];
    int     captured [0:2];
    int     next     [0:2];
    longint latency;
    longint spread;
    longint done_first;
    longint done_last;
    int     edge_index;
    bit     complete;
    bit     between;

    complete = label_edges(pin, phase_ns);

    // A trigger between the forwarded clock pins has a different first
    // forwarded edge on each side of it.
    for (int s = 0; s < 3; s++) begin
      next[s] = -MAX_EDGES;
      for (int k = 0; k < rises[s]; k++)
        if (rise_ps[s][k] >= trigger_ps) begin
          next[s] = rise_label[s][k];
          break;
        end
    end
    between = (next[0] != next[1] || next[0] != next[2]);
    if (between)
      triggers_between = triggers_between + 1;
    else if (in_window)
      fail($sformatf("trig[%0d] phase %0.3f ns: trigger not between the forwarded clock pins",
                     pin, phase_ns));

    first_ps = 1_000_000_000;
    last_ps  = -1;
    for (int s = 0; s < 3; s++) begin
      bus_done[s] = -1;
      capture[s]  = -MAX_EDGES;
      captured[s] = -1;
      for (int b = 0; b < PIN_COUNT[s]; b++) begin
        if (change_ps[s][b] < 0) begin
          fail($sformatf("trig[%0d] phase %0.3f ns: %s pin %0d never left its idle value",
                         pin, phase_ns, bus_name(s), b));
          complete = 1'b0;
          continue;
        end
        latency = change_ps[s][b] - trigger_ps;
        if (latency < first_ps)
          first_ps = latency;
        if (latency > last_ps)
          last_ps = latency;
        if (change_ps[s][b] > bus_done[s])
          bus_done[s] = change_ps[s][b];

        // The capturing edge is the first forwarded rising edge after the change
        edge_index = -1;
        for (int k = 0; k < rises[s]; k++)
          if (rise_ps[s][k] > change_ps[s][b]) begin
            edge_index = k;
            break;
          end
        if (edge_index < 0) begin
          fail($sformatf("trig[%0d] phase %0.3f ns: no %s clock edge after pin %0d changed",
                         pin, phase_ns, bus_name(s), b));
          complete = 1'b0;
        end
        else if (captured[s] < 0) begin
          captured[s] = edge_index;
          capture[s]  = rise_label[s][edge_index];
        end
        else if (capture[s] != rise_label[s][edge_index])
          fail($sformatf("trig[%0d] phase %0.3f ns: %s pin %0d captured at edge %0d, pin 0 at %0d",
                         pin, phase_ns, bus_name(s), b, rise_label[s][edge_index], capture[s]));
      end
      if (captured[s] >= 0 && rise_value[s][captured[s]] !== (falling ? 16'h0 : ALL_SET[s]))
        fail($sformatf("trig[%0d] phase %0.3f ns: %s captured 0x%04x, first sample 0x%04x",
                       pin, phase_ns, bus_name(s), rise_value[s][captured[s]],
                       falling ? 16'h0 : ALL_SET[s]));
    end
    if (!complete)
      return;

    if (capture[0] != capture[1] || capture[0] != capture[2])
      fail($sformatf("trig[%0d] phase %0.3f ns: first sample captured at edges A %0d, B %0d, pattern %0d",
                     pin, phase_ns, capture[0], capture[1], capture[2]));
    done_first = bus_done[0];
    done_last  = bus_done[0];
    for (int s = 1; s < 3; s++) begin
      if (bus_done[s] < done_first)
        done_first = bus_done[s];
      if (bus_done[s] > done_last)
        done_last = bus_done[s];
    end
    spread = done_last - done_first;
    if (spread > worst_spread)
      worst_spread = spread;

    if (last_ps > worst_ps)
      worst_ps = last_ps;
    if (first_ps < best_ps)
      best_ps = first_ps;
    for (int s = 0; s < 3; s++) begin
      if (capture[s] < capture_low)
        capture_low = capture[s];
      if (capture[s] > capture_high)
        capture_high = capture[s];
    end
    triggers_done = triggers_done + 1;

    $display("TRIGGER trig[%0d] phase %2s %6.3f ns  latency %s to %s ns  spread %s ns  edge A %0d B %0d P %0d  %s",
             pin, phase_name, phase_ns, ns_text(first_ps), ns_text(last_ps), ns_text(spread),
             capture[0], capture[1], capture[2], falling ? "falling" : "rising");
  endfunction

  // ==========================================================================
  // SPI
  // ==========================================================================

  localparam int FRAME_BITS = 160;

  task automatic spi_write(logic [15:0] address, logic [63:0] data);
    logic [0:FRAME_BITS-1] bits;
    logic [0:FRAME_BITS-1] miso;
    bits        = '0;
    bits[0:7]   = 8'h02;
    bits[8:23]  = address;
    bits[24:87] = data;
    spi.transfer(bits, 88, 60.0, 1'b0, miso);
  endtask

  task automatic spi_read(logic [15:0] address, output logic [7:0] status,
                          output logic [63:0] data);
    logic [0:FRAME_BITS-1] bits;
    logic [0:FRAME_BITS-1] miso;
    bits       = '0;
    bits[0:7]  = 8'h03;
    bits[8:23] = address;
    spi.transfer(bits, 104, 60.0, 1'b0, miso);
    status = miso[32:39];
    data   = miso[40:103];
  endtask

  task automatic expect_register(logic [15:0] address, string name);
    logic [7:0]  status;
    logic [63:0] data;
    spi_read(address, status, data);
    $display("REGISTER %s status 0x%02x value 0x%0h", name, status, data);
    if (status !== 8'h80 || data !== 64'h0)
      fail($sformatf("%s read status 0x%02x value 0x%0h, expected 0x80 and 0", name, status, data));
  endtask

  function automatic logic [63:0] play_word(int pin);
    logic [63:0] word;
    word        = '0;
    word[63:60] = 4'h1;
    word[59]    = 1'b1;
    word[58:56] = 3'(pin);
    word[55:42] = 14'd1;
    return word;
  endfunction

  // ==========================================================================
  // Run
  // ==========================================================================

  task automatic trigger_once(int pin, string phase_name, real phase_ns, bit in_window);
    for (int s = 0; s < 3; s++) begin
      rises[s] = 0;
      for (int b = 0; b < 16; b++)
        change_ps[s][b] = -1;
    end

    @(posedge clk_sample);
    reference_ps = now_ps();
    recording    = 1'b1;
    #(phase_ns * 1ns);
    trigger_ps = now_ps();
    tracking   = 1'b1;
    trig[pin]  = !falling;
    #40ns;
    trig[pin]  = falling;
    #((LIMIT_CLOCKS + 8.0) * sample_ns * 1ns - 40ns);
    tracking  = 1'b0;
    recording = 1'b0;
    judge(pin, phase_name, phase_ns, in_window);
    repeat (gap_clocks) @(posedge clk_sample);
  endtask

  // Phases between the rising edges of the forwarded clock pins, one in
  // each gap of 2 ps or more between neighbouring pins
  longint window_ps [0:1];
  int     windows       = 0;
  longint pin_spread_ps = -1;

  function automatic void place_windows();
    longint pin_ps [0:2];
    longint held;
    for (int s = 0; s < 3; s++)
      pin_ps[s] = sample_high_ps + launch_delay_ps[s];
    for (int i = 0; i < 2; i++)
      for (int j = 0; j < 2 - i; j++)
        if (pin_ps[j] > pin_ps[j + 1]) begin
          held          = pin_ps[j];
          pin_ps[j]     = pin_ps[j + 1];
          pin_ps[j + 1] = held;
        end
    pin_spread_ps = pin_ps[2] - pin_ps[0];
    windows = 0;
    if (sample_period_ps <= 0 || pin_ps[0] < sample_high_ps) begin
      fail("forwarded clock edges not measured, so no trigger is placed between them");
      return;
    end
    for (int g = 0; g < 2; g++)
      if (pin_ps[g + 1] - pin_ps[g] >= 2) begin
        window_ps[windows] = ((pin_ps[g] + pin_ps[g + 1]) / 2) % sample_period_ps;
        windows = windows + 1;
      end
  endfunction

  // Every pin at every phase, asynchronous to clk_sample, then at the
  // phases between the forwarded clock pins
  task automatic sweep();
    int phase_index;
    for (int round = 0; round < PHASES; round++)
      for (int pin = 0; pin < 4; pin++) begin
        phase_index = (round + 3 * pin) % PHASES;
        trigger_once(pin, $sformatf("%0d", phase_index),
                     (real'(phase_index) + 0.5) * sample_ns / real'(PHASES), 1'b0);
      end

    for (int w = 0; w < windows; w++)
      for (int pin = 0; pin < 4; pin++)
        trigger_once(pin, $sformatf("w%0d", w + 1), real'(window_ps[w]) / 1000.0, 1'b1);
  endtask

  initial begin : time_limit
    #(limit_us * 1us);
    fail($sformatf("time limit of %0.0f us reached", limit_us));
    $display("FAIL latency_sdf corner %s", corner);
    $finish;
  end

  initial begin : stimulus
    for (int s = 0; s < 3; s++)
      prior[s] = 16'h0;

    // Chip reset with both clocks running. Timing check faults in the
    // windows printed as EXEMPT are left to the reset's own checks. The
    // chip reset's window runs 20 ns past the release, which reaches the
    // reset synchronizers through the input pad and meets their first
    // clock edges there.
    $display("EXEMPT 0 %0d chip reset and its release", 420_000);
    #400ns;
    rst_n = 1'b1;
    #200ns;

    // Smallest program that starts all three streams on each trigger pin
    spi_write(16'h1000, DAC_WORD);
    spi_write(16'h2000, DAC_WORD);
    spi_write(16'h3000, PATTERN_WORD);
    for (int n = 0; n < 4; n++)
      spi_write(16'(n), play_word(n));
    spi_write(16'h0004, {4'h4, 60'h0});

    // While a stream is not armed, its realignment head loads the FIFO's
    // read entry on every clk_sample edge, and after run rises the first
    // entry is written from clk_core at any phase. The edge that arms the
    // stream loads that entry again, so timing check faults at the heads'
    // registers in the first 400 ns after run rises are left aside.
    @(negedge clk_sample);
    $display("EXEMPT %0d %0d only u_realign_.*head_ stream start after run rises", now_ps(), now_ps() + 400_000);
    run = 1'b1;
    for (int s = 0; s < 3; s++)
      prior[s] = bus_value[s];
    watching = 1'b1;
    repeat (gap_clocks) @(posedge clk_sample);

    place_windows();
    sweep();

    // Second pass, inverted, from a new start
    @(negedge clk_sample);
    run      = 1'b0;
    watching = 1'b0;
    $display("EXEMPT %0d %0d stream reset asserted by run", now_ps(), now_ps() + 200_000);
    falling  = 1'b1;
    trig     = 4'hF;
    spi_write(16'h8004, 64'h7FFF);
    spi_write(16'h8005, 64'h7FFF);
    spi_write(16'h8006, 64'hFFFF);
    spi_write(16'h8007, 64'hF);
    spi_write(16'h1000, DAC_WORD << 16);
    spi_write(16'h2000, DAC_WORD << 16);
    spi_write(16'h3000, PATTERN_WORD << 16);
    @(negedge clk_sample);
    $display("EXEMPT %0d %0d only u_realign_.*head_ stream start after run rises", now_ps(), now_ps() + 400_000);
    run      = 1'b1;
    watching = 1'b1;
    repeat (gap_clocks) @(posedge clk_sample);
    sweep();

    watching = 1'b0;
    expect_register(16'h800E, "MISSED");
    expect_register(16'h800D, "ERRORS");

    // Figures of the corner
    for (int s = 0; s < 3; s++) begin
      $display("CLOCK %s forwarded clock pin %s ns after the first clk_sample edge, rises %s ns after clk_sample falls, high for %s ns at least",
               bus_name(s), ns_text(clock_delay_ps[s]), ns_text(launch_delay_ps[s]), ns_text(high_ps[s]));
      if (clock_delay_ps[s] < 1_000 || launch_delay_ps[s] < 1_000)
        fail($sformatf("%s forwarded clock follows clk_sample by %s ns and %s ns, so the delays did not apply",
                       bus_name(s), ns_text(clock_delay_ps[s]), ns_text(launch_delay_ps[s])));
      $display("WINDOW %s setup margin %s ns, hold margin %s ns, %0d faults", bus_name(s),
               ns_text(setup_margin[s]), ns_text(hold_margin[s]), window_faults[s]);
    end
    if (triggers_done != 8 * (PHASES + windows))
      fail($sformatf("%0d of %0d triggers measured", triggers_done, 8 * (PHASES + windows)));
    else begin
      $display("LATENCY corner %s: worst %0.2f clocks (%s ns), best %0.2f clocks (%s ns)", corner,
               real'(worst_ps) / (sample_ns * 1000.0), ns_text(worst_ps),
               real'(best_ps) / (sample_ns * 1000.0), ns_text(best_ps));
      $display("SPREAD corner %s: %s ns between the three edges at worst", corner,
               ns_text(worst_spread));
      $display("CAPTURE corner %s: forwarded clock edge %0d to %0d after the clk_sample edge ahead of the trigger, forwarded clock pins %s ns apart, %0d of %0d triggers between them",
               corner, capture_low, capture_high, ns_text(pin_spread_ps), triggers_between, triggers_done);
      if (real'(worst_ps) > LIMIT_CLOCKS * sample_ns * 1000.0)
        fail($sformatf("worst latency %s ns exceeds %0.0f sample clocks", ns_text(worst_ps),
                       LIMIT_CLOCKS));
    end

    if (failures == 0)
      $display("PASS latency_sdf corner %s", corner);
    else begin
      $display("FAIL latency_sdf corner %s: %0d faults", corner, failures);
      $error("latency_sdf failed");
    end
    $finish;
  end

endmodule
