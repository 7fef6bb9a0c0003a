// Trace SRAM of one lane-direction
module rtmr_sram_128x64 (
    input  logic        clk,
    input  logic        ce,
    input  logic        we,
    input  logic [6:0]  addr,
    input  logic [63:0] wd,
    output logic [63:0] rd
);

    fakeram7_128x64 u_macro (
        .rd_out(rd),
        .addr_in(addr),
        .we_in(we),
        .wd_in(wd),
        .clk(clk),
        .ce_in(ce)
    );

endmodule
