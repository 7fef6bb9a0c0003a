# Spare cells for metal-only changes
# Each clock domain gets islands of one fixed mix where its registers gather, so that a later
# change finds flops of the domain, gates and buffers next to the registers it touches. Every
# input is tied low by a tie cell of its island and every output stays open. The cells are fixed
# in place before legalization, and the gates, ties and tie nets are dont_touch, so that repair,
# the trees and fill neither move nor remove them. The flops are left free of dont_touch, because
# the tree builder stops on a dont_touch flop.

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set row_height [[lindex [$block getRows] 0] getBBox]
set row_height [expr {[$row_height yMax] - [$row_height yMin]}]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

# Registers of each domain
set registers {}
foreach inst [$block getInsts] {
    if {[$inst findITerm CLK] eq "NULL" || [$inst findITerm QN] eq "NULL"} continue
    if {[string match ICG* [[$inst getMaster] getName]]} continue
    set box [$inst getBBox]
    dict lappend registers [clock_root $inst] [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Island centres: the registers of a domain fall into clusters, seeded from the point farthest
# from those already taken, one island to each cluster.
proc cluster_centres {points count clusters} {
    set sum_x 0.0
    set sum_y 0.0
    foreach point $points {
        lassign $point x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    set centres [list [list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]]]
    if {$clusters > 1} {
        set centres {}
        set taken [list [list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]]]
        while {[llength $centres] < $clusters} {
            set farthest ""
            set distance -1
            foreach point $points {
                set nearest inf
                foreach centre [concat $taken $centres] {
                    set nearest [expr {min($nearest, hypot([lindex $point 0] - [lindex $centre 0], [lindex $point 1] - [lindex $centre 1]))}]
                }
                if {$nearest > $distance} {
                    set distance $nearest
                    set farthest $point
                }
            }
            lappend centres $farthest
        }
        for {set pass 0} {$pass < 30} {incr pass} {
            set sums [lrepeat $clusters {0.0 0.0 0}]
            foreach point $points {
                lassign $point x y
                set best 0
                set nearest inf
                for {set index 0} {$index < $clusters} {incr index} {
                    lassign [lindex $centres $index] cx cy
                    set distance [expr {hypot($x - $cx, $y - $cy)}]
                    if {$distance < $nearest} {
                        set nearest $distance
                        set best $index
                    }
                }
                lassign [lindex $sums $best] sx sy n
                lset sums $best [list [expr {$sx + $x}] [expr {$sy + $y}] [expr {$n + 1}]]
            }
            set moved {}
            foreach sum $sums centre $centres {
                lassign $sum sx sy n
                lappend moved [expr {$n ? [list [expr {$sx / $n}] [expr {$sy / $n}]] : $centre}]
            }
            if {$moved eq $centres} break
            set centres $moved
        }
    }

    # A mean can fall on a macro between its registers, so each island goes to the register
    # nearest to its mean that globally placed cells do not share with a macro.
    set clear {}
    foreach point $points {
        lassign $point x y
        set covered 0
        foreach box $::macro_boxes {
            lassign $box x1 y1 x2 y2
            if {$x > $x1 && $x < $x2 && $y > $y1 && $y < $y2} { set covered 1 }
        }
        if {!$covered} { lappend clear $point }
    }
    set targets {}
    foreach centre $centres {
        lassign $centre cx cy
        set nearest inf
        foreach point $clear {
            set distance [expr {hypot([lindex $point 0] - $cx, [lindex $point 1] - $cy)}]
            if {$distance < $nearest} {
                set nearest $distance
                set target $point
            }
        }
        lappend targets $target
    }

    # Islands beyond the clusters go, one by one, to the register farthest (along the axes) from
    # every island so far, since the means leave outlying registers far out.
    while {[llength $targets] < $count} {
        set farthest ""
        set distance -1
        foreach point $clear {
            set nearest inf
            foreach target $targets {
                set nearest [expr {min($nearest, abs([lindex $point 0] - [lindex $target 0]) + abs([lindex $point 1] - [lindex $target 1]))}]
            }
            if {$nearest > $distance} {
                set distance $nearest
                set farthest $point
            }
        }
        lappend targets $farthest
    }
    return $targets
}

# Blocked spans of each row: fixed cells, macros with a margin, placement blockages, and the
# islands already placed
# Rows that macros cut into pieces stand as one row a height, with the gaps blocked.
set pieces {}
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend pieces [$box yMin] [list [$box xMin] [$box xMax] $row]
}
set rows {}
set blocked {}
foreach y [lsort -integer [dict keys $pieces]] {
    set x [$core xMin]
    foreach piece [lsort -integer -index 0 [dict get $pieces $y]] {
        lassign $piece x1 x2 row
        if {$x1 > $x} { dict lappend blocked [llength $rows] [list $x $x1] }
        set x [expr {max($x, $x2)}]
    }
    if {$x < [$core xMax]} { dict lappend blocked [llength $rows] [list $x [$core xMax]] }
    lappend rows [list $y $row]
}
set first_row_y [lindex $rows 0 0]
proc row_index {y} { expr {($y - $::first_row_y) / $::row_height} }
proc block_span {x1 y1 x2 y2} {
    for {set index [expr {max(0, [row_index $y1])}]} {$index < [llength $::rows]} {incr index} {
        set row_y [lindex $::rows $index 0]
        if {$row_y >= $y2} break
        if {$row_y + $::row_height <= $y1} continue
        dict lappend ::blocked $index [list $x1 $x2]
    }
}
set macro_margin [expr {round($spare_macro_margin * $dbu)}]
set macro_boxes {}
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[[$inst getMaster] isBlock]} {
        lappend macro_boxes [list [expr {[$box xMin] - $macro_margin}] [expr {[$box yMin] - $macro_margin}] \
            [expr {[$box xMax] + $macro_margin}] [expr {[$box yMax] + $macro_margin}]]
        block_span [expr {[$box xMin] - $macro_margin}] [expr {[$box yMin] - $macro_margin}] \
            [expr {[$box xMax] + $macro_margin}] [expr {[$box yMax] + $macro_margin}]
    } elseif {[$inst getPlacementStatus] in {FIRM LOCKED COVER}} {
        block_span [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    block_span [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# Region boxes, which an island lies wholly inside or wholly outside
set region_boxes {}
foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
        lappend region_boxes [list $region [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}

# An island's cells, laid left to right in spare_rows rows from a corner, around blocked spans.
# Returns {row x} for each cell, or an empty list where the rows run out or cross a region edge.
proc lay_out {corner_x first_row widths} {
    set total [tcl::mathop::+ {*}$widths]
    set span [expr {int(ceil(double($total) / $::spare_rows / $::site_width)) * $::site_width}]
    set places {}
    set index 0
    for {set row $first_row} {$row < $first_row + $::spare_rows} {incr row} {
        if {$row < 0 || $row >= [llength $::rows]} { return {} }
        set spans [expr {[dict exists $::blocked $row] ? [lsort -integer -index 0 [dict get $::blocked $row]] : {}}]
        set x $corner_x
        set end [expr {$corner_x + $span}]
        while {$index < [llength $widths] && ($x < $end || $row == $first_row + $::spare_rows - 1)} {
            set width [lindex $widths $index]
            set moved 1
            while {$moved} {
                set moved 0
                foreach blocked_span $spans {
                    lassign $blocked_span x1 x2
                    if {$x < $x2 && $x + $width > $x1} {
                        set x [expr {$x2 + ($::site_width - ($x2 - [$::core xMin]) % $::site_width) % $::site_width}]
                        set moved 1
                    }
                }
            }
            if {$x < [$::core xMin] || $x + $width > [$::core xMax]} { return {} }
            if {$x - $corner_x > 2 * $span + 40 * $::site_width} { return {} }
            lappend places [list $row $x]
            set x [expr {$x + $width}]
            incr index
        }
    }
    if {$index < [llength $widths]} { return {} }

    # Wholly inside or outside each region
    set low [lindex $::rows $first_row 0]
    set high [expr {[lindex $::rows [expr {$first_row + $::spare_rows - 1}] 0] + $::row_height}]
    set left [tcl::mathfunc::min {*}[lmap place $places { lindex $place 1 }]]
    set right [expr {[tcl::mathfunc::max {*}[lmap place $places { lindex $place 1 }]] + [tcl::mathfunc::max {*}$widths]}]
    foreach region_box $::region_boxes {
        lassign $region_box region x1 y1 x2 y2
        set overlaps [expr {$left < $x2 && $right > $x1 && $low < $y2 && $high > $y1}]
        set inside [expr {$left >= $x1 && $right <= $x2 && $low >= $y1 && $high <= $y2}]
        if {$overlaps && !$inside} { return {} }
    }
    return $places
}

# Island contents: the mix in turn, one cell of each class a round, with a tie cell ahead of each
# run of inputs that it can drive
proc island_cells {} {
    set counts {}
    foreach {class master count} $::spare_mix { dict set counts $class $count }
    set order {}
    set round 0
    while {[llength $order] < [tcl::mathop::+ {*}[dict values $counts]]} {
        foreach {class master count} $::spare_mix {
            if {$round < $count} { lappend order [list $class $master] }
        }
        incr round
    }
    set cells {}
    set room 0
    foreach item $order {
        lassign $item class master
        set inputs 0
        foreach mterm [[[ord::get_db] findMaster $master] getMTerms] {
            if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] in {SIGNAL CLOCK}} { incr inputs }
        }
        if {$inputs > $room} {
            lappend cells [list tielo $::spare_tie_cell]
            set room $::spare_tie_fanout
        }
        incr room -$inputs
        lappend cells $item
    }
    return $cells
}

set tie_master [[ord::get_db] findMaster $spare_tie_cell]
set report [open $out/spares.txt w]
puts $report "island\troot\tcentre_x\tcentre_y\tx1\ty1\tx2\ty2\tcells"
set island_count 0
foreach {label root count} $spare_islands {
    if {![dict exists $registers $root]} { error "spares: no register is clocked from $root" }
    set index 0
    set clusters [expr {[dict exists $spare_clusters $label] ? [dict get $spare_clusters $label] : $count}]
    foreach centre [cluster_centres [dict get $registers $root] $count $clusters] {
        set cells [island_cells]
        set masters [lmap cell $cells { [ord::get_db] findMaster [lindex $cell 1] }]
        set widths [lmap master $masters { $master getWidth }]
        set total [tcl::mathop::+ {*}$widths]
        set span [expr {$total / $spare_rows}]

        # The free place nearest to the centre, trying corners in order of their distance from it
        lassign $centre cx cy
        set centre_row [expr {round(double($cy - $first_row_y) / $row_height - $spare_rows / 2.0)}]
        set centre_site [expr {round(($cx - $span / 2.0 - [$core xMin]) / $site_width)}]
        set reach [expr {round($spare_search * $dbu)}]
        set candidates {}
        for {set row_step [expr {-$reach / $row_height}]} {$row_step <= $reach / $row_height} {incr row_step} {
            for {set site_step [expr {-$reach / $site_width}]} {$site_step <= $reach / $site_width} {incr site_step $spare_search_step} {
                lappend candidates [list [expr {hypot($row_step * $row_height, $site_step * $site_width)}] $row_step $site_step]
            }
        }
        # A place that blocked rows push far from the centre must still lie next to a register of
        # the domain, or a change there would need long wires to reach it.
        set reach_limit [expr {round($spare_register_reach * $dbu)}]
        set places {}
        foreach candidate [lsort -real -index 0 $candidates] {
            lassign $candidate distance row_step site_step
            set corner [expr {[$core xMin] + ($centre_site + $site_step) * $site_width}]
            set first_row [expr {$centre_row + $row_step}]
            set places [lay_out $corner $first_row $widths]
            if {![llength $places]} continue
            set xs [lmap place $places { lindex $place 1 }]
            set middle_x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs] + $site_width) / 2}]
            set middle_y [expr {[lindex $rows $first_row 0] + $spare_rows * $row_height / 2}]
            set nearest inf
            foreach point [dict get $registers $root] {
                set nearest [expr {min($nearest, abs([lindex $point 0] - $middle_x) + abs([lindex $point 1] - $middle_y))}]
            }
            if {$nearest <= $reach_limit} break
            set places {}
        }
        if {![llength $places]} { error "spares: no room for island $label $index near [expr {$cx / $dbu}] [expr {$cy / $dbu}] um" }

        # Cells, fixed in their rows, and their tie nets
        set island spare_${label}_$index
        set numbers {}
        set tie_net NULL
        set tie_nets {}
        set names {}
        foreach cell $cells master $masters place $places {
            lassign $cell class
            lassign $place row x
            set number [expr {[dict exists $numbers $class] ? [dict get $numbers $class] : 0}]
            dict set numbers $class [expr {$number + 1}]
            set inst [odb::dbInst_create $block $master ${island}_${class}_$number]
            $inst setOrient [[lindex $rows $row 1] getOrient]
            $inst setLocation $x [lindex $rows $row 0]
            $inst setPlacementStatus FIRM
            block_span $x [lindex $rows $row 0] [expr {$x + [$master getWidth]}] [expr {[lindex $rows $row 0] + $row_height}]
            lappend names [$inst getName]
            if {$class eq "tielo"} {
                set tie_net [odb::dbNet_create $block ${island}_tie_$number]
                [$inst findITerm [[lindex [lmap mterm [$master getMTerms] { expr {[$mterm getIoType] eq "OUTPUT" ? $mterm : [continue]} }] 0] getName]] connect $tie_net
                lappend tie_nets $tie_net
                $inst setDoNotTouch 1
                continue
            }
            foreach mterm [$master getMTerms] {
                if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] in {SIGNAL CLOCK}} {
                    [$inst findITerm [$mterm getName]] connect $tie_net
                }
            }
            if {[$inst findITerm CLK] eq "NULL"} { $inst setDoNotTouch 1 }

            # Cells inside a fenced region join its group, which shuts out every other cell
            set box [$inst getBBox]
            foreach region_box $region_boxes {
                lassign $region_box region x1 y1 x2 y2
                if {[$box xMin] >= $x1 && [$box xMax] <= $x2 && [$box yMin] >= $y1 && [$box yMax] <= $y2} {
                    [lindex [$region getGroups] 0] addInst $inst
                }
            }
        }
        foreach net $tie_nets { $net setDoNotTouch 1 }
        set boxes [lmap name $names { [$block findInst $name] getBBox }]
        puts $report [format "%s\t%s\t%.2f\t%.2f\t%.2f\t%.2f\t%.2f\t%.2f\t%d" $island $root \
            [expr {$cx / double($dbu)}] [expr {$cy / double($dbu)}] \
            [expr {[tcl::mathfunc::min {*}[lmap box $boxes { $box xMin }]] / double($dbu)}] \
            [expr {[tcl::mathfunc::min {*}[lmap box $boxes { $box yMin }]] / double($dbu)}] \
            [expr {[tcl::mathfunc::max {*}[lmap box $boxes { $box xMax }]] / double($dbu)}] \
            [expr {[tcl::mathfunc::max {*}[lmap box $boxes { $box yMax }]] / double($dbu)}] [llength $names]]
        incr index
        incr island_count
    }
}
close $report
global_connect
puts "Spares: $island_count islands of [llength [island_cells]] cells"
