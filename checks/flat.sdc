# Crossings inside the lanes, under the top's clock names (times in ps)
# The lane's own constraints bound its receive-to-core crossings, and the top's leave them out
# because no such path crosses the top alone. Flat, they are bounded the same way.
set lane_crossing_bound 800
set receive_clocks [get_clocks {us_rx_clk_* ds_rx_clk_*}]
set_max_delay $lane_crossing_bound -ignore_clock_latency -from $receive_clocks -to [get_clocks core_clk]
set_max_delay $lane_crossing_bound -ignore_clock_latency -from [get_clocks core_clk] -to $receive_clocks
set_false_path -hold -from $receive_clocks -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to $receive_clocks

# The lanes' chains, as in the lane's own functional constraints: a scan flop takes SI only while
# scan_en is 1.
set_false_path -hold -to [get_pins -hierarchical */SI]
