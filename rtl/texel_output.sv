// ============================================================================
// texel_output.sv: output FIFO and texel port
// ============================================================================

module texel_output #(
  parameter int FIFO_DEPTH = 8
) (
  input  logic        clk,
  input  logic        compute_reset,
  input  logic        scan_enable,
  input  logic        result_valid,
  input  logic [15:0] result_tag,
  input  logic [63:0] result_color,
  input  logic        texel_ready,
  output logic        valid_register,
  output logic [15:0] texel_tag,
  output logic [63:0] texel_color,
  output logic [3:0]  fifo_count,
  output logic        texel_event,
  output logic        stall_event
);

  // The output register counts as one of the FIFO_DEPTH entries, so the
  // store behind it holds one fewer. The pointers suit a depth of 2 to 9.
  localparam int         STORE = FIFO_DEPTH - 1;
  localparam logic [2:0] LAST  = 3'(STORE - 1);

  // ==========================================================================
  // Pointers and counts
  // ==========================================================================

  // Every result is written to the store. The output register takes the
  // oldest entry, straight from the normalizer when the store is empty.
  // texel_ready drives only the output register load and the pop; the
  // store write never depends on it.
  logic       valid_q;
  logic [3:0] count_q;
  logic [2:0] store_count_q;
  logic [2:0] write_pointer_q;
  logic [2:0] read_pointer_q;
  logic       pop;
  logic       output_load;
  logic       store_empty;

  assign store_empty = store_count_q == 3'd0;
  assign pop         = valid_q & texel_ready;
  assign output_load = (~valid_q | texel_ready) & (~store_empty | result_valid);

  always_ff @(posedge clk) begin
    if (compute_reset) begin
      valid_q         <= 1'b0;
      count_q         <= 4'd0;
      store_count_q   <= 3'd0;
      write_pointer_q <= 3'd0;
      read_pointer_q  <= 3'd0;
    end else begin
      valid_q       <= output_load | (valid_q & ~texel_ready);
      count_q       <= count_q + 4'(result_valid) - 4'(pop);
      store_count_q <= store_count_q + 3'(result_valid) - 3'(output_load);
      if (result_valid) begin
        write_pointer_q <= (write_pointer_q == LAST) ? 3'd0 : write_pointer_q + 3'd1;
      end
      if (output_load) begin
        read_pointer_q <= (read_pointer_q == LAST) ? 3'd0 : read_pointer_q + 3'd1;
      end
    end
  end

  assign fifo_count = count_q;

  // ==========================================================================
  // Store
  // ==========================================================================

  logic [79:0] store_entry [STORE];

  for (genvar i = 0; i < STORE; i++) begin : store
    logic        entry_clock;
    logic [79:0] entry_q;

    clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (result_valid & (write_pointer_q == 3'(i))),
      .test_enable (scan_enable),
      .gated_clk   (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      entry_q <= {result_tag, result_color};
    end

    assign store_entry[i] = entry_q;
  end

  // ==========================================================================
  // Output register
  // ==========================================================================

  logic [79:0] output_q;

  always_ff @(posedge clk) begin
    if (output_load) begin
      output_q <= store_empty ? {result_tag, result_color} : store_entry[read_pointer_q];
    end
  end

  assign valid_register = valid_q;
  assign texel_tag      = output_q[79:64];
  assign texel_color    = output_q[63:0];
  assign texel_event    = pop;
  assign stall_event    = valid_q & ~texel_ready;

endmodule
