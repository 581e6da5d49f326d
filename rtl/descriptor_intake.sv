// ============================================================================
// descriptor_intake.sv: descriptor skid register and INIT queues
// ============================================================================

module descriptor_intake (
  input  logic             clk,
  input  logic             compute_reset,
  input  logic             desc_valid,
  input  logic [5:0]       desc_slot,
  input  logic [4:0]       desc_count,
  input  logic [15:0]      desc_tag,
  output logic             ready_register,
  output logic             descriptor_event,
  output logic             pending_valid,
  output logic [5:0]       pending_slot,
  output logic [4:0]       pending_count,
  input  logic             pending_legal,
  output logic             pending_push,
  output logic [1:0]       init_valid,
  output logic [1:0][4:0]  init_address,
  output logic [1:0][4:0]  init_count,
  output logic [1:0][15:0] init_tag,
  input  logic [1:0]       init_write
);

  localparam int QUEUE_DEPTH = 4;

  // ==========================================================================
  // Skid register
  // ==========================================================================

  logic        ready_q;
  logic        pending_valid_q;
  logic [5:0]  pending_slot_q;
  logic [4:0]  pending_count_q;
  logic [15:0] pending_tag_q;
  logic        accept;
  logic        pending_bank;
  logic        pending_leave;
  logic [1:0]  queue_room;

  assign accept        = desc_valid & ready_q;
  assign pending_bank  = pending_slot_q[0];
  assign pending_push  = pending_valid_q & pending_legal & queue_room[pending_bank];
  assign pending_leave = pending_valid_q & (~pending_legal | queue_room[pending_bank]);

  always_ff @(posedge clk) begin
    if (compute_reset) begin
      pending_valid_q <= 1'b0;
    end else if (accept) begin
      pending_valid_q <= 1'b1;
    end else if (pending_leave) begin
      pending_valid_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      pending_slot_q  <= desc_slot;
      pending_count_q <= desc_count;
      pending_tag_q   <= desc_tag;
    end
  end

  assign pending_valid    = pending_valid_q;
  assign pending_slot     = pending_slot_q;
  assign pending_count    = pending_count_q;
  assign descriptor_event = accept;

  // ==========================================================================
  // INIT queues, one per bank
  // ==========================================================================

  logic [1:0][2:0] queue_count_q;
  logic [1:0][2:0] queue_count_next;
  logic [1:0][1:0] read_pointer_q;
  logic [1:0][1:0] write_pointer_q;
  logic [1:0]      queue_push;

  for (genvar bank = 0; bank < 2; bank++) begin : queue

    logic [4:0]  address_q [QUEUE_DEPTH];
    logic [4:0]  count_q   [QUEUE_DEPTH];
    logic [15:0] tag_q     [QUEUE_DEPTH];

    assign queue_push[bank]       = pending_push & (pending_bank == 1'(bank));
    assign queue_room[bank]       = queue_count_q[bank] != 3'(QUEUE_DEPTH);
    assign queue_count_next[bank] = queue_count_q[bank] + 3'(queue_push[bank]) - 3'(init_write[bank]);

    always_ff @(posedge clk) begin
      if (compute_reset) begin
        queue_count_q[bank]   <= 3'd0;
        read_pointer_q[bank]  <= 2'd0;
        write_pointer_q[bank] <= 2'd0;
      end else begin
        queue_count_q[bank] <= queue_count_next[bank];
        if (queue_push[bank]) begin
          write_pointer_q[bank] <= write_pointer_q[bank] + 2'd1;
        end
        if (init_write[bank]) begin
          read_pointer_q[bank] <= read_pointer_q[bank] + 2'd1;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (queue_push[bank]) begin
        address_q[write_pointer_q[bank]] <= pending_slot_q[5:1];
        count_q[write_pointer_q[bank]]   <= pending_count_q;
        tag_q[write_pointer_q[bank]]     <= pending_tag_q;
      end
    end

    assign init_valid[bank]   = queue_count_q[bank] != 3'd0;
    assign init_address[bank] = address_q[read_pointer_q[bank]];
    assign init_count[bank]   = count_q[read_pointer_q[bank]];
    assign init_tag[bank]     = tag_q[read_pointer_q[bank]];

  end

  // ==========================================================================
  // Ready
  // ==========================================================================

  // Ready is set for the next cycle only when the descriptor held then is
  // sure to leave in that cycle, since only its own push fills a queue. It
  // resets high so that a descriptor can transfer in the first cycle after
  // reset; the reset gate at the pin covers the reset cycles.
  logic       pending_valid_next;
  logic       pending_bank_next;
  logic [1:0] room_next;

  assign pending_valid_next = accept | (pending_valid_q & ~pending_leave);
  assign pending_bank_next  = accept ? desc_slot[0] : pending_bank;
  assign room_next[0]       = queue_count_next[0] != 3'(QUEUE_DEPTH);
  assign room_next[1]       = queue_count_next[1] != 3'(QUEUE_DEPTH);

  always_ff @(posedge clk) begin
    if (compute_reset) begin
      ready_q <= 1'b1;
    end else begin
      ready_q <= ~pending_valid_next | room_next[pending_bank_next];
    end
  end

  assign ready_register = ready_q;

endmodule
