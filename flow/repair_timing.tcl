# Placed timing at the slow corner, after buffering for slew, load and setup
source $::env(FLOW)/open.tcl

set_routing_layers -signal $bottom_layer-$top_layer
estimate_parasitics -placement

# Every switching port meets a buffer, not logic or a block's pin, so that its load and drive
# stay those of the budget. Clock ports get theirs with the tree.
buffer_ports -inputs -outputs -buffer_cell $port_buffer_cell
repair_design
repair_timing -setup
detailed_placement
check_placement
global_connect
check_supplies
estimate_parasitics -placement

set reports $out/reports
file mkdir $reports
report_checks -path_delay max -group_path_count $report_paths -format full_clock_expanded -digits 1 > $reports/worst_setup.txt
report_checks -path_delay min -group_path_count $report_paths -digits 1 > $reports/worst_hold.txt
report_wns -digits 1 > $reports/summary.txt
report_tns -digits 1 >> $reports/summary.txt
report_worst_slack -max -digits 1 >> $reports/summary.txt
report_worst_slack -min -digits 1 >> $reports/summary.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.txt

# Worst paths by unit
# A unit is the first level of an instance name, such as u_dn_parser; ports stand for themselves.
proc unit_of {pin} {
    set name [get_full_name $pin]
    if {[string first / $name] < 0} { return "port $name" }
    return [lindex [split [lindex [split $name /] 0] .] 0]
}
proc clock_of {clock} { expr {$clock eq "NULL" ? "none" : [get_name $clock]} }
set table [open $reports/worst_by_unit.txt w]
puts $table "slack_ps\tstart_unit\tend_unit\tstart_clock\tend_clock\tstartpoint\tendpoint"
foreach path_end [lrange [find_timing_paths -path_delay max -group_path_count $report_paths -sort_by_slack] 0 $report_paths-1] {
    set start [$path_end startpoint]
    set end [$path_end endpoint]
    puts $table [format "%.1f\t%s\t%s\t%s\t%s\t%s\t%s" [sta::time_sta_ui [$path_end slack]] \
        [unit_of $start] [unit_of $end] [clock_of [$path_end startpoint_clock]] \
        [clock_of [$path_end endpoint_clock]] [get_full_name $start] [get_full_name $end]]
}
close $table

write_db $out/7_repair.odb
write_def $out/7_repair.def
write_verilog $out/7_repair.v
