# ECO edit of the released routed top: new logic, moved register inputs and added scan flops
source $::env(FLOW)/open.tcl
source $::env(ECO_PLAN)
source $::env(ECO_SETTINGS)

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set reports $out/reports
file mkdir $reports

set ::clock_tree_built 1
read_checked_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# Fill comes out, and goes back in after routing: the released fill wherever no new cell stands,
# and new fill in the gaps around the new cells. The released fill is listed for that.
set stream [open $reports/released_fill.txt w]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE_SPACER"} continue
    puts $stream "[$inst getName]\t[[$inst getMaster] getName]\t[join [$inst getLocation] \t]\t[$inst getOrient]"
}
close $stream
remove_fillers
global_route -start_incremental

# Every released cell stays where it is.
set held {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        dict set held [$inst getName] 1
    }
}

set touched {}
proc touch {net} {
    if {$net ne "NULL"} { dict set ::touched [$net getName] $net }
}
proc net_named {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
        if {![string match "$::eco_prefix*" $name]} { error "eco: the layout has no net $name" }
        set net [odb::dbNet_create $::block $name]
    }
    touch $net
    return $net
}
proc cell_named {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} { error "eco: the layout has no cell $name" }
    return $inst
}
proc master_named {name} {
    set master [$::db findMaster $name]
    if {$master eq "NULL"} { error "eco: no master $name" }
    return $master
}

# The driving source of a clock pin: up through the tree's buffers and inverters to the first
# other cell, a clock gate or the clock mux
proc clock_source {inst} {
    set net [[$inst findITerm CLK] getNet]
    while {$net ne "NULL"} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { return [$net getName] }
        set source [$driver getInst]
        if {![regexp {^(BUF|INV|CKINV|HB)} [[$source getMaster] getName]]} { return [$source getName] }
        set net [[$source findITerm A] getNet]
    }
    return none
}

# New logic
set added {}
foreach item $eco_cells {
    lassign $item name master pins
    set inst [odb::dbInst_create $block [master_named $master] $name]
    foreach {pin net} $pins { [$inst findITerm $pin] connect [net_named $net] }
    lappend added $inst
}

# Moved register inputs; what fed only the old input is swept below.
set swept_from {}
foreach item $eco_moves {
    lassign $item name pin net
    set iterm [[cell_named $name] findITerm $pin]
    set old [$iterm getNet]
    touch $old
    $iterm disconnect
    $iterm connect [net_named $net]
    lappend swept_from [$old getName]
}

# Added registers, as scan flops of the released kind, on the clock leaf and scan enable of
# the nearest released flop that shares their clock source
set new_flops {}
foreach item $eco_registers {
    lassign $item name master pins twin
    set flavor [lindex [split $master _] end]
    set inst [odb::dbInst_create $block [master_named ${scan_flop}_$flavor] $name]
    foreach {pin net} $pins { [$inst findITerm $pin] connect [net_named $net] }
    lappend added $inst
    lappend new_flops $inst [clock_source [cell_named $twin]]
}

# Dead cells
# A released cell whose outputs no longer reach anything goes, and so do its own inputs' drivers
# in turn.
set removed {}
set gone_nets {}
set todo $swept_from
while {[llength $todo]} {
    set todo [lassign $todo name]
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    set loads 0
    foreach iterm [$net getITerms] { if {[$iterm isInputSignal]} { incr loads } }
    if {$loads > 0 || [llength [$net getBTerms]] > 0} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[$inst findITerm CLK] ne "NULL" || [$master isBlock] || [string match TIE* [$master getName]]} continue
    set others 0
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net} { incr others }
    }
    if {$others} continue
    foreach iterm [$inst getITerms] {
        set input [$iterm getNet]
        if {$input eq "NULL" || ![$iterm isInputSignal]} continue
        touch $input
        lappend todo [$input getName]
    }
    lappend removed [$inst getName] [$master getName]
    dict unset touched [$net getName]
    lappend gone_nets [$net getName]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
}

# Place the new cells
# Each goes to the mean place of the released cells that it connects to, over signal nets of
# few pins, three times over so that cells joined only to new cells follow them.
proc pin_places {inst} {
    set places {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net getName] eq "scan_en"} continue
        if {[llength [$net getITerms]] > 24} continue
        foreach other [$net getITerms] {
            set cell [$other getInst]
            if {$cell eq $inst || [$cell getPlacementStatus] eq "NONE"} continue
            lappend places [$cell getLocation]
        }
    }
    return $places
}
proc place_at_mean {cells} {
    foreach inst $cells {
        set places [pin_places $inst]
        if {![llength $places]} continue
        set x 0
        set y 0
        foreach place $places { lassign $place px py; incr x $px; incr y $py }
        $inst setLocation [expr {$x / [llength $places]}] [expr {$y / [llength $places]}]
        $inst setPlacementStatus PLACED
    }
}

# A released signal often stands on several nets, its driver's and the outputs of the buffers
# behind it. A new input takes the copy whose driver is nearest, not a long wire from the root.
proc buffer_of {inst} { regexp {^(BUF|HB)} [[$inst getMaster] getName] }
proc buffer_tree {net} {
    while {1} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![buffer_of [$driver getInst]]} break
        set net [[[$driver getInst] findITerm A] getNet]
    }
    set tree {}
    set todo [list $net]
    while {[llength $todo]} {
        set todo [lassign $todo here]
        lappend tree $here
        foreach iterm [$here getITerms] {
            set cell [$iterm getInst]
            if {![$iterm isInputSignal] || ![buffer_of $cell] || $cell in $::added} continue
            foreach output [$cell getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend todo [$output getNet] }
            }
        }
    }
    return $tree
}
proc driver_place {net} {
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} { return [[$driver getInst] getLocation] }
    set box [[lindex [$net getBTerms] 0] getBBox]
    return [list [$box xMin] [$box yMin]]
}
proc nearest_copies {cells} {
    set moved 0
    foreach inst $cells {
        lassign [$inst getLocation] x y
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || ![$iterm isInputSignal] || [$net getSigType] ne "SIGNAL"} continue
            if {[string match clknet* [$net getName]] || [string match scan_en* [$net getName]]} continue
            set driver [$net getFirstOutput]
            if {$driver ne "NULL" && [[$driver getInst] getName] in $::added_names} continue
            set best $net
            lassign [driver_place $net] bx by
            set gap [expr {abs($bx - $x) + abs($by - $y)}]
            foreach other [buffer_tree $net] {
                lassign [driver_place $other] ox oy
                set other_gap [expr {abs($ox - $x) + abs($oy - $y)}]
                if {$other_gap < $gap} { set best $other; set gap $other_gap }
            }
            if {$best ne $net} {
                $iterm disconnect
                $iterm connect $best
                touch $best
                incr moved
            }
        }
    }
    return $moved
}

set added_names [lmap inst $added { $inst getName }]
foreach inst $added { $inst setPlacementStatus NONE }
for {set round 0} {$round < 3} {incr round} { place_at_mean $added }
for {set round 0} {$round < 3} {incr round} {
    set moved [nearest_copies $added]
    puts "eco: $moved new inputs moved to a nearer copy of their signal"
    for {set step 0} {$step < 3} {incr step} { place_at_mean $added }
}
foreach inst $added {
    if {[$inst getPlacementStatus] eq "NONE"} { error "eco: [$inst getName] connects to no placed cell" }
}

# Clock, scan enable and chain of each added flop
# The clock leaf and the scan enable are those of the nearest released flop with the same clock
# source. The flops join the chains that eco settings name, after each chain's last flop.
proc distance {a b} {
    lassign [$a getLocation] ax ay
    lassign [$b getLocation] bx by
    expr {abs($ax - $bx) + abs($ay - $by)}
}
set flops_by_source {}
foreach inst [$block getInsts] {
    if {![string match $scan_flops [[$inst getMaster] getName]] || $inst in $added} continue
    dict lappend flops_by_source [clock_source $inst] $inst
}
foreach {inst source} $new_flops {
    if {![dict exists $flops_by_source $source]} { error "eco: no released flop is clocked from $source" }
    set nearest ""
    foreach other [dict get $flops_by_source $source] {
        set gap [distance $inst $other]
        if {$nearest eq "" || $gap < $best} { set nearest $other; set best $gap }
    }
    foreach pin {CLK SE} {
        set net [[$nearest findITerm $pin] getNet]
        [$inst findITerm $pin] connect $net
        touch $net
    }
    puts [format "eco: %s clocked from %s by %s, as %s, %.1f um away" [$inst getName] $source \
        [[[$inst findITerm CLK] getNet] getName] [$nearest getName] [expr {$best / double($dbu)}]]
}

# A chain's last flop, and the net from it to the scan output, through the port buffer
proc chain_flops {port} {
    set flops {}
    set net [$::block findNet "scan_in\[$port\]"]
    while {$net ne "NULL"} {
        set next ""
        set todo [list $net]
        while {$next eq "" && [llength $todo]} {
            set todo [lassign $todo here]
            foreach iterm [$here getITerms] {
                set cell [$iterm getInst]
                if {![$iterm isInputSignal]} continue
                if {[[$iterm getMTerm] getName] eq "SI" && [string match $::scan_flops [[$cell getMaster] getName]]} {
                    set next $cell
                } elseif {[regexp {^(BUF|HB)} [[$cell getMaster] getName]]} {
                    foreach output [$cell getITerms] { if {[$output isOutputSignal]} { lappend todo [$output getNet] } }
                }
            }
        }
        if {$next eq ""} break
        lappend flops $next
        set net [[$next findITerm QN] getNet]
    }
    return $flops
}
proc scan_output_pin {port} {
    set net [$::block findNet "scan_out\[$port\]"]
    set buffer [[$net getFirstOutput] getInst]
    return [$buffer findITerm A]
}
set chain_report {}
foreach {port names} $eco_chains {
    set flops [chain_flops $port]
    set last [lindex $flops end]
    set output [scan_output_pin $port]
    touch [$output getNet]
    lappend swept_from [[$output getNet] getName]
    $output disconnect
    set previous [[$last findITerm QN] getNet]
    foreach name $names {
        set inst [cell_named $name]
        [$inst findITerm SI] connect $previous
        touch $previous
        set previous [[$inst findITerm QN] getNet]
        lappend flops $inst
    }
    $output connect $previous
    touch $previous
    if {[llength $flops] > $chain_limit} { error "eco: chain $port would hold [llength $flops] flops" }
    lappend chain_report $port [llength $flops] [$last getName] $names
    puts "eco: chain $port now [llength $flops] flops, [llength $names] added after [$last getName]"
}

# Scan signals that now feed nothing, such as a hold buffer before a port buffer
set todo $swept_from
while {[llength $todo]} {
    set todo [lassign $todo name]
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    set loads 0
    foreach iterm [$net getITerms] { if {[$iterm isInputSignal]} { incr loads } }
    if {$loads > 0 || [llength [$net getBTerms]] > 0} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set inst [$driver getInst]
    if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} continue
    set input [[$inst findITerm A] getNet]
    touch $input
    lappend todo [$input getName]
    lappend removed [$inst getName] [[$inst getMaster] getName]
    dict unset touched [$net getName]
    lappend gone_nets [$net getName]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
}

# Legal places for the new cells alone
global_connect
detailed_placement
check_placement
foreach name [dict keys $held] {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} { $inst setPlacementStatus PLACED }
}

# The changed nets lose their wires and are routed again.
set rerouted 0
dict for {name net} $touched {
    if {[$block findNet $name] eq "NULL"} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    incr rerouted
}
global_route -end_incremental
check_supplies

# What changed
set stream [open $reports/eco_edit.txt w]
puts $stream "cells_added\t[llength $added]"
puts $stream "cells_removed\t[expr {[llength $removed] / 2}]"
puts $stream "nets_rerouted\t$rerouted"
foreach inst $added { puts $stream "added\t[$inst getName]\t[[$inst getMaster] getName]\t[$inst getLocation]" }
foreach {name master} $removed { puts $stream "removed\t$name\t$master" }
foreach {port count last names} $chain_report { puts $stream "chain\t$port\t$count\t$last\t$names" }
dict for {name net} $touched { puts $stream "net\t$name" }
foreach name $gone_nets { puts $stream "gone\t$name" }
close $stream
puts "eco: [llength $added] cells added, [expr {[llength $removed] / 2}] removed, $rerouted nets to route again"

estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
write_db $out/1_edit.odb
