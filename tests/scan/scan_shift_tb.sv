// ============================================================================
// scan_shift_tb.sv: scan shift through a column of netlist instances
// ============================================================================

`timescale 1ns/1ps

module scan_shift_tb;

  parameter int INSTANCES   = 4;
  parameter int CHAIN_FLOPS = 0;
  parameter int INVERSIONS  = 0;
  parameter int COMPARED    = 1024;

  localparam int LENGTH = INSTANCES * CHAIN_FLOPS;

  // ==========================================================================
  // Shift mode clocks
  // ==========================================================================

  reg clk     = 1'b0;
  reg reg_clk = 1'b0;

  always #5 clk = ~clk;
  always #5 reg_clk = ~reg_clk;

  // ==========================================================================
  // Column
  // ==========================================================================

  reg  scan_in        = 1'b0;
  reg  scan_enable_in = 1'b1;

  wire [INSTANCES:0] scan_link;
  wire [INSTANCES:0] enable_link;

  assign scan_link[0]   = scan_in;
  assign enable_link[0] = scan_enable_in;

  for (genvar i = 0; i < INSTANCES; i++) begin : g_column
    aniso_accumulator u_instance (
      .clk             (clk),
      .rst_n           (1'b1),
      .reg_clk         (reg_clk),
      .reg_rst_n       (1'b1),
      .strap_id        (i[1:0]),
      .desc_valid      (1'b0),
      .desc_ready      (),
      .desc_slot       (6'd0),
      .desc_count      (5'd1),
      .desc_tag        (16'd0),
      .probe0_valid    (1'b0),
      .probe0_ready    (),
      .probe0_slot     (6'd0),
      .probe0_weight   (10'd0),
      .probe0_color    (64'd0),
      .probe1_valid    (1'b0),
      .probe1_ready    (),
      .probe1_slot     (6'd0),
      .probe1_weight   (10'd0),
      .probe1_color    (64'd0),
      .texel_valid     (),
      .texel_ready     (1'b1),
      .texel_tag       (),
      .texel_color     (),
      .credit_valid    (),
      .credit_slot     (),
      .chain_in_req    (1'b0),
      .chain_in_write  (1'b0),
      .chain_in_addr   (8'd0),
      .chain_in_wdata  (32'd0),
      .chain_in_ack    (1'b0),
      .chain_in_rdata  (32'd0),
      .chain_out_req   (),
      .chain_out_write (),
      .chain_out_addr  (),
      .chain_out_wdata (),
      .chain_out_ack   (),
      .chain_out_rdata (),
      .scan_in         (scan_link[i]),
      .scan_enable_in  (enable_link[i]),
      .scan_out        (scan_link[i + 1]),
      .scan_enable_out (enable_link[i + 1])
    );
  end

  // ==========================================================================
  // Pattern
  // ==========================================================================

  // 32-bit maximal-length LFSR, one bit per shift cycle
  reg [31:0] lfsr = 32'hACE1_2468;
  reg        history [0:LENGTH + COMPARED];

  function automatic [31:0] lfsr_next(input [31:0] value);
    lfsr_next = {value[30:0], value[31] ^ value[21] ^ value[1] ^ value[0]};
  endfunction

  // ==========================================================================
  // Shift and compare
  // ==========================================================================

  // The first instance alone is checked at its own scan_out over a full
  // load and unload of its chain, the column at the last scan_out.
  int passed = 0;
  int failed = 0;
  int cycle;
  int mismatches [2] = '{0, 0};
  int unknowns   [2] = '{0, 0};
  int compared   [2] = '{0, 0};
  int first_bad  [2] = '{-1, -1};

  task automatic compare(input int tap, input int instances, input reg observed);
    int delay;
    reg expected;
    delay = instances * CHAIN_FLOPS;
    if (cycle < delay) return;
    expected = history[cycle - delay] ^ ((instances * INVERSIONS) % 2);
    compared[tap]++;
    if ($isunknown(observed)) begin
      unknowns[tap]++;
      if (first_bad[tap] < 0) first_bad[tap] = cycle;
    end else if (observed !== expected) begin
      mismatches[tap]++;
      if (first_bad[tap] < 0) first_bad[tap] = cycle;
    end
  endtask

  task automatic score(input int tap, input string name, input int instances);
    $display("%s_instances: %0d", name, instances);
    $display("%s_chain_length: %0d", name, instances * CHAIN_FLOPS);
    $display("%s_compared_bits: %0d", name, compared[tap]);
    $display("%s_mismatches: %0d", name, mismatches[tap]);
    $display("%s_unknown_bits: %0d", name, unknowns[tap]);
    if (first_bad[tap] >= 0) begin
      $display("%s_first_bad_cycle: %0d", name, first_bad[tap]);
    end
    if (compared[tap] > 0 && mismatches[tap] == 0 && unknowns[tap] == 0) begin
      $display("PASS %s", name);
      passed++;
    end else begin
      $display("FAIL %s", name);
      failed++;
    end
  endtask

  initial begin
    if (CHAIN_FLOPS <= 0) begin
      $display("FAIL chain length not given");
      $display("0 passed, 1 failed");
      $finish;
    end

    // Bit k enters before rising edge k and leaves a scan_out before edge
    // k + length, because the lockup latches add half cycles only
    for (cycle = 0; cycle < LENGTH + COMPARED; cycle++) begin
      @(negedge clk);
      #1;
      compare(0, 1, scan_link[1]);
      compare(1, INSTANCES, scan_link[INSTANCES]);
      history[cycle] = lfsr[0];
      scan_in = lfsr[0];
      lfsr = lfsr_next(lfsr);
    end

    $display("shift_cycles: %0d", LENGTH + COMPARED);
    score(0, "single", 1);
    score(1, "column", INSTANCES);
    $display("enable_out: %b", enable_link[INSTANCES]);
    if (enable_link[INSTANCES] === 1'b1) begin
      passed++;
    end else begin
      $display("FAIL scan_enable_out of the column is not 1");
      failed++;
    end
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
