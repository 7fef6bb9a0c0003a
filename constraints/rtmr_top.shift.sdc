# rtmr_top, scan shift mode (times in ps, loads in fF)
source /opt/signoff/sdc.tcl

# Clocks
set test_period 10000
create_clock -name test_clk -period $test_period [get_ports test_clk]
set_clock_uncertainty -setup 300 [get_clocks test_clk]
set_clock_uncertainty -hold 8 [get_clocks test_clk]

# Mode
# Shift holds test_mode and scan_en at 1, so every clock mux passes test_clk, the reset
# synchronizers are bypassed, every clock gate is open and every scan flop takes SI.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]
# The functional clocks are stopped during shift. The lanes' clock pins see them directly.
set_case_analysis 0 [get_ports {core_clk tx_clk hclk us_rx_clk_* ds_rx_clk_*}]

# Drive, load and derates
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The trace SRAMs have a typical view only, so they take twice the derate.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram7_128x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram7_128x64]

# test_clk: tester
# The tester takes 40% of the test clock period on each side, on every port.
set tester_budget [expr {0.4 * $test_period}]
set_input_delay {*}[at_mean_arrival test_clk] -max $tester_budget [all_inputs -no_clocks]
set_input_delay {*}[at_mean_arrival test_clk] -min 0 [all_inputs -no_clocks]
set_output_delay {*}[at_mean_arrival test_clk] -max $tester_budget [all_outputs]
set_output_delay {*}[at_mean_arrival test_clk] -min 0 [all_outputs]
