// ============================================================================
// reg_file.sv : configuration, status and error registers
// ============================================================================

module reg_file
  import seq_pkg::*;
(
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        rst_path_n,

  // Bus from the SPI bridge
  input  logic        bus_request,
  input  logic        bus_write,
  input  logic [15:0] bus_address,
  input  logic [63:0] bus_write_data,
  input  logic        bus_bad_command,
  output logic        bus_done,
  output logic [63:0] bus_read_data,
  output logic        bus_error,

  // Memory path
  output logic        mem_request,
  output logic        mem_write,
  output logic [1:0]  mem_region,
  output logic [10:0] mem_index,
  output logic [63:0] mem_write_data,
  input  logic        mem_done,
  input  logic [63:0] mem_read_data,

  // Configuration
  output logic [8:0]  cfg_start_pc,
  output logic [5:0]  cfg_divider,
  output logic [15:0] cfg_idle_a,
  output logic [15:0] cfg_idle_b,
  output logic [15:0] cfg_idle_p,
  output logic [3:0]  cfg_trigger_pol,
  output logic [15:0] cfg_gain_a,
  output logic [15:0] cfg_offset_a,
  output logic [15:0] cfg_gain_b,
  output logic [15:0] cfg_offset_b,

  // Control pulses and error pin
  output logic        stream_reset_pulse,
  output logic        soft_trigger_pulse,
  output logic        error_flag,

  // Status and error events
  input  logic        seq_running,
  input  logic        seq_halted,
  input  logic        seq_loop_overflow_pulse,
  input  logic        seq_loop_underflow_pulse,
  input  logic        seq_illegal_pulse,
  input  logic        status_waiting,
  input  logic        status_playing,
  input  logic        status_underrun_pulse,
  input  logic [15:0] status_missed_count
);

  // --------------------------------------------------------------------------
  // Register offsets and reset values
  // --------------------------------------------------------------------------

  localparam logic [3:0]  OFFSET_ID          = 4'h0;
  localparam logic [3:0]  OFFSET_CONTROL     = 4'h1;
  localparam logic [3:0]  OFFSET_START_PC    = 4'h2;
  localparam logic [3:0]  OFFSET_DIVIDER     = 4'h3;
  localparam logic [3:0]  OFFSET_IDLE_A      = 4'h4;
  localparam logic [3:0]  OFFSET_IDLE_B      = 4'h5;
  localparam logic [3:0]  OFFSET_IDLE_P      = 4'h6;
  localparam logic [3:0]  OFFSET_TRIGGER_POL = 4'h7;
  localparam logic [3:0]  OFFSET_GAIN_A      = 4'h8;
  localparam logic [3:0]  OFFSET_OFFSET_A    = 4'h9;
  localparam logic [3:0]  OFFSET_GAIN_B      = 4'hA;
  localparam logic [3:0]  OFFSET_OFFSET_B    = 4'hB;
  localparam logic [3:0]  OFFSET_STATUS      = 4'hC;
  localparam logic [3:0]  OFFSET_ERRORS      = 4'hD;
  localparam logic [3:0]  OFFSET_MISSED      = 4'hE;

  localparam logic [31:0] CHIP_ID            = 32'h4153_5131;
  localparam logic [15:0] GAIN_UNITY         = 16'h4000;

  // --------------------------------------------------------------------------
  // Address decode
  // --------------------------------------------------------------------------

  logic        hit_instruction;
  logic        hit_dac_a;
  logic        hit_dac_b;
  logic        hit_pattern;
  logic        hit_memory;
  logic        hit_register;
  logic        unmapped;
  logic [1:0]  region;
  logic [10:0] index;
  logic [3:0]  offset;

  assign hit_instruction = (bus_address[15:9] == 7'h00);
  assign hit_dac_a       = (bus_address[15:11] == 5'b00010);
  assign hit_dac_b       = (bus_address[15:11] == 5'b00100);
  assign hit_pattern     = (bus_address[15:10] == 6'b001100);
  assign hit_register    = (bus_address[15:4] == 12'h800);
  assign hit_memory      = hit_instruction | hit_dac_a | hit_dac_b | hit_pattern;
  assign unmapped        = ~hit_memory & ~hit_register;
  assign offset          = bus_address[3:0];

  always_comb begin
    region = REGION_INSTRUCTION;
    index  = {2'b00, bus_address[8:0]};
    if (hit_dac_a) begin
      region = REGION_DAC_A;
      index  = bus_address[10:0];
    end else if (hit_dac_b) begin
      region = REGION_DAC_B;
      index  = bus_address[10:0];
    end else if (hit_pattern) begin
      region = REGION_PATTERN;
      index  = {1'b0, bus_address[9:0]};
    end
  end

  // --------------------------------------------------------------------------
  // Memory path
  // --------------------------------------------------------------------------

  logic memory_busy;

  // The memory path and the bus response belong to the SPI write path, whose
  // reset waits until a write taken before the chip reset has drained.

  // Write data comes from the bridge registers, which hold it for the access
  assign mem_write_data = bus_write_data;

  always_ff @(posedge clk_core or negedge rst_path_n) begin
    if (!rst_path_n) begin
      mem_request <= 1'b0;
    end else begin
      mem_request <= bus_request & hit_memory;
    end
  end

  always_ff @(posedge clk_core or negedge rst_path_n) begin
    if (!rst_path_n) begin
      mem_write  <= 1'b0;
      mem_region <= REGION_INSTRUCTION;
      mem_index  <= '0;
    end else if (bus_request & hit_memory) begin
      mem_write  <= bus_write;
      mem_region <= region;
      mem_index  <= index;
    end
  end

  always_ff @(posedge clk_core or negedge rst_path_n) begin
    if (!rst_path_n) begin
      memory_busy <= 1'b0;
    end else if (bus_request & hit_memory) begin
      memory_busy <= 1'b1;
    end else if (mem_done) begin
      memory_busy <= 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Register writes
  // --------------------------------------------------------------------------

  logic        register_write;
  logic [15:0] write_select;
  logic [14:0] idle_a;
  logic [14:0] idle_b;

  assign register_write = bus_request & bus_write & hit_register;

  always_comb begin
    write_select = '0;
    if (register_write) begin
      write_select[offset] = 1'b1;
    end
  end

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      cfg_start_pc <= '0;
    end else if (write_select[OFFSET_START_PC]) begin
      cfg_start_pc <= bus_write_data[8:0];
    end
  end

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      cfg_divider <= '0;
    end else if (write_select[OFFSET_DIVIDER]) begin
      cfg_divider <= bus_write_data[5:0];
    end
  end

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      idle_a <= '0;
    end else if (write_select[OFFSET_IDLE_A]) begin
      idle_a <= bus_write_data[14:0];
    end
  end

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      idle_b <= '0;
    end else if (write_select[OFFSET_IDLE_B]) begin
      idle_b <= bus_write_data[14:0];
    end
  end

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      cfg_idle_p <= '0;
    end else if (write_select[OFFSET_IDLE_P]) begin
      cfg_idle_p <= bus_write_data[15:0];
    end
  end

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      cfg_trigger_pol <= '0;
    end else if (write_select[OFFSET_TRIGGER_POL]) begin
      cfg_trigger_pol <= bus_write_data[3:0];
    end
  end

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      cfg_gain_a <= GAIN_UNITY;
    end else if (write_select[OFFSET_GAIN_A]) begin
      cfg_gain_a <= bus_write_data[15:0];
    end
  end

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      cfg_offset_a <= '0;
    end else if (write_select[OFFSET_OFFSET_A]) begin
      cfg_offset_a <= bus_write_data[15:0];
    end
  end

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      cfg_gain_b <= GAIN_UNITY;
    end else if (write_select[OFFSET_GAIN_B]) begin
      cfg_gain_b <= bus_write_data[15:0];
    end
  end

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      cfg_offset_b <= '0;
    end else if (write_select[OFFSET_OFFSET_B]) begin
      cfg_offset_b <= bus_write_data[15:0];
    end
  end

  assign cfg_idle_a = {1'b0, idle_a};
  assign cfg_idle_b = {1'b0, idle_b};

  // Control pulses
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      stream_reset_pulse <= 1'b0;
      soft_trigger_pulse <= 1'b0;
    end else begin
      stream_reset_pulse <= write_select[OFFSET_CONTROL] & bus_write_data[0];
      soft_trigger_pulse <= write_select[OFFSET_CONTROL] & bus_write_data[1];
    end
  end

  // --------------------------------------------------------------------------
  // Errors
  // --------------------------------------------------------------------------

  logic [5:0] errors;
  logic [5:0] error_events;
  logic [5:0] error_clear;
  logic [5:0] errors_next;

  assign error_events = {bus_bad_command,
                         bus_request & unmapped,
                         seq_illegal_pulse,
                         seq_loop_underflow_pulse,
                         seq_loop_overflow_pulse,
                         status_underrun_pulse};

  // An event in the cycle of a clearing write keeps its bit set
  assign error_clear = write_select[OFFSET_ERRORS] ? bus_write_data[5:0] : 6'd0;
  assign errors_next = (errors & ~error_clear) | error_events;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      errors     <= '0;
      error_flag <= 1'b0;
    end else begin
      errors     <= errors_next;
      error_flag <= |errors_next;
    end
  end

  // --------------------------------------------------------------------------
  // Register reads
  // --------------------------------------------------------------------------

  logic [31:0] read_value;
  logic [31:0] read_word;
  logic        register_done;

  always_comb begin
    read_value = '0;
    case (offset)
      OFFSET_ID:          read_value = CHIP_ID;
      OFFSET_START_PC:    read_value[8:0]  = cfg_start_pc;
      OFFSET_DIVIDER:     read_value[5:0]  = cfg_divider;
      OFFSET_IDLE_A:      read_value[14:0] = idle_a;
      OFFSET_IDLE_B:      read_value[14:0] = idle_b;
      OFFSET_IDLE_P:      read_value[15:0] = cfg_idle_p;
      OFFSET_TRIGGER_POL: read_value[3:0]  = cfg_trigger_pol;
      OFFSET_GAIN_A:      read_value[15:0] = cfg_gain_a;
      OFFSET_OFFSET_A:    read_value[15:0] = cfg_offset_a;
      OFFSET_GAIN_B:      read_value[15:0] = cfg_gain_b;
      OFFSET_OFFSET_B:    read_value[15:0] = cfg_offset_b;
      OFFSET_STATUS:      read_value[3:0]  = {status_playing, status_waiting, seq_halted, seq_running};
      OFFSET_ERRORS:      read_value[5:0]  = errors;
      OFFSET_MISSED:      read_value[15:0] = status_missed_count;
      default:            read_value = '0;
    endcase
  end

  // Register and unmapped accesses finish one cycle after the request
  always_ff @(posedge clk_core or negedge rst_path_n) begin
    if (!rst_path_n) begin
      register_done <= 1'b0;
      bus_error     <= 1'b0;
    end else begin
      register_done <= bus_request & ~hit_memory;
      bus_error     <= bus_request & unmapped;
    end
  end

  always_ff @(posedge clk_core or negedge rst_path_n) begin
    if (!rst_path_n) begin
      read_word <= '0;
    end else if (bus_request) begin
      read_word <= (hit_register & ~bus_write) ? read_value : 32'd0;
    end
  end

  // --------------------------------------------------------------------------
  // Bus response
  // --------------------------------------------------------------------------

  assign bus_done      = register_done | (memory_busy & mem_done);
  assign bus_read_data = memory_busy ? mem_read_data : {32'd0, read_word};

endmodule
