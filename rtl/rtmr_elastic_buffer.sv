// Elastic buffer of one lane-direction, from the recovered clock to the core clock.
// The write side stores every receive slot, valid or not, from the first EIEOS after an arm that
// finds the buffer empty, which it marks with the arm's epoch. The core side flushes up to that
// mark, parks there and then reads one slot per common read enable. Reads pass through a SKP
// alignment stage that adds or drops the first AA word of a SKP ordered set on the held command.
module rtmr_elastic_buffer #(
    parameter int EB_DEPTH = 16
) (
    input  logic        write_clk,
    input  logic        write_rst,
    input  logic        scan_en,
    input  logic [63:0] rx_data,
    input  logic [1:0]  rx_sync_header,
    input  logic        rx_block_start,
    input  logic        rx_valid,
    input  logic        rx_active,
    input  logic        rx_clock_toggle,

    input  logic        core_clk,
    input  logic        read_rst,
    input  logic        core_rst_n_pin,
    input  logic        pipeline_rst,
    input  logic        arm,
    input  logic        member,
    input  logic        read,
    input  logic [1:0]  skp_command,
    output logic [4:0]  fill,
    output logic        ready,
    output logic        started,
    output logic        fault,

    output logic        word_valid,
    output logic [63:0] word_data,
    output logic [1:0]  word_sync_header,
    output logic        word_block_start,
    output logic        word_start
);

    localparam int SLOT_BITS = $clog2(EB_DEPTH);
    localparam int PTR_BITS = SLOT_BITS + 2;
    localparam logic [PTR_BITS-1:0] DEPTH = PTR_BITS'(EB_DEPTH);
    localparam logic [SLOT_BITS-1:0] LAST_SLOT = SLOT_BITS'(EB_DEPTH - 1);

    typedef struct packed {
        logic [63:0] data;
        logic [1:0]  sync_header;
        logic        block_start;
        logic        valid;
        logic        start_mark;
        logic        epoch;
    } slot_t;

    typedef struct packed {
        logic [63:0] data;
        logic [1:0]  sync_header;
        logic        block_start;
        logic        start;
    } word_t;

    typedef enum logic [1:0] {
        WRITE_IDLE,
        WRITE_SEEK,
        WRITE_RUN
    } write_mode_t;

    function automatic logic [PTR_BITS-1:0] to_gray(input logic [PTR_BITS-1:0] value);
        return value ^ (value >> 1);
    endfunction

    function automatic logic [PTR_BITS-1:0] from_gray(input logic [PTR_BITS-1:0] value);
        logic [PTR_BITS-1:0] result;
        result[PTR_BITS-1] = value[PTR_BITS-1];
        for (int i = PTR_BITS - 2; i >= 0; i--) begin
            result[i] = result[i+1] ^ value[i];
        end
        return result;
    endfunction

    // Crossing registers
    logic                epoch;
    logic [PTR_BITS-1:0] read_gray;
    logic [PTR_BITS-1:0] write_gray;
    logic                overflow;

    // Write side
    logic                 arm_sync;
    logic                 arm_seen;
    write_mode_t          write_mode;
    logic [PTR_BITS-1:0]  write_binary;
    logic [PTR_BITS-1:0]  trail_binary;
    logic [SLOT_BITS-1:0] write_slot;
    logic [PTR_BITS-1:0]  read_gray_sync;
    logic                 arm_change;
    logic                 seeking;
    logic                 writing;
    logic                 drained;
    logic                 full;
    logic                 eieos;
    logic                 write_enable;
    logic                 start_mark;
    logic [PTR_BITS-1:0]  write_binary_next;
    slot_t                write_word;
    logic [EB_DEPTH-1:0]  slot_write;
    logic [EB_DEPTH-1:0]  slot_clock;
    slot_t                slot_words [EB_DEPTH];

    rtmr_sync_bit u_arm_sync (
        .clk(write_clk),
        .d(epoch),
        .q(arm_sync)
    );

    for (genvar i = 0; i < PTR_BITS; i++) begin : g_read_pointer_sync
        rtmr_sync_bit u_sync (
            .clk(write_clk),
            .d(read_gray[i]),
            .q(read_gray_sync[i])
        );
    end

    // Nothing is written while seeking, and the start slot waits for an EIEOS that finds the
    // buffer empty. An EIEOS that comes while the core side still flushes the old slots is
    // skipped, because the new stream would pile up behind them and overflow the early lanes.
    assign arm_change = arm_sync != arm_seen;
    assign seeking = arm_change || write_mode == WRITE_SEEK;
    assign writing = start_mark || (write_mode == WRITE_RUN && !arm_change);
    assign drained = write_gray == read_gray_sync;

    // The trail pointer runs EB_DEPTH slots behind the write pointer, so a Gray compare with the
    // synchronized read pointer finds a full buffer at any depth.
    assign full = to_gray(trail_binary) == read_gray_sync;
    assign eieos = rx_valid && rx_block_start && rx_sync_header == 2'b01 && rx_data[7:0] == 8'h00;
    assign write_enable = writing && !full;
    assign start_mark = seeking && drained && eieos;
    assign write_binary_next = write_binary + 1'b1;
    assign write_word = {rx_data, rx_sync_header, rx_block_start, rx_valid, start_mark, arm_sync};

    always_ff @(posedge write_clk) begin
        if (write_rst) begin
            arm_seen <= 1'b0;
            write_mode <= WRITE_IDLE;
            overflow <= 1'b0;
            write_binary <= '0;
            write_gray <= '0;
            trail_binary <= -DEPTH;
            write_slot <= '0;
        end else begin
            arm_seen <= arm_sync;

            if (writing && full) begin
                write_mode <= WRITE_IDLE;
            end else if (start_mark) begin
                write_mode <= WRITE_RUN;
            end else if (arm_change) begin
                write_mode <= WRITE_SEEK;
            end

            if (writing && full) begin
                overflow <= 1'b1;
            end else if (arm_change) begin
                overflow <= 1'b0;
            end

            if (write_enable) begin
                write_binary <= write_binary_next;
                write_gray <= to_gray(write_binary_next);
                trail_binary <= trail_binary + 1'b1;
                write_slot <= (write_slot == LAST_SLOT) ? '0 : write_slot + 1'b1;
            end
        end
    end

    // Slot storage
    for (genvar i = 0; i < EB_DEPTH; i++) begin : g_slot
        assign slot_write[i] = write_enable && write_slot == SLOT_BITS'(i);

        rtmr_clock_gate u_gate (
            .clk(write_clk),
            .enable(slot_write[i]),
            .scan_en(scan_en),
            .gated_clk(slot_clock[i])
        );

        slot_t stored;

        always_ff @(posedge slot_clock[i]) begin
            stored <= write_word;
        end

        assign slot_words[i] = stored;
    end

    // Core side
    logic                 flushing;
    logic [PTR_BITS-1:0]  read_binary;
    logic [SLOT_BITS-1:0] read_slot;
    logic [PTR_BITS-1:0]  write_gray_sync;
    logic [PTR_BITS-1:0]  write_view;
    logic                 write_moved;
    logic                 overflow_sync;
    logic                 active_sync;
    logic                 active_seen;
    logic                 draining;
    logic [PTR_BITS-1:0]  drain_mark;
    logic                 toggle_sync;
    logic                 toggle_seen;
    logic [2:0]           quiet_cycles;
    logic                 clock_running;
    logic                 underflow;
    logic                 empty;
    slot_t                head;
    logic                 head_is_start;
    logic                 discard;
    logic                 read_request;
    logic                 read_now;
    logic [PTR_BITS-1:0]  read_binary_next;
    logic [PTR_BITS-1:0]  fill_slots;

    for (genvar i = 0; i < PTR_BITS; i++) begin : g_write_pointer_sync
        rtmr_sync_bit u_sync (
            .clk(core_clk),
            .d(write_gray[i]),
            .q(write_gray_sync[i])
        );
    end

    rtmr_sync_bit u_overflow_sync (
        .clk(core_clk),
        .d(overflow),
        .q(overflow_sync)
    );

    rtmr_sync_bit u_active_sync (
        .clk(core_clk),
        .d(rx_active),
        .q(active_sync)
    );

    // A stopped recovered clock freezes every write-side flop, valid and active included, so the
    // clock's divided copy must keep changing for the lane to stay ready.
    rtmr_sync_bit u_toggle_sync (
        .clk(core_clk),
        .d(rx_clock_toggle),
        .q(toggle_sync)
    );

    assign clock_running = quiet_cycles != 3'd7;

    assign empty = write_view == read_binary;
    assign head = slot_words[read_slot];
    assign head_is_start = head.start_mark && head.epoch == epoch;
    assign discard = !arm && flushing && !empty && !head_is_start;
    assign read_request = !arm && !read_rst && started && member && read;
    assign read_now = read_request && !empty;
    assign read_binary_next = read_binary + 1'b1;
    assign fill_slots = write_view - read_binary;

    always_ff @(posedge core_clk) begin
        if (read_rst) begin
            epoch <= 1'b0;
            flushing <= 1'b0;
            started <= 1'b0;
            underflow <= 1'b0;
            read_binary <= '0;
            read_gray <= '0;
            read_slot <= '0;
            write_view <= '0;
            write_moved <= 1'b0;
            toggle_seen <= 1'b0;
            quiet_cycles <= 3'd7;
            active_seen <= 1'b0;
            draining <= 1'b0;
            drain_mark <= '0;
            fill <= '0;
            ready <= 1'b0;
            fault <= 1'b0;
        end else begin
            // One register after the synchronizer keeps a receive reset, which crosses in two
            // flops, ahead of the pointer jump that it causes.
            write_view <= from_gray(write_gray_sync);
            write_moved <= from_gray(write_gray_sync) != write_view;

            if (arm) begin
                epoch <= !epoch;
                flushing <= 1'b1;
                started <= 1'b0;
                underflow <= 1'b0;
            end else begin
                if (flushing && !empty && head_is_start) begin
                    flushing <= 1'b0;
                    started <= 1'b1;
                end
                if (read_request && empty) begin
                    underflow <= 1'b1;
                end
            end

            if (discard || read_now) begin
                read_binary <= read_binary_next;
                read_gray <= to_gray(read_binary_next);
                read_slot <= (read_slot == LAST_SLOT) ? '0 : read_slot + 1'b1;
            end

            // Receive clock watch
            toggle_seen <= toggle_sync;
            if (toggle_sync != toggle_seen) begin
                quiet_cycles <= 3'd0;
            end else if (clock_running) begin
                quiet_cycles <= quiet_cycles + 1'b1;
            end

            // Drain after the last valid word. The write pointer crosses as fast as the activity
            // level, which falls four receive cycles after the last valid slot, so every valid
            // slot lies below the write pointer seen at the fall. The lane stays ready until it
            // has read up to there, or an early lane of a skewed direction would leave the mask
            // with the last words before electrical idle still in its buffer.
            active_seen <= active_sync;
            if (active_seen && !active_sync) begin
                draining <= 1'b1;
                drain_mark <= write_view;
            end else if (read_binary == drain_mark || !member) begin
                draining <= 1'b0;
            end

            // Status. The fill is held while the write pointer stands still: a stopped recovered
            // clock would otherwise show a falling fill for about 8 cycles before the clock watch
            // takes the lane out of the mask, and pacing would take SKP adds from it.
            if (write_moved) begin
                fill <= fill_slots[4:0];
            end
            ready <= (active_sync || active_seen || draining) && clock_running && !overflow_sync
                && !underflow;
            fault <= overflow_sync || underflow;
        end
    end

    // Read stage
    logic  read_loaded;
    logic  read_slot_valid;
    word_t read_word;

    always_ff @(posedge core_clk) begin
        if (pipeline_rst) begin
            read_loaded <= 1'b0;
        end else begin
            read_loaded <= read_now;
        end
    end

    always_ff @(posedge core_clk) begin
        if (read_now) begin
            read_word <= {head.data, head.sync_header, head.block_start, head.start_mark};
            read_slot_valid <= head.valid;
        end
    end

    // SKP alignment
    logic       read_present;
    logic       pending_start;
    logic       skp_first;
    logic       drop_word;
    logic       add_word;
    logic [1:0] incoming_count;
    word_t      incoming;
    word_t      incoming_copy;
    logic [1:0] queue_count;
    word_t      queue_words [2];
    logic       output_valid;

    assign read_present = read_loaded && read_slot_valid;
    assign skp_first = read_present && read_word.block_start && read_word.sync_header == 2'b01
        && read_word.data[7:0] == 8'hAA;
    assign drop_word = skp_first && skp_command == 2'b10;
    assign add_word = skp_first && skp_command == 2'b01;

    always_comb begin
        incoming = read_word;
        if (pending_start) begin
            incoming.block_start = 1'b1;
            incoming.sync_header = 2'b01;
        end
        incoming_copy = incoming;
        incoming_copy.block_start = 1'b0;
        incoming_copy.start = 1'b0;

        if (!read_present || drop_word) begin
            incoming_count = 2'd0;
        end else if (add_word) begin
            incoming_count = 2'd2;
        end else begin
            incoming_count = 2'd1;
        end
    end

    assign output_valid = queue_count != 2'd0 || incoming_count != 2'd0;

    always_ff @(posedge core_clk) begin
        if (pipeline_rst) begin
            pending_start <= 1'b0;
            queue_count <= 2'd0;
            word_valid <= 1'b0;
        end else begin
            if (drop_word) begin
                pending_start <= 1'b1;
            end else if (read_present) begin
                pending_start <= 1'b0;
            end

            if (output_valid) begin
                queue_count <= queue_count + incoming_count - 1'b1;
            end
            word_valid <= output_valid;
        end
    end

    always_ff @(posedge core_clk) begin
        if (queue_count == 2'd0) begin
            {word_data, word_sync_header, word_block_start, word_start} <= incoming;
        end else begin
            {word_data, word_sync_header, word_block_start, word_start} <= queue_words[0];
        end

        case (queue_count)
            2'd0: begin
                queue_words[0] <= incoming_copy;
            end
            2'd1: begin
                queue_words[0] <= incoming;
                queue_words[1] <= incoming_copy;
            end
            default: begin
                queue_words[0] <= queue_words[1];
                queue_words[1] <= incoming;
            end
        endcase
    end

    // Checks
    always_ff @(posedge core_clk) begin
        if (core_rst_n_pin && !read_rst) begin
            fill_bound_check: assert (fill_slots <= DEPTH);
        end
        if (core_rst_n_pin && !pipeline_rst) begin
            queue_bound_check: assert (!(queue_count == 2'd2 && incoming_count == 2'd2));
        end
    end

endmodule
