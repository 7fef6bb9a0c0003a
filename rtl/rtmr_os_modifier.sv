// Ordered-set modifier of one lane-direction.
// Every word waits a fixed HOLD_CYCLES after the parser, long enough for the decision on its own
// ordered set to come back from the column, and is then rewritten in one apply stage. A modified
// TS1 or TS2 takes the alternate-protocol and vendor fields of the decision with its tag, and in
// execution a TS1 or modified TS1 takes the equalization values that the lane holds at its first
// word.
module rtmr_os_modifier (
    input  logic        clk,
    input  logic        rst,
    input  logic        core_rst_n_pin,
    input  logic        execute,
    input  logic [21:0] equalization,
    input  logic [22:0] decision,

    input  logic        in_valid,
    input  logic [63:0] in_data,
    input  logic [1:0]  in_sync_header,
    input  logic        in_block_start,
    input  logic        in_start,
    input  logic        in_first,
    input  logic        in_second,
    input  logic        in_record,
    input  logic        in_equalization,
    input  logic        in_modified,
    input  logic [5:0]  in_tag,

    output logic        out_valid,
    output logic [63:0] out_data,
    output logic [1:0]  out_sync_header,
    output logic        out_block_start,
    output logic        decision_miss
);

    localparam int HOLD_CYCLES = 9;

    typedef struct packed {
        logic [63:0] data;
        logic [1:0]  sync_header;
        logic        block_start;
        logic        first;
        logic        second;
        logic        record;
        logic        equalization;
        logic        modified;
        logic [5:0]  tag;
    } held_t;

    typedef struct packed {
        logic [5:0] tag;
        logic [2:0] usage;
        logic [4:0] details;
        logic [7:0] vendor;
    } entry_t;

    typedef struct packed {
        logic   valid;
        entry_t fields;
    } decision_t;

    // Hold
    logic [HOLD_CYCLES-1:0] hold_valid;
    held_t                  hold_words [HOLD_CYCLES];

    always_ff @(posedge clk) begin
        if (rst) begin
            hold_valid <= '0;
        end else begin
            hold_valid <= {hold_valid[HOLD_CYCLES-2:0], in_valid};
        end
    end

    always_ff @(posedge clk) begin
        hold_words[0] <= {in_data, in_sync_header, in_block_start, in_first, in_second, in_record,
            in_equalization, in_modified, in_tag};
        for (int i = 1; i < HOLD_CYCLES; i++) begin
            hold_words[i] <= hold_words[i-1];
        end
    end

    // Decision table, indexed by the low tag bits
    logic [7:0] entry_valid;
    entry_t     decision_table [8];
    decision_t  decision_in;

    assign decision_in = decision;

    // Apply
    held_t       current;
    logic        current_valid;
    logic        first_now;
    logic        second_now;
    logic        record_now;
    logic        restart;
    entry_t      entry;
    logic        decided;
    logic        execute_held;
    logic [11:0] coefficients_held;
    logic        first_parity;
    logic        first_parity_next;
    logic        rewrite_first;
    logic        rewrite_second;
    logic        rewrite_decision;
    logic [7:0]  symbol [8];
    logic [6:0]  low_symbol_9;
    logic [63:0] applied;

    assign current = hold_words[HOLD_CYCLES-1];
    assign current_valid = hold_valid[HOLD_CYCLES-1];
    assign first_now = current_valid && current.first;
    assign second_now = current_valid && current.second;
    assign record_now = current_valid && current.record;
    assign restart = in_valid && in_start;
    assign entry = decision_table[current.tag[2:0]];
    assign decided = entry_valid[current.tag[2:0]] && entry.tag == current.tag;

    // Every ordered set that gave a record spends the entry of its tag with its last word, so no
    // decision outlives its ordered set. A decision waits at most four cycles for that word, while
    // the next ordered set on its entry is eight words away. Tags restart at the start word, and
    // decisions still stored then belong to the run before, so the start word clears the table.
    always_ff @(posedge clk) begin
        if (rst || restart) begin
            entry_valid <= '0;
        end else begin
            if (record_now && decided) begin
                entry_valid[current.tag[2:0]] <= 1'b0;
            end
            if (decision_in.valid) begin
                entry_valid[decision_in.fields.tag[2:0]] <= 1'b1;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (decision_in.valid) begin
            decision_table[decision_in.fields.tag[2:0]] <= decision_in.fields;
        end
    end

    // Mode and coefficients are taken at the first word and kept for the second, so one TS1
    // never mixes two EQ values
    assign rewrite_first = first_now && execute && current.equalization;
    assign rewrite_second = second_now && execute_held && current.equalization;
    assign rewrite_decision = second_now && current.modified && decided;

    always_comb begin
        for (int i = 0; i < 8; i++) begin
            symbol[i] = current.data[8*i +: 8];
        end
        low_symbol_9 = 7'd0;

        // Symbols 6 and 7
        if (rewrite_first) begin
            symbol[6] = {1'b1, equalization[3:0], symbol[6][2:0]};
            symbol[7] = {symbol[7][7:6], equalization[9:4]};
        end

        // Taken before the second word's rewrites, which never act on a first word, to keep the
        // decision lookup out of this path
        first_parity_next = ^{symbol[6], symbol[7]};

        // Symbols 8 to 15, which a second word carries in the byte lanes of 0 to 7
        if (rewrite_second) begin
            symbol[0] = {symbol[0][7:6], coefficients_held[5:0]};
            low_symbol_9 = {symbol[1][6], coefficients_held[11:6]};
            symbol[1] = {^{first_parity, symbol[0], low_symbol_9}, low_symbol_9};
        end
        if (rewrite_decision) begin
            symbol[2] = {entry.details, entry.usage};
            symbol[4] = entry.vendor;
            symbol[7] = symbol[2] ^ symbol[3] ^ symbol[4] ^ symbol[5] ^ symbol[6];
        end

        for (int i = 0; i < 8; i++) begin
            applied[8*i +: 8] = symbol[i];
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            execute_held <= 1'b0;
            coefficients_held <= 12'd0;
            first_parity <= 1'b0;
            out_valid <= 1'b0;
            decision_miss <= 1'b0;
        end else begin
            if (first_now) begin
                execute_held <= execute;
                coefficients_held <= equalization[21:10];
                first_parity <= first_parity_next;
            end
            out_valid <= current_valid;
            decision_miss <= second_now && current.modified && !decided;
        end
    end

    always_ff @(posedge clk) begin
        out_data <= applied;
        out_sync_header <= current.sync_header;
        out_block_start <= current.block_start;
    end

    // Checks. The table is cleared at the start word only once every word of the run before has
    // been applied. The raw reset pin keeps the check off until a reset has cleared the pipeline,
    // whatever state the flops start in.
    always_ff @(posedge clk) begin
        if (core_rst_n_pin && !rst) begin
            start_check: assert (!(restart && hold_valid != '0));
        end
    end

endmodule
