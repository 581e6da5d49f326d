// ============================================================================
// slot_credit.sv: slot states, credit issue and protocol errors
// ============================================================================

module slot_credit (
  input  logic            clk,
  input  logic            compute_reset,
  input  logic            enable,
  input  logic [6:0]      slot_limit,
  output logic            credit_register,
  output logic [5:0]      credit_slot,
  input  logic            pending_valid,
  input  logic [5:0]      pending_slot,
  input  logic [4:0]      pending_count,
  output logic            pending_legal,
  input  logic            pending_push,
  input  logic [1:0]      init_write,
  input  logic [1:0][4:0] init_address,
  input  logic [1:0]      complete_valid,
  input  logic [1:0][4:0] complete_address,
  input  logic [1:0]      probe_error,
  input  logic [1:0][5:0] probe_slot,
  input  logic [1:0]      late_error,
  output logic [63:0]     slot_busy,
  output logic [63:0]     slot_initializing,
  output logic [6:0]      active_slots,
  output logic [2:0]      error_events,
  output logic            first_error_valid,
  output logic [1:0]      first_error_case,
  output logic [5:0]      first_error_slot
);

  localparam logic [1:0] FREE         = 2'd0;
  localparam logic [1:0] CREDITED     = 2'd1;
  localparam logic [1:0] INITIALIZING = 2'd2;
  localparam logic [1:0] BUSY         = 2'd3;

  logic [63:0][1:0] state_q;
  logic [63:0]      slot_free;
  logic [63:0]      slot_credited;

  for (genvar slot = 0; slot < 64; slot++) begin : decode
    assign slot_free[slot]         = state_q[slot] == FREE;
    assign slot_credited[slot]     = state_q[slot] == CREDITED;
    assign slot_initializing[slot] = state_q[slot] == INITIALIZING;
    assign slot_busy[slot]         = state_q[slot] == BUSY;
  end

  // ==========================================================================
  // Credit choice
  // ==========================================================================

  // Lowest free slot below the limit, through a log-depth prefix OR so that
  // the choice does not ripple across 64 slots.
  logic [63:0] candidate;
  logic [63:0] lower_candidate;
  logic [63:0] credit_onehot;
  logic [5:0]  lowest_slot;
  logic        credit_issue;

  always_comb begin
    for (int i = 0; i < 64; i++) begin
      candidate[i] = slot_free[i] & (7'(i) < slot_limit);
    end
  end

  always_comb begin
    lower_candidate = candidate << 1;
    for (int level = 0; level < 6; level++) begin
      lower_candidate = lower_candidate | (lower_candidate << (1 << level));
    end
  end

  assign credit_issue  = enable & (|candidate);
  assign credit_onehot = candidate & ~lower_candidate & {64{enable}};

  always_comb begin
    for (int bit_index = 0; bit_index < 6; bit_index++) begin
      lowest_slot[bit_index] = 1'b0;
      for (int i = 0; i < 64; i++) begin
        if (((i >> bit_index) & 1) == 1) begin
          lowest_slot[bit_index] = lowest_slot[bit_index] | credit_onehot[i];
        end
      end
    end
  end

  logic       credit_valid_q;
  logic [5:0] credit_slot_q;

  always_ff @(posedge clk) begin
    if (compute_reset) begin
      credit_valid_q <= 1'b0;
    end else begin
      credit_valid_q <= credit_issue;
    end
  end

  always_ff @(posedge clk) begin
    if (credit_issue) begin
      credit_slot_q <= lowest_slot;
    end
  end

  assign credit_register = credit_valid_q;
  assign credit_slot     = credit_slot_q;

  // ==========================================================================
  // Descriptor check
  // ==========================================================================

  logic count_legal;
  logic descriptor_error;

  assign count_legal      = (pending_count != 5'd0) & (~pending_count[4] | (pending_count[3:0] == 4'd0));
  assign pending_legal    = slot_credited[pending_slot] & count_legal;
  assign descriptor_error = pending_valid & ~pending_legal;

  // ==========================================================================
  // Slot states
  // ==========================================================================

  // At most one event reaches a slot in a cycle: a credit needs a free slot,
  // a push a credited one, an INIT an initializing one and a completion a
  // busy one.
  always_ff @(posedge clk) begin
    for (int i = 0; i < 64; i++) begin
      if (compute_reset) begin
        state_q[i] <= FREE;
      end else if (credit_onehot[i]) begin
        state_q[i] <= CREDITED;
      end else if (pending_push & (pending_slot == 6'(i))) begin
        state_q[i] <= INITIALIZING;
      end else if (init_write[i%2] & (init_address[i%2] == 5'(i/2))) begin
        state_q[i] <= BUSY;
      end else if (complete_valid[i%2] & (complete_address[i%2] == 5'(i/2))) begin
        state_q[i] <= FREE;
      end
    end
  end

  // ==========================================================================
  // Status and errors
  // ==========================================================================

  logic [6:0] active_q;

  always_ff @(posedge clk) begin
    if (compute_reset) begin
      active_q <= 7'd0;
    end else begin
      active_q <= active_q + 7'(pending_push) - 7'(complete_valid[0]) - 7'(complete_valid[1]);
    end
  end

  assign active_slots = active_q;

  assign error_events = 3'(descriptor_error)
                      + 3'(probe_error[0])
                      + 3'(probe_error[1])
                      + 3'(late_error[0])
                      + 3'(late_error[1]);

  // ==========================================================================
  // First error of the cycle
  // ==========================================================================

  // The lowest case wins, then the lowest slot. A descriptor that is wrong
  // in both slot state and count is a case 0 error.
  logic [5:0] probe_error_slot;
  logic [5:0] late_error_slot;
  logic       probe_first;
  logic       late_first;

  assign probe_first      = probe_error[0] & (~probe_error[1] | (probe_slot[0] <= probe_slot[1]));
  assign probe_error_slot = probe_first ? probe_slot[0] : probe_slot[1];
  assign late_first       = late_error[0] & (~late_error[1] | (complete_address[0] <= complete_address[1]));
  assign late_error_slot  = late_first ? {complete_address[0], 1'b0} : {complete_address[1], 1'b1};

  always_comb begin
    first_error_valid = 1'b1;
    first_error_case  = 2'd0;
    first_error_slot  = 6'd0;
    if (descriptor_error) begin
      first_error_case = slot_credited[pending_slot] ? 2'd1 : 2'd0;
      first_error_slot = pending_slot;
    end else if (|probe_error) begin
      first_error_case = 2'd2;
      first_error_slot = probe_error_slot;
    end else if (|late_error) begin
      first_error_case = 2'd3;
      first_error_slot = late_error_slot;
    end else begin
      first_error_valid = 1'b0;
    end
  end

endmodule
