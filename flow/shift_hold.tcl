# Hold in scan shift on the global routes, timed from the shift constraints alone
source $::env(FLOW)/open.tcl

set ::clock_tree_built 1
read_checked_sdc $::env(SDC)
set_propagated_clock [all_clocks]

set_routing_layers -signal $bottom_layer-$top_layer -clock $clock_bottom_layer-$top_layer
estimate_parasitics -global_routing

global_route -start_incremental

# Reset synchronizers
# In shift the column's reset synchronizers sit late in the test clock tree, so their removal
# check against the reset input wants more delay than the lanes' reset pins on the same net can
# give up in functional mode. Delay cells on each synchronizer's reset pins alone supply it. They
# are kept from the later setup repair, which times only the functional mode, where these paths
# have no hold check, and would size them down to fast buffers.
foreach pin [get_pins -quiet $reset_sync_pins] {
    set name [string map {. _ / _ $ _} [get_full_name $pin]]
    for {set stage 0} {$stage < $reset_delay_cells} {incr stage} {
        set cell [insert_buffer -load_pins $pin -buffer_cell $reset_delay_cell -buffer_name ${name}_delay -net_name ${name}_delay]
        [sta::sta_to_db_inst $cell] setDoNotTouch 1
    }
}

set block [ord::get_db_block]
set existing [dict create]
foreach inst [$block getInsts] { dict set existing [$inst getName] 1 }
repair_timing -hold -hold_margin $shift_hold_margin -max_buffer_percent $shift_buffer_percent

# The hold cells just added behind the reset inputs are kept from the later setup repair too.
set kept 0
set seen [dict create]
foreach port $reset_ports {
    set nets [list [[$block findBTerm $port] getNet]]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {![$iterm isInputSignal] || [dict exists $seen [$inst getName]]} continue
            if {![string match BUF* $master] && ![string match HB* $master]} continue
            dict set seen [$inst getName] 1
            if {![dict exists $existing [$inst getName]]} {
                $inst setDoNotTouch 1
                incr kept
            }
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
            }
        }
    }
}
puts "Reset inputs: $kept hold cells kept"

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
