model/asap7_cells.sv
model/fakeram7_128x64.sv
-f rtl/top.f
checks/reset_outputs_tb.sv
