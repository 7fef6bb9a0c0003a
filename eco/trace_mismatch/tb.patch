--- a/tb/rtmr_tb.sv
+++ b/tb/rtmr_tb.sv
@@ -290,6 +290,7 @@
     logic [31:0]  last_read;
     logic         last_error;
     int           last_waits;
+    int           config_writes = 0;
 
     // Inputs on hclk change this long after its rising edge
     localparam real DRIVE_DELAY = 0.5;
@@ -354,6 +355,7 @@
 
         if (write) begin
             if (kind == ACCESS_CONFIG) begin
+                config_writes = config_writes + 1;
                 fabric = config_write(fabric, offset, data);
                 config_change(fabric, from - hclk_period, to + 60.0);
             end else if (offset == REG_TRACE_ADDR) begin
@@ -877,7 +879,7 @@
     endtask
 
     // Entries of one SRAM, oldest first, against the records its path made; returns the last entry's record index
-    function automatic int check_trace(int sram, logic [9:0] trace_ctrl, string what);
+    function automatic int check_trace(int sram, logic [10:0] trace_ctrl, string what);
         logic [47:0] kept[$];
         real arrival[$];
         real sent[$];
@@ -1223,7 +1225,7 @@
         write_register(REG_ALT_MASK, 32'hFFFF_FFFA);
         write_register(REG_EQ, 32'hFFFF_FFFF);
         write_register(REG_TRACE_CTRL, 32'hFFFF_FC0C);
-        expect_register(REG_TRACE_CTRL, 32'h0000_000C);
+        expect_register(REG_TRACE_CTRL, config_readback(fabric, REG_TRACE_CTRL));
         write_register(REG_TRACE_CTRL, 32'd0);
         write_register(REG_TRACE_ADDR, 32'hFFFF_FFFF);
         expect_register(REG_TRACE_ADDR, 32'h0000_0F7F);
@@ -1965,6 +1967,651 @@
         check_events();
     endtask
 
+    // Release 1.1: the mismatch trigger of the trace
+
+    // Trace state that TRACE_STATUS must show, stepped by the model's trace_cycle at each event that acts on it
+    trace_state_t trace_model = TRACE_RESET;
+
+    task automatic expect_trace_status(string what);
+        logic [31:0] value;
+        read_register(REG_TRACE_STATUS, value);
+        if (!last_error && value !== trace_status(trace_model)) begin
+            fail($sformatf("%s: TRACE_STATUS reads %h, expected %h", what, value, trace_status(trace_model)));
+        end
+    endtask
+
+    // A TRACE_CTRL write, whose arm or trigger acts on the trace; the arm wins when both are set
+    task automatic write_trace_ctrl(logic [31:0] data);
+        write_register(REG_TRACE_CTRL, data);
+        if (!last_error) begin
+            trace_model = trace_cycle(trace_model, fabric.trace_ctrl, data[0], 1'b0, data[1], 1'b0, 2'b00);
+        end
+    endtask
+
+    // A tag mismatch reported while the trace captures, with the records that it compared captured
+    function automatic void trace_mismatch(int dir, logic event_hit = 1'b0);
+        trace_model = trace_cycle(trace_model, fabric.trace_ctrl, 1'b0, 1'b0, 1'b0, event_hit, 2'(1 << dir));
+    endfunction
+
+    // Tag mismatches counted in EVENTS since an earlier read of it
+    task automatic expect_mismatches(logic [31:0] earlier, int dn, int up, string what);
+        logic [31:0] value;
+        read_register(REG_EVENTS, value);
+        if (last_error) begin
+            return;
+        end
+        if (int'(value[7:0]) - int'(earlier[7:0]) != dn || int'(value[15:8]) - int'(earlier[15:8]) != up) begin
+            fail($sformatf("%s: EVENTS counted %0d dn and %0d up tag mismatches, expected %0d and %0d", what,
+                           int'(value[7:0]) - int'(earlier[7:0]), int'(value[15:8]) - int'(earlier[15:8]), dn, up));
+        end
+    endtask
+
+    // The ordered set that fails to compare: its slot in each path and the record that each lane makes of it
+    longint      fail_slot[PATHS];
+    logic [47:0] fail_record[PATHS];
+
+    // Where queue_failing would put the TS1 if called now, without queueing anything: the time at which it
+    // would reach every lane
+    task automatic plan_failing(int dir, int lead_blocks, int shift_slots, output real arrival);
+        failing_request = '{dir, -1, -1, lead_blocks, 0, 0, 0, shift_slots, 1};
+        failing_busy = 1'b1;
+        wait (!failing_busy);
+        arrival = failing_arrival;
+    endtask
+
+    // Queues in one direction, 150 ns ahead of the lanes, `lead_blocks` data blocks, a TS1 that fails to compare,
+    // `skps` SKP ordered sets of one word right behind it, and `tail_blocks` data blocks. Lane `broken` sends the TS1
+    // corrupted, so that it makes no record of it. Lane `late` gets an extra idle slot right in front of it, so
+    // that it brings this ordered set and every later one to the column one common read after the other lanes
+    // until the next arm. The other direction gets `other_blocks` data blocks from the same time on, so that it
+    // makes no record meanwhile, and `shift_slots` SKP ordered sets of one word go first, which move the TS1 by
+    // that many slots. Gives the time at which the TS1 has reached every lane.
+    task automatic queue_failing(int dir, int broken, int late, int lead_blocks, int skps, int tail_blocks, output real arrival,
+                                 input int other_blocks = 0, input int shift_slots = 0);
+        failing_request = '{dir, broken, late, lead_blocks, skps, tail_blocks, other_blocks, shift_slots, 0};
+        failing_busy = 1'b1;
+        wait (!failing_busy);
+        arrival = failing_arrival;
+    endtask
+
+    // The body of queue_failing, run by one process: Verilator copies a task's body into every place that calls
+    // it, and this one generates the far transmitter's stream
+    int   failing_request[9];
+    real  failing_arrival;
+    logic failing_busy = 1'b0;
+
+    initial begin
+        forever begin
+            wait (failing_busy);
+            make_failing(failing_request[0], failing_request[1], failing_request[2], failing_request[3],
+                         failing_request[4], failing_request[5], failing_request[6], failing_request[7],
+                         failing_request[8] != 0, failing_arrival);
+            failing_busy = 1'b0;
+        end
+    end
+
+    function automatic void make_failing(int dir, int broken, int late, int lead_blocks, int skps, int tail_blocks,
+                                         int other_blocks, int shift_slots, logic plan_only, output real arrival);
+        longint first;
+        longint content;
+        item_t item;
+        void'(stream_word(path_of(0, dir), longint'(($realtime + 150.0) / side_period[dir])));
+        void'(stream_word(path_of(0, 1 - dir), longint'(($realtime + 150.0) / side_period[1 - dir])));
+        if (plan_only) begin
+            first = stream_length(dir) + longint'(pending[path_of(0, dir)].size());
+            arrival = latest_arrival(dir, content_slot(path_of(0, dir), first) + shift_slots + 32 * lead_blocks);
+            return;
+        end
+        for (int index = 0; index < other_blocks; index++) begin
+            item_queue[1 - dir].push_back(simple_item(ITEM_DATA));
+        end
+        for (int index = 0; index < shift_slots; index++) begin
+            item_queue[dir].push_back(simple_item(ITEM_SKP, 0));
+        end
+        first = stream_length(dir) + longint'(pending[path_of(0, dir)].size());
+        for (int index = 0; index < lead_blocks; index++) begin
+            item_queue[dir].push_back(simple_item(ITEM_DATA));
+        end
+        item = ts_item(dir, KIND_TS1);
+        if (broken >= 0) begin
+            item.lanes[broken].broken = 1'b1;
+        end
+        item_queue[dir].push_back(item);
+        for (int index = 0; index < skps; index++) begin
+            item_queue[dir].push_back(simple_item(ITEM_SKP, 0));
+        end
+        for (int index = 0; index < tail_blocks; index++) begin
+            item_queue[dir].push_back(simple_item(ITEM_DATA));
+        end
+        content = content_slot(path_of(0, dir), first) + shift_slots + 32 * lead_blocks;
+        void'(stream_word(path_of(0, dir), first + shift_slots + 32 * (lead_blocks + tail_blocks) + 64));
+        if (late >= 0) begin
+            insert_extra_slot(path_of(late, dir), path_slot(path_of(late, dir), content));
+        end
+        for (int lane = 0; lane < LANES; lane++) begin
+            int path;
+            phy_word_t word;
+            path = path_of(lane, dir);
+            fail_slot[path] = path_slot(path, content);
+            word = stream_slot[path][fail_slot[path]];
+            fail_record[path] = '0;
+            if (lane != broken) begin
+                if (!(word.valid && word.start && block_class(word) == OS_TS)) begin
+                    fail($sformatf("bench: %s holds %s where the failing TS1 is due", path_name(path), word_text(word)));
+                end
+                fail_record[path] = ts_record(word.data, stream_slot[path][fail_slot[path] + 1].data);
+            end
+        end
+        arrival = latest_arrival(dir, content);
+    endfunction
+
+    // Whether a 16-bit timestamp lies after another, within half the counter's range
+    function automatic logic stamp_after(logic [15:0] stamp, logic [15:0] reference);
+        logic [15:0] step;
+        step = stamp - reference;
+        return step != 16'd0 && step < 16'h8000;
+    endfunction
+
+    task automatic read_pointers(output int next[PATHS], output logic wrapped[PATHS]);
+        for (int sram = 0; sram < PATHS; sram++) begin
+            read_pointer(sram, next[sram], wrapped[sram]);
+        end
+    endtask
+
+    // The trace after a freeze by the failing ordered set of one direction. The masked lanes that bring it to
+    // the column on time must all end on their record of it, written in one cycle T, or on a record that came
+    // right behind it in T + 1. A late lane must end on its record of it in T + 1, or, when its record came
+    // two or more cycles late, hold no record of it. The broken lane has none. No SRAM may hold an entry
+    // written after T + 1, and no pointer may move while the trace stays frozen. Gives the late lane's offset
+    // in core cycles, or -1 when its record is not in the trace.
+    task automatic check_failing_trace(int dir, int broken, int late, string what, output int late_offset);
+        trace_check_request = '{dir, broken, late};
+        trace_check_what = what;
+        trace_check_busy = 1'b1;
+        wait (!trace_check_busy);
+        late_offset = trace_check_offset;
+    endtask
+
+    // The body of check_failing_trace, run by one process
+    int    trace_check_request[3];
+    string trace_check_what;
+    int    trace_check_offset;
+    logic  trace_check_busy = 1'b0;
+
+    initial begin
+        forever begin
+            wait (trace_check_busy);
+            failing_trace(trace_check_request[0], trace_check_request[1], trace_check_request[2], trace_check_what,
+                          trace_check_offset);
+            trace_check_busy = 1'b0;
+        end
+    end
+
+    task automatic failing_trace(int dir, int broken, int late, string what, output int late_offset);
+        int next[PATHS];
+        logic wrapped[PATHS];
+        int next_again[PATHS];
+        logic wrapped_again[PATHS];
+        logic [63:0] newest[PATHS][$];
+        logic [15:0] fail_stamp;
+        logic stamp_known;
+        int behind_on_time;
+        int on_time;
+
+        late_offset = -1;
+        read_pointers(next, wrapped);
+        for (int sram = 0; sram < PATHS; sram++) begin
+            int count;
+            count = wrapped[sram] ? 128 : next[sram];
+            if (count > (sram % 2 == dir ? 2 : 1)) begin
+                count = sram % 2 == dir ? 2 : 1;
+            end
+            newest[sram].delete();
+            if (count == 0) begin
+                continue;
+            end
+            read_trace(sram, (next[sram] + 128 - count) % 128, count);
+            foreach (trace_entries[index]) begin
+                newest[sram].push_back(trace_entries[index]);
+            end
+            void'(check_trace(sram, fabric.trace_ctrl, what));
+            if (sram % 2 == dir) begin
+                string text;
+                text = "";
+                foreach (newest[sram][index]) begin
+                    text = {text, $sformatf(" %h@%h", newest[sram][index][63:16], newest[sram][index][15:0])};
+                end
+                $display("%s: SRAM %0d pointer %0d, newest entries%s", what, sram, next[sram], text);
+            end
+        end
+
+        // the lanes that bring the failing ordered set on time, written in one cycle
+        stamp_known = 1'b0;
+        fail_stamp = '0;
+        behind_on_time = -1;
+        on_time = 0;
+        for (int lane = 0; lane < LANES; lane++) begin
+            int sram;
+            int position;
+            int behind;
+            sram = path_of(lane, dir);
+            if (lane == broken || lane == late) begin
+                continue;
+            end
+            on_time = on_time + 1;
+            position = -1;
+            foreach (newest[sram][index]) begin
+                if (newest[sram][index][63:16] == fail_record[sram]) begin
+                    position = index;
+                end
+            end
+            if (position < 0) begin
+                fail($sformatf("%s: SRAM %0d does not end on the failing ordered set's record %h", what, sram,
+                               fail_record[sram]));
+                continue;
+            end
+            if (!stamp_known) begin
+                fail_stamp = newest[sram][position][15:0];
+                stamp_known = 1'b1;
+            end else if (newest[sram][position][15:0] != fail_stamp) begin
+                fail($sformatf("%s: SRAM %0d wrote the failing ordered set at %h, another lane at %h", what, sram,
+                               newest[sram][position][15:0], fail_stamp));
+            end
+            behind = newest[sram].size() - 1 - position;
+            if (behind > 1 || (behind == 1 && newest[sram][position + 1][15:0] != fail_stamp + 16'd1)) begin
+                fail($sformatf("%s: SRAM %0d holds %0d entries after the failing ordered set, the last at %h", what,
+                               sram, behind, newest[sram][newest[sram].size() - 1][15:0]));
+            end
+            if (behind_on_time >= 0 && behind != behind_on_time) begin
+                fail($sformatf("%s: SRAM %0d holds %0d records that came right behind the failing ordered set, another lane %0d",
+                               what, sram, behind, behind_on_time));
+            end
+            behind_on_time = behind;
+        end
+        if (!stamp_known) begin
+            fail($sformatf("%s: no lane's SRAM ends on the failing ordered set", what));
+            return;
+        end
+        $display("%s: the failing ordered set was written at %h in %0d on-time lanes, %0d records right behind it",
+                 what, fail_stamp, on_time, behind_on_time);
+
+        // the late lane, the broken lane and every other SRAM
+        for (int sram = 0; sram < PATHS; sram++) begin
+            logic [63:0] last;
+            if (newest[sram].size() == 0) begin
+                continue;
+            end
+            last = newest[sram][newest[sram].size() - 1];
+            if (stamp_after(last[15:0], fail_stamp + 16'd1)) begin
+                fail($sformatf("%s: SRAM %0d holds an entry written at %h, after the freeze at %h", what, sram,
+                               last[15:0], fail_stamp + 16'd1));
+            end
+            if (sram == path_of(late, dir)) begin
+                foreach (newest[sram][index]) begin
+                    if (newest[sram][index][63:16] == fail_record[sram]) begin
+                        late_offset = int'(newest[sram][index][15:0] - fail_stamp);
+                    end
+                end
+                $display("%s: late %s wrote the failing ordered set %0d cycles after the others (-1: not written)",
+                         what, path_name(sram), late_offset);
+                if (late_offset >= 0 && late_offset != 1) begin
+                    fail($sformatf("%s: late %s wrote the failing ordered set %0d cycles after the others", what,
+                                   path_name(sram), late_offset));
+                end
+            end
+            if (sram == path_of(broken, dir)) begin
+                foreach (newest[sram][index]) begin
+                    if (stamp_after(newest[sram][index][15:0], fail_stamp) && behind_on_time == 0) begin
+                        fail($sformatf("%s: broken %s wrote %h at %h, where the other lanes wrote nothing", what,
+                                       path_name(sram), newest[sram][index][63:16], newest[sram][index][15:0]));
+                    end
+                end
+            end
+        end
+
+        // frozen: the pointers of a lane of each direction have not moved since
+        for (int sram = 0; sram < 2; sram++) begin
+            read_pointer(sram, next_again[sram], wrapped_again[sram]);
+            if (next_again[sram] != next[sram] || wrapped_again[sram] != wrapped[sram]) begin
+                fail($sformatf("%s: SRAM %0d pointer moved from %0d to %0d while frozen", what, sram, next[sram],
+                               next_again[sram]));
+            end
+        end
+    endtask
+
+    // The late lane's tx FIFO holds one word less than the others', since it brought out nothing for the extra
+    // slot, and the next arm's drain of the FIFOs would find it empty while it is masked. Its receive domain is
+    // therefore reset 25 ns after the failing TS1 has reached it, once its buffer has read it: the lane is no
+    // longer ready and leaves the mask, and it rejoins at the next arm.
+    task automatic late_lane_out(int path, real arrival);
+        if (arrival + 25.0 > $realtime) begin
+            #(arrival + 25.0 - $realtime);
+        end
+        tolerate(path % 2, 8'(1 << (path / 2)), $realtime + 200.0);
+        rx_rst_n[path] = 1'b0;
+        #10.0;
+        rx_rst_n[path] = 1'b1;
+    endtask
+
+    // Waits until a failing ordered set that reaches every lane at `arrival` has been compared and sent on
+    task automatic wait_failing(real arrival);
+        if (arrival + 60.0 > $realtime) begin
+            #(arrival + 60.0 - $realtime);
+        end
+    endtask
+
+    // Waits until `lead_ns` before a failing ordered set reaches the lanes, at an hclk edge
+    task automatic wait_before(real arrival, real lead_ns);
+        if (arrival - lead_ns > $realtime) begin
+            #(arrival - lead_ns - $realtime);
+        end
+    endtask
+
+    // Writes VENDOR again when needed so that an even number of configuration transfers has been sent. Then the
+    // core's acknowledge is 0, and after hresetn the transfer of reset values waits for a configuration write in
+    // its first cycle, which then carries the whole vector.
+    task automatic even_transfers();
+        if (config_writes % 2 != 0) begin
+            write_register(REG_VENDOR, config_readback(fabric, REG_VENDOR));
+        end
+    endtask
+
+
+    // Arms timed across a failing ordered set's arrival at the column. The arm of a TRACE_CTRL write acts about
+    // ARM_LATENCY_NS after its address phase, and a TS1 that reaches the latest up lane at `arrival` is reported
+    // as a mismatch about REPORT_LATENCY_NS later. Both are seen to vary by about a core cycle, and neither can be
+    // placed on one core cycle from the ports, so the arms step across the report in steps of about 1 ns: the
+    // address phase moves in hclk steps of 4 ns, and one-word SKP ordered sets ahead of the TS1 move it by single
+    // slots. Some of the arms land in the cycle of the report or the cycle before it, where the mismatch must do
+    // nothing; which ones can't be told. What every attempt must show is one of the two outcomes that the
+    // specification allows: frozen with MISMATCH and the failing records captured, or armed, not frozen and no
+    // record of the failing ordered set captured. A freeze without those records, or captured records without a
+    // freeze, fails.
+    localparam real ARM_LATENCY_NS = 10.65;
+    localparam real REPORT_LATENCY_NS = 14.1;
+
+    task automatic arm_sweep(int dir, int broken);
+        int frozen_count;
+        int free_count;
+        string outcomes;
+        frozen_count = 0;
+        free_count = 0;
+        outcomes = "";
+        for (int step = 0; step < 8; step++) begin
+            real target;
+            real arrival;
+            real address;
+            real best_error;
+            int best_shift;
+            real best_address;
+            real planned;
+            int watch;
+            int next;
+            logic wrapped;
+            logic [31:0] status;
+
+            // arm minus report, in ns
+            target = -5.0 + real'(step);
+            plan_failing(dir, 2, 0, planned);
+            best_error = 1.0e9;
+            best_shift = 0;
+            best_address = 0.0;
+            for (int shift = 0; shift < 4; shift++) begin
+                real wanted;
+                real phase_start;
+                wanted = planned + shift * side_period[dir] + REPORT_LATENCY_NS + target - ARM_LATENCY_NS;
+                phase_start = 4.0 * $floor((wanted - 2.0 - DRIVE_DELAY) / 4.0 + 0.5) + 2.0 + DRIVE_DELAY;
+                if (phase_start > $realtime + 100.0
+                    && (phase_start > wanted ? phase_start - wanted : wanted - phase_start) < best_error) begin
+                    best_error = phase_start > wanted ? phase_start - wanted : wanted - phase_start;
+                    best_shift = shift;
+                    best_address = phase_start;
+                end
+            end
+            queue_failing(dir, broken, -1, 2, 0, 3, arrival, 0, best_shift);
+            watch = path_of(broken == 0 ? 1 : 0, dir);
+            #(best_address - $realtime);
+            access(1'b1, {20'd0, REG_TRACE_CTRL}, 32'h0000_0401, 3'b010, 0, 1'b1);
+            if (!last_error) begin
+                trace_model = trace_cycle(trace_model, fabric.trace_ctrl, 1'b1, 1'b0, 1'b0, 1'b0, 2'b00);
+            end
+            wait_before(arrival, -(REPORT_LATENCY_NS + 10.0));
+            read_register(REG_TRACE_STATUS, status);
+            read_pointer(watch, next, wrapped);
+            if (!last_error && status[1]) begin
+                trace_mismatch(dir);
+                frozen_count = frozen_count + 1;
+                outcomes = {outcomes, $sformatf(" %0.1f:frozen", target)};
+                if (next != 1 || wrapped) begin
+                    fail($sformatf("arm sweep %0.1f ns: frozen with %0d records in SRAM %0d since the arm, expected the failing one",
+                                   target, next, watch));
+                end
+            end else begin
+                free_count = free_count + 1;
+                outcomes = {outcomes, $sformatf(" %0.1f:armed", target)};
+                if (next != 0 || wrapped) begin
+                    fail($sformatf("arm sweep %0.1f ns: not frozen with %0d records in SRAM %0d since the arm", target,
+                                   next, watch));
+                end
+            end
+            if (status !== trace_status(trace_model)) begin
+                fail($sformatf("arm sweep %0.1f ns: TRACE_STATUS reads %h, expected %h", target, status,
+                               trace_status(trace_model)));
+            end
+            write_trace_ctrl(32'h0000_0402);
+        end
+        $display("arm sweep, arm minus report in ns:%s", outcomes);
+        if (frozen_count == 0 || free_count == 0) begin
+            fail($sformatf("arm sweep did not cross the mismatch: %0d frozen, %0d not", frozen_count, free_count));
+        end
+    endtask
+
+    task automatic test_mismatch();
+        real arrival;
+        int offset;
+        int late_tries;
+        logic [31:0] events;
+        int next[PATHS];
+        logic wrapped[PATHS];
+        int next_again[PATHS];
+        logic wrapped_again[PATHS];
+
+        configure(1'b1);
+        watchdog_ns = 22000.0;
+        start_run(1'b1);
+        #100.0;
+
+        // TRACE_CTRL bit 10 reads back with the other fields, and the bits above it read 0
+        write_trace_ctrl(32'hFFFF_FFFC);
+        expect_register(REG_TRACE_CTRL, 32'h0000_07FC);
+        write_trace_ctrl(32'h0000_0400);
+        expect_register(REG_TRACE_CTRL, 32'h0000_0400);
+
+        // a mismatch before the first arm after reset changes nothing in the trace; EVENTS counts it
+        read_register(REG_EVENTS, events);
+        queue_failing(DIR_UP, 2, -1, 1, 0, 1, arrival);
+        wait_failing(arrival);
+        expect_trace_status("mismatch before the first arm");
+        expect_mismatches(events, 0, 1, "mismatch before the first arm");
+
+        // With the enable set, a mismatch while capturing freezes the trace with TRACE_STATUS.MISMATCH. Lane 2 up
+        // corrupts the TS1, so it has no record, and two SKP ordered sets of one word follow the TS1. The first
+        // comes in the reporting cycle, unless a pause of the common read delays it, and is then written in every
+        // lane; the second comes later and is not written.
+        write_trace_ctrl(32'h0000_0401);
+        expect_trace_status("armed with the mismatch trigger");
+        #100.0;
+        read_register(REG_EVENTS, events);
+        queue_failing(DIR_UP, 2, -1, 2, 2, 3, arrival);
+        wait_failing(arrival);
+        trace_mismatch(DIR_UP);
+        expect_trace_status("freeze by an up mismatch");
+        expect_mismatches(events, 0, 1, "freeze by an up mismatch");
+        check_failing_trace(DIR_UP, 2, -1, "freeze by an up mismatch", offset);
+
+        // the next arm clears MISMATCH; TRIGGER alone freezes without it
+        write_trace_ctrl(32'h0000_0401);
+        expect_trace_status("arm after a mismatch freeze");
+        #60.0;
+        write_trace_ctrl(32'h0000_0402);
+        expect_trace_status("TRIGGER with the mismatch trigger enabled");
+
+        // while frozen, a mismatch changes nothing in the trace
+        read_pointers(next, wrapped);
+        read_register(REG_EVENTS, events);
+        queue_failing(DIR_DN, 6, -1, 1, 0, 1, arrival);
+        wait_failing(arrival);
+        expect_trace_status("mismatch while frozen by TRIGGER");
+        expect_mismatches(events, 1, 0, "mismatch while frozen by TRIGGER");
+        read_pointers(next_again, wrapped_again);
+        for (int sram = 0; sram < PATHS; sram++) begin
+            if (next_again[sram] != next[sram] || wrapped_again[sram] != wrapped[sram]) begin
+                fail($sformatf("mismatch while frozen by TRIGGER: SRAM %0d pointer moved from %0d to %0d", sram,
+                               next[sram], next_again[sram]));
+            end
+        end
+
+        // with the enable clear, a mismatch is counted and the trace goes on capturing, its records included
+        write_trace_ctrl(32'h0000_0001);
+        expect_trace_status("armed without the mismatch trigger");
+        read_register(REG_EVENTS, events);
+        queue_failing(DIR_UP, 5, -1, 1, 0, 4, arrival);
+        wait_failing(arrival);
+        expect_trace_status("mismatch with the enable clear");
+        expect_mismatches(events, 0, 1, "mismatch with the enable clear");
+        read_pointer(path_of(0, DIR_UP), next[0], wrapped[0]);
+        read_trace(path_of(0, DIR_UP), (next[0] + 124) % 128, 4);
+        offset = -1;
+        foreach (trace_entries[index]) begin
+            if (trace_entries[index][63:16] == fail_record[path_of(0, DIR_UP)]) begin
+                offset = index;
+            end
+        end
+        if (offset < 0) begin
+            fail("mismatch with the enable clear: lane 0 up did not capture the failing ordered set");
+        end
+
+        // An event trigger on a SKP record in the mismatch's reporting cycle: one freeze, which shows MISMATCH only
+        // with the enable set. The trace is armed in the data blocks ahead, so that no earlier SKP triggers.
+        for (int enable = 0; enable < 2; enable++) begin
+            read_register(REG_EVENTS, events);
+            queue_failing(DIR_UP, 4, -1, 5, 2, 3, arrival, 9);
+            wait_before(arrival, 70.0);
+            write_trace_ctrl({21'd0, 1'(enable), 3'(KIND_SKP), 2'd0, 1'b1, 3'b000, 1'b1});
+            wait_failing(arrival);
+            trace_mismatch(DIR_UP, 1'b1);
+            expect_trace_status(enable ? "event trigger and mismatch, enable set" : "event trigger and mismatch, enable clear");
+            expect_mismatches(events, 0, 1, "event trigger and mismatch");
+            if (enable == 1) begin
+                check_failing_trace(DIR_UP, 4, -1, "event trigger and mismatch in one cycle", offset);
+            end
+        end
+
+        // arms across a mismatch in the arm's cycle and the cycle after it
+        write_trace_ctrl(32'h0000_0402);
+        arm_sweep(DIR_UP, 6);
+
+        // A lane one cycle late: lane 5 dn gets an extra idle slot ahead of the failing TS1, so it reads the TS1 one
+        // common read after the other lanes and its record reaches the column one core cycle after theirs. Both
+        // cycles mismatch, EVENTS counts two, and the freeze writes the late record too. The offset is taken from
+        // the trace's timestamps: a pause of the common read between the two reads would make it two cycles, and
+        // then the late record is not written and the bench tries again. Lane 5 then leaves by a receive reset
+        // and rejoins in step at an arm of the direction.
+        late_tries = 0;
+        do begin
+            write_trace_ctrl(32'h0000_0401);
+            expect_trace_status("armed for the late lane");
+            read_register(REG_EVENTS, events);
+            queue_failing(DIR_DN, -1, 5, 3, 0, 6, arrival);
+            late_lane_out(path_of(5, DIR_DN), arrival);
+            wait_failing(arrival);
+            trace_mismatch(DIR_DN);
+            expect_trace_status("freeze by a late lane");
+            expect_mismatches(events, 2, 0, "a late lane's failing ordered set");
+            rearm(1'b1, 1'b0);
+            wait_restarted(8'hFF, 8'h00, 800.0);
+            check_failing_trace(DIR_DN, -1, 5, "freeze by a late lane", offset);
+            late_tries = late_tries + 1;
+        end while (offset != 1 && late_tries < 3);
+        if (offset != 1) begin
+            fail("the late lane's record never came one cycle after the others'");
+        end
+
+        // hresetn clears bit 10 in the fabric, and the transfer of reset values clears it in the core: the trace,
+        // still armed, no longer freezes on a mismatch. The CTRL write in hresetn's first cycle carries that vector.
+        write_trace_ctrl(32'h0000_0401);
+        even_transfers();
+        expect_trace_status("armed before hresetn");
+        pulse_hresetn(4);
+        access(1'b1, {20'd0, REG_CTRL}, 32'h0000_0007, 3'b010, 0, 1'b1);
+        expect_register(REG_TRACE_CTRL, 32'h0000_0000);
+        #100.0;
+        expect_trace_status("armed across hresetn");
+        read_register(REG_EVENTS, events);
+        queue_failing(DIR_DN, 3, -1, 1, 0, 1, arrival);
+        wait_failing(arrival);
+        expect_trace_status("mismatch after hresetn");
+        expect_mismatches(events, 1, 0, "mismatch after hresetn");
+
+        // a core reset while frozen by a mismatch clears MISMATCH and the trace state
+        write_trace_ctrl(32'h0000_0401);
+        #60.0;
+        queue_failing(DIR_UP, 7, -1, 1, 0, 1, arrival);
+        wait_failing(arrival);
+        trace_mismatch(DIR_UP);
+        expect_trace_status("freeze before a core reset");
+        core_reset_mid_test();
+        read_pointers(next, wrapped);
+        for (int sram = 0; sram < PATHS; sram++) begin
+            if (next[sram] != 0 || wrapped[sram]) begin
+                fail($sformatf("core reset: SRAM %0d pointer %0d, wrapped %b", sram, next[sram], wrapped[sram]));
+            end
+        end
+
+        // a core reset in mid-capture: the trace is no longer armed, and a mismatch before the next arm changes
+        // nothing. The enable comes back with the configuration that the fabric sends again.
+        write_trace_ctrl(32'h0000_0401);
+        expect_trace_status("armed before a core reset");
+        core_reset_mid_test();
+        expect_register(REG_TRACE_CTRL, 32'h0000_0400);
+        read_register(REG_EVENTS, events);
+        queue_failing(DIR_DN, 0, -1, 1, 0, 1, arrival);
+        wait_failing(arrival);
+        expect_trace_status("mismatch after a core reset, before an arm");
+        expect_mismatches(events, 1, 0, "mismatch after a core reset");
+        write_trace_ctrl(32'h0000_0401);
+        #60.0;
+        read_register(REG_EVENTS, events);
+        queue_failing(DIR_DN, 7, -1, 1, 0, 1, arrival);
+        wait_failing(arrival);
+        trace_mismatch(DIR_DN);
+        expect_trace_status("freeze by a mismatch after a core reset");
+        expect_mismatches(events, 1, 0, "freeze by a mismatch after a core reset");
+
+        expect_forwarding(8'hFF, 8'hFF);
+        check_events();
+    endtask
+
+    // A core reset of 100 ns with accesses in the first hclk cycle after it; the directions then start again
+    task automatic core_reset_mid_test();
+        request_core_reset(0.0, 100.0);
+        #20.0;
+        trace_model = TRACE_RESET;
+        wait (core_rst_n === 1'b1);
+        @(posedge hclk);
+        #(DRIVE_DELAY);
+        access(1'b0, {20'd0, REG_TRACE_STATUS}, 32'd0, 3'b010, 0, 1'b1);
+        if (!last_error && last_read !== trace_status(TRACE_RESET)) begin
+            fail($sformatf("TRACE_STATUS reads %h in the first cycle after a core reset", last_read));
+        end
+        mismatches_min = '{0, 0};
+        mismatches_max = '{0, 0};
+        events_min = 0;
+        events_max = 0;
+        wait_running(8'hFF, 8'hFF, 1200.0);
+        expect_trace_status("after a core reset");
+    endtask
+
     task automatic run_test(string test);
         case (test)
             "workload": test_workload();
@@ -1978,6 +2625,7 @@
             "equalize": test_equalize();
             "tags": test_tags();
             "relock": test_relock();
+            "mismatch": test_mismatch();
             default: fail($sformatf("unknown test %s", test));
         endcase
     endtask
--- a/tb/rtmr_tb_pkg.sv
+++ b/tb/rtmr_tb_pkg.sv
@@ -369,6 +369,56 @@
         return longint'(stream_slot[path_of(0, dir)].size());
     endfunction
 
+    // Extra slots put into one lane's received stream, as a line fault does, in that path's own
+    // slot numbering and in increasing order. Every later slot of the path holds the content that
+    // the other lanes hold one slot earlier, and the lane reads it one common read later until
+    // the next arm flushes its buffer.
+    longint      extra_slot[PATHS][$];
+
+    function automatic int extras_between(int path, longint from, longint to);
+        int count;
+        count = 0;
+        foreach (extra_slot[path][index]) begin
+            if (extra_slot[path][index] > from && extra_slot[path][index] < to) begin
+                count = count + 1;
+            end
+        end
+        return count;
+    endfunction
+
+    // Position in the far transmitter's stream of a path's slot
+    function automatic longint content_slot(int path, longint slot);
+        return slot - longint'(extras_between(path, -1, slot));
+    endfunction
+
+    // Slot of a path that holds a given position of the far transmitter's stream
+    function automatic longint path_slot(int path, longint content);
+        longint slot;
+        slot = content;
+        foreach (extra_slot[path][index]) begin
+            if (extra_slot[path][index] <= slot) begin
+                slot = slot + 1;
+            end
+        end
+        return slot;
+    endfunction
+
+    // Slot of another path with the same content
+    function automatic longint peer_slot(int path, longint slot, int other);
+        return path_slot(other, content_slot(path, slot));
+    endfunction
+
+    // Puts an idle slot in front of a path's slot, which must not have been driven yet
+    function automatic void insert_extra_slot(int path, longint slot);
+        if (extra_slot[path].size() != 0 && extra_slot[path][extra_slot[path].size() - 1] >= slot) begin
+            fail($sformatf("%s: extra slot %0d is not after the last one", path_name(path), slot));
+            return;
+        end
+        void'(stream_word(path, slot));
+        stream_slot[path].insert(int'(slot), phy_word_t'('0));
+        extra_slot[path].push_back(slot);
+    endfunction
+
     // Receive log, one entry per receive clock slot
     phy_word_t   rx_word[PATHS][$];
     real         rx_time[PATHS][$];
@@ -505,6 +555,7 @@
 
     function automatic void scoreboard_reset();
         for (int path = 0; path < PATHS; path++) begin
+            extra_slot[path].delete();
             path_errors[path] = 0;
             state[path] = STATE_IDLE;
             next_slot[path] = 0;
@@ -816,9 +867,11 @@
         for (int lane = 0; lane < LANES; lane++) begin
             int other;
             real spread;
+            longint other_slot;
             other = path_of(lane, dir);
-            if (other != path && tx_time[other][slot] >= 0.0) begin
-                spread = now - tx_time[other][slot];
+            other_slot = peer_slot(path, slot, other);
+            if (other != path && other_slot < longint'(tx_time[other].size()) && tx_time[other][other_slot] >= 0.0) begin
+                spread = now - tx_time[other][other_slot];
                 if (spread < 0.0) begin
                     spread = -spread;
                 end
@@ -856,18 +909,21 @@
                            skp_have[path]));
         end else begin
             int delta;
+            longint key;
+            longint previous_key;
             delta = skp_sent[path] - skp_have[path];
-            if (skp_delta[dir].exists(skp_end[path])) begin
-                if (skp_delta[dir][skp_end[path]] != delta) begin
+            key = content_slot(path, skp_end[path]);
+            previous_key = content_slot(path, previous_valid(path, skp_first[path]));
+            if (skp_delta[dir].exists(key)) begin
+                if (skp_delta[dir][key] != delta) begin
                     fail_path(path, $sformatf("%s changes a SKP by %0d where another lane of its direction changes it by %0d",
-                                   path_name(path), delta, skp_delta[dir][skp_end[path]]));
+                                   path_name(path), delta, skp_delta[dir][key]));
                 end
             end else begin
-                skp_delta[dir][skp_end[path]] = delta;
+                skp_delta[dir][key] = delta;
                 if (delta > 0) begin
                     skp_adds[dir] = skp_adds[dir] + 1;
-                    if (skp_delta[dir].exists(previous_valid(path, skp_first[path]))
-                        && skp_delta[dir][previous_valid(path, skp_first[path])] > 0) begin
+                    if (skp_delta[dir].exists(previous_key) && skp_delta[dir][previous_key] > 0) begin
                         skp_double_adds[dir] = skp_double_adds[dir] + 1;
                     end
                 end else if (delta < 0) begin
@@ -927,7 +983,7 @@
                 for (int other = 0; other < LANES; other++) begin
                     lane_records[other] = '0;
                     if (group_mask[path][other] || group_tolerated[path][other]) begin
-                        lane_records[other] = record_at(path_of(other, dir), slot);
+                        lane_records[other] = record_at(path_of(other, dir), peer_slot(path, slot, path_of(other, dir)));
                     end
                 end
                 foreach (config_choices[index]) begin
@@ -1194,12 +1250,12 @@
                 int path;
                 path = path_of(lane, dir);
                 if (restart[path]) begin
-                    if (any && start_slot[path] != common) begin
-                        fail_path(path, $sformatf("%s starts on slot %0d, another lane of its direction on slot %0d",
-                                       path_name(path), start_slot[path], common));
+                    if (any && content_slot(path, start_slot[path]) != common) begin
+                        fail_path(path, $sformatf("%s starts on stream slot %0d, another lane of its direction on stream slot %0d",
+                                       path_name(path), content_slot(path, start_slot[path]), common));
                     end
                     any = 1'b1;
-                    common = start_slot[path];
+                    common = content_slot(path, start_slot[path]);
                 end
             end
             if (any) begin
@@ -1223,7 +1279,10 @@
                 int tag;
                 int modified;
                 logic tolerated;
+                int lags[$];
+                int count;
                 path = path_of(lane, dir);
+                lags.delete();
                 if (os_slot[path] < 0 || grouped[path]) begin
                     continue;
                 end
@@ -1234,15 +1293,23 @@
                 for (int other = lane; other < LANES; other++) begin
                     int other_path;
                     other_path = path_of(other, dir);
-                    if (os_slot[other_path] == os_slot[path]) begin
+                    if (os_slot[other_path] >= 0
+                        && content_slot(other_path, os_slot[other_path]) == content_slot(path, os_slot[path])) begin
                         members[other] = 1'b1;
                         grouped[other_path] = 1'b1;
-                        if (makes_record(rx_word[other_path][os_slot[path]])) begin
+                        if (makes_record(rx_word[other_path][os_slot[other_path]])) begin
+                            int lag;
                             with_record[other] = 1'b1;
                             if (tag >= 0 && tag != blocks[other_path]) begin
                                 tags_equal = 1'b0;
                             end
                             tag = blocks[other_path];
+
+                            // a lane with an extra slot since its start reads the ordered set later
+                            lag = extras_between(other_path, epoch_slot[other_path], os_slot[other_path]);
+                            if (!(lag inside {lags})) begin
+                                lags.push_back(lag);
+                            end
                         end
                     end
                 end
@@ -1252,24 +1319,28 @@
                     other_path = path_of(other, dir);
                     if (members[other]) begin
                         group_mask[other_path] = members;
-                        group_agree[other_path] = with_record == members && tags_equal;
+                        group_agree[other_path] = with_record == members && tags_equal && lags.size() <= 1;
                         group_tolerated[other_path] = tolerated ? tolerance_lanes[dir] : '0;
                     end
                 end
                 modified = 0;
                 for (int other = 0; other < LANES; other++) begin
                     phy_word_t first;
-                    first = rx_word[path_of(other, dir)][os_slot[path]];
-                    if (members[other] && block_class(first) == OS_TS && is_modified(ts_kind(first.data))) begin
+                    if (!members[other]) begin
+                        continue;
+                    end
+                    first = rx_word[path_of(other, dir)][os_slot[path_of(other, dir)]];
+                    if (block_class(first) == OS_TS && is_modified(ts_kind(first.data))) begin
                         modified = modified + 1;
                     end
                 end
-                if (with_record != '0 && !(with_record == members && tags_equal)) begin
+                count = staggered_mismatches(lags.size(), with_record == members && tags_equal);
+                if (count != 0) begin
                     if (!tolerated) begin
-                        mismatches_min[dir] = mismatches_min[dir] + 1;
+                        mismatches_min[dir] = mismatches_min[dir] + count;
                         events_min = events_min + modified;
                     end
-                    mismatches_max[dir] = mismatches_max[dir] + 1;
+                    mismatches_max[dir] = mismatches_max[dir] + count;
                     events_max = events_max + modified;
                     if (modified != 0) begin
                         decisions_missed[dir] = decisions_missed[dir] + 1;
