# Hold in scan shift on the global routes, timed from the shift constraints alone
source $::env(FLOW)/open.tcl

set ::clock_tree_built 1
read_checked_sdc $::env(SDC)
set_propagated_clock [all_clocks]

set_routing_layers -signal $bottom_layer-$top_layer -clock $clock_bottom_layer-$top_layer
estimate_parasitics -global_routing

global_route -start_incremental

# Reset inputs
# In shift the column's flops behind the reset inputs sit late in the test clock tree, so
# their removal and hold checks want more delay than the lanes' reset pins on the same nets can
# give up in functional mode, where those paths are timed flat against their bound. Each column
# sink gets delay cells of its own, which are kept from the later setup repair: that repair times
# only the functional mode, where these paths have no hold check, and would size them down.
set block [ord::get_db_block]
set sinks {}
foreach port $reset_ports {
    set nets [list [[$block findBTerm $port] getNet]]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match BUF* $master] || [string match HB* $master]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
                }
            } elseif {[$inst getName] ni $lanes && [[$inst getMaster] isSequential]} {
                lappend sinks "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
}
if {[llength $sinks] > $reset_sink_limit} { error "reset inputs reach [llength $sinks] column sinks, more than $reset_sink_limit" }
foreach name $sinks {
    set pin [get_pins $name]
    set label [string map {. _ / _ $ _} $name]
    for {set stage 0} {$stage < $reset_delay_cells} {incr stage} {
        set cell [insert_buffer -load_pins $pin -buffer_cell $reset_delay_cell -buffer_name ${label}_delay -net_name ${label}_delay]
        [sta::sta_to_db_inst $cell] setDoNotTouch 1
    }
}
puts "Reset inputs: [llength $sinks] column sinks with $reset_delay_cells delay cells each: $sinks"

repair_hold -hold_margin $shift_hold_margin -max_buffer_percent $shift_buffer_percent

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
