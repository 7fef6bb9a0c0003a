# Channels between the lanes and beside the central column of the top
source $::env(FLOW)/open.tcl
source [file dirname [info script]]/common.tcl

set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Lanes and column
# The lanes are the copies of the partition. The column's outer edges are those of its SRAM
# groups, the other macros.
set lanes {}
set column {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set span [list [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}]]
    if {[[$inst getMaster] getName] eq $::env(LANE)} {
        lappend lanes [list {*}$span [$inst getName]]
    } else {
        lappend column [list {*}$span [$inst getName]]
    }
}
if {[llength $lanes] < 2 || ![llength $column]} { error "[llength $lanes] lanes and [llength $column] column macros found" }
set column_west [tcl::mathfunc::min {*}[lmap item $column { lindex $item 0 }]]
set column_east [tcl::mathfunc::max {*}[lmap item $column { lindex $item 1 }]]

# Channels from west to east
set row [lsort -real -index 0 [concat $lanes [list [list $column_west $column_east column]]]]
foreach west [lrange $row 0 end-1] east [lrange $row 1 end] {
    set width [expr {[lindex $east 0] - [lindex $west 1]}]
    set ok [expr {$width >= 0 && $width <= $::env(CHANNEL_UM)}]
    verdict $ok [format "channel %.2f um between %s and %s" $width [lindex $west 2] [lindex $east 2]]
}

finish channels
