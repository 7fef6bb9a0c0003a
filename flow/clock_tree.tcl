# Clock trees of a placed partition, and repair against them
source $::env(FLOW)/open.tcl

# The platform estimates clock wires at 51 ohm/um, while the tree's long runs go on M5 at 19.
set_routing_layers -signal $bottom_layer-$top_layer
set_wire_rc -clock -layer $clock_layer
estimate_parasitics -placement

# Trees
# Each domain's tree starts at its clock mux, so the test clock shares the trees of the
# functional clocks behind the muxes.
set tree_options {}
if {[info exists clock_gate_copies] && !$clock_gate_copies} { lappend tree_options -no_gate_clones }
clock_tree_synthesis -max_skew $clock_skew_aim -buf_list $clock_buffers -root_buf $clock_root_buffer {*}$tree_options
set_propagated_clock [all_clocks]

# Repair against the trees
# Port budgets count from the mean arrival at the registers once the tree stands, so the
# constraints are read again before the repair. Hold waits for the global routes, where both
# corners are loaded.
set ::clock_tree_built 1
read_checked_sdc $::env(SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement
global_connect
check_supplies
estimate_parasitics -placement

# Reports at the slow corner, derates of the constraints included
set reports $out/reports
report_checks -path_delay max -group_path_count $report_paths -format full_clock_expanded -digits 1 > $reports/tree_setup.txt
report_checks -path_delay min -group_path_count $report_paths -digits 1 > $reports/tree_hold.txt
report_wns -digits 1 > $reports/tree_summary.txt
report_tns -digits 1 >> $reports/tree_summary.txt
report_worst_slack -max -digits 1 >> $reports/tree_summary.txt
report_worst_slack -min -digits 1 >> $reports/tree_summary.txt
report_clock_skew -digits 1 > $reports/tree_skew.txt
report_clock_latency -digits 1 > $reports/tree_latency.txt

# Insertion and skew by domain, against the targets
# Insertion runs from the partition's clock pin to the register clock pins.
set table [open $reports/tree_clocks.txt w]
puts $table "clock\tregisters\tinsertion_min_ps\tinsertion_max_ps\tskew_ps\tinsertion_limit_ps\tskew_limit_ps\tmet"
foreach {name limit} $clock_insertion {
    lassign [register_arrivals $name] count low mean high
    set skew [expr {$high - $low}]
    puts $table [format "%s\t%d\t%.1f\t%.1f\t%.1f\t%g\t%g\t%s" $name $count $low $high $skew \
        $limit $clock_max_skew [expr {$high <= $limit && $skew <= $clock_max_skew ? "yes" : "no"}]]
}
close $table

write_db $out/8_cts.odb
write_def $out/8_cts.def
write_verilog $out/8_cts.v
