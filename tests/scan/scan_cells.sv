// ============================================================================
// scan_cells.sv: LVT scan flops and latches with output delay
// ============================================================================

// The kit has behavioral models of its RVT cells only. These wrappers map the
// LVT chain cells onto their RVT twins and delay the output by 50 ps, because
// a zero-delay flop would race the flops behind clock gates and tree buffers,
// which see the same edge a few delta cycles later.

`timescale 1ns/1ps

module SDFHx1_ASAP7_75t_L (QN, D, SE, SI, CLK);
  output QN;
  input  D;
  input  SE;
  input  SI;
  input  CLK;

  wire state;

  SDFHx1_ASAP7_75t_R u_cell (
    .QN  (state),
    .D   (D),
    .SE  (SE),
    .SI  (SI),
    .CLK (CLK)
  );

  assign #0.05 QN = state;
endmodule

module SDFHx2_ASAP7_75t_L (QN, D, SE, SI, CLK);
  output QN;
  input  D;
  input  SE;
  input  SI;
  input  CLK;

  wire state;

  SDFHx2_ASAP7_75t_R u_cell (
    .QN  (state),
    .D   (D),
    .SE  (SE),
    .SI  (SI),
    .CLK (CLK)
  );

  assign #0.05 QN = state;
endmodule

module SDFHx3_ASAP7_75t_L (QN, D, SE, SI, CLK);
  output QN;
  input  D;
  input  SE;
  input  SI;
  input  CLK;

  wire state;

  SDFHx3_ASAP7_75t_R u_cell (
    .QN  (state),
    .D   (D),
    .SE  (SE),
    .SI  (SI),
    .CLK (CLK)
  );

  assign #0.05 QN = state;
endmodule

module SDFHx4_ASAP7_75t_L (QN, D, SE, SI, CLK);
  output QN;
  input  D;
  input  SE;
  input  SI;
  input  CLK;

  wire state;

  SDFHx4_ASAP7_75t_R u_cell (
    .QN  (state),
    .D   (D),
    .SE  (SE),
    .SI  (SI),
    .CLK (CLK)
  );

  assign #0.05 QN = state;
endmodule

module DLLx1_ASAP7_75t_L (Q, D, CLK);
  output Q;
  input  D;
  input  CLK;

  wire state;

  DLLx1_ASAP7_75t_R u_cell (
    .Q   (state),
    .D   (D),
    .CLK (CLK)
  );

  assign #0.05 Q = state;
endmodule

module DLLx2_ASAP7_75t_L (Q, D, CLK);
  output Q;
  input  D;
  input  CLK;

  wire state;

  DLLx2_ASAP7_75t_R u_cell (
    .Q   (state),
    .D   (D),
    .CLK (CLK)
  );

  assign #0.05 Q = state;
endmodule

module DLLx3_ASAP7_75t_L (Q, D, CLK);
  output Q;
  input  D;
  input  CLK;

  wire state;

  DLLx3_ASAP7_75t_R u_cell (
    .Q   (state),
    .D   (D),
    .CLK (CLK)
  );

  assign #0.05 Q = state;
endmodule
