# Power sources at the top's bumps, written into its sign-off configuration
source $::env(FLOW)/open.tcl

set block [ord::get_db_block]
set dbu [expr {double([$block getDefUnits])}]
set die [$block getDieArea]
set marker "# Power sources at the bumps"

# The column, between the inner lanes, where the bumps are twice as dense
set column_left [[[$block findInst u_lane_3] getBBox] xMax]
set column_right [[[$block findInst u_lane_4] getBBox] xMin]

# Straps of the top layer, by net
set straps {}
foreach name {VSS VDD} {
    dict set straps $name {}
    foreach wire [[$block findNet $name] getSWires] {
        foreach box [$wire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne $supply_pin_layer} continue
            dict lappend straps $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
}
proc on_strap {net x y} {
    upvar 1 straps straps
    foreach box [dict get $straps $net] {
        lassign $box left low right high
        if {$x >= $left && $x <= $right && $y >= $low && $y <= $high} { return 1 }
    }
    return 0
}

# Bumps
# Each rail has a bump every bump_pitch in both directions, on every fourth strap of its own, and
# every dense_bump_pitch over the column, counted from its first strap. VSS rows sit half a bump
# pitch above VDD's, so that neighbouring pads keep clear of each other. A bump feeds its strap
# at points one strap width apart over the length of its pad, which is pad_share of its pitch.
set width [expr {round($mesh_strap_width * $dbu)}]
set lines {}
foreach net {VDD VSS} shift {0 0.5} {
    set xs [lsort -integer -unique [lmap box [dict get $straps $net] { expr {([lindex $box 0] + [lindex $box 2]) / 2} }]]
    set count 0
    foreach x $xs {
        set dense [expr {$x >= $column_left && $x <= $column_right}]
        set pitch [expr {$dense ? $dense_bump_pitch : $bump_pitch}]
        set column [expr {($x - [lindex $xs 0]) / $dbu}]
        if {abs($column - $pitch * round($column / $pitch)) > 0.01} continue
        set step [expr {round($pitch * $dbu)}]
        set pad [expr {round($pad_share * $pitch * $dbu)}]
        for {set y [expr {round(($mesh_offset + $shift * $pitch) * $dbu)}]} {$y < [$die yMax]} {incr y $step} {
            if {$y - $pad / 2 < [$die yMin] || $y + $pad / 2 > [$die yMax]} continue
            set points {}
            for {set along [expr {$y - $pad / 2 + $width / 2}]} {$along <= $y + $pad / 2 - $width / 2} {incr along $width} {
                if {[on_strap $net $x $along]} { lappend points [format {["%s", %.3f, %.3f]} $supply_pin_layer [expr {$x / $dbu}] [expr {$along / $dbu}]] }
            }
            if {![llength $points]} continue
            lappend lines $net [format "    %s,  # bump at %.1f, %.1f" [join $points ", "] [expr {$x / $dbu}] [expr {$y / $dbu}]]
            incr count
        }
    }
    puts [format "Bumps: %d on %s" $count $net]
}

# Configuration
set file signoff/$level.toml
set stream [open $file]
set text [read $stream]
close $stream
set kept [string range $text 0 [expr {[string first "\n$marker" $text] - 1}]]
if {[string first $marker $text] < 0} { set kept [string trimright $text] }
set stream [open $file w]
puts $stream "$kept\n"
puts $stream "$marker, written by flow/bump_sources.tcl from the floorplan's mesh and bump"
puts $stream "# pitches (make bump-sources). Each line is one bump, fed at points on the $supply_pin_layer strap under its pad."
puts $stream "\[power.sources\]"
foreach net {VDD VSS} {
    puts $stream "$net = \["
    foreach {name line} $lines { if {$name eq $net} { puts $stream $line } }
    puts $stream "\]"
}
close $stream
puts "Bumps: written to $file"
