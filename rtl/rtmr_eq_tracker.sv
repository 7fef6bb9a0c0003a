// Equalization phase of the lane, from the TS1 records of both directions
// A direction moves the phase only with a TS1 whose EC repeats that of its previous TS1, so a
// single corrupted TS1 leaves the phase alone. Other records neither count nor break the run.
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

    logic       dn_ts1;
    logic       up_ts1;
    logic       dn_seen;
    logic       up_seen;
    logic [1:0] dn_last_ec;
    logic [1:0] up_last_ec;
    logic       dn_confirmed;
    logic       up_confirmed;

    // TS1 is kind 0 and modified TS1 kind 2
    assign dn_ts1 = dn_valid && (dn_kind == 3'd0 || dn_kind == 3'd2);
    assign up_ts1 = up_valid && (up_kind == 3'd0 || up_kind == 3'd2);

    // Last TS1 of each direction
    always_ff @(posedge clk) begin
        if (rst) begin
            dn_seen <= 1'b0;
            up_seen <= 1'b0;
        end else begin
            if (dn_ts1) begin
                dn_seen <= 1'b1;
            end
            if (up_ts1) begin
                up_seen <= 1'b1;
            end
        end
    end

    // The EC needs no reset, because it counts only once its direction has seen a TS1.
    always_ff @(posedge clk) begin
        if (dn_ts1) begin
            dn_last_ec <= dn_ec;
        end
        if (up_ts1) begin
            up_last_ec <= up_ec;
        end
    end

    assign dn_confirmed = dn_ts1 && dn_seen && dn_ec == dn_last_ec;
    assign up_confirmed = up_ts1 && up_seen && up_ec == up_last_ec;

    // When both directions confirm in one cycle, dn is taken
    always_ff @(posedge clk) begin
        if (rst) begin
            phase <= 2'd0;
        end else if (dn_confirmed) begin
            phase <= dn_ec;
        end else if (up_confirmed) begin
            phase <= up_ec;
        end
    end

    // Phases 2 and 3 are execution
    assign execute = phase[1];

endmodule
