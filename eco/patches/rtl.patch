--- a/rtl/aniso_accumulator.sv
+++ b/rtl/aniso_accumulator.sv
@@ -333,6 +333,9 @@
   logic       credit_register;
   logic [6:0] active_slots;
   logic [2:0] error_events;
+  logic       first_error_valid;
+  logic [1:0] first_error_case;
+  logic [5:0] first_error_slot;
 
   slot_credit u_slot_credit (
     .clk               (clk),
@@ -351,11 +354,15 @@
     .complete_valid    (complete_valid),
     .complete_address  (complete_address),
     .probe_error       (probe_error),
+    .probe_slot        (head_slot),
     .late_error        (late_error),
     .slot_busy         (slot_busy),
     .slot_initializing (slot_initializing),
     .active_slots      (active_slots),
-    .error_events      (error_events)
+    .error_events      (error_events),
+    .first_error_valid (first_error_valid),
+    .first_error_case  (first_error_case),
+    .first_error_slot  (first_error_slot)
   );
 
   assign credit_valid = credit_register & ~compute_reset;
@@ -469,7 +476,10 @@
     .texel_event       (texel_event),
     .conflict_event    (conflict_event),
     .stall_event       (stall_event),
-    .error_events      (error_events)
+    .error_events      (error_events),
+    .first_error_valid (first_error_valid),
+    .first_error_case  (first_error_case),
+    .first_error_slot  (first_error_slot)
   );
 
 endmodule
--- a/rtl/register_file.sv
+++ b/rtl/register_file.sv
@@ -19,7 +19,10 @@
   input  logic        texel_event,
   input  logic        conflict_event,
   input  logic        stall_event,
-  input  logic [2:0]  error_events
+  input  logic [2:0]  error_events,
+  input  logic        first_error_valid,
+  input  logic [1:0]  first_error_case,
+  input  logic [5:0]  first_error_slot
 );
 
   // ==========================================================================
@@ -35,6 +38,7 @@
   localparam logic [5:0] CONFLICTS   = 6'h07;
   localparam logic [5:0] STALLS      = 6'h08;
   localparam logic [5:0] ERRORS      = 6'h09;
+  localparam logic [5:0] ERROR_INFO  = 6'h0A;
 
   localparam int COUNTERS = 6;
 
@@ -46,10 +50,12 @@
   logic                control_write;
   logic                slot_limit_write;
   logic [COUNTERS-1:0] counter_write;
+  logic                error_info_write;
 
   assign write_access     = access_valid & access_write;
   assign control_write    = write_access & (access_address == CONTROL);
   assign slot_limit_write = write_access & (access_address == SLOT_LIMIT);
+  assign error_info_write = write_access & (access_address == ERROR_INFO);
 
   always_comb begin
     for (int i = 0; i < COUNTERS; i++) begin
@@ -131,6 +137,47 @@
   end
 
   // ==========================================================================
+  // First error
+  // ==========================================================================
+
+  // The first error is registered like a counter event, so a write drops the
+  // errors of its own cycle exactly as it drops counter events.
+  logic       error_seen_q;
+  logic [1:0] error_seen_case_q;
+  logic [5:0] error_seen_slot_q;
+  logic       error_info_written_q;
+  logic       error_info_valid_q;
+  logic [1:0] error_info_case_q;
+  logic [5:0] error_info_slot_q;
+
+  always_ff @(posedge clk) begin
+    if (compute_reset) begin
+      error_seen_q         <= 1'b0;
+      error_info_written_q <= 1'b0;
+    end else begin
+      error_seen_q         <= first_error_valid;
+      error_info_written_q <= error_info_write;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    error_seen_case_q <= first_error_case;
+    error_seen_slot_q <= first_error_slot;
+  end
+
+  always_ff @(posedge clk) begin
+    if (compute_reset | error_info_write) begin
+      error_info_valid_q <= 1'b0;
+      error_info_case_q  <= 2'd0;
+      error_info_slot_q  <= 6'd0;
+    end else if (error_seen_q & ~error_info_written_q & ~error_info_valid_q) begin
+      error_info_valid_q <= 1'b1;
+      error_info_case_q  <= error_seen_case_q;
+      error_info_slot_q  <= error_seen_slot_q;
+    end
+  end
+
+  // ==========================================================================
   // Read data
   // ==========================================================================
 
@@ -145,6 +192,7 @@
       CONFLICTS:   access_read_data = counter_q[3];
       STALLS:      access_read_data = counter_q[4];
       ERRORS:      access_read_data = counter_q[5];
+      ERROR_INFO:  access_read_data = {18'd0, error_info_slot_q, 5'd0, error_info_case_q, error_info_valid_q};
       default:     access_read_data = 32'd0;
     endcase
   end
--- a/rtl/slot_credit.sv
+++ b/rtl/slot_credit.sv
@@ -19,11 +19,15 @@
   input  logic [1:0]      complete_valid,
   input  logic [1:0][4:0] complete_address,
   input  logic [1:0]      probe_error,
+  input  logic [1:0][5:0] probe_slot,
   input  logic [1:0]      late_error,
   output logic [63:0]     slot_busy,
   output logic [63:0]     slot_initializing,
   output logic [6:0]      active_slots,
-  output logic [2:0]      error_events
+  output logic [2:0]      error_events,
+  output logic            first_error_valid,
+  output logic [1:0]      first_error_case,
+  output logic [5:0]      first_error_slot
 );
 
   localparam logic [1:0] FREE         = 2'd0;
@@ -157,4 +161,38 @@
                       + 3'(late_error[0])
                       + 3'(late_error[1]);
 
+  // ==========================================================================
+  // First error of the cycle
+  // ==========================================================================
+
+  // The lowest case wins, then the lowest slot. A descriptor that is wrong
+  // in both slot state and count is a case 0 error.
+  logic [5:0] probe_error_slot;
+  logic [5:0] late_error_slot;
+  logic       probe_first;
+  logic       late_first;
+
+  assign probe_first      = probe_error[0] & (~probe_error[1] | (probe_slot[0] <= probe_slot[1]));
+  assign probe_error_slot = probe_first ? probe_slot[0] : probe_slot[1];
+  assign late_first       = late_error[0] & (~late_error[1] | (complete_address[0] <= complete_address[1]));
+  assign late_error_slot  = late_first ? {complete_address[0], 1'b0} : {complete_address[1], 1'b1};
+
+  always_comb begin
+    first_error_valid = 1'b1;
+    first_error_case  = 2'd0;
+    first_error_slot  = 6'd0;
+    if (descriptor_error) begin
+      first_error_case = slot_credited[pending_slot] ? 2'd1 : 2'd0;
+      first_error_slot = pending_slot;
+    end else if (|probe_error) begin
+      first_error_case = 2'd2;
+      first_error_slot = probe_error_slot;
+    end else if (|late_error) begin
+      first_error_case = 2'd3;
+      first_error_slot = late_error_slot;
+    end else begin
+      first_error_valid = 1'b0;
+    end
+  end
+
 endmodule
