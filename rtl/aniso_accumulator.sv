// ============================================================================
// aniso_accumulator.sv: anisotropic filter accumulator top level
// ============================================================================

module aniso_accumulator #(
  parameter int NORM_CHANNELS = 4
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic [1:0]  strap_id,

  input  logic        desc_valid,
  output logic        desc_ready,
  input  logic [5:0]  desc_slot,
  input  logic [4:0]  desc_count,
  input  logic [15:0] desc_tag,

  input  logic        probe0_valid,
  output logic        probe0_ready,
  input  logic [5:0]  probe0_slot,
  input  logic [9:0]  probe0_weight,
  input  logic [63:0] probe0_color,

  input  logic        probe1_valid,
  output logic        probe1_ready,
  input  logic [5:0]  probe1_slot,
  input  logic [9:0]  probe1_weight,
  input  logic [63:0] probe1_color,

  output logic        texel_valid,
  input  logic        texel_ready,
  output logic [15:0] texel_tag,
  output logic [63:0] texel_color,

  output logic        credit_valid,
  output logic [5:0]  credit_slot,

  input  logic        chain_in_req,
  input  logic        chain_in_write,
  input  logic [7:0]  chain_in_addr,
  input  logic [31:0] chain_in_wdata,
  input  logic        chain_in_ack,
  input  logic [31:0] chain_in_rdata,
  output logic        chain_out_req,
  output logic        chain_out_write,
  output logic [7:0]  chain_out_addr,
  output logic [31:0] chain_out_wdata,
  output logic        chain_out_ack,
  output logic [31:0] chain_out_rdata,

  input  logic        scan_in,
  input  logic        scan_enable_in,
  output logic        scan_out,
  output logic        scan_enable_out
);

  localparam int FIFO_DEPTH = 8;

  // ==========================================================================
  // Resets
  // ==========================================================================

  logic compute_reset_n;
  logic register_reset_n;
  logic handshake_reset_n;
  logic compute_reset;
  logic register_reset;
  logic handshake_reset;

  synchronizer #(
    .WIDTH  (1),
    .STAGES (2)
  ) u_compute_reset_sync (
    .clk      (clk),
    .data_in  (rst_n),
    .data_out (compute_reset_n)
  );

  synchronizer #(
    .WIDTH  (1),
    .STAGES (2)
  ) u_register_reset_sync (
    .clk      (reg_clk),
    .data_in  (reg_rst_n),
    .data_out (register_reset_n)
  );

  synchronizer #(
    .WIDTH  (1),
    .STAGES (2)
  ) u_handshake_reset_sync (
    .clk      (clk),
    .data_in  (reg_rst_n),
    .data_out (handshake_reset_n)
  );

  assign compute_reset   = ~compute_reset_n;
  assign register_reset  = ~register_reset_n;
  assign handshake_reset = ~handshake_reset_n;

  // ==========================================================================
  // Scan
  // ==========================================================================

  // The chain is stitched after placement. scan_in is left unread here.
  assign scan_out        = 1'b0;
  assign scan_enable_out = scan_enable_in;

  // ==========================================================================
  // Descriptor intake
  // ==========================================================================

  logic             desc_ready_register;
  logic             descriptor_event;
  logic             pending_valid;
  logic [5:0]       pending_slot;
  logic [4:0]       pending_count;
  logic             pending_legal;
  logic             pending_push;
  logic [1:0]       init_valid;
  logic [1:0][4:0]  init_address;
  logic [1:0][4:0]  init_count;
  logic [1:0][15:0] init_tag;
  logic [1:0]       init_write;
  logic [1:0]       write_port_free;

  descriptor_intake u_descriptor_intake (
    .clk              (clk),
    .compute_reset    (compute_reset),
    .desc_valid       (desc_valid),
    .desc_slot        (desc_slot),
    .desc_count       (desc_count),
    .desc_tag         (desc_tag),
    .ready_register   (desc_ready_register),
    .descriptor_event (descriptor_event),
    .pending_valid    (pending_valid),
    .pending_slot     (pending_slot),
    .pending_count    (pending_count),
    .pending_legal    (pending_legal),
    .pending_push     (pending_push),
    .init_valid       (init_valid),
    .init_address     (init_address),
    .init_count       (init_count),
    .init_tag         (init_tag),
    .init_write       (init_write)
  );

  assign desc_ready = desc_ready_register & ~compute_reset;

  // ==========================================================================
  // Probe ports
  // ==========================================================================

  logic [1:0]       probe_ready_register;
  logic [1:0]       port_accept;
  logic [1:0]       head_valid;
  logic [1:0][5:0]  head_slot;
  logic [1:0][9:0]  head_weight;
  logic [1:0][63:0] head_color;
  logic [1:0]       head_pop;

  probe_port u_probe_port0 (
    .clk            (clk),
    .compute_reset  (compute_reset),
    .probe_valid    (probe0_valid),
    .probe_slot     (probe0_slot),
    .probe_weight   (probe0_weight),
    .probe_color    (probe0_color),
    .ready_register (probe_ready_register[0]),
    .accept         (port_accept[0]),
    .head_valid     (head_valid[0]),
    .head_slot      (head_slot[0]),
    .head_weight    (head_weight[0]),
    .head_color     (head_color[0]),
    .head_pop       (head_pop[0])
  );

  probe_port u_probe_port1 (
    .clk            (clk),
    .compute_reset  (compute_reset),
    .probe_valid    (probe1_valid),
    .probe_slot     (probe1_slot),
    .probe_weight   (probe1_weight),
    .probe_color    (probe1_color),
    .ready_register (probe_ready_register[1]),
    .accept         (port_accept[1]),
    .head_valid     (head_valid[1]),
    .head_slot      (head_slot[1]),
    .head_weight    (head_weight[1]),
    .head_color     (head_color[1]),
    .head_pop       (head_pop[1])
  );

  assign probe0_ready = probe_ready_register[0] & ~compute_reset;
  assign probe1_ready = probe_ready_register[1] & ~compute_reset;

  // ==========================================================================
  // Steering
  // ==========================================================================

  logic [63:0]      slot_busy;
  logic [63:0]      slot_initializing;
  logic [3:0]       queue_count;
  logic [1:0]       issue_valid;
  logic [1:0][4:0]  issue_address;
  logic [1:0][9:0]  issue_weight;
  logic [1:0][63:0] issue_color;
  logic [1:0]       probe_error;
  logic             conflict_event;
  logic [1:0]       probe_events;

  probe_steering u_probe_steering (
    .clk               (clk),
    .compute_reset     (compute_reset),
    .head_valid        (head_valid),
    .head_slot         (head_slot),
    .head_weight       (head_weight),
    .head_color        (head_color),
    .head_pop          (head_pop),
    .port_accept       (port_accept),
    .slot_busy         (slot_busy),
    .slot_initializing (slot_initializing),
    .pending_valid     (pending_valid),
    .pending_slot      (pending_slot),
    .queue_count       (queue_count),
    .init_valid        (init_valid),
    .init_address      (init_address),
    .write_port_free   (write_port_free),
    .issue_valid       (issue_valid),
    .issue_address     (issue_address),
    .issue_weight      (issue_weight),
    .issue_color       (issue_color),
    .probe_error       (probe_error),
    .conflict_event    (conflict_event),
    .probe_events      (probe_events)
  );

  // ==========================================================================
  // Accumulator banks
  // ==========================================================================

  logic [1:0]        complete_valid;
  logic [1:0][4:0]   complete_address;
  logic [1:0][15:0]  complete_tag;
  logic [1:0][183:0] complete_sum;
  logic [1:0][13:0]  complete_weight;
  logic [1:0][3:0]   complete_nan;
  logic [1:0]        late_error;

  accumulator_bank u_bank0 (
    .clk              (clk),
    .compute_reset    (compute_reset),
    .scan_enable      (scan_enable_in),
    .issue_valid      (issue_valid[0]),
    .issue_address    (issue_address[0]),
    .issue_weight     (issue_weight[0]),
    .issue_color      (issue_color[0]),
    .init_valid       (init_valid[0]),
    .init_address     (init_address[0]),
    .init_count       (init_count[0]),
    .init_tag         (init_tag[0]),
    .init_write       (init_write[0]),
    .write_port_free  (write_port_free[0]),
    .complete_valid   (complete_valid[0]),
    .complete_address (complete_address[0]),
    .complete_tag     (complete_tag[0]),
    .complete_sum     (complete_sum[0]),
    .complete_weight  (complete_weight[0]),
    .complete_nan     (complete_nan[0]),
    .late_error       (late_error[0])
  );

  accumulator_bank u_bank1 (
    .clk              (clk),
    .compute_reset    (compute_reset),
    .scan_enable      (scan_enable_in),
    .issue_valid      (issue_valid[1]),
    .issue_address    (issue_address[1]),
    .issue_weight     (issue_weight[1]),
    .issue_color      (issue_color[1]),
    .init_valid       (init_valid[1]),
    .init_address     (init_address[1]),
    .init_count       (init_count[1]),
    .init_tag         (init_tag[1]),
    .init_write       (init_write[1]),
    .write_port_free  (write_port_free[1]),
    .complete_valid   (complete_valid[1]),
    .complete_address (complete_address[1]),
    .complete_tag     (complete_tag[1]),
    .complete_sum     (complete_sum[1]),
    .complete_weight  (complete_weight[1]),
    .complete_nan     (complete_nan[1]),
    .late_error       (late_error[1])
  );

  // ==========================================================================
  // Completion queue
  // ==========================================================================

  logic         entry_valid;
  logic         entry_ready;
  logic [15:0]  entry_tag;
  logic [183:0] entry_sum;
  logic [13:0]  entry_weight;
  logic [3:0]   entry_nan;

  completion_queue u_completion_queue (
    .clk           (clk),
    .compute_reset (compute_reset),
    .scan_enable   (scan_enable_in),
    .write_valid   (complete_valid),
    .write_tag     (complete_tag),
    .write_sum     (complete_sum),
    .write_weight  (complete_weight),
    .write_nan     (complete_nan),
    .entry_valid   (entry_valid),
    .entry_ready   (entry_ready),
    .entry_tag     (entry_tag),
    .entry_sum     (entry_sum),
    .entry_weight  (entry_weight),
    .entry_nan     (entry_nan),
    .queue_count   (queue_count)
  );

  // ==========================================================================
  // Slot states and credits
  // ==========================================================================

  logic       enable;
  logic [6:0] slot_limit;
  logic       credit_register;
  logic [6:0] active_slots;
  logic [2:0] error_events;
  logic       first_error_valid;
  logic [1:0] first_error_case;
  logic [5:0] first_error_slot;

  slot_credit u_slot_credit (
    .clk               (clk),
    .compute_reset     (compute_reset),
    .enable            (enable),
    .slot_limit        (slot_limit),
    .credit_register   (credit_register),
    .credit_slot       (credit_slot),
    .pending_valid     (pending_valid),
    .pending_slot      (pending_slot),
    .pending_count     (pending_count),
    .pending_legal     (pending_legal),
    .pending_push      (pending_push),
    .init_write        (init_write),
    .init_address      (init_address),
    .complete_valid    (complete_valid),
    .complete_address  (complete_address),
    .probe_error       (probe_error),
    .probe_slot        (head_slot),
    .late_error        (late_error),
    .slot_busy         (slot_busy),
    .slot_initializing (slot_initializing),
    .active_slots      (active_slots),
    .error_events      (error_events),
    .first_error_valid (first_error_valid),
    .first_error_case  (first_error_case),
    .first_error_slot  (first_error_slot)
  );

  assign credit_valid = credit_register & ~compute_reset;

  // ==========================================================================
  // Normalizer
  // ==========================================================================

  logic        result_valid;
  logic [15:0] result_tag;
  logic [63:0] result_color;
  logic [3:0]  fifo_count;

  normalizer #(
    .NORM_CHANNELS (NORM_CHANNELS),
    .FIFO_DEPTH    (FIFO_DEPTH)
  ) u_normalizer (
    .clk           (clk),
    .compute_reset (compute_reset),
    .scan_enable   (scan_enable_in),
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

  // ==========================================================================
  // Texel output
  // ==========================================================================

  logic texel_valid_register;
  logic texel_event;
  logic stall_event;

  texel_output #(
    .FIFO_DEPTH (FIFO_DEPTH)
  ) u_texel_output (
    .clk            (clk),
    .compute_reset  (compute_reset),
    .scan_enable    (scan_enable_in),
    .result_valid   (result_valid),
    .result_tag     (result_tag),
    .result_color   (result_color),
    .texel_ready    (texel_ready),
    .valid_register (texel_valid_register),
    .texel_tag      (texel_tag),
    .texel_color    (texel_color),
    .fifo_count     (fifo_count),
    .texel_event    (texel_event),
    .stall_event    (stall_event)
  );

  assign texel_valid = texel_valid_register & ~compute_reset;

  // ==========================================================================
  // Register port
  // ==========================================================================

  logic        access_valid;
  logic        access_write;
  logic [5:0]  access_address;
  logic [31:0] access_write_data;
  logic [31:0] access_read_data;

  register_chain u_register_chain (
    .reg_clk           (reg_clk),
    .register_reset    (register_reset),
    .clk               (clk),
    .handshake_reset   (handshake_reset),
    .compute_reset     (compute_reset),
    .strap_id          (strap_id),
    .chain_in_req      (chain_in_req),
    .chain_in_write    (chain_in_write),
    .chain_in_addr     (chain_in_addr),
    .chain_in_wdata    (chain_in_wdata),
    .chain_in_ack      (chain_in_ack),
    .chain_in_rdata    (chain_in_rdata),
    .chain_out_req     (chain_out_req),
    .chain_out_write   (chain_out_write),
    .chain_out_addr    (chain_out_addr),
    .chain_out_wdata   (chain_out_wdata),
    .chain_out_ack     (chain_out_ack),
    .chain_out_rdata   (chain_out_rdata),
    .access_valid      (access_valid),
    .access_write      (access_write),
    .access_address    (access_address),
    .access_write_data (access_write_data),
    .access_read_data  (access_read_data)
  );

  register_file u_register_file (
    .clk               (clk),
    .compute_reset     (compute_reset),
    .access_valid      (access_valid),
    .access_write      (access_write),
    .access_address    (access_address),
    .access_write_data (access_write_data),
    .access_read_data  (access_read_data),
    .enable            (enable),
    .slot_limit        (slot_limit),
    .active_slots      (active_slots),
    .queue_count       (queue_count),
    .descriptor_event  (descriptor_event),
    .probe_events      (probe_events),
    .texel_event       (texel_event),
    .conflict_event    (conflict_event),
    .stall_event       (stall_event),
    .error_events      (error_events),
    .first_error_valid (first_error_valid),
    .first_error_case  (first_error_case),
    .first_error_slot  (first_error_slot)
  );

endmodule
