// ============================================================================
// normalizer_tb.sv: normalizer against an exact integer reference
// ============================================================================

module normalizer_tb #(
  parameter int NORM_CHANNELS = 4
);

  timeunit 1ps;
  timeprecision 1ps;

  localparam int     FIFO_DEPTH = 8;
  localparam int     PASSES     = (NORM_CHANNELS >= 4) ? 1 : 2;
  localparam int     CLK_HALF   = 625;
  localparam longint LIMIT      = 64'd65504 << 14;
  localparam int     TIMEOUT    = 2000;

  // Edges from the take to the edge that samples result_valid
  localparam int LATENCY = (PASSES == 2) ? 6 : 5;

  // ==========================================================================
  // Clock and unit
  // ==========================================================================

  logic clk = 1'b0;

  always #(CLK_HALF) clk = ~clk;

  logic         compute_reset;
  logic         scan_enable;
  logic         entry_valid;
  logic         entry_ready;
  logic [15:0]  entry_tag;
  logic [183:0] entry_sum;
  logic [13:0]  entry_weight;
  logic [3:0]   entry_nan;
  logic [3:0]   fifo_count;
  logic         result_valid;
  logic [15:0]  result_tag;
  logic [63:0]  result_color;

  normalizer #(
    .NORM_CHANNELS (NORM_CHANNELS),
    .FIFO_DEPTH    (FIFO_DEPTH)
  ) u_normalizer (
    .clk           (clk),
    .compute_reset (compute_reset),
    .scan_enable   (scan_enable),
    .entry_valid   (entry_valid),
    .entry_ready   (entry_ready),
    .entry_tag     (entry_tag),
    .entry_sum     (entry_sum),
    .entry_weight  (entry_weight),
    .entry_nan     (entry_nan),
    .fifo_count    (fifo_count),
    .result_valid  (result_valid),
    .result_tag    (result_tag),
    .result_color  (result_color)
  );

  int passed;
  int failed;

  task automatic fail(string message);
    failed++;
    if (failed <= 30) begin
      $display("FAIL %s", message);
    end
  endtask

  // ==========================================================================
  // Random numbers
  // ==========================================================================

  logic [63:0] random_state = 64'h2545_F491_4F6C_DD1D;

  function automatic logic [63:0] next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state;
  endfunction

  function automatic longint random_below(longint limit);
    return longint'(next_random() % 64'(limit));
  endfunction

  function automatic bit chance(int percent);
    return random_below(100) < longint'(percent);
  endfunction

  // ==========================================================================
  // Reference
  // ==========================================================================

  // The quotient q = |S| / (W x 2^14) is found by long division at its own
  // exponent E: the largest E with |S| >= W x 2^(E + 14), or -14 below the
  // normal range. Its significand in units of 2^(E - 10) is
  // |S| x 2^(-4 - E) / W, rounded to nearest even on the exact remainder.
  function automatic logic [15:0] reference_quotient(logic [45:0] sum, logic [13:0] weight, logic nan);
    logic            negative;
    logic [45:0]     negated;
    longint unsigned magnitude;
    longint unsigned numerator;
    longint unsigned denominator;
    longint unsigned significand;
    longint unsigned remainder;
    longint unsigned bits;
    int              exponent;
    int              scale;

    if (nan) begin
      return 16'h7E00;
    end
    if (weight == 14'd0 || sum == 46'd0) begin
      return 16'h0000;
    end

    // The most negative sum word gives 2^45
    negative  = sum[45];
    negated   = 46'd0 - sum;
    magnitude = negative ? longint'(negated) : longint'(sum);

    // 2^16 and above is infinity
    if (magnitude >= (longint'(weight) << 30)) begin
      return {negative, 15'h7C00};
    end

    exponent = -14;
    for (int candidate = 15; candidate >= -14; candidate--) begin
      if (magnitude >= (longint'(weight) << (candidate + 14))) begin
        exponent = candidate;
        break;
      end
    end

    scale = -4 - exponent;
    if (scale >= 0) begin
      numerator   = magnitude << scale;
      denominator = longint'(weight);
    end else begin
      numerator   = magnitude;
      denominator = longint'(weight) << (-scale);
    end
    significand = numerator / denominator;
    remainder   = numerator % denominator;
    if (2 * remainder > denominator || (2 * remainder == denominator && significand[0])) begin
      significand++;
    end

    // A rounding carry to 2048 moves into the next exponent by itself
    bits = (longint'(exponent + 14) << 10) + significand;
    if (bits >= 64'h7C00) begin
      bits = 64'h7C00;
    end
    return {negative, bits[14:0]};
  endfunction

  // ==========================================================================
  // Stimulus
  // ==========================================================================

  typedef struct packed {
    logic [15:0]  tag;
    logic [183:0] sum;
    logic [13:0]  weight;
    logic [3:0]   nan;
  } entry_t;

  typedef struct {
    entry_t entry;
    longint taken;
  } flight_t;

  entry_t  pending   [$];
  flight_t in_flight [$];
  longint  sums      [$];

  logic [15:0] next_tag = 16'd0;
  int          valid_percent = 100;
  int          pop_percent   = 100;
  bit          full_rate     = 1'b0;
  string       phase         = "reset";

  function automatic logic [45:0] to_sum(longint value);
    return value[45:0];
  endfunction

  // Queue the collected sums four to an entry, all with one weight
  task automatic flush_sums(logic [13:0] weight, int nan_percent);
    entry_t entry;

    while (sums.size() > 0) begin
      entry.tag    = next_tag;
      entry.weight = weight;
      next_tag++;
      for (int channel = 0; channel < 4; channel++) begin
        longint value;
        value = (sums.size() > 0) ? sums.pop_front() : 0;
        entry.sum[46 * channel +: 46] = to_sum(value);
        entry.nan[channel]            = chance(nan_percent);
      end
      pending.push_back(entry);
    end
  endtask

  // Sums nearest k x 2^power x W x 2^14 from below and above, and the exact
  // sum with its neighbours when it is an integer.
  task automatic add_near(longint k, int power, logic [13:0] weight, bit both_signs);
    longint product;
    longint center;
    int     scale;

    product = k * longint'(weight);
    scale   = power + 14;
    if (scale >= 0) begin
      center = product << scale;
      sums.push_back(center - 1);
      sums.push_back(center);
      sums.push_back(center + 1);
    end else begin
      center = product >>> (-scale);
      sums.push_back(center);
      sums.push_back(center + 1);
      if ((center << (-scale)) == product) begin
        sums.push_back(center - 1);
      end
    end
    if (both_signs) begin
      sums.push_back(-center);
      sums.push_back(-center - 1);
    end
  endtask

  // Log-uniform magnitude within W x 65504, random sign
  function automatic longint random_sum(logic [13:0] weight);
    longint bound;
    longint magnitude;
    int     width;

    bound     = longint'(weight) * LIMIT;
    width     = int'(random_below(45));
    magnitude = longint'(next_random() & ((64'd1 << width) - 1)) | (longint'(1) << width);
    if (magnitude > bound) begin
      magnitude = magnitude % (bound + 1);
    end
    return chance(50) ? -magnitude : magnitude;
  endfunction

  function automatic logic [13:0] random_weight();
    case (random_below(4))
      0:       return 14'(longint'(1) << random_below(14));
      1:       return 14'(1 + random_below(64));
      default: return 14'(1 + random_below(16368));
    endcase
  endfunction

  // ==========================================================================
  // Driver
  // ==========================================================================

  always @(negedge clk) begin
    if (pending.size() > 0 && !compute_reset && chance(valid_percent)) begin
      entry_valid  <= 1'b1;
      entry_tag    <= pending[0].tag;
      entry_sum    <= pending[0].sum;
      entry_weight <= pending[0].weight;
      entry_nan    <= pending[0].nan;
    end else begin
      entry_valid  <= 1'b0;
      entry_tag    <= 16'hDEAD;
      entry_sum    <= {4{46'h2AAA_AAAA_AAAA}};
      entry_weight <= 14'h1555;
      entry_nan    <= 4'h0;
    end
  end

  // ==========================================================================
  // Monitor and output FIFO model
  // ==========================================================================

  longint cycle = 0;
  int     fifo_model = 0;
  bit     last_take = 1'b0;
  bit     last_reset = 1'b0;
  longint last_take_cycle = -1;

  task automatic check_result();
    flight_t     flight;
    logic [15:0] expected;
    logic [15:0] got;

    if (in_flight.size() == 0) begin
      fail($sformatf("%s: result tag %04x with nothing in flight", phase, result_tag));
      return;
    end
    flight = in_flight.pop_front();

    if (result_tag == flight.entry.tag) begin
      passed++;
    end else begin
      fail($sformatf("%s: tag %04x expected %04x", phase, result_tag, flight.entry.tag));
    end

    if (cycle - flight.taken == longint'(LATENCY)) begin
      passed++;
    end else begin
      fail($sformatf("%s: tag %04x latency %0d expected %0d", phase, result_tag, cycle - flight.taken, LATENCY));
    end

    for (int channel = 0; channel < 4; channel++) begin
      expected = reference_quotient(flight.entry.sum[46 * channel +: 46], flight.entry.weight, flight.entry.nan[channel]);
      got      = result_color[16 * channel +: 16];
      if (got == expected) begin
        passed++;
      end else begin
        fail($sformatf("%s: tag %04x channel %0d sum %012x weight %04x nan %0d got %04x expected %04x", phase,
                       flight.entry.tag, channel, flight.entry.sum[46 * channel +: 46], flight.entry.weight,
                       flight.entry.nan[channel], got, expected));
      end
    end
  endtask

  always @(posedge clk) begin
    bit take;
    int pop;
    int flight_count;

    cycle++;
    take         = entry_valid && entry_ready;
    flight_count = in_flight.size();

    if (compute_reset) begin
      // A result of the cycle in which reset starts is dropped with the rest
      if (entry_ready) begin
        fail($sformatf("%s: entry_ready high in reset", phase));
      end
      if (last_reset && result_valid) begin
        fail($sformatf("%s: result_valid high in reset", phase));
      end
      in_flight.delete();
      fifo_model = 0;
      last_take  = 1'b0;
      last_take_cycle = -1;
    end else begin
      if (result_valid) begin
        check_result();
      end

      if (take) begin
        if (fifo_model + flight_count + 1 > FIFO_DEPTH) begin
          fail($sformatf("%s: entry taken with FIFO %0d and %0d in flight", phase, fifo_model, flight_count));
        end
        if (full_rate && last_take_cycle >= 0 && cycle - last_take_cycle != longint'(PASSES)) begin
          fail($sformatf("%s: takes %0d cycles apart", phase, cycle - last_take_cycle));
        end
        begin
          flight_t flight;
          flight.entry = pending.pop_front();
          flight.taken = cycle;
          in_flight.push_back(flight);
        end
        last_take_cycle = cycle;
      end

      if (PASSES == 2 && last_take && entry_ready) begin
        fail($sformatf("%s: entry_ready high in the cycle after a take", phase));
      end
      last_take = take;

      // Output FIFO: written by result_valid, popped at random
      if (result_valid && fifo_model >= FIFO_DEPTH) begin
        fail($sformatf("%s: output FIFO overflow", phase));
      end
      pop        = (fifo_model > 0 && chance(pop_percent)) ? 1 : 0;
      fifo_model = fifo_model + (result_valid ? 1 : 0) - pop;
    end
    last_reset = compute_reset;
    fifo_count <= 4'(fifo_model);
  end

  // ==========================================================================
  // Phases
  // ==========================================================================

  task automatic run_phase(string name, int valid_chance, int pop_chance, bit check_rate);
    int idle;

    phase         = name;
    valid_percent = valid_chance;
    pop_percent   = pop_chance;
    full_rate     = check_rate;
    last_take_cycle = -1;
    idle = 0;
    while (pending.size() > 0 || in_flight.size() > 0) begin
      int outstanding;
      outstanding = pending.size() + in_flight.size();
      @(posedge clk);
      idle = (pending.size() + in_flight.size() == outstanding) ? idle + 1 : 0;
      if (idle > TIMEOUT) begin
        fail($sformatf("%s: no progress for %0d cycles", name, TIMEOUT));
        pending.delete();
        break;
      end
    end
    full_rate = 1'b0;
    $display("%s: done at cycle %0d, %0d passed, %0d failed", name, cycle, passed, failed);
  endtask

  localparam int NORMAL_EDGES    [5] = '{1024, 1025, 1026, 2046, 2047};
  localparam int SUBNORMAL_EDGES [8] = '{0, 1, 2, 3, 511, 512, 1022, 1023};

  task automatic directed_cases();
    logic [13:0] weights [$];
    entry_t      entry;

    // Special cases in their order: NaN, zero weight sum, zero sum
    for (int channel = 0; channel < 4; channel++) begin
      entry.tag    = next_tag;
      entry.weight = (channel % 2 == 0) ? 14'd0 : 14'd1024;
      entry.nan    = 4'b0001 << channel;
      entry.sum    = {46'h0000_0100_0000, 46'h3FFF_FF00_0000, 46'd0, 46'd12345};
      pending.push_back(entry);
      next_tag++;
    end
    sums = '{0, 1, -1, 64'd1 << 44};
    flush_sums(14'd0, 0);
    sums = '{64'd1 << 45, (64'd1 << 45) - 1, 64'd1 << 45, 64'd1 << 40};
    flush_sums(14'd1, 0);
    sums = '{0, 0, 0, 0};
    flush_sums(14'd16368, 0);

    // Quotients 65504, largest sums and the most negative sum word
    weights = '{14'd1, 14'd3, 14'd1023, 14'd1024, 14'd8192, 14'd16368};
    foreach (weights[index]) begin
      sums = '{longint'(weights[index]) * LIMIT, -longint'(weights[index]) * LIMIT,
               longint'(weights[index]) * LIMIT - 1, -longint'(weights[index]) * LIMIT + 1};
      flush_sums(weights[index], 0);
    end

    // Every representable value and every midpoint, normal and subnormal
    weights = '{14'd1, 14'd3, 14'd1024, 14'd1536, 14'd2048, 14'd8192, 14'd12345, 14'd16368};
    foreach (weights[index]) begin
      for (int exponent = -14; exponent <= 15; exponent++) begin
        for (int significand = 1024; significand < 2048; significand += 73) begin
          add_near(2 * significand + 1, exponent - 11, weights[index], 1'b1);
          add_near(significand, exponent - 10, weights[index], 1'b0);
        end
        foreach (NORMAL_EDGES[pick]) begin
          if (exponent < 15 || NORMAL_EDGES[pick] < 2047) begin
            add_near(2 * NORMAL_EDGES[pick] + 1, exponent - 11, weights[index], 1'b1);
          end
        end
      end
      for (int significand = 0; significand < 1024; significand += 31) begin
        add_near(2 * significand + 1, -25, weights[index], 1'b1);
        add_near(significand, -24, weights[index], 1'b0);
      end
      foreach (SUBNORMAL_EDGES[pick]) begin
        add_near(2 * SUBNORMAL_EDGES[pick] + 1, -25, weights[index], 1'b1);
        add_near(SUBNORMAL_EDGES[pick], -24, weights[index], 1'b1);
      end

      // Smallest sums, rounding to zero or to the smallest subnormal
      sums.push_back(1);
      sums.push_back(-1);
      sums.push_back(2);
      sums.push_back(-2);
      flush_sums(weights[index], 0);
    end
  endtask

  // Every weight sum from 0 to 16 x 1023 against a fixed and a random set
  task automatic weight_sweep();
    for (int weight = 0; weight <= 16368; weight++) begin
      logic [13:0] w;
      w = 14'(weight);
      if (weight == 0) begin
        sums = '{0, 1, -1, random_sum(14'd16368)};
        flush_sums(w, 0);
        continue;
      end

      // Largest quotient, one, the normal boundary, the smallest sums
      sums.push_back(longint'(w) * LIMIT);
      sums.push_back(-longint'(w) * LIMIT);
      sums.push_back(longint'(w) * LIMIT - 1);
      sums.push_back(longint'(w) << 14);
      sums.push_back(-(longint'(w) << 14));
      sums.push_back((longint'(w) << 14) + 1);
      sums.push_back((longint'(w) << 14) - 1);
      sums.push_back(longint'(w));
      sums.push_back(-longint'(w));
      sums.push_back(longint'(w) - 1);
      sums.push_back(longint'(w) + 1);
      sums.push_back(1);
      sums.push_back(-1);

      // Around the smallest subnormal and half of it
      add_near(1, -24, w, 1'b1);
      add_near(1, -25, w, 1'b1);

      // A random normal and a random subnormal midpoint
      add_near(2 * (1024 + random_below(1023)) + 1, int'(random_below(29)) - 25, w, 1'b1);
      add_near(2 * random_below(1024) + 1, -25, w, 1'b0);

      for (int index = 0; index < 4; index++) begin
        sums.push_back(random_sum(w));
      end
      flush_sums(w, 2);
    end
  endtask

  task automatic random_cases(int count, bit beyond_bound);
    for (int index = 0; index < count; index++) begin
      logic [13:0] w;
      w = random_weight();
      for (int channel = 0; channel < 4; channel++) begin
        if (beyond_bound) begin
          sums.push_back(longint'(next_random() >> (18 + random_below(46))));
          if (chance(50)) begin
            sums[sums.size() - 1] = -sums[sums.size() - 1];
          end
        end else begin
          sums.push_back(random_sum(w));
        end
      end
      flush_sums(w, 3);
    end
  endtask

  // Exact cases of the project, each sum in all four channels
  task automatic case_file(string path);
    int          file;
    int          fields;
    int          lines;
    string       line;
    string       label;
    logic [45:0] case_sum;
    logic [13:0] case_weight;
    logic [3:0]  case_nan;
    logic [15:0] case_expected;
    entry_t      entry;

    file = $fopen(path, "r");
    if (file == 0) begin
      fail($sformatf("cannot open %s", path));
      return;
    end
    lines = 0;
    while ($fgets(line, file) > 0) begin
      if (line.len() == 0 || line[0] == "#") begin
        continue;
      end
      fields = $sscanf(line, "%s %h %h %h %h", label, case_sum, case_weight, case_nan, case_expected);
      if (fields != 5) begin
        fail($sformatf("unparsed line in %s: %s", path, line));
        continue;
      end
      lines++;

      // The bench reference against the file
      if (reference_quotient(case_sum, case_weight, case_nan[0]) == case_expected) begin
        passed++;
      end else begin
        fail($sformatf("case %s: reference %04x, file %04x", label, reference_quotient(case_sum, case_weight,
                       case_nan[0]), case_expected));
      end

      entry.tag    = next_tag;
      entry.sum    = {4{case_sum}};
      entry.weight = case_weight;
      entry.nan    = {4{case_nan[0]}};
      pending.push_back(entry);
      next_tag++;
    end
    $fclose(file);
    if (lines == 0) begin
      fail($sformatf("no cases in %s", path));
    end
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    string cases;

    passed        = 0;
    failed        = 0;
    compute_reset = 1'b1;
    scan_enable   = 1'b0;
    repeat (4) @(posedge clk);
    @(negedge clk);
    compute_reset = 1'b0;

    directed_cases();
    run_phase("directed", 100, 100, 1'b0);

    weight_sweep();
    run_phase("weight sweep", 100, 100, 1'b1);

    random_cases(200000, 1'b0);
    run_phase("random", 100, 100, 1'b1);

    random_cases(50000, 1'b0);
    run_phase("random with stalls", 60, 35, 1'b0);

    random_cases(20000, 1'b0);
    run_phase("beyond the bound", 80, 80, 1'b0);

    // Reset in mid-traffic. Entries in flight are lost, the rest follow.
    random_cases(2000, 1'b0);
    phase         = "reset in traffic";
    valid_percent = 90;
    pop_percent   = 50;
    repeat (40) @(posedge clk);
    @(negedge clk);
    compute_reset = 1'b1;
    repeat (3) @(posedge clk);
    @(negedge clk);
    compute_reset = 1'b0;
    run_phase("reset in traffic", 90, 50, 1'b0);

    if (!$value$plusargs("cases=%s", cases)) begin
      fail("no +cases= file given");
    end else begin
      case_file(cases);
      run_phase("case file", 100, 100, 1'b0);
    end

    $display("normalizer NORM_CHANNELS=%0d: %0d passed, %0d failed", NORM_CHANNELS, passed, failed);
    $finish;
  end

endmodule

// ============================================================================
// Behavioral model of the kit clock gate cell, for simulation only
// ============================================================================

module ICGx2_ASAP7_75t_L (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  logic enable_latch;

  always_latch begin
    if (!CLK) begin
      enable_latch = ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latch;

endmodule
