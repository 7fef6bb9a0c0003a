# One clock leaf buffer of lane 2's core tree given 300 ps of delay, so that its registers lag the rest
set sink [lindex [lsearch -all -inline -glob [lmap pin [all_registers -clock [get_clocks core_clk] -clock_pins] { get_full_name $pin }] u_lane_2/*] 0]
set leaf [get_pins -of_objects [get_nets -of_objects [get_pins $sink]] -filter "direction == output"]
foreach input [get_pins -of_objects [get_cells -of_objects $leaf] -filter "direction == input"] {
    set_assigned_delay -cell -from $input -to $leaf 300
}
