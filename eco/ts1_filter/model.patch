--- a/model/rtmr_model_pkg.sv
+++ b/model/rtmr_model_pkg.sv
@@ -190,6 +190,60 @@
         return record[40:39];
     endfunction
 
+    // Equalization tracker: the last TS1 or modified TS1 of each direction, and the phase. Since
+    // release 1.4 a direction moves the phase only with a TS1 whose EC repeats its last one, so a
+    // single corrupted EC leaves the lane's mode alone. Releases 1.0 to 1.3 took every TS1.
+    typedef struct packed {
+        logic       seen;
+        logic [1:0] ec;
+    } eq_last_t;
+
+    typedef struct packed {
+        eq_last_t   dn;
+        eq_last_t   up;
+        logic [1:0] phase;
+    } eq_state_t;
+
+    localparam eq_state_t EQ_RESET = '0;
+
+    function automatic logic eq_counts(logic [47:0] record);
+        return record[47] && is_ts1_family(record_kind(record));
+    endfunction
+
+    function automatic logic eq_confirms(eq_last_t last, logic [47:0] record);
+        return eq_counts(record) && last.seen && record_ec(record) == last.ec;
+    endfunction
+
+    function automatic eq_last_t eq_remember(eq_last_t last, logic [47:0] record);
+        eq_last_t next;
+        next = last;
+        if (eq_counts(record)) begin
+            next.seen = 1'b1;
+            next.ec = record_ec(record);
+        end
+        return next;
+    endfunction
+
+    // One core cycle of the tracker, given the record of each direction in that cycle (0 for
+    // none). When both directions confirm, dn is taken.
+    function automatic eq_state_t eq_cycle(eq_state_t state, logic [47:0] dn_record, logic [47:0] up_record);
+        eq_state_t next;
+        next = state;
+        if (eq_confirms(state.dn, dn_record)) begin
+            next.phase = record_ec(dn_record);
+        end else if (eq_confirms(state.up, up_record)) begin
+            next.phase = record_ec(up_record);
+        end
+        next.dn = eq_remember(state.dn, dn_record);
+        next.up = eq_remember(state.up, up_record);
+        return next;
+    endfunction
+
+    // Phases 2 and 3 are execution
+    function automatic logic eq_execute(logic [1:0] phase);
+        return phase[1];
+    endfunction
+
     // Checks of a TS
     function automatic logic ts_parity(logic [63:0] first_word, logic [63:0] second_word);
         return ^{symbol(first_word, 6), symbol(first_word, 7), symbol(second_word, 0), symbol(second_word, 1) & 8'h7F};
