// ============================================================================
// aniso_model_pkg.sv: reference products, sums, FP16 normalization and ERROR_INFO
// ============================================================================

package aniso_model_pkg;

  // ==========================================================================
  // Products
  // ==========================================================================

  function automatic logic not_finite(input logic [15:0] color);
    return color[14:10] == 5'd31;
  endfunction

  function automatic logic [45:0] product(input logic [9:0] weight, input logic [15:0] color);
    logic [4:0]  exponent;
    logic [10:0] significand;
    logic [20:0] scaled;
    logic [45:0] magnitude;

    if (not_finite(color))
      return '0;

    // Split the color
    exponent    = color[14:10];
    significand = {exponent != 5'd0, color[9:0]};
    if (exponent == 5'd0)
      exponent = 5'd1;

    // Align to the sum LSB, 2^-24
    scaled = 21'(weight) * 21'(significand);
    if (exponent >= 5'd11)
      magnitude = 46'(scaled) << (exponent - 5'd11);
    else
      magnitude = 46'(scaled) >> (5'd11 - exponent);

    return color[15] ? -magnitude : magnitude;
  endfunction

  // ==========================================================================
  // Normalization
  // ==========================================================================

  // A quotient above 65504 is rounded like any other, so it gives infinity
  // (7C00 or FC00) from 65520 upward. Sums within weight_sum x 65504 never
  // reach that.
  function automatic logic [15:0] normalize(input logic [45:0] sum, input logic [13:0] weight_sum, input logic nan);
    logic        negative;
    logic [45:0] magnitude;
    logic [63:0] dividend;
    logic [63:0] quotient;
    logic [63:0] remainder;
    int          leading;
    int          shift;
    int          field;
    logic [63:0] kept;
    logic        round_bit;
    logic        sticky;
    logic [63:0] rounded;
    int          bits;

    // Special cases
    if (nan)
      return 16'h7E00;
    if (weight_sum == 14'd0)
      return 16'h0000;
    if (sum == 46'd0)
      return 16'h0000;

    // Quotient in units of 2^-25
    negative  = sum[45];
    magnitude = negative ? -sum : sum;
    dividend  = 64'(magnitude) << 11;
    quotient  = dividend / 64'(weight_sum);
    remainder = dividend % 64'(weight_sum);

    leading = -1;
    for (int index = 0; index < 64; index++)
      if (quotient[index])
        leading = index;

    // Keep 11 significant bits, or the bits down to 2^-24 below 2^-14
    shift     = (leading > 11) ? leading - 10 : 1;
    field     = (leading > 11) ? leading - 11 : 0;
    kept      = quotient >> shift;
    round_bit = quotient[shift - 1];
    sticky    = ((quotient & ((64'd1 << (shift - 1)) - 64'd1)) != 64'd0) || (remainder != 64'd0);

    // Round to nearest even
    rounded = kept + {63'd0, round_bit & (sticky | kept[0])};

    // Pack. A carry out of the rounded significand adds one to the exponent field.
    if (field >= 31)
      bits = 32'h7C00;
    else
      bits = (field << 10) + int'(rounded[11:0]);
    if (bits > 32'h7C00)
      bits = 32'h7C00;

    return {negative, bits[14:0]};
  endfunction

  // ==========================================================================
  // Request accumulation
  // ==========================================================================

  class aniso_request;
    logic [15:0] tag;
    int unsigned count;
    int unsigned arrivals;
    logic [45:0] sums [4];
    logic [13:0] weight_sum;
    logic [3:0]  nan_flags;

    function new(logic [15:0] tag, int unsigned count);
      this.tag   = tag;
      this.count = count;
      arrivals   = 0;
      foreach (sums[channel])
        sums[channel] = '0;
      weight_sum = '0;
      nan_flags  = '0;
    endfunction

    // Sums and the weight sum wrap at their widths
    function void add(logic [9:0] weight, logic [63:0] color);
      for (int channel = 0; channel < 4; channel++) begin
        sums[channel] = sums[channel] + product(weight, color[16*channel +: 16]);
        if (not_finite(color[16*channel +: 16]))
          nan_flags[channel] = 1'b1;
      end
      weight_sum = weight_sum + 14'(weight);
      arrivals++;
    endfunction

    function logic [63:0] texel();
      logic [63:0] result;
      for (int channel = 0; channel < 4; channel++)
        result[16*channel +: 16] = normalize(sums[channel], weight_sum, nan_flags[channel]);
      return result;
    endfunction

    function bit complete();
      return arrivals == count;
    endfunction
  endclass

  // ==========================================================================
  // First error register
  // ==========================================================================

  // Cases of ERROR_INFO, in the order of the protocol error table
  localparam int ERROR_DESCRIPTOR_SLOT  = 0;
  localparam int ERROR_DESCRIPTOR_COUNT = 1;
  localparam int ERROR_PROBE_SLOT       = 2;
  localparam int ERROR_PROBE_LATE       = 3;

  // Case of a descriptor at the pins, or -1 for a legal one. A slot that is
  // not credited wins over a count out of range.
  function automatic int descriptor_error_case(bit credited, int count);
    if (!credited)
      return ERROR_DESCRIPTOR_SLOT;
    if (count < 1 || count > 16)
      return ERROR_DESCRIPTOR_COUNT;
    return -1;
  endfunction

  function automatic logic [31:0] error_info_word(bit valid, int error_case, int slot);
    if (!valid)
      return '0;
    return {18'd0, 6'(slot), 5'd0, 2'(error_case), 1'b1};
  endfunction

  // One clk cycle at a time: the errors of a cycle are added, then the cycle
  // is closed with or without a write of the register
  class error_info_register;
    bit valid;
    int error_case;
    int slot;
    int cycle_cases[$];
    int cycle_slots[$];

    function new();
      reset();
    endfunction

    function void reset();
      valid      = 1'b0;
      error_case = 0;
      slot       = 0;
      cycle_cases.delete();
      cycle_slots.delete();
    endfunction

    function void add_error(int error_case, int slot);
      cycle_cases.push_back(error_case);
      cycle_slots.push_back(slot);
    endfunction

    // A write clears the register and drops the errors of its own cycle
    function void end_cycle(bit write);
      int pick;
      if (write) begin
        valid      = 1'b0;
        error_case = 0;
        slot       = 0;
      end else if (!valid && cycle_cases.size() != 0) begin
        pick = 0;
        foreach (cycle_cases[index])
          if (cycle_cases[index] < cycle_cases[pick] ||
              (cycle_cases[index] == cycle_cases[pick] && cycle_slots[index] < cycle_slots[pick]))
            pick = index;
        valid      = 1'b1;
        error_case = cycle_cases[pick];
        slot       = cycle_slots[pick];
      end
      cycle_cases.delete();
      cycle_slots.delete();
    endfunction

    function logic [31:0] read();
      return error_info_word(valid, error_case, slot);
    endfunction
  endclass

endpackage
