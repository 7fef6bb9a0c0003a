// Common pacing of one direction. The core side arms the masked lanes together, waits until
// all of them have started on one EIEOS and hold enough slots, and then sends one read enable
// while the words counted into the pipeline, less the words sent by the transmit side, stay
// below the set point of the rate. The transmit side strobes every tx FIFO of the direction
// once enough words have been written, or once the last few have stood still, at the word rate of
// the line.
module rtmr_pacing #(
    parameter int EB_DEPTH = 18,
    parameter int READ_LATENCY = 3,
    parameter int PIPELINE_LATENCY = 11
) (
    input  logic            core_clk,
    input  logic            core_rst_n,
    input  logic            core_rst_n_async,
    input  logic            tx_clk,
    input  logic            tx_rst_n,
    input  logic            tx_rst_n_async,

    input  logic [7:0][4:0] lane_fill,
    input  logic [7:0]      lane_ready,
    input  logic [7:0]      lane_started,
    input  logic [7:0]      lane_fault,
    input  logic [7:0]      lane_word,

    input  logic            enable,
    input  logic            rate,
    input  logic            arm_command,

    output logic [7:0]      member,
    output logic [7:0]      arm,
    output logic            read_enable,
    output logic [1:0]      skp_command,
    output logic            running,
    output logic            waiting,
    output logic            late_start,

    output logic            tx_strobe
);

    // A set of ready lanes that holds for 64 cycles (57 ns) is taken as settled after lock
    localparam int SETTLE_CYCLES = 64;

    // The arm reaches the buffers through the pacing, column and lane registers, and their
    // started flags show it from the fourth cycle after the arm leaves pacing. They are read
    // from the fifth, so that a lane that finds its EIEOS at once is released without delay.
    localparam int START_BLANKING = 5;

    // A fault cleared by the arm takes about 13 cycles to disappear: the arm toggle goes to
    // the receive side and the overflow flag comes back through two synchronizers. Lanes
    // leave the mask for a fault or lost readiness only 16 cycles after the arm.
    localparam int ARM_SETTLE = 16;

    // Covers 4 ns of arrival skew and the synchronizer's cycle, far below the gap between EIEOSs
    localparam int START_WINDOW = 12;

    // The core side sees a buffer's fill about 3 slots low (two synchronizer flops and one
    // register on the write pointer). SKP steps hold the lowest fill within a slot of center,
    // because the drift between two SKP ordered sets stays under one slot.
    localparam int SEEN_LAG = 3;
    localparam int CENTER_FILL = EB_DEPTH / 2 - SEEN_LAG;
    localparam int DROP_FILL = CENTER_FILL + 1;
    localparam int ADD_FILL = CENTER_FILL - 1;

    // From the fill register to the first read about 6 cycles let 5 slots in. The first run of
    // reads takes back about as many slots as arrive before the first strobe, so a release at
    // 1 seen (4 real) leaves the latest lane at center.
    localparam int LOOP_SLOTS = 5;
    localparam int RELEASE_FILL = CENTER_FILL - LOOP_SLOTS;

    // The write side sees the fill about 2.5 slots high. The earliest lane, 4 slots ahead of the
    // latest and one more before a drop, must still look below EB_DEPTH there.
    localparam int EARLIEST_VIEW = EB_DEPTH / 2 + 4 + 1 + 3;

    if (EARLIEST_VIEW >= EB_DEPTH) begin : g_depth_check
        $error("EB_DEPTH leaves no room for the arrival skew");
    end

    // A read enable reaches the count of entered words after the pacing and column output
    // registers, the lane (READ_LATENCY) and the column input and count registers. Reads of
    // that window are added to the words in flight, or the loop would swing by about 8 words.
    localparam int READ_LOOP = READ_LATENCY + 4;
    localparam int LOOP_BITS = $clog2(READ_LOOP + 1);

    // The write count runs 2 cycles ahead of the tx FIFO write. The FIFO's read side can take
    // a word on the third tx edge after the write, and a strobe made from our count reaches it
    // on the sixth edge after the count at the earliest, which leaves one edge to spare.
    localparam int WRITE_DELAY = PIPELINE_LATENCY - 4;

    // Words in flight at 64 GT/s, from the read enable to the transmit register: about 6 in
    // the read loop, 6 between the entered and write counts, 3 of read count delay, and about
    // 6 in the tx FIFO. The FIFO needs that many because the write count reaches the transmit
    // side 3 cycles late, strobes take 3 more to reach the lanes, and one word more covers the
    // synchronizers' uncertainty. At 32 GT/s the loop takes about as long and holds 11.5
    // words, so that set point is counted in half words.
    localparam int SET_POINT_64G = 21;
    localparam int SET_POINT_32G = 23;

    // Words seen before the first strobe: one for the strobe and, at 64 GT/s, one more for the
    // synchronizers' uncertainty. At 32 GT/s the strobe after the first is two cycles away.
    localparam int START_64G = 2;
    localparam int START_32G = 1;

    // Fewer words than the start threshold are strobed out once the seen count has stood still
    // for this many transmit cycles. Words written at most every other core cycle move the seen
    // count within 3 transmit cycles, synchronizers included, so none is still on its way then:
    // the words are the last of a run, and every word that the core counts leaves the tx FIFOs
    // however few remain. A word left below the threshold would otherwise stay there, and the
    // release, which waits for it, would never come.
    localparam int LONE_WAIT = 3;

    localparam int COUNT_BITS = 6;

    typedef enum logic [2:0] {
        IDLE,
        ARMING,
        WAITING,
        FILLING,
        RUNNING
    } state_t;

    function automatic logic [COUNT_BITS-1:0] binary_to_gray(input logic [COUNT_BITS-1:0] binary);
        return binary ^ (binary >> 1);
    endfunction

    function automatic logic [COUNT_BITS-1:0] gray_to_binary(input logic [COUNT_BITS-1:0] gray);
        logic [COUNT_BITS-1:0] binary;
        binary[COUNT_BITS-1] = gray[COUNT_BITS-1];
        for (int i = COUNT_BITS - 2; i >= 0; i--) begin
            binary[i] = binary[i+1] ^ gray[i];
        end
        return binary;
    endfunction

    // Partner resets and the rate, seen in the other domain
    logic tx_alive;
    logic core_alive;
    logic rate_tx;
    logic core_reset;
    logic tx_reset;

    rtmr_sync_bit u_tx_reset_seen (
        .clk(core_clk),
        .d(tx_rst_n_async),
        .q(tx_alive)
    );

    rtmr_sync_bit u_core_reset_seen (
        .clk(tx_clk),
        .d(core_rst_n_async),
        .q(core_alive)
    );

    rtmr_sync_bit u_rate_seen (
        .clk(tx_clk),
        .d(rate),
        .q(rate_tx)
    );

    assign core_reset = !core_rst_n || !tx_alive;
    assign tx_reset = !tx_rst_n || !core_alive;

    // Lane set checks
    state_t     state;
    logic [7:0] candidates;
    logic [7:0] candidates_previous;
    logic [5:0] settle_count;
    logic       settled;
    logic [3:0] arm_age;
    logic       arm_settled;
    logic [7:0] kept;
    logic       any_started;
    logic       all_started;
    logic [3:0] timer;
    logic       window_open;
    logic       rate_previous;
    logic       window_over;
    logic       late_now;
    logic       arm_now;
    logic       release_ready;

    // The arm clears a buffer fault, so a faulted lane is taken in and leaves again if it
    // doesn't recover. Otherwise a lane that overflowed outside the mask could never rejoin.
    assign candidates = lane_ready | lane_fault;
    assign settled = settle_count == 6'(SETTLE_CYCLES - 1);
    assign arm_settled = arm_age == 4'(ARM_SETTLE - 1);
    assign kept = arm_settled ? member & lane_ready & ~lane_fault : member;
    assign any_started = |(kept & lane_started);
    assign all_started = &(~kept | lane_started);
    assign window_over = window_open && timer == 4'(START_WINDOW - 1);
    assign late_now = state == WAITING && window_over && !all_started;

    always_comb begin
        arm_now = 1'b0;
        if (enable && candidates != 8'b0) begin
            arm_now = (state == IDLE && settled) || arm_command || late_now;

            // A new rate arms the direction again
            if (rate != rate_previous) begin
                arm_now = 1'b1;
            end
        end
    end

    // The count restarts while no lane is a candidate. Otherwise a count that ran up over an empty
    // set would arm the direction on the first lane to come back, ahead of the others.
    always_ff @(posedge core_clk) begin
        candidates_previous <= candidates;
        rate_previous <= rate;
        if (core_reset || candidates != candidates_previous || candidates == 8'b0) begin
            settle_count <= '0;
        end else if (!settled) begin
            settle_count <= settle_count + 6'd1;
        end

        if (core_reset || arm_now) begin
            arm_age <= '0;
        end else if (!arm_settled) begin
            arm_age <= arm_age + 4'd1;
        end
    end

    // Arm, start and release
    always_ff @(posedge core_clk) begin
        if (core_reset) begin
            state <= IDLE;
            member <= '0;
            arm <= '0;
            timer <= '0;
            window_open <= 1'b0;
            late_start <= 1'b0;
        end else begin
            arm <= '0;
            late_start <= late_now;
            if (arm_now) begin
                state <= ARMING;
                member <= candidates;
                arm <= candidates;
                timer <= '0;
                window_open <= 1'b0;
            end else if (!enable || late_now) begin
                state <= IDLE;
                member <= '0;
            end else begin
                case (state)
                    ARMING: begin
                        timer <= timer + 4'd1;
                        if (timer == 4'(START_BLANKING - 1)) begin
                            state <= WAITING;
                            timer <= '0;
                        end
                    end

                    WAITING: begin
                        member <= kept;
                        if (kept == 8'b0) begin
                            state <= IDLE;
                        end else if (all_started) begin
                            state <= FILLING;
                        end else if (window_open) begin
                            timer <= timer + 4'd1;
                        end else if (any_started) begin
                            window_open <= 1'b1;
                        end
                    end

                    FILLING: begin
                        member <= kept;
                        if (kept == 8'b0) begin
                            state <= IDLE;
                        end else if (release_ready) begin
                            state <= RUNNING;
                        end
                    end

                    RUNNING: begin
                        member <= kept;
                        if (kept == 8'b0) begin
                            state <= IDLE;
                        end
                    end

                    // IDLE
                    default: begin
                        member <= '0;
                    end
                endcase
            end
        end
    end

    assign running = state == RUNNING;
    assign waiting = state == ARMING || state == WAITING;

    // Fill checks of the masked lanes. A lane that has lost readiness or shows a fault is left out
    // in the cycle before it leaves the mask, since a receive reset has already cleared its fill.
    // Release also waits until every word of the previous run has been strobed out, so that no
    // lane starts behind one. The buffers' flush before the start word normally takes longer.
    logic fill_released;
    logic fill_high;
    logic fill_low;
    logic [COUNT_BITS-1:0] backlog;

    always_comb begin
        fill_released = 1'b1;
        fill_high = 1'b1;
        fill_low = 1'b0;
        for (int lane = 0; lane < 8; lane++) begin
            if (kept[lane]) begin
                fill_released &= lane_fill[lane] >= 5'(RELEASE_FILL);
                fill_high &= lane_fill[lane] >= 5'(DROP_FILL);
                fill_low |= lane_fill[lane] <= 5'(ADD_FILL);
            end
        end
    end

    always_ff @(posedge core_clk) begin
        if (core_reset) begin
            release_ready <= 1'b0;
            skp_command <= 2'b00;
        end else begin
            release_ready <= fill_released && backlog == '0;
            if (state != RUNNING) begin
                skp_command <= 2'b00;
            end else if (fill_high) begin
                skp_command <= 2'b10;
            end else if (fill_low) begin
                skp_command <= 2'b01;
            end else begin
                skp_command <= 2'b00;
            end
        end
    end

    // Words entered, counted when any lane of the counted mask brings one out. The masked lanes
    // bring out the same words, but a lane whose buffer has run dry brings none for a read that
    // the others answer, and the others' words must still be strobed out of their tx FIFOs. A
    // lane that leaves the mask stays counted until a read loop after the next arm, because reads
    // already sent still bring words out of it.
    logic [7:0]                 counted_lanes;
    logic                       counted_word;
    logic                       word_entered;
    logic [COUNT_BITS-1:0]      entered;
    logic [COUNT_BITS-1:0]      entered_next;
    logic [WRITE_DELAY-1:0]     write_delay;
    logic [COUNT_BITS-1:0]      written;
    logic [COUNT_BITS-1:0]      written_next;
    logic [COUNT_BITS-1:0]      written_gray;
    logic [COUNT_BITS-1:0]      read_gray_seen;
    logic [READ_LOOP-2:0]       read_history;
    logic [LOOP_BITS-1:0]       outstanding;
    logic [COUNT_BITS:0]        in_flight;
    logic [COUNT_BITS:0]        set_point;
    logic                       reading;
    logic                       read_decision;

    assign counted_word = |(counted_lanes & lane_word);

    assign entered_next = entered + COUNT_BITS'(word_entered);
    assign written_next = written + COUNT_BITS'(write_delay[WRITE_DELAY-1]);

    // At 32 GT/s every other slot holds a word, so a read slot counts as half a word there
    assign in_flight = rate ? {1'b0, backlog} + (COUNT_BITS + 1)'(outstanding)
        : {backlog, 1'b0} + (COUNT_BITS + 1)'(outstanding);
    assign set_point = rate ? (COUNT_BITS + 1)'(SET_POINT_64G) : (COUNT_BITS + 1)'(SET_POINT_32G);

    // The first read goes out with the release, which keeps the release loop short
    assign reading = state == RUNNING || (state == FILLING && release_ready);
    assign read_decision = reading && in_flight < set_point;

    always_ff @(posedge core_clk) begin
        if (core_reset) begin
            counted_lanes <= '0;
            word_entered <= 1'b0;
            entered <= '0;
            backlog <= '0;
            write_delay <= '0;
            written <= '0;
            written_gray <= '0;
            read_enable <= 1'b0;
            read_history <= '0;
            outstanding <= '0;
        end else begin
            if (arm_age == 4'(READ_LOOP - 1)) begin
                counted_lanes <= member;
            end
            word_entered <= counted_word;
            entered <= entered_next;
            backlog <= entered_next - gray_to_binary(read_gray_seen);
            write_delay <= {write_delay[WRITE_DELAY-2:0], word_entered};
            written <= written_next;
            written_gray <= binary_to_gray(written_next);
            read_enable <= read_decision;
            read_history <= {read_history[READ_LOOP-3:0], read_enable};
            outstanding <= outstanding + LOOP_BITS'(read_decision)
                - LOOP_BITS'(read_history[READ_LOOP-2]);
        end
    end

    // Transmit side
    logic [COUNT_BITS-1:0] written_gray_seen;
    logic [COUNT_BITS-1:0] written_seen;
    logic [COUNT_BITS-1:0] read_count;
    logic [COUNT_BITS-1:0] read_next;
    logic [COUNT_BITS-1:0] read_gray;
    logic [COUNT_BITS-1:0] available;
    logic [COUNT_BITS-1:0] start_threshold;
    logic [COUNT_BITS-1:0] written_next_seen;
    logic [2:0]            still_cycles;
    logic                  count_still;
    logic                  strobing;
    logic                  strobe_due;
    logic                  phase;
    logic                  strobe_next;

    for (genvar i = 0; i < COUNT_BITS; i++) begin : g_count_sync
        rtmr_sync_bit u_written (
            .clk(tx_clk),
            .d(written_gray[i]),
            .q(written_gray_seen[i])
        );

        rtmr_sync_bit u_read (
            .clk(core_clk),
            .d(read_gray[i]),
            .q(read_gray_seen[i])
        );
    end

    assign written_next_seen = gray_to_binary(written_gray_seen);
    assign count_still = still_cycles == 3'(LONE_WAIT);
    assign available = written_seen - read_count;
    assign start_threshold = rate_tx ? COUNT_BITS'(START_64G) : COUNT_BITS'(START_32G);
    assign strobe_due = rate_tx || phase;
    assign strobe_next = strobing && strobe_due && available != '0;
    assign read_next = read_count + COUNT_BITS'(strobe_next);

    always_ff @(posedge tx_clk) begin
        if (tx_reset) begin
            written_seen <= '0;
            still_cycles <= '0;
            read_count <= '0;
            read_gray <= '0;
            strobing <= 1'b0;
            phase <= 1'b0;
            tx_strobe <= 1'b0;
        end else begin
            written_seen <= written_next_seen;
            if (written_next_seen != written_seen) begin
                still_cycles <= '0;
            end else if (!count_still) begin
                still_cycles <= still_cycles + 3'd1;
            end
            read_count <= read_next;
            read_gray <= binary_to_gray(read_next);
            phase <= !phase;
            tx_strobe <= strobe_next;

            // Strobing ends only at a due strobe that finds no word. Ending on the last word seen
            // would leave a gap whenever the next one is still in the synchronizers.
            if (strobing) begin
                strobing <= !(strobe_due && available == '0);
            end else begin
                strobing <= available >= start_threshold || (available != '0 && count_still);
            end
        end
    end

    // Six-bit counts alias beyond 31 words in flight. The raw reset pin keeps the check off until
    // a reset has cleared the counts, whatever state the flops start in.
    always_ff @(posedge core_clk) begin
        if (core_rst_n_async && !core_reset) begin
            count_range_check: assert (backlog < COUNT_BITS'(32));
        end
    end

endmodule
