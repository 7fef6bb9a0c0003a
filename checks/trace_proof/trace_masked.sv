// rtmr_trace with its SRAM write data shown only in a cycle with a write
module rtmr_trace_masked (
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

    output logic               armed,
    output logic               frozen,
    output logic               mismatch_frozen,
    output logic [15:0][6:0]   write_ptr,
    output logic [15:0]        wrapped,

    input  logic               read_request,
    input  logic [3:0]         read_sram,
    input  logic [6:0]         read_entry,
    output logic               read_done,
    output logic [63:0]        read_data,

    output logic [15:0]        sram_ce,
    output logic [15:0]        sram_we,
    output logic [15:0][6:0]   sram_addr,
    output logic [15:0][63:0]  sram_wd_written,
    input  logic [15:0][63:0]  sram_rd
);

    logic [15:0][63:0] sram_wd;

    rtmr_trace u_trace (.*);

    always_comb begin
        for (int s = 0; s < 16; s++) begin
            sram_wd_written[s] = sram_we[s] ? sram_wd[s] : 64'd0;
        end
    end

endmodule
