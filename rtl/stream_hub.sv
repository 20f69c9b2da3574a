// ============================================================================
// stream_hub.sv : lockstep playback of the three streams
// ============================================================================

module stream_hub
  import seq_pkg::*;
(
  input  logic                  clk_sample,
  input  logic                  rst_sample_n,
  input  logic                  rst_stream_sample_n,
  input  logic [3:0]            trig,
  input  logic [5:0]            smp_divider,
  input  logic [15:0]           smp_idle_a,
  input  logic [15:0]           smp_idle_b,
  input  logic [15:0]           smp_idle_p,
  input  logic [3:0]            smp_trigger_pol,
  input  logic                  smp_settings_valid,
  input  logic                  smp_soft_trigger,
  input  logic                  fifo_a_rd_valid,
  input  logic [FIFO_WIDTH-1:0] fifo_a_rd_data,
  input  logic                  fifo_b_rd_valid,
  input  logic [FIFO_WIDTH-1:0] fifo_b_rd_data,
  input  logic                  fifo_p_rd_valid,
  input  logic [FIFO_WIDTH-1:0] fifo_p_rd_data,
  output logic                  fifo_a_rd_pop,
  output logic                  fifo_b_rd_pop,
  output logic                  fifo_p_rd_pop,
  output logic [14:0]           head_a,
  output logic [14:0]           head_b,
  output logic [15:0]           head_p,
  output logic                  hub_waiting,
  output logic                  hub_playing,
  output logic                  hub_underrun_pulse,
  output logic [15:0]           hub_missed_count
);

  logic       start;
  logic       finish;
  logic       stall;
  logic       stall_previous;
  logic       decision;
  logic [2:0] armed;
  logic [2:0] head_wait;
  logic [2:0] head_trig_a;
  logic [2:0] head_trig_b;
  logic [2:0] head_trig_p;
  logic [2:0] last_clock;
  logic [2:0] word_missing;
  logic [2:0] playing;

  // ==========================================================================
  // Common control
  // ==========================================================================

  // A missing word in any stream holds all three, and the shortest count
  // ends the segment for all three
  assign stall  = |word_missing;
  assign finish = |last_clock;
  assign start  = decision || (finish && (&armed) && !head_wait[0]);

  assign hub_playing = playing[0];

  always_ff @(posedge clk_sample or negedge rst_stream_sample_n) begin
    if (!rst_stream_sample_n) begin
      stall_previous     <= 1'b0;
      hub_underrun_pulse <= 1'b0;
    end else begin
      stall_previous     <= stall;
      hub_underrun_pulse <= stall && !stall_previous;
    end
  end

  // ==========================================================================
  // Streams
  // ==========================================================================

  realign #(.OUT_WIDTH(15)) u_realign_a (
    .clk_sample          (clk_sample),
    .rst_sample_n        (rst_sample_n),
    .rst_stream_sample_n (rst_stream_sample_n),
    .divider             (smp_divider[1:0]),
    .idle_value          (smp_idle_a[14:0]),
    .settings_valid      (smp_settings_valid),
    .fifo_rd_valid       (fifo_a_rd_valid),
    .fifo_rd_data        (fifo_a_rd_data),
    .fifo_rd_pop         (fifo_a_rd_pop),
    .start               (start),
    .finish              (finish),
    .stall               (stall),
    .armed               (armed[0]),
    .head_wait           (head_wait[0]),
    .head_trig           (head_trig_a),
    .last_clock          (last_clock[0]),
    .word_missing        (word_missing[0]),
    .playing             (playing[0]),
    .head_out            (head_a)
  );

  realign #(.OUT_WIDTH(15)) u_realign_b (
    .clk_sample          (clk_sample),
    .rst_sample_n        (rst_sample_n),
    .rst_stream_sample_n (rst_stream_sample_n),
    .divider             (smp_divider[3:2]),
    .idle_value          (smp_idle_b[14:0]),
    .settings_valid      (smp_settings_valid),
    .fifo_rd_valid       (fifo_b_rd_valid),
    .fifo_rd_data        (fifo_b_rd_data),
    .fifo_rd_pop         (fifo_b_rd_pop),
    .start               (start),
    .finish              (finish),
    .stall               (stall),
    .armed               (armed[1]),
    .head_wait           (head_wait[1]),
    .head_trig           (head_trig_b),
    .last_clock          (last_clock[1]),
    .word_missing        (word_missing[1]),
    .playing             (playing[1]),
    .head_out            (head_b)
  );

  realign #(.OUT_WIDTH(16)) u_realign_p (
    .clk_sample          (clk_sample),
    .rst_sample_n        (rst_sample_n),
    .rst_stream_sample_n (rst_stream_sample_n),
    .divider             (smp_divider[5:4]),
    .idle_value          (smp_idle_p),
    .settings_valid      (smp_settings_valid),
    .fifo_rd_valid       (fifo_p_rd_valid),
    .fifo_rd_data        (fifo_p_rd_data),
    .fifo_rd_pop         (fifo_p_rd_pop),
    .start               (start),
    .finish              (finish),
    .stall               (stall),
    .armed               (armed[2]),
    .head_wait           (head_wait[2]),
    .head_trig           (head_trig_p),
    .last_clock          (last_clock[2]),
    .word_missing        (word_missing[2]),
    .playing             (playing[2]),
    .head_out            (head_p)
  );

  // ==========================================================================
  // Trigger decision
  // ==========================================================================

  trigger_unit u_trigger (
    .clk_sample          (clk_sample),
    .rst_sample_n        (rst_sample_n),
    .rst_stream_sample_n (rst_stream_sample_n),
    .trig                (trig),
    .trigger_pol         (smp_trigger_pol),
    .soft_trigger        (smp_soft_trigger),
    .settings_valid      (smp_settings_valid),
    .streams_idle        (playing == 3'b000),
    .armed               (armed),
    .head_wait           (head_wait),
    .head_trig_a         (head_trig_a),
    .head_trig_b         (head_trig_b),
    .head_trig_p         (head_trig_p),
    .decision            (decision),
    .waiting             (hub_waiting),
    .missed_count        (hub_missed_count)
  );

endmodule
