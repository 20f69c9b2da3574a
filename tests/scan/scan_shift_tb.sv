// ============================================================================
// scan_shift_tb.sv : shift patterns through every scan chain
// ============================================================================

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int    CHAINS     = 6;
  localparam int    RANDOM     = 64;
  localparam real   PERIOD     = 40.0;
  localparam real   INPUT_TIME = 10.0;
  localparam real   CHECK_TIME = 35.0;

  // --------------------------------------------------------------------------
  // Chip
  // --------------------------------------------------------------------------

  logic        clk_core;
  logic        clk_sample;
  logic        spi_sclk;
  logic        rst_n;
  logic        run;
  logic [3:0]  trig;
  logic        spi_cs_n;
  logic        spi_mosi;
  logic        test_mode;
  logic        scan_en;
  wire         spi_miso;
  wire         error;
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
    .rst_n        (rst_n),
    .run          (run),
    .trig         (trig),
    .spi_cs_n     (spi_cs_n),
    .spi_mosi     (spi_mosi),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .spi_miso     (spi_miso),
    .error        (error),
    .dac_a_data   (dac_a_data),
    .dac_a_marker (dac_a_marker),
    .dac_a_clk    (dac_a_clk),
    .dac_b_data   (dac_b_data),
    .dac_b_marker (dac_b_marker),
    .dac_b_clk    (dac_b_clk),
    .pat_data     (pat_data),
    .pat_clk      (pat_clk)
  );

  // --------------------------------------------------------------------------
  // Chains
  // --------------------------------------------------------------------------

  int   length    [CHAINS];
  int   errors    [CHAINS];
  int   checked   [CHAINS];
  int   first_bad [CHAINS];
  logic sent      [CHAINS][$];
  logic scan_in   [CHAINS];
  logic scan_out  [CHAINS];

  assign trig     = {scan_in[3], scan_in[2], scan_in[1], scan_in[0]};
  assign spi_mosi = scan_in[4];
  assign spi_cs_n = scan_in[5];

  always_comb begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      scan_out[chain] = pat_data[chain];
    end
  end

  // Alternating bits for one chain length, then pairs, then pseudo-random
  function automatic logic pattern_bit(int chain, int cycle, ref logic [15:0] lfsr);
    if (cycle < length[chain]) begin
      return cycle[0];
    end
    if (cycle < 2 * length[chain]) begin
      return cycle[1];
    end
    lfsr = {lfsr[14:0], lfsr[15] ^ lfsr[13] ^ lfsr[12] ^ lfsr[10]};
    return lfsr[0];
  endfunction

  // --------------------------------------------------------------------------
  // Shift
  // --------------------------------------------------------------------------

  logic [15:0] lfsr [CHAINS];
  int          cycles;

  initial begin
    clk_core   = 1'b0;
    clk_sample = 1'b0;
    spi_sclk   = 1'b0;
    rst_n      = 1'b1;
    run        = 1'b0;
    test_mode  = 1'b1;
    scan_en    = 1'b1;
    cycles     = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length_%0d=%%d", chain), length[chain]) || length[chain] < 1) begin
        $fatal(1, "SCAN FAIL: no length given for chain %0d", chain);
      end
      errors[chain]    = 0;
      checked[chain]   = 0;
      first_bad[chain] = -1;
      lfsr[chain]      = 16'hACE1 + chain;
      scan_in[chain]   = 1'b0;
      cycles           = (3 * length[chain] + RANDOM > cycles) ? 3 * length[chain] + RANDOM : cycles;
    end

    for (int cycle = 0; cycle < cycles; cycle++) begin
      // Scan inputs change inside the cycle, as a tester drives them
      #(INPUT_TIME);
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = pattern_bit(chain, cycle, lfsr[chain]);
        sent[chain].push_back(scan_in[chain]);
      end
      #(PERIOD / 2 - INPUT_TIME);
      clk_core   = 1'b1;
      clk_sample = 1'b1;
      spi_sclk   = 1'b1;

      // After rising edge number cycle + 1 the last flop holds the bit sent
      // length cycles earlier
      #(CHECK_TIME - PERIOD / 2);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle + 1 >= length[chain]) begin
          checked[chain]++;
          if (scan_out[chain] !== sent[chain][cycle + 1 - length[chain]]) begin
            errors[chain]++;
            if (first_bad[chain] < 0) begin
              first_bad[chain] = cycle + 1;
            end
          end
        end
      end
      #(PERIOD - CHECK_TIME);
      clk_core   = 1'b0;
      clk_sample = 1'b0;
      spi_sclk   = 1'b0;
    end

    // ------------------------------------------------------------------------
    // Verdict
    // ------------------------------------------------------------------------

    for (int chain = 0; chain < CHAINS; chain++) begin
      if (errors[chain] == 0 && checked[chain] > 2 * length[chain]) begin
        $display("CHAIN %0d PASS length %0d, %0d bits checked", chain, length[chain], checked[chain]);
      end else begin
        $display("CHAIN %0d FAIL length %0d, %0d of %0d bits wrong, the first after edge %0d",
                 chain, length[chain], errors[chain], checked[chain], first_bad[chain]);
      end
    end
    if (errors.sum() == 0) begin
      $display("SCAN PASS %0d chains, %0d shift cycles", CHAINS, cycles);
    end else begin
      $error("SCAN FAIL %0d wrong bits", errors.sum());
    end
    $finish;
  end

endmodule
