--- a/tb/rtmr_tb_pkg.sv
+++ b/tb/rtmr_tb_pkg.sv
@@ -518,6 +518,7 @@
     real         last_out[PATHS];
     int          modified_seen[PATHS];
     int          executed_seen[PATHS];
+    logic        ts_executed[PATHS][longint];
     int          decided_seen[PATHS];
 
     int          skp_delta[2][longint];
@@ -573,6 +574,7 @@
             last_out[path] = -1.0;
             modified_seen[path] = 0;
             executed_seen[path] = 0;
+            ts_executed[path].delete();
             decided_seen[path] = 0;
             latency_sum[path] = 0.0;
             latency_count[path] = 0;
@@ -717,7 +719,9 @@
         return $sformatf("valid %b start %b sync %b data %h", word.valid, word.start, word.sync, word.data);
     endfunction
 
-    // Possible equalization phases when a TS1 of a path samples the lane's mode
+    // Possible equalization phases when a TS1 of a path samples the lane's mode. Only a TS1 that
+    // the parser reported (sent, or still in the pipeline) and that repeats the EC of its
+    // direction's last such TS1 since the core reset can have moved the phase.
     function automatic logic [3:0] phase_choices(int path, longint slot, real from, real to);
         logic [3:0] choices;
         logic       found[2];
@@ -735,29 +739,45 @@
         choices = '0;
         for (int side = 0; side < 2; side++) begin
             int source;
+            logic confirms[$];
+            eq_last_t last;
             source = path_of(lane, side);
             found[side] = 1'b0;
             found_start[side] = 0.0;
             found_end[side] = 0.0;
             found_ec[side] = 0;
+
+            // which reported TS1s confirm
+            last = '0;
+            for (int index = 0; index < phase_slot[source].size(); index++) begin
+                logic [47:0] record;
+                logic sent;
+                sent = tx_time[source][phase_last_slot[source][index]] >= 0.0;
+                record = short_record(KIND_TS1);
+                record[40:39] = 2'(phase_ec[source][index]);
+                confirms.push_back(1'b0);
+                if (sent || (state[source] == STATE_RUN && phase_slot[source][index] >= epoch_slot[source])) begin
+                    confirms[index] = eq_confirms(last, record);
+                    last = eq_remember(last, record);
+                end
+            end
+
             for (int index = phase_slot[source].size() - 1; index >= 0; index--) begin
                 longint first_slot;
                 longint last_slot;
                 real start;
                 real finish;
                 logic sent;
-                logic pending_parse;
                 logic definite;
 
+                if (!confirms[index]) begin
+                    continue;
+                end
                 first_slot = phase_slot[source][index];
                 last_slot = phase_last_slot[source][index];
                 start = phase_time[source][index];
                 sent = tx_time[source][last_slot] >= 0.0;
                 finish = sent ? tx_time[source][last_slot] : start + LATENCY_LIMIT_NS;
-                pending_parse = !sent && state[source] == STATE_RUN && first_slot >= epoch_slot[source];
-                if (!sent && !pending_parse) begin
-                    continue;
-                end
                 if (side == dir) begin
                     if (first_slot > slot) begin
                         continue;
@@ -1059,6 +1079,7 @@
         if (word.data !== first_in) begin
             executed_seen[path] = executed_seen[path] + 1;
         end
+        ts_executed[path][slot] = word.data !== first_in;
         tx_time[path][slot] = now;
         ts_second_slot[path] = second_slot;
         mode[path] = MODE_TS;
--- a/tb/rtmr_tb.sv
+++ b/tb/rtmr_tb.sv
@@ -2612,6 +2612,373 @@
         expect_trace_status("after a core reset");
     endtask
 
+    // Release 1.4: the TS1 filter of the equalization tracker
+
+    // Steps of the run: one direction sends a TS1 or modified TS1 with an EC on each lane, alone in
+    // data blocks or between two SKP ordered sets, to reach its latest lane at a target time. Each
+    // direction sends TS1s and modified TS1s in turn, so every run of two holds one of each.
+    int          step_dir[$];
+    int          step_kind[$];
+    logic [15:0] step_ecs[$];
+    logic        step_skps[$];
+    real         step_target[$];
+    longint      step_slot[$];
+    real         step_arrival[$];
+    logic [47:0] step_record[$];
+    logic [7:0]  step_execute[$];
+
+    // Phase of every lane as the model follows the steps' records
+    eq_state_t   lane_eq[LANES];
+
+    function automatic void add_step(int dir, int ec, int odd_lane = -1, int odd_ec = 0, logic skps = 1'b0);
+        logic [15:0] ecs;
+        for (int lane = 0; lane < LANES; lane++) begin
+            ecs[2*lane +: 2] = 2'(lane == odd_lane ? odd_ec : ec);
+        end
+        step_kind.push_back(KIND_TS1);
+        foreach (step_dir[step]) begin
+            if (step_dir[step] == dir) begin
+                step_kind[step_kind.size() - 1] = step_kind[step] == KIND_TS1 ? KIND_MTS1 : KIND_TS1;
+            end
+        end
+        step_dir.push_back(dir);
+        step_ecs.push_back(ecs);
+        step_skps.push_back(skps);
+        step_target.push_back(0.0);
+        step_slot.push_back(-1);
+        step_arrival.push_back(0.0);
+        step_execute.push_back('0);
+        for (int lane = 0; lane < LANES; lane++) begin
+            step_record.push_back('0);
+        end
+    endfunction
+
+    // Queues steps first to last, each in its own direction, padded with data blocks, SKP ordered sets
+    // with one AA word and ordered sets that make no record, with a TS2 just ahead of each TS1 and
+    // `tail_blocks` data blocks behind the last one in each direction. A step's TS1 reaches its
+    // latest lane at the first slot at or after its target. Run by one process, since it generates
+    // the far transmitters' streams.
+    int   steps_request[3];
+    logic steps_busy = 1'b0;
+
+    initial begin
+        forever begin
+            wait (steps_busy);
+            queue_steps(steps_request[0], steps_request[1], steps_request[2]);
+            steps_busy = 1'b0;
+        end
+    end
+
+    task automatic run_queue_steps(int first, int last, int tail_blocks);
+        steps_request = '{first, last, tail_blocks};
+        steps_busy = 1'b1;
+        wait (!steps_busy);
+    endtask
+
+    function automatic void queue_steps(int first, int last, int tail_blocks);
+        longint next[2];
+        int since_skp[2];
+        for (int dir = 0; dir < 2; dir++) begin
+            void'(stream_word(path_of(0, dir), longint'(($realtime + 150.0) / side_period[dir])));
+            next[dir] = stream_length(dir) + longint'(pending[path_of(0, dir)].size());
+            since_skp[dir] = 0;
+        end
+        for (int step = first; step <= last; step++) begin
+            int dir;
+            longint slot;
+            longint gap;
+            item_t item;
+
+            dir = step_dir[step];
+            slot = longint'($ceil((step_target[step] - latest_arrival(dir, 0)) / side_period[dir]));
+            gap = slot - next[dir] - 2 - (step_skps[step] ? 2 : 0);
+            if (gap < 0) begin
+                fail($sformatf("bench: step %0d is due %0d slots before its direction is free", step, -gap));
+                return;
+            end
+
+            // padding
+            while (gap > 0) begin
+                if (since_skp[dir] >= 3 && gap >= 2) begin
+                    item_queue[dir].push_back(simple_item(ITEM_SKP, 1));
+                    since_skp[dir] = 0;
+                    gap = gap - 2;
+                end else if (gap == 32 || gap >= 34) begin
+                    item_queue[dir].push_back(simple_item(ITEM_DATA));
+                    since_skp[dir] = since_skp[dir] + 1;
+                    gap = gap - 32;
+                end else if (gap >= 2) begin
+                    item_queue[dir].push_back(simple_item(ITEM_OTHER));
+                    gap = gap - 2;
+                end else begin
+                    item_queue[dir].push_back(simple_item(ITEM_SKP, 0));
+                    gap = gap - 1;
+                end
+            end
+
+            // TS2, SKP, TS1, SKP
+            item_queue[dir].push_back(ts_item(dir, KIND_TS2));
+            if (step_skps[step]) begin
+                item_queue[dir].push_back(simple_item(ITEM_SKP, 1));
+                since_skp[dir] = 0;
+            end
+            item = ts_item(dir, step_kind[step]);
+            for (int lane = 0; lane < LANES; lane++) begin
+                item.lanes[lane].ec = step_ecs[step][2*lane +: 2];
+                item.lanes[lane].use_preset = 1'b0;
+            end
+            item_queue[dir].push_back(item);
+            next[dir] = slot + 2;
+            if (step_skps[step]) begin
+                item_queue[dir].push_back(simple_item(ITEM_SKP, 1));
+                since_skp[dir] = 0;
+                next[dir] = next[dir] + 2;
+            end
+            step_slot[step] = slot;
+            step_arrival[step] = latest_arrival(dir, slot);
+        end
+        for (int dir = 0; dir < 2; dir++) begin
+            for (int index = 0; index < tail_blocks; index++) begin
+                item_queue[dir].push_back(simple_item(ITEM_DATA));
+            end
+            void'(stream_word(path_of(0, dir), next[dir] + 32 * tail_blocks + 64));
+        end
+
+        // the records that every lane makes of the steps' TS1s
+        for (int step = first; step <= last; step++) begin
+            for (int lane = 0; lane < LANES; lane++) begin
+                int path;
+                phy_word_t word;
+                path = path_of(lane, step_dir[step]);
+                word = stream_slot[path][path_slot(path, step_slot[step])];
+                if (!(word.valid && word.start && symbol(word.data, 0) == SYM_TS1)) begin
+                    fail($sformatf("bench: %s holds %s where the TS1 of step %0d is due", path_name(path), word_text(word),
+                                   step));
+                end
+                step_record[LANES * step + lane] = ts_record(word.data,
+                                                             stream_slot[path][path_slot(path, step_slot[step]) + 1].data);
+            end
+        end
+    endfunction
+
+    // The model's tracker after one step's records, or after a dn and an up step whose records come
+    // in one cycle; gives EQ_STATUS as it must then read
+    function automatic logic [31:0] model_steps(int dn_step, int up_step);
+        logic [31:0] status;
+        status = '0;
+        for (int lane = 0; lane < LANES; lane++) begin
+            lane_eq[lane] = eq_cycle(lane_eq[lane], dn_step < 0 ? 48'd0 : step_record[LANES * dn_step + lane],
+                                     up_step < 0 ? 48'd0 : step_record[LANES * up_step + lane]);
+            status[3*lane +: 3] = {eq_execute(lane_eq[lane].phase), lane_eq[lane].phase};
+            if (dn_step >= 0) begin
+                step_execute[dn_step][lane] = eq_execute(lane_eq[lane].phase);
+            end
+            if (up_step >= 0) begin
+                step_execute[up_step][lane] = eq_execute(lane_eq[lane].phase);
+            end
+        end
+        return status;
+    endfunction
+
+    task automatic expect_phases(logic [31:0] status, string what);
+        logic [31:0] value;
+        read_register(REG_EQ_STATUS, value);
+        if (!last_error && value[23:0] !== status[23:0]) begin
+            fail($sformatf("%s: EQ_STATUS reads %h, expected %h", what, value[23:0], status[23:0]));
+        end
+    endtask
+
+    // Steps first to last, spacing_ns apart from about 200 ns on. EQ_STATUS is read 45 ns after each
+    // TS1 has reached its latest lane, when its record has reached the tracker and the next step's
+    // has not.
+    localparam real STEP_SPACING_NS = 140.0;
+    localparam real STEP_SETTLE_NS = 45.0;
+
+    task automatic run_steps(int first, int last);
+        for (int step = first; step <= last; step++) begin
+            step_target[step] = $realtime + 200.0 + (step - first) * STEP_SPACING_NS;
+        end
+        run_queue_steps(first, last, 0);
+        for (int step = first; step <= last; step++) begin
+            logic [31:0] status;
+            status = step_dir[step] == DIR_DN ? model_steps(step, -1) : model_steps(-1, step);
+            #(step_arrival[step] + STEP_SETTLE_NS - $realtime);
+            expect_phases(status, $sformatf("step %0d (%s TS1, EC %h by lane)", step, step_dir[step] == DIR_DN ? "dn" : "up",
+                                            step_ecs[step]));
+        end
+    endtask
+
+    // Both directions confirm, dn with EC 2 and up with EC 3, until their records reach the tracker in
+    // one cycle, which the trace's timestamps of lane 0 show. Up's TS1 moves by whole slots against
+    // dn's towards that cycle. Every attempt must end in the phase of the later record, and in dn's
+    // when they come together.
+    task automatic confirm_together(int attempts);
+        longint shift;
+        logic together;
+        shift = 0;
+        together = 1'b0;
+        write_register(REG_TRACE_CTRL, 32'h0000_0001);
+        for (int attempt = 0; attempt < attempts && !together; attempt++) begin
+            int dn_step;
+            int up_step;
+            int next[2];
+            logic wrapped;
+            logic [15:0] stamp[2];
+            logic [15:0] delta;
+            logic [31:0] status;
+            real settle;
+
+            add_step(DIR_DN, 2);
+            add_step(DIR_UP, 3);
+            dn_step = step_dir.size() - 2;
+            up_step = step_dir.size() - 1;
+            step_target[dn_step] = $realtime + 200.0;
+            step_target[up_step] = $realtime + 200.0 + shift * side_period[DIR_UP];
+            run_queue_steps(dn_step, up_step, 4);
+            settle = step_arrival[dn_step] > step_arrival[up_step] ? step_arrival[dn_step] : step_arrival[up_step];
+            #(settle + STEP_SETTLE_NS - $realtime);
+
+            // timestamps of lane 0's two records
+            read_pointer(path_of(0, DIR_DN), next[DIR_DN], wrapped);
+            read_pointer(path_of(0, DIR_UP), next[DIR_UP], wrapped);
+            for (int dir = 0; dir < 2; dir++) begin
+                int step;
+                logic found;
+                step = dir == DIR_DN ? dn_step : up_step;
+                found = 1'b0;
+                read_trace(path_of(0, dir), (next[dir] + 125) % 128, 3);
+                foreach (trace_entries[index]) begin
+                    if (trace_entries[index][63:16] == step_record[LANES * step]) begin
+                        stamp[dir] = trace_entries[index][15:0];
+                        found = 1'b1;
+                    end
+                end
+                if (!found) begin
+                    fail($sformatf("attempt %0d: the trace of %s holds no record of its TS1", attempt,
+                                   path_name(path_of(0, dir))));
+                    return;
+                end
+            end
+
+            delta = stamp[DIR_UP] - stamp[DIR_DN];
+            if (delta == 16'd0) begin
+                together = 1'b1;
+                status = model_steps(dn_step, up_step);
+            end else if (delta[15]) begin
+                status = model_steps(-1, up_step);
+                status = model_steps(dn_step, -1);
+                shift = shift + longint'(-$signed(delta));
+            end else begin
+                status = model_steps(dn_step, -1);
+                status = model_steps(-1, up_step);
+                shift = shift - longint'($signed(delta));
+            end
+            note($sformatf("attempt %0d: up's record %0d core cycles after dn's", attempt, $signed(delta)));
+            expect_phases(status, $sformatf("attempt %0d, up %0d cycles after dn", attempt, $signed(delta)));
+        end
+        if (!together) begin
+            fail($sformatf("no attempt of %0d brought dn's and up's TS1 records to the tracker in one cycle", attempts));
+        end
+    endtask
+
+    // Every lane must send each step's TS1 in the mode that the phase after its own record gives
+    function automatic void check_step_modes(int first, int last);
+        for (int step = first; step <= last; step++) begin
+            for (int lane = 0; lane < LANES; lane++) begin
+                int path;
+                longint slot;
+                path = path_of(lane, step_dir[step]);
+                slot = path_slot(path, step_slot[step]);
+                if (!ts_executed[path].exists(slot)) begin
+                    fail($sformatf("%s never sent the TS1 of step %0d", path_name(path), step));
+                end else if (ts_executed[path][slot] !== step_execute[step][lane]) begin
+                    fail($sformatf("%s %s the TS1 of step %0d (EC %0d), expected it %s", path_name(path),
+                                   ts_executed[path][slot] ? "rewrote" : "forwarded", step,
+                                   step_ecs[step][2*lane +: 2], step_execute[step][lane] ? "rewritten" : "forwarded"));
+                end
+            end
+        end
+    endfunction
+
+    // Only TS2s, EIEOSs and SKPs between the steps, so that every TS1 is one of theirs
+    task automatic test_ts1filter();
+        int reset_step;
+        configure(1'b1);
+        kind_mask = '{4'b0010, 4'b0010};
+        watchdog_ns = 16000.0;
+        for (int lane = 0; lane < LANES; lane++) begin
+            lane_eq[lane] = EQ_RESET;
+        end
+        start_run(1'b1);
+        write_register(REG_EQ, {6'h07, 6'h2A, 6'h15, 4'h9});
+
+        // phase 0: the first TS1 after reset moves nothing, single ECs in ordinary traffic and between SKPs
+        add_step(DIR_DN, 1);
+        add_step(DIR_DN, 0);
+        add_step(DIR_DN, 0);
+        add_step(DIR_UP, 0);
+        add_step(DIR_UP, 0);
+        add_step(DIR_DN, 0, 1, 2);
+        add_step(DIR_UP, 2, -1, 0, 1'b1);
+        add_step(DIR_DN, 1);
+        add_step(DIR_DN, 1);
+
+        // phase 1, then two in a row on lane 5 alone, which moves it to 3 and back
+        add_step(DIR_UP, 1);
+        add_step(DIR_UP, 1);
+        add_step(DIR_UP, 1, 3, 3);
+        add_step(DIR_DN, 3, -1, 0, 1'b1);
+        add_step(DIR_DN, 1, 5, 3);
+        add_step(DIR_DN, 1);
+        add_step(DIR_DN, 1);
+
+        // phase 2, whose first TS1 is forwarded and second rewritten, with a dn record between them
+        add_step(DIR_UP, 2);
+        add_step(DIR_DN, 3);
+        add_step(DIR_UP, 2);
+        add_step(DIR_DN, 2);
+        add_step(DIR_DN, 2);
+        add_step(DIR_DN, 2, 6, 0);
+        add_step(DIR_UP, 0, -1, 0, 1'b1);
+
+        // phase 3
+        add_step(DIR_DN, 3);
+        add_step(DIR_DN, 3);
+        add_step(DIR_UP, 3);
+        add_step(DIR_UP, 3);
+        add_step(DIR_UP, 3, 7, 1, 1'b1);
+        add_step(DIR_DN, 1);
+
+        // last ECs 2 in dn and 3 in up for both directions' confirmations in one cycle
+        add_step(DIR_DN, 2);
+        add_step(DIR_UP, 3);
+        run_steps(0, step_dir.size() - 1);
+        confirm_together(12);
+
+        // a core reset forgets both directions' last TS1, then phase 2 again in dn
+        reset_step = step_dir.size();
+        pulse_core_reset(100.0);
+        mismatches_min = '{0, 0};
+        mismatches_max = '{0, 0};
+        events_min = 0;
+        events_max = 0;
+        for (int lane = 0; lane < LANES; lane++) begin
+            lane_eq[lane] = EQ_RESET;
+        end
+        wait_running(8'hFF, 8'hFF, 1200.0);
+        expect_phases('0, "after the core reset");
+        add_step(DIR_DN, 2);
+        add_step(DIR_DN, 2);
+        add_step(DIR_UP, 3);
+        run_steps(reset_step, step_dir.size() - 1);
+        #100.0;
+
+        check_step_modes(0, step_dir.size() - 1);
+        expect_forwarding(8'hFF, 8'hFF);
+        expect_lane_status(8'hFF, 8'hFF);
+        check_events();
+    endtask
+
     task automatic run_test(string test);
         case (test)
             "workload": test_workload();
@@ -2626,6 +2993,7 @@
             "tags": test_tags();
             "relock": test_relock();
             "mismatch": test_mismatch();
+            "ts1filter": test_ts1filter();
             default: fail($sformatf("unknown test %s", test));
         endcase
     endtask
