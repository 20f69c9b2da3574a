// ============================================================================
// stream_ctrl.sv : stream reset, settings copy and stream status
// ============================================================================

module stream_ctrl (
  input  logic        clk_core,
  input  logic        clk_sample,
  input  logic        rst_core_n,
  input  logic        rst_sample_n,
  input  logic        test_mode,
  input  logic        rst_n,
  input  logic        run,
  input  logic        stream_reset_pulse,
  input  logic [8:0]  cfg_start_pc,
  input  logic [5:0]  cfg_divider,
  input  logic [15:0] cfg_idle_a,
  input  logic [15:0] cfg_idle_b,
  input  logic [15:0] cfg_idle_p,
  input  logic [3:0]  cfg_trigger_pol,
  input  logic [15:0] cfg_gain_a,
  input  logic [15:0] cfg_offset_a,
  input  logic [15:0] cfg_gain_b,
  input  logic [15:0] cfg_offset_b,
  input  logic        soft_trigger_pulse,
  input  logic        hub_waiting,
  input  logic        hub_playing,
  input  logic        hub_underrun_pulse,
  input  logic [15:0] hub_missed_count,
  output logic        rst_stream_core_n,
  output logic        rst_stream_sample_n,
  output logic [8:0]  act_start_pc,
  output logic [5:0]  act_divider,
  output logic [15:0] act_gain_a,
  output logic [15:0] act_offset_a,
  output logic [15:0] act_gain_b,
  output logic [15:0] act_offset_b,
  output logic [5:0]  smp_divider,
  output logic [15:0] smp_idle_a,
  output logic [15:0] smp_idle_b,
  output logic [15:0] smp_idle_p,
  output logic [3:0]  smp_trigger_pol,
  output logic        smp_settings_valid,
  output logic        smp_soft_trigger,
  output logic        status_waiting,
  output logic        status_playing,
  output logic        status_underrun_pulse,
  output logic [15:0] status_missed_count
);

  localparam int RESET_CYCLES  = 16;
  localparam int SETTINGS_BITS = 6 + 3 * 16 + 4;

  logic                     run_core;
  logic [4:0]               reset_count;
  logic                     reset_cause;
  logic                     release_request;
  logic                     release_request_sample;
  logic                     stream_core_released;
  logic                     stream_sample_released;
  logic                     sample_released_core;

  logic [15:0]              act_idle_a;
  logic [15:0]              act_idle_b;
  logic [15:0]              act_idle_p;
  logic [3:0]               act_trigger_pol;
  logic [SETTINGS_BITS-1:0] settings_hold;
  logic                     settings_hold_final;
  logic                     settings_toggle;
  logic                     settings_ack_core;
  logic                     settings_busy;
  logic                     settings_start;
  logic                     final_copy_sent;
  logic                     settings_toggle_sample;
  logic                     settings_seen;
  logic                     settings_capture;

  logic                     soft_toggle;
  logic                     soft_toggle_sample;
  logic                     soft_seen;

  logic                     underrun_toggle;
  logic                     underrun_toggle_core;
  logic                     underrun_seen;
  logic [15:0]              missed_hold;
  logic                     missed_toggle;
  logic                     missed_ack_sample;
  logic                     missed_toggle_core;
  logic                     missed_seen;

  // ==========================================================================
  // Stream reset handshake
  // ==========================================================================

  sync_cell #(.WIDTH(1)) u_sync_run (
    .clk      (clk_core),
    .rst_n    (rst_core_n),
    .data_in  (run),
    .data_out (run_core)
  );

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      reset_count <= '0;
    end else if (stream_reset_pulse) begin
      reset_count <= 5'(RESET_CYCLES);
    end else if (reset_count != '0) begin
      reset_count <= reset_count - 5'd1;
    end
  end

  assign reset_cause = !run_core || (reset_count != '0);

  // The request is carried inverted (release_request) so that every
  // synchronizer leaves the chip reset in the asserted state. A request stays
  // until the sample side has answered it. The core side enters the stream
  // reset only on that answer, so the FIFO read sides are already held when
  // the write pointers return to zero, and it leaves last, after the sample
  // side has released.
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      release_request      <= 1'b0;
      stream_core_released <= 1'b0;
    end else begin
      release_request <= !reset_cause && (release_request || !sample_released_core);
      if (stream_core_released) begin
        stream_core_released <= sample_released_core;
      end else begin
        stream_core_released <= release_request && sample_released_core && !reset_cause;
      end
    end
  end

  sync_cell #(.WIDTH(1)) u_sync_release (
    .clk      (clk_sample),
    .rst_n    (rst_sample_n),
    .data_in  (release_request),
    .data_out (release_request_sample)
  );

  always_ff @(posedge clk_sample or negedge rst_sample_n) begin
    if (!rst_sample_n) begin
      stream_sample_released <= 1'b0;
    end else begin
      stream_sample_released <= release_request_sample;
    end
  end

  sync_cell #(.WIDTH(1)) u_sync_released (
    .clk      (clk_core),
    .rst_n    (rst_core_n),
    .data_in  (stream_sample_released),
    .data_out (sample_released_core)
  );

  reset_mux u_core_select (
    .test_mode        (test_mode),
    .test_rst_n       (rst_n),
    .functional_rst_n (stream_core_released),
    .rst_out_n        (rst_stream_core_n)
  );

  reset_mux u_sample_select (
    .test_mode        (test_mode),
    .test_rst_n       (rst_n),
    .functional_rst_n (stream_sample_released),
    .rst_out_n        (rst_stream_sample_n)
  );

  // ==========================================================================
  // Configuration snapshot
  // ==========================================================================

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      act_start_pc    <= '0;
      act_divider     <= '0;
      act_idle_a      <= '0;
      act_idle_b      <= '0;
      act_idle_p      <= '0;
      act_trigger_pol <= '0;
      act_gain_a      <= 16'h4000;
      act_offset_a    <= '0;
      act_gain_b      <= 16'h4000;
      act_offset_b    <= '0;
    end else if (!stream_core_released) begin
      act_start_pc    <= cfg_start_pc;
      act_divider     <= cfg_divider;
      act_idle_a      <= cfg_idle_a;
      act_idle_b      <= cfg_idle_b;
      act_idle_p      <= cfg_idle_p;
      act_trigger_pol <= cfg_trigger_pol;
      act_gain_a      <= cfg_gain_a;
      act_offset_a    <= cfg_offset_a;
      act_gain_b      <= cfg_gain_b;
      act_offset_b    <= cfg_offset_b;
    end
  end

  // ==========================================================================
  // Sample settings copy
  // ==========================================================================

  // Copies repeat while the stream reset is held, so the idle values on the
  // pins follow the registers. The copy started after the release carries the
  // frozen values and the final flag that sets smp_settings_valid.
  assign settings_busy  = settings_toggle != settings_ack_core;
  assign settings_start = !settings_busy && (!stream_core_released || !final_copy_sent);

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      settings_hold       <= '0;
      settings_hold_final <= 1'b0;
      settings_toggle     <= 1'b0;
      final_copy_sent     <= 1'b0;
    end else begin
      if (settings_start) begin
        settings_hold       <= {act_divider, act_idle_a, act_idle_b, act_idle_p, act_trigger_pol};
        settings_hold_final <= stream_core_released;
        settings_toggle     <= !settings_toggle;
      end
      if (!stream_core_released) begin
        final_copy_sent <= 1'b0;
      end else if (settings_start) begin
        final_copy_sent <= 1'b1;
      end
    end
  end

  sync_cell #(.WIDTH(1)) u_sync_settings (
    .clk      (clk_sample),
    .rst_n    (rst_sample_n),
    .data_in  (settings_toggle),
    .data_out (settings_toggle_sample)
  );

  assign settings_capture = settings_toggle_sample != settings_seen;

  always_ff @(posedge clk_sample or negedge rst_sample_n) begin
    if (!rst_sample_n) begin
      settings_seen   <= 1'b0;
      smp_divider     <= '0;
      smp_idle_a      <= '0;
      smp_idle_b      <= '0;
      smp_idle_p      <= '0;
      smp_trigger_pol <= '0;
    end else if (settings_capture) begin
      settings_seen   <= settings_toggle_sample;
      smp_divider     <= settings_hold[57:52];
      smp_idle_a      <= settings_hold[51:36];
      smp_idle_b      <= settings_hold[35:20];
      smp_idle_p      <= settings_hold[19:4];
      smp_trigger_pol <= settings_hold[3:0];
    end
  end

  always_ff @(posedge clk_sample or negedge rst_stream_sample_n) begin
    if (!rst_stream_sample_n) begin
      smp_settings_valid <= 1'b0;
    end else if (settings_capture && settings_hold_final) begin
      smp_settings_valid <= 1'b1;
    end
  end

  sync_cell #(.WIDTH(1)) u_sync_settings_ack (
    .clk      (clk_core),
    .rst_n    (rst_core_n),
    .data_in  (settings_seen),
    .data_out (settings_ack_core)
  );

  // ==========================================================================
  // Software trigger
  // ==========================================================================

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      soft_toggle <= 1'b0;
    end else if (soft_trigger_pulse) begin
      soft_toggle <= !soft_toggle;
    end
  end

  sync_cell #(.WIDTH(1)) u_sync_soft (
    .clk      (clk_sample),
    .rst_n    (rst_sample_n),
    .data_in  (soft_toggle),
    .data_out (soft_toggle_sample)
  );

  always_ff @(posedge clk_sample or negedge rst_sample_n) begin
    if (!rst_sample_n) begin
      soft_seen        <= 1'b0;
      smp_soft_trigger <= 1'b0;
    end else begin
      soft_seen        <= soft_toggle_sample;
      smp_soft_trigger <= soft_toggle_sample != soft_seen;
    end
  end

  // ==========================================================================
  // Status to the core
  // ==========================================================================

  sync_cell #(.WIDTH(2)) u_sync_status (
    .clk      (clk_core),
    .rst_n    (rst_core_n),
    .data_in  ({hub_waiting, hub_playing}),
    .data_out ({status_waiting, status_playing})
  );

  // Underrun pulse
  always_ff @(posedge clk_sample or negedge rst_sample_n) begin
    if (!rst_sample_n) begin
      underrun_toggle <= 1'b0;
    end else if (hub_underrun_pulse) begin
      underrun_toggle <= !underrun_toggle;
    end
  end

  sync_cell #(.WIDTH(1)) u_sync_underrun (
    .clk      (clk_core),
    .rst_n    (rst_core_n),
    .data_in  (underrun_toggle),
    .data_out (underrun_toggle_core)
  );

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      underrun_seen         <= 1'b0;
      status_underrun_pulse <= 1'b0;
    end else begin
      underrun_seen         <= underrun_toggle_core;
      status_underrun_pulse <= underrun_toggle_core != underrun_seen;
    end
  end

  // Missed count, copied again as soon as the previous copy is answered
  always_ff @(posedge clk_sample or negedge rst_sample_n) begin
    if (!rst_sample_n) begin
      missed_hold   <= '0;
      missed_toggle <= 1'b0;
    end else if (missed_toggle == missed_ack_sample) begin
      missed_hold   <= hub_missed_count;
      missed_toggle <= !missed_toggle;
    end
  end

  sync_cell #(.WIDTH(1)) u_sync_missed (
    .clk      (clk_core),
    .rst_n    (rst_core_n),
    .data_in  (missed_toggle),
    .data_out (missed_toggle_core)
  );

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      missed_seen         <= 1'b0;
      status_missed_count <= '0;
    end else if (missed_toggle_core != missed_seen) begin
      missed_seen         <= missed_toggle_core;
      status_missed_count <= missed_hold;
    end
  end

  sync_cell #(.WIDTH(1)) u_sync_missed_ack (
    .clk      (clk_sample),
    .rst_n    (rst_sample_n),
    .data_in  (missed_seen),
    .data_out (missed_ack_sample)
  );

endmodule
