--- a/model/rtmr_model_pkg.sv
+++ b/model/rtmr_model_pkg.sv
@@ -70,7 +70,7 @@
         logic [2:0]  alt_mask;
         logic [8:0]  vendor;
         logic [21:0] eq;
-        logic [9:0]  trace_ctrl;
+        logic [10:0] trace_ctrl;
     } config_t;
 
     localparam config_t CONFIG_RESET = '{
@@ -80,7 +80,7 @@
         alt_mask: 3'b111,
         vendor: 9'd0,
         eq: 22'd0,
-        trace_ctrl: 10'd0
+        trace_ctrl: 11'd0
     };
 
     // Rewrite that a decision asks for
@@ -288,7 +288,7 @@
             REG_ALT_MASK: return {29'd0, settings.alt_mask};
             REG_VENDOR: return {23'd0, settings.vendor};
             REG_EQ: return {10'd0, settings.eq};
-            REG_TRACE_CTRL: return {22'd0, settings.trace_ctrl[9:2], 2'b00};
+            REG_TRACE_CTRL: return {21'd0, settings.trace_ctrl[10:2], 2'b00};
             default: return 32'd0;
         endcase
     endfunction
@@ -305,14 +305,16 @@
             REG_ALT_MASK: result.alt_mask = data[2:0];
             REG_VENDOR: result.vendor = data[8:0];
             REG_EQ: result.eq = data[21:0];
-            REG_TRACE_CTRL: result.trace_ctrl = {data[9:2], 2'b00};
+            REG_TRACE_CTRL: result.trace_ctrl = {data[10:2], 2'b00};
             default: ;
         endcase
         return result;
     endfunction
 
     // Trace
-    function automatic logic trace_event(logic [47:0] record, logic [9:0] trace_ctrl);
+    localparam int TRACE_CTRL_MISMATCH = 10;
+
+    function automatic logic trace_event(logic [47:0] record, logic [10:0] trace_ctrl);
         if (!trace_ctrl[4]) begin
             return 1'b0;
         end
@@ -325,4 +327,53 @@
         return 1'b1;
     endfunction
 
+    // Trace state as TRACE_STATUS shows it (release 1.1 adds bit 2, frozen by a tag mismatch)
+    typedef struct packed {
+        logic mismatch;
+        logic frozen;
+        logic armed;
+    } trace_state_t;
+
+    localparam trace_state_t TRACE_RESET = '{mismatch: 1'b0, frozen: 1'b0, armed: 1'b0};
+
+    function automatic logic [31:0] trace_status(trace_state_t state);
+        return {29'd0, state.mismatch, state.frozen, state.armed};
+    endfunction
+
+    // The trace after one core cycle. A tag mismatch is reported in the cycle after its records
+    // reached the column, and it is a trigger only with the enable set, while capturing, and when
+    // its records were captured, so not in the cycle of an arm or the cycle after it. The arm wins
+    // over every trigger in its cycle and clears the freeze and the mismatch flag.
+    function automatic trace_state_t trace_cycle(trace_state_t state, logic [10:0] trace_ctrl, logic arm,
+                                                 logic arm_previous, logic trigger, logic event_hit,
+                                                 logic [1:0] mismatch);
+        trace_state_t next;
+        logic capturing;
+        logic mismatch_hit;
+        next = state;
+        capturing = state.armed && !state.frozen;
+        mismatch_hit = trace_ctrl[TRACE_CTRL_MISMATCH] && mismatch != 2'b00 && !arm_previous;
+        if (arm) begin
+            next = '{mismatch: 1'b0, frozen: 1'b0, armed: 1'b1};
+        end else if (capturing && (trigger || event_hit || mismatch_hit)) begin
+            next.frozen = 1'b1;
+            next.mismatch = mismatch_hit;
+        end
+        return next;
+    endfunction
+
+    // Mismatches that a set of masked lanes makes for one ordered set when the lanes bring it
+    // to the column in different cycles: one comparison in each of those cycles, none of which
+    // holds every masked lane's record. Lanes that bring it in one cycle make none, unless one
+    // of them has no record.
+    function automatic int staggered_mismatches(int cycles_with_record, logic all_recorded);
+        if (cycles_with_record == 0) begin
+            return 0;
+        end
+        if (cycles_with_record == 1) begin
+            return all_recorded ? 0 : 1;
+        end
+        return cycles_with_record;
+    endfunction
+
 endpackage
