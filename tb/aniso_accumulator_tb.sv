// ============================================================================
// aniso_accumulator_tb.sv: self-checking testbench of the accumulator
// ============================================================================

`timescale 1ns/1ps

module aniso_accumulator_tb;

  import aniso_model_pkg::*;

  // ==========================================================================
  // Records
  // ==========================================================================

  typedef enum int {SLOT_FREE, SLOT_CREDITED, SLOT_DESCRIBED, SLOT_DRAINING} slot_state_t;

  class probe_item;
    int          slot;
    logic [9:0]  weight;
    logic [63:0] color;
    int          port;
    int          delay;
    int          not_before;
    int          transfer_cycle;
    bit          quarantine;

    function new(int slot, logic [9:0] weight, logic [63:0] color, int port = -1, int delay = 1);
      this.slot      = slot;
      this.weight    = weight;
      this.color     = color;
      this.port      = port;
      this.delay     = delay;
      not_before     = 0;
      transfer_cycle = -1;
      quarantine     = 0;
    endfunction
  endclass

  class descriptor_item;
    int          slot;
    int          count;
    logic [15:0] tag;
    int          not_before;
    int          transfer_cycle;
    bit          to_pool;
    bit          hold_probes;
    probe_item   probes[$];

    function new(int slot, int count, logic [15:0] tag);
      this.slot      = slot;
      this.count     = count;
      this.tag       = tag;
      not_before     = 0;
      transfer_cycle = -1;
      to_pool        = 0;
      hold_probes    = 0;
    endfunction
  endclass

  class request_record;
    aniso_request model;
    int           slot;
    logic [15:0]  tag;
    int           remaining;
    bit           used [2];
    int           last_index [2];
    int           last_cycle;
    string        history;

    function new(int slot, logic [15:0] tag, int count);
      model      = new(tag, count);
      this.slot  = slot;
      this.tag   = tag;
      remaining  = count;
      used[0]    = 0;
      used[1]    = 0;
      last_index[0] = -1;
      last_index[1] = -1;
      last_cycle = -1;
      history    = "";
    endfunction
  endclass

  // ==========================================================================
  // Ports
  // ==========================================================================

  logic        clk;
  logic        reg_clk;
  logic        rst_n = 1'b0;
  logic        reg_rst_n = 1'b0;
  logic [1:0]  strap_id = 2'd0;

  logic        desc_valid = 1'b0;
  logic        desc_ready;
  logic [5:0]  desc_slot = '0;
  logic [4:0]  desc_count = '0;
  logic [15:0] desc_tag = '0;

  logic        probe_valid  [2];
  logic        probe_ready  [2];
  logic [5:0]  probe_slot   [2];
  logic [9:0]  probe_weight [2];
  logic [63:0] probe_color  [2];

  logic        texel_valid;
  logic        texel_ready = 1'b1;
  logic [15:0] texel_tag;
  logic [63:0] texel_color;
  logic        credit_valid;
  logic [5:0]  credit_slot;

  logic        chain_in_req = 1'b0;
  logic        chain_in_write = 1'b0;
  logic [7:0]  chain_in_addr = '0;
  logic [31:0] chain_in_wdata = '0;
  logic        chain_in_ack = 1'b0;
  logic [31:0] chain_in_rdata = '0;
  logic        chain_out_req;
  logic        chain_out_write;
  logic [7:0]  chain_out_addr;
  logic [31:0] chain_out_wdata;
  logic        chain_out_ack;
  logic [31:0] chain_out_rdata;

  logic        scan_in = 1'b0;
  logic        scan_enable_in = 1'b0;
  logic        scan_out;
  logic        scan_enable_out;

  aniso_accumulator dut (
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
    .probe0_valid    (probe_valid[0]),
    .probe0_ready    (probe_ready[0]),
    .probe0_slot     (probe_slot[0]),
    .probe0_weight   (probe_weight[0]),
    .probe0_color    (probe_color[0]),
    .probe1_valid    (probe_valid[1]),
    .probe1_ready    (probe_ready[1]),
    .probe1_slot     (probe_slot[1]),
    .probe1_weight   (probe_weight[1]),
    .probe1_color    (probe_color[1]),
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
  // Bench state
  // ==========================================================================

  localparam int CONTROL     = 0;
  localparam int SLOT_LIMIT  = 1;
  localparam int STATUS      = 2;
  localparam int DESCRIPTORS = 4;
  localparam int PROBES      = 5;
  localparam int TEXELS      = 6;
  localparam int CONFLICTS   = 7;
  localparam int STALLS      = 8;
  localparam int ERRORS      = 9;
  localparam int ERROR_INFO  = 10;

  localparam int WATCHDOG_CYCLES = 160000;

  string       test_name;
  int          seed;
  real         clk_period;
  real         reg_period;
  real         reg_phase;
  int          failures = 0;
  int          trace_compute_from = 0;
  int          trace_compute_to = -1;
  int          trace_register_from = 0;
  int          trace_register_to = -1;
  bit          bench_started = 1'b0;

  // Cycle engines
  int          cycle = 0;
  int          reg_cycle = 0;
  event        compute_sampled;
  event        register_sampled;

  // Reset pins and the synchronizer models
  logic        rst_n_next = 1'b0;
  logic        reg_rst_n_next = 1'b0;
  int          reset_low_cycles = 0;
  int          register_reset_low_cycles = 0;
  logic        compute_sync1 = 1'b0;
  logic        compute_sync2 = 1'b0;
  logic        register_sync1 = 1'b0;
  logic        register_sync2 = 1'b0;
  wire         compute_in_reset  = !compute_sync2;
  wire         register_in_reset = !register_sync2;
  int          compute_reset_count = 0;
  int          last_reset_cycle = 0;
  bit          register_reset_last = 1'b1;
  int          register_reset_count = 0;

  // Slots and requests
  slot_state_t   slot_state    [64];
  request_record slot_request  [64];
  bit            free_last     [64];
  int            quarantine_until [64];
  request_record tag_table [int];
  int            credited_pool[$];
  int            draining_count = 0;
  logic [15:0]   next_tag = 16'h0100;

  // Sources and sink
  descriptor_item desc_queue[$];
  probe_item      probe_queue [2][$];
  probe_item      probe_pool[$];
  descriptor_item desc_offer;
  bit             desc_offer_queued;
  probe_item      probe_offer  [2];
  int             probe_source [2];
  int             probe_pool_index [2];
  int             probe_serial [2];
  bit             workload_on = 1'b0;
  bit             single_on = 1'b0;
  int             single_delay = 4;
  int             workload_count_max = 16;
  int             desc_gap_percent = 0;
  int             probe_gap_percent = 0;
  bit             junk_offers = 1'b0;
  int             texel_mode = 0;
  int             texel_ready_percent = 100;
  bit             texel_pattern[$];
  int             texel_pattern_index = 0;
  int             color_style;

  // Previous-cycle outputs
  bit          texel_hold_last = 1'b0;
  logic [15:0] texel_tag_last;
  logic [63:0] texel_color_last;
  int          idle_cycles = 0;

  // Expected registers
  logic [31:0] expected_counter [10];
  bit          conflicts_known = 1'b1;
  bit          conflicts_reloaded = 1'b0;
  bit          conflict_accounting = 1'b0;
  int          last_probe_cycle [2][2];
  bit          enable_value = 1'b0;
  bit          enable_other = 1'b0;
  bit          enable_pending = 1'b0;
  int          limit_value = 64;
  int          limit_other = 64;
  bit          limit_pending = 1'b0;

  // First error register. Each error is placed in the clk cycle in which
  // ERRORS counts it; either_case marks a probe that may be late or stray.
  typedef struct {
    int cycle;
    int error_case;
    int slot;
    bit either_case;
  } error_event_t;

  error_info_register error_info;
  error_event_t error_events[$];
  error_event_t errors_since_clear[$];
  probe_item   reset_stream[$];
  bit          error_info_exact = 1'b0;
  int          error_info_clear_cycle = -1;
  int          error_info_write_offset = -1;

  // Measurements
  int          desc_transfers = 0;
  int          probe_transfers = 0;
  int          texel_transfers = 0;
  int          credit_count = 0;
  int          window_start = 0;
  int          window_end = 0;
  int          window_probes = 0;
  int          window_texels = 0;
  int          max_latency = 0;
  int          desc_stall_cycles = 0;
  int          probe_stall_cycles = 0;
  logic [15:0] texel_log[$];
  int          texel_cycle_log[$];
  int          credit_log[$];

  // Register master and the instance below
  logic [1:0]  strap_next = 2'd0;
  logic        scan_enable_next = 1'b0;
  bit          scan_shifting    = 1'b0;
  bit          master_req = 1'b0;
  bit          master_write = 1'b0;
  logic [7:0]  master_address = '0;
  logic [31:0] master_wdata = '0;
  bit          lower_answers = 1'b0;
  int          lower_delay = 1;
  int          lower_count = 0;
  logic [31:0] lower_data = '0;
  bit          lower_ack = 1'b0;

  // Chain checker
  typedef enum int {OWN_IDLE, OWN_WAIT, OWN_ACKED} own_state_t;
  own_state_t  own_state = OWN_IDLE;
  logic        last_in_req = 1'b0;
  logic        last_in_write = 1'b0;
  logic [7:0]  last_in_addr = '0;
  logic [31:0] last_in_wdata = '0;
  logic        last_in_ack = 1'b0;
  logic [31:0] last_in_rdata = '0;
  logic [31:0] own_data;
  int          own_acks = 0;
  int          own_ack_cycle;

  // ==========================================================================
  // Procedures
  // ==========================================================================

  // The procedures are class methods because Verilator compiles them once,
  // while it inlines a module task at every call. Only the module-level cycle
  // engines write the DUT's inputs, since Verilator 5.046 does not wake the
  // logic behind a pin that a class method writes.
  class bench;

    // ========================================================================
    // Reporting
    // ========================================================================

    static function automatic void fail(string message);
      failures++;
      $display("BENCH FAIL cycle %0d reg_cycle %0d: %s", cycle, reg_cycle, message);
      if (failures >= 25) begin
        $display("BENCH FAIL too many failures, stopping");
        $finish(0);
      end
    endfunction

    static function automatic string state_name(slot_state_t state);
      case (state)
        SLOT_FREE:      return "free";
        SLOT_CREDITED:  return "credited";
        SLOT_DESCRIBED: return "described";
        default:        return "draining";
      endcase
    endfunction
    // ========================================================================
    // Stimulus values
    // ========================================================================

    // Random fields are assigned at their width first, because Verilator 5.046
    // leaves a cast of $urandom untruncated inside an assignment pattern
    static function automatic logic [9:0] random_fraction();
      logic [9:0] value;
      value = $urandom_range(0, 1023);
      return value;
    endfunction

    static function automatic logic [15:0] random_half_bits();
      logic [15:0] value;
      value = $urandom_range(0, 65535);
      return value;
    endfunction

    static function automatic logic [63:0] random_color_bits();
      logic [63:0] value;
      value[31:0]  = $urandom;
      value[63:32] = $urandom;
      return value;
    endfunction

    static function automatic logic [15:0] random_half(int exponent_base);
      int          pick;
      logic        sign;
      int          exponent;
      logic [9:0]  mantissa;

      pick = $urandom_range(0, 999);
      sign = $urandom_range(0, 1);
      if (pick < 3)
        return {sign, 5'h1F, 10'h000};
      if (pick < 6)
        mantissa = $urandom_range(1, 1023);
        return {sign, 5'h1F, mantissa};
      if (pick < 30)
        return {sign, 15'h0000};
      if (pick < 70)
        return {sign, 5'h00, random_fraction()};
      if (pick < 85)
        return {sign, 5'h1E, 10'h3FF};
      if (exponent_base > 0 && pick < 700) begin
        exponent = exponent_base + $urandom_range(0, 4) - 2;
        if (exponent < 1)
          exponent = 1;
        if (exponent > 30)
          exponent = 30;
      end else begin
        exponent = $urandom_range(1, 30);
      end
      return {sign, 5'(exponent), random_fraction()};
    endfunction

    static function automatic logic [9:0] random_weight();
      int pick;
      pick = $urandom_range(0, 99);
      if (pick < 3)
        return 10'd0;
      if (pick < 6)
        return 10'd1023;
      if (pick < 12)
        return random_fraction() & 10'h00F;
      return random_fraction();
    endfunction

    static function automatic probe_item random_probe(int slot, int exponent_base);
      probe_item   probe;
      logic [63:0] color;
      for (int channel = 0; channel < 4; channel++)
        color[16*channel +: 16] = random_half(exponent_base);
      probe = new(slot, random_weight(), color);
      return probe;
    endfunction

    static function automatic descriptor_item random_request(int slot, int count, bit to_pool);
      descriptor_item request;
      int             base;
      request = new(slot, count, next_tag);
      next_tag++;
      request.to_pool = to_pool;
      base = ($urandom_range(0, 9) < 7) ? $urandom_range(1, 30) : 0;
      for (int index = 0; index < count; index++)
        request.probes.push_back(random_probe(slot, base));
      return request;
    endfunction

    // ========================================================================
    // Register tracking
    // ========================================================================

    static function automatic int effective_limit(int value);
      return (value > 64) ? 64 : value;
    endfunction

    static function automatic bit enable_possible();
      return enable_value || (enable_pending && enable_other);
    endfunction

    static function automatic bit enable_certain();
      return enable_value && (!enable_pending || enable_other);
    endfunction

    static function automatic int limit_low();
      int low;
      low = effective_limit(limit_value);
      if (limit_pending && effective_limit(limit_other) < low)
        low = effective_limit(limit_other);
      return low;
    endfunction

    static function automatic int limit_high();
      int high;
      high = effective_limit(limit_value);
      if (limit_pending && effective_limit(limit_other) > high)
        high = effective_limit(limit_other);
      return high;
    endfunction

    // ========================================================================
    // Scoreboard
    // ========================================================================

    static function automatic void clear_compute_state();
      foreach (slot_state[slot]) begin
        slot_state[slot]   = SLOT_FREE;
        slot_request[slot] = null;
        free_last[slot]    = 1'b1;
      end
      tag_table.delete();
      credited_pool.delete();
      draining_count = 0;
      foreach (expected_counter[index])
        expected_counter[index] = '0;
      conflicts_known = 1'b1;
      foreach (last_probe_cycle[port, bank])
        last_probe_cycle[port][bank] = -100;
      enable_value    = 1'b0;
      limit_value     = 64;
      texel_hold_last = 1'b0;
      error_info.reset();
      error_events.delete();
      errors_since_clear.delete();
    endfunction

    static function automatic void note_error(int at, int error_case, int slot, bit either_case);
      error_event_t item;
      item.cycle       = at;
      item.error_case  = error_case;
      item.slot        = slot;
      item.either_case = either_case;
      error_events.push_back(item);
    endfunction

    // Closes the clk cycle that was just sampled for ERROR_INFO
    static function automatic void advance_error_info();
      bit write;
      write = (cycle == error_info_clear_cycle);
      for (int index = 0; index < error_events.size(); ) begin
        if (error_events[index].cycle <= cycle) begin
          error_info.add_error(error_events[index].error_case, error_events[index].slot);
          if (!write)
            errors_since_clear.push_back(error_events[index]);
          error_events.delete(index);
        end else begin
          index++;
        end
      end
      if (write)
        errors_since_clear.delete();
      error_info.end_cycle(write);
    endfunction

    static function automatic void flush_offers();
      desc_queue.delete();
      probe_queue[0].delete();
      probe_queue[1].delete();
      probe_pool.delete();
    endfunction

    static function automatic void release_probes(descriptor_item request);
      int port;
      foreach (request.probes[index]) begin
        probe_item probe = request.probes[index];
        probe.not_before = cycle + probe.delay;
        if (request.to_pool) begin
          probe_pool.push_back(probe);
        end else begin
          port = (probe.port < 0) ? $urandom_range(0, 1) : probe.port;
          probe_queue[port].push_back(probe);
        end
      end
    endfunction

    static function automatic void accept_descriptor(descriptor_item item, int slot, int count, logic [15:0] tag);
      request_record record;
      expected_counter[DESCRIPTORS]++;
      desc_transfers++;
      if (item != null)
        item.transfer_cycle = cycle;
      if (slot_state[slot] == SLOT_CREDITED && count >= 1 && count <= 16) begin
        if (tag_table.exists(int'(tag)))
          fail($sformatf("bench reused open tag %h", tag));
        record = new(slot, tag, count);
        record.history = $sformatf("descriptor@%0d", cycle);
        slot_state[slot]   = SLOT_DESCRIBED;
        slot_request[slot] = record;
        tag_table[int'(tag)] = record;
        foreach (credited_pool[index])
          if (credited_pool[index] == slot) begin
            credited_pool.delete(index);
            break;
          end
        if (item != null && !item.hold_probes) begin
          if (item.probes.size() == 0 && item.to_pool) begin
            for (int index = 0; index < count; index++)
              item.probes.push_back(random_probe(slot, 0));
          end
          release_probes(item);
        end
      end else begin
        expected_counter[ERRORS]++;
        note_error(cycle + 1, descriptor_error_case(slot_state[slot] == SLOT_CREDITED, count), slot, 1'b0);
      end
    endfunction

    static function automatic void accept_probe(int port, probe_item item);
      request_record record;
      int            slot;
      bit            late;
      slot = int'(probe_slot[port]);
      expected_counter[PROBES]++;
      if ((32'(probe_weight[port]) >> 10) != 0 || (32'(probe_slot[port]) >> 6) != 0)
        fail($sformatf("port %0d carries weight %0d slot %0d, wider than the pins", port, probe_weight[port], probe_slot[port]));
      probe_transfers++;
      if (cycle >= window_start && cycle < window_end)
        window_probes++;
      if (item != null) begin
        item.transfer_cycle = cycle;
        if (item.quarantine)
          quarantine_until[slot] = cycle + 40;
      end

      // Conflict holds are invisible at the pins unless the two ports reach one bank far apart
      if (!conflict_accounting && cycle - last_probe_cycle[1 - port][slot % 2] < 8)
        conflicts_known = 1'b0;
      last_probe_cycle[port][slot % 2] = cycle;
      if (slot_state[slot] == SLOT_DESCRIBED) begin
        record = slot_request[slot];
        record.model.add(probe_weight[port], probe_color[port]);
        record.remaining--;
        record.used[port]       = 1'b1;
        record.last_index[port] = probe_serial[port];
        record.last_cycle       = cycle;
        record.history = $sformatf("%s port%0d@%0d", record.history, port, cycle);
        if (record.remaining == 0) begin
          slot_state[slot] = SLOT_DRAINING;
          draining_count++;
        end
      end else begin
        expected_counter[ERRORS]++;

        // A probe one or two cycles behind the last one of its slot passes the
        // steering and is dropped in P2, two cycles later than a stray probe.
        // The null test stands apart, since Verilator 5.046 evaluates both sides of &&.
        late = 1'b0;
        record = slot_request[slot];
        if (slot_state[slot] == SLOT_DRAINING && record != null)
          late = (cycle - record.last_cycle >= 1) && (cycle - record.last_cycle <= 2);
        if (late)
          note_error(cycle + 3, ERROR_PROBE_LATE, slot, 1'b1);
        else
          note_error(cycle + 1, ERROR_PROBE_SLOT, slot, slot_state[slot] == SLOT_DRAINING);
      end
      probe_serial[port]++;
    endfunction

    static function automatic void accept_texel();
      request_record record;
      request_record other;
      logic [63:0]   expected;
      bit            earlier;
      bit            shares;

      expected_counter[TEXELS]++;
      texel_transfers++;
      texel_log.push_back(texel_tag);
      texel_cycle_log.push_back(cycle);
      if (cycle >= window_start && cycle < window_end)
        window_texels++;
      if (!tag_table.exists(int'(texel_tag))) begin
        fail($sformatf("texel with tag %h, which is not outstanding (unknown or returned before)", texel_tag));
        return;
      end
      record = tag_table[int'(texel_tag)];
      if (record.remaining != 0) begin
        fail($sformatf("texel for tag %h before its last probe (%0d missing)", texel_tag, record.remaining));
        draining_count++;
      end
      expected = record.model.texel();
      if (texel_color !== expected)
        fail($sformatf("texel tag %h slot %0d color %h, model %h (sums %h %h %h %h weight %h nan %b; %s)",
                       texel_tag, record.slot, texel_color, expected, record.model.sums[3], record.model.sums[2],
                       record.model.sums[1], record.model.sums[0], record.model.weight_sum, record.model.nan_flags,
                       record.history));

      // Order: a request whose probes all went out on each of its ports before
      // some probe of this one on that port completed earlier, so its texel is due first.
      foreach (tag_table[key]) begin
        other = tag_table[key];
        if (other == record || other.remaining != 0)
          continue;
        earlier = 1'b1;
        shares  = 1'b0;
        for (int port = 0; port < 2; port++) begin
          if (other.used[port]) begin
            shares = 1'b1;
            if (!(record.used[port] && record.last_index[port] > other.last_index[port]))
              earlier = 1'b0;
          end
        end
        if (shares && earlier)
          fail($sformatf("texel tag %h (%s) leaves before tag %h (%s), whose request completed earlier",
                         texel_tag, record.history, other.tag, other.history));
      end

      if (record.last_cycle >= 0 && cycle - record.last_cycle > max_latency)
        max_latency = cycle - record.last_cycle;
      tag_table.delete(int'(texel_tag));
      draining_count--;
      if (slot_state[record.slot] == SLOT_DRAINING && slot_request[record.slot] == record) begin
        slot_state[record.slot]   = SLOT_FREE;
        slot_request[record.slot] = null;
      end
    endfunction

    static function automatic void accept_credit();
      int slot;
      int low;
      slot = int'(credit_slot);
      credit_count++;
      credit_log.push_back(slot);
      if (!enable_possible())
        fail($sformatf("credit for slot %0d while the enable is clear", slot));
      if (slot >= limit_high())
        fail($sformatf("credit for slot %0d at or above the slot limit %0d", slot, limit_high()));
      case (slot_state[slot])
        SLOT_FREE: ;
        SLOT_DRAINING: slot_request[slot] = null;
        default: fail($sformatf("credit for slot %0d, which is %s", slot, state_name(slot_state[slot])));
      endcase
      low = limit_low();
      for (int lower = 0; lower < slot && lower < low; lower++)
        if (slot_state[lower] == SLOT_FREE && free_last[lower]) begin
          fail($sformatf("credit for slot %0d while lower slot %0d is free", slot, lower));
          break;
        end
      slot_state[slot] = SLOT_CREDITED;
      credited_pool.push_back(slot);
    endfunction

    static function automatic void check_credit_due();
      int low;
      if (!enable_certain() || cycle <= last_reset_cycle + 3)
        return;
      low = limit_low();
      for (int slot = 0; slot < low; slot++)
        if (slot_state[slot] == SLOT_FREE && free_last[slot]) begin
          fail($sformatf("no credit although slot %0d is free below limit %0d", slot, low));
          return;
        end
    endfunction

    // ========================================================================
    // Traffic sources
    // ========================================================================

    // A junk probe may go only where its outcome is fixed: a slot with no
    // probe inside the block, or a request that it cannot complete
    static function automatic bit junk_allowed(int slot);
      case (slot_state[slot])
        SLOT_FREE, SLOT_CREDITED: return quarantine_until[slot] <= cycle;
        SLOT_DESCRIBED:           return slot_request[slot].remaining >= 2;
        default:                  return 1'b0;
      endcase
    endfunction

    // Busy slots of one bank on both ports, so that the junk also conflicts
    static function automatic int junk_probe_slot(int bank, int taken);
      int start;
      int slot;
      start = $urandom_range(0, 31);
      for (int step = 0; step < 32; step++) begin
        slot = 2 * ((start + step) % 32) + bank;
        if (slot != taken && slot_state[slot] == SLOT_DESCRIBED && junk_allowed(slot))
          return slot;
      end
      for (int step = 0; step < 32; step++) begin
        slot = 2 * ((start + step) % 32) + bank;
        if (slot != taken && junk_allowed(slot))
          return slot;
      end
      return -1;
    endfunction

    static function automatic int take_credited_slot(int parity);
      int size;
      int start;
      int slot;
      size = credited_pool.size();
      if (size == 0)
        return -1;
      start = $urandom_range(0, size - 1);
      for (int step = 0; step < size; step++) begin
        int index = (start + step) % size;
        slot = credited_pool[index];
        if (quarantine_until[slot] > cycle)
          continue;
        if (parity >= 0 && slot % 2 != parity)
          continue;
        credited_pool.delete(index);
        return slot;
      end
      return -1;
    endfunction

    static function automatic void generate_traffic(int next_edge);
      descriptor_item request;
      probe_item      probe;
      int             slot;
      if (desc_queue.size() != 0)
        return;
      if (workload_on) begin
        slot = take_credited_slot(-1);
        if (slot < 0)
          return;
        request = random_request(slot, $urandom_range(1, workload_count_max), 1'b1);
        request.not_before = next_edge;
        desc_queue.push_back(request);
      end else if (single_on) begin
        slot = take_credited_slot(-1);
        if (slot < 0)
          return;
        request = random_request(slot, 1, 1'b0);
        request.probes[0].port  = slot % 2;
        request.probes[0].delay = single_delay;
        request.not_before = next_edge;
        desc_queue.push_back(request);
      end
    endfunction

    // ========================================================================
    // Waiting
    // ========================================================================

    static task automatic wait_cycles(int count);
      repeat (count) @(compute_sampled);
    endtask

    static task automatic wait_register_cycles(int count);
      repeat (count) @(register_sampled);
    endtask

    static task automatic wait_transfer(descriptor_item request, int timeout = 2000);
      int waited = 0;
      while (request.transfer_cycle < 0 && waited < timeout) begin
        @(compute_sampled);
        waited++;
      end
      if (request.transfer_cycle < 0)
        fail($sformatf("descriptor for slot %0d not accepted in %0d cycles", request.slot, timeout));
    endtask

    static task automatic wait_probe(probe_item probe, int timeout = 2000);
      int waited = 0;
      while (probe.transfer_cycle < 0 && waited < timeout) begin
        @(compute_sampled);
        waited++;
      end
      if (probe.transfer_cycle < 0)
        fail($sformatf("probe for slot %0d not accepted in %0d cycles", probe.slot, timeout));
    endtask

    static task automatic get_slot(int parity, output int slot);
      int waited = 0;
      slot = take_credited_slot(parity);
      while (slot < 0 && waited < 3000) begin
        @(compute_sampled);
        waited++;
        slot = take_credited_slot(parity);
      end
      if (slot < 0) begin
        fail($sformatf("no credited slot of parity %0d in 3000 cycles", parity));
        slot = 0;
      end
    endtask

    static task automatic get_specific_slot(int slot);
      int waited = 0;
      bit found = 0;
      while (!found && waited < 3000) begin
        foreach (credited_pool[index])
          if (credited_pool[index] == slot && quarantine_until[slot] <= cycle) begin
            credited_pool.delete(index);
            found = 1;
            break;
          end
        if (!found) begin
          @(compute_sampled);
          waited++;
        end
      end
      if (!found)
        fail($sformatf("slot %0d not credited in 3000 cycles", slot));
    endtask

    static function automatic bit traffic_pending();
      return desc_queue.size() != 0 || probe_queue[0].size() != 0 || probe_queue[1].size() != 0 ||
             probe_pool.size() != 0 || draining_count != 0;
    endfunction

    static task automatic wait_drained(int timeout = 20000);
      int waited = 0;
      while (traffic_pending() && waited < timeout) begin
        @(compute_sampled);
        waited++;
      end
      if (traffic_pending())
        fail($sformatf("traffic not drained in %0d cycles (desc %0d probes %0d %0d pool %0d texels %0d)", timeout,
                       desc_queue.size(), probe_queue[0].size(), probe_queue[1].size(), probe_pool.size(), draining_count));
      wait_cycles(24);
    endtask

    // ========================================================================
    // Register access
    // ========================================================================

    // answer: 0 this instance, 1 an instance below answers, 2 nobody answers
    static task automatic register_access(bit write, logic [7:0] address, logic [31:0] data,
                                   output logic [31:0] read_data, input int answer = 0, input bit align = 1);
      int waited;
      if (align)
        @(register_sampled);
      master_write   = write;
      master_address = address;
      master_wdata   = data;
      master_req     = 1'b1;
      lower_answers  = (answer == 1);
      lower_delay    = $urandom_range(1, 6);
      lower_data     = $urandom;
      read_data      = '0;
      if (answer == 2) begin
        repeat (24) begin
          @(register_sampled);
          if (chain_out_ack)
            fail($sformatf("acknowledge for address %h, which no instance answers", address));
        end
        master_req = 1'b0;
        wait_register_cycles(2);
        return;
      end
      waited = 0;
      do begin
        @(register_sampled);
        waited++;
      end while (!chain_out_ack && waited < 400);
      if (!chain_out_ack) begin
        fail($sformatf("no acknowledge for %s of address %h", write ? "write" : "read", address));
        master_req    = 1'b0;
        lower_answers = 1'b0;
        return;
      end
      read_data = chain_out_rdata;
      if (answer == 1 && read_data !== lower_data)
        fail($sformatf("read data %h from below passed as %h", lower_data, read_data));
      wait_register_cycles($urandom_range(0, 2));
      master_req = 1'b0;
      waited = 0;
      do begin
        @(register_sampled);
        waited++;
      end while (chain_out_ack && waited < 400);
      if (chain_out_ack)
        fail($sformatf("acknowledge stays high after the request fell, address %h", address));
      lower_answers = 1'b0;
    endtask

    static task automatic register_write(int address, logic [31:0] data);
      logic [31:0] ignored;
      int          resets;
      @(register_sampled);
      resets = compute_reset_count;
      if (address == CONTROL) begin
        enable_other   = data[0];
        enable_pending = 1'b1;
      end
      if (address == SLOT_LIMIT) begin
        limit_other   = int'(data[6:0]);
        limit_pending = 1'b1;
      end
      if (address == ERROR_INFO && error_info_write_offset >= 0)
        error_info_clear_cycle = cycle + error_info_write_offset;
      register_access(1'b1, {strap_id, 6'(address)}, data, ignored, 0, 1'b0);

      // Until the write timing is measured, the register is written on quiet ports only
      if (address == ERROR_INFO && error_info_write_offset < 0 && resets == compute_reset_count) begin
        error_info.reset();
        errors_since_clear.delete();
      end
      if (resets == compute_reset_count) begin
        if (address == CONTROL) begin
          enable_value   = data[0];
          enable_pending = 1'b0;
        end
        if (address == SLOT_LIMIT) begin
          limit_value   = int'(data[6:0]);
          limit_pending = 1'b0;
        end
        if (address >= DESCRIPTORS && address <= ERRORS)
          expected_counter[address] = data;
        if (address == CONFLICTS)
          conflicts_reloaded = 1'b1;
      end
    endtask

    static task automatic register_read(int address, output logic [31:0] data, input bit align = 1);
      register_access(1'b0, {strap_id, 6'(address)}, '0, data, 0, align);
    endtask

    static task automatic check_register(int address, logic [31:0] expected, string what, bit align = 1);
      logic [31:0] data;
      register_read(address, data, align);
      if (data !== expected)
        fail($sformatf("register %h (%s) reads %h, expected %h", address, what, data, expected));
    endtask

    // Reads back the enable and the limit once their value is in doubt
    static task automatic resolve_controls();
      logic [31:0] data;
      int          resets;
      resets = compute_reset_count;
      register_read(CONTROL, data);
      if (data[31:1] != 0)
        fail($sformatf("CONTROL reads %h, unused bits set", data));
      if (resets == compute_reset_count) begin
        enable_value   = data[0];
        enable_pending = 1'b0;
      end
      resets = compute_reset_count;
      register_read(SLOT_LIMIT, data);
      if (data[31:7] != 0)
        fail($sformatf("SLOT_LIMIT reads %h, unused bits set", data));
      if (resets == compute_reset_count) begin
        limit_value   = int'(data[6:0]);
        limit_pending = 1'b0;
      end
    endtask

    static function automatic int active_slots();
      int count = 0;
      foreach (slot_state[slot])
        if (slot_state[slot] == SLOT_DESCRIBED)
          count++;
      return count;
    endfunction

    // Counters are compared only on quiet ports, so no event races the read
    static task automatic check_counters();
      wait_drained();
      check_register(DESCRIPTORS, expected_counter[DESCRIPTORS], "DESCRIPTORS");
      check_register(PROBES, expected_counter[PROBES], "PROBES");
      check_register(TEXELS, expected_counter[TEXELS], "TEXELS");
      check_register(STALLS, expected_counter[STALLS], "STALLS");
      check_register(ERRORS, expected_counter[ERRORS], "ERRORS");
      if (conflicts_known)
        check_register(CONFLICTS, expected_counter[CONFLICTS], "CONFLICTS");
      check_register(STATUS, 32'(active_slots()), "STATUS");
      check_error_info("at a counter check");
    endtask

    // Where the bench knows the cycle of every error, the register equals the
    // model. Elsewhere it must hold one of the errors since the last clear.
    static task automatic check_error_info(string what);
      logic [31:0] data;
      bit          found;
      register_read(ERROR_INFO, data);
      if ((data & ~32'h0000_3F07) != 0)
        fail($sformatf("ERROR_INFO %s reads %h, unused bits set", what, data));
      if (error_info_exact) begin
        if (data !== error_info.read())
          fail($sformatf("ERROR_INFO %s reads %h, model %h", what, data, error_info.read()));
        return;
      end
      if (errors_since_clear.size() == 0) begin
        if (data != 0)
          fail($sformatf("ERROR_INFO %s reads %h with no error since the last clear", what, data));
        return;
      end
      found = 1'b0;
      foreach (errors_since_clear[index])
        if (int'(data[13:8]) == errors_since_clear[index].slot &&
            (int'(data[2:1]) == errors_since_clear[index].error_case ||
             (errors_since_clear[index].either_case && data[2:1] >= 2'd2)))
          found = 1'b1;
      if (!data[0] || !found)
        fail($sformatf("ERROR_INFO %s reads %h, which is none of the %0d errors since the last clear",
                       what, data, errors_since_clear.size()));
    endtask

    // ========================================================================
    // Directed traffic helpers
    // ========================================================================

    static task automatic send_descriptor(descriptor_item request, int at);
      request.not_before = at;
      desc_queue.push_back(request);
    endtask

    static function automatic probe_item queue_probe(int port, int slot, logic [9:0] weight, logic [63:0] color, int at);
      probe_item probe;
      probe = new(slot, weight, color, port, 0);
      probe.not_before = at;
      probe_queue[port].push_back(probe);
      return probe;
    endfunction

    // A request whose probes are released after the descriptor on the given ports
    static task automatic send_request(descriptor_item request, int port_mode, int delay);
      foreach (request.probes[index]) begin
        request.probes[index].port  = (port_mode < 2) ? port_mode : -1;
        request.probes[index].delay = delay + ((port_mode == 3) ? index : 0);
      end
      send_descriptor(request, cycle + 1);
    endtask

    static task automatic run_request(descriptor_item request, int port_mode, int delay);
      send_request(request, port_mode, delay);
      wait_transfer(request);
    endtask

    static function automatic descriptor_item fixed_request(int slot, logic [9:0] weights[$], logic [63:0] colors[$]);
      descriptor_item request;
      probe_item      probe;
      request = new(slot, weights.size(), next_tag);
      next_tag++;
      foreach (weights[index]) begin
        probe = new(slot, weights[index], colors[index]);
        request.probes.push_back(probe);
      end
      return request;
    endfunction

    // ========================================================================
    // Bring-up
    // ========================================================================

    static task automatic hold_resets();
      rst_n_next     = 1'b0;
      reg_rst_n_next = 1'b0;
      wait_register_cycles(4);
      wait_cycles(4);
    endtask

    static task automatic release_resets();
      reg_rst_n_next = 1'b1;
      wait_register_cycles(3);
      rst_n_next = 1'b1;
      wait_cycles(6);
    endtask

    static task automatic start_up(int strap, bit enable);
      hold_resets();
      strap_next = 2'(strap);
      wait_cycles(2);
      release_resets();
      if (enable) begin
        register_write(CONTROL, 32'd1);
        wait_cycles(80);
      end
    endtask

    static task automatic set_limit(int limit);
      register_write(SLOT_LIMIT, 32'(limit));
    endtask

    static task automatic set_enable(bit enable);
      register_write(CONTROL, {31'd0, enable});
    endtask

    // ========================================================================
    // Run: sustained workload
    // ========================================================================

    static task automatic run_workload();
      int rate;
      start_up(0, 1);
      window_start = cycle + 1500;
      window_end   = window_start + 12000;
      workload_on  = 1'b1;
      wait_cycles(window_end - cycle);
      workload_on = 1'b0;
      rate = window_probes * 1000 / (window_end - window_start);
      $display("FIGURE probes_per_kcycle %0d", rate);
      $display("FIGURE workload_window_start_ns %0d", int'(window_start * clk_period));
      $display("FIGURE workload_window_end_ns %0d", int'(window_end * clk_period));
      $display("workload: %0d probes, %0d texels, %0d descriptors, cycles with a probe port stalled %0d",
               probe_transfers, texel_transfers, desc_transfers, probe_stall_cycles);
      check_counters();
    endtask

    // ========================================================================
    // Run: single-probe requests at full rate
    // ========================================================================

    static task automatic run_single();
      int rate;
      start_up(0, 1);
      single_delay = 4;
      window_start = cycle + 600;
      window_end   = window_start + 5000;
      single_on    = 1'b1;
      wait_cycles(window_end - cycle);
      single_on = 1'b0;
      rate = window_texels * 1000 / (window_end - window_start);
      $display("FIGURE single_texels_per_kcycle %0d", rate);
      check_counters();

      // Probe in the cycle after its descriptor, and on the other port
      single_delay = 1;
      single_on    = 1'b1;
      wait_cycles(1500);
      single_on = 1'b0;
      check_counters();
    endtask

    // ========================================================================
    // Run: uncontended latency
    // ========================================================================

    static task automatic run_latency();
      descriptor_item request;
      int             slot;
      int             counts[$] = '{1, 2, 3, 4, 5, 8, 12, 16, 1, 16};
      start_up(0, 1);
      foreach (counts[index]) begin
        for (int port_mode = 0; port_mode < 4; port_mode++) begin
          get_slot(-1, slot);
          request = random_request(slot, counts[index], 1'b0);
          // Probes go one per cycle, after the INIT has surely been written
          foreach (request.probes[probe]) begin
            request.probes[probe].port  = (port_mode < 2) ? port_mode : (port_mode == 2 ? probe % 2 : $urandom_range(0, 1));
            request.probes[probe].delay = 20 + probe;
          end
          send_descriptor(request, cycle + 1);
          wait_drained(400);
        end
      end
      $display("FIGURE last_probe_latency_cycles %0d", max_latency);
      if (max_latency > 16)
        fail($sformatf("latency from last probe to texel %0d cycles, limit 16", max_latency));
      check_counters();
    endtask

    // ========================================================================
    // Run: arithmetic corners
    // ========================================================================

    static task automatic directed_request(logic [9:0] weights[$], logic [63:0] colors[$]);
      descriptor_item request;
      int             slot;
      get_slot(-1, slot);
      request = fixed_request(slot, weights, colors);
      send_request(request, 2, 1);
    endtask

    static task automatic run_arithmetic();
      logic [9:0]  weights[$];
      logic [63:0] colors[$];
      logic [15:0] half;
      logic [63:0] color;
      logic        sign;
      descriptor_item request;
      int          slot;

      start_up(0, 1);

      // Weight 0 and 1023, extremes of FP16
      directed_request('{10'd0}, '{64'h7BFF_FBFF_3C00_0001});
      directed_request('{10'd1023}, '{64'h7BFF_FBFF_3C00_0001});
      directed_request('{10'd1}, '{64'h7BFF_FBFF_0400_03FF});
      directed_request('{10'd1023, 10'd0}, '{64'h7BFF_FBFF_7BFF_FBFF, 64'h7BFF_FBFF_7BFF_FBFF});

      // Subnormals
      directed_request('{10'd1023}, '{64'h0001_8001_03FF_83FF});
      directed_request('{10'd1}, '{64'h0001_8001_03FF_83FF});
      directed_request('{10'd512, 10'd511}, '{64'h0200_8100_0003_0400, 64'h0001_0002_8003_0004});

      // NaN and infinity in single channels
      directed_request('{10'd700}, '{64'h3C00_4000_4200_7E00});
      directed_request('{10'd700}, '{64'h3C00_4000_7C00_4400});
      directed_request('{10'd700}, '{64'h3C00_FC00_4200_4400});
      directed_request('{10'd700}, '{64'h7C01_4000_4200_4400});
      directed_request('{10'd0, 10'd5}, '{64'hFFFF_0000_7C00_3C00, 64'h3C00_3C00_3C00_3C00});
      directed_request('{10'd300, 10'd300, 10'd300}, '{64'h3C00_3C00_3C00_3C00, 64'h7E00_3C00_3C00_3C00, 64'h3C00_3C00_3C00_7C00});

      // Zero weight sum
      directed_request('{10'd0, 10'd0, 10'd0}, '{64'h3C00_4000_C200_1234, 64'h7BFF_0001_8001_FBFF, 64'h3555_4444_5555_6666});

      // Sums that cancel
      directed_request('{10'd400, 10'd400}, '{64'h3C00_C000_5555_0001, 64'hBC00_4000_D555_8001});
      directed_request('{10'd1023, 10'd1023, 10'd1}, '{64'h7BFF_7BFF_7BFF_7BFF, 64'hFBFF_FBFF_FBFF_FBFF, 64'h0000_8000_0000_8000});

      // Negative quotient that rounds to zero, and ties to even
      directed_request('{10'd1, 10'd1023, 10'd1023}, '{64'h8400_0400_8001_0001, 64'h0000_0000_0000_0000, 64'h8000_0000_8000_0000});
      directed_request('{10'd512, 10'd512}, '{64'h3C00_3C00_3C01_BC00, 64'h3C01_3C03_3C01_BC01});
      directed_request('{10'd512, 10'd512}, '{64'h4000_0400_0401_3C00, 64'h4001_0401_0402_3C03});

      // Sixteen probes of the largest magnitude, equal and mixed signs
      weights.delete();
      colors.delete();
      for (int index = 0; index < 16; index++) begin
        weights.push_back(10'd1023);
        colors.push_back({16'h7BFF, 16'hFBFF, (index % 2) ? 16'hFBFF : 16'h7BFF, (index == 0) ? 16'hFBFF : 16'h7BFF});
      end
      directed_request(weights, colors);
      weights.delete();
      colors.delete();
      for (int index = 0; index < 16; index++) begin
        weights.push_back(10'(1023 - index));
        colors.push_back({16'h7BFF, 16'h7BFE, 16'hFBFF, 16'h7BFF});
      end
      directed_request(weights, colors);
      wait_drained();

      // Every single-probe weight against one color, then every exponent
      for (int weight = 0; weight < 1024; weight += 1) begin
        half = random_half_bits();
        if (half[14:10] == 5'h1F)
          half[14] = 1'b0;
        directed_request('{10'(weight)}, '{{half, 16'h3C00, 16'h0001, random_half_bits() & 16'h7BFF}});
        if (weight % 8 == 7)
          wait_cycles(2);
      end
      for (int exponent = 0; exponent < 31; exponent++) begin
        directed_request('{random_fraction(), random_fraction()},
                         '{{1'b0, 5'(exponent), random_fraction(), 1'b1, 5'(exponent), random_fraction(), random_half_bits() & 16'h7BFF, 16'h0000},
                           {1'b1, 5'(exponent), random_fraction(), 1'b0, 5'(exponent), random_fraction(), random_half_bits() & 16'h7BFF, 16'h3C00}});
      end
      wait_drained();

      // Power-of-two weights against every exponent, so that the channel
      // sums lead at every bit position
      for (int shift = 0; shift < 10; shift++)
        for (int exponent = 0; exponent < 31; exponent++) begin
          for (int channel = 0; channel < 4; channel++) begin
            sign = $urandom_range(0, 1);
            color[16*channel +: 16] = {sign, 5'(exponent), random_fraction()};
          end
          directed_request('{10'(1 << shift)}, '{color});
        end
      wait_drained();

      // Random requests of every count
      for (int index = 0; index < 1200; index++) begin
        get_slot(-1, slot);
        request = random_request(slot, $urandom_range(1, 16), 1'b0);
        send_request(request, 2, $urandom_range(1, 6));
        if (index % 4 == 3)
          wait_cycles($urandom_range(0, 8));
      end
      check_counters();
    endtask

    // ========================================================================
    // Run: same-slot and same-bank hazards
    // ========================================================================

    static task automatic expect_order(logic [15:0] first, logic [15:0] second, string what);
      int first_index = -1;
      int second_index = -1;
      foreach (texel_log[index]) begin
        if (texel_log[index] == first)
          first_index = index;
        if (texel_log[index] == second)
          second_index = index;
      end
      if (first_index < 0 || second_index < 0 || first_index > second_index)
        fail($sformatf("%s: texel %h expected before texel %h (positions %0d %0d)", what, first, second,
                       first_index, second_index));
    endtask

    static task automatic run_hazards();
      descriptor_item first;
      descriptor_item second;
      descriptor_item stream [4];
      descriptor_item waiting [5];
      descriptor_item other_bank [2];
      probe_item      probe;
      probe_item      extra;
      int             slot;
      int             other;
      int             at;
      int             errors_before;
      int             stalls_before;
      int             latency;
      logic [31:0]    data;

      start_up(0, 1);

      // Conflict priority: port 0 first after reset, then alternating
      conflict_accounting = 1'b1;
      for (int pair = 0; pair < 6; pair++) begin
        get_slot(pair % 2, slot);
        get_slot(pair % 2, other);
        first  = random_request(slot, 1, 1'b0);
        second = random_request(other, 1, 1'b0);
        first.probes[0].port   = 0;
        second.probes[0].port  = 1;
        first.probes[0].delay  = 14;
        second.probes[0].delay = 13;
        send_descriptor(first, cycle + 1);
        send_descriptor(second, cycle + 2);
        wait_drained(200);
        if (first.probes[0].transfer_cycle != second.probes[0].transfer_cycle)
          fail("conflict pair did not arrive in one cycle");
        if (pair % 2 == 0)
          expect_order(first.tag, second.tag, "conflict priority to port 0");
        else
          expect_order(second.tag, first.tag, "conflict priority to port 1");
      end
      expected_counter[CONFLICTS] = 32'd6;
      check_counters();
      conflict_accounting = 1'b0;

      // Both banks complete in one cycle: even slot first
      for (int trial = 0; trial < 6; trial++) begin
        get_slot(0, slot);
        get_slot(1, other);
        first  = random_request(slot, 1 + 2 * (trial / 2), 1'b0);
        second = random_request(other, 1 + 2 * (trial / 2), 1'b0);
        foreach (first.probes[index]) begin
          first.probes[index].port   = (trial % 2 == 0) ? 1 : 0;
          first.probes[index].delay  = 12 + index;
          second.probes[index].port  = (trial % 2 == 0) ? 0 : 1;
          second.probes[index].delay = 12 + index;
        end
        send_descriptor(first, cycle + 1);
        send_descriptor(second, cycle + 1);
        wait_drained(200);
        expect_order(first.tag, second.tag, "even bank first on a joint completion");
      end

      // One slot on consecutive cycles: one port, alternating ports, both ports at once
      for (int pattern = 0; pattern < 5; pattern++) begin
        for (int repeat_index = 0; repeat_index < 3; repeat_index++) begin
          get_slot(-1, slot);
          first = random_request(slot, 16, 1'b0);
          first.hold_probes = 1'b1;
          send_descriptor(first, cycle + 1);
          wait_transfer(first);
          wait_cycles(10);
          at = cycle + 1;
          foreach (first.probes[index]) begin
            case (pattern)
              0: probe = queue_probe(0, slot, first.probes[index].weight, first.probes[index].color, at + index);
              1: probe = queue_probe(1, slot, first.probes[index].weight, first.probes[index].color, at + index);
              2: probe = queue_probe(index % 2, slot, first.probes[index].weight, first.probes[index].color, at + index);
              3: probe = queue_probe(index % 2, slot, first.probes[index].weight, first.probes[index].color, at + index / 2);
              default: probe = queue_probe(index % 2, slot, first.probes[index].weight, first.probes[index].color, at + 2 * (index / 2));
            endcase
          end
          wait_drained(300);
        end
      end

      // Two slots of one bank interleaved, so reads follow writes by one and two cycles
      for (int trial = 0; trial < 4; trial++) begin
        get_slot(trial % 2, slot);
        get_slot(trial % 2, other);
        first  = random_request(slot, 12, 1'b0);
        second = random_request(other, 12, 1'b0);
        first.hold_probes  = 1'b1;
        second.hold_probes = 1'b1;
        send_descriptor(first, cycle + 1);
        send_descriptor(second, cycle + 2);
        wait_transfer(second);
        wait_cycles(10);
        at = cycle + 1;
        for (int index = 0; index < 12; index++) begin
          probe = queue_probe(trial / 2, (trial < 2) ? ((index % 2) ? other : slot) : ((index % 4 < 2) ? slot : other),
                              first.probes[index].weight, first.probes[index].color, at + 2 * index);
          probe = queue_probe(trial / 2, (trial < 2) ? ((index % 2) ? slot : other) : ((index % 4 < 2) ? other : slot),
                              second.probes[index].weight, second.probes[index].color, at + 2 * index + 1);
        end
        wait_drained(300);
      end

      // Probe in the same cycle as its descriptor, on either port
      for (int trial = 0; trial < 8; trial++) begin
        get_slot(-1, slot);
        first = random_request(slot, 1 + trial % 4, 1'b0);
        first.hold_probes = 1'b1;
        at = cycle + 2;
        first.not_before = at;
        desc_queue.push_back(first);
        probe = queue_probe(trial % 2, slot, first.probes[0].weight, first.probes[0].color, at);
        for (int index = 1; index < first.count; index++)
          probe = queue_probe((trial + index) % 2, slot, first.probes[index].weight, first.probes[index].color, at + index);
        wait_drained(300);
        if (first.transfer_cycle != at)
          fail("descriptor of the same-cycle case not accepted on time");
      end

      // DR-1: leave stale meta words (arrival 1 of 2) on five even slots
      for (int index = 0; index < 5; index++) begin
        get_slot(0, slot);
        waiting[index] = random_request(slot, 2, 1'b0);
        send_request(waiting[index], 0, 3);
      end
      wait_drained();

      for (int variant = 0; variant < 4; variant++) begin
        // Four even slots that take an ACCUM every cycle without completing
        foreach (waiting[index])
          quarantine_until[waiting[index].slot] = cycle + 100000;
        for (int index = 0; index < 4; index++) begin
          get_slot(0, slot);
          stream[index] = random_request(slot, 16, 1'b0);
          stream[index].hold_probes = 1'b1;
          send_descriptor(stream[index], cycle + 1);
          wait_transfer(stream[index]);
        end
        foreach (waiting[index])
          quarantine_until[waiting[index].slot] = 0;
        wait_cycles(12);
        at = cycle + 1;
        for (int index = 0; index < 60; index++) begin
          first = stream[index % 4];
          probe = queue_probe(0, first.slot, first.probes[index / 4].weight, first.probes[index / 4].color, at + index);
        end

        // New descriptors on the stale slots fill the INIT queue, and the first
        // probe of the one left in the skid register follows it a cycle later.
        // In variant 2 that probe is the request's only one. Variant 3 sends
        // just the four that the queue holds, so the skid register is empty.
        for (int index = 0; index < ((variant == 3) ? 4 : 5); index++) begin
          get_specific_slot(waiting[index].slot);
          first = random_request(waiting[index].slot, (variant == 2 && index == 4) ? 1 : 4, 1'b0);
          foreach (first.probes[probe_index]) begin
            first.probes[probe_index].port  = (probe_index == 0 && index == 4) ? 1 : 0;
            first.probes[probe_index].delay = (probe_index == 0 && index == 4) ? 1 + variant % 2 : 80;
          end
          send_descriptor(first, at + 4 + index);
          waiting[index] = first;
        end
        for (int index = 0; index < 2; index++) begin
          get_slot((variant == 3) ? 1 : 0, slot);
          first = random_request(slot, 1, 1'b0);
          first.probes[0].port  = (variant == 3) ? 1 : 0;
          first.probes[0].delay = (variant == 3) ? 2 : 80;
          send_descriptor(first, at + 9 + index);
          other_bank[index] = first;
        end
        stalls_before = desc_stall_cycles;
        wait_cycles(80);
        $display("hazards: DR-1 variant %0d from cycle %0d, descriptor stalled %0d cycles", variant, at, desc_stall_cycles - stalls_before);

        // With the skid register empty, descriptors for the other bank pass
        // the full INIT queue
        if (variant == 3)
          foreach (other_bank[index])
            if (other_bank[index].transfer_cycle != at + 9 + index)
              fail($sformatf("descriptor for bank 1 offered at cycle %0d with the skid register empty, taken at %0d",
                             at + 9 + index, other_bank[index].transfer_cycle));

        // The held probe stops its bank, so its INIT is written within seven
        // cycles although the other port streams ACCUMs into that bank
        if (variant == 2) begin
          latency = -1;
          foreach (texel_log[index])
            if (texel_log[index] == waiting[4].tag)
              latency = texel_cycle_log[index] - waiting[4].probes[0].transfer_cycle;
          $display("hazards: held probe to texel %0d cycles", latency);
          if (latency < 0 || latency > 7 + 16)
            fail($sformatf("texel of a probe held for its INIT %0d cycles after the probe, limit 23", latency));
        end
        for (int index = 0; index < 4; index++) begin
          first = stream[index];
          probe = queue_probe(1, first.slot, first.probes[15].weight, first.probes[15].color, cycle + 1 + index);
        end
        wait_drained();
      end
      check_counters();

      // Descriptors every cycle, each followed one and two cycles later by its probes
      for (int trial = 0; trial < 4; trial++) begin
        for (int index = 0; index < 24; index++) begin
          get_slot(-1, slot);
          first = random_request(slot, 2 + trial % 2, 1'b0);
          foreach (first.probes[probe_index]) begin
            first.probes[probe_index].port  = (trial < 2) ? (index + probe_index) % 2 : trial % 2;
            first.probes[probe_index].delay = 1 + probe_index;
          end
          send_descriptor(first, cycle + 1);
        end
        wait_drained(2000);
      end
      check_counters();

      // DR-5: an extra probe one or two cycles after the completing probe
      for (int trial = 0; trial < 10; trial++) begin
        get_slot(-1, slot);
        first = random_request(slot, 2, 1'b0);
        first.hold_probes = 1'b1;
        send_descriptor(first, cycle + 1);
        wait_transfer(first);
        wait_cycles(10);
        at = cycle + 2;
        case (trial % 5)
          0: begin  // same port, next cycle
            probe = queue_probe(0, slot, first.probes[0].weight, first.probes[0].color, at);
            probe = queue_probe(0, slot, first.probes[1].weight, first.probes[1].color, at + 1);
            extra = queue_probe(0, slot, random_fraction(), random_color_bits(), at + 2);
          end
          1: begin  // same port, two cycles later
            probe = queue_probe(1, slot, first.probes[0].weight, first.probes[0].color, at);
            probe = queue_probe(1, slot, first.probes[1].weight, first.probes[1].color, at + 1);
            extra = queue_probe(1, slot, random_fraction(), random_color_bits(), at + 3);
          end
          2: begin  // other port, one and two cycles later
            probe = queue_probe(0, slot, first.probes[0].weight, first.probes[0].color, at);
            probe = queue_probe(0, slot, first.probes[1].weight, first.probes[1].color, at + 1);
            extra = queue_probe(1, slot, random_fraction(), random_color_bits(), at + 2 + trial / 5);
          end
          3: begin  // extra copy beside the completing probe, held by the conflict
            probe = queue_probe(0, slot, first.probes[0].weight, first.probes[0].color, at);
            probe = queue_probe(0, slot, first.probes[1].weight, first.probes[1].color, at + 2);
            extra = queue_probe(1, slot, first.probes[1].weight, first.probes[1].color, at + 2);
          end
          default: begin  // both probes together, extra on the next cycle
            probe = queue_probe(0, slot, first.probes[0].weight, first.probes[0].color, at);
            probe = queue_probe(1, slot, first.probes[1].weight, first.probes[1].color, at);
            extra = queue_probe(trial / 5, slot, random_fraction(), random_color_bits(), at + 1 + trial / 5);
          end
        endcase
        extra.quarantine = 1'b1;
        quarantine_until[slot] = cycle + 100;
        errors_before = int'(expected_counter[ERRORS]);
        wait_drained(300);
        if (int'(expected_counter[ERRORS]) != errors_before + 1)
          fail("DR-5 case did not give exactly one expected error (bench)");
        check_register(ERRORS, expected_counter[ERRORS], "ERRORS after an extra probe");
      end
      check_counters();
    endtask

    // ========================================================================
    // Run: texel back-pressure
    // ========================================================================

    static task automatic run_backpressure();
      descriptor_item request;
      descriptor_item burst [10];
      int             slot;
      int             waited;

      start_up(0, 1);
      workload_on = 1'b1;

      texel_mode = 1;
      texel_ready_percent = 50;
      wait_cycles(3000);
      texel_mode = 2;
      texel_pattern = '{0, 1, 1, 1, 0};
      texel_pattern_index = 0;
      wait_cycles(2000);
      texel_pattern = '{1, 0};
      wait_cycles(1500);
      texel_pattern = '{0, 0, 0, 1, 1, 0, 1};
      wait_cycles(1500);
      texel_mode = 3;
      wait_cycles(400);
      texel_mode = 1;
      texel_ready_percent = 10;
      wait_cycles(1500);
      texel_mode = 3;
      wait_cycles(300);
      texel_mode = 0;
      wait_cycles(500);
      workload_on = 1'b0;
      check_counters();

      // Full output FIFO, then ten single-probe slots released as even/odd pairs
      for (int preload = 4; preload <= 24; preload += 4) begin
        texel_mode = 3;
        for (int index = 0; index < preload; index++) begin
          get_slot(-1, slot);
          request = random_request(slot, 1, 1'b0);
          send_request(request, 2, 2);
        end
        wait_cycles(60);
        for (int index = 0; index < 10; index++) begin
          get_slot(index % 2, slot);
          burst[index] = random_request(slot, 1, 1'b0);
          burst[index].hold_probes = 1'b1;
          send_descriptor(burst[index], cycle + 1);
          wait_transfer(burst[index]);
        end
        wait_cycles(12);
        for (int index = 0; index < 10; index++)
          void'(queue_probe(index % 2, burst[index].slot, burst[index].probes[0].weight,
                            burst[index].probes[0].color, cycle + 1 + index / 2));
        wait_cycles(200);
        if (!texel_valid)
          fail("no texel waiting while texel_ready is held low");
        texel_mode = 0;
        wait_drained(2000);
      end
      check_counters();
    endtask

    // ========================================================================
    // Run: protocol errors
    // ========================================================================

    static task automatic run_protocol();
      descriptor_item request;
      descriptor_item bad;
      probe_item      probe;
      int             slot;
      int             at;

      start_up(0, 0);
      set_limit(40);
      set_enable(1'b1);
      wait_cycles(60);
      workload_on        = 1'b1;
      workload_count_max = 8;

      for (int round = 0; round < 6; round++) begin
        // Descriptor for a slot that is never credited, bad counts
        bad = new(40 + $urandom_range(0, 23), $urandom_range(1, 16), next_tag);
        next_tag++;
        send_descriptor(bad, cycle + 1);
        bad = new(44 + round, 0, next_tag);
        next_tag++;
        send_descriptor(bad, cycle + 1);
        wait_cycles(5);
        get_slot(-1, slot);
        for (int count = 17; count < 32; count += 7 - round % 3) begin
          bad = new(slot, (round == 0) ? 0 : count, next_tag);
          next_tag++;
          send_descriptor(bad, cycle + 1);
        end
        request = random_request(slot, 3, 1'b0);
        send_descriptor(request, cycle + 1);

        // Second descriptor for an initializing slot, then for a busy one
        get_slot(-1, slot);
        request = random_request(slot, 4, 1'b0);
        foreach (request.probes[index])
          request.probes[index].delay = 40;
        send_descriptor(request, cycle + 1);
        bad = new(slot, 2, next_tag);
        next_tag++;
        send_descriptor(bad, cycle + 1);
        wait_transfer(bad);
        if (bad.transfer_cycle != request.transfer_cycle + 1)
          $display("protocol: repeated descriptor arrived %0d cycles after the first", bad.transfer_cycle - request.transfer_cycle);
        wait_cycles(15);
        bad = new(slot, 5, next_tag);
        next_tag++;
        send_descriptor(bad, cycle + 1);

        // Probes for free slots and for a held credit
        at = cycle + 2;
        probe = queue_probe(0, 41 + round, random_fraction(), random_color_bits(), at);
        probe = queue_probe(1, 63 - round, random_fraction(), random_color_bits(), at);
        get_slot(-1, slot);
        quarantine_until[slot] = cycle + 200;
        probe = queue_probe(round % 2, slot, random_fraction(), random_color_bits(), at + 3);
        wait_probe(probe);
        wait_cycles(30);
        request = random_request(slot, 2, 1'b0);
        send_request(request, 2, 2);

        // Extra probes after completion
        get_slot(-1, slot);
        request = random_request(slot, 2, 1'b0);
        foreach (request.probes[index]) begin
          request.probes[index].port  = 0;
          request.probes[index].delay = 10 + index;
        end
        probe = random_probe(slot, 0);
        probe.port       = 0;
        probe.delay      = 12 + round;
        probe.quarantine = 1'b1;
        request.probes.push_back(probe);
        quarantine_until[slot] = cycle + 300;
        send_descriptor(request, cycle + 1);
        wait_cycles(60);
      end
      workload_on = 1'b0;
      check_counters();

      // The never-credited slots still work once the limit rises
      set_limit(64);
      wait_cycles(100);
      for (int index = 0; index < 24; index++) begin
        get_slot(-1, slot);
        request = random_request(slot, $urandom_range(1, 16), 1'b0);
        send_request(request, 2, 2);
      end

      // A probe for every slot while all are credited, on both ports
      wait_drained();
      wait_cycles(70);
      if (credited_pool.size() != 64)
        fail($sformatf("%0d slots credited before the probe sweep, expected 64", credited_pool.size()));
      at = cycle + 2;
      for (int slot_index = 0; slot_index < 64; slot_index++) begin
        probe = queue_probe(slot_index % 2, slot_index, random_fraction(), random_color_bits(), at + slot_index / 2);
        probe = queue_probe(1 - slot_index % 2, slot_index, random_fraction(), random_color_bits(), at + 40 + slot_index / 2);
      end
      wait_cycles(90);
      check_counters();

      // Several errors in one cycle
      wait_drained();
      get_slot(-1, slot);
      bad = new(slot, 0, next_tag);
      next_tag++;
      get_slot(0, slot);
      quarantine_until[slot] = cycle + 100;
      at = cycle + 2;
      probe = queue_probe(0, slot, 10'd1, 64'h3C00_3C00_3C00_3C00, at);
      get_slot(1, slot);
      quarantine_until[slot] = cycle + 100;
      probe = queue_probe(1, slot, 10'd1, 64'h3C00_3C00_3C00_3C00, at);
      send_descriptor(bad, at);
      wait_cycles(10);
      check_counters();
    endtask

    // ========================================================================
    // Run: resets
    // ========================================================================

    static task automatic assert_compute_reset();
      workload_on = 1'b0;
      single_on   = 1'b0;
      flush_offers();
      junk_offers = 1'b1;
      rst_n_next  = 1'b0;
    endtask

    // rst_n rises at the next negedge and the domain leaves reset two edges
    // later, so the first cycle out of reset ends at the third edge
    static task automatic first_cycle_access_after_compute_reset();
      descriptor_item request;
      probe_item      probe [2];
      int             at;
      junk_offers = 1'b1;
      wait_cycles(1);
      rst_n_next  = 1'b1;
      wait_cycles(1);
      flush_offers();
      at = cycle + 2;
      request = new(7, 3, next_tag);
      next_tag++;
      request.not_before = at;
      desc_queue.push_back(request);
      probe[0] = queue_probe(0, 7, 10'd3, 64'h3C00_3C00_3C00_3C00, at);
      probe[1] = queue_probe(1, 8, 10'd3, 64'h3C00_3C00_3C00_3C00, at);
      wait_cycles(1);
      junk_offers = 1'b0;
      wait_cycles(2);
      if (request.transfer_cycle != at || probe[0].transfer_cycle != at || probe[1].transfer_cycle != at)
        fail($sformatf("ports not taking a transfer in the first cycle after compute reset (%0d %0d %0d, expected %0d)",
                       request.transfer_cycle, probe[0].transfer_cycle, probe[1].transfer_cycle, at));
      texel_mode = 0;
    endtask

    static task automatic compute_reset_pulse(int length);
      assert_compute_reset();
      wait_cycles(length);
      first_cycle_access_after_compute_reset();
    endtask

    // phase 0: reset before the request, 1: offset cycles after it,
    // 2: while acknowledged, 3: after the request falls
    static task automatic register_access_under_reset(bit write, int phase, int offset);
      logic [31:0] data;
      int          acks_before;
      int          waited;
      int          reset_at;
      acks_before = own_acks;
      @(register_sampled);
      if (phase == 0) begin
        assert_compute_reset();
        wait_register_cycles(2);
      end
      master_write   = write;
      master_address = {strap_id, 6'(SLOT_LIMIT)};
      master_wdata   = 32'd45;
      master_req     = 1'b1;
      if (write) begin
        limit_other   = 45;
        limit_pending = 1'b1;
      end
      if (phase == 1) begin
        wait_register_cycles(offset);
        assert_compute_reset();
      end
      reset_at = reg_cycle;
      waited = 0;
      do begin
        @(register_sampled);
        waited++;
        if (phase < 2 && reg_cycle == reset_at + 10) begin
          rst_n_next  = 1'b1;
          junk_offers = 1'b0;
        end
        if (phase == 0 && reg_cycle < reset_at + 10 && chain_out_ack)
          fail("register access served during compute reset");
      end while (!chain_out_ack && waited < 400);
      if (!chain_out_ack)
        fail("no acknowledge for an access around a compute reset");
      data = chain_out_rdata;
      if (phase == 2)
        assert_compute_reset();
      if (!write) begin
        if (phase == 0 && data != 32'd64)
          fail($sformatf("read waiting through a compute reset gives %h, expected the reset value 64", data));
        if (phase == 1 && data != 32'd21 && data != 32'd64)
          fail($sformatf("read around a compute reset gives %h, expected 21 before or 64 after", data));
        if (phase >= 2 && data != 32'd21)
          fail($sformatf("read served before a compute reset gives %h, expected 21", data));
      end
      wait_register_cycles(3);
      master_req = 1'b0;
      if (phase == 3)
        assert_compute_reset();
      waited = 0;
      do begin
        @(register_sampled);
        waited++;
      end while (chain_out_ack && waited < 400);
      if (chain_out_ack)
        fail("acknowledge stays high after a compute reset");
      wait_register_cycles(3);
      if (own_acks != acks_before + 1)
        fail($sformatf("%0d acknowledges for one access around a compute reset", own_acks - acks_before));
      if (phase < 2) begin
        while (reg_cycle < reset_at + 10)
          @(register_sampled);
        rst_n_next = 1'b1;
        wait_cycles(4);
      end else begin
        first_cycle_access_after_compute_reset();
      end
      junk_offers = 1'b0;
      wait_drained(400);
      resolve_controls();
      if (write && phase == 0 && limit_value != 45)
        fail($sformatf("write made after a compute reset left the limit at %0d", limit_value));
      set_limit(21);
      set_enable(1'b1);
      wait_cycles(20);
    endtask

    static task automatic run_resets();
      int          credits_before;
      int          slot;
      logic [31:0] data;
      int          at;

      start_up(0, 1);
      workload_on = 1'b1;
      wait_cycles(1500);

      // Compute reset in mid-traffic, several lengths
      for (int trial = 0; trial < 3; trial++) begin
        compute_reset_pulse(3 + 3 * trial);
        workload_on = 1'b0;
        check_counters();
        check_register(CONTROL, 32'd0, "CONTROL after compute reset");
        check_register(SLOT_LIMIT, 32'd64, "SLOT_LIMIT after compute reset");
        credits_before = credit_log.size();
        wait_cycles(50);
        if (credit_log.size() != credits_before)
          fail("credit while disabled after compute reset");
        set_enable(1'b1);
        wait_cycles(80);
        for (int index = 0; index < 64; index++)
          if (credit_log.size() <= credits_before + index || credit_log[credits_before + index] != index) begin
            fail($sformatf("credits after compute reset do not restart at slot 0 in order (entry %0d)", index));
            break;
          end
        workload_on = 1'b1;
        wait_cycles(700 + 300 * trial);
      end

      // Compute reset while texels wait on a low texel_ready
      texel_mode = 3;
      wait_cycles(300);
      if (!texel_valid)
        fail("no texel waiting before the compute reset");
      compute_reset_pulse(4);
      workload_on = 1'b0;
      check_counters();
      set_enable(1'b1);
      workload_on = 1'b1;
      wait_cycles(500);

      // Register reset in mid-traffic: compute traffic and registers unaffected
      set_limit(50);
      wait_cycles(200);
      for (int trial = 0; trial < 3; trial++) begin
        @(register_sampled);
        reg_rst_n_next = 1'b0;
        wait_register_cycles(4 + 2 * trial);
        reg_rst_n_next = 1'b1;
        // The request goes out in the first cycle after the register domain leaves reset
        wait_register_cycles(2);
        check_register(CONTROL, 32'd1, "CONTROL after register reset", 1'b0);
        check_register(SLOT_LIMIT, 32'd50, "SLOT_LIMIT after register reset");
        wait_cycles(300);
      end

      // Register reset during an access, before and after it is made
      for (int trial = 0; trial < 2; trial++) begin
        @(register_sampled);
        master_write   = 1'b1;
        master_address = {strap_id, 6'(SLOT_LIMIT)};
        master_wdata   = (trial == 0) ? 32'd48 : 32'd52;
        master_req     = 1'b1;
        limit_other    = int'(master_wdata);
        limit_pending  = 1'b1;
        if (trial == 1) begin
          while (!chain_out_ack)
            @(register_sampled);
        end else begin
          wait_register_cycles(1);
        end
        reg_rst_n_next = 1'b0;
        master_req     = 1'b0;
        wait_register_cycles(4);
        reg_rst_n_next = 1'b1;
        wait_register_cycles(2);
        resolve_controls();
        if (trial == 1 && limit_value != 52)
          fail($sformatf("write made before a register reset was lost, limit %0d", limit_value));
      end
      set_limit(50);

      // A write whose request rises with the register reset pin reaches the
      // clk side only after its handshake is in reset, so it is never made
      for (int trial = 0; trial < 2; trial++) begin
        @(register_sampled);
        master_write   = 1'b1;
        master_address = {strap_id, 6'(SLOT_LIMIT)};
        master_wdata   = 32'd33 + 32'(trial);
        master_req     = 1'b1;
        reg_rst_n_next = 1'b0;
        wait_register_cycles(1 + trial);
        master_req = 1'b0;
        wait_register_cycles(4);
        reg_rst_n_next = 1'b1;
        wait_register_cycles(2);
        check_register(SLOT_LIMIT, 32'd50, "SLOT_LIMIT after a write that rose with a register reset");
      end
      workload_on = 1'b0;
      check_counters();

      // DR-4: compute reset at each phase of a register read and of a write
      set_limit(21);
      for (int phase = 0; phase < 4; phase++)
        for (int write = 0; write < 2; write++)
          register_access_under_reset(write[0], phase, 0);
      for (int offset = 0; offset < 8; offset++)
        for (int write = 0; write < 2; write++)
          register_access_under_reset(write[0], 1, offset);

      // Both resets together, then traffic again
      workload_on = 1'b1;
      wait_cycles(600);
      assert_compute_reset();
      @(register_sampled);
      reg_rst_n_next = 1'b0;
      wait_register_cycles(4);
      reg_rst_n_next = 1'b1;
      first_cycle_access_after_compute_reset();
      workload_on = 1'b0;
      set_enable(1'b1);
      workload_on = 1'b1;
      wait_cycles(800);
      workload_on = 1'b0;
      check_counters();
    endtask

    // ========================================================================
    // Run: registers and the chain
    // ========================================================================

    static task automatic chain_pass_through();
      logic [31:0] data;
      for (int id = 0; id < 4; id++) begin
        if (id == strap_id)
          continue;
        register_access(1'b0, {2'(id), 6'(random_fraction() % 10)}, $urandom, data, 1);
        register_access(1'b1, {2'(id), 6'(random_fraction() % 10)}, $urandom, data, 1);
        register_access(1'b0, {2'(id), 6'(SLOT_LIMIT)}, $urandom, data, 2);
        register_access(1'b1, {2'(id), 6'(CONTROL)}, 32'd1, data, 2);
      end
    endtask

    static task automatic run_registers();
      logic [31:0] data;
      logic [31:0] value;
      descriptor_item request;
      descriptor_item pair [2];
      int          slot;
      int          other;
      int          at;

      for (int strap = 3; strap >= 0; strap--) begin
        start_up(strap, 0);

        // Reset values, every address
        for (int address = 0; address < 64; address++) begin
          if (strap != 0 && address > 12 && address % 7 != 0)
            continue;
          check_register(address, (address == SLOT_LIMIT) ? 32'd64 : 32'd0, "reset value");
        end
        chain_pass_through();

        // Read and write
        register_write(CONTROL, 32'hFFFF_FFFE);
        check_register(CONTROL, 32'd0, "CONTROL, bit 0 clear");
        register_write(SLOT_LIMIT, 32'hFFFF_FF80 | 32'(strap * 9 + 5));
        check_register(SLOT_LIMIT, 32'(strap * 9 + 5), "SLOT_LIMIT");
        register_write(SLOT_LIMIT, 32'hFFFF_FFFF);
        check_register(SLOT_LIMIT, 32'h7F, "SLOT_LIMIT, all ones");
        register_write(STATUS, 32'hFFFF_FFFF);
        check_register(STATUS, 32'd0, "STATUS after a write");
        for (int address = DESCRIPTORS; address <= ERRORS; address++) begin
          value = (strap % 2) ? 32'hA5A5_5A5A ^ 32'(address) : 32'h5A5A_A5A5 ^ 32'(address << 8);
          register_write(address, value);
          check_register(address, value, "counter load");
        end
        register_write(ERROR_INFO, 32'hFFFF_FFFF);
        check_register(ERROR_INFO, 32'd0, "ERROR_INFO after a write of all ones");
        register_write(3, 32'hFFFF_FFFF);
        register_write(11 + strap, 32'hFFFF_FFFF);
        register_write(63 - strap, 32'h1234_5678);
        check_register(3, 32'd0, "unlisted address 3");
        check_register(11 + strap, 32'd0, "unlisted address");
        check_register(63 - strap, 32'd0, "unlisted address");
        for (int address = DESCRIPTORS; address <= ERRORS; address++)
          check_register(address, expected_counter[address], "counter after unlisted writes");
        check_register(SLOT_LIMIT, 32'h7F, "SLOT_LIMIT after unlisted writes");
        register_write(CONTROL, 32'd1);
        check_register(CONTROL, 32'd1, "CONTROL, bit 0 set");
        chain_pass_through();
      end

      // Counters against the bench, from zero
      for (int address = DESCRIPTORS; address <= ERRORS; address++)
        register_write(address, 32'd0);
      wait_cycles(100);
      for (int index = 0; index < 40; index++) begin
        get_slot(-1, slot);
        request = random_request(slot, $urandom_range(1, 16), 1'b0);
        send_request(request, 0, 2);
      end
      check_counters();

      // Conflicts: pairs on one bank in one cycle count one each, pairs on two banks none
      conflict_accounting = 1'b1;
      register_write(CONFLICTS, 32'd0);
      for (int trial = 0; trial < 8; trial++) begin
        get_slot(trial % 2, slot);
        get_slot((trial < 5) ? trial % 2 : 1 - trial % 2, other);
        pair[0] = random_request(slot, 2, 1'b0);
        pair[1] = random_request(other, 2, 1'b0);
        pair[0].hold_probes = 1'b1;
        pair[1].hold_probes = 1'b1;
        send_descriptor(pair[0], cycle + 1);
        send_descriptor(pair[1], cycle + 2);
        wait_transfer(pair[1]);
        wait_cycles(10);
        at = cycle + 1;
        for (int index = 0; index < 2; index++) begin
          void'(queue_probe(0, slot, pair[0].probes[index].weight, pair[0].probes[index].color, at + 6 * index));
          void'(queue_probe(1, other, pair[1].probes[index].weight, pair[1].probes[index].color, at + 6 * index));
        end
        if (trial < 5)
          expected_counter[CONFLICTS] += 2;
        wait_drained(200);
      end
      check_counters();
      conflict_accounting = 1'b0;

      // Stall cycles, counted at the pins
      texel_mode = 3;
      get_slot(-1, slot);
      request = random_request(slot, 3, 1'b0);
      send_request(request, 2, 2);
      wait_cycles(137);
      texel_mode = 0;
      check_counters();

      // Loaded counters wrap
      register_write(TEXELS, 32'hFFFF_FFFD);
      register_write(PROBES, 32'hFFFF_FFF0);
      register_write(DESCRIPTORS, 32'hFFFF_FFFE);
      register_write(STALLS, 32'hFFFF_FFFF);
      register_write(ERRORS, 32'hFFFF_FFFF);
      texel_mode = 2;
      texel_pattern = '{0, 1};
      for (int index = 0; index < 6; index++) begin
        get_slot(-1, slot);
        request = random_request(slot, $urandom_range(1, 5), 1'b0);
        send_request(request, 2, 2);
      end
      request = new(slot, 0, next_tag);
      next_tag++;
      send_descriptor(request, cycle + 1);
      wait_drained();
      texel_mode = 0;
      check_counters();

      // A write to a read-only or unlisted address leaves the counters alone
      register_write(STATUS, 32'h0000_0FFF);
      register_write(11, 32'hFFFF_FFFF);
      check_counters();

      // Scan enable passes through. It is 0 in functional mode, and in a
      // netlist with scan the chains shift while it is 1, so the protocol
      // checks pause and both resets follow.
      scan_shifting    = 1'b1;
      scan_enable_next = 1'b1;
      wait_cycles(4);
      scan_enable_next = 1'b0;
      wait_cycles(4);
      hold_resets();
      scan_shifting = 1'b0;
      wait_register_cycles(1);
      release_resets();
    endtask

    // ========================================================================
    // Run: enable and slot limit under traffic
    // ========================================================================

    static task automatic run_enable();
      int limits[$] = '{20, 1, 0, 33, 100, 2, 64, 127, 9, 64};
      int credits_before;
      start_up(0, 1);
      workload_on = 1'b1;
      wait_cycles(800);
      foreach (limits[index]) begin
        set_limit(limits[index]);
        wait_cycles(300 + $urandom_range(0, 300));
        if (index % 3 == 1) begin
          set_enable(1'b0);
          credits_before = credit_log.size();
          wait_cycles(400);
          if (credit_log.size() != credits_before)
            fail("credits while disabled");
          set_enable(1'b1);
          wait_cycles(200);
        end
      end

      // Every limit in rising order from an empty pool, so that each slot
      // meets the limit from both sides while it is free
      set_limit(0);
      wait_cycles(1500);
      for (int limit = 1; limit <= 66; limit++) begin
        set_limit(limit);
        wait_cycles(20);
      end

      set_enable(1'b0);
      workload_on = 1'b0;
      wait_drained();
      set_enable(1'b1);
      wait_cycles(100);
      if (credited_pool.size() != 64)
        fail($sformatf("%0d slots credited after the traffic drained, expected 64", credited_pool.size()));
      check_counters();
    endtask

    // ========================================================================
    // Run: long random traffic
    // ========================================================================

    static task automatic inject_errors();
      descriptor_item bad;
      descriptor_item request;
      probe_item      probe;
      int             slot;
      int             port;
      case ($urandom_range(0, 3))
        0: begin
          slot = take_credited_slot(-1);
          if (slot < 0)
            return;
          bad = new(slot, ($urandom_range(0, 1)) ? 0 : $urandom_range(17, 31), next_tag);
          next_tag++;
          send_descriptor(bad, cycle + 1);
          request = random_request(slot, $urandom_range(1, 16), 1'b1);
          send_descriptor(request, cycle + 1);
        end
        1: begin
          slot = take_credited_slot(-1);
          if (slot < 0)
            return;
          request = random_request(slot, $urandom_range(1, 16), 1'b1);
          send_descriptor(request, cycle + 1);
          bad = new(slot, $urandom_range(1, 16), next_tag);
          next_tag++;
          send_descriptor(bad, cycle + 1);
        end
        default: begin
          slot = take_credited_slot(-1);
          if (slot < 0)
            return;
          // The extra probe follows every real probe on one port, because only a
          // port keeps order and an extra probe beside the last one may be summed
          port    = $urandom_range(0, 1);
          request = random_request(slot, $urandom_range(1, 4), 1'b0);
          foreach (request.probes[index]) begin
            request.probes[index].port  = port;
            request.probes[index].delay = 2 + index;
          end
          probe = random_probe(slot, 0);
          probe.port       = port;
          probe.delay      = request.count + 1 + $urandom_range(0, 3);
          probe.quarantine = 1'b1;
          request.probes.push_back(probe);
          quarantine_until[slot] = cycle + 1000;
          send_descriptor(request, cycle + 1);
        end
      endcase
    endtask

    static task automatic run_random();
      int          phase_length;
      logic [31:0] data;
      start_up(seed % 4, 1);
      workload_on = 1'b1;
      for (int phase = 0; phase < 14; phase++) begin
        workload_count_max = (phase % 3 == 0) ? 4 : 16;
        desc_gap_percent   = $urandom_range(0, 30);
        probe_gap_percent  = $urandom_range(0, 40);
        texel_mode         = $urandom_range(0, 2);
        texel_ready_percent = $urandom_range(20, 95);
        texel_pattern      = '{1, 1, 0, 1, 0, 0, 1};
        phase_length = $urandom_range(600, 1200);
        for (int step = 0; step < phase_length; step += 50) begin
          wait_cycles(50);
          if ($urandom_range(0, 3) == 0)
            inject_errors();
        end
        case ($urandom_range(0, 5))
          0: set_limit($urandom_range(8, 70));
          1: begin
            set_enable(1'b0);
            wait_cycles($urandom_range(50, 300));
            set_enable(1'b1);
          end
          2: register_read(STATUS, data);
          3: if (seed % 2 == 0) begin
            @(register_sampled);
            reg_rst_n_next = 1'b0;
            wait_register_cycles(4);
            reg_rst_n_next = 1'b1;
            wait_register_cycles(2);
          end
          default: ;
        endcase
      end
      texel_mode  = 0;
      workload_on = 1'b0;
      desc_gap_percent  = 0;
      probe_gap_percent = 0;
      check_counters();
      if (seed % 2 == 1) begin
        compute_reset_pulse(4);
        set_enable(1'b1);
        workload_on = 1'b1;
        wait_cycles(1500);
        workload_on = 1'b0;
        check_counters();
      end
    endtask

    // ========================================================================
    // Run: first error register
    // ========================================================================

    static function automatic probe_item stray_probe(int port, int slot, int at);
      return queue_probe(port, slot, random_fraction(), random_color_bits(), at);
    endfunction

    static function automatic descriptor_item bad_descriptor(int slot, int count, int at);
      descriptor_item bad;
      bad = new(slot, count, next_tag);
      next_tag++;
      bad.not_before = at;
      desc_queue.push_back(bad);
      return bad;
    endfunction

    static function automatic void check_on_time(probe_item probe, int at, string what);
      if (probe.transfer_cycle != at)
        fail($sformatf("%s: probe for slot %0d transferred at cycle %0d, planned %0d", what, probe.slot,
                       probe.transfer_cycle, at));
    endfunction

    // The value that the errors of a step imply is compared with the model
    // too, so that a fault of the model shows up as well
    static task automatic expect_error_info(bit valid, int error_case, int slot, string what);
      wait_drained(600);
      if (error_info.read() !== error_info_word(valid, error_case, slot))
        fail($sformatf("%s: model holds %h, the step implies %h (bench)", what, error_info.read(),
                       error_info_word(valid, error_case, slot)));
      check_error_info(what);
      check_register(ERRORS, expected_counter[ERRORS], {"ERRORS, ", what});
    endtask

    static task automatic clear_error_info(logic [31:0] data);
      register_write(ERROR_INFO, data);
      expect_error_info(1'b0, 0, 0, $sformatf("after a write of %h", data));
    endtask

    static task automatic make_error_info_valid();
      if (!error_info.valid) begin
        void'(stray_probe(1, 63, cycle + 2));
        expect_error_info(1'b1, ERROR_PROBE_SLOT, 63, "stray probe before a clear");
      end
    endtask

    // A single-probe request whose INIT is long written, ready for its probe
    static task automatic ready_request(int slot, output descriptor_item request);
      if (slot < 0)
        get_slot(-1, slot);
      else
        get_specific_slot(slot);
      request = random_request(slot, 1, 1'b0);
      request.hold_probes = 1'b1;
      send_descriptor(request, cycle + 1);
      wait_transfer(request);
      wait_cycles(12);
    endtask

    static function automatic probe_item last_probe(int port, descriptor_item request, int at);
      quarantine_until[request.slot] = cycle + 200;
      return queue_probe(port, request.slot, request.probes[0].weight, request.probes[0].color, at);
    endfunction

    // Writes ERRORS while one stray probe per cycle is dropped. The counter
    // drops the error of the write's cycle, so the count left gives the clk
    // cycle of the write, from the register edge at which the access starts.
    static task automatic measure_write_offset(output int offset);
      probe_item   stream[$];
      logic [31:0] ignored;
      logic [31:0] data;
      int          start;
      @(register_sampled);
      start = cycle;
      for (int index = 0; index < 120; index++)
        stream.push_back(stray_probe(0, 32 + index % 32, start + 2 + index));
      register_access(1'b1, {strap_id, 6'(ERRORS)}, 32'd0, ignored, 0, 1'b0);
      wait_drained(400);
      foreach (stream[index])
        check_on_time(stream[index], start + 2 + index, "write timing stream");
      register_read(ERRORS, data);
      expected_counter[ERRORS] = data;
      if (data == 0 || data >= 120)
        fail($sformatf("ERRORS write outside the measuring stream (%0d of 120 counted)", data));
      offset = 122 - int'(data);
    endtask

    // Clears ERROR_INFO with the measured timing while errors hit the cycles
    // around the write, at offsets from the write's cycle, all on port 0 but
    // a descriptor at offsets[0] when asked
    static task automatic clear_around(int offsets[$], int slots[$], bit descriptor_first, string what);
      probe_item   stream[$];
      logic [31:0] ignored;
      int          write_cycle;
      @(register_sampled);
      write_cycle = cycle + error_info_write_offset;
      foreach (offsets[index])
        if (descriptor_first && index == 0)
          void'(bad_descriptor(slots[index], 1 + index % 16, write_cycle + offsets[index] - 1));
        else
          stream.push_back(stray_probe(0, slots[index], write_cycle + offsets[index] - 1));
      error_info_clear_cycle = write_cycle;
      register_access(1'b1, {strap_id, 6'(ERROR_INFO)}, $urandom, ignored, 0, 1'b0);
      wait_drained(400);
      foreach (stream[index])
        check_on_time(stream[index], write_cycle + offsets[index + (descriptor_first ? 1 : 0)] - 1, what);
    endtask

    // Holds an access through a compute reset, from a fixed register edge, and
    // offers stray probes on port 0 for slots 10 upward from the first cycle
    // after the reset. A write of ERROR_INFO is expected at clear_offset.
    static task automatic access_across_reset(bit write, int address, logic [31:0] data, int stream, int clear_offset,
                                              output logic [31:0] read_data, output int start, output int first_cycle);
      int waited;
      @(register_sampled);
      start       = cycle;
      workload_on = 1'b0;
      rst_n_next  = 1'b0;
      if (write && address == ERROR_INFO)
        error_info_clear_cycle = start + clear_offset;
      wait_register_cycles(1);
      flush_offers();
      master_write   = write;
      master_address = {strap_id, 6'(address)};
      master_wdata   = data;
      master_req     = 1'b1;
      reset_stream.delete();
      for (int index = 0; index < stream; index++)
        reset_stream.push_back(stray_probe(0, 10 + index, 0));
      wait_register_cycles(2);
      rst_n_next = 1'b1;

      waited = 0;
      do begin
        @(register_sampled);
        waited++;
      end while (!chain_out_ack && waited < 400);
      if (!chain_out_ack)
        fail("no acknowledge for an access held through a compute reset");
      read_data = chain_out_rdata;
      wait_register_cycles(1);
      master_req = 1'b0;
      waited = 0;
      do begin
        @(register_sampled);
        waited++;
      end while (chain_out_ack && waited < 400);
      first_cycle = last_reset_cycle + 1;
      wait_drained(400);
      foreach (reset_stream[index])
        check_on_time(reset_stream[index], first_cycle + index, "stream after a compute reset");
    endtask

    static task automatic run_error_info();
      descriptor_item request;
      descriptor_item pair [2];
      int             slot;
      int             other;
      int             at;
      int             gap;
      int             offset;
      int             start;
      int             first_cycle;
      int             counted;
      int             visible;
      int             write_after_reset;
      int             reset_start;
      logic [31:0]    data;

      start_up(0, 0);
      set_limit(32);
      set_enable(1'b1);
      wait_cycles(80);
      error_info_exact = 1'b1;
      expect_error_info(1'b0, 0, 0, "after reset");

      // Write timing, measured twice on ERRORS
      measure_write_offset(error_info_write_offset);
      measure_write_offset(offset);
      $display("error_info: a write takes effect in clk cycle %0d after the register edge that starts it", offset);
      if (offset != error_info_write_offset)
        fail($sformatf("write timing not repeatable: %0d then %0d cycles", error_info_write_offset, offset));
      expect_error_info(1'b1, ERROR_PROBE_SLOT, 32, "first error of the measuring streams");

      // Case 0: free, initializing and busy slot, and a bad count on a free slot
      clear_error_info($urandom);
      void'(bad_descriptor(45, 3, cycle + 1));
      expect_error_info(1'b1, ERROR_DESCRIPTOR_SLOT, 45, "descriptor for a free slot");

      clear_error_info(32'd0);
      void'(bad_descriptor(50, 0, cycle + 1));
      expect_error_info(1'b1, ERROR_DESCRIPTOR_SLOT, 50, "free slot with count 0");

      clear_error_info($urandom);
      get_slot(-1, slot);
      request = random_request(slot, 2, 1'b0);
      foreach (request.probes[index])
        request.probes[index].delay = 40;
      send_descriptor(request, cycle + 1);
      void'(bad_descriptor(slot, 2, cycle + 1));
      expect_error_info(1'b1, ERROR_DESCRIPTOR_SLOT, slot, "descriptor for an initializing slot");

      clear_error_info($urandom);
      get_slot(-1, slot);
      request = random_request(slot, 3, 1'b0);
      foreach (request.probes[index])
        request.probes[index].delay = 60;
      send_descriptor(request, cycle + 1);
      wait_transfer(request);
      wait_cycles(20);
      void'(bad_descriptor(slot, 5, cycle + 1));
      expect_error_info(1'b1, ERROR_DESCRIPTOR_SLOT, slot, "descriptor for a busy slot");

      // Case 1: count 0 and above 16 on a credited slot, which stays credited
      get_slot(-1, slot);
      clear_error_info(32'hFFFF_FFFF);
      void'(bad_descriptor(slot, 0, cycle + 1));
      expect_error_info(1'b1, ERROR_DESCRIPTOR_COUNT, slot, "count 0");
      clear_error_info($urandom);
      void'(bad_descriptor(slot, $urandom_range(17, 31), cycle + 1));
      expect_error_info(1'b1, ERROR_DESCRIPTOR_COUNT, slot, "count above 16");
      credited_pool.push_back(slot);

      // Case 2: free and credited slot
      clear_error_info($urandom);
      void'(stray_probe(1, 57, cycle + 2));
      expect_error_info(1'b1, ERROR_PROBE_SLOT, 57, "probe for a free slot");
      clear_error_info($urandom);
      get_slot(-1, slot);
      quarantine_until[slot] = cycle + 200;
      void'(stray_probe(0, slot, cycle + 2));
      expect_error_info(1'b1, ERROR_PROBE_SLOT, slot, "probe for a credited slot");
      credited_pool.push_back(slot);

      // Case 3: a probe one cycle after the last one of its request
      clear_error_info($urandom);
      ready_request(-1, request);
      at = cycle + 2;
      void'(last_probe(1, request, at));
      void'(stray_probe(1, request.slot, at + 1));
      expect_error_info(1'b1, ERROR_PROBE_LATE, request.slot, "late probe");

      // Later errors of every case leave the capture alone, and ERRORS counts them
      slot = request.slot;
      void'(bad_descriptor(33, 2, cycle + 1));
      get_slot(-1, other);
      void'(bad_descriptor(other, 0, cycle + 1));
      void'(stray_probe(0, 32, cycle + 2));
      ready_request(-1, request);
      at = cycle + 2;
      void'(last_probe(0, request, at));
      void'(stray_probe(0, request.slot, at + 2));
      expect_error_info(1'b1, ERROR_PROBE_LATE, slot, "after later errors of every case");
      credited_pool.push_back(other);

      // Two stray probes in one cycle on the two banks: the lower slot
      clear_error_info($urandom);
      at = cycle + 2;
      void'(stray_probe(0, 47, at));
      void'(stray_probe(1, 38, at));
      expect_error_info(1'b1, ERROR_PROBE_SLOT, 38, "stray probes on both ports, lower slot on port 1");
      clear_error_info($urandom);
      at = cycle + 2;
      void'(stray_probe(0, 34, at));
      void'(stray_probe(1, 51, at));
      expect_error_info(1'b1, ERROR_PROBE_SLOT, 34, "stray probes on both ports, lower slot on port 0");

      // A descriptor error with two stray probes of lower slots in one cycle
      clear_error_info($urandom);
      at = cycle + 2;
      void'(bad_descriptor(60, 4, at));
      void'(stray_probe(0, 33, at));
      void'(stray_probe(1, 36, at));
      expect_error_info(1'b1, ERROR_DESCRIPTOR_SLOT, 60, "free-slot descriptor beside two stray probes");
      get_slot(0, slot);
      get_slot(1, other);
      if (slot < other) begin
        gap   = slot;
        slot  = other;
        other = gap;
      end
      quarantine_until[other] = cycle + 300;
      clear_error_info($urandom);
      at = cycle + 2;
      void'(bad_descriptor(slot, 0, at));
      void'(stray_probe(0, other, at));
      void'(stray_probe(1, 41 - other % 2, at));
      expect_error_info(1'b1, ERROR_DESCRIPTOR_COUNT, slot, "count 0 beside a stray probe of a lower slot");
      credited_pool.push_back(slot);
      credited_pool.push_back(other);

      // Two late probes on the two banks in one cycle, alone and with a third error
      for (int variant = 0; variant < 4; variant++) begin
        clear_error_info($urandom);
        ready_request((variant % 2) ? 12 : 4, pair[0]);
        ready_request((variant % 2) ? 5 : 9, pair[1]);
        gap = 1 + variant % 2;
        at  = cycle + 2;
        void'(last_probe(0, pair[0], at));
        void'(last_probe(1, pair[1], at));
        void'(stray_probe(0, pair[0].slot, at + gap));
        void'(stray_probe(1, pair[1].slot, at + gap));
        case (variant)
          0, 1: begin
            slot = (pair[0].slot < pair[1].slot) ? pair[0].slot : pair[1].slot;
            expect_error_info(1'b1, ERROR_PROBE_LATE, slot, $sformatf("two late probes, gap %0d", gap));
          end
          2: begin
            void'(stray_probe(0, 63, at + gap + 2));
            expect_error_info(1'b1, ERROR_PROBE_SLOT, 63, "two late probes beside a stray probe");
          end
          default: begin
            void'(bad_descriptor(62, 3, at + gap + 2));
            expect_error_info(1'b1, ERROR_DESCRIPTOR_SLOT, 62, "two late probes beside a descriptor error");
          end
        endcase
      end

      // Errors around the clearing write: its own cycle is not captured
      make_error_info_valid();
      clear_around('{0}, '{44}, 1'b0, "error in the write cycle");
      expect_error_info(1'b0, 0, 0, "error in the write cycle");
      make_error_info_valid();
      clear_around('{1}, '{46}, 1'b0, "error in the cycle after the write");
      expect_error_info(1'b1, ERROR_PROBE_SLOT, 46, "error in the cycle after the write");
      make_error_info_valid();
      clear_around('{0, 1}, '{41, 39}, 1'b0, "errors in the write cycle and the next");
      expect_error_info(1'b1, ERROR_PROBE_SLOT, 39, "errors in the write cycle and the next");
      make_error_info_valid();
      clear_around('{-1, 0}, '{37, 35}, 1'b0, "errors in the cycles before and of the write");
      expect_error_info(1'b0, 0, 0, "errors in the cycles before and of the write");
      clear_around('{-6, -5, -4, -3, -2, -1, 0, 1, 2, 3, 4, 5, 6}, '{40, 41, 42, 43, 44, 45, 46, 55, 48, 49, 50, 51, 52},
                   1'b0, "stream across the write");
      expect_error_info(1'b1, ERROR_PROBE_SLOT, 55, "stream across the write");
      clear_around('{0, 1}, '{61, 53}, 1'b1, "descriptor error in the write cycle");
      expect_error_info(1'b1, ERROR_PROBE_SLOT, 53, "descriptor error in the write cycle, stray probe after");

      // Compute reset in traffic with errors in flight
      error_info_exact = 1'b0;
      clear_error_info($urandom);
      void'(stray_probe(1, 58, cycle + 2));
      expect_error_info(1'b1, ERROR_PROBE_SLOT, 58, "before traffic");
      workload_on        = 1'b1;
      workload_count_max = 8;
      for (int step = 0; step < 8; step++) begin
        wait_cycles(40);
        inject_errors();
      end
      register_read(ERROR_INFO, data);
      if (data !== error_info_word(1'b1, ERROR_PROBE_SLOT, 58))
        fail($sformatf("ERROR_INFO reads %h in traffic, expected the first error %h", data,
                       error_info_word(1'b1, ERROR_PROBE_SLOT, 58)));
      for (int index = 0; index < 12; index++)
        void'(stray_probe(1, 40 + index, cycle + 1 + index));
      access_across_reset(1'b0, ERROR_INFO, '0, 0, 0, data, start, first_cycle);
      if (data !== 32'd0)
        fail($sformatf("ERROR_INFO read held through a compute reset gives %h, expected 0", data));
      error_info_exact = 1'b1;
      check_counters();

      // Write and read made as the compute reset ends, measured on ERRORS
      access_across_reset(1'b1, ERRORS, 32'd1000, 40, 0, data, start, first_cycle);
      reset_start = first_cycle - start;
      register_read(ERRORS, data);
      expected_counter[ERRORS] = data;
      counted = int'(data) - 1000;
      if (counted < 1 || counted > 40)
        fail($sformatf("ERRORS write held through a compute reset reads %0d, expected 1000 and up to 40 errors", data));
      write_after_reset = first_cycle + 40 - counted - start;
      access_across_reset(1'b0, ERRORS, '0, 40, 0, data, start, first_cycle);
      visible = int'(data);
      if (first_cycle - start != reset_start)
        fail($sformatf("compute reset ended %0d cycles after its start, before %0d", first_cycle - start, reset_start));
      $display("error_info: after a compute reset the held write is made in cycle %0d out of reset, the read sees %0d errors",
               write_after_reset - reset_start + 1, visible);

      // The same accesses on ERROR_INFO, with a capture before the reset
      make_error_info_valid();
      access_across_reset(1'b0, ERROR_INFO, '0, 40, 0, data, start, first_cycle);
      if (data !== ((visible == 0) ? 32'd0 : error_info_word(1'b1, ERROR_PROBE_SLOT, 10)))
        fail($sformatf("ERROR_INFO read as the compute reset ends gives %h, %0d errors before it", data, visible));
      expect_error_info(1'b1, ERROR_PROBE_SLOT, 10, "first error after a compute reset");
      access_across_reset(1'b1, ERROR_INFO, $urandom, 40, write_after_reset, data, start, first_cycle);
      expect_error_info(1'b1, ERROR_PROBE_SLOT, 10 + write_after_reset - reset_start,
                        "first error after a write made as the compute reset ends");

      // Legal traffic again
      set_limit(64);
      set_enable(1'b1);
      wait_cycles(80);
      workload_on = 1'b1;
      wait_cycles(1000);
      workload_on = 1'b0;
      check_counters();
    endtask

    // ========================================================================
    // Verdict
    // ========================================================================

    static task automatic finish_bench();
      if (texel_transfers == 0 && test_name != "registers")
        fail("no texel returned");
      $display("bench: %0d cycles, %0d descriptors, %0d probes, %0d texels, %0d credits",
               cycle, desc_transfers, probe_transfers, texel_transfers, credit_count);
      if (failures == 0)
        $display("BENCH PASS");
      else
        $display("BENCH FAIL %0d failures", failures);
      $finish(0);
    endtask
  endclass

  // ==========================================================================
  // Clocks and reset synchronizer models
  // ==========================================================================

  initial begin
    clk = 1'b0;
    wait (bench_started);
    forever #(clk_period / 2.0) clk = ~clk;
  end

  initial begin
    reg_clk = 1'b0;
    wait (bench_started);
    #(reg_phase);
    forever #(reg_period / 2.0) reg_clk = ~reg_clk;
  end

  always @(posedge clk) begin
    compute_sync1 <= rst_n;
    compute_sync2 <= compute_sync1;
  end

  always @(posedge reg_clk) begin
    register_sync1 <= reg_rst_n;
    register_sync2 <= register_sync1;
  end

  // No handshake may complete while the compute domain is in reset
  property no_compute_transfer_in_reset;
    @(posedge clk) (cycle > 3 && compute_in_reset) |->
      !(desc_valid && desc_ready) && !(probe_valid[0] && probe_ready[0]) &&
      !(probe_valid[1] && probe_ready[1]) && !(texel_valid && texel_ready) && !credit_valid;
  endproperty
  assert property (no_compute_transfer_in_reset) else bench::fail("transfer in a compute reset cycle");

  // No acknowledge may leave the chain while the register domain is in reset
  property no_register_ack_in_reset;
    @(posedge reg_clk) (reg_cycle > 3 && register_in_reset && register_reset_last) |->
      !chain_out_ack && !chain_out_req;
  endproperty
  assert property (no_register_ack_in_reset) else bench::fail("chain request or acknowledge in a register reset cycle");

  // ==========================================================================
  // Cycle engines
  // ==========================================================================

  task automatic drive_compute();
    int next_edge;
    int pick;
    int junk_bank;
    next_edge = cycle + 1;

    // Reset pulses shorter than four cycles are outside the contract
    if (!rst_n_next)
      reset_low_cycles = rst_n ? 1 : reset_low_cycles + 1;
    else if (!rst_n && reset_low_cycles < 4)
      bench::fail($sformatf("bench drove rst_n low for only %0d cycles", reset_low_cycles));
    rst_n = rst_n_next;
    scan_enable_in = scan_enable_next;
    bench::generate_traffic(next_edge);

    // Descriptor
    desc_offer        = null;
    desc_offer_queued = 1'b0;
    if (desc_queue.size() > 0 && desc_queue[0].not_before <= next_edge &&
        $urandom_range(0, 99) >= desc_gap_percent) begin
      desc_offer        = desc_queue[0];
      desc_offer_queued = 1'b1;
    end else if (junk_offers) begin
      desc_offer = new($urandom_range(0, 63), $urandom_range(0, 31), next_tag);
      next_tag++;
    end
    if (desc_offer != null) begin
      desc_valid = 1'b1;
      desc_slot  = 6'(desc_offer.slot);
      desc_count = 5'(desc_offer.count);
      desc_tag   = desc_offer.tag;
    end else begin
      desc_valid = 1'b0;
      desc_slot  = $urandom_range(0, 63);
      desc_count = $urandom_range(0, 31);
      desc_tag   = $urandom_range(0, 65535);
    end

    // Probes
    junk_bank = $urandom_range(0, 1);
    for (int port = 0; port < 2; port++) begin
      probe_offer[port]      = null;
      probe_source[port]     = 0;
      probe_pool_index[port] = -1;
      if (probe_queue[port].size() > 0 && probe_queue[port][0].not_before <= next_edge) begin
        probe_offer[port]  = probe_queue[port][0];
        probe_source[port] = 1;
      end else if (probe_pool.size() > 0 && $urandom_range(0, 99) >= probe_gap_percent) begin
        pick = $urandom_range(0, probe_pool.size() - 1);
        if (port == 1 && pick == probe_pool_index[0]) begin
          if (probe_pool.size() > 1)
            pick = (pick + 1) % probe_pool.size();
          else
            pick = -1;
        end
        if (pick >= 0) begin
          probe_offer[port]      = probe_pool[pick];
          probe_source[port]     = 2;
          probe_pool_index[port] = pick;
        end
      end else if (junk_offers) begin
        pick = bench::junk_probe_slot(junk_bank, (port == 1 && probe_source[0] == 3) ? probe_offer[0].slot : -1);
        if (pick >= 0) begin
          probe_offer[port]  = bench::random_probe(pick, 0);
          probe_source[port] = 3;
        end
      end
      if (probe_offer[port] != null) begin
        probe_valid[port]  = 1'b1;
        probe_slot[port]   = 6'(probe_offer[port].slot);
        probe_weight[port] = probe_offer[port].weight;
        probe_color[port]  = probe_offer[port].color;
      end else begin
        probe_valid[port]  = 1'b0;
        probe_slot[port]   = $urandom_range(0, 63);
        probe_weight[port] = $urandom_range(0, 1023);
        probe_color[port]  = bench::random_color_bits();
      end
    end

    // Texel sink
    case (texel_mode)
      0: texel_ready = 1'b1;
      1: texel_ready = ($urandom_range(0, 99) < texel_ready_percent);
      2: begin
        texel_ready = texel_pattern[texel_pattern_index % texel_pattern.size()];
        texel_pattern_index++;
      end
      default: texel_ready = 1'b0;
    endcase
  endtask

  task automatic sample_compute();
    bit desc_transfer;
    bit probe_transfer [2];
    bit texel_transfer;
    bit in_reset;

    cycle++;
    in_reset = compute_in_reset;
    if (cycle >= trace_compute_from && cycle <= trace_compute_to)
      $display("trace clk %0d: rst_n %b in_reset %b | desc %b%b s%0d c%0d t%h | p0 %b%b s%0d | p1 %b%b s%0d | texel %b%b %h %h | credit %b %0d",
               cycle, rst_n, in_reset, desc_valid, desc_ready, desc_slot, desc_count, desc_tag,
               probe_valid[0], probe_ready[0], probe_slot[0], probe_valid[1], probe_ready[1], probe_slot[1],
               texel_valid, texel_ready, texel_tag, texel_color, credit_valid, credit_slot);

    if (scan_enable_out !== scan_enable_in)
      bench::fail("scan_enable_out does not follow scan_enable_in");
    if (scan_shifting)
      return;

    // Reset cycles
    if (in_reset) begin
      if (cycle > 3 && (desc_ready || probe_ready[0] || probe_ready[1] || texel_valid || credit_valid))
        bench::fail($sformatf("ready or valid output high in compute reset (desc %b probe %b %b texel %b credit %b)",
                       desc_ready, probe_ready[0], probe_ready[1], texel_valid, credit_valid));
      compute_reset_count++;
      last_reset_cycle = cycle;
      bench::clear_compute_state();
      idle_cycles = 0;
      return;
    end

    if (conflicts_reloaded) begin
      conflicts_known    = 1'b1;
      conflicts_reloaded = 1'b0;
    end

    desc_transfer     = desc_valid && desc_ready;
    probe_transfer[0] = probe_valid[0] && probe_ready[0];
    probe_transfer[1] = probe_valid[1] && probe_ready[1];
    texel_transfer    = texel_valid && texel_ready;

    // Texel port rules
    if (texel_hold_last && (!texel_valid || texel_tag !== texel_tag_last || texel_color !== texel_color_last))
      bench::fail($sformatf("texel withdrawn or changed before transfer (was %h %h, now valid %b %h %h)",
                     texel_tag_last, texel_color_last, texel_valid, texel_tag, texel_color));
    if (texel_valid && draining_count == 0)
      bench::fail($sformatf("texel_valid with no request complete at the pins (tag %h)", texel_tag));
    if (texel_valid && !texel_ready)
      expected_counter[STALLS]++;
    texel_hold_last  = texel_valid && !texel_ready;
    texel_tag_last   = texel_tag;
    texel_color_last = texel_color;

    if (desc_valid && !desc_ready)
      desc_stall_cycles++;
    if ((probe_valid[0] && !probe_ready[0]) || (probe_valid[1] && !probe_ready[1]))
      probe_stall_cycles++;

    // Transfers, in the order the rules need them
    if (texel_transfer)
      bench::accept_texel();
    if (credit_valid)
      bench::accept_credit();
    else
      bench::check_credit_due();
    if (desc_transfer) begin
      bench::accept_descriptor(desc_offer, int'(desc_slot), int'(desc_count), desc_tag);
      if (desc_offer_queued)
        void'(desc_queue.pop_front());
    end
    for (int port = 0; port < 2; port++)
      if (probe_transfer[port]) begin
        bench::accept_probe(port, probe_offer[port]);
        if (probe_source[port] == 1)
          void'(probe_queue[port].pop_front());
      end
    if (probe_transfer[0] && probe_source[0] == 2 && probe_transfer[1] && probe_source[1] == 2) begin
      if (probe_pool_index[0] > probe_pool_index[1]) begin
        probe_pool[probe_pool_index[0]] = probe_pool[$];
        void'(probe_pool.pop_back());
        probe_pool[probe_pool_index[1]] = probe_pool[$];
        void'(probe_pool.pop_back());
      end else begin
        probe_pool[probe_pool_index[1]] = probe_pool[$];
        void'(probe_pool.pop_back());
        probe_pool[probe_pool_index[0]] = probe_pool[$];
        void'(probe_pool.pop_back());
      end
    end else begin
      for (int port = 0; port < 2; port++)
        if (probe_transfer[port] && probe_source[port] == 2) begin
          probe_pool[probe_pool_index[port]] = probe_pool[$];
          void'(probe_pool.pop_back());
        end
    end

    // Ports idle long enough must be ready
    if (desc_valid || probe_valid[0] || probe_valid[1])
      idle_cycles = 0;
    else
      idle_cycles++;
    if (idle_cycles >= 12 && draining_count == 0 && !(desc_ready && probe_ready[0] && probe_ready[1]))
      bench::fail($sformatf("ready low on idle ports (desc %b probe %b %b)", desc_ready, probe_ready[0], probe_ready[1]));

    bench::advance_error_info();

    foreach (free_last[slot])
      free_last[slot] = (slot_state[slot] == SLOT_FREE);
  endtask

  initial begin
    wait (bench_started);
    forever begin
      @(negedge clk);
      drive_compute();
      #(clk_period / 2.0 - 0.010);
      sample_compute();
      ->compute_sampled;
    end
  end

  task automatic drive_register();
    if (!reg_rst_n_next)
      register_reset_low_cycles = reg_rst_n ? 1 : register_reset_low_cycles + 1;
    else if (!reg_rst_n && register_reset_low_cycles < 4)
      bench::fail($sformatf("bench drove reg_rst_n low for only %0d cycles", register_reset_low_cycles));
    reg_rst_n = reg_rst_n_next;
    strap_id  = strap_next;

    // Master and the instance below
    chain_in_req = master_req;
    if (master_req) begin
      chain_in_write = master_write;
      chain_in_addr  = master_address;
      chain_in_wdata = master_wdata;
    end else begin
      chain_in_write = $urandom_range(0, 1);
      chain_in_addr  = $urandom_range(0, 255);
      chain_in_wdata = $urandom;
    end
    if (lower_answers && master_req) begin
      lower_count++;
      if (lower_count >= lower_delay)
        lower_ack = 1'b1;
    end else begin
      lower_count = 0;
      lower_ack   = 1'b0;
    end
    chain_in_ack   = lower_ack;
    chain_in_rdata = lower_ack ? lower_data : $urandom;

    // Random requests and acknowledges while the domain is in reset
    if (register_in_reset && !master_req) begin
      chain_in_req = $urandom_range(0, 1);
      chain_in_ack = $urandom_range(0, 1);
    end
  endtask

  task automatic sample_register();
    bit own_request;
    bit own_ack;

    reg_cycle++;
    if (reg_cycle >= trace_register_from && reg_cycle <= trace_register_to)
      $display("trace reg %0d: rst_n %b in_reset %b last %b | in req %b wr %b addr %h ack %b | out req %b wr %b addr %h ack %b rdata %h",
               reg_cycle, reg_rst_n, register_in_reset, register_reset_last, chain_in_req, chain_in_write, chain_in_addr,
               chain_in_ack, chain_out_req, chain_out_write, chain_out_addr, chain_out_ack, chain_out_rdata);
    if (reg_cycle > 3 && !scan_shifting) begin
      if (register_reset_last || register_in_reset) begin
        if (chain_out_req || chain_out_write || chain_out_addr != 0 || chain_out_wdata != 0 ||
            chain_out_ack || chain_out_rdata != 0)
          bench::fail("chain outputs not zero in register reset");
        own_state = OWN_IDLE;
      end else begin
        if (chain_out_req !== last_in_req || chain_out_write !== last_in_write ||
            chain_out_addr !== last_in_addr || chain_out_wdata !== last_in_wdata)
          bench::fail($sformatf("chain_out request fields %b %b %h %h, expected last cycle's chain_in %b %b %h %h",
                         chain_out_req, chain_out_write, chain_out_addr, chain_out_wdata,
                         last_in_req, last_in_write, last_in_addr, last_in_wdata));
        if (last_in_ack && !chain_out_ack)
          bench::fail("chain_in_ack not passed to chain_out_ack");
        own_request = last_in_req && (last_in_addr[7:6] == strap_id);
        own_ack     = chain_out_ack && !last_in_ack;
        if (!own_ack && chain_out_rdata !== last_in_rdata)
          bench::fail($sformatf("chain_out_rdata %h, expected last cycle's chain_in_rdata %h", chain_out_rdata, last_in_rdata));
        case (own_state)
          OWN_IDLE: begin
            if (own_ack)
              bench::fail($sformatf("acknowledge without a request for this instance (strap %0d)", strap_id));
            else if (own_request)
              own_state = OWN_WAIT;
          end
          OWN_WAIT: begin
            if (own_ack) begin
              own_state     = OWN_ACKED;
              own_data      = chain_out_rdata;
              own_acks++;
              own_ack_cycle = reg_cycle;
              if (!own_request)
                bench::fail("acknowledge after the request fell");
              if (last_in_write && chain_out_rdata != 0)
                bench::fail($sformatf("write acknowledged with read data %h", chain_out_rdata));
            end else if (!own_request) begin
              own_state = OWN_IDLE;
            end
          end
          default: begin
            if (own_ack) begin
              if (chain_out_rdata !== own_data)
                bench::fail($sformatf("read data changed while acknowledged (%h then %h)", own_data, chain_out_rdata));
            end else begin
              if (own_request)
                bench::fail("acknowledge fell while the request was high");
              own_state = OWN_IDLE;
            end
          end
        endcase
      end
    end
    if (scan_enable_out !== scan_enable_in)
      bench::fail("scan_enable_out does not follow scan_enable_in");
    if (register_in_reset)
      register_reset_count++;
    last_in_req         = chain_in_req;
    last_in_write       = chain_in_write;
    last_in_addr        = chain_in_addr;
    last_in_wdata       = chain_in_wdata;
    last_in_ack         = chain_in_ack;
    last_in_rdata       = chain_in_rdata;
    register_reset_last = register_in_reset;
  endtask

  initial begin
    wait (bench_started);
    forever begin
      @(negedge reg_clk);
      drive_register();
      #(reg_period / 2.0 - 0.010);
      sample_register();
      ->register_sampled;
    end
  end

  // ==========================================================================
  // Main
  // ==========================================================================

  // Watchdog
  initial begin
    wait (bench_started);
    bench::wait_cycles(WATCHDOG_CYCLES);
    bench::fail($sformatf("watchdog: test %s still running after %0d cycles", test_name, WATCHDOG_CYCLES));
    $display("BENCH FAIL watchdog");
    $finish(0);
  end

  initial begin
    for (int port = 0; port < 2; port++) begin
      probe_valid[port]  = 1'b0;
      probe_slot[port]   = '0;
      probe_weight[port] = '0;
      probe_color[port]  = '0;
      probe_serial[port] = 0;
      last_probe_cycle[port][0] = -100;
      last_probe_cycle[port][1] = -100;
    end
    foreach (slot_state[slot]) begin
      slot_state[slot]       = SLOT_FREE;
      slot_request[slot]     = null;
      free_last[slot]        = 1'b1;
      quarantine_until[slot] = 0;
    end
    foreach (expected_counter[index])
      expected_counter[index] = '0;
    error_info = new();
  end

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", clk_period))
      clk_period = 1.25;
    void'($value$plusargs("trace_clk_from=%d", trace_compute_from));
    void'($value$plusargs("trace_clk_to=%d", trace_compute_to));
    void'($value$plusargs("trace_reg_from=%d", trace_register_from));
    void'($value$plusargs("trace_reg_to=%d", trace_register_to));
    if (!$value$plusargs("reg_period_ns=%f", reg_period))
      reg_period = 10.0;
    reg_phase = 0.3;
    void'($urandom(seed));
    $display("bench: test %s seed %0d clk %0.3f ns reg_clk %0.3f ns", test_name, seed, clk_period, reg_period);
    bench_started = 1'b1;

    case (test_name)
      "workload":     bench::run_workload();
      "single":       bench::run_single();
      "latency":      bench::run_latency();
      "arithmetic":   bench::run_arithmetic();
      "hazards":      bench::run_hazards();
      "backpressure": bench::run_backpressure();
      "protocol": begin
        bench::run_protocol();
        bench::run_error_info();
      end
      "resets":       bench::run_resets();
      "registers":    bench::run_registers();
      "enable":       bench::run_enable();
      "random":       bench::run_random();
      default:        bench::fail($sformatf("unknown test %s", test_name));
    endcase

    bench::finish_bench();
  end

endmodule