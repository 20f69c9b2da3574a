// ============================================================================
// trigger_unit.sv : trigger synchronizers, events and start decision
// ============================================================================

module trigger_unit
  import seq_pkg::*;
(
  input  logic        clk_sample,
  input  logic        rst_sample_n,
  input  logic        rst_stream_sample_n,
  input  logic [3:0]  trig,
  input  logic [3:0]  trigger_pol,
  input  logic        soft_trigger,
  input  logic        settings_valid,
  input  logic        streams_idle,
  input  logic [2:0]  armed,
  input  logic [2:0]  head_wait,
  input  logic [2:0]  head_trig_a,
  input  logic [2:0]  head_trig_b,
  input  logic [2:0]  head_trig_p,
  output logic        decision,
  output logic        waiting,
  output logic [15:0] missed_count
);

  logic [3:0] trig_level;
  logic [3:0] trig_previous;
  logic [3:0] trig_rise;
  logic [3:0] trig_fall;
  logic [7:0] trigger_event;
  logic       all_armed;
  logic       ready_to_start;
  logic       missed_event;

  // ==========================================================================
  // Events
  // ==========================================================================

  sync_cell #(.WIDTH(4)) u_sync_trig (
    .clk      (clk_sample),
    .rst_n    (rst_sample_n),
    .data_in  (trig),
    .data_out (trig_level)
  );

  always_ff @(posedge clk_sample or negedge rst_sample_n) begin
    if (!rst_sample_n) begin
      trig_previous <= '0;
    end else begin
      trig_previous <= trig_level;
    end
  end

  // Edges are taken from the raw level, so a polarity copy makes no event
  assign trig_rise = trig_level & ~trig_previous;
  assign trig_fall = ~trig_level & trig_previous;

  always_comb begin
    trigger_event = '0;
    for (int source = 0; source < 4; source++) begin
      trigger_event[source] = trigger_pol[source] ? trig_fall[source] : trig_rise[source];
    end
    trigger_event[TRIG_SOFTWARE] = soft_trigger;
  end

  // ==========================================================================
  // Decision
  // ==========================================================================

  // The tag of the DAC A head decides, the three FIFOs carry the same tag
  assign all_armed      = &armed;
  assign ready_to_start = streams_idle && !decision && all_armed && settings_valid;

  always_ff @(posedge clk_sample or negedge rst_stream_sample_n) begin
    if (!rst_stream_sample_n) begin
      decision <= 1'b0;
      waiting  <= 1'b0;
    end else begin
      decision <= ready_to_start && (!head_wait[0] || trigger_event[head_trig_a]);
      waiting  <= ready_to_start && head_wait[0];
    end
  end

  // ==========================================================================
  // Missed triggers
  // ==========================================================================

  assign missed_event = !all_armed
                     && ((armed[0] && head_wait[0] && trigger_event[head_trig_a])
                      || (armed[1] && head_wait[1] && trigger_event[head_trig_b])
                      || (armed[2] && head_wait[2] && trigger_event[head_trig_p]));

  always_ff @(posedge clk_sample or negedge rst_sample_n) begin
    if (!rst_sample_n) begin
      missed_count <= '0;
    end else if (missed_event && (missed_count != 16'hFFFF)) begin
      missed_count <= missed_count + 16'd1;
    end
  end

endmodule
