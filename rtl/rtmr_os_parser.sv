// Ordered-set parser of one lane-direction.
// It follows block starts, checks the framing of the current rate and marks the words of each
// TS1 and TS2 for the modifier. After the last word of a TS1, TS2, SKP or EIEOS the record
// register holds the field record for one cycle, tagged with the number of words from the first
// word read after an arm (the buffer's start mark) to the ordered set's first word.
module rtmr_os_parser (
    input  logic        clk,
    input  logic        rst,
    input  logic        rate,

    input  logic        in_valid,
    input  logic [63:0] in_data,
    input  logic [1:0]  in_sync_header,
    input  logic        in_block_start,
    input  logic        in_start,

    output logic        out_valid,
    output logic [63:0] out_data,
    output logic [1:0]  out_sync_header,
    output logic        out_block_start,
    output logic        out_start,
    output logic        out_first,
    output logic        out_second,
    output logic        out_record,
    output logic        out_equalization,
    output logic        out_modified,
    output logic [5:0]  out_tag,

    output logic [47:0] record,
    output logic [5:0]  record_tag,
    output logic        frame_error
);

    localparam logic [2:0] KIND_SKP = 3'd4;
    localparam logic [2:0] KIND_EIEOS = 3'd5;

    // Symbols of the current word, 8 to 15 for a second word
    logic [7:0] symbol [8];

    always_comb begin
        for (int i = 0; i < 8; i++) begin
            symbol[i] = in_data[8*i +: 8];
        end
    end

    // Block state
    logic [4:0]  remaining;
    logic        in_skp;
    logic        block_recorded;
    logic        block_training;
    logic        block_equalization;
    logic        block_modified;
    logic [2:0]  block_kind;
    logic [15:0] first_fields;
    logic [5:0]  word_count;
    logic [5:0]  block_tag;

    logic ordered_set;
    logic is_ts1;
    logic is_ts2;
    logic is_skp_end;
    logic training_start;
    logic modified_start;
    logic eieos_start;
    logic skp_start;
    logic block_due;
    logic skp_record;
    logic second_word;

    logic [5:0] word_position;
    logic [5:0] word_tag;

    assign ordered_set = in_block_start && in_sync_header == 2'b01;
    assign is_ts1 = symbol[0] == 8'h1E;
    assign is_ts2 = symbol[0] == 8'h2D;
    assign is_skp_end = symbol[0] == 8'hE1;
    assign training_start = ordered_set && (is_ts1 || is_ts2);
    assign modified_start = symbol[5][7:6] == 2'b11;
    assign eieos_start = ordered_set && symbol[0] == 8'h00;
    assign skp_start = ordered_set && (symbol[0] == 8'hAA || is_skp_end);
    assign block_due = remaining == 5'd0 && !in_skp;

    // A SKP ends with its E1 word, which may also be its first
    assign skp_record = in_valid && is_skp_end && (in_block_start ? ordered_set : in_skp);
    assign second_word = in_valid && !in_block_start && !in_skp && remaining == 5'd1
        && block_recorded;

    // Tags count words, not block starts, so a framing error in one lane leaves its tags in step
    // with the other aligned lanes and costs only the ordered sets that it breaks.
    assign word_position = in_start ? 6'd0 : word_count;
    assign word_tag = (in_start || in_block_start) ? word_position : block_tag;

    always_ff @(posedge clk) begin
        if (rst) begin
            remaining <= 5'd0;
            in_skp <= 1'b0;
            block_recorded <= 1'b0;
            block_training <= 1'b0;
            block_equalization <= 1'b0;
            block_modified <= 1'b0;
            block_kind <= 3'd0;
            first_fields <= 16'd0;
            word_count <= 6'd0;
            block_tag <= 6'd0;
        end else if (in_valid) begin
            if (in_block_start) begin
                in_skp <= skp_start && !is_skp_end;
                if (!ordered_set) begin
                    remaining <= rate ? 5'd31 : 5'd1;
                end else if (skp_start) begin
                    remaining <= 5'd0;
                end else begin
                    remaining <= 5'd1;
                end
                block_recorded <= training_start || eieos_start;
                block_training <= training_start;
                block_equalization <= training_start && is_ts1;
                block_modified <= training_start && modified_start;
                block_kind <= training_start ? {1'b0, modified_start, is_ts2} : KIND_EIEOS;
                if (training_start) begin
                    first_fields <= {symbol[4][7], symbol[4][1:0], symbol[6][1:0], symbol[6][7],
                        symbol[6][6:3], symbol[7][5:0]};
                end else begin
                    first_fields <= 16'd0;
                end
            end else if (in_skp) begin
                in_skp <= !is_skp_end;
            end else if (remaining != 5'd0) begin
                remaining <= remaining - 1'b1;
            end

            word_count <= word_position + 1'b1;
            block_tag <= word_tag;
        end
    end

    // Record register
    always_ff @(posedge clk) begin
        if (rst) begin
            record <= 48'd0;
            record_tag <= 6'd0;
        end else if (skp_record) begin
            record <= {1'b1, KIND_SKP, 44'd0};
            record_tag <= word_tag;
        end else if (second_word) begin
            record[47] <= 1'b1;
            record[46:44] <= block_kind;
            record[43:28] <= first_fields;
            record[27:16] <= block_training ? {symbol[0][5:0], symbol[1][5:0]} : 12'd0;
            record[15:0] <= block_modified ? {symbol[2][2:0], symbol[2][7:3], symbol[4]} : 16'd0;
            record_tag <= word_tag;
        end else begin
            record <= 48'd0;
            record_tag <= 6'd0;
        end
    end

    // Framing. The stream's first word after an arm may cut an old block short, which is no
    // framing error.
    always_ff @(posedge clk) begin
        if (rst) begin
            frame_error <= 1'b0;
        end else begin
            frame_error <= in_valid && (in_block_start ? !block_due && !in_start : block_due);
        end
    end

    // Word and marks to the modifier
    always_ff @(posedge clk) begin
        if (rst) begin
            out_valid <= 1'b0;
        end else begin
            out_valid <= in_valid;
        end
    end

    always_ff @(posedge clk) begin
        out_data <= in_data;
        out_sync_header <= in_sync_header;
        out_block_start <= in_block_start;
        out_start <= in_start;
        out_first <= training_start;
        out_second <= second_word && block_training;
        out_record <= skp_record || second_word;
        out_equalization <= in_block_start ? training_start && is_ts1 : block_equalization;
        out_modified <= in_block_start ? training_start && modified_start : block_modified;
        out_tag <= word_tag;
    end

endmodule
