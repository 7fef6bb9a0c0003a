model/rtmr_model_pkg.sv
tb/rtmr_tb_pkg.sv
tb/rtmr_tb_ahb.sv
tb/rtmr_tb.sv
