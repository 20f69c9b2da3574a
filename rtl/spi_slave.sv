// ============================================================================
// spi_slave.sv : SPI frame shift, command decode and MISO
// ============================================================================

module spi_slave (
  input  logic        spi_sclk,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso,
  input  logic        rst_n,
  input  logic        test_mode,

  // Request to the bridge
  output logic        request,
  output logic        request_write,
  output logic        request_bad,
  output logic [15:0] request_address,
  output logic [63:0] request_data,
  input  logic        request_accept,

  // Response from the bridge
  output logic        fail_reported,
  input  logic        response_valid,
  input  logic        response_error,
  input  logic [63:0] response_data,
  input  logic        write_fail
);

  // --------------------------------------------------------------------------
  // Frame positions and commands
  // --------------------------------------------------------------------------

  localparam logic [7:0] COMMAND_WRITE   = 8'h02;
  localparam logic [7:0] COMMAND_READ    = 8'h03;

  localparam logic [6:0] BIT_COMMAND     = 7'd7;
  localparam logic [6:0] BIT_ADDRESS     = 7'd23;
  localparam logic [6:0] BIT_STATUS      = 7'd31;
  localparam logic [6:0] BIT_FAIL        = 7'd34;
  localparam logic [6:0] BIT_WRITE_DATA  = 7'd87;
  localparam logic [6:0] BIT_COUNT_LAST  = 7'd127;

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------

  logic frame_rst_n;
  logic select_rst_n;
  logic frame_active;

  // Frame reset, chip reset from the pin
  assign frame_rst_n  = rst_n & (test_mode | ~spi_cs_n);
  assign frame_active = ~spi_cs_n;

  reset_mux u_select_reset (
    .test_mode        (test_mode),
    .test_rst_n       (rst_n),
    .functional_rst_n (frame_active),
    .rst_out_n        (select_rst_n)
  );

  // --------------------------------------------------------------------------
  // Bit counter
  // --------------------------------------------------------------------------

  logic [6:0] bit_count;
  logic       at_start;
  logic       at_command;
  logic       at_address;
  logic       at_status;
  logic       at_write_data;

  always_ff @(posedge spi_sclk or negedge frame_rst_n) begin
    if (!frame_rst_n) begin
      bit_count <= '0;
    end else if (bit_count != BIT_COUNT_LAST) begin
      bit_count <= bit_count + 7'd1;
    end
  end

  assign at_start      = (bit_count == 7'd0);
  assign at_command    = (bit_count == BIT_COMMAND);
  assign at_address    = (bit_count == BIT_ADDRESS);
  assign at_status     = (bit_count == BIT_STATUS);
  assign at_write_data = (bit_count == BIT_WRITE_DATA);

  // --------------------------------------------------------------------------
  // Chip reset inside a frame
  // --------------------------------------------------------------------------

  // The kit has no set-and-clear flip-flop that synthesis may use, so the
  // flag is taken at the first edge after the reset. These two flops see only
  // spi_cs_n, and a bit counter back at 0 inside a started frame means that
  // rst_n was low. A chip reset before the first edge of a frame leaves no
  // trace, so such a frame is decoded from its first bit.
  logic frame_started;
  logic frame_blocked;

  always_ff @(posedge spi_sclk or negedge select_rst_n) begin
    if (!select_rst_n) begin
      frame_started <= 1'b0;
      frame_blocked <= 1'b0;
    end else begin
      frame_started <= 1'b1;
      frame_blocked <= frame_blocked | (frame_started & at_start);
    end
  end

  // --------------------------------------------------------------------------
  // Shift register
  // --------------------------------------------------------------------------

  // MOSI shifts in at bit 0. At bit 87 of a write the address sits in
  // [78:63] and the data in [62:0] plus the bit on the pin. In a read frame
  // the same register takes the status and data word at bit 31 and shifts it
  // out of [70], filling with 0.
  logic [78:0] shift;
  logic        status_load;
  logic        shift_in;
  logic        transmit;
  logic [7:0]  command;
  logic [7:0]  status;
  logic [63:0] transmit_data;

  assign command  = {shift[6:0], spi_mosi};
  assign shift_in = transmit ? 1'b0 : spi_mosi;

  always_ff @(posedge spi_sclk or negedge frame_rst_n) begin
    if (!frame_rst_n) begin
      shift <= '0;
    end else if (status_load) begin
      shift <= {8'h00, status[6:0], transmit_data};
    end else begin
      shift <= {shift[77:0], shift_in};
    end
  end

  // --------------------------------------------------------------------------
  // Command decode
  // --------------------------------------------------------------------------

  logic frame_write;
  logic frame_read;
  logic command_bad;
  logic read_accepted;
  logic read_refused;

  assign command_bad = (command != COMMAND_WRITE) & (command != COMMAND_READ);

  always_ff @(posedge spi_sclk or negedge frame_rst_n) begin
    if (!frame_rst_n) begin
      frame_write <= 1'b0;
      frame_read  <= 1'b0;
    end else if (at_command & ~frame_blocked) begin
      frame_write <= (command == COMMAND_WRITE);
      frame_read  <= (command == COMMAND_READ);
    end
  end

  // --------------------------------------------------------------------------
  // Requests
  // --------------------------------------------------------------------------

  logic issue_bad;
  logic issue_read;
  logic issue_write;

  assign issue_bad   = at_command & command_bad & ~frame_blocked;
  assign issue_read  = at_address & frame_read;
  assign issue_write = at_write_data & frame_write;

  assign request         = issue_bad | issue_read | issue_write;
  assign request_write   = frame_write;
  assign request_bad     = at_command;
  assign request_address = frame_write ? shift[78:63] : {shift[14:0], spi_mosi};
  assign request_data    = {shift[62:0], spi_mosi};

  always_ff @(posedge spi_sclk or negedge frame_rst_n) begin
    if (!frame_rst_n) begin
      read_accepted <= 1'b0;
      read_refused  <= 1'b0;
    end else if (issue_read) begin
      read_accepted <= request_accept;
      read_refused  <= ~request_accept;
    end
  end

  // --------------------------------------------------------------------------
  // Status and MISO
  // --------------------------------------------------------------------------

  logic status_valid;
  logic status_error;

  // The response is taken only for the read that this frame issued
  assign status_load   = at_status & frame_read;
  assign status_valid  = read_accepted & response_valid;
  assign status_error  = read_refused | (status_valid & response_error);
  assign status        = {status_valid, status_error, write_fail, 5'b00000};
  assign transmit_data = status_valid ? response_data : 64'd0;

  always_ff @(posedge spi_sclk or negedge frame_rst_n) begin
    if (!frame_rst_n) begin
      transmit <= 1'b0;
    end else if (status_load) begin
      transmit <= 1'b1;
    end
  end

  // The master samples WR_FAIL on the edge of bit 34, and only a flag that it
  // has seen there may be cleared
  assign fail_reported = (bit_count == BIT_FAIL) & frame_read & spi_miso;

  // Each bit leaves on the edge that samples the previous one
  always_ff @(posedge spi_sclk or negedge frame_rst_n) begin
    if (!frame_rst_n) begin
      spi_miso <= 1'b0;
    end else if (status_load) begin
      spi_miso <= status[7];
    end else if (transmit) begin
      spi_miso <= shift[70];
    end else begin
      spi_miso <= 1'b0;
    end
  end

endmodule
