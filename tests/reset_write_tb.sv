// ============================================================================
// reset_write_tb.sv : SPI writes across the chip reset, WR_FAIL
// ============================================================================

module reset_write_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // ==========================================================================
  // Pins and design
  // ==========================================================================

  logic        clk_core   = 1'b0;
  logic        clk_sample = 1'b0;
  logic        rst_n      = 1'b1;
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
  // Clocks
  // ==========================================================================

  // The chip's periods unless a level gives its own as +core_ns and
  // +sample_ns. They are set where they are declared, so that the first half
  // period is already the given one.
  function automatic real period_ns(string name, real chip_ns);
    string text;
    if (!$value$plusargs({name, "=%s"}, text))
      return chip_ns;
    if (text.atoreal() <= 0.0)
      $fatal(1, "+%s=%s gives no period", name, text);
    return text.atoreal();
  endfunction

  real core_ns     = period_ns("core_ns", 8.5106);
  real sample_ns   = period_ns("sample_ns", 10.0);
  bit  core_enable = 1'b1;

  // clk_core stops low while core_enable is low
  initial begin : core_clock
    #(2.3ns);
    forever begin
      if (!core_enable)
        @(posedge core_enable);
      clk_core = 1'b1;
      #(core_ns / 2.0 * 1ns);
      clk_core = 1'b0;
      #(core_ns / 2.0 * 1ns);
    end
  end

  initial begin : sample_clock
    #(4.1ns);
    forever begin
      clk_sample = 1'b1;
      #(sample_ns / 2.0 * 1ns);
      clk_sample = 1'b0;
      #(sample_ns / 2.0 * 1ns);
    end
  end

  // ==========================================================================
  // Words
  // ==========================================================================

  localparam logic [15:0] SWEPT_WORD  = 16'h0040;
  localparam logic [15:0] FLAG_WORD   = 16'h0005;
  localparam logic [15:0] UNMAPPED    = 16'h4000;
  localparam logic [15:0] REG_ID      = 16'h8000;
  localparam logic [15:0] REG_IDLE_P  = 16'h8006;
  localparam logic [15:0] REG_GAIN_A  = 16'h8008;
  localparam logic [7:0]  VALID       = 8'h80;
  localparam logic [7:0]  REFUSED     = 8'h40;
  localparam logic [7:0]  WR_FAIL     = 8'h20;
  localparam int          FRAME_BITS  = 160;

  typedef logic [0:FRAME_BITS-1] frame_t;

  // The swept word's neighbours and one word of every memory
  logic [15:0] watched [0:5] = '{16'h003F, 16'h0041, 16'h0140, 16'h1040, 16'h2040, 16'h3040};

  // Expected content of every word written so far
  logic [63:0] stored [logic [15:0]];

  int unsigned seed  = 1;
  int unsigned state = 32'h2545_F491;

  function automatic logic [31:0] rand32();
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    state = state ^ (state << 5);
    return state;
  endfunction

  // Every 16-bit slot differs from the old word, so that a part of either
  // word shows in a mixed result
  function automatic logic [63:0] fresh_word(logic [63:0] old);
    logic [63:0] word;
    bit          same;
    do begin
      word = {rand32(), rand32()};
      same = 1'b0;
      for (int slot = 0; slot < 4; slot++)
        if (word[16 * slot +: 16] == old[16 * slot +: 16])
          same = 1'b1;
    end while (same);
    return word;
  endfunction

  function automatic string word_kind(logic [63:0] data, logic [63:0] old, logic [63:0] new_word);
    if (data === new_word)
      return "the new word";
    if (data === old)
      return "the old word";
    if ((((data ^ old) & (data ^ new_word)) === 64'h0))
      return "a mix of the old and new words";
    return "neither word";
  endfunction

  // ==========================================================================
  // Results
  // ==========================================================================

  int    cases_passed = 0;
  int    cases_failed = 0;
  int    case_faults  = 0;
  int    bench_faults = 0;
  int    case_steps   = 0;
  int    failed_steps = 0;
  string case_name    = "";
  string failed_at    = "";

  function automatic void case_begin(string name);
    case_name    = name;
    case_faults  = 0;
    case_steps   = 0;
    failed_steps = 0;
    failed_at    = "";
  endfunction

  function automatic void fault(string message);
    case_faults = case_faults + 1;
    if (case_faults <= 12)
      $display("- [%0.3f ns] %s", $realtime, message);
  endfunction

  // A case that leaves the timing the rules test is the bench's fault
  function automatic void bench_fault(string message);
    bench_faults = bench_faults + 1;
    fault({"bench: ", message});
  endfunction

  function automatic void step_end(int faults_before, string label);
    case_steps = case_steps + 1;
    if (case_faults != faults_before) begin
      failed_steps = failed_steps + 1;
      failed_at    = {failed_at, " ", label};
    end
  endfunction

  function automatic void case_end();
    string steps_text;
    steps_text = "";
    if (case_steps > 0)
      steps_text = $sformatf(", %0d of %0d steps failed", failed_steps, case_steps);
    if (failed_steps > 0)
      steps_text = {steps_text, ", at", failed_at};
    if (case_faults == 0) begin
      cases_passed = cases_passed + 1;
      $display("PASS %s%s", case_name, case_steps > 0 ? $sformatf(", %0d steps", case_steps) : "");
    end
    else begin
      cases_failed = cases_failed + 1;
      $display("FAIL %s: %0d faults%s", case_name, case_faults, steps_text);
    end
  endfunction

  // ==========================================================================
  // Frames
  // ==========================================================================

  // Every frame waits 50 ns after the last rise of spi_cs_n, the shortest
  // frame reset, so each read also checks that the write before it landed
  task automatic frame(input frame_t bits, input int count, input bit early_end,
                       output frame_t miso);
    spi.transfer(bits, count, 50.0, early_end, miso);
  endtask

  function automatic frame_t write_bits(logic [15:0] address, logic [63:0] data);
    frame_t bits;
    bits        = '0;
    bits[0:7]   = 8'h02;
    bits[8:23]  = address;
    bits[24:87] = data;
    return bits;
  endfunction

  function automatic frame_t read_bits(logic [15:0] address);
    frame_t bits;
    bits       = '0;
    bits[0:7]  = 8'h03;
    bits[8:23] = address;
    return bits;
  endfunction

  // spi_cs_n rises 1 ns after bit 87
  task automatic write_word(logic [15:0] address, logic [63:0] data);
    frame_t miso;
    frame(write_bits(address, data), 88, 1'b1, miso);
    stored[address] = data;
  endtask

  task automatic read_word(input logic [15:0] address, output logic [7:0] status,
                           output logic [63:0] data);
    frame_t miso;
    frame(read_bits(address), 104, 1'b0, miso);
    status = miso[32:39];
    data   = miso[40:103];
  endtask

  task automatic check_word(logic [15:0] address, logic [7:0] expect_status, string where);
    logic [7:0]  status;
    logic [63:0] data;
    read_word(address, status, data);
    if (status !== expect_status || data !== stored[address])
      fault($sformatf("%s: read 0x%04x gave status 0x%02x data 0x%016x, expected 0x%02x and 0x%016x",
                      where, address, status, data, expect_status, stored[address]));
  endtask

  task automatic check_watched(string where);
    foreach (watched[i])
      check_word(watched[i], VALID, where);
  endtask

  task automatic reset_pulse();
    rst_n = 1'b0;
    #(200ns);
    rst_n = 1'b1;
    #(50ns);
  endtask

  // One write frame with rst_n falling t_ns after the rising edge of bit 87
  // and rising 200 ns later. An ended frame raises spi_cs_n 1 ns after that
  // edge, and rst_n then falls after it even at t_ns = 1.0. An open frame
  // holds spi_cs_n low for further bits until at least 2 clk_core periods
  // plus 10 ns after rst_n has fallen, out of the window where either
  // outcome is allowed. The next frame starts 50 ns after rst_n rises.
  task automatic write_across_reset(logic [15:0] address, logic [63:0] data, real t_ns,
                                    bit open_frame, real phase_ns, string label);
    frame_t miso;
    int     count;
    real    edge_ns;
    real    fall_ns;
    real    rise_ns;
    real    cs_ns;

    count = 88;
    if (open_frame)
      while (50.0 * real'(count - 88) + 30.0 < t_ns + 2.0 * core_ns + 10.0)
        count = count + 1;

    @(posedge clk_core);
    #(phase_ns * 1ns);
    fork
      frame(write_bits(address, data), count, !open_frame, miso);
      begin
        wait (spi.in_frame && spi.bit_index == 87);
        edge_ns = $realtime;
        if (!open_frame)
          wait (!spi.in_frame);
        #((edge_ns + t_ns - $realtime) * 1ns);
        rst_n   = 1'b0;
        fall_ns = $realtime;
        #(200ns);
        rst_n   = 1'b1;
        rise_ns = $realtime;
      end
    join

    cs_ns = real'(spi.cs_rise_ps) / 1000.0;
    if (!open_frame && fall_ns < cs_ns)
      bench_fault($sformatf("%s: rst_n fell %0.3f ns before spi_cs_n rose", label, cs_ns - fall_ns));
    if (open_frame && cs_ns < fall_ns + 2.0 * core_ns + 10.0)
      bench_fault($sformatf("%s: spi_cs_n rose %0.3f ns after rst_n fell", label, cs_ns - fall_ns));
    if (cs_ns > rise_ns)
      bench_fault($sformatf("%s: rst_n rose with spi_cs_n low", label));
    #(50ns);
  endtask

  // ==========================================================================
  // Cases a and b: rst_n swept after bit 87 of a write to one word
  // ==========================================================================

  // Ended frames must write the new word, open frames must leave the old one
  task automatic reset_sweep(bit open_frame, real first_ns, real step_ns, real last_ns);
    logic [7:0]  status;
    logic [63:0] data;
    logic [63:0] old;
    logic [63:0] new_word;
    logic [63:0] expected;
    real         t_ns;
    real         phase_ns;
    string       label;
    int          start_faults;

    for (int step = 0; first_ns + step_ns * real'(step) <= last_ns + 1.0e-6; step++) begin
      t_ns     = first_ns + step_ns * real'(step);
      phase_ns = core_ns * (real'((step * 618 + 137) % 1000) / 1000.0);
      label    = $sformatf("t %0.1f ns", t_ns);
      start_faults   = case_faults;

      old = fresh_word(stored[SWEPT_WORD]);
      write_word(SWEPT_WORD, old);
      check_word(SWEPT_WORD, VALID, {label, ", old word"});

      new_word = fresh_word(old);
      write_across_reset(SWEPT_WORD, new_word, t_ns, open_frame, phase_ns, label);
      expected = open_frame ? old : new_word;
      read_word(SWEPT_WORD, status, data);
      if (status !== VALID || data !== expected)
        fault($sformatf("%s, clk_core phase %0.2f ns: read 0x%04x gave status 0x%02x and %s (0x%016x), expected 0x80 and the %s word",
                        label, phase_ns, SWEPT_WORD, status, word_kind(data, old, new_word), data,
                        open_frame ? "old" : "new"));
      stored[SWEPT_WORD] = (status === VALID) ? data : expected;
      check_watched(label);
      step_end(start_faults, $sformatf("%0.1f", t_ns));
    end
  endtask

  // ==========================================================================
  // Case c: WR_FAIL across read frames cut short
  // ==========================================================================

  task automatic wr_fail_cuts();
    int          cuts [0:3] = '{31, 32, 34, 35};
    frame_t      miso;
    logic [7:0]  status;
    logic [63:0] data;
    logic [7:0]  expect_status;
    int          start_faults;

    for (int i = 0; i < 4; i++) begin
      start_faults = case_faults;

      // Refused write
      frame(write_bits(UNMAPPED, {rand32(), rand32()}), 88, 1'b1, miso);

      // spi_cs_n rises 1 ns after the rising edge of bit cuts[i] - 1
      frame(read_bits(FLAG_WORD), cuts[i], 1'b1, miso);
      if (cuts[i] > 34 && miso[32:34] !== 3'b101)
        fault($sformatf("%0d edges: status bits 32 to 34 sent as %b, expected VALID and WR_FAIL",
                        cuts[i], miso[32:34]));

      expect_status = (cuts[i] <= 34) ? (VALID | WR_FAIL) : VALID;
      read_word(FLAG_WORD, status, data);
      if (status !== expect_status || data !== stored[FLAG_WORD])
        fault($sformatf("%0d edges: next read gave status 0x%02x data 0x%016x, expected 0x%02x and 0x%016x",
                        cuts[i], status, data, expect_status, stored[FLAG_WORD]));

      // A full read that showed WR_FAIL clears it
      check_word(FLAG_WORD, VALID, $sformatf("%0d edges, second read", cuts[i]));
      step_end(start_faults, $sformatf("N=%0d", cuts[i]));
    end
  endtask

  // ==========================================================================
  // Case d: every memory, registers, the first frame and the core reset
  // ==========================================================================

  task automatic every_memory();
    logic [15:0] last_words [0:3] = '{16'h01FF, 16'h17FF, 16'h27FF, 16'h33FF};
    real         delays [0:3]     = '{1.0, 3.9, 11.3, 27.6};
    logic [63:0] old;
    logic [63:0] new_word;
    string       kind;
    string       label;
    int          start_faults;

    foreach (last_words[i]) begin
      for (int open_frame = 0; open_frame < 2; open_frame++) begin
        kind   = open_frame ? "open" : "ended";
        label  = $sformatf("0x%04x %s frame", last_words[i], kind);
        start_faults = case_faults;
        old    = fresh_word(stored.exists(last_words[i]) ? stored[last_words[i]] : 64'h0);
        write_word(last_words[i], old);
        check_word(last_words[i], VALID, {label, ", old word"});
        new_word = fresh_word(old);
        write_across_reset(last_words[i], new_word, delays[i] + 0.5 * real'(open_frame),
                           open_frame[0], core_ns * 0.25 * real'(i), label);
        if (!open_frame)
          stored[last_words[i]] = new_word;
        check_word(last_words[i], VALID, label);
        step_end(start_faults, $sformatf("0x%04x/%s", last_words[i], kind));
      end
    end
    check_watched("every memory");
  endtask

  // The chip reset clears every register, however the write frame ends
  task automatic register_writes();
    write_word(REG_GAIN_A, 64'h1234);
    check_word(REG_GAIN_A, VALID, "GAIN_A written");
    write_across_reset(REG_GAIN_A, 64'h5678, 20.0, 1'b1, 1.1, "GAIN_A open frame");
    stored[REG_GAIN_A] = 64'h4000;
    check_word(REG_GAIN_A, VALID, "GAIN_A after an open frame");

    write_word(REG_IDLE_P, 64'hBEEF);
    check_word(REG_IDLE_P, VALID, "IDLE_P written");
    write_across_reset(REG_IDLE_P, 64'h1357, 5.0, 1'b0, 2.9, "IDLE_P ended frame");
    stored[REG_IDLE_P] = 64'h0;
    check_word(REG_IDLE_P, VALID, "IDLE_P after an ended frame");
  endtask

  // A write as the first frame after rst_n rises is performed
  task automatic first_frame_write();
    logic [63:0] word;
    word = fresh_word(64'h0);
    write_word(16'h0123, word);
    check_word(16'h0123, VALID, "before the reset");
    reset_pulse();
    word = fresh_word(word);
    write_word(16'h0123, word);
    check_word(16'h0123, VALID, "first frame a write");
  endtask

  // With clk_core stopped the core domain stays in its reset
  task automatic core_held();
    logic [7:0]  status;
    logic [63:0] data;
    frame_t      miso;

    write_word(16'h0124, fresh_word(64'h0));
    check_word(16'h0124, VALID, "before the reset");
    @(negedge clk_core);
    core_enable = 1'b0;
    #(20ns);
    reset_pulse();

    read_word(REG_ID, status, data);
    if (status !== REFUSED || data !== 64'h0)
      fault($sformatf("read of ID with the core in reset gave status 0x%02x data 0x%016x, expected 0x40 and 0",
                      status, data));
    frame(write_bits(16'h0124, fresh_word(stored[16'h0124])), 88, 1'b1, miso);

    core_enable = 1'b1;
    #(200ns);
    check_word(16'h0124, VALID | WR_FAIL, "after the refused write");
    check_word(16'h0124, VALID, "second read");
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  initial begin : main
    void'($value$plusargs("seed=%d", seed));
    state = state ^ (seed * 32'h9E37_79B9);
    if (state == 0)
      state = 32'h1;
    $display("RUN reset_write seed %0d, clk_core %0.4f ns, clk_sample %0.4f ns", seed, core_ns,
             sample_ns);

    // rst_n takes its level with an edge, which an event-driven simulation
    // needs where the chip's reset acts on the level
    #(1ns);
    rst_n = 1'b0;
    #(250ns);
    rst_n = 1'b1;
    #(100ns);

    // Known words
    foreach (watched[i])
      write_word(watched[i], fresh_word(64'h0));
    write_word(SWEPT_WORD, fresh_word(64'h0));
    write_word(FLAG_WORD, fresh_word(64'h0));
    check_watched("start");

    case_begin("a: ended write frame, rst_n 1.0 to 60 ns after bit 87");
    reset_sweep(1'b0, 1.0, 1.7, 60.0);
    case_end();

    case_begin("b: open write frame, rst_n 0.5 to 60 ns after bit 87");
    reset_sweep(1'b1, 0.5, 1.7, 60.0);
    case_end();

    case_begin("c: WR_FAIL across read frames of 31, 32, 34 and 35 edges");
    wr_fail_cuts();
    case_end();

    case_begin("d1: the last word of every memory across a reset");
    every_memory();
    case_end();

    case_begin("d2: register writes and the chip reset");
    register_writes();
    case_end();

    case_begin("d3: a write as the first frame after rst_n");
    first_frame_write();
    case_end();

    case_begin("d4: accesses with clk_core stopped in the chip reset");
    core_held();
    check_watched("end");
    case_end();

    $display("SUMMARY %0d cases, %0d passed, %0d failed%s", cases_passed + cases_failed,
             cases_passed, cases_failed,
             bench_faults > 0 ? $sformatf(", %0d bench faults", bench_faults) : "");
    if (cases_failed != 0)
      $error("reset_write: %0d cases failed", cases_failed);
    $finish;
  end

endmodule
