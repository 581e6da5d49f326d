// ============================================================================
// normalizer.sv: weight-sum division and FP16 rounding
// ============================================================================

module normalizer #(
  parameter int NORM_CHANNELS = 4,
  parameter int FIFO_DEPTH    = 8
) (
  input  logic         clk,
  input  logic         compute_reset,
  input  logic         scan_enable,
  input  logic         entry_valid,
  output logic         entry_ready,
  input  logic [15:0]  entry_tag,
  input  logic [183:0] entry_sum,
  input  logic [13:0]  entry_weight,
  input  logic [3:0]   entry_nan,
  input  logic [3:0]   fifo_count,
  output logic         result_valid,
  output logic [15:0]  result_tag,
  output logic [63:0]  result_color
);

  // Three channels are built as two lanes
  localparam int LANES  = (NORM_CHANNELS >= 4) ? 4 : 2;
  localparam int PASSES = 4 / LANES;

  // ==========================================================================
  // Leading zeros of a 64-bit word, as a six-level tree
  // ==========================================================================

  function automatic logic [5:0] leading_zeros(logic [63:0] word);
    logic       valid [32];
    logic [5:0] count [32];

    for (int node = 0; node < 32; node++) begin
      valid[node] = word[2 * node + 1] | word[2 * node];
      count[node] = {5'd0, ~word[2 * node + 1]};
    end
    for (int level = 1; level < 6; level++) begin
      for (int node = 0; node < (32 >> level); node++) begin
        count[node] = valid[2 * node + 1] ? count[2 * node + 1] : (count[2 * node] | (6'd1 << level));
        valid[node] = valid[2 * node + 1] | valid[2 * node];
      end
    end
    return count[0];
  endfunction

  // ==========================================================================
  // Entry handshake and pipeline control
  // ==========================================================================

  logic       take;
  logic       room;
  logic       entry_valid_q;
  logic       second_pass_q;
  logic       lane_valid;
  logic       lane_pass;
  logic       normalize_valid_q;
  logic       normalize_pass_q;
  logic       estimate_valid_q;
  logic       estimate_pass_q;
  logic       remainder_valid_q;
  logic       remainder_pass_q;
  logic       result_valid_q;
  logic [3:0] in_flight_q;

  // An entry is taken only when the output FIFO can hold it and everything
  // ahead of it, because the pipeline never stalls.
  assign room = ({1'b0, fifo_count} + {1'b0, in_flight_q}) < 5'(FIFO_DEPTH);

  // With two lanes the second pass reuses the entry register in the cycle
  // after a take, so no entry is taken in that cycle.
  assign entry_ready = room & ~compute_reset & ~((PASSES == 2) & entry_valid_q);
  assign take        = entry_valid & entry_ready;

  assign lane_valid = entry_valid_q | second_pass_q;
  assign lane_pass  = second_pass_q;

  always_ff @(posedge clk) begin
    if (compute_reset) begin
      entry_valid_q     <= 1'b0;
      second_pass_q     <= 1'b0;
      normalize_valid_q <= 1'b0;
      normalize_pass_q  <= 1'b0;
      estimate_valid_q  <= 1'b0;
      estimate_pass_q   <= 1'b0;
      remainder_valid_q <= 1'b0;
      remainder_pass_q  <= 1'b0;
      result_valid_q    <= 1'b0;
      in_flight_q       <= 4'd0;
    end else begin
      entry_valid_q     <= take;
      second_pass_q     <= (PASSES == 2) & entry_valid_q;
      normalize_valid_q <= lane_valid;
      normalize_pass_q  <= lane_pass;
      estimate_valid_q  <= normalize_valid_q;
      estimate_pass_q   <= normalize_pass_q;
      remainder_valid_q <= estimate_valid_q;
      remainder_pass_q  <= estimate_pass_q;
      result_valid_q    <= remainder_valid_q & ((PASSES == 1) | remainder_pass_q);
      in_flight_q       <= in_flight_q + 4'(take) - 4'(result_valid_q);
    end
  end

  assign result_valid = result_valid_q;

  // ==========================================================================
  // Stage clocks
  // ==========================================================================

  logic entry_clock;
  logic normalize_clock;
  logic estimate_clock;
  logic remainder_clock;
  logic result_low_enable;
  logic result_low_clock;
  logic result_high_clock;

  assign result_low_enable = remainder_valid_q & ~remainder_pass_q;

  clock_gate u_entry_clock_gate (
    .clk         (clk),
    .enable      (take),
    .test_enable (scan_enable),
    .gated_clk   (entry_clock)
  );

  clock_gate u_normalize_clock_gate (
    .clk         (clk),
    .enable      (lane_valid),
    .test_enable (scan_enable),
    .gated_clk   (normalize_clock)
  );

  clock_gate u_estimate_clock_gate (
    .clk         (clk),
    .enable      (normalize_valid_q),
    .test_enable (scan_enable),
    .gated_clk   (estimate_clock)
  );

  clock_gate u_remainder_clock_gate (
    .clk         (clk),
    .enable      (estimate_valid_q),
    .test_enable (scan_enable),
    .gated_clk   (remainder_clock)
  );

  clock_gate u_result_low_clock_gate (
    .clk         (clk),
    .enable      (result_low_enable),
    .test_enable (scan_enable),
    .gated_clk   (result_low_clock)
  );

  // With one pass both result halves load together
  if (PASSES == 2) begin : two_pass_result
    logic result_high_enable;

    assign result_high_enable = remainder_valid_q & remainder_pass_q;

    clock_gate u_result_high_clock_gate (
      .clk         (clk),
      .enable      (result_high_enable),
      .test_enable (scan_enable),
      .gated_clk   (result_high_clock)
    );
  end else begin : one_pass_result
    assign result_high_clock = result_low_clock;
  end

  // ==========================================================================
  // Weight sum normalization (ahead of the entry register)
  // ==========================================================================

  // The entry comes straight from the completion queue head register, so
  // the weight sum is normalized in the take cycle. That leaves the table
  // and the interpolation a cycle of their own.
  logic [13:0] weight_above;
  logic [13:0] weight_leading;
  logic [12:0] weight_fraction;
  logic [3:0]  weight_shift;

  always_comb begin
    weight_above = {1'b0, entry_weight[13:1]};
    for (int span = 1; span < 14; span = span * 2) begin
      weight_above = weight_above | (weight_above >> span);
    end
  end

  assign weight_leading = entry_weight & ~weight_above;

  always_comb begin
    weight_fraction = 13'd0;
    weight_shift    = 4'd0;
    for (int position = 0; position < 14; position++) begin
      weight_fraction = weight_fraction | ({13{weight_leading[position]}} & 13'(entry_weight << (13 - position)));
      weight_shift    = weight_shift | ({4{weight_leading[position]}} & 4'(13 - position));
    end
  end

  // ==========================================================================
  // Entry register
  // ==========================================================================

  logic [15:0]  entry_tag_q;
  logic [183:0] entry_sum_q;
  logic [12:0]  entry_weight_fraction_q;
  logic [3:0]   entry_weight_shift_q;
  logic         entry_weight_zero_q;
  logic [3:0]   entry_nan_q;

  always_ff @(posedge entry_clock) begin
    entry_tag_q             <= entry_tag;
    entry_sum_q             <= entry_sum;
    entry_weight_fraction_q <= weight_fraction;
    entry_weight_shift_q    <= weight_shift;
    entry_weight_zero_q     <= entry_weight == 14'd0;
    entry_nan_q             <= entry_nan;
  end

  // ==========================================================================
  // Reciprocal of the weight sum (normalize stage)
  // ==========================================================================

  logic [15:0] reciprocal_base;
  logic [8:0]  reciprocal_slope;
  logic [15:0] slope_product;
  logic [15:0] reciprocal;

  // Table and linear interpolation, never above 1/b
  reciprocal_table u_reciprocal_table (
    .index (entry_weight_fraction_q[12:7]),
    .base  (reciprocal_base),
    .slope (reciprocal_slope)
  );

  assign slope_product = 16'(reciprocal_slope) * 16'(entry_weight_fraction_q[6:0]);
  assign reciprocal    = reciprocal_base - {6'd0, slope_product[15:6]};

  // Weight pipeline
  logic [15:0] normalize_reciprocal_q;
  logic [12:0] normalize_divisor_q;
  logic [3:0]  normalize_weight_shift_q;
  logic [15:0] normalize_tag_q;
  logic [12:0] estimate_divisor_q;
  logic [15:0] estimate_tag_q;
  logic [15:0] remainder_tag_q;

  always_ff @(posedge normalize_clock) begin
    normalize_reciprocal_q   <= reciprocal;
    normalize_divisor_q      <= entry_weight_fraction_q;
    normalize_weight_shift_q <= entry_weight_shift_q;
    normalize_tag_q          <= entry_tag_q;
  end

  always_ff @(posedge estimate_clock) begin
    estimate_divisor_q <= normalize_divisor_q;
    estimate_tag_q     <= normalize_tag_q;
  end

  always_ff @(posedge remainder_clock) begin
    remainder_tag_q <= estimate_tag_q;
  end

  // ==========================================================================
  // Lanes
  // ==========================================================================

  logic [15:0] lane_result [LANES];

  for (genvar lane = 0; lane < LANES; lane++) begin : lanes

    // ------------------------------------------------------------------------
    // Channel select
    // ------------------------------------------------------------------------

    logic [45:0] sum;
    logic        nan;

    if (PASSES == 2) begin : two_pass
      assign sum = lane_pass ? entry_sum_q[46 * (lane + 2) +: 46] : entry_sum_q[46 * lane +: 46];
      assign nan = lane_pass ? entry_nan_q[lane + 2] : entry_nan_q[lane];
    end else begin : one_pass
      assign sum = entry_sum_q[46 * lane +: 46];
      assign nan = entry_nan_q[lane];
    end

    // ------------------------------------------------------------------------
    // Normalize stage
    // ------------------------------------------------------------------------

    logic        negative;
    logic [45:0] ones_complement;
    logic [45:0] below;
    logic [45:0] magnitude;
    logic [5:0]  sum_shift;
    logic [45:0] sum_reversed;
    logic [5:0]  trailing;
    logic [46:0] shifted_sum;

    assign negative        = sum[45];
    assign ones_complement = sum ^ {46{negative}};

    // Negation flips every bit above the lowest set bit
    always_comb begin
      below = {sum[44:0], 1'b0};
      for (int span = 1; span < 46; span = span * 2) begin
        below = below | (below << span);
      end
    end

    assign magnitude = sum ^ ({46{negative}} & below);

    // The shift is counted on the ones' complement, in parallel with the
    // negation. It is one too large only for a negative power of two, whose
    // leading one then lands in bit 46 with zeros below it. An all-zero
    // word counts 46.
    assign sum_shift = leading_zeros({ones_complement, 1'b1, 17'd0});
    assign trailing  = leading_zeros({sum_reversed, 1'b1, 17'd0});

    // Bit order reversed by wiring, since Icarus has no streaming operator
    always_comb begin
      for (int position = 0; position < 46; position++) begin
        sum_reversed[position] = sum[45 - position];
      end
    end

    // Largest shifts first, since the tree settles their bits first
    always_comb begin
      shifted_sum = {1'b0, magnitude};
      for (int level = 5; level >= 0; level--) begin
        if (sum_shift[level]) begin
          shifted_sum = shifted_sum << (1 << level);
        end
      end
    end

    // The leading one (bit 45) is implied from here on
    logic [24:0] normalize_dividend_q;
    logic [5:0]  normalize_sum_shift_q;
    logic        normalize_carried_q;
    logic [5:0]  normalize_trailing_q;
    logic        normalize_negative_q;
    logic        normalize_zero_q;
    logic        normalize_nan_q;

    always_ff @(posedge normalize_clock) begin
      normalize_dividend_q  <= shifted_sum[44:20];
      normalize_sum_shift_q <= sum_shift;
      normalize_carried_q   <= shifted_sum[46];
      normalize_trailing_q  <= trailing;
      normalize_negative_q  <= negative;
      normalize_zero_q      <= (sum == 46'd0) | entry_weight_zero_q;
      normalize_nan_q       <= nan;
    end

    // ------------------------------------------------------------------------
    // Estimate stage
    // ------------------------------------------------------------------------

    logic [31:0] estimate_product;
    logic [5:0]  sum_leading;
    logic        sticky_low;
    logic [5:0]  biased_exponent;
    logic        normal;
    logic        exponent_nonnegative;
    logic [5:0]  field_base;
    logic [5:0]  field_next;
    logic [3:0]  subnormal_shift;

    // Dividend truncated to 1 + 15 bits. The estimate is then the truncated
    // quotient or one below it.
    assign estimate_product = {1'b1, normalize_dividend_q[24:10]} * normalize_reciprocal_q;

    // Leading zeros of the magnitude itself
    assign sum_leading = normalize_sum_shift_q - 6'(normalize_carried_q);

    // Sum bits below the 26 kept ones, found from the trailing zeros
    assign sticky_low = ({1'b0, normalize_trailing_q} + {1'b0, sum_leading}) < 7'd20;

    // Quotient exponent d = ea - eb, biased by 13 so that it is never negative
    assign biased_exponent      = 6'd45 - sum_leading + {2'd0, normalize_weight_shift_q};
    assign normal               = biased_exponent >= 6'd14;
    assign exponent_nonnegative = biased_exponent >= 6'd13;
    assign field_base           = exponent_nonnegative ? biased_exponent - 6'd13 : 6'd0;
    assign field_next           = exponent_nonnegative ? biased_exponent - 6'd12 : 6'd0;
    assign subnormal_shift      = (biased_exponent <= 6'd1) ? 4'd13 : 4'(6'd14 - biased_exponent);

    logic [12:0] estimate_quotient_q;
    logic [14:0] estimate_dividend_q;
    logic        estimate_sticky_q;
    logic        estimate_normal_q;
    logic [5:0]  estimate_field_base_q;
    logic [5:0]  estimate_field_next_q;
    logic [3:0]  estimate_subnormal_shift_q;
    logic        estimate_negative_q;
    logic        estimate_zero_q;
    logic        estimate_nan_q;

    always_ff @(posedge estimate_clock) begin
      estimate_quotient_q        <= estimate_product[31:19];
      estimate_dividend_q        <= normalize_dividend_q[14:0];
      estimate_sticky_q          <= sticky_low;
      estimate_normal_q          <= normal;
      estimate_field_base_q      <= field_base;
      estimate_field_next_q      <= field_next;
      estimate_subnormal_shift_q <= subnormal_shift;
      estimate_negative_q        <= normalize_negative_q;
      estimate_zero_q            <= normalize_zero_q;
      estimate_nan_q             <= normalize_nan_q;
    end

    // ------------------------------------------------------------------------
    // Remainder stage
    // ------------------------------------------------------------------------

    // The remainder lies in [0, 2 x divisor) and below 2^15, so only the low
    // 15 bits of the dividend and of the product are formed.
    logic [14:0] estimate_multiple;
    logic [14:0] divisor;
    logic [14:0] remainder;
    logic [14:0] remainder_less;
    logic        above;
    logic        exact;

    assign estimate_multiple = 15'(estimate_quotient_q) * 15'({1'b1, estimate_divisor_q});
    assign divisor           = {2'b01, estimate_divisor_q};

    // Remainder and remainder minus the divisor side by side, so the
    // comparison is a sign bit. The second lies in [-divisor, divisor) and
    // its 15-bit two's complement sign is exact.
    assign remainder      = estimate_dividend_q - estimate_multiple;
    assign remainder_less = estimate_dividend_q - estimate_multiple - divisor;

    // Last quotient bit and sticky bit from the remainder. The quotient and
    // its successor are both kept, so the choice is made in the round stage.
    assign above = ~remainder_less[14];
    assign exact = above ? (remainder_less == 15'd0) : (remainder == 15'd0);

    logic [12:0] remainder_quotient_q;
    logic [12:0] remainder_quotient_next_q;
    logic        remainder_above_q;
    logic        remainder_sticky_q;
    logic        remainder_normal_q;
    logic [5:0]  remainder_field_base_q;
    logic [5:0]  remainder_field_next_q;
    logic [3:0]  remainder_subnormal_shift_q;
    logic        remainder_negative_q;
    logic        remainder_zero_q;
    logic        remainder_nan_q;

    always_ff @(posedge remainder_clock) begin
      remainder_quotient_q        <= estimate_quotient_q;
      remainder_quotient_next_q   <= estimate_quotient_q + 13'd1;
      remainder_above_q           <= above;
      remainder_sticky_q          <= estimate_sticky_q | ~exact;
      remainder_normal_q          <= estimate_normal_q;
      remainder_field_base_q      <= estimate_field_base_q;
      remainder_field_next_q      <= estimate_field_next_q;
      remainder_subnormal_shift_q <= estimate_subnormal_shift_q;
      remainder_negative_q        <= estimate_negative_q;
      remainder_zero_q            <= estimate_zero_q;
      remainder_nan_q             <= estimate_nan_q;
    end

    // ------------------------------------------------------------------------
    // Round stage
    // ------------------------------------------------------------------------

    logic [12:0] quotient;
    logic        quotient_top;
    logic [3:0]  round_shift;
    logic [25:0] shifted;
    logic [11:0] truncated;
    logic        sticky;
    logic        round_up;
    logic [5:0]  field;
    logic [15:0] rounded;
    logic        overflow;

    // Keep 11 significant bits and a round bit, or fewer below 2^-14
    assign quotient     = remainder_above_q ? remainder_quotient_next_q : remainder_quotient_q;
    assign quotient_top = quotient[12];
    assign round_shift  = remainder_normal_q ? {3'd0, quotient_top} : remainder_subnormal_shift_q;
    assign shifted      = {quotient, 13'd0} >> round_shift;
    assign truncated    = shifted[24:13];
    assign sticky       = remainder_sticky_q | (shifted[12:0] != 13'd0);

    // Round to nearest even. A carry out of the fraction moves into the
    // exponent field, and from 65520 upward the result is infinity.
    assign round_up = truncated[0] & (truncated[1] | sticky);
    assign field    = quotient_top ? remainder_field_next_q : remainder_field_base_q;
    assign rounded  = {field, truncated[10:1]} + 16'(round_up);
    assign overflow = rounded[15] | (rounded[14:10] == 5'h1F);

    always_comb begin
      if (remainder_nan_q) begin
        lane_result[lane] = 16'h7E00;
      end else if (remainder_zero_q) begin
        lane_result[lane] = 16'h0000;
      end else if (overflow) begin
        lane_result[lane] = {remainder_negative_q, 15'h7C00};
      end else begin
        lane_result[lane] = {remainder_negative_q, rounded[14:0]};
      end
    end

  end

  // ==========================================================================
  // Result register
  // ==========================================================================

  logic [16*LANES-1:0] lane_results;
  logic [31:0]         result_low_q;
  logic [31:0]         result_high_q;
  logic [15:0]         result_tag_q;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      lane_results[16 * lane +: 16] = lane_result[lane];
    end
  end

  always_ff @(posedge result_low_clock) begin
    result_low_q <= lane_results[31:0];
  end

  always_ff @(posedge result_high_clock) begin
    result_high_q <= lane_results[16*LANES-1 -: 32];
    result_tag_q  <= remainder_tag_q;
  end

  assign result_color = {result_high_q, result_low_q};
  assign result_tag   = result_tag_q;

endmodule
