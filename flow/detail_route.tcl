# Detailed routing on the global routes
source $::env(FLOW)/open.tcl

set ::clock_tree_built 1
read_checked_sdc $::env(SDC)
set_propagated_clock [all_clocks]

set reports $out/reports
set_routing_layers -signal $bottom_layer-$top_layer -clock $clock_bottom_layer-$top_layer

# Setup again after shift's hold cells, which can slow a functional path that shift sees with
# its clock skewed the other way. The level's options can keep the repair from sizing down or
# unbuffering paths that meet setup on the global routes.
estimate_parasitics -global_routing
global_route -start_incremental
repair_timing -setup -setup_margin $route_setup_margin {*}$route_setup_options

# That repair also sizes cells on paths that meet setup: with the fast corner loaded it keeps
# their functional hold (the SRAMs' data pins at the top), but it sees nothing of shift, where
# the same cells carry the hold of the input ports into the lanes. Shift's hold is then repaired
# once more, in a mode of its own.
if {$route_shift_hold} {
    read_checked_sdc $::env(OTHER_SDC) -mode [mode_of $::env(OTHER_SDC)]
    set_propagated_clock [all_clocks]
    repair_hold -hold_margin $shift_hold_margin -max_buffer_percent $shift_buffer_percent
}

# Setup repair may take out the buffer that an input port had, which only that port then needs
# again.
buffer_ports -inputs -buffer_cell $port_buffer_cell
detailed_placement
check_placement
global_route -end_incremental
global_connect
check_supplies

detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -output_drc $reports/route_drc.rpt

write_db $out/12_route.odb
