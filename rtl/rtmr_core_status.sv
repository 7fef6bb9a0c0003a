// Event counters and the read multiplexer of the core registers
module rtmr_core_status (
    input  logic                clk,
    input  logic                rst_n,

    input  logic [1:0][7:0]     mask,
    input  logic [1:0]          running,
    input  logic [1:0]          waiting,
    input  logic [1:0]          late_start,
    input  logic [1:0]          mismatch,

    input  logic [7:0][1:0]     eq_phase,
    input  logic [7:0]          eq_execute,
    input  logic [1:0][7:0]     frame_error,
    input  logic [1:0][7:0]     decision_miss,
    input  logic [1:0][7:0]     tx_fault,

    input  logic                trace_armed,
    input  logic                trace_frozen,
    input  logic                trace_mismatch_frozen,
    input  logic [15:0][6:0]    trace_write_ptr,
    input  logic [15:0]         trace_wrapped,

    input  logic [5:0]          read_index,
    output logic [31:0]         read_data
);

    localparam logic [5:0] INDEX_LANE_STATUS = 6'h08;
    localparam logic [5:0] INDEX_EQ_STATUS = 6'h09;
    localparam logic [5:0] INDEX_EVENTS = 6'h0A;
    localparam logic [5:0] INDEX_TRACE_STATUS = 6'h0C;

    function automatic logic [7:0] saturate(input logic [8:0] sum);
        return sum[8] ? 8'hFF : sum[7:0];
    endfunction

    // Tag mismatches and late starts
    logic [1:0][7:0] mismatch_count;
    logic [7:0]      late_count;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            mismatch_count <= '0;
            late_count <= '0;
        end else begin
            for (int direction = 0; direction < 2; direction++) begin
                mismatch_count[direction] <= saturate({1'b0, mismatch_count[direction]}
                    + 9'(mismatch[direction]));
            end
            late_count <= saturate({1'b0, late_count} + 9'(late_start[0]) + 9'(late_start[1]));
        end
    end

    // Lane events: every framing error, decision miss and new tx fault of every lane-direction
    // counts once, summed over two pipeline stages before the counter
    logic [1:0][7:0] tx_fault_previous;
    logic [7:0][2:0] lane_events;
    logic [1:0][4:0] side_events;
    logic [5:0]      total_events;
    logic [7:0]      lane_event_count;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            tx_fault_previous <= '0;
            lane_events <= '0;
            side_events <= '0;
            total_events <= '0;
            lane_event_count <= '0;
        end else begin
            tx_fault_previous <= tx_fault;
            for (int lane = 0; lane < 8; lane++) begin
                lane_events[lane] <= 3'(frame_error[0][lane]) + 3'(decision_miss[0][lane])
                    + 3'(tx_fault[0][lane] && !tx_fault_previous[0][lane])
                    + 3'(frame_error[1][lane]) + 3'(decision_miss[1][lane])
                    + 3'(tx_fault[1][lane] && !tx_fault_previous[1][lane]);
            end
            for (int side = 0; side < 2; side++) begin
                side_events[side] <= 5'(lane_events[4*side]) + 5'(lane_events[4*side+1])
                    + 5'(lane_events[4*side+2]) + 5'(lane_events[4*side+3]);
            end
            total_events <= 6'(side_events[0]) + 6'(side_events[1]);
            lane_event_count <= saturate({1'b0, lane_event_count} + 9'(total_events));
        end
    end

    // Register read, in two stages
    logic [31:0] register_word;
    logic [7:0]  pointer_word;
    logic [31:0] lane_status;
    logic [31:0] eq_status;
    logic [31:0] events;

    always_comb begin
        lane_status = {12'b0, waiting[1], waiting[0], running[1], running[0], mask[1], mask[0]};
        eq_status = '0;
        for (int lane = 0; lane < 8; lane++) begin
            eq_status[3*lane +: 3] = {eq_execute[lane], eq_phase[lane]};
        end
        events = {lane_event_count, late_count, mismatch_count[1], mismatch_count[0]};
    end

    always_ff @(posedge clk) begin
        pointer_word <= {trace_wrapped[read_index[3:0]], trace_write_ptr[read_index[3:0]]};
        case (read_index)
            INDEX_LANE_STATUS: register_word <= lane_status;
            INDEX_EQ_STATUS: register_word <= eq_status;
            INDEX_EVENTS: register_word <= events;
            INDEX_TRACE_STATUS: register_word <= {29'b0, trace_mismatch_frozen, trace_frozen, trace_armed};
            default: register_word <= '0;
        endcase
        read_data <= read_index[5] ? {24'b0, pointer_word} : register_word;
    end

endmodule
