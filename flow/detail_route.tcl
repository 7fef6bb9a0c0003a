# Detailed routing on the global routes
source $::env(FLOW)/open.tcl

set ::clock_tree_built 1
read_checked_sdc $::env(SDC)
set_propagated_clock [all_clocks]

set reports $out/reports
set_routing_layers -signal $bottom_layer-$top_layer -clock $clock_bottom_layer-$top_layer

# Setup again after shift's hold cells, which can slow a functional path that shift sees with
# its clock skewed the other way
estimate_parasitics -global_routing
global_route -start_incremental
repair_timing -setup -setup_margin $route_setup_margin

# Setup repair may take out the buffer that an input port had, which only that port then needs
# again.
buffer_ports -inputs
detailed_placement
check_placement
global_route -end_incremental
global_connect
check_supplies

detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -output_drc $reports/route_drc.rpt

write_db $out/12_route.odb
