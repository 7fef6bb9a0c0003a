model/asap7_cells.sv
-f rtl/lane.f
rtl/rtmr_pacing.sv
model/rtmr_model_pkg.sv
tb/rtmr_tb_pkg.sv
tb/rtmr_lane_tb.sv
