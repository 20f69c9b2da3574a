// ============================================================================
// spi_bridge.sv : SPI request and response handshake to the core
// ============================================================================

module spi_bridge (
  // SPI side
  input  logic        spi_sclk,
  input  logic        spi_rst_n,
  input  logic        scan_en,
  input  logic        request,
  input  logic        request_write,
  input  logic        request_bad,
  input  logic [15:0] request_address,
  input  logic [63:0] request_data,
  output logic        request_accept,
  input  logic        fail_reported,
  output logic        response_valid,
  output logic        response_error,
  output logic [63:0] response_data,
  output logic        write_fail,

  // Core side
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        rst_path_n,
  input  logic        write_allowed,
  input  logic        spi_cs_n,
  output logic        bus_request,
  output logic        bus_write,
  output logic [15:0] bus_address,
  output logic [63:0] bus_write_data,
  output logic        bus_bad_command,
  input  logic        bus_done,
  input  logic [63:0] bus_read_data,
  input  logic        bus_error
);

  // --------------------------------------------------------------------------
  // SPI half
  // --------------------------------------------------------------------------

  logic        request_toggle;
  logic        request_load;
  logic        request_clk;
  logic        held_write;
  logic        held_bad;
  logic [15:0] held_address;
  logic [63:0] held_data;
  logic        write_pending;
  logic        write_fail_flag;
  logic        write_fail_set;
  logic        core_ready;
  logic        core_ready_spi;
  logic        response_toggle;
  logic        response_toggle_spi;
  logic        answered;

  sync_cell #(
    .WIDTH    (1)
  ) u_ready_sync (
    .clk      (spi_sclk),
    .rst_n    (spi_rst_n),
    .data_in  (core_ready),
    .data_out (core_ready_spi)
  );

  sync_cell #(
    .WIDTH    (1)
  ) u_response_sync (
    .clk      (spi_sclk),
    .rst_n    (rst_path_n),
    .data_in  (response_toggle),
    .data_out (response_toggle_spi)
  );

  // The last request is answered once its sequence bit has come back. A new
  // request waits for that, so the held request never changes while the core
  // may still capture it, and the one-bit sequence cannot alias.
  assign answered       = (response_toggle_spi == request_toggle);
  assign request_accept = core_ready_spi & answered;
  assign request_load   = request & request_accept;

  // The held request and its toggle are cleared by the write path reset, not
  // by rst_n, so that a write issued before a chip reset is not lost
  clock_gate u_request_gate (
    .clk       (spi_sclk),
    .enable    (request_load),
    .scan_en   (scan_en),
    .gated_clk (request_clk)
  );

  always_ff @(posedge request_clk or negedge rst_path_n) begin
    if (!rst_path_n) begin
      held_write   <= 1'b0;
      held_bad     <= 1'b0;
      held_address <= '0;
      held_data    <= '0;
    end else begin
      held_write   <= request_write;
      held_bad     <= request_bad;
      held_address <= request_address;
      held_data    <= request_data;
    end
  end

  always_ff @(posedge spi_sclk or negedge rst_path_n) begin
    if (!rst_path_n) begin
      request_toggle <= 1'b0;
    end else if (request_load) begin
      request_toggle <= ~request_toggle;
    end
  end

  // Write refusals, reported in the next read status
  assign write_fail_set = (request & request_write & ~request_accept)
                        | (write_pending & answered & response_error);
  assign write_fail     = write_fail_flag | write_fail_set;

  always_ff @(posedge spi_sclk or negedge spi_rst_n) begin
    if (!spi_rst_n) begin
      write_pending <= 1'b0;
    end else if (request_load) begin
      write_pending <= request_write;
    end else if (answered) begin
      write_pending <= 1'b0;
    end
  end

  always_ff @(posedge spi_sclk or negedge spi_rst_n) begin
    if (!spi_rst_n) begin
      write_fail_flag <= 1'b0;
    end else if (fail_reported) begin
      write_fail_flag <= write_fail_set;
    end else begin
      write_fail_flag <= write_fail;
    end
  end

  // Response words stay in the core registers. The slave takes them only
  // while answered is high, so the crossing is qualified by the synchronizer.
  logic [63:0] response_word;
  logic        response_fault;

  assign response_valid = answered;
  assign response_error = response_fault;
  assign response_data  = response_word;

  // --------------------------------------------------------------------------
  // Core half
  // --------------------------------------------------------------------------

  logic request_toggle_core;
  logic request_seen;
  logic request_gated;
  logic frame_ended;
  logic frame_closed;
  logic write_release;
  logic request_new;
  logic capture_clk;
  logic captured;
  logic captured_bad;
  logic core_busy;
  logic respond;
  logic response_load;
  logic response_clk;

  sync_cell #(
    .WIDTH    (2)
  ) u_request_sync (
    .clk      (clk_core),
    .rst_n    (rst_path_n),
    .data_in  ({request_toggle, spi_cs_n}),
    .data_out ({request_toggle_core, frame_ended})
  );

  // Core domain out of reset
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      core_ready <= 1'b0;
    end else begin
      core_ready <= 1'b1;
    end
  end

  // A write below the register space is taken only once its frame has ended,
  // and only if the chip reset was not seen first. A frame that rst_n cuts
  // short therefore writes no memory, while one that has ended always does.
  always_ff @(posedge clk_core or negedge rst_path_n) begin
    if (!rst_path_n) begin
      frame_closed <= 1'b0;
    end else begin
      frame_closed <= write_release;
    end
  end

  assign write_release = frame_ended & (frame_closed | write_allowed);
  assign request_gated = held_write & ~held_address[15];
  assign request_new   = (request_toggle_core != request_seen) & ~core_busy
                       & (~request_gated | write_release);

  // Capture of the held request
  clock_gate u_capture_gate (
    .clk       (clk_core),
    .enable    (request_new),
    .scan_en   (scan_en),
    .gated_clk (capture_clk)
  );

  always_ff @(posedge capture_clk or negedge rst_path_n) begin
    if (!rst_path_n) begin
      bus_write      <= 1'b0;
      captured_bad   <= 1'b0;
      bus_address    <= '0;
      bus_write_data <= '0;
    end else begin
      bus_write      <= held_write;
      captured_bad   <= held_bad;
      bus_address    <= held_address;
      bus_write_data <= held_data;
    end
  end

  always_ff @(posedge clk_core or negedge rst_path_n) begin
    if (!rst_path_n) begin
      request_seen <= 1'b0;
      captured     <= 1'b0;
    end else begin
      request_seen <= request_seen ^ request_new;
      captured     <= request_new;
    end
  end

  // Access to the register file
  assign bus_request     = captured & ~captured_bad;
  assign bus_bad_command = captured & captured_bad;

  // A bad command is answered at once so that its sequence bit returns
  assign respond       = core_busy & (bus_done | bus_bad_command);
  assign response_load = core_busy & bus_done;

  always_ff @(posedge clk_core or negedge rst_path_n) begin
    if (!rst_path_n) begin
      core_busy <= 1'b0;
    end else if (request_new) begin
      core_busy <= 1'b1;
    end else if (respond) begin
      core_busy <= 1'b0;
    end
  end

  // Response, held until the next access
  clock_gate u_response_gate (
    .clk       (clk_core),
    .enable    (response_load),
    .scan_en   (scan_en),
    .gated_clk (response_clk)
  );

  always_ff @(posedge response_clk or negedge rst_path_n) begin
    if (!rst_path_n) begin
      response_fault <= 1'b0;
      response_word  <= '0;
    end else begin
      response_fault <= bus_error;
      response_word  <= bus_read_data;
    end
  end

  always_ff @(posedge clk_core or negedge rst_path_n) begin
    if (!rst_path_n) begin
      response_toggle <= 1'b0;
    end else if (respond) begin
      response_toggle <= request_seen;
    end
  end

endmodule
