# Hold in scan shift on the global routes, timed from the shift constraints alone
source $::env(FLOW)/open.tcl

set ::clock_tree_built 1
read_checked_sdc $::env(SDC)
set_propagated_clock [all_clocks]
set_routing_layers -signal $bottom_layer-$top_layer -clock $clock_bottom_layer-$top_layer
estimate_parasitics -global_routing

global_route -start_incremental
repair_timing -hold -hold_margin $shift_hold_margin -max_buffer_percent $shift_buffer_percent
detailed_placement
check_placement
global_route -end_incremental
global_connect
check_supplies

set reports $out/reports
estimate_parasitics -global_routing
report_checks -path_delay min -group_path_count $report_paths -digits 1 > $reports/route_shift_hold.txt
report_worst_slack -min -digits 1 > $reports/route_shift_summary.txt

write_db $out/11_shift_hold.odb
