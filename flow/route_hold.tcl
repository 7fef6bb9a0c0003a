# Hold on the extracted routes, in both modes at every corner, then routing of the new cells
source $::env(FLOW)/open.tcl

set block [ord::get_db_block]
set reports $out/reports

# Parasitics of each corner, read again after the constraints, whose port budgets follow the tree
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $out/13_hold.spef
proc read_parasitics {spef} {
    foreach corner {slow typical fast} { read_spef -corner $corner $spef }
}
read_parasitics $out/13_hold.spef
set ::clock_tree_built 1
read_checked_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_parasitics $out/13_hold.spef
report_worst_slack -min -digits 1 > $reports/route_hold_before.txt

# Repair
# Cells that stand keep their size and place, so only the delay cells move in, and wires that
# the repair leaves alone stay as routed.
set held {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    $inst setPlacementStatus LOCKED
    dict set held [$inst getName] 1
}
global_route -start_incremental
repair_hold -hold_margin $route_hold_margin {*}$routed_repair_options
read_checked_sdc $::env(OTHER_SDC) -mode [mode_of $::env(OTHER_SDC)]
set_propagated_clock [all_clocks]
read_parasitics $out/13_hold.spef
repair_hold -hold_margin $route_shift_hold_margin {*}$routed_repair_options

# A delay cell that took a long wire can break the slew limit at the slow corner. The functional
# constraints come back as a mode of their own, since read into the shift mode they would be
# timed together with it.
read_checked_sdc $::env(SDC) -mode [mode_of $::env(SDC)]
set_propagated_clock [all_clocks]
read_parasitics $out/13_hold.spef
repair_design
detailed_placement
check_placement
foreach name [dict keys $held] { [$block findInst $name] setPlacementStatus PLACED }
global_route -end_incremental
global_connect
check_supplies

set added 0
foreach inst [$block getInsts] { if {![dict exists $held [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} { incr added } }
puts "Hold on the routes: $added cells added"

set_routing_layers -signal $bottom_layer-$top_layer -clock $clock_bottom_layer-$top_layer
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -output_drc $reports/route_hold_drc.rpt

write_db $out/13_hold.odb
