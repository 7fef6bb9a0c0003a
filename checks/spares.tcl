# Spare cells of one level against its spare settings
source $::env(FLOW)/open.tcl
source [file dirname [info script]]/common.tcl

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set bound [expr {round($::env(SPARE_REGION_UM) * $dbu)}]
proc um {length} { format %.1f [expr {$length / double($::dbu)}] }
proc centre {box} { list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] }
proc distance {a b} { expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])} }

# A verdict with the first few faults on its line and every fault in the log
proc verdict_with {what faults} {
    set count [llength $faults]
    verdict [expr {$count == 0}] "$what ($count fault[expr {$count == 1 ? "" : "s"}][expr {$count ? ": [join [lrange $faults 0 3] {, }]" : ""}])"
    foreach fault $faults { puts "      $fault" }
}

# Plan
foreach name {spare_islands spare_mix spare_tie_cell spare_tie_fanout} {
    if {![info exists $name]} { error "spares: flow/$level.tcl sets no $name" }
}
if {[llength $spare_mix] % 3 || [llength $spare_islands] % 3} { error "spares: spare_mix or spare_islands is not in threes" }
set classes {}
foreach {class master count} $spare_mix {
    if {![string is integer -strict $count] || [[ord::get_db] findMaster $master] eq "NULL"} { error "spares: mix entry $class $master $count" }
    dict set classes $class [list $master $count]
}
if {[[ord::get_db] findMaster $spare_tie_cell] eq "NULL"} { error "spares: no tie cell $spare_tie_cell" }
set plan {}
foreach {label root count} $spare_islands {
    if {![string is integer -strict $count]} { error "spares: island entry $label $root $count" }
    for {set index 0} {$index < $count} {incr index} { dict set plan spare_${label}_$index [list $label $root] }
}
if {![dict size $plan]} { error "spares: spare_islands plans no island" }

# Spare cells by island and class
set members {}
set class_of {}
set island_of {}
set stray {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match spare_* $name]} continue
    set found ""
    foreach island [dict keys $plan] {
        if {[string first ${island}_ $name] != 0} continue
        if {![regexp {^([[:alnum:]]+)_\d+$} [string range $name [string length ${island}_] end] -> class]} continue
        if {$class eq "tielo" || [dict exists $classes $class]} {
            set found $island
            break
        }
    }
    if {$found eq ""} {
        lappend stray $name
        continue
    }
    dict lappend members $found $inst
    dict set class_of $inst $class
    dict set island_of $inst $found
}
if {![dict size $members]} { error "spares: no spare cell of the [dict size $plan] planned islands in $::env(IN_DB)" }

# Spares in use
# USED_SPARES names a change's list of the spares it uses, empty where no change uses any. Its
# comment lines come first, then the header row.
set used {}
set used_faults {}
set used_file [expr {[info exists ::env(USED_SPARES)] ? [string trim $::env(USED_SPARES)] : ""}]
if {$used_file ne ""} {
    set stream [open $used_file]
    set lines [split [string trimright [read $stream] \n] \n]
    close $stream
    while {[string match #* [lindex $lines 0]]} { set lines [lrange $lines 1 end] }
    set lines [lassign $lines header]
    if {$header ne "island\tinstance\tclass\tmaster\tfunction\tx_um\ty_um"} { error "spares: $used_file has no header row" }
    foreach line $lines {
        set fields [split $line \t]
        lassign $fields island name class master function x y
        if {[llength $fields] != 7 || ![string is double -strict $x] || ![string is double -strict $y]} {
            error "spares: $used_file: unreadable line '$line'"
        }
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            lappend used_faults "$name is not in the layout"
        } elseif {[dict exists $used $inst]} {
            lappend used_faults "$name is listed twice"
        } else {
            dict set used $inst [list $island $class $master $function $x $y]
        }
    }
}
set used_names [lmap inst [dict keys $used] { $inst getName }]

# Registers by clock root, through the trees' buffers and the clock gates
proc register_root {inst} {
    set net [[$inst findITerm CLK] getNet]
    while {$net ne "NULL"} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { return [$net getName] }
        set source [$driver getInst]
        set master [[$source getMaster] getName]
        if {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
            set net [[$source findITerm A] getNet]
        } elseif {[string match ICG* $master]} {
            set net [[$source findITerm CLK] getNet]
        } else {
            return [$source getName]
        }
    }
    return none
}
set registers {}
foreach inst [$block getInsts] {
    if {[$inst findITerm CLK] eq "NULL" || [$inst findITerm QN] eq "NULL"} continue
    if {[string match ICG* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} continue
    dict lappend registers [register_root $inst] [centre [$inst getBBox]]
}

# Present by class and region
set faults {}
set island_centres {}
set island_boxes {}
set used_by_island {}
set farthest {0 -}
foreach island [dict keys $plan] {
    lassign [dict get $plan $island] label root
    if {![dict exists $members $island]} {
        lappend faults "$island missing"
        continue
    }
    set counts {}
    set boxes {}
    foreach inst [dict get $members $island] {
        set class [dict get $class_of $inst]
        dict incr counts $class
        set wanted [expr {$class eq "tielo" ? $spare_tie_cell : [lindex [dict get $classes $class] 0]}]
        if {[[$inst getMaster] getName] ne $wanted} { lappend faults "[$inst getName] is [[$inst getMaster] getName], not $wanted" }
        lappend boxes [$inst getBBox]
    }
    dict for {class entry} $classes {
        set have [expr {[dict exists $counts $class] ? [dict get $counts $class] : 0}]
        if {$have != [lindex $entry 1]} { lappend faults "$island has $have of [lindex $entry 1] $class" }
    }
    if {![dict exists $counts tielo]} { lappend faults "$island has no tie cell" }

    set low_x [tcl::mathfunc::min {*}[lmap box $boxes { $box xMin }]]
    set low_y [tcl::mathfunc::min {*}[lmap box $boxes { $box yMin }]]
    set high_x [tcl::mathfunc::max {*}[lmap box $boxes { $box xMax }]]
    set high_y [tcl::mathfunc::max {*}[lmap box $boxes { $box yMax }]]
    set middle [list [expr {($low_x + $high_x) / 2}] [expr {($low_y + $high_y) / 2}]]
    dict set island_centres $island $middle
    dict set island_boxes $island [list $low_x $low_y $high_x $high_y]
    if {![dict exists $registers $root]} {
        lappend faults "$island: no register is clocked from $root"
        continue
    }
    set nearest inf
    foreach point [dict get $registers $root] { set nearest [expr {min($nearest, [distance $middle $point])}] }
    if {$nearest > $bound} { lappend faults "$island is [um $nearest] um from the nearest register of $root" }
    if {$nearest > [lindex $farthest 0]} { set farthest [list $nearest $island] }
}
foreach name $stray { lappend faults "$name is outside the plan" }
set planned_roots [lsort -unique [lmap {island where} $plan { lindex $where 1 }]]
dict for {root points} $registers {
    if {$root ni $planned_roots} { lappend faults "[llength $points] registers of $root have no island" }
}
set cell_count [tcl::mathop::+ {*}[lmap {island insts} $members { llength $insts }]]
set in_use [expr {$used_file eq "" ? "" : " ([dict size $used] in use, [expr {$cell_count - [dict size $used]}] free)"}]
verdict_with [format "present by class and region: %d islands of %d planned, %d cells%s, each within %s um of a register of its domain (farthest %s um, %s)" \
    [dict size $members] [dict size $plan] $cell_count $in_use $::env(SPARE_REGION_UM) [um [lindex $farthest 0]] [lindex $farthest 1]] $faults

# Used as listed
# A listed spare is the cell of its island and class that the list names, with every input off
# the tie nets, its output loaded and, for a flop, its clock pin on a clock. The list's place
# may be the cell's or its island's, so it need only lie within a micron of the island.
if {$used_file ne ""} {
    set faults $used_faults
    set tally {}
    dict for {inst entry} $used {
        lassign $entry island class master function x y
        set name [$inst getName]
        if {![dict exists $island_of $inst]} {
            lappend faults "$name is no spare of the plan"
            continue
        }
        if {[dict get $island_of $inst] ne $island} { lappend faults "$name is in [dict get $island_of $inst], not $island" }
        if {[dict get $class_of $inst] ne $class || $class eq "tielo"} { lappend faults "$name is of class [dict get $class_of $inst], not $class" }
        if {[[$inst getMaster] getName] ne $master} { lappend faults "$name is [[$inst getMaster] getName], not $master" }
        lassign [dict get $island_boxes [dict get $island_of $inst]] low_x low_y high_x high_y
        set x [expr {round($x * $dbu)}]
        set y [expr {round($y * $dbu)}]
        if {$x < $low_x - $dbu || $x > $high_x + $dbu || $y < $low_y - $dbu || $y > $high_y + $dbu} {
            lappend faults "$name is listed at [um $x] [um $y] um, away from its island"
        }
        dict incr tally [dict get $class_of $inst]
        dict lappend used_by_island [dict get $island_of $inst] [dict get $class_of $inst]

        set tied {}
        set open {}
        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            set net [$iterm getNet]
            if {[$mterm getSigType] ni {SIGNAL CLOCK}} continue
            if {[$mterm getIoType] eq "INPUT"} {
                if {$net eq "NULL"} {
                    lappend faults "$name/[$mterm getName] is unconnected"
                    continue
                }
                set drivers [lmap other [$net getITerms] { expr {[$other isOutputSignal] ? [$other getInst] : [continue]} }]
                set drivers [concat $drivers [lmap bterm [$net getBTerms] { expr {[$bterm getIoType] eq "INPUT" ? $bterm : [continue]} }]]
                if {[llength $drivers] != 1} {
                    lappend faults "$name/[$mterm getName] is on [$net getName] with [llength $drivers] drivers"
                } elseif {[[lindex $drivers 0] getTypeName] eq "dbInst" && [string match CORE_TIE* [[[lindex $drivers 0] getMaster] getType]]} {
                    lappend tied "[$mterm getName] on [$net getName]"
                }
            } elseif {[$iterm isOutputSignal]} {
                set loads [expr {$net eq "NULL" ? 0 : [llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
                if {!$loads} { lappend open "$name/[$mterm getName] drives nothing" }
            }
        }
        if {[llength $tied]} { lappend faults "$name is still tied ([join $tied {, }])" }
        lappend faults {*}$open
        if {[$inst findITerm CLK] ne "NULL" && ![llength [get_property [get_pins $name/CLK] clocks]]} {
            lappend faults "$name/CLK is on no clock"
        }
    }
    set classes_used [join [lmap {class count} [lsort -stride 2 $tally] { list $class $count }] ", "]
    verdict_with "used as listed: [dict size $used] spares of [file tail $used_file] ([expr {[dict size $tally] ? $classes_used : "none"}]) connected, inputs off the tie nets, outputs loaded, flops clocked" $faults
    foreach island [dict keys $members] {
        set taken [expr {[dict exists $used_by_island $island] ? [dict get $used_by_island $island] : {}}]
        set counts {}
        foreach class $taken { dict incr counts $class }
        set by_class [expr {[llength $taken] ? " ([join [lmap {class count} [lsort -stride 2 $counts] { list $class $count }] {, }])" : ""}]
        puts [format "      %s: %d used%s, %d free" $island [llength $taken] $by_class [expr {[llength [dict get $members $island]] - [llength $taken]}]]
    }
}

# Tied
# Every input sits on a tie net of its own island: one tie cell drives it, and it reaches no port
# and no cell of another island.
set faults {}
set tie_nets 0
dict for {inst class} $class_of {
    if {$class ne "tielo"} continue
    set island [dict get $island_of $inst]
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        incr tie_nets
        set loads 0
        foreach other [$net getITerms] {
            if {$other eq $iterm} continue
            if {[$other isOutputSignal]} { lappend faults "[$net getName] has a second driver [[$other getInst] getName]" }
            set cell [$other getInst]
            if {![dict exists $island_of $cell] || [dict get $island_of $cell] ne $island} {
                lappend faults "[$net getName] of $island reaches [[$other getInst] getName]/[[$other getMTerm] getName]"
            }
            incr loads
        }
        if {[llength [$net getBTerms]]} { lappend faults "[$net getName] reaches a port" }
        if {$loads > $spare_tie_fanout} { lappend faults "[$net getName] has $loads loads, more than $spare_tie_fanout" }
        if {![$net isDoNotTouch]} { lappend faults "[$net getName] is not dont_touch" }
    }
}
set inputs 0
dict for {inst class} $class_of {
    if {$class eq "tielo" || [dict exists $used $inst]} continue
    set island [dict get $island_of $inst]
    set untied {}
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] ni {SIGNAL CLOCK}} continue
        incr inputs
        set pin "[$inst getName]/[$mterm getName]"
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            lappend faults "$pin is unconnected"
            continue
        }
        set drivers [lmap other [$net getITerms] { expr {[$other isOutputSignal] ? [$other getInst] : [continue]} }]
        if {[llength $drivers] != 1} {
            lappend faults "$pin is on [$net getName] with [llength $drivers] drivers"
            continue
        }
        set driver [lindex $drivers 0]
        if {![string match CORE_TIE* [[$driver getMaster] getType]]} {
            lappend untied "[$mterm getName] from [$driver getName]"
        } elseif {![dict exists $class_of $driver] || [dict get $class_of $driver] ne "tielo" || [dict get $island_of $driver] ne $island} {
            lappend faults "$pin is driven by [$driver getName], not a tie cell of $island"
        }
    }
    if {[llength $untied]} { lappend faults "[$inst getName] is in use but not listed as used ([join $untied {, }])" }
}
verdict_with "tied: $inputs inputs of the free spares on $tie_nets tie nets of their own islands, at most $spare_tie_fanout loads a tie" $faults

# Outputs open
set faults {}
set outputs 0
dict for {inst class} $class_of {
    if {$class eq "tielo" || [dict exists $used $inst]} continue
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        incr outputs
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        set loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
        if {$loads} { lappend faults "[$inst getName]/[[$iterm getMTerm] getName] drives [$net getName] with $loads loads" }
    }
}
verdict_with "outputs open: $outputs outputs of the free gates and flops drive nothing" $faults

# Placed
set faults {}
set core [$block getCoreArea]
set rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [[$row getSite] getWidth]]
}
dict for {inst class} $class_of {
    set name [$inst getName]
    if {![$inst isPlaced]} {
        lappend faults "$name is not placed"
        continue
    }
    if {![$inst isFixed]} { lappend faults "$name is [$inst getPlacementStatus]" }
    if {[$inst findITerm CLK] eq "NULL" && ![dict exists $used $inst] && ![$inst isDoNotTouch]} { lappend faults "$name is not dont_touch" }
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] || [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} {
        lappend faults "$name is outside the core"
        continue
    }
    set on_row 0
    if {[dict exists $rows [$box yMin]]} {
        foreach span [dict get $rows [$box yMin]] {
            lassign $span low high site
            if {[$box xMin] >= $low && [$box xMax] <= $high && ([$box xMin] - $low) % $site == 0} { set on_row 1 }
        }
    }
    if {!$on_row} { lappend faults "$name at [um [$box xMin]] [um [$box yMin]] um is off the rows" }
}
verdict_with "placed: $cell_count cells fixed on the rows of the core, the free gates and the ties dont_touch" $faults

# Off the clock trees
# A pin is on a tree where the timer's clock network reaches it, in either mode, or where its net
# is marked as a clock. The shift constraints replace the functional ones, so they come last.
set faults {}
set spare_pins [lmap pin [get_pins -quiet spare_*/*] {
    expr {[lindex [split [get_full_name $pin] /] 0] in $used_names ? [continue] : $pin}
}]
proc clocked_pins {pins} {
    set found {}
    foreach pin $pins {
        set clocks [get_property $pin clocks]
        if {[llength $clocks]} { lappend found "[get_full_name $pin] carries [join [lmap clock $clocks { get_name $clock }] { }]" }
    }
    return $found
}
lappend faults {*}[clocked_pins $spare_pins]
dict for {inst class} $class_of {
    if {[dict exists $used $inst]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} { lappend faults "[$inst getName]/[[$iterm getMTerm] getName] is on clock net [$net getName]" }
    }
}
read_checked_sdc $::env(SHIFT_SDC) -mode shift
lappend faults {*}[clocked_pins $spare_pins]
verdict_with "off the clock trees: [llength $spare_pins] pins of the free spares reached by no clock in functional or shift mode" $faults

# Off the scan chains
# Each chain is followed from its scan input through SI and QN, past port and hold buffers and the
# inverter pairs of repair, and must hold as many flops as the flow's chain list gives it.
set faults {}
set chain_file [open $::env(CHAINS)]
set lines [lassign [split [string trim [read $chain_file]] \n] header]
close $chain_file
if {[lrange [split $header \t] 0 2] ne {chain domain flops}} { error "spares: $::env(CHAINS) is no chain list" }
set listed {}
foreach line $lines {
    set fields [split $line \t]
    if {[llength $fields] != 5 || ![string is integer -strict [lindex $fields 2]]} { error "spares: $::env(CHAINS): unreadable line '$line'" }
    dict set listed [lindex $fields 0] [lindex $fields 2]
    foreach field $fields { if {[string match spare_* $field]} { lappend faults "$::env(CHAINS) lists $field" } }
}
set chained 0
for {set index $scan_port_offset} {$index < $scan_port_offset + $scan_chains} {incr index} {
    set net [$block findNet "scan_in\[$index\]"]
    if {$net eq "NULL"} {
        lappend faults "no net scan_in\[$index\]"
        continue
    }
    set seen {}
    while {$net ne "NULL"} {
        set next ""
        set todo [list $net]
        while {$next eq "" && [llength $todo]} {
            set todo [lassign $todo here]
            foreach iterm [$here getITerms] {
                set cell [$iterm getInst]
                if {![$iterm isInputSignal]} continue
                if {[[$iterm getMTerm] getName] eq "SI"} {
                    set next $cell
                } elseif {[regexp {^(BUF|HB|INV)} [[$cell getMaster] getName]]} {
                    foreach output [$cell getITerms] { if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend todo [$output getNet] } }
                }
            }
        }
        if {$next eq "" || [dict exists $seen $next]} break
        dict set seen $next 1
        incr chained
        if {[dict exists $class_of $next]} { lappend faults "[$next getName] is on chain $index" }
        set net [[$next findITerm QN] getNet]
    }
    set length [dict size $seen]
    if {![dict exists $listed $index]} {
        lappend faults "chain $index is not in [file tail $::env(CHAINS)]"
    } elseif {$length != [dict get $listed $index]} {
        lappend faults "chain $index has $length flops, [dict get $listed $index] listed"
    }
}
set used_flops [lsort [lmap inst [dict keys $used] { expr {[$inst findITerm CLK] ne "NULL" ? [$inst getName] : [continue]} }]]
set off_chain [expr {$used_file eq "" ? "" : ", and [llength $used_flops] listed flops off them[expr {[llength $used_flops] ? " ([join $used_flops {, }])" : ""}]"}]
verdict_with "off the scan chains: no spare among the $chained flops of $scan_chains chains, nor in [llength $lines] lines of [file tail $::env(CHAINS)]$off_chain" $faults

# Distances
# For each domain: from every register to the nearest free spare of each class in the domain's own
# islands, and to the second-nearest island centre, of its own domain (flops) and of any domain
# (gates and buffers). Distances are Manhattan, cell centre to cell centre.
set class_names [dict keys $classes]
set figures {}
set domains {}
foreach {label root count} $spare_islands {
    if {![dict exists $registers $root]} continue
    set points [dict get $registers $root]
    set own {}
    foreach island [dict keys $members] { if {[lindex [dict get $plan $island] 1] eq $root} { lappend own $island } }
    if {![llength $own]} continue
    lappend domains $label
    dict set figures $label registers [llength $points]
    dict set figures $label islands [llength $own]
    foreach class $class_names {
        set spots {}
        foreach island $own {
            foreach inst [dict get $members $island] {
                if {[dict get $class_of $inst] eq $class && ![dict exists $used $inst]} { lappend spots [centre [$inst getBBox]] }
            }
        }
        set worst [expr {[llength $spots] ? 0 : "none"}]
        if {[llength $spots]} {
            foreach point $points {
                set nearest inf
                foreach spot $spots { set nearest [expr {min($nearest, [distance $point $spot])}] }
                set worst [expr {max($worst, $nearest)}]
            }
            set worst [um $worst]
        }
        dict set figures $label $class $worst
    }
    foreach {key islands} [list second_own $own second_any [dict keys $island_centres]] {
        set worst none
        if {[llength $islands] > 1} {
            set worst 0
            foreach point $points {
                set sorted [lsort -integer [lmap island $islands { distance $point [dict get $island_centres $island] }]]
                set worst [expr {max($worst, [lindex $sorted 1])}]
            }
            set worst [um $worst]
        }
        dict set figures $label $key $worst
    }
}

# Table
set keys [concat {registers islands} $class_names {second_own second_any}]
set titles [dict create second_own "second island, own domain" second_any "second island, any domain"]
set line [format "%-26s" "largest distance (um)"]
foreach label $domains { append line [format " %10s" $label] }
puts $line
foreach key $keys {
    set line [format "%-26s" [expr {[dict exists $titles $key] ? [dict get $titles $key] : $key}]]
    foreach label $domains { append line [format " %10s" [dict get $figures $label $key]] }
    puts $line
}
file mkdir [file dirname $::env(TABLE)]
set table [open $::env(TABLE) w]
puts $table "level\tdomain\tfigure\tvalue"
foreach label $domains {
    foreach key $keys { puts $table "$level\t$label\t$key\t[dict get $figures $label $key]" }
}
close $table
puts "Table: $::env(TABLE)"

finish spares
