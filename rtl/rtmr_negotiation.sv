// Negotiation of the rewritten fields. For each direction the records of the masked lanes are
// compared in one registered stage: when all of them carry a record with one tag, the
// decision takes the AND of their usage fields with ALT_MASK, the details of the lowest
// masked lane and its vendor field or the override. Otherwise no decision is made and a
// mismatch is reported. The decision is then registered once for each side of the column.
module rtmr_negotiation (
    input  logic                 clk,
    input  logic                 rst_n,
    input  logic                 rst_n_pin,

    input  logic [1:0][7:0][47:0] record,
    input  logic [1:0][7:0][5:0]  tag,
    input  logic [1:0][7:0]       mask,
    input  logic [1:0]            running,

    input  logic [2:0]            alt_mask,
    input  logic [7:0]            vendor,
    input  logic                  vendor_override,

    output logic [1:0][22:0]      decision_west,
    output logic [1:0][22:0]      decision_east,
    output logic [1:0]            mismatch
);

    // Comparison of the masked lanes
    logic [1:0]       present;
    logic [1:0]       all_present;
    logic [1:0]       tags_equal;
    logic [1:0]       agree;
    logic [1:0][5:0]  lowest_tag;
    logic [1:0][4:0]  lowest_details;
    logic [1:0][7:0]  lowest_vendor;
    logic [1:0][2:0]  usage;
    logic [1:0][22:0] decision;

    always_comb begin
        for (int direction = 0; direction < 2; direction++) begin
            lowest_tag[direction] = '0;
            lowest_details[direction] = '0;
            lowest_vendor[direction] = '0;
            for (int lane = 7; lane >= 0; lane--) begin
                if (mask[direction][lane]) begin
                    lowest_tag[direction] = tag[direction][lane];
                    lowest_details[direction] = record[direction][lane][12:8];
                    lowest_vendor[direction] = record[direction][lane][7:0];
                end
            end

            present[direction] = 1'b0;
            all_present[direction] = 1'b1;
            tags_equal[direction] = 1'b1;
            usage[direction] = alt_mask;
            for (int lane = 0; lane < 8; lane++) begin
                if (mask[direction][lane]) begin
                    present[direction] |= record[direction][lane][47];
                    all_present[direction] &= record[direction][lane][47];
                    tags_equal[direction] &= tag[direction][lane] == lowest_tag[direction];
                    usage[direction] &= record[direction][lane][15:13];
                end
            end

            agree[direction] = present[direction] && all_present[direction]
                && tags_equal[direction];
            decision[direction] = '0;
            if (agree[direction]) begin
                decision[direction][22] = 1'b1;
                decision[direction][21:16] = lowest_tag[direction];
                decision[direction][15:13] = usage[direction];
                decision[direction][12:8] = lowest_details[direction];
                decision[direction][7:0] = vendor_override ? vendor : lowest_vendor[direction];
            end
        end
    end

    // Comparison register, then one decision register per side
    logic [1:0][22:0] compared;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            compared <= '0;
            mismatch <= '0;
            decision_west <= '0;
            decision_east <= '0;
        end else begin
            compared <= decision;
            mismatch <= present & ~agree;
            decision_west <= compared;
            decision_east <= compared;
        end
    end

    // Alignment of a running direction. Masked lanes that present records together carry one
    // tag. A lane one cycle late, as after a line fault, is no longer checked here: it costs a
    // mismatch in each of the two cycles, and the trace can freeze on it.
    logic [1:0]      presented_equal;
    logic [1:0][5:0] presented_tag;

    always_comb begin
        for (int direction = 0; direction < 2; direction++) begin
            presented_tag[direction] = '0;
            for (int lane = 7; lane >= 0; lane--) begin
                if (mask[direction][lane] && record[direction][lane][47]) begin
                    presented_tag[direction] = tag[direction][lane];
                end
            end

            presented_equal[direction] = 1'b1;
            for (int lane = 0; lane < 8; lane++) begin
                if (mask[direction][lane] && record[direction][lane][47]) begin
                    presented_equal[direction] &= tag[direction][lane] == presented_tag[direction];
                end
            end
        end
    end

    always_ff @(posedge clk) begin
        if (rst_n_pin && rst_n && running[0]) begin
            dn_tag_check: assert (presented_equal[0]);
        end
        if (rst_n_pin && rst_n && running[1]) begin
            up_tag_check: assert (presented_equal[1]);
        end
    end

endmodule
