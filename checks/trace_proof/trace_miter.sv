// Release 1.1's trace (rtmr_trace_1_1) against rtl/rtmr_trace.sv, on shared inputs
module trace_miter #(
    parameter bit INVARIANTS = 1'b1
) (
    input  logic               clk,
    input  logic               rst_n,
    input  logic [15:0][47:0]  record,
    input  logic               arm_command,
    input  logic               trigger_command,
    input  logic               skp_filter,
    input  logic               repeat_filter,
    input  logic               event_trigger,
    input  logic [1:0]         trigger_ec,
    input  logic [2:0]         trigger_kind,
    input  logic               mismatch_trigger,
    input  logic [1:0]         mismatch,
    input  logic               read_request,
    input  logic [3:0]         read_sram,
    input  logic [6:0]         read_entry,
    input  logic [15:0][63:0]  sram_rd
);

    typedef struct packed {
        logic              armed;
        logic              frozen;
        logic              mismatch_frozen;
        logic [15:0][6:0]  write_ptr;
        logic [15:0]       wrapped;
        logic              read_done;
        logic [63:0]       read_data;
        logic [15:0]       sram_ce;
        logic [15:0]       sram_we;
        logic [15:0][6:0]  sram_addr;
        logic [15:0][63:0] sram_wd;
    } trace_outputs_t;

    trace_outputs_t release_1_1;
    trace_outputs_t release_1_2;

    rtmr_trace_1_1 u_release_1_1 (
        .clk, .rst_n, .record, .arm_command, .trigger_command, .skp_filter, .repeat_filter,
        .event_trigger, .trigger_ec, .trigger_kind, .mismatch_trigger, .mismatch,
        .read_request, .read_sram, .read_entry, .sram_rd,
        .armed(release_1_1.armed),
        .frozen(release_1_1.frozen),
        .mismatch_frozen(release_1_1.mismatch_frozen),
        .write_ptr(release_1_1.write_ptr),
        .wrapped(release_1_1.wrapped),
        .read_done(release_1_1.read_done),
        .read_data(release_1_1.read_data),
        .sram_ce(release_1_1.sram_ce),
        .sram_we(release_1_1.sram_we),
        .sram_addr(release_1_1.sram_addr),
        .sram_wd(release_1_1.sram_wd)
    );

    rtmr_trace u_release_1_2 (
        .clk, .rst_n, .record, .arm_command, .trigger_command, .skp_filter, .repeat_filter,
        .event_trigger, .trigger_ec, .trigger_kind, .mismatch_trigger, .mismatch,
        .read_request, .read_sram, .read_entry, .sram_rd,
        .armed(release_1_2.armed),
        .frozen(release_1_2.frozen),
        .mismatch_frozen(release_1_2.mismatch_frozen),
        .write_ptr(release_1_2.write_ptr),
        .wrapped(release_1_2.wrapped),
        .read_done(release_1_2.read_done),
        .read_data(release_1_2.read_data),
        .sram_ce(release_1_2.sram_ce),
        .sram_we(release_1_2.sram_we),
        .sram_addr(release_1_2.sram_addr),
        .sram_wd(release_1_2.sram_wd)
    );

    // Reset
    // Every register of both designs powers up at any value, each design on its own. The first
    // clock edge is a reset edge, and rst_n is free after it, so any reset length and any later
    // reset are covered. Outputs are compared from the cycle after the first edge.
    logic started = 1'b0;

    always_ff @(posedge clk) begin
        started <= 1'b1;
    end

    always_comb begin
        if (!started) begin
            assume (!rst_n);
        end
    end

    // Outputs
    always_comb begin
        if (started) begin
            armed: assert (release_1_1.armed == release_1_2.armed);
            frozen: assert (release_1_1.frozen == release_1_2.frozen);
            mismatch_frozen: assert (release_1_1.mismatch_frozen == release_1_2.mismatch_frozen);
            write_ptr: assert (release_1_1.write_ptr == release_1_2.write_ptr);
            wrapped: assert (release_1_1.wrapped == release_1_2.wrapped);
            read_done: assert (release_1_1.read_done == release_1_2.read_done);
            read_data: assert (release_1_1.read_data == release_1_2.read_data);
            sram_ce: assert (release_1_1.sram_ce == release_1_2.sram_ce);
            sram_we: assert (release_1_1.sram_we == release_1_2.sram_we);
        end
    end

    // SRAM address and write data, in the cycles in which the SRAM takes them
    for (genvar s = 0; s < 16; s++) begin : sram
        always_comb begin
            if (started && release_1_1.sram_ce[s]) begin
                sram_addr: assert (release_1_1.sram_addr[s] == release_1_2.sram_addr[s]);
            end
            if (started && release_1_1.sram_we[s]) begin
                sram_wd: assert (release_1_1.sram_wd[s] == release_1_2.sram_wd[s]);
            end
        end
    end

    // Invariants
    // They make the output compare inductive, and they bound the differences that the
    // conditions above leave out: the timestamp field only in a cycle after a reset edge, the
    // record field only before its SRAM's first write, and the address only before the first
    // read request. A bad input can fail one of them before any output, so the fault run turns
    // them off.
    if (INVARIANTS) begin : invariants
        logic        after_reset;
        logic        read_taken = 1'b0;
        logic [15:0] written = '0;

        always_ff @(posedge clk) begin
            after_reset <= !rst_n;
            if (read_request) begin
                read_taken <= 1'b1;
            end
            if (started) begin
                written <= written | release_1_2.sram_we;
            end
        end

        always_comb begin
            if (started) begin
                timestamp: assert (u_release_1_1.timestamp == u_release_1_2.timestamp);
                arm_previous: assert (u_release_1_1.arm_previous == u_release_1_2.arm_previous);
                last_valid: assert (u_release_1_1.last_valid == u_release_1_2.last_valid);
                write_pending: assert (u_release_1_1.write_pending == u_release_1_2.write_pending);
                read_pending: assert (u_release_1_1.read_pending == u_release_1_2.read_pending);
                read_issued: assert (u_release_1_1.read_issued == u_release_1_2.read_issued);
            end
            if (started && u_release_1_2.read_pending) begin
                pending_select: assert (u_release_1_1.read_select == u_release_1_2.read_select);
                pending_index: assert (u_release_1_1.read_index == u_release_1_2.read_index);
                pending_address: assert (u_release_1_1.read_address == u_release_1_2.read_address);
            end
            if (started && u_release_1_2.read_issued) begin
                issued_index: assert (u_release_1_1.read_index == u_release_1_2.read_index);
            end
            if (started && read_taken) begin
                read_address: assert (u_release_1_1.read_address == u_release_1_2.read_address);
            end
            if (started && !after_reset) begin
                write_timestamp: assert (u_release_1_1.write_timestamp == u_release_1_2.timestamp - 16'd1);
            end
        end

        for (genvar s = 0; s < 16; s++) begin : sram
            always_comb begin
                if (started && u_release_1_2.write_pending[s]) begin
                    write_address: assert (u_release_1_1.write_address[s] == u_release_1_2.write_address[s]);
                end
                if (started && (u_release_1_2.last_valid[s] || u_release_1_2.write_pending[s] || written[s])) begin
                    last_record: assert (u_release_1_1.last_record[s] == u_release_1_2.last_record[s]);
                end
            end
        end
    end

endmodule
