// ============================================================================
// model_check_tb.sv: reference model against exact case files
// ============================================================================

module model_check_tb;
  import aniso_model_pkg::*;

  typedef string token_list [$];

  int passed;
  int failed;

  // ==========================================================================
  // Case file reading
  // ==========================================================================

  function automatic token_list split(string line);
    token_list   tokens;
    int          start;
    logic [7:0]  character;
    bit          blank;

    start = -1;
    for (int index = 0; index <= line.len(); index++) begin
      character = (index < line.len()) ? line[index] : 8'h20;
      blank     = character == 8'h20 || character == 8'h09 || character == 8'h0A || character == 8'h0D;
      if (!blank && start < 0)
        start = index;
      if (blank && start >= 0) begin
        tokens.push_back(line.substr(start, index - 1));
        start = -1;
      end
    end
    return tokens;
  endfunction

  // Every field is written at its full width, so a token of any other length
  // or a value wider than the field is refused rather than truncated.
  function automatic bit parse_hex(string token, int width, output logic [63:0] value);
    logic [7:0] character;
    logic [3:0] digit;

    value = '0;
    if (token.len() != (width + 3) / 4)
      return 0;
    for (int index = 0; index < token.len(); index++) begin
      character = token[index];
      if (character >= "0" && character <= "9")
        digit = 4'(character - "0");
      else if (character >= "a" && character <= "f")
        digit = 4'(character - "a" + 8'd10);
      else if (character >= "A" && character <= "F")
        digit = 4'(character - "A" + 8'd10);
      else
        return 0;
      value = {value[59:0], digit};
    end
    return width == 64 || (value >> width) == 64'd0;
  endfunction

  task automatic read_cases(string path, ref string lines[$], ref int numbers[$]);
    int    file;
    int    number;
    string line;

    file = $fopen(path, "r");
    if (file == 0) begin
      $display("FAIL %s: cannot open", path);
      failed++;
      return;
    end

    number = 0;
    while ($fgets(line, file) > 0) begin
      number++;
      if (line.len() > 0 && line[0] == "#")
        continue;
      lines.push_back(line);
      numbers.push_back(number);
    end
    $fclose(file);

    if (lines.size() == 0) begin
      $display("FAIL %s: no cases", path);
      failed++;
    end
  endtask

  function automatic void unparsed(string path, int number);
    $display("FAIL %s:%0d: line not parsed", path, number);
    failed++;
  endfunction

  // ==========================================================================
  // Products
  // ==========================================================================

  task automatic check_products(string path);
    string lines[$];
    int    numbers[$];

    read_cases(path, lines, numbers);
    foreach (lines[line_index]) begin
      token_list   tokens;
      logic [63:0] weight;
      logic [63:0] color;
      logic [63:0] expected;
      logic [63:0] expected_not_finite;
      logic [45:0] result;
      logic        result_not_finite;

      tokens = split(lines[line_index]);
      if (tokens.size() != 5
          || !parse_hex(tokens[1], 10, weight)
          || !parse_hex(tokens[2], 16, color)
          || !parse_hex(tokens[3], 46, expected)
          || !parse_hex(tokens[4], 1, expected_not_finite)) begin
        unparsed(path, numbers[line_index]);
        continue;
      end

      result            = product(weight[9:0], color[15:0]);
      result_not_finite = not_finite(color[15:0]);
      if (result !== expected[45:0] || result_not_finite !== expected_not_finite[0]) begin
        $display("FAIL %s:%0d %s: product(%h, %h) = %h not_finite %b, expected %h %b",
                 path, numbers[line_index], tokens[0], weight[9:0], color[15:0],
                 result, result_not_finite, expected[45:0], expected_not_finite[0]);
        failed++;
      end
      else
        passed++;
    end
  endtask

  // ==========================================================================
  // Normalization
  // ==========================================================================

  task automatic check_normalize(string path);
    string lines[$];
    int    numbers[$];

    read_cases(path, lines, numbers);
    foreach (lines[line_index]) begin
      token_list   tokens;
      logic [63:0] sum;
      logic [63:0] weight_sum;
      logic [63:0] nan;
      logic [63:0] expected;
      logic [15:0] result;

      tokens = split(lines[line_index]);
      if (tokens.size() != 5
          || !parse_hex(tokens[1], 46, sum)
          || !parse_hex(tokens[2], 14, weight_sum)
          || !parse_hex(tokens[3], 1, nan)
          || !parse_hex(tokens[4], 16, expected)) begin
        unparsed(path, numbers[line_index]);
        continue;
      end

      result = normalize(sum[45:0], weight_sum[13:0], nan[0]);
      if (result !== expected[15:0]) begin
        $display("FAIL %s:%0d %s: normalize(%h, %h, %b) = %h, expected %h",
                 path, numbers[line_index], tokens[0], sum[45:0], weight_sum[13:0], nan[0],
                 result, expected[15:0]);
        failed++;
      end
      else
        passed++;
    end
  endtask

  // ==========================================================================
  // Requests
  // ==========================================================================

  // Each request is also summed in reverse order, which must give the same texel.
  task automatic check_requests(string path);
    string lines[$];
    int    numbers[$];

    read_cases(path, lines, numbers);
    foreach (lines[line_index]) begin
      token_list    tokens;
      logic [63:0]  tag;
      logic [63:0]  count;
      logic [63:0]  expected;
      logic [63:0]  weights[$];
      logic [63:0]  colors[$];
      logic [63:0]  weight;
      logic [63:0]  color;
      int           probes;
      bit           parsed;
      bit           early;
      aniso_request forward;
      aniso_request reverse;

      tokens = split(lines[line_index]);
      parsed = tokens.size() >= 4
               && parse_hex(tokens[1], 16, tag)
               && parse_hex(tokens[2], 5, count)
               && count >= 1 && count <= 16
               && tokens.size() == 4 + 2 * int'(count)
               && parse_hex(tokens[tokens.size() - 1], 64, expected);
      probes = parsed ? int'(count) : 0;
      for (int probe = 0; parsed && probe < probes; probe++) begin
        parsed = parse_hex(tokens[3 + 2 * probe], 10, weight) && parse_hex(tokens[4 + 2 * probe], 64, color);
        weights.push_back(weight);
        colors.push_back(color);
      end
      if (!parsed) begin
        unparsed(path, numbers[line_index]);
        continue;
      end

      forward = new(tag[15:0], probes);
      reverse = new(tag[15:0], probes);
      early   = 0;
      for (int probe = 0; probe < probes; probe++) begin
        early |= forward.complete();
        forward.add(weights[probe][9:0], colors[probe]);
      end
      for (int probe = probes - 1; probe >= 0; probe--)
        reverse.add(weights[probe][9:0], colors[probe]);

      if (early || !forward.complete() || forward.tag !== tag[15:0]
          || forward.texel() !== expected || reverse.texel() !== expected) begin
        $display("FAIL %s:%0d %s: texel %h (reverse order %h), complete early %b at end %b, expected %h",
                 path, numbers[line_index], tokens[0], forward.texel(), reverse.texel(),
                 early, forward.complete(), expected);
        failed++;
      end
      else
        passed++;
    end
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  initial begin
    string directory;

    if (!$value$plusargs("cases=%s", directory))
      directory = "tests/cases";

    check_products({directory, "/product_cases.txt"});
    check_normalize({directory, "/normalize_cases.txt"});
    check_requests({directory, "/request_cases.txt"});

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0)
      $fatal(1, "model check failed");
    $finish;
  end

endmodule
