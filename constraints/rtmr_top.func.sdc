# rtmr_top, functional mode (times in ps, loads in fF)
source /opt/signoff/sdc.tcl

# Clocks
create_clock -name core_clk -period 888.8 [get_ports core_clk]
set_clock_uncertainty -setup 26.7 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

create_clock -name tx_clk -period 1000 [get_ports tx_clk]
set_clock_uncertainty -setup 30 [get_clocks tx_clk]
set_clock_uncertainty -hold 8 [get_clocks tx_clk]

set hclk_period 4000
create_clock -name hclk -period $hclk_period [get_ports hclk]
set_clock_uncertainty -setup 120 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks hclk]

# The recovered clocks are timed at their fastest, 1.0 GHz + 2,800 ppm.
for {set lane 0} {$lane < 8} {incr lane} {
    foreach side {us ds} {
        create_clock -name ${side}_rx_clk_$lane -period 997 [get_ports ${side}_rx_clk_$lane]
        set_clock_uncertainty -setup 30 [get_clocks ${side}_rx_clk_$lane]
        set_clock_uncertainty -hold 8 [get_clocks ${side}_rx_clk_$lane]
    }
}

# Mode
# test_mode and scan_en are 0 in functional operation, so every clock mux passes its functional
# clock, the reset synchronizers are in the path and every scan flop captures its D input.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
# The test clock is stopped in functional operation. The lanes' views time their scan ports on
# it, so their test clock pins are held too.
set_case_analysis 0 [get_ports test_clk]

# Drive, load and derates
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set ahb_outputs [get_ports {hrdata* hreadyout hresp}]
set_load 4 [all_outputs]
set_load 10 $ahb_outputs
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The trace SRAMs have a typical view only, so they take twice the derate.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram7_128x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram7_128x64]

# tx_clk: PHY transmit
set phy_outputs [get_ports {us_tx_* ds_tx_*}]
set_output_delay {*}[at_mean_arrival tx_clk] -max 450 $phy_outputs
set_output_delay {*}[at_mean_arrival tx_clk] -min 0 $phy_outputs

# us_rx_clk_N and ds_rx_clk_N: PHY receive, against the clock at the pin
for {set lane 0} {$lane < 8} {incr lane} {
    foreach side {us ds} {
        set_input_delay -clock ${side}_rx_clk_$lane 400 [get_ports [list ${side}_rx_data_$lane* \
            ${side}_rx_sync_header_$lane* ${side}_rx_block_start_$lane ${side}_rx_valid_$lane]]
    }
}

# hclk: AHB-Lite, a neighbour across the die
# hresetn is released synchronously to hclk and is timed as an input.
set ahb_inputs [get_ports {hresetn hsel haddr* htrans* hwrite hsize* hburst* hprot* hwdata* hready}]
set ahb_budget 2200
set_input_delay {*}[at_mean_arrival hclk] -max $ahb_budget $ahb_inputs
set_input_delay {*}[at_mean_arrival hclk] -min 0 $ahb_inputs
set_output_delay {*}[at_mean_arrival hclk] -max $ahb_budget $ahb_outputs
set_output_delay {*}[at_mean_arrival hclk] -min 0 $ahb_outputs

# Crossings
set crossing_bound 800

# The 9:8 divider phase between core and transmit clocks is unknown after reset. The pacing
# logic passes the transmit count and start through rtmr_sync_bit and holds the words between.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks tx_clk]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks tx_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks tx_clk]
set_false_path -hold -from [get_clocks tx_clk] -to [get_clocks core_clk]

# The fabric clock is asynchronous. Configuration crosses as held values with a toggle
# handshake, and trace reads as a request and acknowledge with held data. The AHB slave takes
# each acknowledge, which the core reset clears, one hclk register after its rtmr_sync_bit, and
# so sees the raw core_rst_n first only while both arrive within this bound: keep it far below
# one hclk period.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks core_clk]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks hclk]

# Resets assert asynchronously and are released through rtmr_reset_sync in every domain they
# reach, so they are bounded like a crossing and have no hold check. core_rst_n also reaches the
# AHB slave's hclk synchronizer, which must see it no later than the acknowledges that it clears
# (above): keep the bound far below one hclk period.
set reset_inputs [get_ports {core_rst_n tx_rst_n us_rx_rst_n_* ds_rx_rst_n_*}]
set_max_delay $crossing_bound -ignore_clock_latency -from $reset_inputs
set_false_path -hold -from $reset_inputs

# Scan data moves only in shift mode. In functional operation the scan ports are idle, and are
# bounded like an asynchronous port.
set_max_delay $crossing_bound -from [get_ports scan_in*]
set_max_delay $crossing_bound -to [get_ports scan_out*]
set_false_path -hold -from [get_ports scan_in*]
set_false_path -hold -to [get_ports scan_out*]

# A scan flop takes SI only while scan_en is 1, and scan_en is 0 in functional operation, so the
# chains' paths from flop to flop have no hold check here; shift mode times them. The equivalence
# proofs, which hold scan_en at 0, show that no SI reaches a register's next state. The chains
# are stitched after the floorplan, so before that there is no SI to name.
set scan_inputs [get_pins -quiet */SI]
if {[llength $scan_inputs]} { set_false_path -hold -to $scan_inputs }
