// ============================================================================
// realign.sv : armed head, divider and unpack for one stream
// ============================================================================

module realign
  import seq_pkg::*;
#(
  parameter int OUT_WIDTH = 15
) (
  input  logic                  clk_sample,
  input  logic                  rst_sample_n,
  input  logic                  rst_stream_sample_n,
  input  logic [1:0]            divider,
  input  logic [OUT_WIDTH-1:0]  idle_value,
  input  logic                  settings_valid,
  input  logic                  fifo_rd_valid,
  input  logic [FIFO_WIDTH-1:0] fifo_rd_data,
  output logic                  fifo_rd_pop,
  input  logic                  start,
  input  logic                  finish,
  input  logic                  stall,
  output logic                  armed,
  output logic                  head_wait,
  output logic [2:0]            head_trig,
  output logic                  last_clock,
  output logic                  word_missing,
  output logic                  playing,
  output logic [OUT_WIDTH-1:0]  head_out
);

  localparam int WORD_BITS = 64;
  localparam int SLOT_BITS = 16;

  logic [WORD_BITS-1:0] head_word;
  logic [LEN_BITS-1:0]  head_len;
  logic [WORD_BITS-1:0] word;
  logic [4:0]           position;
  logic [4:0]           position_next;
  logic [4:0]           word_last;
  logic [1:0]           slot_next;
  logic [15:0]          remaining;
  logic                 word_end;
  logic                 need_word;
  logic                 fifo_word_ready;
  logic                 fifo_head_ready;
  logic                 advance;
  logic                 follow_head;
  logic                 follow_word;
  logic                 load_head;
  logic                 load_word;
  logic [WORD_BITS-1:0] fifo_word;
  logic [OUT_WIDTH-1:0] slot_value;

  // ==========================================================================
  // Position in the word and in the segment
  // ==========================================================================

  // A word lasts 4 x 2^divider sample clocks
  always_comb begin
    case (divider)
      2'd0:    word_last = 5'd3;
      2'd1:    word_last = 5'd7;
      2'd2:    word_last = 5'd15;
      default: word_last = 5'd31;
    endcase
  end

  assign position_next = position + 5'd1;

  always_comb begin
    case (divider)
      2'd0:    slot_next = position_next[1:0];
      2'd1:    slot_next = position_next[2:1];
      2'd2:    slot_next = position_next[3:2];
      default: slot_next = position_next[4:3];
    endcase
  end

  assign word_end   = position == word_last;
  assign last_clock = playing && (remaining == 16'd1);
  assign need_word  = playing && word_end && !last_clock;

  // ==========================================================================
  // FIFO pops
  // ==========================================================================

  // The head and word registers follow the FIFO front while they wait for
  // it, so their enables do not depend on the FIFO read mux. Only the pops,
  // the armed flag and the hold of the counters and head-out do.
  assign fifo_word       = fifo_rd_data[WORD_BITS-1:0];
  assign fifo_word_ready = fifo_rd_valid && !fifo_rd_data[ENTRY_START];
  assign fifo_head_ready = fifo_rd_valid && fifo_rd_data[ENTRY_START];

  assign word_missing = need_word && !fifo_word_ready;
  assign advance      = !stall;
  assign follow_head  = !armed || start;
  assign follow_word  = playing && word_end && !finish;
  assign load_head    = follow_head && fifo_head_ready && settings_valid;
  assign load_word    = follow_word && advance;
  assign fifo_rd_pop  = load_word || load_head;

  // ==========================================================================
  // Armed head
  // ==========================================================================

  always_ff @(posedge clk_sample or negedge rst_stream_sample_n) begin
    if (!rst_stream_sample_n) begin
      armed <= 1'b0;
    end else if (load_head) begin
      armed <= 1'b1;
    end else if (start) begin
      armed <= 1'b0;
    end
  end

  always_ff @(posedge clk_sample or negedge rst_stream_sample_n) begin
    if (!rst_stream_sample_n) begin
      head_word <= '0;
      head_wait <= 1'b0;
      head_trig <= '0;
      head_len  <= '0;
    end else if (follow_head) begin
      head_word <= fifo_word;
      head_wait <= fifo_rd_data[ENTRY_WAIT];
      head_trig <= fifo_rd_data[ENTRY_TRIG+:3];
      head_len  <= fifo_rd_data[ENTRY_LEN+:LEN_BITS];
    end
  end

  // ==========================================================================
  // Segment state
  // ==========================================================================

  // A start or the end of the segment is never held by a stall, which only
  // falls inside a segment while the three streams agree on its length
  always_ff @(posedge clk_sample or negedge rst_stream_sample_n) begin
    if (!rst_stream_sample_n) begin
      playing   <= 1'b0;
      position  <= '0;
      remaining <= '0;
    end else if (start) begin
      playing   <= 1'b1;
      position  <= '0;
      remaining <= {head_len, 2'b00};
    end else if (finish) begin
      playing   <= 1'b0;
    end else if (playing && advance) begin
      remaining <= remaining - 16'd1;
      if (word_end) begin
        position <= '0;
      end else begin
        position <= position_next;
      end
    end
  end

  always_ff @(posedge clk_sample or negedge rst_stream_sample_n) begin
    if (!rst_stream_sample_n) begin
      word <= '0;
    end else if (start) begin
      word <= head_word;
    end else if (follow_word) begin
      word <= fifo_word;
    end
  end

  // ==========================================================================
  // Head-out register
  // ==========================================================================

  assign slot_value = word[slot_next*SLOT_BITS+:OUT_WIDTH];

  // Reset by the chip reset only, so that it shows the idle value during the
  // stream reset
  always_ff @(posedge clk_sample or negedge rst_sample_n) begin
    if (!rst_sample_n) begin
      head_out <= '0;
    end else if (start) begin
      head_out <= head_word[OUT_WIDTH-1:0];
    end else if (finish || !playing) begin
      head_out <= idle_value;
    end else if (advance) begin
      if (word_end) begin
        head_out <= fifo_word[OUT_WIDTH-1:0];
      end else begin
        head_out <= slot_value;
      end
    end
  end

endmodule
