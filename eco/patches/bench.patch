--- a/model/aniso_model_pkg.sv
+++ b/model/aniso_model_pkg.sv
@@ -1,5 +1,5 @@
 // ============================================================================
-// aniso_model_pkg.sv: reference products, sums and FP16 normalization
+// aniso_model_pkg.sv: reference products, sums, FP16 normalization and ERROR_INFO
 // ============================================================================
 
 package aniso_model_pkg;
@@ -145,4 +145,82 @@
     endfunction
   endclass
 
+  // ==========================================================================
+  // First error register
+  // ==========================================================================
+
+  // Cases of ERROR_INFO, in the order of the protocol error table
+  localparam int ERROR_DESCRIPTOR_SLOT  = 0;
+  localparam int ERROR_DESCRIPTOR_COUNT = 1;
+  localparam int ERROR_PROBE_SLOT       = 2;
+  localparam int ERROR_PROBE_LATE       = 3;
+
+  // Case of a descriptor at the pins, or -1 for a legal one. A slot that is
+  // not credited wins over a count out of range.
+  function automatic int descriptor_error_case(bit credited, int count);
+    if (!credited)
+      return ERROR_DESCRIPTOR_SLOT;
+    if (count < 1 || count > 16)
+      return ERROR_DESCRIPTOR_COUNT;
+    return -1;
+  endfunction
+
+  function automatic logic [31:0] error_info_word(bit valid, int error_case, int slot);
+    if (!valid)
+      return '0;
+    return {18'd0, 6'(slot), 5'd0, 2'(error_case), 1'b1};
+  endfunction
+
+  // One clk cycle at a time: the errors of a cycle are added, then the cycle
+  // is closed with or without a write of the register
+  class error_info_register;
+    bit valid;
+    int error_case;
+    int slot;
+    int cycle_cases[$];
+    int cycle_slots[$];
+
+    function new();
+      reset();
+    endfunction
+
+    function void reset();
+      valid      = 1'b0;
+      error_case = 0;
+      slot       = 0;
+      cycle_cases.delete();
+      cycle_slots.delete();
+    endfunction
+
+    function void add_error(int error_case, int slot);
+      cycle_cases.push_back(error_case);
+      cycle_slots.push_back(slot);
+    endfunction
+
+    // A write clears the register and drops the errors of its own cycle
+    function void end_cycle(bit write);
+      int pick;
+      if (write) begin
+        valid      = 1'b0;
+        error_case = 0;
+        slot       = 0;
+      end else if (!valid && cycle_cases.size() != 0) begin
+        pick = 0;
+        foreach (cycle_cases[index])
+          if (cycle_cases[index] < cycle_cases[pick] ||
+              (cycle_cases[index] == cycle_cases[pick] && cycle_slots[index] < cycle_slots[pick]))
+            pick = index;
+        valid      = 1'b1;
+        error_case = cycle_cases[pick];
+        slot       = cycle_slots[pick];
+      end
+      cycle_cases.delete();
+      cycle_slots.delete();
+    endfunction
+
+    function logic [31:0] read();
+      return error_info_word(valid, error_case, slot);
+    endfunction
+  endclass
+
 endpackage
--- a/tb/aniso_accumulator_tb.sv
+++ b/tb/aniso_accumulator_tb.sv
@@ -186,6 +186,7 @@
   localparam int CONFLICTS   = 7;
   localparam int STALLS      = 8;
   localparam int ERRORS      = 9;
+  localparam int ERROR_INFO  = 10;
 
   localparam int WATCHDOG_CYCLES = 160000;
 
@@ -275,6 +276,23 @@
   int          limit_other = 64;
   bit          limit_pending = 1'b0;
 
+  // First error register. Each error is placed in the clk cycle in which
+  // ERRORS counts it; either_case marks a probe that may be late or stray.
+  typedef struct {
+    int cycle;
+    int error_case;
+    int slot;
+    bit either_case;
+  } error_event_t;
+
+  error_info_register error_info;
+  error_event_t error_events[$];
+  error_event_t errors_since_clear[$];
+  probe_item   reset_stream[$];
+  bit          error_info_exact = 1'b0;
+  int          error_info_clear_cycle = -1;
+  int          error_info_write_offset = -1;
+
   // Measurements
   int          desc_transfers = 0;
   int          probe_transfers = 0;
@@ -491,6 +509,37 @@
       enable_value    = 1'b0;
       limit_value     = 64;
       texel_hold_last = 1'b0;
+      error_info.reset();
+      error_events.delete();
+      errors_since_clear.delete();
+    endfunction
+
+    static function automatic void note_error(int at, int error_case, int slot, bit either_case);
+      error_event_t item;
+      item.cycle       = at;
+      item.error_case  = error_case;
+      item.slot        = slot;
+      item.either_case = either_case;
+      error_events.push_back(item);
+    endfunction
+
+    // Closes the clk cycle that was just sampled for ERROR_INFO
+    static function automatic void advance_error_info();
+      bit write;
+      write = (cycle == error_info_clear_cycle);
+      for (int index = 0; index < error_events.size(); ) begin
+        if (error_events[index].cycle <= cycle) begin
+          error_info.add_error(error_events[index].error_case, error_events[index].slot);
+          if (!write)
+            errors_since_clear.push_back(error_events[index]);
+          error_events.delete(index);
+        end else begin
+          index++;
+        end
+      end
+      if (write)
+        errors_since_clear.delete();
+      error_info.end_cycle(write);
     endfunction
 
     static function automatic void flush_offers();
@@ -542,12 +591,14 @@
         end
       end else begin
         expected_counter[ERRORS]++;
+        note_error(cycle + 1, descriptor_error_case(slot_state[slot] == SLOT_CREDITED, count), slot, 1'b0);
       end
     endfunction
 
     static function automatic void accept_probe(int port, probe_item item);
       request_record record;
       int            slot;
+      bit            late;
       slot = int'(probe_slot[port]);
       expected_counter[PROBES]++;
       if ((32'(probe_weight[port]) >> 10) != 0 || (32'(probe_slot[port]) >> 6) != 0)
@@ -579,6 +630,18 @@
         end
       end else begin
         expected_counter[ERRORS]++;
+
+        // A probe one or two cycles behind the last one of its slot passes the
+        // steering and is dropped in P2, two cycles later than a stray probe.
+        // The null test stands apart, since Verilator 5.046 evaluates both sides of &&.
+        late = 1'b0;
+        record = slot_request[slot];
+        if (slot_state[slot] == SLOT_DRAINING && record != null)
+          late = (cycle - record.last_cycle >= 1) && (cycle - record.last_cycle <= 2);
+        if (late)
+          note_error(cycle + 3, ERROR_PROBE_LATE, slot, 1'b1);
+        else
+          note_error(cycle + 1, ERROR_PROBE_SLOT, slot, slot_state[slot] == SLOT_DRAINING);
       end
       probe_serial[port]++;
     endfunction
@@ -896,6 +959,7 @@
     static task automatic register_write(int address, logic [31:0] data);
       logic [31:0] ignored;
       int          resets;
+      @(register_sampled);
       resets = compute_reset_count;
       if (address == CONTROL) begin
         enable_other   = data[0];
@@ -905,7 +969,15 @@
         limit_other   = int'(data[6:0]);
         limit_pending = 1'b1;
       end
-      register_access(1'b1, {strap_id, 6'(address)}, data, ignored);
+      if (address == ERROR_INFO && error_info_write_offset >= 0)
+        error_info_clear_cycle = cycle + error_info_write_offset;
+      register_access(1'b1, {strap_id, 6'(address)}, data, ignored, 0, 1'b0);
+
+      // Until the write timing is measured, the register is written on quiet ports only
+      if (address == ERROR_INFO && error_info_write_offset < 0 && resets == compute_reset_count) begin
+        error_info.reset();
+        errors_since_clear.delete();
+      end
       if (resets == compute_reset_count) begin
         if (address == CONTROL) begin
           enable_value   = data[0];
@@ -974,6 +1046,36 @@
       if (conflicts_known)
         check_register(CONFLICTS, expected_counter[CONFLICTS], "CONFLICTS");
       check_register(STATUS, 32'(active_slots()), "STATUS");
+      check_error_info("at a counter check");
+    endtask
+
+    // Where the bench knows the cycle of every error, the register equals the
+    // model. Elsewhere it must hold one of the errors since the last clear.
+    static task automatic check_error_info(string what);
+      logic [31:0] data;
+      bit          found;
+      register_read(ERROR_INFO, data);
+      if ((data & ~32'h0000_3F07) != 0)
+        fail($sformatf("ERROR_INFO %s reads %h, unused bits set", what, data));
+      if (error_info_exact) begin
+        if (data !== error_info.read())
+          fail($sformatf("ERROR_INFO %s reads %h, model %h", what, data, error_info.read()));
+        return;
+      end
+      if (errors_since_clear.size() == 0) begin
+        if (data != 0)
+          fail($sformatf("ERROR_INFO %s reads %h with no error since the last clear", what, data));
+        return;
+      end
+      found = 1'b0;
+      foreach (errors_since_clear[index])
+        if (int'(data[13:8]) == errors_since_clear[index].slot &&
+            (int'(data[2:1]) == errors_since_clear[index].error_case ||
+             (errors_since_clear[index].either_case && data[2:1] >= 2'd2)))
+          found = 1'b1;
+      if (!data[0] || !found)
+        fail($sformatf("ERROR_INFO %s reads %h, which is none of the %0d errors since the last clear",
+                       what, data, errors_since_clear.size()));
     endtask
 
     // ========================================================================
@@ -2018,11 +2120,13 @@
           register_write(address, value);
           check_register(address, value, "counter load");
         end
+        register_write(ERROR_INFO, 32'hFFFF_FFFF);
+        check_register(ERROR_INFO, 32'd0, "ERROR_INFO after a write of all ones");
         register_write(3, 32'hFFFF_FFFF);
-        register_write(10 + strap, 32'hFFFF_FFFF);
+        register_write(11 + strap, 32'hFFFF_FFFF);
         register_write(63 - strap, 32'h1234_5678);
         check_register(3, 32'd0, "unlisted address 3");
-        check_register(10 + strap, 32'd0, "unlisted address");
+        check_register(11 + strap, 32'd0, "unlisted address");
         check_register(63 - strap, 32'd0, "unlisted address");
         for (int address = DESCRIPTORS; address <= ERRORS; address++)
           check_register(address, expected_counter[address], "counter after unlisted writes");
@@ -2266,6 +2370,402 @@
     endtask
 
     // ========================================================================
+    // Run: first error register
+    // ========================================================================
+
+    static function automatic probe_item stray_probe(int port, int slot, int at);
+      return queue_probe(port, slot, random_fraction(), random_color_bits(), at);
+    endfunction
+
+    static function automatic descriptor_item bad_descriptor(int slot, int count, int at);
+      descriptor_item bad;
+      bad = new(slot, count, next_tag);
+      next_tag++;
+      bad.not_before = at;
+      desc_queue.push_back(bad);
+      return bad;
+    endfunction
+
+    static function automatic void check_on_time(probe_item probe, int at, string what);
+      if (probe.transfer_cycle != at)
+        fail($sformatf("%s: probe for slot %0d transferred at cycle %0d, planned %0d", what, probe.slot,
+                       probe.transfer_cycle, at));
+    endfunction
+
+    // The value that the errors of a step imply is compared with the model
+    // too, so that a fault of the model shows up as well
+    static task automatic expect_error_info(bit valid, int error_case, int slot, string what);
+      wait_drained(600);
+      if (error_info.read() !== error_info_word(valid, error_case, slot))
+        fail($sformatf("%s: model holds %h, the step implies %h (bench)", what, error_info.read(),
+                       error_info_word(valid, error_case, slot)));
+      check_error_info(what);
+      check_register(ERRORS, expected_counter[ERRORS], {"ERRORS, ", what});
+    endtask
+
+    static task automatic clear_error_info(logic [31:0] data);
+      register_write(ERROR_INFO, data);
+      expect_error_info(1'b0, 0, 0, $sformatf("after a write of %h", data));
+    endtask
+
+    static task automatic make_error_info_valid();
+      if (!error_info.valid) begin
+        void'(stray_probe(1, 63, cycle + 2));
+        expect_error_info(1'b1, ERROR_PROBE_SLOT, 63, "stray probe before a clear");
+      end
+    endtask
+
+    // A single-probe request whose INIT is long written, ready for its probe
+    static task automatic ready_request(int slot, output descriptor_item request);
+      if (slot < 0)
+        get_slot(-1, slot);
+      else
+        get_specific_slot(slot);
+      request = random_request(slot, 1, 1'b0);
+      request.hold_probes = 1'b1;
+      send_descriptor(request, cycle + 1);
+      wait_transfer(request);
+      wait_cycles(12);
+    endtask
+
+    static function automatic probe_item last_probe(int port, descriptor_item request, int at);
+      quarantine_until[request.slot] = cycle + 200;
+      return queue_probe(port, request.slot, request.probes[0].weight, request.probes[0].color, at);
+    endfunction
+
+    // Writes ERRORS while one stray probe per cycle is dropped. The counter
+    // drops the error of the write's cycle, so the count left gives the clk
+    // cycle of the write, from the register edge at which the access starts.
+    static task automatic measure_write_offset(output int offset);
+      probe_item   stream[$];
+      logic [31:0] ignored;
+      logic [31:0] data;
+      int          start;
+      @(register_sampled);
+      start = cycle;
+      for (int index = 0; index < 120; index++)
+        stream.push_back(stray_probe(0, 32 + index % 32, start + 2 + index));
+      register_access(1'b1, {strap_id, 6'(ERRORS)}, 32'd0, ignored, 0, 1'b0);
+      wait_drained(400);
+      foreach (stream[index])
+        check_on_time(stream[index], start + 2 + index, "write timing stream");
+      register_read(ERRORS, data);
+      expected_counter[ERRORS] = data;
+      if (data == 0 || data >= 120)
+        fail($sformatf("ERRORS write outside the measuring stream (%0d of 120 counted)", data));
+      offset = 122 - int'(data);
+    endtask
+
+    // Clears ERROR_INFO with the measured timing while errors hit the cycles
+    // around the write, at offsets from the write's cycle, all on port 0 but
+    // a descriptor at offsets[0] when asked
+    static task automatic clear_around(int offsets[$], int slots[$], bit descriptor_first, string what);
+      probe_item   stream[$];
+      logic [31:0] ignored;
+      int          write_cycle;
+      @(register_sampled);
+      write_cycle = cycle + error_info_write_offset;
+      foreach (offsets[index])
+        if (descriptor_first && index == 0)
+          void'(bad_descriptor(slots[index], 1 + index % 16, write_cycle + offsets[index] - 1));
+        else
+          stream.push_back(stray_probe(0, slots[index], write_cycle + offsets[index] - 1));
+      error_info_clear_cycle = write_cycle;
+      register_access(1'b1, {strap_id, 6'(ERROR_INFO)}, $urandom, ignored, 0, 1'b0);
+      wait_drained(400);
+      foreach (stream[index])
+        check_on_time(stream[index], write_cycle + offsets[index + (descriptor_first ? 1 : 0)] - 1, what);
+    endtask
+
+    // Holds an access through a compute reset, from a fixed register edge, and
+    // offers stray probes on port 0 for slots 10 upward from the first cycle
+    // after the reset. A write of ERROR_INFO is expected at clear_offset.
+    static task automatic access_across_reset(bit write, int address, logic [31:0] data, int stream, int clear_offset,
+                                              output logic [31:0] read_data, output int start, output int first_cycle);
+      int waited;
+      @(register_sampled);
+      start       = cycle;
+      workload_on = 1'b0;
+      rst_n_next  = 1'b0;
+      if (write && address == ERROR_INFO)
+        error_info_clear_cycle = start + clear_offset;
+      wait_register_cycles(1);
+      flush_offers();
+      master_write   = write;
+      master_address = {strap_id, 6'(address)};
+      master_wdata   = data;
+      master_req     = 1'b1;
+      reset_stream.delete();
+      for (int index = 0; index < stream; index++)
+        reset_stream.push_back(stray_probe(0, 10 + index, 0));
+      wait_register_cycles(2);
+      rst_n_next = 1'b1;
+
+      waited = 0;
+      do begin
+        @(register_sampled);
+        waited++;
+      end while (!chain_out_ack && waited < 400);
+      if (!chain_out_ack)
+        fail("no acknowledge for an access held through a compute reset");
+      read_data = chain_out_rdata;
+      wait_register_cycles(1);
+      master_req = 1'b0;
+      waited = 0;
+      do begin
+        @(register_sampled);
+        waited++;
+      end while (chain_out_ack && waited < 400);
+      first_cycle = last_reset_cycle + 1;
+      wait_drained(400);
+      foreach (reset_stream[index])
+        check_on_time(reset_stream[index], first_cycle + index, "stream after a compute reset");
+    endtask
+
+    static task automatic run_error_info();
+      descriptor_item request;
+      descriptor_item pair [2];
+      int             slot;
+      int             other;
+      int             at;
+      int             gap;
+      int             offset;
+      int             start;
+      int             first_cycle;
+      int             counted;
+      int             visible;
+      int             write_after_reset;
+      int             reset_start;
+      logic [31:0]    data;
+
+      start_up(0, 0);
+      set_limit(32);
+      set_enable(1'b1);
+      wait_cycles(80);
+      error_info_exact = 1'b1;
+      expect_error_info(1'b0, 0, 0, "after reset");
+
+      // Write timing, measured twice on ERRORS
+      measure_write_offset(error_info_write_offset);
+      measure_write_offset(offset);
+      $display("error_info: a write takes effect in clk cycle %0d after the register edge that starts it", offset);
+      if (offset != error_info_write_offset)
+        fail($sformatf("write timing not repeatable: %0d then %0d cycles", error_info_write_offset, offset));
+      expect_error_info(1'b1, ERROR_PROBE_SLOT, 32, "first error of the measuring streams");
+
+      // Case 0: free, initializing and busy slot, and a bad count on a free slot
+      clear_error_info($urandom);
+      void'(bad_descriptor(45, 3, cycle + 1));
+      expect_error_info(1'b1, ERROR_DESCRIPTOR_SLOT, 45, "descriptor for a free slot");
+
+      clear_error_info(32'd0);
+      void'(bad_descriptor(50, 0, cycle + 1));
+      expect_error_info(1'b1, ERROR_DESCRIPTOR_SLOT, 50, "free slot with count 0");
+
+      clear_error_info($urandom);
+      get_slot(-1, slot);
+      request = random_request(slot, 2, 1'b0);
+      foreach (request.probes[index])
+        request.probes[index].delay = 40;
+      send_descriptor(request, cycle + 1);
+      void'(bad_descriptor(slot, 2, cycle + 1));
+      expect_error_info(1'b1, ERROR_DESCRIPTOR_SLOT, slot, "descriptor for an initializing slot");
+
+      clear_error_info($urandom);
+      get_slot(-1, slot);
+      request = random_request(slot, 3, 1'b0);
+      foreach (request.probes[index])
+        request.probes[index].delay = 60;
+      send_descriptor(request, cycle + 1);
+      wait_transfer(request);
+      wait_cycles(20);
+      void'(bad_descriptor(slot, 5, cycle + 1));
+      expect_error_info(1'b1, ERROR_DESCRIPTOR_SLOT, slot, "descriptor for a busy slot");
+
+      // Case 1: count 0 and above 16 on a credited slot, which stays credited
+      get_slot(-1, slot);
+      clear_error_info(32'hFFFF_FFFF);
+      void'(bad_descriptor(slot, 0, cycle + 1));
+      expect_error_info(1'b1, ERROR_DESCRIPTOR_COUNT, slot, "count 0");
+      clear_error_info($urandom);
+      void'(bad_descriptor(slot, $urandom_range(17, 31), cycle + 1));
+      expect_error_info(1'b1, ERROR_DESCRIPTOR_COUNT, slot, "count above 16");
+      credited_pool.push_back(slot);
+
+      // Case 2: free and credited slot
+      clear_error_info($urandom);
+      void'(stray_probe(1, 57, cycle + 2));
+      expect_error_info(1'b1, ERROR_PROBE_SLOT, 57, "probe for a free slot");
+      clear_error_info($urandom);
+      get_slot(-1, slot);
+      quarantine_until[slot] = cycle + 200;
+      void'(stray_probe(0, slot, cycle + 2));
+      expect_error_info(1'b1, ERROR_PROBE_SLOT, slot, "probe for a credited slot");
+      credited_pool.push_back(slot);
+
+      // Case 3: a probe one cycle after the last one of its request
+      clear_error_info($urandom);
+      ready_request(-1, request);
+      at = cycle + 2;
+      void'(last_probe(1, request, at));
+      void'(stray_probe(1, request.slot, at + 1));
+      expect_error_info(1'b1, ERROR_PROBE_LATE, request.slot, "late probe");
+
+      // Later errors of every case leave the capture alone, and ERRORS counts them
+      slot = request.slot;
+      void'(bad_descriptor(33, 2, cycle + 1));
+      get_slot(-1, other);
+      void'(bad_descriptor(other, 0, cycle + 1));
+      void'(stray_probe(0, 32, cycle + 2));
+      ready_request(-1, request);
+      at = cycle + 2;
+      void'(last_probe(0, request, at));
+      void'(stray_probe(0, request.slot, at + 2));
+      expect_error_info(1'b1, ERROR_PROBE_LATE, slot, "after later errors of every case");
+      credited_pool.push_back(other);
+
+      // Two stray probes in one cycle on the two banks: the lower slot
+      clear_error_info($urandom);
+      at = cycle + 2;
+      void'(stray_probe(0, 47, at));
+      void'(stray_probe(1, 38, at));
+      expect_error_info(1'b1, ERROR_PROBE_SLOT, 38, "stray probes on both ports, lower slot on port 1");
+      clear_error_info($urandom);
+      at = cycle + 2;
+      void'(stray_probe(0, 34, at));
+      void'(stray_probe(1, 51, at));
+      expect_error_info(1'b1, ERROR_PROBE_SLOT, 34, "stray probes on both ports, lower slot on port 0");
+
+      // A descriptor error with two stray probes of lower slots in one cycle
+      clear_error_info($urandom);
+      at = cycle + 2;
+      void'(bad_descriptor(60, 4, at));
+      void'(stray_probe(0, 33, at));
+      void'(stray_probe(1, 36, at));
+      expect_error_info(1'b1, ERROR_DESCRIPTOR_SLOT, 60, "free-slot descriptor beside two stray probes");
+      get_slot(0, slot);
+      get_slot(1, other);
+      if (slot < other) begin
+        gap   = slot;
+        slot  = other;
+        other = gap;
+      end
+      quarantine_until[other] = cycle + 300;
+      clear_error_info($urandom);
+      at = cycle + 2;
+      void'(bad_descriptor(slot, 0, at));
+      void'(stray_probe(0, other, at));
+      void'(stray_probe(1, 41 - other % 2, at));
+      expect_error_info(1'b1, ERROR_DESCRIPTOR_COUNT, slot, "count 0 beside a stray probe of a lower slot");
+      credited_pool.push_back(slot);
+      credited_pool.push_back(other);
+
+      // Two late probes on the two banks in one cycle, alone and with a third error
+      for (int variant = 0; variant < 4; variant++) begin
+        clear_error_info($urandom);
+        ready_request((variant % 2) ? 12 : 4, pair[0]);
+        ready_request((variant % 2) ? 5 : 9, pair[1]);
+        gap = 1 + variant % 2;
+        at  = cycle + 2;
+        void'(last_probe(0, pair[0], at));
+        void'(last_probe(1, pair[1], at));
+        void'(stray_probe(0, pair[0].slot, at + gap));
+        void'(stray_probe(1, pair[1].slot, at + gap));
+        case (variant)
+          0, 1: begin
+            slot = (pair[0].slot < pair[1].slot) ? pair[0].slot : pair[1].slot;
+            expect_error_info(1'b1, ERROR_PROBE_LATE, slot, $sformatf("two late probes, gap %0d", gap));
+          end
+          2: begin
+            void'(stray_probe(0, 63, at + gap + 2));
+            expect_error_info(1'b1, ERROR_PROBE_SLOT, 63, "two late probes beside a stray probe");
+          end
+          default: begin
+            void'(bad_descriptor(62, 3, at + gap + 2));
+            expect_error_info(1'b1, ERROR_DESCRIPTOR_SLOT, 62, "two late probes beside a descriptor error");
+          end
+        endcase
+      end
+
+      // Errors around the clearing write: its own cycle is not captured
+      make_error_info_valid();
+      clear_around('{0}, '{44}, 1'b0, "error in the write cycle");
+      expect_error_info(1'b0, 0, 0, "error in the write cycle");
+      make_error_info_valid();
+      clear_around('{1}, '{46}, 1'b0, "error in the cycle after the write");
+      expect_error_info(1'b1, ERROR_PROBE_SLOT, 46, "error in the cycle after the write");
+      make_error_info_valid();
+      clear_around('{0, 1}, '{41, 39}, 1'b0, "errors in the write cycle and the next");
+      expect_error_info(1'b1, ERROR_PROBE_SLOT, 39, "errors in the write cycle and the next");
+      make_error_info_valid();
+      clear_around('{-1, 0}, '{37, 35}, 1'b0, "errors in the cycles before and of the write");
+      expect_error_info(1'b0, 0, 0, "errors in the cycles before and of the write");
+      clear_around('{-6, -5, -4, -3, -2, -1, 0, 1, 2, 3, 4, 5, 6}, '{40, 41, 42, 43, 44, 45, 46, 55, 48, 49, 50, 51, 52},
+                   1'b0, "stream across the write");
+      expect_error_info(1'b1, ERROR_PROBE_SLOT, 55, "stream across the write");
+      clear_around('{0, 1}, '{61, 53}, 1'b1, "descriptor error in the write cycle");
+      expect_error_info(1'b1, ERROR_PROBE_SLOT, 53, "descriptor error in the write cycle, stray probe after");
+
+      // Compute reset in traffic with errors in flight
+      error_info_exact = 1'b0;
+      clear_error_info($urandom);
+      void'(stray_probe(1, 58, cycle + 2));
+      expect_error_info(1'b1, ERROR_PROBE_SLOT, 58, "before traffic");
+      workload_on        = 1'b1;
+      workload_count_max = 8;
+      for (int step = 0; step < 8; step++) begin
+        wait_cycles(40);
+        inject_errors();
+      end
+      register_read(ERROR_INFO, data);
+      if (data !== error_info_word(1'b1, ERROR_PROBE_SLOT, 58))
+        fail($sformatf("ERROR_INFO reads %h in traffic, expected the first error %h", data,
+                       error_info_word(1'b1, ERROR_PROBE_SLOT, 58)));
+      for (int index = 0; index < 12; index++)
+        void'(stray_probe(1, 40 + index, cycle + 1 + index));
+      access_across_reset(1'b0, ERROR_INFO, '0, 0, 0, data, start, first_cycle);
+      if (data !== 32'd0)
+        fail($sformatf("ERROR_INFO read held through a compute reset gives %h, expected 0", data));
+      error_info_exact = 1'b1;
+      check_counters();
+
+      // Write and read made as the compute reset ends, measured on ERRORS
+      access_across_reset(1'b1, ERRORS, 32'd1000, 40, 0, data, start, first_cycle);
+      reset_start = first_cycle - start;
+      register_read(ERRORS, data);
+      expected_counter[ERRORS] = data;
+      counted = int'(data) - 1000;
+      if (counted < 1 || counted > 40)
+        fail($sformatf("ERRORS write held through a compute reset reads %0d, expected 1000 and up to 40 errors", data));
+      write_after_reset = first_cycle + 40 - counted - start;
+      access_across_reset(1'b0, ERRORS, '0, 40, 0, data, start, first_cycle);
+      visible = int'(data);
+      if (first_cycle - start != reset_start)
+        fail($sformatf("compute reset ended %0d cycles after its start, before %0d", first_cycle - start, reset_start));
+      $display("error_info: after a compute reset the held write is made in cycle %0d out of reset, the read sees %0d errors",
+               write_after_reset - reset_start + 1, visible);
+
+      // The same accesses on ERROR_INFO, with a capture before the reset
+      make_error_info_valid();
+      access_across_reset(1'b0, ERROR_INFO, '0, 40, 0, data, start, first_cycle);
+      if (data !== ((visible == 0) ? 32'd0 : error_info_word(1'b1, ERROR_PROBE_SLOT, 10)))
+        fail($sformatf("ERROR_INFO read as the compute reset ends gives %h, %0d errors before it", data, visible));
+      expect_error_info(1'b1, ERROR_PROBE_SLOT, 10, "first error after a compute reset");
+      access_across_reset(1'b1, ERROR_INFO, $urandom, 40, write_after_reset, data, start, first_cycle);
+      expect_error_info(1'b1, ERROR_PROBE_SLOT, 10 + write_after_reset - reset_start,
+                        "first error after a write made as the compute reset ends");
+
+      // Legal traffic again
+      set_limit(64);
+      set_enable(1'b1);
+      wait_cycles(80);
+      workload_on = 1'b1;
+      wait_cycles(1000);
+      workload_on = 1'b0;
+      check_counters();
+    endtask
+
+    // ========================================================================
     // Verdict
     // ========================================================================
 
@@ -2524,6 +3024,8 @@
     if (idle_cycles >= 12 && draining_count == 0 && !(desc_ready && probe_ready[0] && probe_ready[1]))
       bench::fail($sformatf("ready low on idle ports (desc %b probe %b %b)", desc_ready, probe_ready[0], probe_ready[1]));
 
+    bench::advance_error_info();
+
     foreach (free_last[slot])
       free_last[slot] = (slot_state[slot] == SLOT_FREE);
   endtask
@@ -2692,6 +3194,7 @@
     end
     foreach (expected_counter[index])
       expected_counter[index] = '0;
+    error_info = new();
   end
 
   initial begin
@@ -2719,7 +3222,10 @@
       "arithmetic":   bench::run_arithmetic();
       "hazards":      bench::run_hazards();
       "backpressure": bench::run_backpressure();
-      "protocol":     bench::run_protocol();
+      "protocol": begin
+        bench::run_protocol();
+        bench::run_error_info();
+      end
       "resets":       bench::run_resets();
       "registers":    bench::run_registers();
       "enable":       bench::run_enable();
