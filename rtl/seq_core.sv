// ============================================================================
// seq_core.sv : core of the chip inside the pad ring
// ============================================================================

module seq_core
  import seq_pkg::*;
(
  input  logic        clk_core,
  input  logic        clk_sample,
  input  logic        spi_sclk,
  input  logic        rst_n,
  input  logic        run,
  input  logic [3:0]  trig,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  input  logic        test_mode,
  input  logic        scan_en,
  output logic        spi_miso,
  output logic        error,
  output logic [13:0] dac_a_data,
  output logic        dac_a_marker,
  output logic        dac_a_clk,
  output logic [13:0] dac_b_data,
  output logic        dac_b_marker,
  output logic        dac_b_clk,
  output logic [15:0] pat_data,
  output logic        pat_clk
);

  localparam int FREE_BITS = $clog2(FIFO_DEPTH) + 1;

  // Resets
  logic                  rst_core_n;
  logic                  rst_sample_n;
  logic                  rst_stream_core_n;
  logic                  rst_stream_sample_n;

  // Register bus
  logic                  bus_request;
  logic                  bus_write;
  logic [15:0]           bus_address;
  logic [63:0]           bus_write_data;
  logic                  bus_bad_command;
  logic                  bus_done;
  logic [63:0]           bus_read_data;
  logic                  bus_error;

  // Memory path
  logic                  mem_request;
  logic                  mem_write;
  logic [1:0]            mem_region;
  logic [10:0]           mem_index;
  logic [63:0]           mem_write_data;
  logic                  mem_done;
  logic [63:0]           mem_read_data;
  logic                  access_enable;
  logic [3:0]            spi_select;
  logic                  spi_write;
  logic [10:0]           spi_index;
  logic [63:0]           spi_write_data;
  logic [63:0]           read_word_instruction;
  logic [63:0]           read_word_a;
  logic [63:0]           read_word_b;
  logic [63:0]           read_word_p;

  // Configuration and control
  logic [8:0]            cfg_start_pc;
  logic [5:0]            cfg_divider;
  logic [15:0]           cfg_idle_a;
  logic [15:0]           cfg_idle_b;
  logic [15:0]           cfg_idle_p;
  logic [3:0]            cfg_trigger_pol;
  logic [15:0]           cfg_gain_a;
  logic [15:0]           cfg_offset_a;
  logic [15:0]           cfg_gain_b;
  logic [15:0]           cfg_offset_b;
  logic                  stream_reset_pulse;
  logic                  soft_trigger_pulse;
  logic [8:0]            act_start_pc;
  logic [5:0]            act_divider;
  logic [15:0]           act_gain_a;
  logic [15:0]           act_offset_a;
  logic [15:0]           act_gain_b;
  logic [15:0]           act_offset_b;
  logic [5:0]            smp_divider;
  logic [15:0]           smp_idle_a;
  logic [15:0]           smp_idle_b;
  logic [15:0]           smp_idle_p;
  logic [3:0]            smp_trigger_pol;
  logic                  smp_settings_valid;
  logic                  smp_soft_trigger;

  // Status
  logic                  seq_running;
  logic                  seq_halted;
  logic                  seq_loop_overflow_pulse;
  logic                  seq_loop_underflow_pulse;
  logic                  seq_illegal_pulse;
  logic                  hub_waiting;
  logic                  hub_playing;
  logic                  hub_underrun_pulse;
  logic [15:0]           hub_missed_count;
  logic                  status_waiting;
  logic                  status_playing;
  logic                  status_underrun_pulse;
  logic [15:0]           status_missed_count;

  // Descriptors
  logic                  desc_a_valid;
  logic [10:0]           desc_a_start;
  logic [LEN_BITS-1:0]   desc_a_len;
  logic                  desc_a_wait;
  logic [2:0]            desc_a_trig;
  logic                  desc_a_taken;
  logic                  desc_b_valid;
  logic [10:0]           desc_b_start;
  logic [LEN_BITS-1:0]   desc_b_len;
  logic                  desc_b_wait;
  logic [2:0]            desc_b_trig;
  logic                  desc_b_taken;
  logic                  desc_p_valid;
  logic [9:0]            desc_p_start;
  logic [LEN_BITS-1:0]   desc_p_len;
  logic                  desc_p_wait;
  logic [2:0]            desc_p_trig;
  logic                  desc_p_taken;

  // Stream FIFOs
  logic                  fifo_a_wr_valid;
  logic [FIFO_WIDTH-1:0] fifo_a_wr_data;
  logic [FREE_BITS-1:0]  fifo_a_wr_free;
  logic                  fifo_a_rd_valid;
  logic [FIFO_WIDTH-1:0] fifo_a_rd_data;
  logic                  fifo_a_rd_pop;
  logic                  fifo_b_wr_valid;
  logic [FIFO_WIDTH-1:0] fifo_b_wr_data;
  logic [FREE_BITS-1:0]  fifo_b_wr_free;
  logic                  fifo_b_rd_valid;
  logic [FIFO_WIDTH-1:0] fifo_b_rd_data;
  logic                  fifo_b_rd_pop;
  logic                  fifo_p_wr_valid;
  logic [FIFO_WIDTH-1:0] fifo_p_wr_data;
  logic [FREE_BITS-1:0]  fifo_p_wr_free;
  logic                  fifo_p_rd_valid;
  logic [FIFO_WIDTH-1:0] fifo_p_rd_data;
  logic                  fifo_p_rd_pop;

  // Stream outputs
  logic [14:0]           head_a;
  logic [14:0]           head_b;
  logic [15:0]           head_p;
  logic [14:0]           edge_a_data;
  logic [14:0]           edge_b_data;

  // ==========================================================================
  // Chip reset
  // ==========================================================================

  reset_sync u_reset_core (
    .clk        (clk_core),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (rst_core_n)
  );

  reset_sync u_reset_sample (
    .clk        (clk_sample),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (rst_sample_n)
  );

  // ==========================================================================
  // SPI and registers
  // ==========================================================================

  // SPI slave and bridge
  logic        spi_request;
  logic        spi_request_write;
  logic        spi_request_bad;
  logic [15:0] spi_request_address;
  logic [63:0] spi_request_data;
  logic        spi_request_accept;
  logic        spi_fail_reported;
  logic        write_allowed;
  logic        spi_response_valid;
  logic        spi_response_error;
  logic [63:0] spi_response_data;
  logic        spi_write_fail;

  spi_slave u_spi (
    .spi_sclk         (spi_sclk),
    .spi_cs_n         (spi_cs_n),
    .spi_mosi         (spi_mosi),
    .spi_miso         (spi_miso),
    .rst_n            (rst_n),
    .test_mode        (test_mode),
    .request          (spi_request),
    .request_write    (spi_request_write),
    .request_bad      (spi_request_bad),
    .request_address  (spi_request_address),
    .request_data     (spi_request_data),
    .request_accept   (spi_request_accept),
    .fail_reported    (spi_fail_reported),
    .response_valid   (spi_response_valid),
    .response_error   (spi_response_error),
    .response_data    (spi_response_data),
    .write_fail       (spi_write_fail)
  );

  // The bridge, the register file's memory path and the memory port are
  // reset by access_enable, which waits for a write in flight to drain
  spi_bridge u_bridge (
    .spi_sclk         (spi_sclk),
    .spi_rst_n        (rst_n),
    .scan_en          (scan_en),
    .request          (spi_request),
    .request_write    (spi_request_write),
    .request_bad      (spi_request_bad),
    .request_address  (spi_request_address),
    .request_data     (spi_request_data),
    .request_accept   (spi_request_accept),
    .fail_reported    (spi_fail_reported),
    .response_valid   (spi_response_valid),
    .response_error   (spi_response_error),
    .response_data    (spi_response_data),
    .write_fail       (spi_write_fail),
    .clk_core         (clk_core),
    .rst_core_n       (rst_core_n),
    .rst_path_n       (access_enable),
    .write_allowed    (write_allowed),
    .spi_cs_n         (spi_cs_n),
    .bus_request      (bus_request),
    .bus_write        (bus_write),
    .bus_address      (bus_address),
    .bus_write_data   (bus_write_data),
    .bus_bad_command  (bus_bad_command),
    .bus_done         (bus_done),
    .bus_read_data    (bus_read_data),
    .bus_error        (bus_error)
  );

  reg_file u_regs (
    .clk_core                 (clk_core),
    .rst_core_n               (rst_core_n),
    .rst_path_n               (access_enable),
    .bus_request              (bus_request),
    .bus_write                (bus_write),
    .bus_address              (bus_address),
    .bus_write_data           (bus_write_data),
    .bus_bad_command          (bus_bad_command),
    .bus_done                 (bus_done),
    .bus_read_data            (bus_read_data),
    .bus_error                (bus_error),
    .mem_request              (mem_request),
    .mem_write                (mem_write),
    .mem_region               (mem_region),
    .mem_index                (mem_index),
    .mem_write_data           (mem_write_data),
    .mem_done                 (mem_done),
    .mem_read_data            (mem_read_data),
    .cfg_start_pc             (cfg_start_pc),
    .cfg_divider              (cfg_divider),
    .cfg_idle_a               (cfg_idle_a),
    .cfg_idle_b               (cfg_idle_b),
    .cfg_idle_p               (cfg_idle_p),
    .cfg_trigger_pol          (cfg_trigger_pol),
    .cfg_gain_a               (cfg_gain_a),
    .cfg_offset_a             (cfg_offset_a),
    .cfg_gain_b               (cfg_gain_b),
    .cfg_offset_b             (cfg_offset_b),
    .stream_reset_pulse       (stream_reset_pulse),
    .soft_trigger_pulse       (soft_trigger_pulse),
    .error_flag               (error),
    .seq_running              (seq_running),
    .seq_halted               (seq_halted),
    .seq_loop_overflow_pulse  (seq_loop_overflow_pulse),
    .seq_loop_underflow_pulse (seq_loop_underflow_pulse),
    .seq_illegal_pulse        (seq_illegal_pulse),
    .status_waiting           (status_waiting),
    .status_playing           (status_playing),
    .status_underrun_pulse    (status_underrun_pulse),
    .status_missed_count      (status_missed_count)
  );

  // ==========================================================================
  // Stream reset, settings and status crossing
  // ==========================================================================

  stream_ctrl u_stream (
    .clk_core              (clk_core),
    .clk_sample            (clk_sample),
    .rst_core_n            (rst_core_n),
    .rst_sample_n          (rst_sample_n),
    .test_mode             (test_mode),
    .rst_n                 (rst_n),
    .run                   (run),
    .stream_reset_pulse    (stream_reset_pulse),
    .cfg_start_pc          (cfg_start_pc),
    .cfg_divider           (cfg_divider),
    .cfg_idle_a            (cfg_idle_a),
    .cfg_idle_b            (cfg_idle_b),
    .cfg_idle_p            (cfg_idle_p),
    .cfg_trigger_pol       (cfg_trigger_pol),
    .cfg_gain_a            (cfg_gain_a),
    .cfg_offset_a          (cfg_offset_a),
    .cfg_gain_b            (cfg_gain_b),
    .cfg_offset_b          (cfg_offset_b),
    .soft_trigger_pulse    (soft_trigger_pulse),
    .hub_waiting           (hub_waiting),
    .hub_playing           (hub_playing),
    .hub_underrun_pulse    (hub_underrun_pulse),
    .hub_missed_count      (hub_missed_count),
    .rst_stream_core_n     (rst_stream_core_n),
    .rst_stream_sample_n   (rst_stream_sample_n),
    .act_start_pc          (act_start_pc),
    .act_divider           (act_divider),
    .act_gain_a            (act_gain_a),
    .act_offset_a          (act_offset_a),
    .act_gain_b            (act_gain_b),
    .act_offset_b          (act_offset_b),
    .smp_divider           (smp_divider),
    .smp_idle_a            (smp_idle_a),
    .smp_idle_b            (smp_idle_b),
    .smp_idle_p            (smp_idle_p),
    .smp_trigger_pol       (smp_trigger_pol),
    .smp_settings_valid    (smp_settings_valid),
    .smp_soft_trigger      (smp_soft_trigger),
    .status_waiting        (status_waiting),
    .status_playing        (status_playing),
    .status_underrun_pulse (status_underrun_pulse),
    .status_missed_count   (status_missed_count)
  );

  // ==========================================================================
  // Memory port
  // ==========================================================================

  mem_port u_mem (
    .clk_core              (clk_core),
    .rst_n                 (rst_n),
    .test_mode             (test_mode),
    .scan_en               (scan_en),
    .mem_request           (mem_request),
    .mem_write             (mem_write),
    .mem_region            (mem_region),
    .mem_index             (mem_index),
    .mem_write_data        (mem_write_data),
    .mem_done              (mem_done),
    .mem_read_data         (mem_read_data),
    .write_allowed         (write_allowed),
    .access_enable         (access_enable),
    .spi_select            (spi_select),
    .spi_write             (spi_write),
    .spi_index             (spi_index),
    .spi_write_data        (spi_write_data),
    .read_word_instruction (read_word_instruction),
    .read_word_a           (read_word_a),
    .read_word_b           (read_word_b),
    .read_word_p           (read_word_p)
  );

  // ==========================================================================
  // Sequencer
  // ==========================================================================

  seq_ctrl u_seq (
    .clk_core                 (clk_core),
    .rst_core_n               (rst_core_n),
    .rst_stream_core_n        (rst_stream_core_n),
    .scan_en                  (scan_en),
    .act_start_pc             (act_start_pc),
    .access_enable            (access_enable),
    .spi_select               (spi_select[REGION_INSTRUCTION]),
    .spi_write                (spi_write),
    .spi_index                (spi_index[8:0]),
    .spi_write_data           (spi_write_data),
    .read_word                (read_word_instruction),
    .desc_a_valid             (desc_a_valid),
    .desc_a_start             (desc_a_start),
    .desc_a_len               (desc_a_len),
    .desc_a_wait              (desc_a_wait),
    .desc_a_trig              (desc_a_trig),
    .desc_a_taken             (desc_a_taken),
    .desc_b_valid             (desc_b_valid),
    .desc_b_start             (desc_b_start),
    .desc_b_len               (desc_b_len),
    .desc_b_wait              (desc_b_wait),
    .desc_b_trig              (desc_b_trig),
    .desc_b_taken             (desc_b_taken),
    .desc_p_valid             (desc_p_valid),
    .desc_p_start             (desc_p_start),
    .desc_p_len               (desc_p_len),
    .desc_p_wait              (desc_p_wait),
    .desc_p_trig              (desc_p_trig),
    .desc_p_taken             (desc_p_taken),
    .seq_running              (seq_running),
    .seq_halted               (seq_halted),
    .seq_loop_overflow_pulse  (seq_loop_overflow_pulse),
    .seq_loop_underflow_pulse (seq_loop_underflow_pulse),
    .seq_illegal_pulse        (seq_illegal_pulse)
  );

  // ==========================================================================
  // Engines
  // ==========================================================================

  wave_engine u_wave_a (
    .clk_core          (clk_core),
    .rst_core_n        (rst_core_n),
    .rst_stream_core_n (rst_stream_core_n),
    .scan_en           (scan_en),
    .divider           (act_divider[1:0]),
    .gain              (act_gain_a),
    .offset            (act_offset_a),
    .desc_valid        (desc_a_valid),
    .desc_start        (desc_a_start),
    .desc_len          (desc_a_len),
    .desc_wait         (desc_a_wait),
    .desc_trig         (desc_a_trig),
    .desc_taken        (desc_a_taken),
    .access_enable     (access_enable),
    .spi_select        (spi_select[REGION_DAC_A]),
    .spi_write         (spi_write),
    .spi_index         (spi_index),
    .spi_write_data    (spi_write_data),
    .read_word         (read_word_a),
    .fifo_wr_valid     (fifo_a_wr_valid),
    .fifo_wr_data      (fifo_a_wr_data),
    .fifo_wr_free      (fifo_a_wr_free)
  );

  wave_engine u_wave_b (
    .clk_core          (clk_core),
    .rst_core_n        (rst_core_n),
    .rst_stream_core_n (rst_stream_core_n),
    .scan_en           (scan_en),
    .divider           (act_divider[3:2]),
    .gain              (act_gain_b),
    .offset            (act_offset_b),
    .desc_valid        (desc_b_valid),
    .desc_start        (desc_b_start),
    .desc_len          (desc_b_len),
    .desc_wait         (desc_b_wait),
    .desc_trig         (desc_b_trig),
    .desc_taken        (desc_b_taken),
    .access_enable     (access_enable),
    .spi_select        (spi_select[REGION_DAC_B]),
    .spi_write         (spi_write),
    .spi_index         (spi_index),
    .spi_write_data    (spi_write_data),
    .read_word         (read_word_b),
    .fifo_wr_valid     (fifo_b_wr_valid),
    .fifo_wr_data      (fifo_b_wr_data),
    .fifo_wr_free      (fifo_b_wr_free)
  );

  pattern_engine u_pattern (
    .clk_core          (clk_core),
    .rst_core_n        (rst_core_n),
    .rst_stream_core_n (rst_stream_core_n),
    .scan_en           (scan_en),
    .divider           (act_divider[5:4]),
    .desc_valid        (desc_p_valid),
    .desc_start        (desc_p_start),
    .desc_len          (desc_p_len),
    .desc_wait         (desc_p_wait),
    .desc_trig         (desc_p_trig),
    .desc_taken        (desc_p_taken),
    .access_enable     (access_enable),
    .spi_select        (spi_select[REGION_PATTERN]),
    .spi_write         (spi_write),
    .spi_index         (spi_index[9:0]),
    .spi_write_data    (spi_write_data),
    .read_word         (read_word_p),
    .fifo_wr_valid     (fifo_p_wr_valid),
    .fifo_wr_data      (fifo_p_wr_data),
    .fifo_wr_free      (fifo_p_wr_free)
  );

  // ==========================================================================
  // Stream FIFOs
  // ==========================================================================

  async_fifo #(.WIDTH(FIFO_WIDTH), .DEPTH(FIFO_DEPTH)) u_fifo_a (
    .wr_clk   (clk_core),
    .wr_rst_n (rst_stream_core_n),
    .wr_valid (fifo_a_wr_valid),
    .wr_data  (fifo_a_wr_data),
    .wr_free  (fifo_a_wr_free),
    .rd_clk   (clk_sample),
    .rd_rst_n (rst_stream_sample_n),
    .rd_valid (fifo_a_rd_valid),
    .rd_data  (fifo_a_rd_data),
    .rd_pop   (fifo_a_rd_pop),
    .scan_en  (scan_en)
  );

  async_fifo #(.WIDTH(FIFO_WIDTH), .DEPTH(FIFO_DEPTH)) u_fifo_b (
    .wr_clk   (clk_core),
    .wr_rst_n (rst_stream_core_n),
    .wr_valid (fifo_b_wr_valid),
    .wr_data  (fifo_b_wr_data),
    .wr_free  (fifo_b_wr_free),
    .rd_clk   (clk_sample),
    .rd_rst_n (rst_stream_sample_n),
    .rd_valid (fifo_b_rd_valid),
    .rd_data  (fifo_b_rd_data),
    .rd_pop   (fifo_b_rd_pop),
    .scan_en  (scan_en)
  );

  async_fifo #(.WIDTH(FIFO_WIDTH), .DEPTH(FIFO_DEPTH)) u_fifo_p (
    .wr_clk   (clk_core),
    .wr_rst_n (rst_stream_core_n),
    .wr_valid (fifo_p_wr_valid),
    .wr_data  (fifo_p_wr_data),
    .wr_free  (fifo_p_wr_free),
    .rd_clk   (clk_sample),
    .rd_rst_n (rst_stream_sample_n),
    .rd_valid (fifo_p_rd_valid),
    .rd_data  (fifo_p_rd_data),
    .rd_pop   (fifo_p_rd_pop),
    .scan_en  (scan_en)
  );

  // ==========================================================================
  // Sample-domain hub
  // ==========================================================================

  stream_hub u_hub (
    .clk_sample          (clk_sample),
    .rst_sample_n        (rst_sample_n),
    .rst_stream_sample_n (rst_stream_sample_n),
    .trig                (trig),
    .smp_divider         (smp_divider),
    .smp_idle_a          (smp_idle_a),
    .smp_idle_b          (smp_idle_b),
    .smp_idle_p          (smp_idle_p),
    .smp_trigger_pol     (smp_trigger_pol),
    .smp_settings_valid  (smp_settings_valid),
    .smp_soft_trigger    (smp_soft_trigger),
    .fifo_a_rd_valid     (fifo_a_rd_valid),
    .fifo_a_rd_data      (fifo_a_rd_data),
    .fifo_b_rd_valid     (fifo_b_rd_valid),
    .fifo_b_rd_data      (fifo_b_rd_data),
    .fifo_p_rd_valid     (fifo_p_rd_valid),
    .fifo_p_rd_data      (fifo_p_rd_data),
    .fifo_a_rd_pop       (fifo_a_rd_pop),
    .fifo_b_rd_pop       (fifo_b_rd_pop),
    .fifo_p_rd_pop       (fifo_p_rd_pop),
    .head_a              (head_a),
    .head_b              (head_b),
    .head_p              (head_p),
    .hub_waiting         (hub_waiting),
    .hub_playing         (hub_playing),
    .hub_underrun_pulse  (hub_underrun_pulse),
    .hub_missed_count    (hub_missed_count)
  );

  // ==========================================================================
  // Output edges
  // ==========================================================================

  edge_out #(.WIDTH(15)) u_edge_a (
    .clk_sample    (clk_sample),
    .rst_sample_n  (rst_sample_n),
    .head          (head_a),
    .data_out      (edge_a_data),
    .forwarded_clk (dac_a_clk)
  );

  edge_out #(.WIDTH(15)) u_edge_b (
    .clk_sample    (clk_sample),
    .rst_sample_n  (rst_sample_n),
    .head          (head_b),
    .data_out      (edge_b_data),
    .forwarded_clk (dac_b_clk)
  );

  edge_out #(.WIDTH(16)) u_edge_p (
    .clk_sample    (clk_sample),
    .rst_sample_n  (rst_sample_n),
    .head          (head_p),
    .data_out      (pat_data),
    .forwarded_clk (pat_clk)
  );

  assign dac_a_data   = edge_a_data[13:0];
  assign dac_a_marker = edge_a_data[14];
  assign dac_b_data   = edge_b_data[13:0];
  assign dac_b_marker = edge_b_data[14];

endmodule
