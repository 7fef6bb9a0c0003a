# rtmr_lane, functional mode (times in ps, loads in fF)
source /opt/signoff/sdc.tcl

# Clocks
set core_period 888.8
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 26.7 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

set tx_period 1000
create_clock -name tx_clk -period $tx_period [get_ports tx_clk]
set_clock_uncertainty -setup 30 [get_clocks tx_clk]
set_clock_uncertainty -hold 8 [get_clocks tx_clk]

# The recovered clocks are timed at their fastest, 1.0 GHz + 2,800 ppm.
create_clock -name us_rx_clk -period 997 [get_ports us_rx_clk]
create_clock -name ds_rx_clk -period 997 [get_ports ds_rx_clk]
set_clock_uncertainty -setup 30 [get_clocks {us_rx_clk ds_rx_clk}]
set_clock_uncertainty -hold 8 [get_clocks {us_rx_clk ds_rx_clk}]

# Mode
# test_mode and scan_en are 0 in functional operation, so every clock mux passes its functional
# clock, the reset synchronizers are in the path and every scan flop captures its D input.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# Drive, load and derates
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# core_clk: top interface
# The lane keeps 30% of the core period on each side of its port registers, and the top's wire
# gets the rest.
set core_budget [expr {0.7 * $core_period}]
set core_inputs [get_ports {dec_dn* dec_up* ebc_dn_arm ebc_up_arm ebc_dn_member ebc_up_member
    ebc_dn_read ebc_up_read ebc_dn_skp* ebc_up_skp* cfg_rate cfg_eq*}]
set_input_delay {*}[at_mean_arrival core_clk] -max $core_budget $core_inputs
set_input_delay {*}[at_mean_arrival core_clk] -min 0 $core_inputs

set core_outputs [get_ports {rec_* ebs_* sts_*}]
set_output_delay {*}[at_mean_arrival core_clk] -max $core_budget $core_outputs
set_output_delay {*}[at_mean_arrival core_clk] -min 0 $core_outputs

# tx_clk: common transmit strobe
set tx_budget [expr {0.7 * $tx_period}]
set tx_inputs [get_ports {ebc_dn_tx_read ebc_up_tx_read}]
set_input_delay {*}[at_mean_arrival tx_clk] -max $tx_budget $tx_inputs
set_input_delay {*}[at_mean_arrival tx_clk] -min 0 $tx_inputs

# tx_clk: PHY transmit
set phy_outputs [get_ports {us_tx_* ds_tx_*}]
set_output_delay {*}[at_mean_arrival tx_clk] -max 450 $phy_outputs
set_output_delay {*}[at_mean_arrival tx_clk] -min 0 $phy_outputs

# us_rx_clk: PHY receive, against the clock at the pin
set_input_delay -clock us_rx_clk 400 [get_ports {us_rx_data* us_rx_sync_header* us_rx_block_start us_rx_valid}]

# ds_rx_clk: PHY receive, against the clock at the pin
set_input_delay -clock ds_rx_clk 400 [get_ports {ds_rx_data* ds_rx_sync_header* ds_rx_block_start ds_rx_valid}]

# Crossings
set crossing_bound 800

# The recovered and core clocks are asynchronous. Buffer pointers cross in Gray code through
# rtmr_sync_bit, and slots are read only behind the synchronized write pointer.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks us_rx_clk] -to [get_clocks core_clk]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks us_rx_clk]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks ds_rx_clk] -to [get_clocks core_clk]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ds_rx_clk]
set_false_path -hold -from [get_clocks {us_rx_clk ds_rx_clk}] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks {us_rx_clk ds_rx_clk}]

# The 9:8 divider phase between core and transmit clocks is unknown after reset, so the tx FIFO
# pointers cross in Gray code through rtmr_sync_bit and the words are held data.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks tx_clk]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks tx_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks tx_clk]
set_false_path -hold -from [get_clocks tx_clk] -to [get_clocks core_clk]

# Resets assert asynchronously and are released through rtmr_reset_sync in every domain they
# reach, so they are bounded like a crossing and have no hold check.
set reset_inputs [get_ports {core_rst_n tx_rst_n us_rx_rst_n ds_rx_rst_n}]
set_max_delay $crossing_bound -ignore_clock_latency -from $reset_inputs
set_false_path -hold -from $reset_inputs

# Scan data moves only in shift mode. In functional operation the scan ports are idle, and are
# bounded like an asynchronous port. A lane's scan outputs are the top's, whose bound counts from
# the top's clock pins: the top's trunk reaches the lane's clock pins in up to 190 ps and its
# buffers carry the output to the port in up to 95 ps (R09), so the lane keeps the rest, 500 ps.
set scan_out_bound 500
set_max_delay $crossing_bound -from [get_ports scan_in*]
set_max_delay $scan_out_bound -to [get_ports scan_out*]
set_false_path -hold -from [get_ports scan_in*]
set_false_path -hold -to [get_ports scan_out*]

# A scan flop takes SI only while scan_en is 1, and scan_en is 0 in functional operation, so the
# chains' paths from flop to flop have no hold check here; shift mode times them. The equivalence
# proofs, which hold scan_en at 0, show that no SI reaches a register's next state. The chains
# are stitched after the floorplan, so before that there is no SI to name.
set scan_inputs [get_pins -quiet */SI]
if {[llength $scan_inputs]} { set_false_path -hold -to $scan_inputs }
