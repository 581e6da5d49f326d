// ============================================================================
// probe_product.sv: exact weight times FP16 color product
// ============================================================================

module probe_product (
  input  logic [9:0]  weight,
  input  logic [15:0] color,
  output logic [44:0] magnitude,
  output logic        negative,
  output logic        not_finite
);

  // ==========================================================================
  // Color fields
  // ==========================================================================

  logic [4:0]  exponent;
  logic [10:0] significand;
  logic [4:0]  shift;

  assign exponent    = color[14:10];
  assign significand = {exponent != 5'd0, color[9:0]};
  assign not_finite  = exponent == 5'd31;
  assign negative    = color[15];

  // Subnormals share the shift of exponent field 1
  assign shift = (exponent == 5'd0) ? 5'd0 : exponent - 5'd1;

  // ==========================================================================
  // Product and alignment
  // ==========================================================================

  // The significand product carries LSB 2^-34 at exponent field 1, so the
  // left shift by (field - 1) followed by dropping ten bits lands on 2^-24
  // and truncates toward zero.
  logic [20:0] scaled;
  logic [39:0] aligned;

  assign scaled  = 21'(weight) * 21'(significand);
  assign aligned = 40'((50'(scaled) << shift) >> 10);

  assign magnitude = not_finite ? 45'd0 : {5'd0, aligned};

endmodule
