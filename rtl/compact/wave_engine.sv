// ============================================================================
// wave_engine.sv : DAC prefetch on two 1024 x 64 banks
// ============================================================================

module wave_engine
  import seq_pkg::*;
(
  input  logic                  clk_core,
  input  logic                  rst_core_n,
  input  logic                  rst_stream_core_n,
  input  logic                  scan_en,

  // Stream settings, frozen while the stream runs
  input  logic [1:0]            divider,
  input  logic [15:0]           gain,
  input  logic [15:0]           offset,

  // Segment descriptor from the sequencer
  input  logic                  desc_valid,
  input  logic [10:0]           desc_start,
  input  logic [LEN_BITS-1:0]   desc_len,
  input  logic                  desc_wait,
  input  logic [2:0]            desc_trig,
  output logic                  desc_taken,

  // SPI access from the memory port
  input  logic                  access_enable,
  input  logic                  spi_select,
  input  logic                  spi_write,
  input  logic [10:0]           spi_index,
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
  logic [23:0]          gain_digits;
  logic [23:0]          gain_station;
  logic [15:0]          offset_station;

  logic [LEN_BITS-1:0]  step;
  logic                 segment_active;
  logic [LEN_BITS-1:0]  words_left;
  logic [LEN_BITS-1:0]  station_words;
  logic                 station_single;
  logic [10:0]          word_address;
  logic [FREE_BITS-1:0] in_flight;
  logic                 room;
  logic                 descriptor_ready;
  logic                 issue;
  logic                 issue_first;
  logic [10:0]          issue_address;
  logic [TAG_BITS-1:0]  issue_tag;

  logic [9:0]           sram_address;
  logic                 sram_write;
  logic [1:0]           sram_enable;
  logic                 access_spi;
  logic [1:0]           bank_read;
  logic                 read_spi;
  logic [1:0]           dout_clk;
  logic [63:0]          bank_data [2];
  logic [63:0]          dout_word [2];
  logic [1:0]           dout_loaded;
  logic [1:0]           dout_spi;
  logic                 engine_word;

  logic                 mux_clk;
  logic [63:0]          mux_word;
  logic                 mux_valid;
  logic                 lane1_valid;
  logic                 lane2_valid;
  logic                 lane3_valid;
  logic [TAG_BITS-1:0]  access_tag;
  logic [TAG_BITS-1:0]  pins_tag;
  logic [TAG_BITS-1:0]  dout_tag;
  logic [TAG_BITS-1:0]  mux_tag;
  logic [TAG_BITS-1:0]  lane1_tag;
  logic [TAG_BITS-1:0]  lane2_tag;
  logic [TAG_BITS-1:0]  lane3_tag;
  logic [63:0]          lane_word;

  // ==========================================================================
  // Settings station
  // ==========================================================================

  // The gain is static while the stream runs, so its radix-4 digits are
  // formed once here for all four lanes, each as negate, times one, times two
  always_comb begin
    for (int digit = 0; digit < 8; digit++) begin
      logic [2:0] bits;
      bits = {gain[2*digit+1], gain[2*digit], (digit == 0) ? 1'b0 : gain[2*digit-1]};
      gain_digits[3*digit]   = bits[1] ^ bits[0];
      gain_digits[3*digit+1] = (bits == 3'b100) | (bits == 3'b011);
      gain_digits[3*digit+2] = bits[2];
    end
  end

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      divider_station <= '0;
      gain_station    <= '0;
      offset_station  <= '0;
    end else begin
      divider_station <= divider;
      gain_station    <= gain_digits;
      offset_station  <= offset;
    end
  end

  // ==========================================================================
  // Address generator
  // ==========================================================================

  // A read is issued only when the FIFO has room for every word in flight,
  // so no stage ever has to hold a word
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
        word_address <= issue_address + 11'd1;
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

  // No reset on these flops, so a reset edge cannot disturb an SRAM cycle
  always_ff @(posedge clk_core) begin
    if (spi_select | issue) begin
      sram_address <= spi_select ? spi_index[9:0] : issue_address[9:0];
      sram_write   <= spi_select & spi_write;
    end
    for (int bank = 0; bank < 2; bank++) begin
      if (spi_select) begin
        sram_enable[bank] <= access_enable & (spi_index[10] == 1'(bank));
      end else begin
        sram_enable[bank] <= issue & (issue_address[10] == 1'(bank));
      end
    end
  end

  sram_1024x64 u_bank_0 (
    .clk        (clk_core),
    .enable     (sram_enable[0]),
    .write      (sram_write),
    .address    (sram_address),
    .write_data (spi_write_data),
    .read_data  (bank_data[0])
  );

  sram_1024x64 u_bank_1 (
    .clk        (clk_core),
    .enable     (sram_enable[1]),
    .write      (sram_write),
    .address    (sram_address),
    .write_data (spi_write_data),
    .read_data  (bank_data[1])
  );

  // ==========================================================================
  // DOUT registers and owner marks
  // ==========================================================================

  // These stay on the chip reset, so SPI reads complete during a stream reset
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      access_spi  <= 1'b0;
      bank_read   <= '0;
      read_spi    <= 1'b0;
      dout_loaded <= '0;
      dout_spi    <= '0;
    end else begin
      access_spi  <= spi_select & access_enable;
      bank_read   <= sram_enable & ~{2{sram_write}};
      read_spi    <= access_spi;
      dout_loaded <= bank_read;
      for (int bank = 0; bank < 2; bank++) begin
        if (bank_read[bank]) begin
          dout_spi[bank] <= read_spi;
        end
      end
    end
  end

  for (genvar bank = 0; bank < 2; bank++) begin : gen_dout

    logic [63:0] held_word;

    clock_gate u_gate_dout (
      .clk       (clk_core),
      .enable    (bank_read[bank]),
      .scan_en   (scan_en),
      .gated_clk (dout_clk[bank])
    );

    always_ff @(posedge dout_clk[bank] or negedge rst_core_n) begin
      if (!rst_core_n) begin
        held_word <= '0;
      end else begin
        held_word <= bank_data[bank];
      end
    end

    assign dout_word[bank] = held_word;

  end

  // ==========================================================================
  // Bank mux
  // ==========================================================================

  // One bank at most is loaded per cycle, and its word goes to the engine or
  // to the read-back bus as its mark says
  assign read_word   = dout_loaded[1] ? dout_word[1] : dout_word[0];
  assign engine_word = |(dout_loaded & ~dout_spi);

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

  // ==========================================================================
  // Stage valid and tag pipeline
  // ==========================================================================

  always_ff @(posedge clk_core or negedge rst_stream_core_n) begin
    if (!rst_stream_core_n) begin
      mux_valid   <= 1'b0;
      lane1_valid <= 1'b0;
      lane2_valid <= 1'b0;
      lane3_valid <= 1'b0;
      access_tag  <= '0;
      pins_tag    <= '0;
      dout_tag    <= '0;
      lane1_tag   <= '0;
      lane2_tag   <= '0;
      lane3_tag   <= '0;
    end else begin
      mux_valid   <= engine_word;
      lane1_valid <= mux_valid;
      lane2_valid <= lane1_valid;
      lane3_valid <= lane2_valid;
      access_tag  <= issue_tag;
      pins_tag    <= access_tag;
      dout_tag    <= pins_tag;
      lane1_tag   <= mux_tag;
      lane2_tag   <= lane1_tag;
      lane3_tag   <= lane2_tag;
    end
  end

  // ==========================================================================
  // Gain lanes
  // ==========================================================================

  gain_offset u_lane_0 (
    .clk            (clk_core),
    .rst_n          (rst_stream_core_n),
    .scan_en        (scan_en),
    .stage_enable   ({lane2_valid, lane1_valid, mux_valid}),
    .slot_in        (mux_word[15:0]),
    .gain_digits_in (gain_station),
    .offset         (offset_station),
    .slot_out       (lane_word[15:0])
  );

  gain_offset u_lane_1 (
    .clk            (clk_core),
    .rst_n          (rst_stream_core_n),
    .scan_en        (scan_en),
    .stage_enable   ({lane2_valid, lane1_valid, mux_valid}),
    .slot_in        (mux_word[31:16]),
    .gain_digits_in (gain_station),
    .offset         (offset_station),
    .slot_out       (lane_word[31:16])
  );

  gain_offset u_lane_2 (
    .clk            (clk_core),
    .rst_n          (rst_stream_core_n),
    .scan_en        (scan_en),
    .stage_enable   ({lane2_valid, lane1_valid, mux_valid}),
    .slot_in        (mux_word[47:32]),
    .gain_digits_in (gain_station),
    .offset         (offset_station),
    .slot_out       (lane_word[47:32])
  );

  gain_offset u_lane_3 (
    .clk            (clk_core),
    .rst_n          (rst_stream_core_n),
    .scan_en        (scan_en),
    .stage_enable   ({lane2_valid, lane1_valid, mux_valid}),
    .slot_in        (mux_word[63:48]),
    .gain_digits_in (gain_station),
    .offset         (offset_station),
    .slot_out       (lane_word[63:48])
  );

  // ==========================================================================
  // FIFO write
  // ==========================================================================

  assign fifo_wr_valid = lane3_valid;
  assign fifo_wr_data  = {lane3_tag, lane_word};

endmodule
