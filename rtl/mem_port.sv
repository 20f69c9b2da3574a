// ============================================================================
// mem_port.sv : SPI access path to the eleven SRAMs
// ============================================================================

module mem_port (
  input  logic        clk_core,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        scan_en,

  // Register file side
  input  logic        mem_request,
  input  logic        mem_write,
  input  logic [1:0]  mem_region,
  input  logic [10:0] mem_index,
  input  logic [63:0] mem_write_data,
  output logic        mem_done,
  output logic [63:0] mem_read_data,
  output logic        write_allowed,

  // SRAM owner side
  output logic        access_enable,
  output logic [3:0]  spi_select,
  output logic        spi_write,
  output logic [10:0] spi_index,
  output logic [63:0] spi_write_data,
  input  logic [63:0] read_word_instruction,
  input  logic [63:0] read_word_a,
  input  logic [63:0] read_word_b,
  input  logic [63:0] read_word_p
);

  import seq_pkg::*;

  localparam int DRAIN_CYCLES = 12;

  logic        reset_released;
  logic [DRAIN_CYCLES-1:0] reset_history;
  logic        path_enable;
  logic        station_clk;
  logic [1:0]  station_region;
  logic        request_captured;
  logic        request_waited;
  logic [3:0]  region_select;

  logic        access_issued;
  logic        access_performed;
  logic        read_word_ready;
  logic        read_station_loaded;
  logic        read_station_clk;
  logic        read_back_clk;
  logic [63:0] read_station;
  logic [63:0] read_word;

  // ==========================================================================
  // Access enable from the synchronized reset
  // ==========================================================================

  // Both edges of this reset are synchronous, so it can stop new SRAM
  // accesses at a clock edge and never cuts an SRAM cycle in progress. It has
  // no reset of its own, because an asynchronous one would defeat that.
  sync_cell #(.WIDTH(1)) u_sync_reset (
    .clk      (clk_core),
    .rst_n    (1'b1),
    .data_in  (rst_n),
    .data_out (reset_released)
  );

  // The SPI write path (bridge, register file memory path, this port) is
  // reset only DRAIN_CYCLES cycles after the chip reset is seen, so a write
  // that the bridge has taken still reaches its SRAM. The bridge takes none
  // later than three cycles after the reset is seen, and each reaches the
  // SRAM six cycles after it is taken, which leaves four cycles of margin. The
  // history has no reset, because the chip reset must not cut the drain, and
  // the minimum reset of 200 ns fills it with the reset value.
  always_ff @(posedge clk_core) begin
    reset_history <= {reset_history[DRAIN_CYCLES-2:0], reset_released};
    path_enable   <= reset_released | (|reset_history);
  end

  // A frame that ends no later than one cycle after the reset is seen still
  // writes, since the two synchronizers can resolve the two events a cycle
  // apart.
  assign write_allowed = reset_history[1];

  // access_enable is also the asynchronous reset of the write path
  reset_mux u_access_select (
    .test_mode        (test_mode),
    .test_rst_n       (rst_n),
    .functional_rst_n (path_enable),
    .rst_out_n        (access_enable)
  );

  // ==========================================================================
  // Request station
  // ==========================================================================

  clock_gate u_gate_station (
    .clk       (clk_core),
    .enable    (mem_request),
    .scan_en   (scan_en),
    .gated_clk (station_clk)
  );

  // The station feeds SRAM inputs directly, so it has no reset
  always_ff @(posedge station_clk) begin
    spi_write      <= mem_write;
    station_region <= mem_region;
    spi_index      <= mem_index;
    spi_write_data <= mem_write_data;
  end

  always_comb begin
    region_select = '0;
    region_select[station_region] = 1'b1;
  end

  // A request is presented two cycles after the station loads
  always_ff @(posedge clk_core) begin
    if (!access_enable) begin
      request_captured <= 1'b0;
      request_waited   <= 1'b0;
      spi_select       <= '0;
    end else begin
      request_captured <= mem_request;
      request_waited   <= request_captured;
      spi_select       <= request_waited ? region_select : 4'b0000;
    end
  end

  // ==========================================================================
  // Access tracking
  // ==========================================================================

  always_ff @(posedge clk_core or negedge access_enable) begin
    if (!access_enable) begin
      access_issued       <= 1'b0;
      access_performed    <= 1'b0;
      read_word_ready     <= 1'b0;
      read_station_loaded <= 1'b0;
      mem_done            <= 1'b0;
    end else begin
      access_issued       <= |spi_select;
      access_performed    <= access_issued;
      read_word_ready     <= access_performed & ~spi_write;
      read_station_loaded <= read_word_ready;
      mem_done            <= (access_issued & spi_write) | read_station_loaded;
    end
  end

  // ==========================================================================
  // Read-back station and register
  // ==========================================================================

  always_comb begin
    case (station_region)
      REGION_INSTRUCTION: read_word = read_word_instruction;
      REGION_DAC_A:       read_word = read_word_a;
      REGION_DAC_B:       read_word = read_word_b;
      default:            read_word = read_word_p;
    endcase
  end

  clock_gate u_gate_read_station (
    .clk       (clk_core),
    .enable    (read_word_ready),
    .scan_en   (scan_en),
    .gated_clk (read_station_clk)
  );

  always_ff @(posedge read_station_clk or negedge access_enable) begin
    if (!access_enable) begin
      read_station <= '0;
    end else begin
      read_station <= read_word;
    end
  end

  clock_gate u_gate_read_back (
    .clk       (clk_core),
    .enable    (read_station_loaded),
    .scan_en   (scan_en),
    .gated_clk (read_back_clk)
  );

  always_ff @(posedge read_back_clk or negedge access_enable) begin
    if (!access_enable) begin
      mem_read_data <= '0;
    end else begin
      mem_read_data <= read_station;
    end
  end

endmodule
