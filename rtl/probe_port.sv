// ============================================================================
// probe_port.sv: two-entry skid register of one probe port
// ============================================================================

module probe_port (
  input  logic        clk,
  input  logic        compute_reset,
  input  logic        probe_valid,
  input  logic [5:0]  probe_slot,
  input  logic [9:0]  probe_weight,
  input  logic [63:0] probe_color,
  output logic        ready_register,
  output logic        accept,
  output logic        head_valid,
  output logic [5:0]  head_slot,
  output logic [9:0]  head_weight,
  output logic [63:0] head_color,
  input  logic        head_pop
);

  // ==========================================================================
  // Occupancy
  // ==========================================================================

  logic       ready_q;
  logic [1:0] count_q;
  logic [1:0] count_next;

  assign accept     = probe_valid & ready_q;
  assign count_next = count_q + 2'(accept) - 2'(head_pop);

  // Ready resets high so that a probe can transfer in the first cycle after
  // reset; the reset gate at the pin covers the reset cycles.
  always_ff @(posedge clk) begin
    if (compute_reset) begin
      count_q <= 2'd0;
      ready_q <= 1'b1;
    end else begin
      count_q <= count_next;
      ready_q <= count_next != 2'd2;
    end
  end

  // ==========================================================================
  // Entries
  // ==========================================================================

  // The head entry is always entry 0, so the steering reads a register
  // directly. A pop moves entry 1 or the arriving probe forward.
  logic [79:0] head_q;
  logic [79:0] second_q;
  logic [79:0] arriving;
  logic        head_load;
  logic        second_load;

  assign arriving    = {probe_slot, probe_weight, probe_color};
  assign head_load   = (count_q == 2'd0) | head_pop;
  assign second_load = accept & (count_q - 2'(head_pop) == 2'd1);

  always_ff @(posedge clk) begin
    if (head_load) begin
      head_q <= (count_q == 2'd2) ? second_q : arriving;
    end
    if (second_load) begin
      second_q <= arriving;
    end
  end

  assign head_valid     = count_q != 2'd0;
  assign head_slot      = head_q[79:74];
  assign head_weight    = head_q[73:64];
  assign head_color     = head_q[63:0];
  assign ready_register = ready_q;

endmodule
