// ============================================================================
// pattern_engine.sv : pattern prefetch on one 1024 x 64 bank
// ============================================================================

module pattern_engine
  import seq_pkg::*;
(
  input  logic                  clk_core,
  input  logic                  rst_core_n,
  input  logic                  rst_stream_core_n,
  input  logic                  scan_en,

  // Stream setting, frozen while the stream runs
  input  logic [1:0]            divider,

  // Segment descriptor from the sequencer
  input  logic                  desc_valid,
  input  logic [9:0]            desc_start,
  input  logic [LEN_BITS-1:0]   desc_len,
  input  logic                  desc_wait,
  input  logic [2:0]            desc_trig,
  output logic                  desc_taken,

  // SPI access from the memory port
  input  logic                  access_enable,
  input  logic                  spi_select,
  input  logic                  spi_write,
  input  logic [9:0]            spi_index,
  input  logic [63:0]           spi_write_data,
  output logic [63:0]           read_word,

  // Stream FIFO write side
  output logic                  fifo_wr_valid,
  output logic [FIFO_WIDTH-1:0] fifo_wr_data,
  input  logic [$clog2(FIFO_DEPTH):0] fifo_wr_free
);

  localparam int FREE_BITS = $clog2(FIFO_DEPTH) + 1;
  localparam int TAG_BITS  = FIFO_WIDTH - 64;

  logic [1:0]           divider_station;

  logic [LEN_BITS-1:0]  step;
  logic                 segment_active;
  logic [LEN_BITS-1:0]  words_left;
  logic [LEN_BITS-1:0]  station_words;
  logic                 station_single;
  logic [9:0]           word_address;
  logic [FREE_BITS-1:0] in_flight;
  logic                 room;
  logic                 descriptor_ready;
  logic                 issue;
  logic                 issue_first;
  logic [9:0]           issue_address;
  logic [TAG_BITS-1:0]  issue_tag;

  logic [9:0]           sram_address;
  logic                 sram_write;
  logic                 sram_enable;
  logic                 access_spi;
  logic                 bank_read;
  logic                 read_spi;
  logic                 dout_clk;
  logic [63:0]          bank_data;
  logic [63:0]          dout_word;
  logic                 dout_loaded;
  logic                 dout_spi;
  logic                 engine_word;

  logic                 mux_clk;
  logic [63:0]          mux_word;
  logic                 mux_valid;
  logic [TAG_BITS-1:0]  access_tag;
  logic [TAG_BITS-1:0]  pins_tag;
  logic [TAG_BITS-1:0]  dout_tag;
  logic [TAG_BITS-1:0]  mux_tag;

  // ==========================================================================
  // Settings station
  // ==========================================================================

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      divider_station <= '0;
    end else begin
      divider_station <= divider;
    end
  end

  // ==========================================================================
  // Address generator
  // ==========================================================================

  assign room             = fifo_wr_free > in_flight;
  assign step             = LEN_BITS'(1) << divider_station;
  assign descriptor_ready = desc_valid & ~desc_taken;
  assign issue            = room & ~spi_select & access_enable & (segment_active | descriptor_ready);
  assign issue_first      = ~segment_active;
  assign issue_address    = segment_active ? word_address : desc_start;
  assign issue_tag        = (issue & issue_first) ? {desc_len, desc_trig, desc_wait, 1'b1} : '0;

  // A segment of LEN units takes ceil(LEN / step) words. Its first word is
  // issued straight from the station, and desc_taken masks the station for
  // the one cycle that it still shows the taken descriptor.
  assign station_words  = (desc_len - LEN_BITS'(1)) >> divider_station;
  assign station_single = desc_len <= step;

  always_ff @(posedge clk_core or negedge rst_stream_core_n) begin
    if (!rst_stream_core_n) begin
      segment_active <= 1'b0;
      words_left     <= '0;
      word_address   <= '0;
      desc_taken     <= 1'b0;
      in_flight      <= '0;
    end else begin
      if (issue) begin
        word_address <= issue_address + 10'd1;
        if (segment_active) begin
          segment_active <= words_left != LEN_BITS'(1);
          words_left     <= words_left - LEN_BITS'(1);
        end else begin
          segment_active <= ~station_single;
          words_left     <= station_words;
        end
      end
      desc_taken <= issue & issue_first;
      in_flight  <= in_flight + FREE_BITS'(issue) - FREE_BITS'(fifo_wr_valid);
    end
  end

  // ==========================================================================
  // SRAM inputs
  // ==========================================================================

  always_ff @(posedge clk_core) begin
    if (spi_select | issue) begin
      sram_address <= spi_select ? spi_index : issue_address;
      sram_write   <= spi_select & spi_write;
    end
    if (spi_select) begin
      sram_enable <= access_enable;
    end else begin
      sram_enable <= issue;
    end
  end

  sram_1024x64 u_bank_0 (
    .clk        (clk_core),
    .enable     (sram_enable),
    .write      (sram_write),
    .address    (sram_address),
    .write_data (spi_write_data),
    .read_data  (bank_data)
  );

  // ==========================================================================
  // DOUT register and owner mark
  // ==========================================================================

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      access_spi  <= 1'b0;
      bank_read   <= 1'b0;
      read_spi    <= 1'b0;
      dout_loaded <= 1'b0;
      dout_spi    <= 1'b0;
    end else begin
      access_spi  <= spi_select & access_enable;
      bank_read   <= sram_enable & ~sram_write;
      read_spi    <= access_spi;
      dout_loaded <= bank_read;
      if (bank_read) begin
        dout_spi <= read_spi;
      end
    end
  end

  clock_gate u_gate_dout (
    .clk       (clk_core),
    .enable    (bank_read),
    .scan_en   (scan_en),
    .gated_clk (dout_clk)
  );

  always_ff @(posedge dout_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      dout_word <= '0;
    end else begin
      dout_word <= bank_data;
    end
  end

  // ==========================================================================
  // Engine word and FIFO write
  // ==========================================================================

  assign read_word   = dout_word;
  assign engine_word = dout_loaded & ~dout_spi;

  clock_gate u_gate_mux (
    .clk       (clk_core),
    .enable    (engine_word),
    .scan_en   (scan_en),
    .gated_clk (mux_clk)
  );

  always_ff @(posedge mux_clk or negedge rst_stream_core_n) begin
    if (!rst_stream_core_n) begin
      mux_word <= '0;
      mux_tag  <= '0;
    end else begin
      mux_word <= read_word;
      mux_tag  <= dout_tag;
    end
  end

  always_ff @(posedge clk_core or negedge rst_stream_core_n) begin
    if (!rst_stream_core_n) begin
      mux_valid  <= 1'b0;
      access_tag <= '0;
      pins_tag   <= '0;
      dout_tag   <= '0;
    end else begin
      mux_valid  <= engine_word;
      access_tag <= issue_tag;
      pins_tag   <= access_tag;
      dout_tag   <= pins_tag;
    end
  end

  assign fifo_wr_valid = mux_valid;
  assign fifo_wr_data  = {mux_tag, mux_word};

endmodule
