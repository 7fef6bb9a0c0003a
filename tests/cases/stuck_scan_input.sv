// The netlist's scan input 5 held at 0, as if its port were not connected
module stuck_scan_input;
    initial force scan_shift_tb.u_dut.scan_in[5] = 1'b0;
endmodule
