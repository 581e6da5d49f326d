// ============================================================================
// register_port_tb.sv: four-instance register chain column testbench
// ============================================================================

module register_port_tb;

  timeunit 1ps;
  timeprecision 1ps;

  localparam int INSTANCES  = 4;
  localparam int CLK_HALF   = 625;
  localparam int REG_HALF   = 5035;
  localparam int ACK_CYCLES = 400;

  // The sweep starts 100 ps off the 250 ps grid so that reg_rst_n never falls
  // on an edge of clk or of the single instance's reg_clk.
  localparam int SINGLE_PHASE    = 925;
  localparam int SINGLE_REG_HALF = 5000;
  localparam int SWEEP_FIRST     = 100;
  localparam int SWEEP_STEP      = 250;
  localparam int SWEEP_AFTER     = 6 * 2 * SINGLE_REG_HALF;
  localparam int SWEEP_HOLD_LAST = 7500;
  localparam int SWEEP_RESET_LOW = 5 * 2 * SINGLE_REG_HALF;
  localparam int SWEEP_VALUE     = 32'h63;
  localparam int SWEEP_OTHER     = 32'h1C;

  // ==========================================================================
  // Clocks
  // ==========================================================================

  // reg_clk runs slightly slower than 100 MHz so that its phase against clk
  // drifts through the whole run.
  logic clk = 1'b0;
  logic reg_clk = 1'b0;

  always #(CLK_HALF) clk = ~clk;

  initial begin
    #(3300);
    forever #(REG_HALF) reg_clk = ~reg_clk;
  end

  // ==========================================================================
  // Column
  // ==========================================================================

  logic [INSTANCES-1:0] rst_n;
  logic [INSTANCES-1:0] reg_rst_n;

  logic        chain_req   [INSTANCES+1];
  logic        chain_write [INSTANCES+1];
  logic [7:0]  chain_addr  [INSTANCES+1];
  logic [31:0] chain_wdata [INSTANCES+1];
  logic        chain_ack   [INSTANCES+1];
  logic [31:0] chain_rdata [INSTANCES+1];

  logic        enable           [INSTANCES];
  logic [6:0]  slot_limit       [INSTANCES];
  logic [6:0]  active_slots     [INSTANCES];
  logic [3:0]  queue_count      [INSTANCES];
  logic        descriptor_event [INSTANCES];
  logic [1:0]  probe_events     [INSTANCES];
  logic        texel_event      [INSTANCES];
  logic        conflict_event   [INSTANCES];
  logic        stall_event      [INSTANCES];
  logic [2:0]  error_events     [INSTANCES];

  logic        access_valid    [INSTANCES];
  logic        access_write    [INSTANCES];
  logic [5:0]  access_address  [INSTANCES];
  logic [31:0] access_data     [INSTANCES];
  logic        compute_reset   [INSTANCES];
  logic        register_reset  [INSTANCES];
  logic        handshake_reset [INSTANCES];
  logic [74:0] chain_out_bus   [INSTANCES];

  for (genvar k = 0; k < INSTANCES; k++) begin : column
    register_port_instance u_instance (
      .clk              (clk),
      .reg_clk          (reg_clk),
      .rst_n            (rst_n[k]),
      .reg_rst_n        (reg_rst_n[k]),
      .strap_id         (2'(k)),
      .chain_in_req     (chain_req[k]),
      .chain_in_write   (chain_write[k]),
      .chain_in_addr    (chain_addr[k]),
      .chain_in_wdata   (chain_wdata[k]),
      .chain_in_ack     (chain_ack[k]),
      .chain_in_rdata   (chain_rdata[k]),
      .chain_out_req    (chain_req[k+1]),
      .chain_out_write  (chain_write[k+1]),
      .chain_out_addr   (chain_addr[k+1]),
      .chain_out_wdata  (chain_wdata[k+1]),
      .chain_out_ack    (chain_ack[k+1]),
      .chain_out_rdata  (chain_rdata[k+1]),
      .enable           (enable[k]),
      .slot_limit       (slot_limit[k]),
      .active_slots     (active_slots[k]),
      .queue_count      (queue_count[k]),
      .descriptor_event (descriptor_event[k]),
      .probe_events     (probe_events[k]),
      .texel_event      (texel_event[k]),
      .conflict_event   (conflict_event[k]),
      .stall_event      (stall_event[k]),
      .error_events     (error_events[k])
    );

    assign access_valid[k]   = u_instance.access_valid;
    assign access_write[k]   = u_instance.access_write;
    assign access_address[k] = u_instance.access_address;
    assign access_data[k]    = u_instance.access_write_data;
    assign compute_reset[k]  = u_instance.compute_reset;
    assign register_reset[k] = u_instance.register_reset;
    assign handshake_reset[k] = u_instance.handshake_reset;
    assign chain_out_bus[k]  = {chain_req[k+1], chain_write[k+1], chain_addr[k+1], chain_wdata[k+1],
                                chain_ack[k+1], chain_rdata[k+1]};

    assign active_slots[k] = 7'(5 + 19 * k);
    assign queue_count[k]  = 4'(1 + 3 * k);
  end

  // ==========================================================================
  // Single instance
  // ==========================================================================

  // This instance gets an exact 10 ns reg_clk, so its phase against clk stays
  // fixed and only the reset sweep moves the race across clk edges. Both of
  // its edges fall 300 ps after a rising edge of clk.
  logic        single_reg_clk   = 1'b0;
  logic        single_rst_n     = 1'b0;
  logic        single_reg_rst_n = 1'b0;
  logic        single_req       = 1'b0;
  logic        single_write     = 1'b0;
  logic [7:0]  single_addr      = 8'd0;
  logic [31:0] single_wdata     = 32'd0;
  logic        single_ack;
  logic [31:0] single_rdata;
  logic        single_register_reset;
  logic        single_handshake_reset;

  initial begin
    #(SINGLE_PHASE);
    forever #(SINGLE_REG_HALF) single_reg_clk = ~single_reg_clk;
  end

  register_port_instance u_single (
    .clk              (clk),
    .reg_clk          (single_reg_clk),
    .rst_n            (single_rst_n),
    .reg_rst_n        (single_reg_rst_n),
    .strap_id         (2'd0),
    .chain_in_req     (single_req),
    .chain_in_write   (single_write),
    .chain_in_addr    (single_addr),
    .chain_in_wdata   (single_wdata),
    .chain_in_ack     (1'b0),
    .chain_in_rdata   (32'd0),
    .chain_out_req    (),
    .chain_out_write  (),
    .chain_out_addr   (),
    .chain_out_wdata  (),
    .chain_out_ack    (single_ack),
    .chain_out_rdata  (single_rdata),
    .enable           (),
    .slot_limit       (),
    .active_slots     (7'd0),
    .queue_count      (4'd0),
    .descriptor_event (1'b0),
    .probe_events     (2'd0),
    .texel_event      (1'b0),
    .conflict_event   (1'b0),
    .stall_event      (1'b0),
    .error_events     (3'd0)
  );

  assign single_register_reset  = u_single.register_reset;
  assign single_handshake_reset = u_single.handshake_reset;

  // ==========================================================================
  // Test bookkeeping
  // ==========================================================================

  int    tests_passed = 0;
  int    tests_failed = 0;
  int    test_errors  = 0;
  string test_name    = "startup";

  function automatic void fail(string message);
    test_errors++;
    $display("  error at %0t ps in %s: %s", $time, test_name, message);
  endfunction

  task automatic begin_test(string name);
    test_name   = name;
    test_errors = 0;
  endtask

  task automatic end_test();
    if (test_errors == 0) begin
      tests_passed++;
      $display("PASS %s", test_name);
    end else begin
      tests_failed++;
      $display("FAIL %s (%0d errors)", test_name, test_errors);
    end
  endtask

  // ==========================================================================
  // Reference model (clk)
  // ==========================================================================

  // The model samples at the falling edge of clk, where every input of the
  // next rising edge is settled, and then steps to the state after that edge.
  logic        model_enable  [INSTANCES];
  logic [6:0]  model_limit   [INSTANCES];
  logic [31:0] model_counter [INSTANCES][6];
  logic [31:0] expected_read [INSTANCES];
  int          access_count  [INSTANCES];
  bit          events_on     [INSTANCES];

  function automatic logic [31:0] model_read(int k, logic [5:0] address);
    case (address)
      6'h00:   return {31'd0, model_enable[k]};
      6'h01:   return {25'd0, model_limit[k]};
      6'h02:   return {20'd0, queue_count[k], 1'b0, active_slots[k]};
      6'h04,
      6'h05,
      6'h06,
      6'h07,
      6'h08,
      6'h09:   return model_counter[k][3'(address - 6'h04)];
      default: return 32'd0;
    endcase
  endfunction

  function automatic logic [31:0] event_count(int k, int i);
    case (i)
      0:       return 32'(descriptor_event[k]);
      1:       return 32'(probe_events[k]);
      2:       return 32'(texel_event[k]);
      3:       return 32'(conflict_event[k]);
      4:       return 32'(stall_event[k]);
      default: return 32'(error_events[k]);
    endcase
  endfunction

  always @(negedge clk) begin
    for (int k = 0; k < INSTANCES; k++) begin
      logic [6:0] limit_out;

      limit_out = (model_limit[k] > 7'd64) ? 7'd64 : model_limit[k];
      if (!compute_reset[k] && enable[k] !== model_enable[k]) begin
        fail($sformatf("instance %0d enable %b, model %b", k, enable[k], model_enable[k]));
      end
      if (!compute_reset[k] && slot_limit[k] !== limit_out) begin
        fail($sformatf("instance %0d slot_limit %0d, model %0d", k, slot_limit[k], limit_out));
      end

      if (access_valid[k] && compute_reset[k]) begin
        fail($sformatf("instance %0d access during compute reset", k));
      end
      if (access_valid[k] && handshake_reset[k]) begin
        fail($sformatf("instance %0d access during register reset", k));
      end

      if (access_valid[k]) begin
        access_count[k]++;
        if (!access_write[k]) begin
          expected_read[k] = model_read(k, access_address[k]);
        end else begin
          expected_read[k] = 32'd0;
        end
      end

      if (compute_reset[k]) begin
        model_enable[k] = 1'b0;
        model_limit[k]  = 7'd64;
        for (int i = 0; i < 6; i++) begin
          model_counter[k][i] = 32'd0;
        end
      end else begin
        for (int i = 0; i < 6; i++) begin
          if (access_valid[k] && access_write[k] && access_address[k] == 6'(4 + i)) begin
            model_counter[k][i] = access_data[k];
          end else begin
            model_counter[k][i] = model_counter[k][i] + event_count(k, i);
          end
        end
        if (access_valid[k] && access_write[k] && access_address[k] == 6'h00) begin
          model_enable[k] = access_data[k][0];
        end
        if (access_valid[k] && access_write[k] && access_address[k] == 6'h01) begin
          model_limit[k] = access_data[k][6:0];
        end
      end
    end
  end

  // ==========================================================================
  // Event stimulus (clk)
  // ==========================================================================

  bit first_cycle_event [INSTANCES];
  bit compute_reset_was [INSTANCES];

  always @(posedge clk) begin
    #100;
    for (int k = 0; k < INSTANCES; k++) begin
      if (events_on[k]) begin
        descriptor_event[k] = 1'($urandom);
        probe_events[k]     = 2'($urandom_range(0, 2));
        texel_event[k]      = 1'($urandom);
        conflict_event[k]   = 1'($urandom);
        stall_event[k]      = 1'($urandom);
        error_events[k]     = 3'($urandom_range(0, 5));
      end else begin
        descriptor_event[k] = first_cycle_event[k] && compute_reset_was[k] && !compute_reset[k];
        probe_events[k]     = 2'd0;
        texel_event[k]      = 1'b0;
        conflict_event[k]   = 1'b0;
        stall_event[k]      = 1'b0;
        error_events[k]     = 3'd0;
      end
      compute_reset_was[k] = compute_reset[k];
    end
  end

  // ==========================================================================
  // Chain monitors
  // ==========================================================================

  logic        master_req   = 1'b0;
  logic        master_write = 1'b0;
  logic [7:0]  master_addr  = 8'd0;
  logic [31:0] master_wdata = 32'd0;
  bit          reset_window = 1'b0;
  int          ack_rises    = 0;
  logic        ack_before   = 1'b0;
  longint      reg_rise_time;

  assign chain_req[0]   = master_req;
  assign chain_write[0] = master_write;
  assign chain_addr[0]  = master_addr;
  assign chain_wdata[0] = master_wdata;
  assign chain_ack[0]   = 1'b0;
  assign chain_rdata[0] = 32'd0;

  always @(posedge reg_clk) begin
    reg_rise_time = $time;
  end

  // Four-phase order at the master. The sample is taken just after the
  // rising edge, where the chain has settled and the master has not moved.
  always @(posedge reg_clk) begin
    logic ack_now;

    #1;
    ack_now = chain_ack[INSTANCES];
    if (ack_now && !ack_before) begin
      ack_rises++;
      if (!master_req && !reset_window) begin
        fail("acknowledge rose without a request");
      end
    end
    if (!ack_now && ack_before && master_req && !reset_window) begin
      fail("acknowledge fell while the request was high");
    end
    if (!ack_now && chain_rdata[INSTANCES] != 32'd0) begin
      fail($sformatf("read data %h without acknowledge", chain_rdata[INSTANCES]));
    end
    ack_before = ack_now;
  end

  // Chain outputs change only at reg_clk edges and are zero during reset
  for (genvar k = 0; k < INSTANCES; k++) begin : output_check
    always @(chain_out_bus[k]) begin
      if ($time != reg_rise_time) begin
        fail($sformatf("instance %0d chain output changed between reg_clk edges", k));
      end
    end

    always @(negedge reg_clk) begin
      if (register_reset[k] && chain_out_bus[k] != 75'd0) begin
        fail($sformatf("instance %0d chain output %h during register reset", k, chain_out_bus[k]));
      end
    end
  end

  // ==========================================================================
  // Single instance monitor
  // ==========================================================================

  bit          sweep_reading = 1'b0;
  logic [31:0] sweep_value   = 32'd0;
  string       sweep_point   = "";
  int          sweep_checked = 0;
  int          sweep_window  = 0;
  int          sweep_wrong   = 0;
  int          point_window  = 0;

  // Every acknowledge shown while the domain is out of reset must carry the
  // value of SLOT_LIMIT. Cycles with the pin already low count as the window.
  always @(posedge single_reg_clk) begin
    #1;
    if (sweep_reading && !single_register_reset) begin
      if (single_ack) begin
        sweep_checked++;
        if (!single_reg_rst_n) begin
          sweep_window++;
          point_window++;
        end
        if (single_rdata !== sweep_value) begin
          sweep_wrong++;
          fail($sformatf("%s, acknowledge with read data %h, wanted %h", sweep_point, single_rdata, sweep_value));
        end
      end else if (single_rdata !== 32'd0) begin
        fail($sformatf("%s, read data %h without acknowledge", sweep_point, single_rdata));
      end
    end
  end

  // ==========================================================================
  // Master
  // ==========================================================================

  task automatic raise_request(int k, bit write, logic [5:0] address, logic [31:0] data);
    master_req   = 1'b1;
    master_write = write;
    master_addr  = {2'(k), address};
    master_wdata = data;
  endtask

  task automatic drop_request();
    master_req = 1'b0;
  endtask

  task automatic scramble_fields();
    master_write = 1'($urandom);
    master_addr  = 8'($urandom);
    master_wdata = $urandom;
  endtask

  task automatic wait_acknowledge(logic level, output bit timed_out);
    timed_out = 1'b1;
    for (int cycle = 0; cycle < ACK_CYCLES; cycle++) begin
      @(negedge reg_clk);
      if (chain_ack[INSTANCES] == level) begin
        timed_out = 1'b0;
        break;
      end
    end
  endtask

  // One complete access. The request is raised at the next falling edge of
  // reg_clk, or at once when the caller is already at one.
  task automatic access(int k, bit write, logic [5:0] address, logic [31:0] data,
                        output logic [31:0] result, input bit immediate = 1'b0);
    int accesses_before;
    int rises_before;
    bit timed_out;

    if (!immediate) begin
      @(negedge reg_clk);
    end
    accesses_before = access_count[k];
    rises_before    = ack_rises;
    raise_request(k, write, address, data);

    wait_acknowledge(1'b1, timed_out);
    result = chain_rdata[INSTANCES];
    if (timed_out) begin
      fail($sformatf("no acknowledge from instance %0d address %h", k, address));
    end else begin
      if (access_count[k] != accesses_before + 1) begin
        fail($sformatf("instance %0d made %0d accesses for one request", k, access_count[k] - accesses_before));
      end
      if (result !== expected_read[k]) begin
        fail($sformatf("instance %0d address %h read %h, expected %h", k, address, result, expected_read[k]));
      end
    end

    @(negedge reg_clk);
    drop_request();
    scramble_fields();
    wait_acknowledge(1'b0, timed_out);
    if (timed_out) begin
      fail("acknowledge stuck high");
    end
    if (ack_rises != rises_before + 1) begin
      fail($sformatf("%0d acknowledges for one access", ack_rises - rises_before));
    end
    if (access_count[k] != accesses_before + 1) begin
      fail($sformatf("instance %0d made %0d accesses for one request", k, access_count[k] - accesses_before));
    end
  endtask

  task automatic write_register(int k, logic [5:0] address, logic [31:0] data);
    logic [31:0] result;

    access(k, 1'b1, address, data, result);
    if (result !== 32'd0) begin
      fail($sformatf("write returned read data %h", result));
    end
  endtask

  task automatic check_register(int k, logic [5:0] address, logic [31:0] expected);
    logic [31:0] result;

    access(k, 1'b0, address, 32'd0, result);
    if (result !== expected) begin
      fail($sformatf("instance %0d address %h read %h, wanted %h", k, address, result, expected));
    end
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================

  task automatic wait_reg_cycles(int cycles);
    repeat (cycles) @(negedge reg_clk);
  endtask

  task automatic reset_all();
    reset_window = 1'b1;
    rst_n        = '0;
    reg_rst_n    = '0;
    drop_request();
    wait_reg_cycles(6);
    rst_n     = '1;
    reg_rst_n = '1;
    wait_reg_cycles(4);
    reset_window = 1'b0;
  endtask

  // Asserts reg_rst_n of the instances in mask. The master takes the same
  // reset and drops its request, abandoning any access in flight.
  task automatic register_reset_start(logic [INSTANCES-1:0] mask, bit master_too);
    @(negedge reg_clk);
    reset_window = 1'b1;
    reg_rst_n    = ~mask;
    if (master_too) begin
      drop_request();
    end
  endtask

  // Releases the reset and returns at the falling edge in the first cycle
  // in which instance watch is out of reset.
  task automatic register_reset_end(int hold_cycles, int watch);
    bit seen_reset;

    seen_reset = 1'b0;
    for (int cycle = 0; cycle < hold_cycles; cycle++) begin
      @(negedge reg_clk);
      seen_reset |= register_reset[watch];
    end
    if (!seen_reset) begin
      fail("register reset never asserted");
    end
    reg_rst_n = '1;
    do begin
      @(negedge reg_clk);
    end while (register_reset[watch]);
    reset_window = 1'b0;
  endtask

  task automatic wait_compute_reset(int k, logic level);
    do begin
      @(negedge clk);
    end while (compute_reset[k] != level);
  endtask

  task automatic wait_access(int k, int accesses_before);
    while (access_count[k] == accesses_before) begin
      @(negedge clk);
    end
  endtask

  // ==========================================================================
  // Single instance master
  // ==========================================================================

  task automatic single_wait_acknowledge(logic level, output bit timed_out);
    timed_out = 1'b1;
    for (int cycle = 0; cycle < ACK_CYCLES; cycle++) begin
      @(negedge single_reg_clk);
      if (single_ack == level) begin
        timed_out = 1'b0;
        break;
      end
    end
  endtask

  // Returns just after the rising edge of reg_clk that shows the acknowledge
  task automatic single_wait_acknowledge_edge(output bit timed_out);
    timed_out = 1'b1;
    for (int cycle = 0; cycle < ACK_CYCLES; cycle++) begin
      @(posedge single_reg_clk);
      #1;
      if (single_ack) begin
        timed_out = 1'b0;
        break;
      end
    end
  endtask

  task automatic single_wait_out_of_reset();
    do begin
      @(negedge single_reg_clk);
    end while (single_register_reset || single_handshake_reset);
  endtask

  task automatic single_raise_read();
    single_req   = 1'b1;
    single_write = 1'b0;
    single_addr  = 8'h01;
    single_wdata = 32'd0;
  endtask

  task automatic single_write_limit(logic [31:0] value);
    bit timed_out;

    @(negedge single_reg_clk);
    single_req   = 1'b1;
    single_write = 1'b1;
    single_addr  = 8'h01;
    single_wdata = value;
    single_wait_acknowledge(1'b1, timed_out);
    if (timed_out) begin
      fail("no acknowledge for the SLOT_LIMIT write");
    end
    single_req = 1'b0;
    single_wait_acknowledge(1'b0, timed_out);
    if (timed_out) begin
      fail("acknowledge stuck high after the SLOT_LIMIT write");
    end
  endtask

  // One read of SLOT_LIMIT with reg_rst_n falling offset ps after the request,
  // or after the acknowledge edge when hold is set. With hold set the master
  // keeps req high across the reset, otherwise it drops req on the acknowledge.
  task automatic sweep_read(bit hold, int offset, logic [31:0] value);
    bit timed_out;
    bit edge_timed_out;

    single_write_limit(value);
    sweep_value = value;

    @(negedge single_reg_clk);
    if (hold) begin
      sweep_point = $sformatf("held request, reset %0d ps after the acknowledge", offset);
    end else begin
      sweep_point = $sformatf("four-phase request, reset %0d ps after the request", offset);
    end
    point_window  = 0;
    sweep_reading = 1'b1;
    single_raise_read();

    fork
      begin
        if (hold) begin
          single_wait_acknowledge_edge(edge_timed_out);
          if (edge_timed_out) begin
            fail($sformatf("%s, no acknowledge before the reset", sweep_point));
          end
          #(offset - 1);
        end else begin
          #(offset);
        end
        single_reg_rst_n = 1'b0;
        #(SWEEP_RESET_LOW);
        single_reg_rst_n = 1'b1;
      end
      begin
        if (hold) begin
          wait (!single_reg_rst_n);
          wait (single_reg_rst_n);
          single_wait_out_of_reset();
        end
        single_wait_acknowledge(1'b1, timed_out);
        if (timed_out) begin
          fail($sformatf("%s, no acknowledge", sweep_point));
        end
        single_req = 1'b0;
        single_wait_acknowledge(1'b0, timed_out);
        if (timed_out) begin
          fail($sformatf("%s, acknowledge stuck high", sweep_point));
        end
      end
    join

    single_wait_out_of_reset();
    repeat (2) @(negedge single_reg_clk);
    sweep_reading = 1'b0;
  endtask

  // ==========================================================================
  // Tests
  // ==========================================================================

  logic [31:0] limit_values [8] = '{32'd0, 32'd1, 32'd63, 32'd64, 32'd65, 32'd100, 32'd127, 32'hFFFF_FF85};
  logic [31:0] result;
  int          accesses_before;
  int          rises_before;
  bit          timed_out;
  longint      request_time;
  longint      acknowledge_delay;

  initial begin
    rst_n     = '0;
    reg_rst_n = '0;
    for (int k = 0; k < INSTANCES; k++) begin
      events_on[k]         = 1'b0;
      first_cycle_event[k] = 1'b0;
      compute_reset_was[k] = 1'b1;
      access_count[k]      = 0;
      expected_read[k]     = 32'd0;
    end
    reset_all();

    // Reset values
    begin_test("reset values");
    for (int k = 0; k < INSTANCES; k++) begin
      check_register(k, 6'h00, 32'd0);
      check_register(k, 6'h01, 32'd64);
      check_register(k, 6'h02, {20'd0, queue_count[k], 1'b0, active_slots[k]});
      for (int a = 4; a <= 9; a++) begin
        check_register(k, 6'(a), 32'd0);
      end
      check_register(k, 6'h03, 32'd0);
      check_register(k, 6'h0a, 32'd0);
      check_register(k, 6'h3f, 32'd0);
    end
    end_test();

    // Reads and writes to each instance
    begin_test("read and write per instance");
    for (int k = 0; k < INSTANCES; k++) begin
      write_register(k, 6'h04, 32'h1000_0000 + 32'(k));
      write_register(k, 6'h09, 32'hA5A5_0000 + 32'(k));
    end
    for (int k = 0; k < INSTANCES; k++) begin
      check_register(k, 6'h04, 32'h1000_0000 + 32'(k));
      check_register(k, 6'h09, 32'hA5A5_0000 + 32'(k));
    end
    write_register(2, 6'h00, 32'hFFFF_FFFF);
    check_register(2, 6'h00, 32'd1);
    for (int k = 0; k < INSTANCES; k++) begin
      if (enable[k] !== (k == 2)) begin
        fail($sformatf("instance %0d enable %b", k, enable[k]));
      end
    end
    write_register(2, 6'h00, 32'hFFFF_FFFE);
    check_register(2, 6'h00, 32'd0);
    write_register(1, 6'h00, 32'd1);
    write_register(3, 6'h00, 32'd1);
    write_register(0, 6'h02, 32'hFFFF_FFFF);
    check_register(0, 6'h02, {20'd0, queue_count[0], 1'b0, active_slots[0]});
    write_register(3, 6'h03, 32'hFFFF_FFFF);
    write_register(3, 6'h0a, 32'hFFFF_FFFF);
    write_register(3, 6'h3f, 32'hFFFF_FFFF);
    check_register(3, 6'h03, 32'd0);
    check_register(3, 6'h0a, 32'd0);
    check_register(3, 6'h3f, 32'd0);
    end_test();

    // Slot limit clamp
    begin_test("slot limit");
    for (int i = 0; i < 8; i++) begin
      logic [31:0] value;
      int          k;

      value = limit_values[i];
      k     = i % INSTANCES;
      write_register(k, 6'h01, value);
      check_register(k, 6'h01, {25'd0, value[6:0]});
      @(negedge clk);
      if (slot_limit[k] !== ((value[6:0] > 7'd64) ? 7'd64 : value[6:0])) begin
        fail($sformatf("slot_limit %0d after writing %0d", slot_limit[k], value[6:0]));
      end
    end
    for (int k = 0; k < INSTANCES; k++) begin
      write_register(k, 6'h01, 32'd40 + 32'(k));
    end
    end_test();

    // Counters under random events
    begin_test("event counters");
    for (int k = 0; k < INSTANCES; k++) begin
      events_on[k] = 1'b1;
    end
    wait_reg_cycles(30);
    for (int k = 0; k < INSTANCES; k++) begin
      events_on[k] = 1'b0;
    end
    wait_reg_cycles(1);
    for (int k = 0; k < INSTANCES; k++) begin
      for (int a = 4; a <= 9; a++) begin
        check_register(k, 6'(a), model_counter[k][a-4]);
      end
    end
    write_register(1, 6'h06, 32'hFFFF_FFFE);
    @(negedge clk);
    events_on[1] = 1'b1;
    repeat (40) @(negedge clk);
    events_on[1] = 1'b0;
    wait_reg_cycles(1);
    check_register(1, 6'h06, model_counter[1][2]);
    if (model_counter[1][2] > 32'd40) begin
      fail("texel counter did not wrap in the model");
    end
    end_test();

    // Loads while events arrive every cycle
    begin_test("counter load drops the event of its cycle");
    for (int k = 0; k < INSTANCES; k++) begin
      events_on[k] = 1'b1;
    end
    for (int a = 4; a <= 9; a++) begin
      write_register(3, 6'(a), 32'h0100_0000 * 32'(a));
      write_register(0, 6'(a), 32'h0001_0000 * 32'(a));
    end
    for (int k = 0; k < INSTANCES; k++) begin
      events_on[k] = 1'b0;
    end
    wait_reg_cycles(1);
    for (int k = 0; k < INSTANCES; k++) begin
      for (int a = 4; a <= 9; a++) begin
        check_register(k, 6'(a), model_counter[k][a-4]);
      end
    end
    end_test();

    // Compute reset before the request is served, access in the first cycle after
    begin_test("compute reset before service");
    write_register(2, 6'h09, 32'd1234);
    rst_n[2] = 1'b0;
    wait_compute_reset(2, 1'b1);
    accesses_before      = access_count[2];
    rises_before         = ack_rises;
    first_cycle_event[2] = 1'b1;
    fork
      access(2, 1'b1, 6'h00, 32'd1, result);
      begin
        wait_reg_cycles(25);
        if (access_count[2] != accesses_before || ack_rises != rises_before) begin
          fail("access made during compute reset");
        end
        rst_n[2] = 1'b1;
        wait_compute_reset(2, 1'b0);
        if (!access_valid[2]) begin
          fail("pending access not made in the first cycle after compute reset");
        end
      end
    join
    first_cycle_event[2] = 1'b0;
    check_register(2, 6'h00, 32'd1);
    check_register(2, 6'h09, 32'd0);
    check_register(2, 6'h04, 32'd1);
    check_register(0, 6'h09, model_counter[0][5]);
    check_register(0, 6'h01, 32'd40);
    end_test();

    // Compute reset raised with the request, read of a loaded counter
    begin_test("compute reset with request");
    write_register(2, 6'h09, 32'd1234);
    @(negedge reg_clk);
    rst_n[2] = 1'b0;
    fork
      access(2, 1'b0, 6'h09, 32'd0, result, 1'b1);
      begin
        wait_reg_cycles(12);
        rst_n[2] = 1'b1;
      end
    join
    if (result !== 32'd0) begin
      fail($sformatf("read %h after compute reset, wanted 0", result));
    end
    end_test();

    // Compute reset after service, acknowledge still crossing
    begin_test("compute reset after service");
    write_register(2, 6'h09, 32'd1234);
    accesses_before = access_count[2];
    fork
      access(2, 1'b0, 6'h09, 32'd0, result);
      begin
        wait_access(2, accesses_before);
        rst_n[2] = 1'b0;
        wait_reg_cycles(12);
        rst_n[2] = 1'b1;
      end
    join
    if (result !== 32'd1234) begin
      fail($sformatf("read %h, wanted the value before the reset", result));
    end
    check_register(2, 6'h09, 32'd0);
    write_register(2, 6'h00, 32'd1);
    accesses_before = access_count[2];
    fork
      write_register(2, 6'h00, 32'd0);
      begin
        wait_access(2, accesses_before);
        rst_n[2] = 1'b0;
        wait_reg_cycles(12);
        rst_n[2] = 1'b1;
      end
    join
    check_register(2, 6'h00, 32'd0);
    check_register(2, 6'h01, 32'd64);
    end_test();

    // Compute reset after the acknowledge reached the master
    begin_test("compute reset after acknowledge");
    write_register(2, 6'h09, 32'd1234);
    @(negedge reg_clk);
    accesses_before = access_count[2];
    rises_before    = ack_rises;
    raise_request(2, 1'b0, 6'h09, 32'd0);
    wait_acknowledge(1'b1, timed_out);
    if (timed_out || chain_rdata[INSTANCES] !== 32'd1234) begin
      fail("read before compute reset failed");
    end
    rst_n[2] = 1'b0;
    wait_reg_cycles(8);
    if (!chain_ack[INSTANCES] || chain_rdata[INSTANCES] !== 32'd1234) begin
      fail("acknowledge or read data lost in compute reset");
    end
    drop_request();
    scramble_fields();
    wait_acknowledge(1'b0, timed_out);
    wait_reg_cycles(4);
    if (timed_out || ack_rises != rises_before + 1 || access_count[2] != accesses_before + 1) begin
      fail("acknowledge or access repeated");
    end
    rst_n[2] = 1'b1;
    wait_compute_reset(2, 1'b0);
    check_register(2, 6'h09, 32'd0);
    end_test();

    // Register reset of the column while a read waits
    begin_test("register reset before service");
    write_register(3, 6'h09, 32'd777);
    raise_request(3, 1'b0, 6'h09, 32'd0);
    wait_reg_cycles(2);
    register_reset_start('1, 1'b1);
    register_reset_end(6, 0);
    check_register(3, 6'h09, 32'd777);
    end_test();

    // Register reset after a write was made, access in the first cycle after
    begin_test("register reset after service");
    accesses_before = access_count[3];
    @(negedge reg_clk);
    raise_request(3, 1'b1, 6'h01, 32'd17);
    wait_access(3, accesses_before);
    register_reset_start('1, 1'b1);
    register_reset_end(6, 0);
    if (access_count[3] != accesses_before + 1) begin
      fail($sformatf("%0d accesses for an abandoned write", access_count[3] - accesses_before));
    end
    access(3, 1'b0, 6'h01, 32'd0, result, 1'b1);
    if (result !== 32'd17) begin
      fail($sformatf("slot limit %h after register reset, wanted 17", result));
    end
    end_test();

    // Register reset while the acknowledge is high
    begin_test("register reset after acknowledge");
    @(negedge reg_clk);
    raise_request(0, 1'b0, 6'h01, 32'd0);
    wait_acknowledge(1'b1, timed_out);
    if (timed_out) begin
      fail("no acknowledge");
    end
    register_reset_start('1, 1'b1);
    register_reset_end(5, 0);
    access(0, 1'b0, 6'h01, 32'd0, result, 1'b1);
    if (result !== 32'd40) begin
      fail($sformatf("slot limit %h, wanted 40", result));
    end
    check_register(3, 6'h00, 32'd1);
    end_test();

    // Register reset of one instance while idle
    begin_test("register reset of one instance");
    register_reset_start(4'b0010, 1'b0);
    register_reset_end(6, 1);
    for (int k = 0; k < INSTANCES; k++) begin
      check_register(k, 6'h01, (k == 3) ? 32'd17 : (k == 2) ? 32'd64 : 32'd40 + 32'(k));
    end
    end_test();

    // Both resets, access in the first cycle after
    begin_test("both resets");
    reset_window = 1'b1;
    rst_n        = '0;
    reg_rst_n    = '0;
    wait_reg_cycles(6);
    rst_n     = '1;
    reg_rst_n = '1;
    do begin
      @(negedge reg_clk);
    end while (register_reset[0]);
    reset_window = 1'b0;
    access(1, 1'b0, 6'h01, 32'd0, result, 1'b1);
    if (result !== 32'd64) begin
      fail($sformatf("slot limit %h after reset, wanted 64", result));
    end
    check_register(3, 6'h00, 32'd0);
    end_test();

    // Register reset swept across a read of one instance
    begin_test("register reset across a read");
    single_rst_n     = 1'b1;
    single_reg_rst_n = 1'b1;
    single_wait_out_of_reset();
    repeat (2) @(negedge single_reg_clk);

    single_write_limit(SWEEP_VALUE);
    sweep_value = SWEEP_VALUE;
    @(negedge single_reg_clk);
    sweep_point   = "undisturbed read";
    sweep_reading = 1'b1;
    request_time  = $time;
    single_raise_read();
    single_wait_acknowledge_edge(timed_out);
    acknowledge_delay = $time - 1 - request_time;
    if (timed_out || sweep_checked == 0) begin
      fail("undisturbed read not acknowledged");
      acknowledge_delay = 0;
    end
    @(negedge single_reg_clk);
    single_req = 1'b0;
    single_wait_acknowledge(1'b0, timed_out);
    sweep_reading = 1'b0;
    if (timed_out) begin
      fail("acknowledge stuck high after the undisturbed read");
    end

    for (int form = 0; form < 2; form++) begin
      string name;
      int    last;
      int    points;
      int    seen;
      int    checked_before;
      int    window_before;
      int    wrong_before;

      if (form == 0) begin
        name = "four-phase request";
        last = int'(acknowledge_delay) + SWEEP_AFTER;
      end else begin
        name = "held request";
        last = SWEEP_HOLD_LAST;
      end
      points         = 0;
      seen           = 0;
      checked_before = sweep_checked;
      window_before  = sweep_window;
      wrong_before   = sweep_wrong;

      // SLOT_LIMIT changes from point to point, so that read data left over
      // from the previous point cannot pass for the value read.
      for (int offset = SWEEP_FIRST; offset < last; offset += SWEEP_STEP) begin
        sweep_read(form == 1, offset, (points % 2 == 0) ? SWEEP_OTHER : SWEEP_VALUE);
        points++;
        if (point_window != 0) begin
          seen++;
        end
      end

      $display("  %s: %0d points from %0d to %0d ps, %0d with an acknowledge after reg_rst_n fell",
               name, points, SWEEP_FIRST, SWEEP_FIRST + (points - 1) * SWEEP_STEP, seen);
      $display("  %s: %0d acknowledge cycles checked, %0d after reg_rst_n fell, %0d wrong",
               name, sweep_checked - checked_before, sweep_window - window_before, sweep_wrong - wrong_before);
      if (seen == 0) begin
        fail("no acknowledge cycle between reg_rst_n falling and the register reset");
      end
    end
    $display("  acknowledge delay %0d ps, %0d wrong acknowledge cycles in total", acknowledge_delay, sweep_wrong);
    end_test();

    $display("%0d passed, %0d failed", tests_passed, tests_failed);
    if (tests_failed != 0) begin
      $fatal(1, "register port testbench failed");
    end
    $finish;
  end

  // ==========================================================================
  // Watchdog
  // ==========================================================================

  initial begin
    #(64'd1_000_000_000);
    $display("%0d passed, %0d failed", tests_passed, tests_failed + 1);
    $fatal(1, "watchdog expired in %s", test_name);
  end

endmodule
