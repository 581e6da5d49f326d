// ============================================================================
// aniso_column.v: four abutted instances of one cluster column
// ============================================================================

module aniso_column (
  clk,
  reg_clk,
  chain_in_req,
  chain_in_write,
  chain_in_addr,
  chain_in_wdata,
  chain_in_ack,
  chain_in_rdata,
  chain_out_req,
  chain_out_write,
  chain_out_addr,
  chain_out_wdata,
  chain_out_ack,
  chain_out_rdata,
  scan_in,
  scan_enable_in,
  scan_out,
  scan_enable_out
);

  // Clocks
  input         clk;
  input         reg_clk;

  // Register chain, master at the bottom
  input         chain_in_req;
  input         chain_in_write;
  input  [7:0]  chain_in_addr;
  input  [31:0] chain_in_wdata;
  input         chain_in_ack;
  input  [31:0] chain_in_rdata;
  output        chain_out_req;
  output        chain_out_write;
  output [7:0]  chain_out_addr;
  output [31:0] chain_out_wdata;
  output        chain_out_ack;
  output [31:0] chain_out_rdata;

  // Scan
  input         scan_in;
  input         scan_enable_in;
  output        scan_out;
  output        scan_enable_out;

  // Joints between abutted instances
  wire          joint1_req, joint2_req, joint3_req;
  wire          joint1_write, joint2_write, joint3_write;
  wire   [7:0]  joint1_addr, joint2_addr, joint3_addr;
  wire   [31:0] joint1_wdata, joint2_wdata, joint3_wdata;
  wire          joint1_ack, joint2_ack, joint3_ack;
  wire   [31:0] joint1_rdata, joint2_rdata, joint3_rdata;
  wire          joint1_scan, joint2_scan, joint3_scan;
  wire          joint1_scan_enable, joint2_scan_enable, joint3_scan_enable;

  // Strap ID 0
  aniso_accumulator u0 (
    .clk             (clk),
    .reg_clk         (reg_clk),
    .strap_id        (2'b00),
    .chain_in_req    (chain_in_req),
    .chain_in_write  (chain_in_write),
    .chain_in_addr   (chain_in_addr),
    .chain_in_wdata  (chain_in_wdata),
    .chain_in_ack    (chain_in_ack),
    .chain_in_rdata  (chain_in_rdata),
    .chain_out_req   (joint1_req),
    .chain_out_write (joint1_write),
    .chain_out_addr  (joint1_addr),
    .chain_out_wdata (joint1_wdata),
    .chain_out_ack   (joint1_ack),
    .chain_out_rdata (joint1_rdata),
    .scan_in         (scan_in),
    .scan_enable_in  (scan_enable_in),
    .scan_out        (joint1_scan),
    .scan_enable_out (joint1_scan_enable)
  );

  // Strap ID 1
  aniso_accumulator u1 (
    .clk             (clk),
    .reg_clk         (reg_clk),
    .strap_id        (2'b01),
    .chain_in_req    (joint1_req),
    .chain_in_write  (joint1_write),
    .chain_in_addr   (joint1_addr),
    .chain_in_wdata  (joint1_wdata),
    .chain_in_ack    (joint1_ack),
    .chain_in_rdata  (joint1_rdata),
    .chain_out_req   (joint2_req),
    .chain_out_write (joint2_write),
    .chain_out_addr  (joint2_addr),
    .chain_out_wdata (joint2_wdata),
    .chain_out_ack   (joint2_ack),
    .chain_out_rdata (joint2_rdata),
    .scan_in         (joint1_scan),
    .scan_enable_in  (joint1_scan_enable),
    .scan_out        (joint2_scan),
    .scan_enable_out (joint2_scan_enable)
  );

  // Strap ID 2
  aniso_accumulator u2 (
    .clk             (clk),
    .reg_clk         (reg_clk),
    .strap_id        (2'b10),
    .chain_in_req    (joint2_req),
    .chain_in_write  (joint2_write),
    .chain_in_addr   (joint2_addr),
    .chain_in_wdata  (joint2_wdata),
    .chain_in_ack    (joint2_ack),
    .chain_in_rdata  (joint2_rdata),
    .chain_out_req   (joint3_req),
    .chain_out_write (joint3_write),
    .chain_out_addr  (joint3_addr),
    .chain_out_wdata (joint3_wdata),
    .chain_out_ack   (joint3_ack),
    .chain_out_rdata (joint3_rdata),
    .scan_in         (joint2_scan),
    .scan_enable_in  (joint2_scan_enable),
    .scan_out        (joint3_scan),
    .scan_enable_out (joint3_scan_enable)
  );

  // Strap ID 3
  aniso_accumulator u3 (
    .clk             (clk),
    .reg_clk         (reg_clk),
    .strap_id        (2'b11),
    .chain_in_req    (joint3_req),
    .chain_in_write  (joint3_write),
    .chain_in_addr   (joint3_addr),
    .chain_in_wdata  (joint3_wdata),
    .chain_in_ack    (joint3_ack),
    .chain_in_rdata  (joint3_rdata),
    .chain_out_req   (chain_out_req),
    .chain_out_write (chain_out_write),
    .chain_out_addr  (chain_out_addr),
    .chain_out_wdata (chain_out_wdata),
    .chain_out_ack   (chain_out_ack),
    .chain_out_rdata (chain_out_rdata),
    .scan_in         (joint3_scan),
    .scan_enable_in  (joint3_scan_enable),
    .scan_out        (scan_out),
    .scan_enable_out (scan_enable_out)
  );

endmodule
