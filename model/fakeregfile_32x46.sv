// ============================================================================
// fakeregfile_32x46.sv: simulation model of the 32x46 register file
// ============================================================================

module fakeregfile_32x46 (
  output logic [45:0] rdata_out,
  input  logic [4:0]  raddr_in,
  input  logic        ren_in,
  input  logic [45:0] wdata_in,
  input  logic [4:0]  waddr_in,
  input  logic        wen_in,
  input  logic [45:0] wmask_in,
  input  logic        rclk,
  input  logic        wclk
);

  localparam logic [45:0] CORRUPTION = 46'h2AAAAAAAAAAA;

  logic [45:0] memory [32];

  // Masked write
  always @(posedge wclk) begin
    if (wen_in) begin
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  // A read of the word written at the same edge is corrupted on purpose,
  // because the macro gives no defined result there. Both ports share one
  // clock in this design, so the write port inputs seen here belong to the
  // same edge.
  always @(posedge rclk) begin
    if (ren_in) begin
      if (wen_in && (waddr_in == raddr_in)) begin
        rdata_out <= memory[raddr_in] ^ CORRUPTION;
      end else begin
        rdata_out <= memory[raddr_in];
      end
    end
  end

endmodule
