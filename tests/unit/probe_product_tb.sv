// ============================================================================
// probe_product_tb.sv: probe product against an exact integer reference
// ============================================================================

module probe_product_tb;

  timeunit 1ps;
  timeprecision 1ps;

  localparam int RANDOM_CASES = 2000000;

  logic [9:0]  weight;
  logic [15:0] color;
  logic [44:0] magnitude;
  logic        negative;
  logic        not_finite;

  probe_product u_probe_product (
    .weight     (weight),
    .color      (color),
    .magnitude  (magnitude),
    .negative   (negative),
    .not_finite (not_finite)
  );

  int passed;
  int failed;

  // ==========================================================================
  // Random numbers
  // ==========================================================================

  logic [63:0] random_state = 64'h9E37_79B9_7F4A_7C15;

  function automatic logic [63:0] next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state;
  endfunction

  // ==========================================================================
  // Reference
  // ==========================================================================

  // The color is m x 2^(e - 25) with e at least 1, and the weight w x 2^-10,
  // so the product is w x m x 2^(e - 11) in units of 2^-24. Below e = 11 the
  // integer division truncates toward zero.
  function automatic logic [63:0] reference_magnitude(logic [9:0] w, logic [15:0] c);
    longint unsigned significand;
    longint unsigned exact;
    int              exponent;

    exponent    = int'(c[14:10]);
    significand = (exponent == 0) ? longint'(c[9:0]) : longint'(c[9:0]) + 1024;
    if (exponent == 0) begin
      exponent = 1;
    end
    exact = longint'(w) * significand;
    if (exponent >= 11) begin
      return exact << (exponent - 11);
    end
    return exact / (64'd1 << (11 - exponent));
  endfunction

  task automatic check(string label);
    logic [63:0] expected;
    logic        expected_not_finite;

    #1;
    expected_not_finite = color[14:10] == 5'h1F;
    expected            = expected_not_finite ? 64'd0 : reference_magnitude(weight, color);
    if (magnitude == expected[44:0] && expected[63:45] == 19'd0 && negative == color[15] && not_finite == expected_not_finite) begin
      passed++;
    end else begin
      failed++;
      if (failed <= 20) begin
        $display("FAIL %s: weight %03x color %04x got %012x %0d %0d expected %012x %0d %0d", label, weight, color,
                 magnitude, negative, not_finite, expected, color[15], expected_not_finite);
      end
    end
  endtask

  // ==========================================================================
  // Case file
  // ==========================================================================

  // Each line gives weight, color, the signed 46-bit product and not_finite
  task automatic run_case_file(string path);
    int          file;
    int          fields;
    string       line;
    string       label;
    logic [9:0]  case_weight;
    logic [15:0] case_color;
    logic [45:0] case_product;
    logic        case_not_finite;
    logic [45:0] signed_product;
    int          lines;

    file = $fopen(path, "r");
    if (file == 0) begin
      $display("FAIL cannot open %s", path);
      failed++;
      return;
    end
    lines = 0;
    while ($fgets(line, file) > 0) begin
      if (line.len() == 0 || line[0] == "#") begin
        continue;
      end
      fields = $sscanf(line, "%s %h %h %h %h", label, case_weight, case_color, case_product, case_not_finite);
      if (fields != 5) begin
        $display("FAIL unparsed line in %s: %s", path, line);
        failed++;
        continue;
      end
      lines++;
      weight = case_weight;
      color  = case_color;
      #1;
      signed_product = negative ? 46'd0 - {1'b0, magnitude} : {1'b0, magnitude};
      if (signed_product == case_product && not_finite == case_not_finite) begin
        passed++;
      end else begin
        failed++;
        $display("FAIL case %s: got %012x %0d expected %012x %0d", label, signed_product, not_finite, case_product,
                 case_not_finite);
      end
    end
    $fclose(file);
    if (lines == 0) begin
      $display("FAIL no cases in %s", path);
      failed++;
    end
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    string       cases;
    logic [9:0]  sweep_weights [$];

    passed = 0;
    failed = 0;

    // Every color for the edge weights and a few random ones
    sweep_weights = '{10'd0, 10'd1, 10'd512, 10'd1023};
    for (int index = 0; index < 6; index++) begin
      sweep_weights.push_back(10'(next_random()));
    end
    foreach (sweep_weights[index]) begin
      weight = sweep_weights[index];
      for (int pattern = 0; pattern < 65536; pattern++) begin
        color = 16'(pattern);
        check("sweep");
      end
    end

    // Random weights and colors
    for (int index = 0; index < RANDOM_CASES; index++) begin
      logic [63:0] bits;
      bits   = next_random();
      weight = bits[9:0];
      color  = bits[31:16];
      check("random");
    end

    // Exact cases of the project
    if (!$value$plusargs("cases=%s", cases)) begin
      $display("FAIL no +cases= file given");
      failed++;
    end else begin
      run_case_file(cases);
    end

    $display("probe_product: %0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
