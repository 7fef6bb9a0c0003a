# The placed design against its floorplan and scan targets; exits 1 on any miss
source $::env(FLOW)/open.tcl

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set failures 0
proc verdict {ok what} {
    upvar 1 failures failures
    puts [format "%-5s %s" [expr {$ok ? "PASS" : "FAIL"}] $what]
    if {!$ok} { incr failures }
}

# Utilization of the placed scan netlist
set cell_area 0.0
set macro_area 0.0
set unplaced 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {![$inst isPlaced]} { incr unplaced }
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getType] ni {CORE_WELLTAP ENDCAP CORE_SPACER}} {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core [$block getCoreArea]
set free_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu) - $macro_area}]
set percent [expr {100 * $cell_area / $free_area}]
verdict [expr {$unplaced == 0}] "every instance is placed ($unplaced unplaced)"
if {$utilization ne ""} {
    verdict [expr {abs($percent - 100 * $utilization) <= $utilization_tolerance}] \
        [format "utilization %.1f%% of %.0f um2, target %.0f%% +/- %.1f" $percent $free_area [expr {100 * $utilization}] $utilization_tolerance]
} else {
    puts [format "      utilization %.1f%% of %.0f um2, no target at this level" $percent $free_area]
}

# Routing layers
set limits_file [open signoff/$level.limits.toml]
set limits [read $limits_file]
close $limits_file
if {![regexp -line {^top_layer = "(\w+)"} $limits -> limit_top_layer]} { error "no top_layer in signoff/$level.limits.toml" }
if {![regexp -line {^top_supply_layer = "(\w+)"} $limits -> limit_supply_layer]} { error "no top_supply_layer in signoff/$level.limits.toml" }
set tech [ord::get_db_tech]
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
verdict [expr {$top_layer eq $limit_top_layer}] "the flow routes to $top_layer, the limit is $limit_top_layer"
set high {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            set layer [$box getTechLayer]
            if {[$layer getRoutingLevel] > $top_level} { lappend high [$bterm getName] }
        }
    }
}
verdict [expr {[llength $high] == 0}] "no pin above $top_layer ([llength $high]: [lrange $high 0 4])"

# Pin sides
set die [$block getDieArea]
proc edge_of {bterm} {
    upvar 1 die die
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set distances [list [expr {$y - [$die yMin]}] bottom [expr {[$die yMax] - $y}] top \
        [expr {$x - [$die xMin]}] left [expr {[$die xMax] - $x}] right]
    set best [lindex [lsort -integer -stride 2 -index 0 $distances] 1]
    return [list $best $x $y]
}
set misplaced {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    if {[llength [$bterm getBPins]] == 0} { lappend misplaced "$name unplaced"; continue }
    lassign [edge_of $bterm] edge x y
    set wanted ""
    foreach {pattern side low high} $pin_sides {
        if {[string match $pattern $name]} { set wanted [list $side $low $high]; break }
    }
    lassign $wanted side low high
    if {$side eq "notch"} {
        set on_notch [expr {abs($y / double($dbu) - $notch_height) < 1 && $x > [$die xMin] && $x < [$die xMax]}]
        if {!$on_notch} { lappend misplaced "$name off the notch" }
        continue
    }
    if {$edge ne $side} { lappend misplaced "$name on $edge, not $side"; continue }
    set along [expr {$side in {left right} ? ($y - [$die yMin]) / double([$die dy]) : ($x - [$die xMin]) / double([$die dx])}]
    if {$along < $low || $along > $high} { lappend misplaced [format "%s at %.2f of the %s edge" $name $along $side] }
}
foreach {pattern owner} $pins_beside {
    set box [[$block findInst $owner] getBBox]
    foreach bterm [$block getBTerms] {
        if {![string match $pattern [$bterm getName]] || [llength [$bterm getBPins]] == 0} continue
        lassign [edge_of $bterm] edge x y
        if {$x < [$box xMin] || $x > [$box xMax]} { lappend misplaced "[$bterm getName] not beside $owner" }
    }
}
verdict [expr {[llength $misplaced] == 0}] "pins on their sides ([llength $misplaced] misplaced: [lrange $misplaced 0 3])"

# Supply pins
set supply {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach bterm [$net getBTerms] {
        foreach pin [$bterm getBPins] {
            foreach box [$pin getBoxes] { dict set supply [[$box getTechLayer] getName] 1 }
        }
    }
}
verdict [expr {[dict keys $supply] eq [list $limit_supply_layer]}] "supply pins on [dict keys $supply], the limit is $limit_supply_layer"

# Power sources
# The bump sources of the sign-off configuration must still lie on their nets' straps, or they
# are stale against this floorplan (make bump-sources writes them anew).
set config_file [open signoff/$level.toml]
set config [read $config_file]
close $config_file
set sources {}
set net ""
foreach line [split $config \n] {
    if {[regexp {^(VDD|VSS) = \[$} $line -> net]} continue
    if {[string match {\]*} $line]} { set net ""; continue }
    if {$net eq ""} continue
    foreach {point layer x y} [regexp -all -inline {\["(\w+)", ([\d.]+), ([\d.]+)\]} $line] {
        lappend sources $net $layer [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    }
}
if {[llength $sources]} {
    set astray {}
    foreach {net layer x y} $sources {
        set found 0
        foreach wire [[$block findNet $net] getSWires] {
            foreach box [$wire getWires] {
                if {[$box isVia] || [[$box getTechLayer] getName] ne $layer} continue
                if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} { set found 1; break }
            }
            if {$found} break
        }
        if {!$found} { lappend astray "$net $layer [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]" }
    }
    verdict [expr {[llength $astray] == 0}] "[expr {[llength $sources] / 4}] power sources on their straps ([llength $astray] astray: [lrange $astray 0 2])"
}

# Keep-outs
# No cell lies in a placement blockage or within the halo of a macro.
set keep_out_boxes {}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend keep_out_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] blockage
}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $keep_outs $master]} continue
    lassign [dict get $keep_outs $master] halo_x halo_y
    set box [$inst getBBox]
    lappend keep_out_boxes [list [expr {[$box xMin] - round($halo_x * $dbu)}] [expr {[$box yMin] - round($halo_y * $dbu)}] \
        [expr {[$box xMax] + round($halo_x * $dbu)}] [expr {[$box yMax] + round($halo_y * $dbu)}]] [$inst getName]
}
set intruders {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    foreach {keep_out owner} $keep_out_boxes {
        lassign $keep_out x_min y_min x_max y_max
        if {[$box xMin] < $x_max && [$box xMax] > $x_min && [$box yMin] < $y_max && [$box yMax] > $y_min} {
            lappend intruders "[$inst getName] at $owner"
        }
    }
}
verdict [expr {[llength $intruders] == 0}] "no cell in [expr {[llength $keep_out_boxes] / 2}] keep-outs ([llength $intruders]: [lrange $intruders 0 3])"

# Macros
set turned {}
foreach {name orientation} $macro_orientations {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { lappend turned "$name missing"; continue }
    if {[$inst getOrient] ne $orientation} { lappend turned "$name in [$inst getOrient], not $orientation" }
    if {![$inst isFixed]} { lappend turned "$name not fixed" }
}
verdict [expr {[llength $turned] == 0}] "[expr {[llength $macro_orientations] / 2}] macros in place and orientation ([llength $turned]: [lrange $turned 0 3])"

# Channels between neighbouring partitions, and from the outer ones to the die's edge
set wide {}
proc edge_x {name side} {
    upvar 1 block block die die
    set box [expr {$name eq "die" ? $die : [[$block findInst $name] getBBox]}]
    expr {$side eq "west" ? [$box xMin] : [$box xMax]}
}
foreach {west east} $channel_pairs {
    set gap [expr {([edge_x $east west] - [edge_x $west east]) / double($dbu)}]
    if {$west eq "die"} { set gap [expr {([edge_x $east west] - [$die xMin]) / double($dbu)}] }
    if {$east eq "die"} { set gap [expr {([$die xMax] - [edge_x $west east]) / double($dbu)}] }
    if {$gap > $channel_limit || $gap < 0} { lappend wide [format "%.2f um from %s to %s" $gap $west $east] }
}
verdict [expr {[llength $wide] == 0}] "[expr {[llength $channel_pairs] / 2}] channels at most $channel_limit um ([llength $wide]: [lrange $wide 0 3])"

# Units in their thirds
set height [$die dy]
set astray {}
foreach {unit third} $unit_thirds {
    set sum 0.0
    set count 0
    foreach inst [$block getInsts] {
        if {![string match "$unit.*" [$inst getName]]} continue
        lassign [$inst getLocation] x y
        set sum [expr {$sum + ($y - [$die yMin]) / double($height)}]
        incr count
    }
    if {$count == 0} { lappend astray "$unit has no cells"; continue }
    set mean [expr {$sum / $count}]
    set found [expr {$mean > 2 / 3.0 ? "north" : $mean < 1 / 3.0 ? "south" : "middle"}]
    if {$found ne $third} { lappend astray [format "%s in the %s third (%.2f), not %s" $unit $found $mean $third] }
}
verdict [expr {[llength $astray] == 0}] "units in their thirds ([llength $astray] astray: [lrange $astray 0 3])"

# Scan chains
# Each chain is followed from its scan_in bit through SI and QN to its scan_out bit.
# The clock mux behind a flop, through clock gates and, on a layout with its trees, their buffers
proc chain_root {inst} {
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

set chained {}
set chain_faults {}
set lengths {}
for {set index $scan_port_offset} {$index < $scan_port_offset + $scan_chains} {incr index} {
    set net [$block findNet "scan_in\[$index\]"]
    set length 0
    set roots {}
    set last ""
    while {$net ne "NULL"} {
        # On a routed layout the chain can pass port and hold buffers.
        set next ""
        set todo [list $net]
        while {$next eq "" && [llength $todo]} {
            set todo [lassign $todo here]
            foreach iterm [$here getITerms] {
                set cell [$iterm getInst]
                if {![$iterm isInputSignal]} continue
                if {[[$iterm getMTerm] getName] eq "SI" && [string match $scan_flops [[$cell getMaster] getName]]} {
                    set next $cell
                } elseif {[regexp {^(BUF|HB)} [[$cell getMaster] getName]]} {
                    foreach output [$cell getITerms] { if {[$output isOutputSignal]} { lappend todo [$output getNet] } }
                }
            }
        }
        if {$next eq ""} break
        if {[dict exists $chained [$next getName]]} { lappend chain_faults "chain $index loops"; break }
        dict set chained [$next getName] $index
        dict set roots [chain_root $next] 1
        incr length
        set last $next
        set net [[$next findITerm QN] getNet]
    }
    lappend lengths $length
    if {$length == 0} { lappend chain_faults "chain $index is empty"; continue }
    if {$length > $chain_limit} { lappend chain_faults "chain $index has $length flops" }
    if {[dict size $roots] != 1} { lappend chain_faults "chain $index spans [dict keys $roots]" }

    # The last flop reaches scan_out, at most through buffers
    set reached 0
    set todo [list $net]
    while {[llength $todo]} {
        set todo [lassign $todo here]
        foreach bterm [$here getBTerms] { if {[$bterm getName] eq "scan_out\[$index\]"} { set reached 1 } }
        foreach iterm [$here getITerms] {
            set cell [$iterm getInst]
            if {[$iterm isInputSignal] && [regexp {^(BUF|HB)} [[$cell getMaster] getName]]} {
                foreach out [$cell getITerms] { if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend todo [$out getNet] } }
            }
        }
    }
    if {!$reached} { lappend chain_faults "chain $index does not reach scan_out\[$index\]" }

    if {[is_first_stage $last]} { lappend chain_faults "chain $index ends on the first stage [$last getName]" }
}
# Spare flops
# They have no scan pins and stay off the chains. A free one has its clock on a tie net. One that a
# change puts to use must be on the change's list of used spares (USED_SPARES), and is named here
# as off the chains.
set listed_flops {}
set used_file [expr {[info exists ::env(USED_SPARES)] ? [string trim $::env(USED_SPARES)] : ""}]
if {$used_file ne ""} {
    set stream [open $used_file]
    set lines [split [string trimright [read $stream] \n] \n]
    close $stream
    while {[string match #* [lindex $lines 0]]} { set lines [lrange $lines 1 end] }
    set lines [lassign $lines header]
    if {[lrange [split $header \t] 0 1] ne {island instance}} { error "check_floorplan: $used_file has no header row" }
    foreach line $lines {
        set fields [split $line \t]
        if {[llength $fields] != 7} { error "check_floorplan: $used_file: unreadable line '$line'" }
        set inst [$block findInst [lindex $fields 1]]
        if {$inst eq "NULL"} {
            lappend chain_faults "used spare [lindex $fields 1] is not in the layout"
        } elseif {[$inst findITerm CLK] ne "NULL"} {
            dict set listed_flops [$inst getName] 1
        }
    }
}
set left_out {}
set spare_flops 0
set used_flops {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[$inst findITerm CLK] eq "NULL" || [$inst findITerm QN] eq "NULL" || [string match ICG* $master]} continue
    if {[string match spare_* $name]} {
        if {[dict exists $chained $name]} { lappend chain_faults "spare $name is on chain [dict get $chained $name]" }
        set clock [[$inst findITerm CLK] getNet]
        set driver [expr {$clock eq "NULL" ? "NULL" : [$clock getFirstOutput]}]
        set free [expr {$driver ne "NULL" && [string match CORE_TIE* [[[$driver getInst] getMaster] getType]]}]
        if {[dict exists $listed_flops $name]} {
            if {$free} { lappend left_out "$name listed as used, with its clock tied" } else { lappend used_flops $name }
        } elseif {$free} {
            incr spare_flops
        } else {
            lappend left_out "spare $name in use, not listed"
        }
        continue
    }
    if {[dict exists $chained $name]} continue
    if {![string match $reset_sync_flops $name]} { lappend left_out $name }
}
set used_flops [lsort $used_flops]
set in_use [expr {$used_file eq "" ? "" : ", [llength $used_flops] used spare flops of [file tail $used_file][expr {[llength $used_flops] ? " ([join $used_flops {, }])" : ""}]"}]
verdict [expr {[llength $chain_faults] == 0}] "$scan_chains chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] flops, at most $chain_limit, one domain each ([llength $chain_faults] faults: [lrange $chain_faults 0 3])"
verdict [expr {[llength $left_out] == 0}] "only reset synchronizers, $spare_flops free spare flops$in_use out of the chains, [dict size $chained] flops in ([llength $left_out] others out: [lrange $left_out 0 3])"

if {$failures} {
    puts "check_floorplan: $failures failed"
    exit 1
}
puts "check_floorplan: all passed"
