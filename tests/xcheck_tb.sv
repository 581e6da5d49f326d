// ============================================================================
// xcheck_tb.sv: four-state check of outputs and registers after reset
// ============================================================================

`timescale 1ns/1ps

module xcheck_tb #(
  parameter bit REGISTER_READS = 1'b0
);

  localparam int RESET_CYCLES = 8;
  localparam int RUN_CYCLES   = 24;
  localparam int ACK_CYCLES   = 32;
  localparam int CONTROLS     = 8;
  localparam int WATCHED      = REGISTER_READS ? CONTROLS + 1 : CONTROLS;
  localparam int REGISTERS    = 10;

  // ==========================================================================
  // Clocks and inputs
  // ==========================================================================

  reg clk     = 1'b0;
  reg reg_clk = 1'b0;

  always #0.625 clk = ~clk;
  always #5 reg_clk = ~reg_clk;

  reg        rst_n          = 1'b0;
  reg        reg_rst_n      = 1'b0;
  reg        desc_valid     = 1'b0;
  reg [5:0]  desc_slot      = 6'd0;
  reg [4:0]  desc_count     = 5'd1;
  reg [15:0] desc_tag       = 16'd0;
  reg        probe0_valid   = 1'b0;
  reg [5:0]  probe0_slot    = 6'd0;
  reg [9:0]  probe0_weight  = 10'd0;
  reg [63:0] probe0_color   = 64'd0;
  reg        probe1_valid   = 1'b0;
  reg [5:0]  probe1_slot    = 6'd0;
  reg [9:0]  probe1_weight  = 10'd0;
  reg [63:0] probe1_color   = 64'd0;
  reg        texel_ready    = 1'b1;
  reg        chain_in_req   = 1'b0;
  reg        chain_in_write = 1'b0;
  reg [7:0]  chain_in_addr  = 8'd0;
  reg [31:0] chain_in_wdata = 32'd0;
  reg        chain_in_ack   = 1'b0;
  reg [31:0] chain_in_rdata = 32'd0;
  reg        scan_in        = 1'b0;
  reg        scan_enable_in = 1'b0;
  reg [1:0]  strap_id       = 2'd0;

  wire        desc_ready;
  wire        probe0_ready;
  wire        probe1_ready;
  wire        texel_valid;
  wire [15:0] texel_tag;
  wire [63:0] texel_color;
  wire        credit_valid;
  wire [5:0]  credit_slot;
  wire        chain_out_req;
  wire        chain_out_write;
  wire [7:0]  chain_out_addr;
  wire [31:0] chain_out_wdata;
  wire        chain_out_ack;
  wire [31:0] chain_out_rdata;
  wire        scan_out;
  wire        scan_enable_out;

  // ==========================================================================
  // Design
  // ==========================================================================

  aniso_accumulator u_dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .reg_clk         (reg_clk),
    .reg_rst_n       (reg_rst_n),
    .strap_id        (strap_id),
    .desc_valid      (desc_valid),
    .desc_ready      (desc_ready),
    .desc_slot       (desc_slot),
    .desc_count      (desc_count),
    .desc_tag        (desc_tag),
    .probe0_valid    (probe0_valid),
    .probe0_ready    (probe0_ready),
    .probe0_slot     (probe0_slot),
    .probe0_weight   (probe0_weight),
    .probe0_color    (probe0_color),
    .probe1_valid    (probe1_valid),
    .probe1_ready    (probe1_ready),
    .probe1_slot     (probe1_slot),
    .probe1_weight   (probe1_weight),
    .probe1_color    (probe1_color),
    .texel_valid     (texel_valid),
    .texel_ready     (texel_ready),
    .texel_tag       (texel_tag),
    .texel_color     (texel_color),
    .credit_valid    (credit_valid),
    .credit_slot     (credit_slot),
    .chain_in_req    (chain_in_req),
    .chain_in_write  (chain_in_write),
    .chain_in_addr   (chain_in_addr),
    .chain_in_wdata  (chain_in_wdata),
    .chain_in_ack    (chain_in_ack),
    .chain_in_rdata  (chain_in_rdata),
    .chain_out_req   (chain_out_req),
    .chain_out_write (chain_out_write),
    .chain_out_addr  (chain_out_addr),
    .chain_out_wdata (chain_out_wdata),
    .chain_out_ack   (chain_out_ack),
    .chain_out_rdata (chain_out_rdata),
    .scan_in         (scan_in),
    .scan_enable_in  (scan_enable_in),
    .scan_out        (scan_out),
    .scan_enable_out (scan_enable_out)
  );

  // ==========================================================================
  // Checks
  // ==========================================================================

  // Any unknown bit of the read data makes its reduction unknown
  wire [CONTROLS:0] control = {^chain_out_rdata,
                               desc_ready, probe0_ready, probe1_ready, texel_valid,
                               credit_valid, chain_out_req, chain_out_ack, scan_enable_out};

  function automatic string control_name(input int index);
    case (index)
      8:       return "chain_out_rdata";
      7:       return "desc_ready";
      6:       return "probe0_ready";
      5:       return "probe1_ready";
      4:       return "texel_valid";
      3:       return "credit_valid";
      2:       return "chain_out_req";
      1:       return "chain_out_ack";
      default: return "scan_enable_out";
    endcase
  endfunction

  reg [WATCHED-1:0]  unknown_seen = '0;
  bit                sampling     = 1'b0;
  int                passed       = 0;
  int                failed       = 0;

  // Both clock domains are sampled mid-cycle, so every output is seen
  // settled after each edge of either clock.
  always @(negedge clk or negedge reg_clk) begin
    if (sampling) begin
      for (int i = 0; i < WATCHED; i++) begin
        if (control[i] !== 1'b0 && control[i] !== 1'b1) begin
          if (!unknown_seen[i] && i == CONTROLS) begin
            $display("UNKNOWN %s is %h at %0t", control_name(i), chain_out_rdata, $time);
          end else if (!unknown_seen[i]) begin
            $display("UNKNOWN %s is %b at %0t", control_name(i), control[i], $time);
          end
          unknown_seen[i] = 1'b1;
        end
      end
    end
  end

  task automatic score(input string phase);
    for (int i = 0; i < WATCHED; i++) begin
      if (unknown_seen[i]) begin
        failed++;
        $display("FAIL %s %s", control_name(i), phase);
      end else begin
        passed++;
        $display("PASS %s %s", control_name(i), phase);
      end
    end
    unknown_seen = '0;
  endtask

  // ==========================================================================
  // Register reads
  // ==========================================================================

  function automatic string register_name(input int index);
    case (index)
      0:       return "CONTROL";
      1:       return "SLOT_LIMIT";
      2:       return "STATUS";
      3:       return "DESCRIPTORS";
      4:       return "PROBES";
      5:       return "TEXELS";
      6:       return "CONFLICTS";
      7:       return "STALLS";
      8:       return "ERRORS";
      default: return "ERROR_INFO";
    endcase
  endfunction

  function automatic logic [5:0] register_address(input int index);
    case (index)
      0:       return 6'h00;
      1:       return 6'h01;
      2:       return 6'h02;
      default: return 6'(index + 1);
    endcase
  endfunction

  function automatic logic [31:0] register_reset_value(input int index);
    return (index == 1) ? 32'd64 : 32'd0;
  endfunction

  // Chain master
  // The instance field of the address is strap_id, so 0. Inputs change at
  // the falling edge of reg_clk and chain_out_* is sampled there too.
  task automatic chain_access(input bit write, input logic [5:0] address, input logic [31:0] write_data,
                              output logic [31:0] read_data, output string problem);
    int cycles;

    problem = "";
    @(negedge reg_clk);
    chain_in_write = write;
    chain_in_addr  = {2'b00, address};
    chain_in_wdata = write_data;
    chain_in_req   = 1'b1;

    cycles = 0;
    do begin
      @(negedge reg_clk);
      cycles++;
    end while (chain_out_ack !== 1'b1 && cycles < ACK_CYCLES);
    read_data = chain_out_rdata;
    if (chain_out_ack !== 1'b1) begin
      problem = $sformatf("no acknowledge in %0d cycles", ACK_CYCLES);
    end

    chain_in_req = 1'b0;
    cycles = 0;
    do begin
      @(negedge reg_clk);
      cycles++;
    end while (chain_out_ack !== 1'b0 && cycles < ACK_CYCLES);
    if (chain_out_ack !== 1'b0 && problem == "") begin
      problem = "acknowledge still high";
    end

    chain_in_write = 1'b0;
    chain_in_addr  = 8'd0;
    chain_in_wdata = 32'd0;
  endtask

  task automatic report(input string line, input string problem);
    if (problem == "") begin
      passed++;
      $display("PASS %s", line);
    end else begin
      failed++;
      $display("FAIL %s, %s", line, problem);
    end
  endtask

  task automatic check_read(input string name, input logic [5:0] address, input logic [31:0] expected,
                            input string phase);
    logic [31:0] data;
    string       problem;

    chain_access(1'b0, address, 32'd0, data, problem);
    if (problem == "" && (^data) === 1'bx) begin
      problem = "unknown bits";
    end else if (problem == "" && data !== expected) begin
      problem = $sformatf("expected 0x%h", expected);
    end
    report($sformatf("%s read 0x%h %s", name, data, phase), problem);
  endtask

  task automatic check_write(input string name, input logic [5:0] address, input logic [31:0] value,
                             input string phase);
    logic [31:0] data;
    string       problem;

    chain_access(1'b1, address, value, data, problem);
    if (problem == "" && data !== 32'd0) begin
      problem = $sformatf("read data 0x%h", data);
    end
    report($sformatf("%s write 0x%h %s", name, value, phase), problem);
  endtask

  task automatic read_registers(input string phase);
    for (int i = 0; i < REGISTERS; i++) begin
      check_read(register_name(i), register_address(i), register_reset_value(i), phase);
    end
  endtask

  // State before the second reset
  // A probe for a free slot is a protocol error, which sets ERROR_INFO and
  // two counters, and SLOT_LIMIT is moved off its reset value. The second
  // reset must then restore every register.
  localparam logic [5:0] ERROR_SLOT = 6'd3;

  task automatic leave_reset_state();
    @(negedge clk);
    probe0_slot  = ERROR_SLOT;
    probe0_valid = 1'b1;
    @(negedge clk);
    probe0_valid = 1'b0;
    probe0_slot  = 6'd0;

    check_write("SLOT_LIMIT", 6'h01, 32'd5, "before second reset");
    check_read("SLOT_LIMIT", 6'h01, 32'd5, "before second reset");
    check_read("ERROR_INFO", 6'h0A, {18'd0, ERROR_SLOT, 5'd0, 2'd2, 1'b1}, "before second reset");
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  // The first samples are taken once both reset synchronizers are full.
  initial begin
    $timeformat(-9, 3, " ns", 0);
    repeat (3) @(posedge reg_clk);
    sampling = 1'b1;
    repeat (RESET_CYCLES - 3) @(posedge reg_clk);
    score("in reset");

    @(negedge reg_clk);
    rst_n     = 1'b1;
    reg_rst_n = 1'b1;
    repeat (RUN_CYCLES) @(posedge reg_clk);
    if (REGISTER_READS) begin
      read_registers("after reset");
      leave_reset_state();
    end
    @(negedge reg_clk);
    #1;
    sampling = 1'b0;
    score("after reset");

    // Second reset
    // Sampling starts as the pins fall, because every register is known by now.
    if (REGISTER_READS) begin
      sampling = 1'b1;
      @(negedge reg_clk);
      rst_n     = 1'b0;
      reg_rst_n = 1'b0;
      repeat (RESET_CYCLES) @(posedge reg_clk);
      score("in second reset");

      @(negedge reg_clk);
      rst_n     = 1'b1;
      reg_rst_n = 1'b1;
      repeat (RUN_CYCLES) @(posedge reg_clk);
      read_registers("after second reset");
      @(negedge reg_clk);
      #1;
      sampling = 1'b0;
      score("after second reset");
    end

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule

// ============================================================================
// LVT clock gate
// ============================================================================

// The kit has behavioral models of its RVT cells only, so the LVT gate
// used by clock_gate is mapped onto its RVT twin of the same function.
module ICGx2_ASAP7_75t_L (GCLK, ENA, SE, CLK);
  output GCLK;
  input  ENA;
  input  SE;
  input  CLK;

  ICGx2_ASAP7_75t_R u_cell (
    .GCLK (GCLK),
    .ENA  (ENA),
    .SE   (SE),
    .CLK  (CLK)
  );
endmodule
