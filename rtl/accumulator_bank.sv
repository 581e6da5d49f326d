// ============================================================================
// accumulator_bank.sv: SRAM accumulator pipeline of one slot parity
// ============================================================================

module accumulator_bank (
  input  logic         clk,
  input  logic         compute_reset,
  input  logic         scan_enable,
  input  logic         issue_valid,
  input  logic [4:0]   issue_address,
  input  logic [9:0]   issue_weight,
  input  logic [63:0]  issue_color,
  input  logic         init_valid,
  input  logic [4:0]   init_address,
  input  logic [4:0]   init_count,
  input  logic [15:0]  init_tag,
  output logic         init_write,
  output logic         write_port_free,
  output logic         complete_valid,
  output logic [4:0]   complete_address,
  output logic [15:0]  complete_tag,
  output logic [183:0] complete_sum,
  output logic [13:0]  complete_weight,
  output logic [3:0]   complete_nan,
  output logic         late_error
);

  // ==========================================================================
  // Stage clocks
  // ==========================================================================

  logic stage1_clock;
  logic stage2_clock;
  logic writeback_clock;
  logic stage1_valid_q;
  logic stage2_valid_q;

  clock_gate u_stage1_clock_gate (
    .clk         (clk),
    .enable      (issue_valid),
    .test_enable (scan_enable),
    .gated_clk   (stage1_clock)
  );

  clock_gate u_stage2_clock_gate (
    .clk         (clk),
    .enable      (stage1_valid_q),
    .test_enable (scan_enable),
    .gated_clk   (stage2_clock)
  );

  clock_gate u_writeback_clock_gate (
    .clk         (clk),
    .enable      (stage2_valid_q),
    .test_enable (scan_enable),
    .gated_clk   (writeback_clock)
  );

  // ==========================================================================
  // P1: product and SRAM read address
  // ==========================================================================

  logic [4:0]  stage1_address_q;
  logic [9:0]  stage1_weight_q;
  logic [63:0] stage1_color_q;

  always_ff @(posedge clk) begin
    if (compute_reset) begin
      stage1_valid_q <= 1'b0;
    end else begin
      stage1_valid_q <= issue_valid;
    end
  end

  always_ff @(posedge stage1_clock) begin
    stage1_address_q <= issue_address;
    stage1_weight_q  <= issue_weight;
    stage1_color_q   <= issue_color;
  end

  logic [3:0][44:0] product_magnitude;
  logic [3:0]       product_negative;
  logic [3:0]       product_not_finite;

  // ==========================================================================
  // First probe after INIT
  // ==========================================================================

  // A slot stays fresh from its INIT until its first probe passes P1. That
  // probe adds to zero instead of the stale channel words, so an INIT writes
  // only the meta word. The flag is kept per slot and registered into P2, so
  // the zero select does not wait for the arrival count from the SRAM.
  logic [31:0] fresh_q;

  always_ff @(posedge clk) begin
    for (int i = 0; i < 32; i++) begin
      if (init_write & (init_address == 5'(i))) begin
        fresh_q[i] <= 1'b1;
      end else if (stage1_valid_q & (stage1_address_q == 5'(i))) begin
        fresh_q[i] <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // P2 registers
  // ==========================================================================

  // A probe one cycle behind another of its slot reads the SRAM at the edge
  // where that result is written, so it takes the write-back register.
  logic [4:0]       stage2_address_q;
  logic             stage2_bypass_q;
  logic             stage2_first_q;
  logic [9:0]       stage2_weight_q;
  logic [3:0][44:0] stage2_magnitude_q;
  logic [3:0]       stage2_negative_q;
  logic [3:0]       stage2_not_finite_q;

  always_ff @(posedge clk) begin
    if (compute_reset) begin
      stage2_valid_q <= 1'b0;
    end else begin
      stage2_valid_q <= stage1_valid_q;
    end
  end

  always_ff @(posedge stage2_clock) begin
    stage2_address_q    <= stage1_address_q;
    stage2_bypass_q     <= stage2_valid_q & (stage2_address_q == stage1_address_q);
    stage2_first_q      <= fresh_q[stage1_address_q];
    stage2_weight_q     <= stage1_weight_q;
    stage2_magnitude_q  <= product_magnitude;
    stage2_negative_q   <= product_negative;
    stage2_not_finite_q <= product_not_finite;
  end

  // ==========================================================================
  // Meta word
  // ==========================================================================

  logic [45:0] meta_read_data;
  logic [45:0] meta_write_data;
  logic [4:0]  meta_write_address;
  logic        meta_write_enable;
  logic [43:0] writeback_meta_q;
  logic [43:0] stored_meta;
  logic [13:0] stored_weight;
  logic [4:0]  stored_arrival;
  logic [4:0]  stored_expected;
  logic [15:0] stored_tag;
  logic [3:0]  stored_nan;
  logic [13:0] new_weight;
  logic [4:0]  new_arrival;
  logic [3:0]  new_nan;
  logic [43:0] new_meta;

  assign stored_meta     = stage2_bypass_q ? writeback_meta_q : meta_read_data[43:0];
  assign stored_weight   = stored_meta[13:0];
  assign stored_arrival  = stored_meta[18:14];
  assign stored_expected = stored_meta[23:19];
  assign stored_tag      = stored_meta[39:24];
  assign stored_nan      = stored_meta[43:40];

  assign new_weight    = stored_weight + {4'd0, stage2_weight_q};
  assign new_arrival   = stored_arrival + 5'd1;
  assign new_nan       = stored_nan | stage2_not_finite_q;
  assign new_meta      = {new_nan, stored_tag, stored_expected, new_arrival, new_weight};

  // ==========================================================================
  // Completion and late drop
  // ==========================================================================

  // The steering checks a slot one cycle before P1, so up to two extra
  // probes pass after the completing one. They would read a stale word and
  // complete again, so they are dropped here.
  logic [1:0]      completed_valid_q;
  logic [1:0][4:0] completed_address_q;
  logic            recently_completed;
  logic            kept;
  logic            complete_test;
  logic            accumulate_write;

  assign recently_completed = (completed_valid_q[0] & (completed_address_q[0] == stage2_address_q))
                            | (completed_valid_q[1] & (completed_address_q[1] == stage2_address_q));
  assign kept               = stage2_valid_q & ~recently_completed;
  assign complete_test      = new_arrival == stored_expected;
  assign accumulate_write   = kept & ~complete_test;
  assign complete_valid     = kept & complete_test;
  assign late_error         = stage2_valid_q & recently_completed;

  always_ff @(posedge clk) begin
    if (compute_reset) begin
      completed_valid_q <= 2'b00;
    end else begin
      completed_valid_q <= {completed_valid_q[0], complete_valid};
    end
  end

  always_ff @(posedge clk) begin
    completed_address_q <= {completed_address_q[0], stage2_address_q};
  end

  // ==========================================================================
  // Meta SRAM and INIT
  // ==========================================================================

  assign init_write         = init_valid & ~accumulate_write;
  assign write_port_free    = ~stage2_valid_q;
  assign meta_write_enable  = accumulate_write | init_valid;
  assign meta_write_address = accumulate_write ? stage2_address_q : init_address;
  assign meta_write_data    = accumulate_write ? {2'b00, new_meta} : {6'd0, init_tag, init_count, 5'd0, 14'd0};

  sram_2port_32x46 u_meta_sram (
    .clk           (clk),
    .read_enable   (stage1_valid_q),
    .read_address  (stage1_address_q),
    .read_data     (meta_read_data),
    .write_enable  (meta_write_enable),
    .write_address (meta_write_address),
    .write_data    (meta_write_data)
  );

  // ==========================================================================
  // Channels
  // ==========================================================================

  logic [3:0][45:0] new_sum;
  logic [3:0][45:0] writeback_sum_q;

  for (genvar c = 0; c < 4; c++) begin : channel
    logic [45:0] read_data;
    logic [45:0] stored_sum;
    logic [45:0] base;
    logic [45:0] addend;

    probe_product u_product (
      .weight     (stage1_weight_q),
      .color      (stage1_color_q[16*c+15:16*c]),
      .magnitude  (product_magnitude[c]),
      .negative   (product_negative[c]),
      .not_finite (product_not_finite[c])
    );

    sram_2port_32x46 u_sram (
      .clk           (clk),
      .read_enable   (stage1_valid_q),
      .read_address  (stage1_address_q),
      .read_data     (read_data),
      .write_enable  (accumulate_write),
      .write_address (stage2_address_q),
      .write_data    (new_sum[c])
    );

    // Add or subtract the magnitude as a carry-in, one adder per channel
    assign stored_sum = stage2_bypass_q ? writeback_sum_q[c] : read_data;
    assign base       = stage2_first_q ? 46'd0 : stored_sum;
    assign addend     = {1'b0, stage2_magnitude_q[c]} ^ {46{stage2_negative_q[c]}};
    assign new_sum[c] = base + addend + 46'(stage2_negative_q[c]);
  end

  // ==========================================================================
  // Write-back register
  // ==========================================================================

  always_ff @(posedge writeback_clock) begin
    writeback_sum_q  <= new_sum;
    writeback_meta_q <= new_meta;
  end

  // ==========================================================================
  // Completion entry
  // ==========================================================================

  assign complete_address = stage2_address_q;
  assign complete_tag     = stored_tag;
  assign complete_sum     = new_sum;
  assign complete_weight  = new_weight;
  assign complete_nan     = new_nan;

endmodule
