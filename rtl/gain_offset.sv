// ============================================================================
// gain_offset.sv : gain, offset and saturation of one sample slot
// ============================================================================

module gain_offset (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [2:0]  stage_enable,
  input  logic [15:0] slot_in,
  input  logic [23:0] gain_digits_in,
  input  logic [15:0] offset,
  output logic [15:0] slot_out
);

  logic               multiply_clk;
  logic               sum_clk;
  logic               output_clk;

  logic [23:0]        gain_digits;
  logic signed [13:0] sample;
  logic [15:0]        row_magnitude [8];
  logic [15:0]        row_value [8];
  logic [7:0]         row_negative;
  logic [6:0]         low_correction;
  logic [6:0]         high_correction;
  logic signed [21:0] partial_low_next;
  logic signed [21:0] partial_high_next;
  logic signed [15:0] scaled_next;
  logic signed [16:0] sum_next;
  logic signed [13:0] saturated_next;

  logic signed [21:0] partial_low;
  logic signed [21:0] partial_high;
  logic [1:0]         flags_multiply;
  logic signed [15:0] scaled;
  logic [1:0]         flags_sum;

  // --------------------------------------------------------------------------
  // Stage 1: radix-4 rows, summed for each half of the gain
  // --------------------------------------------------------------------------

  clock_gate u_gate_multiply (
    .clk       (clk),
    .enable    (stage_enable[0]),
    .scan_en   (scan_en),
    .gated_clk (multiply_clk)
  );

  // Each lane keeps its own copy of the static gain digits, so that the
  // digit nets fan out inside one lane and not across four.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gain_digits <= '0;
    end else begin
      gain_digits <= gain_digits_in;
    end
  end

  assign sample = slot_in[13:0];

  // Each radix-4 digit of the gain comes in as negate, times one, times two
  always_comb begin
    for (int digit = 0; digit < 8; digit++) begin
      row_negative[digit] = gain_digits[3*digit+2];
      if (gain_digits[3*digit]) begin
        row_magnitude[digit] = 16'(sample);
      end else if (gain_digits[3*digit+1]) begin
        row_magnitude[digit] = 16'(sample) <<< 1;
      end else begin
        row_magnitude[digit] = '0;
      end
      row_value[digit] = row_magnitude[digit] ^ {16{row_negative[digit]}};
    end
  end

  // A negated row is inverted here and completed by its +1 in the sum
  assign low_correction  = {row_negative[3], 1'b0, row_negative[2], 1'b0, row_negative[1], 1'b0, row_negative[0]};
  assign high_correction = {row_negative[7], 1'b0, row_negative[6], 1'b0, row_negative[5], 1'b0, row_negative[4]};

  assign partial_low_next = 22'($signed(row_value[0]))
                          + (22'($signed(row_value[1])) <<< 2)
                          + (22'($signed(row_value[2])) <<< 4)
                          + (22'($signed(row_value[3])) <<< 6)
                          + 22'(low_correction);

  assign partial_high_next = 22'($signed(row_value[4]))
                           + (22'($signed(row_value[5])) <<< 2)
                           + (22'($signed(row_value[6])) <<< 4)
                           + (22'($signed(row_value[7])) <<< 6)
                           + 22'(high_correction);

  always_ff @(posedge multiply_clk or negedge rst_n) begin
    if (!rst_n) begin
      partial_low    <= '0;
      partial_high   <= '0;
      flags_multiply <= '0;
    end else begin
      partial_low    <= partial_low_next;
      partial_high   <= partial_high_next;
      flags_multiply <= slot_in[15:14];
    end
  end

  // --------------------------------------------------------------------------
  // Stage 2: product sum, scaled by 1/16384
  // --------------------------------------------------------------------------

  clock_gate u_gate_sum (
    .clk       (clk),
    .enable    (stage_enable[1]),
    .scan_en   (scan_en),
    .gated_clk (sum_clk)
  );

  // Arithmetic shifts round toward minus infinity, so the two nested floors
  // give floor(s * g / 16384) exactly
  assign scaled_next = 16'((partial_high + (partial_low >>> 8)) >>> 6);

  always_ff @(posedge sum_clk or negedge rst_n) begin
    if (!rst_n) begin
      scaled    <= '0;
      flags_sum <= '0;
    end else begin
      scaled    <= scaled_next;
      flags_sum <= flags_multiply;
    end
  end

  // --------------------------------------------------------------------------
  // Stage 3: offset and saturation
  // --------------------------------------------------------------------------

  clock_gate u_gate_output (
    .clk       (clk),
    .enable    (stage_enable[2]),
    .scan_en   (scan_en),
    .gated_clk (output_clk)
  );

  assign sum_next = 17'(scaled) + 17'($signed(offset));

  always_comb begin
    if (sum_next > 17'sd8191) begin
      saturated_next = 14'sd8191;
    end else if (sum_next < -17'sd8192) begin
      saturated_next = -14'sd8192;
    end else begin
      saturated_next = sum_next[13:0];
    end
  end

  always_ff @(posedge output_clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_out <= '0;
    end else begin
      slot_out <= {flags_sum, saturated_next};
    end
  end

endmodule
