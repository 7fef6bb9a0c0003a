model/asap7_cells.sv
model/fakeram7_128x64.sv
-f rtl/top.f
tb/rtmr_ahb_slave_tb.sv
