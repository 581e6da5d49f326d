// ============================================================================
// completion_queue.sv: completed slots from both banks, in order
// ============================================================================

module completion_queue (
  input  logic              clk,
  input  logic              compute_reset,
  input  logic              scan_enable,
  input  logic [1:0]        write_valid,
  input  logic [1:0][15:0]  write_tag,
  input  logic [1:0][183:0] write_sum,
  input  logic [1:0][13:0]  write_weight,
  input  logic [1:0][3:0]   write_nan,
  output logic              entry_valid,
  input  logic              entry_ready,
  output logic [15:0]       entry_tag,
  output logic [183:0]      entry_sum,
  output logic [13:0]       entry_weight,
  output logic [3:0]        entry_nan,
  output logic [3:0]        queue_count
);

  // Ten entries in all: the head register that feeds the normalizer and
  // nine behind it.
  localparam int         ENTRIES = 10;
  localparam int         STORE   = ENTRIES - 1;
  localparam logic [3:0] LAST    = 4'(STORE - 1);

  // ==========================================================================
  // Pointers and counts
  // ==========================================================================

  // Every completion is written to the store, bank 0 first. The head takes
  // the oldest entry, straight from the bank when the store is empty, so an
  // entry reaches the normalizer one edge after its completion.
  logic [3:0] count_q;
  logic [3:0] count_next;
  logic [3:0] store_count_q;
  logic [3:0] write_pointer_q;
  logic [3:0] read_pointer_q;
  logic [3:0] second_pointer;
  logic [1:0] write_total;
  logic       head_valid_q;
  logic       head_load;
  logic       pop;

  assign write_total    = 2'(write_valid[0]) + 2'(write_valid[1]);
  assign second_pointer = (write_pointer_q == LAST) ? 4'd0 : write_pointer_q + 4'd1;
  assign pop            = head_valid_q & entry_ready;
  assign head_load      = (~head_valid_q | entry_ready) & ((store_count_q != 4'd0) | (|write_valid));
  assign count_next     = count_q + 4'(write_total) - 4'(pop);

  always_ff @(posedge clk) begin
    if (compute_reset) begin
      count_q         <= 4'd0;
      store_count_q   <= 4'd0;
      write_pointer_q <= 4'd0;
      read_pointer_q  <= 4'd0;
      head_valid_q    <= 1'b0;
    end else begin
      count_q       <= count_next;
      store_count_q <= store_count_q + 4'(write_total) - 4'(head_load);
      head_valid_q  <= head_load | (head_valid_q & ~entry_ready);
      if (write_total == 2'd1) begin
        write_pointer_q <= second_pointer;
      end else if (write_total == 2'd2) begin
        write_pointer_q <= (second_pointer == LAST) ? 4'd0 : second_pointer + 4'd1;
      end
      if (head_load) begin
        read_pointer_q <= (read_pointer_q == LAST) ? 4'd0 : read_pointer_q + 4'd1;
      end
    end
  end

  assign queue_count = count_q;

  // ==========================================================================
  // Store
  // ==========================================================================

  logic [217:0] bank_entry [2];
  logic [217:0] store_entry [STORE];

  assign bank_entry[0] = {write_tag[0], write_weight[0], write_nan[0], write_sum[0]};
  assign bank_entry[1] = {write_tag[1], write_weight[1], write_nan[1], write_sum[1]};

  for (genvar i = 0; i < STORE; i++) begin : store
    logic         from_bank0;
    logic         from_bank1;
    logic         entry_clock;
    logic [217:0] entry_q;

    assign from_bank0 = write_valid[0] & (write_pointer_q == 4'(i));
    assign from_bank1 = write_valid[1] & ((write_valid[0] ? second_pointer : write_pointer_q) == 4'(i));

    clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (from_bank0 | from_bank1),
      .test_enable (scan_enable),
      .gated_clk   (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      entry_q <= from_bank0 ? bank_entry[0] : bank_entry[1];
    end

    assign store_entry[i] = entry_q;
  end

  // ==========================================================================
  // Head register
  // ==========================================================================

  logic         head_clock;
  logic [217:0] head_q;

  clock_gate u_head_clock_gate (
    .clk         (clk),
    .enable      (head_load),
    .test_enable (scan_enable),
    .gated_clk   (head_clock)
  );

  always_ff @(posedge head_clock) begin
    if (store_count_q != 4'd0) begin
      head_q <= store_entry[read_pointer_q];
    end else if (write_valid[0]) begin
      head_q <= bank_entry[0];
    end else begin
      head_q <= bank_entry[1];
    end
  end

  assign entry_valid  = head_valid_q;
  assign entry_tag    = head_q[217:202];
  assign entry_weight = head_q[201:188];
  assign entry_nan    = head_q[187:184];
  assign entry_sum    = head_q[183:0];

endmodule
