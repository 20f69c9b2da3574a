// ============================================================================
// xcheck_tb.sv : four-state check of the outputs after reset
// ============================================================================

`timescale 1ns/1ps

module xcheck_tb;

  logic        clk_core = 1'b0;
  logic        clk_sample = 1'b0;
  logic        spi_sclk = 1'b0;
  logic        spi_cs_n = 1'b0;
  logic        spi_mosi = 1'b0;
  logic        rst_n = 1'b1;
  logic        run = 1'b0;
  logic [3:0]  trig = 4'b0000;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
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

  int unsigned failures = 0;
  int unsigned checks = 0;

  angelica_seq dut (.*);

  // Clocks at their functional periods in ns, the chip's unless a level
  // gives its own as +core_ns and +sample_ns. They are set where they are
  // declared, so that the first half period is already the given one.
  function automatic real period_ns(string name, real chip_ns);
    string text;
    if (!$value$plusargs({name, "=%s"}, text))
      return chip_ns;
    if (text.atoreal() <= 0.0)
      $fatal(1, "+%s=%s gives no period", name, text);
    return text.atoreal();
  endfunction

  real core_ns   = period_ns("core_ns", 8.5106);
  real sample_ns = period_ns("sample_ns", 10.0);

  always #(core_ns / 2.0) clk_core = ~clk_core;
  always #(sample_ns / 2.0) clk_sample = ~clk_sample;

  // Every output pin, as one vector
  wire [50:0] outputs = {spi_miso, error, dac_a_data, dac_a_marker, dac_a_clk,
                         dac_b_data, dac_b_marker, dac_b_clk, pat_data, pat_clk};

  task automatic check_known(input string phase);
    checks++;
    if ($isunknown(outputs)) begin
      failures++;
      $display("XCHECK FAIL %s: outputs %b at %0t", phase, outputs, $time);
    end
  endtask

  task automatic spi_bit(input logic value);
    spi_mosi = value;
    #25;
    spi_sclk = 1'b1;
    #25;
    spi_sclk = 1'b0;
  endtask

  // Read of the ID register
  task automatic read_id();
    logic [23:0] header;
    header = {8'h03, 16'h8000};
    spi_cs_n = 1'b0;
    #25;
    for (int bit_index = 23; bit_index >= 0; bit_index--) begin
      spi_bit(header[bit_index]);
    end
    for (int bit_index = 0; bit_index < 80; bit_index++) begin
      spi_bit(1'b0);
      check_known("SPI read");
    end
    spi_cs_n = 1'b1;
    #100;
  endtask

  // rst_n and spi_cs_n take their levels with an edge at 1 ns, because a
  // level held from time zero gives an event-driven simulation nothing to
  // act on, where the chip's reset acts on the level.
  initial begin
    #1;
    rst_n = 1'b0;
    spi_cs_n = 1'b1;
    #200;
    rst_n = 1'b1;
    #100;

    // After reset, before any access
    repeat (200) begin
      @(negedge clk_sample);
      check_known("after reset");
    end

    // One SPI read, then idle again
    read_id();
    repeat (100) begin
      @(negedge clk_sample);
      check_known("after SPI read");
    end

    $display("%0d passed, %0d failed", checks - failures, failures);
    if (failures != 0) begin
      $error("XCHECK FAIL: %0d samples held an unknown output", failures);
    end
    $finish;
  end

endmodule
