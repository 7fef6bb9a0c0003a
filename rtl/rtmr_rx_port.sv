// Receive register at the PHY pins, with the receive side's activity level
module rtmr_rx_port (
    input  logic        clk,
    input  logic        rst,
    input  logic [63:0] pin_data,
    input  logic [1:0]  pin_sync_header,
    input  logic        pin_block_start,
    input  logic        pin_valid,
    output logic [63:0] data,
    output logic [1:0]  sync_header,
    output logic        block_start,
    output logic        valid,
    output logic        active,
    output logic        clock_toggle
);

    logic [2:0] recent_valid;

    always_ff @(posedge clk) begin
        data <= pin_data;
        sync_header <= pin_sync_header;
        block_start <= pin_block_start;
    end

    // Active while one of the last four words was valid, which holds at both rates
    always_ff @(posedge clk) begin
        if (rst) begin
            valid <= 1'b0;
            recent_valid <= '0;
            active <= 1'b0;
        end else begin
            valid <= pin_valid;
            recent_valid <= {recent_valid[1:0], valid};
            active <= valid || recent_valid != 3'b000;
        end
    end

    // Divided copy of the recovered clock, watched by the core side to find a stopped clock
    always_ff @(posedge clk) begin
        if (rst) begin
            clock_toggle <= 1'b0;
        end else begin
            clock_toggle <= !clock_toggle;
        end
    end

endmodule
