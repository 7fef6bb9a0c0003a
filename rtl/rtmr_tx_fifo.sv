// Transmit FIFO of one lane-direction, from the core clock to the transmit register.
// The core side writes every word of the modifier into one of FIFO_DEPTH entries, and the
// transmit side moves the oldest entry into the transmit register on each common strobe. A write
// into a full FIFO, or a strobe into an empty one after the first write since the arm, raises the
// core-side fault until the next arm.
module rtmr_tx_fifo #(
    parameter int FIFO_DEPTH = 16
) (
    input  logic        core_clk,
    input  logic        core_rst,
    input  logic        core_rst_n_pin,
    input  logic        scan_en,
    input  logic        arm,
    input  logic        write_valid,
    input  logic [63:0] write_data,
    input  logic [1:0]  write_sync_header,
    input  logic        write_block_start,
    output logic        fault,

    input  logic        tx_clk,
    input  logic        tx_rst,
    input  logic        strobe,
    output logic [63:0] tx_data,
    output logic [1:0]  tx_sync_header,
    output logic        tx_block_start,
    output logic        tx_valid
);

    localparam int INDEX_BITS = $clog2(FIFO_DEPTH);
    localparam int PTR_BITS = INDEX_BITS + 1;

    // Crossing registers
    logic [PTR_BITS-1:0] write_gray;
    logic [PTR_BITS-1:0] read_gray;
    logic                underflow_toggle;

    // Core side
    logic [PTR_BITS-1:0]   write_binary;
    logic [PTR_BITS-1:0]   write_binary_next;
    logic [PTR_BITS-1:0]   read_gray_sync;
    logic                  underflow_sync;
    logic                  underflow_delayed;
    logic                  underflow_seen;
    logic                  written_since_arm;
    logic                  full;
    logic                  write_now;
    logic [FIFO_DEPTH-1:0] entry_clock;
    logic [66:0]           entries [FIFO_DEPTH];

    for (genvar i = 0; i < PTR_BITS; i++) begin : g_read_pointer_sync
        rtmr_sync_bit u_sync (
            .clk(core_clk),
            .d(read_gray[i]),
            .q(read_gray_sync[i])
        );
    end

    rtmr_sync_bit u_underflow_sync (
        .clk(core_clk),
        .d(underflow_toggle),
        .q(underflow_sync)
    );

    assign full = write_gray
        == {~read_gray_sync[PTR_BITS-1:PTR_BITS-2], read_gray_sync[PTR_BITS-3:0]};
    assign write_now = write_valid && !full;
    assign write_binary_next = write_binary + 1'b1;

    // The toggle gets one register more than the transmit reset that crosses beside it, so a
    // transmit reset alone never shows here as an underflow. A strobe into an empty FIFO counts
    // only once a word has been written since the arm, because a lane that joins at an arm also
    // sees the strobes that drain the old members' FIFOs.
    always_ff @(posedge core_clk) begin
        if (core_rst) begin
            write_binary <= '0;
            write_gray <= '0;
            underflow_delayed <= 1'b0;
            underflow_seen <= 1'b0;
            written_since_arm <= 1'b0;
            fault <= 1'b0;
        end else begin
            if (write_now) begin
                write_binary <= write_binary_next;
                write_gray <= write_binary_next ^ (write_binary_next >> 1);
            end

            underflow_delayed <= underflow_sync;
            underflow_seen <= underflow_delayed;

            if (arm) begin
                written_since_arm <= 1'b0;
            end else if (write_now) begin
                written_since_arm <= 1'b1;
            end

            if (arm) begin
                fault <= 1'b0;
            end else if ((write_valid && full)
                || (written_since_arm && underflow_delayed != underflow_seen)) begin
                fault <= 1'b1;
            end
        end
    end

    // Entry storage
    for (genvar i = 0; i < FIFO_DEPTH; i++) begin : g_entry
        logic [66:0] stored;

        rtmr_clock_gate u_gate (
            .clk(core_clk),
            .enable(write_now && write_binary[INDEX_BITS-1:0] == INDEX_BITS'(i)),
            .scan_en(scan_en),
            .gated_clk(entry_clock[i])
        );

        always_ff @(posedge entry_clock[i]) begin
            stored <= {write_data, write_sync_header, write_block_start};
        end

        assign entries[i] = stored;
    end

    // Transmit side
    logic [PTR_BITS-1:0] read_binary;
    logic [PTR_BITS-1:0] read_binary_next;
    logic [PTR_BITS-1:0] write_gray_sync;
    logic                empty;
    logic                read_now;

    for (genvar i = 0; i < PTR_BITS; i++) begin : g_write_pointer_sync
        rtmr_sync_bit u_sync (
            .clk(tx_clk),
            .d(write_gray[i]),
            .q(write_gray_sync[i])
        );
    end

    assign empty = read_gray == write_gray_sync;
    assign read_now = strobe && !empty;
    assign read_binary_next = read_binary + 1'b1;

    always_ff @(posedge tx_clk) begin
        if (tx_rst) begin
            read_binary <= '0;
            read_gray <= '0;
            underflow_toggle <= 1'b0;
            tx_data <= 64'd0;
            tx_sync_header <= 2'd0;
            tx_block_start <= 1'b0;
            tx_valid <= 1'b0;
        end else begin
            if (read_now) begin
                read_binary <= read_binary_next;
                read_gray <= read_binary_next ^ (read_binary_next >> 1);
                {tx_data, tx_sync_header, tx_block_start} <= entries[read_binary[INDEX_BITS-1:0]];
                tx_valid <= 1'b1;
            end else begin
                tx_data <= 64'd0;
                tx_sync_header <= 2'd0;
                tx_block_start <= 1'b0;
                tx_valid <= 1'b0;
            end

            if (strobe && empty) begin
                underflow_toggle <= !underflow_toggle;
            end
        end
    end

    // Checks, off until the reset pin has cleared the pointers
    always_ff @(posedge core_clk) begin
        if (core_rst_n_pin && !core_rst) begin
            overflow_check: assert (!(write_valid && full));
        end
    end

endmodule
