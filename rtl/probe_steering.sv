// ============================================================================
// probe_steering.sv: bank choice, conflict and INIT holds
// ============================================================================

module probe_steering (
  input  logic             clk,
  input  logic             compute_reset,
  input  logic [1:0]       head_valid,
  input  logic [1:0][5:0]  head_slot,
  input  logic [1:0][9:0]  head_weight,
  input  logic [1:0][63:0] head_color,
  output logic [1:0]       head_pop,
  input  logic [1:0]       port_accept,
  input  logic [63:0]      slot_busy,
  input  logic [63:0]      slot_initializing,
  input  logic             pending_valid,
  input  logic [5:0]       pending_slot,
  input  logic [3:0]       queue_count,
  input  logic [1:0]       init_valid,
  input  logic [1:0][4:0]  init_address,
  input  logic [1:0]       write_port_free,
  output logic [1:0]       issue_valid,
  output logic [1:0][4:0]  issue_address,
  output logic [1:0][9:0]  issue_weight,
  output logic [1:0][63:0] issue_color,
  output logic [1:0]       probe_error,
  output logic             conflict_event,
  output logic [1:0]       probe_events
);

  // Six completions can be in flight ahead of an issue decision (P2, P1 and
  // the issuing pair in both banks), so the queue of ten must have six free.
  localparam logic [3:0] QUEUE_ISSUE_LIMIT = 4'd4;

  // ==========================================================================
  // Head probe status
  // ==========================================================================

  // A slot whose descriptor still waits in the skid register counts as
  // initializing, although its state turns only when the descriptor moves
  // to the INIT queue. A held probe is released in the cycle in which its
  // INIT is sure to be written (head of its INIT queue, bank P2 empty), and
  // reads the SRAM one edge after that write.
  logic [1:0] head_bank;
  logic [1:0] head_busy;
  logic [1:0] head_initializing;
  logic [1:0] head_released;
  logic [1:0] want;
  logic [1:0] bank_hold;
  logic [1:0] init_certain;

  assign init_certain = init_valid & write_port_free;

  for (genvar port = 0; port < 2; port++) begin : status
    assign head_bank[port]         = head_slot[port][0];
    assign head_busy[port]         = slot_busy[head_slot[port]];
    assign head_initializing[port] = slot_initializing[head_slot[port]] | (pending_valid & (pending_slot == head_slot[port]));
    assign head_released[port]     = init_certain[head_bank[port]] & (init_address[head_bank[port]] == head_slot[port][5:1]);
    assign want[port]              = head_valid[port] & (head_busy[port] | head_released[port]);
    assign probe_error[port]       = head_valid[port] & ~head_busy[port] & ~head_initializing[port];
  end

  // A held probe stops every new issue to its bank, so the bank drains and
  // its INIT queue gets write cycles.
  for (genvar bank = 0; bank < 2; bank++) begin : hold
    assign bank_hold[bank] = (head_valid[0] & head_initializing[0] & ~head_released[0] & (head_bank[0] == 1'(bank)))
                           | (head_valid[1] & head_initializing[1] & ~head_released[1] & (head_bank[1] == 1'(bank)));
  end

  // ==========================================================================
  // Issue
  // ==========================================================================

  logic       queue_open;
  logic [1:0] eligible;
  logic       conflict;
  logic       priority_q;
  logic [1:0] issue;

  assign queue_open  = queue_count <= QUEUE_ISSUE_LIMIT;
  assign eligible[0] = want[0] & ~bank_hold[head_bank[0]] & queue_open;
  assign eligible[1] = want[1] & ~bank_hold[head_bank[1]] & queue_open;
  assign conflict    = eligible[0] & eligible[1] & (head_bank[0] == head_bank[1]);
  assign issue[0]    = eligible[0] & ~(conflict & priority_q);
  assign issue[1]    = eligible[1] & ~(conflict & ~priority_q);

  // Priority alternates after each conflict, port 0 first after reset
  always_ff @(posedge clk) begin
    if (compute_reset) begin
      priority_q <= 1'b0;
    end else if (conflict) begin
      priority_q <= ~priority_q;
    end
  end

  assign head_pop       = issue | probe_error;
  assign conflict_event = conflict;
  assign probe_events   = {port_accept[0] & port_accept[1], port_accept[0] ^ port_accept[1]};

  // ==========================================================================
  // Bank inputs
  // ==========================================================================

  for (genvar bank = 0; bank < 2; bank++) begin : route
    logic from_port0;

    assign from_port0          = issue[0] & (head_bank[0] == 1'(bank));
    assign issue_valid[bank]   = from_port0 | (issue[1] & (head_bank[1] == 1'(bank)));
    assign issue_address[bank] = from_port0 ? head_slot[0][5:1] : head_slot[1][5:1];
    assign issue_weight[bank]  = from_port0 ? head_weight[0] : head_weight[1];
    assign issue_color[bank]   = from_port0 ? head_color[0] : head_color[1];
  end

endmodule
