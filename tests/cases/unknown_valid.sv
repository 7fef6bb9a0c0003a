// Lane 3's upstream transmit valid left unknown 10 ns after reset, as if its register had no reset
module unknown_valid;
    initial begin
        #50;
        force reset_outputs_tb.u_top.us_tx_valid_3 = 1'bx;
    end
endmodule
