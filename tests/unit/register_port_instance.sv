// ============================================================================
// register_port_instance.sv: register port of one column instance
// ============================================================================

module register_port_instance (
  input  logic        clk,
  input  logic        reg_clk,
  input  logic        rst_n,
  input  logic        reg_rst_n,
  input  logic [1:0]  strap_id,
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
  output logic        enable,
  output logic [6:0]  slot_limit,
  input  logic [6:0]  active_slots,
  input  logic [3:0]  queue_count,
  input  logic        descriptor_event,
  input  logic [1:0]  probe_events,
  input  logic        texel_event,
  input  logic        conflict_event,
  input  logic        stall_event,
  input  logic [2:0]  error_events
);

  // ==========================================================================
  // Reset synchronizers, as at the top level
  // ==========================================================================

  logic compute_reset_n;
  logic register_reset_n;
  logic handshake_reset_n;
  logic compute_reset;
  logic register_reset;
  logic handshake_reset;

  synchronizer u_compute_reset_sync (
    .clk      (clk),
    .data_in  (rst_n),
    .data_out (compute_reset_n)
  );

  synchronizer u_register_reset_sync (
    .clk      (reg_clk),
    .data_in  (reg_rst_n),
    .data_out (register_reset_n)
  );

  synchronizer u_handshake_reset_sync (
    .clk      (clk),
    .data_in  (reg_rst_n),
    .data_out (handshake_reset_n)
  );

  assign compute_reset   = ~compute_reset_n;
  assign register_reset  = ~register_reset_n;
  assign handshake_reset = ~handshake_reset_n;

  // ==========================================================================
  // Chain and register file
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
    .first_error_valid (1'b0),
    .first_error_case  (2'd0),
    .first_error_slot  (6'd0)
  );

endmodule
