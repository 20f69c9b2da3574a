// ============================================================================
// async_fifo.sv : stream FIFO from clk_core to clk_sample
// ============================================================================

module async_fifo #(
  parameter int WIDTH = 83,
  parameter int DEPTH = 8
) (
  input  logic                   wr_clk,
  input  logic                   wr_rst_n,
  input  logic                   wr_valid,
  input  logic [WIDTH-1:0]       wr_data,
  output logic [$clog2(DEPTH):0] wr_free,
  input  logic                   rd_clk,
  input  logic                   rd_rst_n,
  output logic                   rd_valid,
  output logic [WIDTH-1:0]       rd_data,
  input  logic                   rd_pop,
  input  logic                   scan_en
);

  localparam int ADDR_BITS = $clog2(DEPTH);
  localparam int PTR_BITS  = ADDR_BITS + 1;

  logic [PTR_BITS-1:0]  wr_pointer;
  logic [PTR_BITS-1:0]  wr_pointer_next;
  logic [PTR_BITS-1:0]  wr_pointer_gray;
  logic [PTR_BITS-1:0]  wr_pointer_gray_sync;
  logic [PTR_BITS-1:0]  wr_used_next;
  logic                 wr_accept;
  logic                 rd_ready;
  logic                 rd_ready_sync;
  logic [PTR_BITS-1:0]  rd_pointer;
  logic [PTR_BITS-1:0]  rd_pointer_next;
  logic [PTR_BITS-1:0]  rd_pointer_gray;
  logic [PTR_BITS-1:0]  rd_pointer_gray_sync;
  logic [PTR_BITS-1:0]  rd_pointer_seen;
  logic                 rd_take;
  logic [DEPTH-1:0]     row_enable;
  logic [DEPTH-1:0]     row_clk;
  logic [WIDTH-1:0]     storage [DEPTH];

  // ==========================================================================
  // Write side
  // ==========================================================================

  sync_cell #(.WIDTH(PTR_BITS)) u_sync_rd_pointer (
    .clk      (wr_clk),
    .rst_n    (wr_rst_n),
    .data_in  (rd_pointer_gray),
    .data_out (rd_pointer_gray_sync)
  );

  // The read side's reset reaches the writer as a level
  sync_cell #(.WIDTH(1)) u_sync_rd_ready (
    .clk      (wr_clk),
    .rst_n    (wr_rst_n),
    .data_in  (rd_ready),
    .data_out (rd_ready_sync)
  );

  always_comb begin
    rd_pointer_seen[PTR_BITS-1] = rd_pointer_gray_sync[PTR_BITS-1];
    for (int bit_index = PTR_BITS - 2; bit_index >= 0; bit_index--) begin
      rd_pointer_seen[bit_index] = rd_pointer_seen[bit_index+1] ^ rd_pointer_gray_sync[bit_index];
    end
  end

  assign wr_accept       = wr_valid & (wr_free != '0);
  assign wr_pointer_next = wr_pointer + PTR_BITS'(wr_accept);
  assign wr_used_next    = wr_pointer_next - rd_pointer_seen;

  // wr_free counts this cycle's write, so it is exact on the write side and
  // conservative by the read pointer's synchronizer delay
  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      wr_pointer      <= '0;
      wr_pointer_gray <= '0;
      wr_free         <= '0;
    end else begin
      wr_pointer      <= wr_pointer_next;
      wr_pointer_gray <= wr_pointer_next ^ (wr_pointer_next >> 1);
      if (rd_ready_sync) begin
        wr_free <= PTR_BITS'(DEPTH) - wr_used_next;
      end else begin
        wr_free <= '0;
      end
    end
  end

  // ==========================================================================
  // Storage rows
  // ==========================================================================

  for (genvar row = 0; row < DEPTH; row++) begin : gen_row

    assign row_enable[row] = wr_accept & (wr_pointer[ADDR_BITS-1:0] == ADDR_BITS'(row));

    clock_gate u_clock_gate (
      .clk       (wr_clk),
      .enable    (row_enable[row]),
      .scan_en   (scan_en),
      .gated_clk (row_clk[row])
    );

    logic [WIDTH-1:0] row_data;

    always_ff @(posedge row_clk[row] or negedge wr_rst_n) begin
      if (!wr_rst_n) begin
        row_data <= '0;
      end else begin
        row_data <= wr_data;
      end
    end

    assign storage[row] = row_data;

  end

  // ==========================================================================
  // Read side
  // ==========================================================================

  sync_cell #(.WIDTH(PTR_BITS)) u_sync_wr_pointer (
    .clk      (rd_clk),
    .rst_n    (rd_rst_n),
    .data_in  (wr_pointer_gray),
    .data_out (wr_pointer_gray_sync)
  );

  assign rd_valid        = wr_pointer_gray_sync != rd_pointer_gray;
  assign rd_data         = storage[rd_pointer[ADDR_BITS-1:0]];
  assign rd_take         = rd_pop & rd_valid;
  assign rd_pointer_next = rd_pointer + PTR_BITS'(rd_take);

  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      rd_pointer      <= '0;
      rd_pointer_gray <= '0;
      rd_ready        <= 1'b0;
    end else begin
      rd_pointer      <= rd_pointer_next;
      rd_pointer_gray <= rd_pointer_next ^ (rd_pointer_next >> 1);
      rd_ready        <= 1'b1;
    end
  end

endmodule
