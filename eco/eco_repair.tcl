# Timing repair of the paths that the ECO touched, on the routed layout
source $::env(FLOW)/open.tcl
source $::env(ECO_SETTINGS)

set block [ord::get_db_block]
set reports $out/reports

set ::clock_tree_built 1
read_checked_sdc $::env(SDC)
set_propagated_clock [all_clocks]
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules

# The ECO's own cells and the nets that they or the edit changed
set new_cells {}
set changed_nets {}
foreach report {eco_edit.txt} {
    set stream [open $reports/$report]
    foreach line [split [read $stream] \n] {
        set fields [split $line \t]
        switch -- [lindex $fields 0] {
            added { lappend new_cells [lindex $fields 1] }
            net { lappend changed_nets [lindex $fields 1] }
        }
    }
    close $stream
}
foreach name $new_cells {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} continue
    foreach iterm [$inst getITerms] { if {[$iterm getNet] ne "NULL"} { lappend changed_nets [[$iterm getNet] getName] } }
}
set changed_nets [lsort -unique $changed_nets]

# Released cells keep their size and place, and released nets that the ECO left alone keep their
# wires, so the repair sizes and buffers only the new cells and the changed nets. The clock and
# scan enable nets gained only sinks, and stay as they are too.
set held {}
foreach inst [$block getInsts] {
    if {[$inst getName] in $new_cells} continue
    $inst setDoNotTouch 1
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        dict set held [$inst getName] 1
    }
}
foreach net [$block getNets] {
    if {[$net getName] in $changed_nets && [$net getSigType] eq "SIGNAL" && ![string match clknet* [$net getName]]
        && ![string match "scan_en*" [$net getName]]} continue
    $net setDoNotTouch 1
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Setup and hold in the functional mode at both corners, then hold in shift, where the added
# flops joined their chains
global_route -start_incremental
repair_timing -setup -setup_margin $eco_setup_margin -skip_cell_moves -skip_last_gasp -skip_placing_again
repair_timing -hold -hold_margin $hold_margin -skip_cell_moves -skip_placing_again
read_checked_sdc $::env(OTHER_SDC) -mode [mode_of $::env(OTHER_SDC)]
set_propagated_clock [all_clocks]
repair_timing -hold -hold_margin $shift_hold_margin -skip_cell_moves -skip_placing_again
read_checked_sdc $::env(SDC)
set_propagated_clock [all_clocks]
detailed_placement
check_placement
global_route -end_incremental
global_connect
check_supplies

set added {}
foreach inst [$block getInsts] {
    if {[$inst getName] ni $new_cells && ![dict exists $held [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        lappend added [$inst getName]
    }
}
foreach inst [$block getInsts] { $inst setDoNotTouch 0 }
foreach net [$block getNets] { $net setDoNotTouch 0 }
foreach name [dict keys $held] { [$block findInst $name] setPlacementStatus PLACED }
set stream [open $reports/eco_repair.txt w]
foreach name $added { puts $stream "added\t$name\t[[[$block findInst $name] getMaster] getName]" }
close $stream
puts "eco repair: [llength $added] cells added"

set_routing_layers -signal $bottom_layer-$top_layer -clock $clock_bottom_layer-$top_layer
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -output_drc $reports/eco_repair_drc.rpt
# Released fill back where it overlaps no new cell; the finish stage fills the gaps that are left.
set taken {}
foreach inst [$block getInsts] {
    if {[dict exists $held [$inst getName]] || [$inst getPlacementStatus] ne "PLACED"} continue
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} continue
    set box [$inst getBBox]
    dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
}
set restored 0
set left_out 0
set stream [open $reports/released_fill.txt]
while {[gets $stream line] >= 0} {
    lassign [split $line \t] name master x y orient
    set cell [[ord::get_db] findMaster $master]
    set x_end [expr {$x + [$cell getWidth]}]
    set free 1
    if {[dict exists $taken $y]} {
        foreach span [dict get $taken $y] {
            lassign $span from to
            if {$x < $to && $from < $x_end} { set free 0; break }
        }
    }
    if {!$free} { incr left_out; continue }
    set inst [odb::dbInst_create $block $cell $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr restored
}
close $stream
global_connect
puts "eco repair: $restored released fill cells back, $left_out left out under new cells"

write_db $out/3_repair.odb
