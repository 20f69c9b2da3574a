// ============================================================================
// seq_ctrl.sv : instruction fetch, loop stack and descriptor queues
// ============================================================================

module seq_ctrl
  import seq_pkg::*;
(
  input  logic                clk_core,
  input  logic                rst_core_n,
  input  logic                rst_stream_core_n,
  input  logic                scan_en,
  input  logic [8:0]          act_start_pc,

  // SPI access from the memory port
  input  logic                access_enable,
  input  logic                spi_select,
  input  logic                spi_write,
  input  logic [8:0]          spi_index,
  input  logic [63:0]         spi_write_data,
  output logic [63:0]         read_word,

  // Descriptor stations
  output logic                desc_a_valid,
  output logic [10:0]         desc_a_start,
  output logic [LEN_BITS-1:0] desc_a_len,
  output logic                desc_a_wait,
  output logic [2:0]          desc_a_trig,
  input  logic                desc_a_taken,
  output logic                desc_b_valid,
  output logic [10:0]         desc_b_start,
  output logic [LEN_BITS-1:0] desc_b_len,
  output logic                desc_b_wait,
  output logic [2:0]          desc_b_trig,
  input  logic                desc_b_taken,
  output logic                desc_p_valid,
  output logic [9:0]          desc_p_start,
  output logic [LEN_BITS-1:0] desc_p_len,
  output logic                desc_p_wait,
  output logic [2:0]          desc_p_trig,
  input  logic                desc_p_taken,

  // Status to the register file
  output logic                seq_running,
  output logic                seq_halted,
  output logic                seq_loop_overflow_pulse,
  output logic                seq_loop_underflow_pulse,
  output logic                seq_illegal_pulse
);

  localparam int QUEUE_DEPTH = 4;
  localparam int LOOP_DEPTH  = 4;
  localparam int DAC_BITS    = 11 + LEN_BITS + 4;
  localparam int PAT_BITS    = 10 + LEN_BITS + 4;

  // Fetch
  logic                 started;
  logic                 start_seen;
  logic                 fetch_due;
  logic                 waiting;
  logic [8:0]           fetch_pc;
  logic [8:0]           exec_pc;
  logic                 due;
  logic [8:0]           due_pc;
  logic                 queue_room;
  logic                 fetch_issue;

  // Instruction SRAM
  logic [8:0]           sram_address;
  logic                 sram_write;
  logic                 sram_enable;
  logic                 access_spi;
  logic                 bank_read;
  logic                 read_spi;
  logic                 dout_loaded;
  logic                 dout_spi;
  logic                 dout_clk;
  logic [63:0]          bank_data;
  logic [63:0]          instruction;

  // Decode and execute
  logic                 execute;
  logic [3:0]           opcode;
  logic                 play_wait;
  logic [2:0]           play_trig;
  logic [LEN_BITS-1:0]  play_len;
  logic [10:0]          play_a_start;
  logic [10:0]          play_b_start;
  logic [9:0]           play_p_start;
  logic [15:0]          loop_count;
  logic [8:0]           jump_target;
  logic [8:0]           sequential_pc;
  logic [8:0]           next_pc;
  logic                 push;
  logic                 loop_push;
  logic                 loop_pop;
  logic                 loop_repeat;
  logic                 halt_op;
  logic                 illegal;
  logic                 overflow;
  logic                 underflow;
  logic                 stop;
  logic                 running;

  // Loop stack
  logic [2:0]           loop_depth;
  logic [1:0]           loop_top;
  logic [8:0]           loop_start [LOOP_DEPTH];
  logic [15:0]          loop_remaining [LOOP_DEPTH];
  logic [LOOP_DEPTH-1:0] loop_last;

  // Descriptor queues
  logic [2:0]           write_pointer;
  logic [2:0]           read_pointer [3];
  logic [2:0]           queue_used [3];
  logic [2:0]           station_pop;
  logic [2:0]           station_valid;
  logic [2:0]           station_taken;
  logic [QUEUE_DEPTH-1:0] row_clk;
  logic [DAC_BITS-1:0]  queue_a [QUEUE_DEPTH];
  logic [DAC_BITS-1:0]  queue_b [QUEUE_DEPTH];
  logic [PAT_BITS-1:0]  queue_p [QUEUE_DEPTH];
  logic [DAC_BITS-1:0]  station_a;
  logic [DAC_BITS-1:0]  station_b;
  logic [PAT_BITS-1:0]  station_p;

  // ==========================================================================
  // Fetch control
  // ==========================================================================

  // One instruction is in flight at a time. The first cycle after a start
  // takes act_start_pc, which stream_ctrl has just frozen.
  assign due         = fetch_due | (execute & ~stop);
  assign due_pc      = execute ? next_pc : fetch_pc;
  assign fetch_issue = due & queue_room & ~spi_select & access_enable;

  always_ff @(posedge clk_core or negedge rst_stream_core_n) begin
    if (!rst_stream_core_n) begin
      started   <= 1'b0;
      fetch_due <= 1'b0;
      waiting   <= 1'b0;
      fetch_pc  <= '0;
      exec_pc   <= '0;
    end else begin
      started   <= 1'b1;
      fetch_due <= ~started | (due & ~fetch_issue);
      waiting   <= fetch_issue | (waiting & ~execute);
      if (!started) begin
        fetch_pc <= act_start_pc;
      end else if (due) begin
        fetch_pc <= due_pc;
      end
      if (fetch_issue) begin
        exec_pc <= due_pc;
      end
    end
  end

  // ==========================================================================
  // Instruction SRAM
  // ==========================================================================

  // No reset on these flops, so a reset edge cannot disturb an SRAM cycle
  always_ff @(posedge clk_core) begin
    if (spi_select | fetch_issue) begin
      sram_address <= spi_select ? spi_index : due_pc;
      sram_write   <= spi_select & spi_write;
    end
    sram_enable <= spi_select ? access_enable : fetch_issue;
  end

  sram_512x64 u_imem (
    .clk        (clk_core),
    .enable     (sram_enable),
    .write      (sram_write),
    .address    (sram_address),
    .write_data (spi_write_data),
    .read_data  (bank_data)
  );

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
      instruction <= '0;
    end else begin
      instruction <= bank_data;
    end
  end

  assign read_word = instruction;

  // ==========================================================================
  // Decode
  // ==========================================================================

  assign execute       = waiting & dout_loaded & ~dout_spi;
  assign opcode        = instruction[63:60];
  assign play_wait     = instruction[59];
  assign play_trig     = instruction[58:56];
  assign play_len      = instruction[55:42];
  assign play_a_start  = instruction[41:31];
  assign play_b_start  = instruction[30:20];
  assign play_p_start  = instruction[19:10];
  assign loop_count    = instruction[15:0];
  assign jump_target   = instruction[8:0];
  assign sequential_pc = exec_pc + 9'd1;
  assign loop_top      = 2'(loop_depth - 3'd1);

  always_comb begin
    next_pc     = sequential_pc;
    push        = 1'b0;
    loop_push   = 1'b0;
    loop_pop    = 1'b0;
    loop_repeat = 1'b0;
    halt_op     = 1'b0;
    illegal     = 1'b0;
    overflow    = 1'b0;
    underflow   = 1'b0;
    case (opcode)
      OP_HALT: begin
        halt_op = 1'b1;
      end
      OP_PLAY: begin
        if (play_len == '0 || (play_wait && play_trig > TRIG_SOFTWARE)) begin
          illegal = 1'b1;
        end else begin
          push = 1'b1;
        end
      end
      OP_LOOP: begin
        if (loop_depth == 3'(LOOP_DEPTH)) begin
          overflow = 1'b1;
        end else begin
          loop_push = 1'b1;
        end
      end
      OP_ENDLOOP: begin
        if (loop_depth == '0) begin
          underflow = 1'b1;
        end else if (loop_last[loop_top]) begin
          loop_pop = 1'b1;
        end else begin
          loop_repeat = 1'b1;
          next_pc     = loop_start[loop_top];
        end
      end
      OP_JUMP: begin
        next_pc = jump_target;
      end
      default: begin
        illegal = 1'b1;
      end
    endcase
  end

  assign stop = execute & (halt_op | illegal | overflow | underflow);

  // ==========================================================================
  // Loop stack
  // ==========================================================================

  // A count of 0 runs the body once, like a count of 1. Each level keeps a
  // flag for its last pass, so ENDLOOP decides without comparing a count.
  always_ff @(posedge clk_core or negedge rst_stream_core_n) begin
    if (!rst_stream_core_n) begin
      loop_depth <= '0;
      loop_last  <= '0;
      for (int level = 0; level < LOOP_DEPTH; level++) begin
        loop_start[level]     <= '0;
        loop_remaining[level] <= '0;
      end
    end else if (execute) begin
      if (loop_push) begin
        loop_depth <= loop_depth + 3'd1;
      end
      if (loop_pop) begin
        loop_depth <= loop_depth - 3'd1;
      end
      for (int level = 0; level < LOOP_DEPTH; level++) begin
        if (loop_push && loop_depth[1:0] == 2'(level)) begin
          loop_start[level]     <= sequential_pc;
          loop_remaining[level] <= (loop_count == '0) ? '0 : loop_count - 16'd1;
          loop_last[level]      <= loop_count <= 16'd1;
        end
        if (loop_repeat && loop_top == 2'(level)) begin
          loop_remaining[level] <= loop_remaining[level] - 16'd1;
          loop_last[level]      <= loop_remaining[level] == 16'd1;
        end
      end
    end
  end

  // ==========================================================================
  // Status
  // ==========================================================================

  always_ff @(posedge clk_core or negedge rst_stream_core_n) begin
    if (!rst_stream_core_n) begin
      running                  <= 1'b0;
      seq_loop_overflow_pulse  <= 1'b0;
      seq_loop_underflow_pulse <= 1'b0;
      seq_illegal_pulse        <= 1'b0;
    end else begin
      if (!started) begin
        running <= 1'b1;
      end else if (stop) begin
        running <= 1'b0;
      end
      seq_loop_overflow_pulse  <= execute & overflow;
      seq_loop_underflow_pulse <= execute & underflow;
      seq_illegal_pulse        <= execute & illegal;
    end
  end

  // HALTED holds through a stream reset and clears at the next start, so it
  // sits on the chip reset
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      start_seen <= 1'b0;
      seq_halted <= 1'b0;
    end else begin
      start_seen <= started;
      if (started && !start_seen) begin
        seq_halted <= 1'b0;
      end else if (stop) begin
        seq_halted <= 1'b1;
      end
    end
  end

  assign seq_running = running;

  // ==========================================================================
  // Descriptor queues
  // ==========================================================================

  // The three queues take every PLAY together, so they share the write
  // pointer and the row clock gates. A fetch waits until every queue can
  // take one more entry, which lets the PLAY it brings push without a stall.
  always_comb begin
    queue_room = 1'b1;
    for (int queue = 0; queue < 3; queue++) begin
      queue_used[queue] = write_pointer - read_pointer[queue];
      if (queue_used[queue] + 3'(execute & push) >= 3'(QUEUE_DEPTH)) begin
        queue_room = 1'b0;
      end
    end
  end

  assign station_taken = {desc_p_taken, desc_b_taken, desc_a_taken};

  always_comb begin
    for (int queue = 0; queue < 3; queue++) begin
      station_pop[queue] = (queue_used[queue] != '0) & (~station_valid[queue] | station_taken[queue]);
    end
  end

  for (genvar row = 0; row < QUEUE_DEPTH; row++) begin : gen_row

    logic [DAC_BITS-1:0] row_a;
    logic [DAC_BITS-1:0] row_b;
    logic [PAT_BITS-1:0] row_p;

    clock_gate u_gate_row (
      .clk       (clk_core),
      .enable    (execute & push & (write_pointer[1:0] == 2'(row))),
      .scan_en   (scan_en),
      .gated_clk (row_clk[row])
    );

    always_ff @(posedge row_clk[row] or negedge rst_stream_core_n) begin
      if (!rst_stream_core_n) begin
        row_a <= '0;
        row_b <= '0;
        row_p <= '0;
      end else begin
        row_a <= {play_a_start, play_len, play_wait, play_trig};
        row_b <= {play_b_start, play_len, play_wait, play_trig};
        row_p <= {play_p_start, play_len, play_wait, play_trig};
      end
    end

    assign queue_a[row] = row_a;
    assign queue_b[row] = row_b;
    assign queue_p[row] = row_p;

  end

  always_ff @(posedge clk_core or negedge rst_stream_core_n) begin
    if (!rst_stream_core_n) begin
      write_pointer <= '0;
      for (int queue = 0; queue < 3; queue++) begin
        read_pointer[queue] <= '0;
      end
      station_valid <= '0;
      station_a     <= '0;
      station_b     <= '0;
      station_p     <= '0;
    end else begin
      if (execute & push) begin
        write_pointer <= write_pointer + 3'd1;
      end
      for (int queue = 0; queue < 3; queue++) begin
        if (station_pop[queue]) begin
          read_pointer[queue] <= read_pointer[queue] + 3'd1;
          station_valid[queue] <= 1'b1;
        end else if (station_taken[queue]) begin
          station_valid[queue] <= 1'b0;
        end
      end
      if (station_pop[0]) begin
        station_a <= queue_a[read_pointer[0][1:0]];
      end
      if (station_pop[1]) begin
        station_b <= queue_b[read_pointer[1][1:0]];
      end
      if (station_pop[2]) begin
        station_p <= queue_p[read_pointer[2][1:0]];
      end
    end
  end

  assign desc_a_valid = station_valid[0];
  assign desc_b_valid = station_valid[1];
  assign desc_p_valid = station_valid[2];
  assign {desc_a_start, desc_a_len, desc_a_wait, desc_a_trig} = station_a;
  assign {desc_b_start, desc_b_len, desc_b_wait, desc_b_trig} = station_b;
  assign {desc_p_start, desc_p_len, desc_p_wait, desc_p_trig} = station_p;

endmodule
