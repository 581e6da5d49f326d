// ============================================================================
// register_chain.sv: register chain stage and four-phase handshake
// ============================================================================

module register_chain (
  input  logic        reg_clk,
  input  logic        register_reset,
  input  logic        clk,
  input  logic        handshake_reset,
  input  logic        compute_reset,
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
  output logic        access_valid,
  output logic        access_write,
  output logic [5:0]  access_address,
  output logic [31:0] access_write_data,
  input  logic [31:0] access_read_data
);

  // ==========================================================================
  // Chain registers (reg_clk)
  // ==========================================================================

  logic        request_q;
  logic        write_q;
  logic [7:0]  address_q;
  logic [31:0] write_data_q;
  logic        acknowledge_q;
  logic [31:0] read_data_q;
  logic        request_mine_q;
  logic        own_acknowledge;
  logic [31:0] read_hold;

  always_ff @(posedge reg_clk) begin
    if (register_reset) begin
      request_q      <= 1'b0;
      write_q        <= 1'b0;
      address_q      <= 8'd0;
      write_data_q   <= 32'd0;
      acknowledge_q  <= 1'b0;
      read_data_q    <= 32'd0;
      request_mine_q <= 1'b0;
    end else begin
      request_q      <= chain_in_req;
      write_q        <= chain_in_write;
      address_q      <= chain_in_addr;
      write_data_q   <= chain_in_wdata;
      acknowledge_q  <= chain_in_ack | own_acknowledge;
      read_data_q    <= own_acknowledge ? read_hold : chain_in_rdata;
      request_mine_q <= chain_in_req & (chain_in_addr[7:6] == strap_id);
    end
  end

  // ==========================================================================
  // Chain outputs
  // ==========================================================================

  // The registers clear only at the first edge of a register reset, so the
  // outputs are also gated to read zero in that first cycle.
  assign chain_out_req   = request_q & ~register_reset;
  assign chain_out_write = write_q & ~register_reset;
  assign chain_out_addr  = address_q & {8{~register_reset}};
  assign chain_out_wdata = write_data_q & {32{~register_reset}};
  assign chain_out_ack   = acknowledge_q & ~register_reset;
  assign chain_out_rdata = read_data_q & {32{~register_reset}};

  // ==========================================================================
  // Request crossing into clk
  // ==========================================================================

  logic request_synced;

  synchronizer #(
    .WIDTH  (1),
    .STAGES (2)
  ) u_request_sync (
    .clk      (clk),
    .data_in  (request_mine_q),
    .data_out (request_synced)
  );

  // ==========================================================================
  // Access (clk)
  // ==========================================================================

  // The flag takes handshake_reset only. A compute reset must neither drop an
  // acknowledge in flight nor let the same request be served twice, so it
  // just holds off an access that is not yet made. The read data register
  // takes no reset: handshake_reset acts in clk some 10 to 20 ns before
  // register_reset stops reg_clk's side, and an acknowledge already in
  // u_acknowledge_sync must still carry the value read. read_hold is selected
  // only together with that acknowledge.
  logic acknowledge_flag;

  assign access_valid      = request_synced & ~acknowledge_flag & ~compute_reset & ~handshake_reset;
  assign access_write      = write_q;
  assign access_address    = address_q[5:0];
  assign access_write_data = write_data_q;

  always_ff @(posedge clk) begin
    if (handshake_reset) begin
      acknowledge_flag <= 1'b0;
    end else if (access_valid) begin
      acknowledge_flag <= 1'b1;
      read_hold        <= write_q ? 32'd0 : access_read_data;
    end else if (!request_synced) begin
      acknowledge_flag <= 1'b0;
    end
  end

  // ==========================================================================
  // Acknowledge crossing into reg_clk
  // ==========================================================================

  synchronizer #(
    .WIDTH  (1),
    .STAGES (2)
  ) u_acknowledge_sync (
    .clk      (reg_clk),
    .data_in  (acknowledge_flag),
    .data_out (own_acknowledge)
  );

endmodule
