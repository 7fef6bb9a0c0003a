# Global routing, with repair on the routes' parasitics
source $::env(FLOW)/open.tcl

# Port budgets count from the registers' mean clock arrival once the tree stands.
set ::clock_tree_built 1
read_checked_sdc $::env(SDC)
set_propagated_clock [all_clocks]

set_routing_layers -signal $bottom_layer-$top_layer -clock $clock_bottom_layer-$top_layer
set_global_routing_layer_adjustment $bottom_layer-$top_layer $routing_adjustment
set reports $out/reports
global_route -congestion_report_file $reports/congestion.rpt
estimate_parasitics -global_routing
report_wns -digits 1 > $reports/route_before_repair.txt
report_tns -digits 1 >> $reports/route_before_repair.txt
report_worst_slack -min -digits 1 >> $reports/route_before_repair.txt

# Repair
# The scan enable and test mode hold one value in each mode, and repair passes over constant
# nets, so their case analysis comes off while slews and loads are repaired. Hold is repaired at
# both corners.
global_route -start_incremental
unset_case_analysis [get_ports $constant_ports]
repair_design
read_checked_sdc $::env(SDC)
set_propagated_clock [all_clocks]
repair_timing -setup
repair_hold -hold_margin $hold_margin
detailed_placement
check_placement
global_route -end_incremental
global_connect
check_supplies

# Antennas
set antenna_faults [check_antennas -report_file $reports/antenna_route.txt]

# Reports on the global routes at the slow corner
estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count $report_paths -format full_clock_expanded -digits 1 > $reports/route_setup.txt
report_checks -path_delay min -group_path_count $report_paths -digits 1 > $reports/route_hold.txt
report_wns -digits 1 > $reports/route_summary.txt
report_tns -digits 1 >> $reports/route_summary.txt
report_worst_slack -max -digits 1 >> $reports/route_summary.txt
report_worst_slack -min -digits 1 >> $reports/route_summary.txt
set summary [open $reports/route_summary.txt a]
puts $summary "antenna_faults $antenna_faults"
close $summary
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/route_electrical.txt

write_db $out/10_groute.odb
