# Power sources at the top's bumps, written into its sign-off configuration
source $::env(FLOW)/open.tcl

set block [ord::get_db_block]
set dbu [expr {double([$block getDefUnits])}]
set die [$block getDieArea]
set marker "# Power sources at the bumps"

# SRAM groups, where the bumps are twice as dense
set groups {}
foreach group [list $west_srams $east_srams] {
    set boxes [lmap name $group { [$block findInst $name] getBBox }]
    lappend groups [list [tcl::mathfunc::min {*}[lmap box $boxes { $box xMin }]] [tcl::mathfunc::min {*}[lmap box $boxes { $box yMin }]] \
        [tcl::mathfunc::max {*}[lmap box $boxes { $box xMax }]] [tcl::mathfunc::max {*}[lmap box $boxes { $box yMax }]]]
}
proc in_group {x y} {
    upvar 1 groups groups
    foreach box $groups {
        lassign $box left low right high
        if {$x >= $left && $x <= $right && $y >= $low && $y <= $high} { return 1 }
    }
    return 0
}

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
# Each rail has a bump every bump_pitch along every second strap of its own, VSS and VDD rows half
# a pitch apart, so that neighbouring pads keep clear of each other. Over a group every strap
# carries bumps at dense_bump_pitch. A bump feeds its strap at points one strap width apart over
# the length of its pad, which is pad_share of its pitch.
set width [expr {round($mesh_strap_width * $dbu)}]
set lines {}
foreach net {VSS VDD} shift {0 0.5} {
    set xs [lsort -integer -unique [lmap box [dict get $straps $net] { expr {([lindex $box 0] + [lindex $box 2]) / 2} }]]
    set count 0
    foreach x $xs {
        foreach pitch [list $bump_pitch $dense_bump_pitch] {
            set step [expr {round($pitch * $dbu)}]
            set pad [expr {round($pad_share * $pitch * $dbu)}]
            set dense [expr {$pitch == $dense_bump_pitch}]
            for {set y [expr {round(($mesh_offset + $shift * $pitch) * $dbu)}]} {$y < [$die yMax]} {incr y $step} {
                if {[in_group $x $y] != $dense} continue
                if {!$dense && fmod($x / $dbu - $mesh_offset + 0.01, $bump_pitch) > $bump_pitch / 2} continue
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
