// Reset synchronizer, asserted at once and released after two edges
module rtmr_reset_sync (
    input  logic clk,
    input  logic rst_n_in,
    input  logic test_mode,
    output logic rst_n_out
);

    logic stage_1;
    logic stage_2;

    always_ff @(posedge clk or negedge rst_n_in) begin
        if (!rst_n_in) begin
            stage_1 <= 1'b0;
            stage_2 <= 1'b0;
        end else begin
            stage_1 <= 1'b1;
            stage_2 <= stage_1;
        end
    end

    // Test bypass from kit cells, so that case analysis on test_mode cuts the raw reset from the
    // functional logic instead of synthesis folding the select into it
    logic test_mode_n;

    INVx2_ASAP7_75t_R u_bypass_inverter (
        .A(test_mode),
        .Y(test_mode_n)
    );

    AO22x2_ASAP7_75t_R u_bypass (
        .A1(stage_2),
        .A2(test_mode_n),
        .B1(rst_n_in),
        .B2(test_mode),
        .Y(rst_n_out)
    );

endmodule
