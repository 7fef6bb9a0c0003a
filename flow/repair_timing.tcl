# Placed timing at the slow corner, after buffering for slew, load and setup
source $::env(FLOW)/open.tcl

set_routing_layers -signal $bottom_layer-$top_layer
estimate_parasitics -placement

# Every switching port meets a buffer, not logic or a block's pin, so that its load and drive
# stay those of the budget. Clock ports get theirs with the tree. The port buffer bands, kept free
# through placement, open for them first, so that each buffer lands next to its pin. Outputs may
# take a cell of their own.
if {[info exists port_buffer_band]} {
    set bands [port_band_boxes $port_buffer_band]
    set opened 0
    foreach blockage [[ord::get_db_block] getBlockages] {
        set box [$blockage getBBox]
        if {[list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] in $bands} {
            odb::dbBlockage_destroy $blockage
            incr opened
        }
    }
    if {$opened != [llength $bands]} { error "port buffer bands: $opened of [llength $bands] found" }
}
if {[info exists output_buffer_cell]} {
    buffer_ports -inputs -buffer_cell $port_buffer_cell
    buffer_ports -outputs -buffer_cell $output_buffer_cell
} else {
    buffer_ports -inputs -outputs -buffer_cell $port_buffer_cell
}

# A fenced region is closed to cells outside its group, so a port buffer whose pin stands on the
# region's stretch of the edge joins it. Left out, the lane's middle third pushed those buffers
# to its ends, up to 34 um from their pins (R13).
proc port_buffer {bterm} {
    set net [$bterm getNet]
    if {$net eq "NULL"} { return NULL }
    set iterms [$net getITerms]
    if {[llength $iterms] != 1} { return NULL }
    set inst [[lindex $iterms 0] getInst]
    set masters [list $::port_buffer_cell]
    if {[info exists ::output_buffer_cell]} { lappend masters $::output_buffer_cell }
    expr {[[$inst getMaster] getName] in $masters ? $inst : "NULL"}
}
set joined 0
foreach group [[ord::get_db_block] getGroups] {
    set region [$group getRegion]
    if {$region eq "NULL"} continue
    foreach bterm [[ord::get_db_block] getBTerms] {
        set inst [port_buffer $bterm]
        if {$inst eq "NULL" || [$inst getGroup] ne "NULL"} continue
        set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        foreach boundary [$region getBoundaries] {
            if {$x >= [$boundary xMin] && $x <= [$boundary xMax] && $y >= [$boundary yMin] && $y <= [$boundary yMax]} {
                $group addInst $inst
                incr joined
                break
            }
        }
    }
}
puts "Port buffers: $joined joined the fenced regions of their pins"

# The output buffers keep their cell, since the repair sizes them for the port's budget load (a
# BUFx2 for 4 fF), while at the top each drives a wire to the column.
if {[info exists output_buffer_cell]} {
    set kept 0
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[$bterm getIoType] ne "OUTPUT" || [$bterm getSigType] ne "SIGNAL"} continue
        set net [$bterm getNet]
        if {$net eq "NULL"} continue
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || [[[$driver getInst] getMaster] getName] ne $output_buffer_cell} continue
        [$driver getInst] setDoNotTouch 1
        incr kept
    }
    puts "Port buffers: $kept output buffers kept as $output_buffer_cell"
}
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
