// ============================================================================
// register_file.sv: control, slot limit, status and event counters
// ============================================================================

module register_file (
  input  logic        clk,
  input  logic        compute_reset,
  input  logic        access_valid,
  input  logic        access_write,
  input  logic [5:0]  access_address,
  input  logic [31:0] access_write_data,
  output logic [31:0] access_read_data,
  output logic        enable,
  output logic [6:0]  slot_limit,
  input  logic [6:0]  active_slots,
  input  logic [3:0]  queue_count,
  input  logic        descriptor_event,
  input  logic [1:0]  probe_events,
  input  logic        texel_event,
  input  logic        conflict_event,
  input  logic        stall_event,
  input  logic [2:0]  error_events,
  input  logic        first_error_valid,
  input  logic [1:0]  first_error_case,
  input  logic [5:0]  first_error_slot
);

  // ==========================================================================
  // Addresses
  // ==========================================================================

  localparam logic [5:0] CONTROL     = 6'h00;
  localparam logic [5:0] SLOT_LIMIT  = 6'h01;
  localparam logic [5:0] STATUS      = 6'h02;
  localparam logic [5:0] DESCRIPTORS = 6'h04;
  localparam logic [5:0] PROBES      = 6'h05;
  localparam logic [5:0] TEXELS      = 6'h06;
  localparam logic [5:0] CONFLICTS   = 6'h07;
  localparam logic [5:0] STALLS      = 6'h08;
  localparam logic [5:0] ERRORS      = 6'h09;
  localparam logic [5:0] ERROR_INFO  = 6'h0A;

  localparam int COUNTERS = 6;

  // ==========================================================================
  // Write decode
  // ==========================================================================

  logic                write_access;
  logic                control_write;
  logic                slot_limit_write;
  logic [COUNTERS-1:0] counter_write;
  logic                error_info_write;

  assign write_access     = access_valid & access_write;
  assign control_write    = write_access & (access_address == CONTROL);
  assign slot_limit_write = write_access & (access_address == SLOT_LIMIT);
  assign error_info_write = write_access & (access_address == ERROR_INFO);

  always_comb begin
    for (int i = 0; i < COUNTERS; i++) begin
      counter_write[i] = write_access & (access_address == DESCRIPTORS + 6'(i));
    end
  end

  // ==========================================================================
  // Control and slot limit
  // ==========================================================================

  logic       enable_q;
  logic [6:0] slot_limit_q;

  always_ff @(posedge clk) begin
    if (compute_reset) begin
      enable_q     <= 1'b0;
      slot_limit_q <= 7'd64;
    end else begin
      if (control_write) begin
        enable_q <= access_write_data[0];
      end
      if (slot_limit_write) begin
        slot_limit_q <= access_write_data[6:0];
      end
    end
  end

  assign enable = enable_q;

  // The stored limit reads back as written, and anything above 64 is
  // clamped only on its way to the credit logic.
  assign slot_limit = (slot_limit_q > 7'd64) ? 7'd64 : slot_limit_q;

  // ==========================================================================
  // Event registers
  // ==========================================================================

  // Events are registered before the counter adders, because several of
  // them are decoded late in their cycle. The write flag of a counter drops
  // the registered event of its write cycle, so a loaded value never counts
  // an event of that cycle.
  logic [2:0]          event_q [COUNTERS];
  logic [COUNTERS-1:0] written_q;

  always_ff @(posedge clk) begin
    if (compute_reset) begin
      for (int i = 0; i < COUNTERS; i++) begin
        event_q[i] <= 3'd0;
      end
      written_q <= '0;
    end else begin
      event_q[0] <= {2'b00, descriptor_event};
      event_q[1] <= {1'b0, probe_events};
      event_q[2] <= {2'b00, texel_event};
      event_q[3] <= {2'b00, conflict_event};
      event_q[4] <= {2'b00, stall_event};
      event_q[5] <= error_events;
      written_q  <= counter_write;
    end
  end

  // ==========================================================================
  // Event counters
  // ==========================================================================

  logic [31:0] counter_q [COUNTERS];

  always_ff @(posedge clk) begin
    for (int i = 0; i < COUNTERS; i++) begin
      if (compute_reset) begin
        counter_q[i] <= 32'd0;
      end else if (counter_write[i]) begin
        counter_q[i] <= access_write_data;
      end else if (!written_q[i]) begin
        counter_q[i] <= counter_q[i] + {29'd0, event_q[i]};
      end
    end
  end

  // ==========================================================================
  // First error
  // ==========================================================================

  // The first error is registered like a counter event, so a write drops the
  // errors of its own cycle exactly as it drops counter events.
  logic       error_seen_q;
  logic [1:0] error_seen_case_q;
  logic [5:0] error_seen_slot_q;
  logic       error_info_written_q;
  logic       error_info_valid_q;
  logic [1:0] error_info_case_q;
  logic [5:0] error_info_slot_q;

  always_ff @(posedge clk) begin
    if (compute_reset) begin
      error_seen_q         <= 1'b0;
      error_info_written_q <= 1'b0;
    end else begin
      error_seen_q         <= first_error_valid;
      error_info_written_q <= error_info_write;
    end
  end

  always_ff @(posedge clk) begin
    error_seen_case_q <= first_error_case;
    error_seen_slot_q <= first_error_slot;
  end

  always_ff @(posedge clk) begin
    if (compute_reset | error_info_write) begin
      error_info_valid_q <= 1'b0;
      error_info_case_q  <= 2'd0;
      error_info_slot_q  <= 6'd0;
    end else if (error_seen_q & ~error_info_written_q & ~error_info_valid_q) begin
      error_info_valid_q <= 1'b1;
      error_info_case_q  <= error_seen_case_q;
      error_info_slot_q  <= error_seen_slot_q;
    end
  end

  // ==========================================================================
  // Read data
  // ==========================================================================

  always_comb begin
    case (access_address)
      CONTROL:     access_read_data = {31'd0, enable_q};
      SLOT_LIMIT:  access_read_data = {25'd0, slot_limit_q};
      STATUS:      access_read_data = {20'd0, queue_count, 1'b0, active_slots};
      DESCRIPTORS: access_read_data = counter_q[0];
      PROBES:      access_read_data = counter_q[1];
      TEXELS:      access_read_data = counter_q[2];
      CONFLICTS:   access_read_data = counter_q[3];
      STALLS:      access_read_data = counter_q[4];
      ERRORS:      access_read_data = counter_q[5];
      ERROR_INFO:  access_read_data = {18'd0, error_info_slot_q, 5'd0, error_info_case_q, error_info_valid_q};
      default:     access_read_data = 32'd0;
    endcase
  end

endmodule
