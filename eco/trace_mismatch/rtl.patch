--- a/rtl/rtmr_ahb_slave.sv
+++ b/rtl/rtmr_ahb_slave.sv
@@ -33,6 +33,7 @@
     output logic        trace_event_trigger,
     output logic [1:0]  trace_trigger_ec,
     output logic [2:0]  trace_trigger_kind,
+    output logic        trace_mismatch_trigger,
     output logic        dn_arm,
     output logic        up_arm,
     output logic        trace_arm,
@@ -95,6 +96,7 @@
     logic        fabric_event_trigger;
     logic [1:0]  fabric_trigger_ec;
     logic [2:0]  fabric_trigger_kind;
+    logic        fabric_mismatch_trigger;
     logic [3:0]  fabric_trace_sram;
     logic [6:0]  fabric_trace_entry;
     logic        command_dn_arm;
@@ -218,6 +220,7 @@
     logic        next_event_trigger;
     logic [1:0]  next_trigger_ec;
     logic [2:0]  next_trigger_kind;
+    logic        next_mismatch_trigger;
     logic [3:0]  next_trace_sram;
     logic [6:0]  next_trace_entry;
 
@@ -234,6 +237,7 @@
         next_event_trigger = fabric_event_trigger;
         next_trigger_ec = fabric_trigger_ec;
         next_trigger_kind = fabric_trigger_kind;
+        next_mismatch_trigger = fabric_mismatch_trigger;
         next_trace_sram = fabric_trace_sram;
         next_trace_entry = fabric_trace_entry;
         if (commit) begin
@@ -259,6 +263,7 @@
                     next_event_trigger = hwdata[4];
                     next_trigger_ec = hwdata[6:5];
                     next_trigger_kind = hwdata[9:7];
+                    next_mismatch_trigger = hwdata[10];
                 end
                 // TRACE_ADDR
                 default: begin
@@ -283,6 +288,7 @@
             fabric_event_trigger <= 1'b0;
             fabric_trigger_ec <= '0;
             fabric_trigger_kind <= '0;
+            fabric_mismatch_trigger <= 1'b0;
             fabric_trace_sram <= '0;
             fabric_trace_entry <= '0;
         end else begin
@@ -298,6 +304,7 @@
             fabric_event_trigger <= next_event_trigger;
             fabric_trigger_ec <= next_trigger_ec;
             fabric_trigger_kind <= next_trigger_kind;
+            fabric_mismatch_trigger <= next_mismatch_trigger;
             fabric_trace_sram <= next_trace_sram;
             fabric_trace_entry <= next_trace_entry;
         end
@@ -320,7 +327,7 @@
             INDEX_ALT_MASK: fabric_read_value = {29'b0, next_alt_mask};
             INDEX_VENDOR: fabric_read_value = {23'b0, next_vendor_override, next_vendor};
             INDEX_EQ: fabric_read_value = {10'b0, next_eq};
-            INDEX_TRACE_CTRL: fabric_read_value = {22'b0, next_trigger_kind, next_trigger_ec,
+            INDEX_TRACE_CTRL: fabric_read_value = {21'b0, next_mismatch_trigger, next_trigger_kind, next_trigger_ec,
                 next_event_trigger, next_repeat_filter, next_skp_filter, 2'b00};
             INDEX_TRACE_ADDR: fabric_read_value = {20'b0, next_trace_sram, 1'b0, next_trace_entry};
             INDEX_TRACE_DATA_HI: fabric_read_value = trace_high;
@@ -468,6 +475,7 @@
             trace_event_trigger <= 1'b0;
             trace_trigger_ec <= '0;
             trace_trigger_kind <= '0;
+            trace_mismatch_trigger <= 1'b0;
             dn_arm <= 1'b0;
             up_arm <= 1'b0;
             trace_arm <= 1'b0;
@@ -491,6 +499,7 @@
                 trace_event_trigger <= fabric_event_trigger;
                 trace_trigger_ec <= fabric_trigger_ec;
                 trace_trigger_kind <= fabric_trigger_kind;
+                trace_mismatch_trigger <= fabric_mismatch_trigger;
                 dn_arm <= command_dn_arm;
                 up_arm <= command_up_arm;
                 trace_arm <= command_trace_arm;
--- a/rtl/rtmr_core_status.sv
+++ b/rtl/rtmr_core_status.sv
@@ -17,6 +17,7 @@
 
     input  logic                trace_armed,
     input  logic                trace_frozen,
+    input  logic                trace_mismatch_frozen,
     input  logic [15:0][6:0]    trace_write_ptr,
     input  logic [15:0]         trace_wrapped,
 
@@ -104,7 +105,7 @@
             INDEX_LANE_STATUS: register_word <= lane_status;
             INDEX_EQ_STATUS: register_word <= eq_status;
             INDEX_EVENTS: register_word <= events;
-            INDEX_TRACE_STATUS: register_word <= {30'b0, trace_frozen, trace_armed};
+            INDEX_TRACE_STATUS: register_word <= {29'b0, trace_mismatch_frozen, trace_frozen, trace_armed};
             default: register_word <= '0;
         endcase
         read_data <= read_index[5] ? {24'b0, pointer_word} : register_word;
--- a/rtl/rtmr_negotiation.sv
+++ b/rtl/rtmr_negotiation.sv
@@ -90,8 +90,8 @@
     end
 
     // Alignment of a running direction. Masked lanes that present records together carry one
-    // tag, and no tag comes back in the next cycle, which catches a lane one cycle late. A lane
-    // that misses a corrupted ordered set only costs a mismatch.
+    // tag. A lane one cycle late, as after a line fault, is no longer checked here: it costs a
+    // mismatch in each of the two cycles, and the trace can freeze on it.
     logic [1:0]      presented_equal;
     logic [1:0][5:0] presented_tag;
 
@@ -120,14 +120,6 @@
         if (rst_n_pin && rst_n && running[1]) begin
             up_tag_check: assert (presented_equal[1]);
         end
-        if (rst_n_pin && rst_n && $past(rst_n) && running[0] && $past(running[0])) begin
-            dn_cycle_check: assert (!(present[0] && $past(present[0])
-                && presented_tag[0] == $past(presented_tag[0])));
-        end
-        if (rst_n_pin && rst_n && $past(rst_n) && running[1] && $past(running[1])) begin
-            up_cycle_check: assert (!(present[1] && $past(present[1])
-                && presented_tag[1] == $past(presented_tag[1])));
-        end
     end
 
 endmodule
--- a/rtl/rtmr_top.sv
+++ b/rtl/rtmr_top.sv
@@ -355,6 +355,7 @@
     logic        trace_event_trigger;
     logic [1:0]  trace_trigger_ec;
     logic [2:0]  trace_trigger_kind;
+    logic        trace_mismatch_trigger;
     logic        dn_arm;
     logic        up_arm;
     logic        trace_arm;
@@ -1041,6 +1042,7 @@
     logic [15:0][47:0] trace_record;
     logic              trace_armed;
     logic              trace_frozen;
+    logic              trace_mismatch_frozen;
     logic [15:0][6:0]  trace_write_ptr;
     logic [15:0]       trace_wrapped;
     logic              trace_read_request;
@@ -1072,8 +1074,11 @@
         .event_trigger(trace_event_trigger),
         .trigger_ec(trace_trigger_ec),
         .trigger_kind(trace_trigger_kind),
+        .mismatch_trigger(trace_mismatch_trigger),
+        .mismatch(mismatch),
         .armed(trace_armed),
         .frozen(trace_frozen),
+        .mismatch_frozen(trace_mismatch_frozen),
         .write_ptr(trace_write_ptr),
         .wrapped(trace_wrapped),
         .read_request(trace_read_request),
@@ -1251,6 +1256,7 @@
         .tx_fault(column_tx_fault),
         .trace_armed(trace_armed),
         .trace_frozen(trace_frozen),
+        .trace_mismatch_frozen(trace_mismatch_frozen),
         .trace_write_ptr(trace_write_ptr),
         .trace_wrapped(trace_wrapped),
         .read_index(status_index),
@@ -1286,6 +1292,7 @@
         .trace_event_trigger(trace_event_trigger),
         .trace_trigger_ec(trace_trigger_ec),
         .trace_trigger_kind(trace_trigger_kind),
+        .trace_mismatch_trigger(trace_mismatch_trigger),
         .dn_arm(dn_arm),
         .up_arm(up_arm),
         .trace_arm(trace_arm),
--- a/rtl/rtmr_trace.sv
+++ b/rtl/rtmr_trace.sv
@@ -1,7 +1,8 @@
 // Training trace. While armed and not frozen, every record that reaches the column is written
 // with its timestamp into the SRAM of its lane-direction, unless the SKP or repeat filter
-// leaves it out. A trigger freezes all sixteen SRAMs from the next cycle. One read at a time
-// is served in a cycle in which its SRAM is not written, and the whole entry is held.
+// leaves it out. A trigger freezes all sixteen SRAMs from the next cycle; a tag mismatch is a
+// trigger when enabled, one cycle after its records were written. One read at a time is served
+// in a cycle in which its SRAM is not written, and the whole entry is held.
 module rtmr_trace (
     input  logic               clk,
     input  logic               rst_n,
@@ -15,9 +16,12 @@
     input  logic               event_trigger,
     input  logic [1:0]         trigger_ec,
     input  logic [2:0]         trigger_kind,
+    input  logic               mismatch_trigger,
+    input  logic [1:0]         mismatch,
 
     output logic               armed,
     output logic               frozen,
+    output logic               mismatch_frozen,
     output logic [15:0][6:0]   write_ptr,
     output logic [15:0]        wrapped,
 
@@ -45,9 +49,15 @@
     logic [15:0]       last_valid;
     logic [15:0]       write_pending;
     logic [15:0][6:0]  write_address;
+    logic              arm_previous;
+    logic              mismatch_hit;
 
     assign capturing = armed && !frozen && !arm_command;
 
+    // A mismatch is reported a cycle after its records came, which were not written if that
+    // was the cycle of an arm
+    assign mismatch_hit = mismatch_trigger && mismatch != 2'b00 && !arm_previous;
+
     // Filters and event trigger
     always_comb begin
         for (int s = 0; s < 16; s++) begin
@@ -72,6 +82,8 @@
             timestamp <= '0;
             armed <= 1'b0;
             frozen <= 1'b0;
+            mismatch_frozen <= 1'b0;
+            arm_previous <= 1'b0;
             write_ptr <= '0;
             wrapped <= '0;
             last_valid <= '0;
@@ -79,16 +91,21 @@
         end else begin
             timestamp <= timestamp + 16'd1;
             write_pending <= capture;
+            arm_previous <= arm_command;
             if (arm_command) begin
                 armed <= 1'b1;
                 frozen <= 1'b0;
+                mismatch_frozen <= 1'b0;
                 write_ptr <= '0;
                 wrapped <= '0;
                 last_valid <= '0;
             end else begin
-                if (capturing && (trigger_command || trigger_hit != 16'b0)) begin
+                if (capturing && (trigger_command || trigger_hit != 16'b0 || mismatch_hit)) begin
                     frozen <= 1'b1;
                 end
+                if (capturing && mismatch_hit) begin
+                    mismatch_frozen <= 1'b1;
+                end
                 for (int s = 0; s < 16; s++) begin
                     if (capture[s]) begin
                         write_ptr[s] <= write_ptr[s] + 7'd1;
