// Equalization phase of the lane, from the TS1 records of both directions
module rtmr_eq_tracker (
    input  logic       clk,
    input  logic       rst,
    input  logic       dn_valid,
    input  logic [2:0] dn_kind,
    input  logic [1:0] dn_ec,
    input  logic       up_valid,
    input  logic [2:0] up_kind,
    input  logic [1:0] up_ec,
    output logic [1:0] phase,
    output logic       execute
);

    logic dn_ts1;
    logic up_ts1;

    // TS1 is kind 0 and modified TS1 kind 2
    assign dn_ts1 = dn_valid && (dn_kind == 3'd0 || dn_kind == 3'd2);
    assign up_ts1 = up_valid && (up_kind == 3'd0 || up_kind == 3'd2);

    // When both directions report in one cycle, dn is taken
    always_ff @(posedge clk) begin
        if (rst) begin
            phase <= 2'd0;
        end else if (dn_ts1) begin
            phase <= dn_ec;
        end else if (up_ts1) begin
            phase <= up_ec;
        end
    end

    // Phases 2 and 3 are execution
    assign execute = phase[1];

endmodule
