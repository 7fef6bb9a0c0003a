# Clock buffers placed by script: trunks, and the test clock's branches to the clock muxes

proc place_at {inst x y} {
    set dbu [[ord::get_db_block] getDefUnits]
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setOrient R0
    $inst setPlacementStatus PLACED
}

proc location {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} { error "clock trunks: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] has no shape" }
    set dbu [[ord::get_db_block] getDefUnits]
    list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]
}

# A buffer at x y (um), driven by the net given, returning its output net
set ::trunk_cells {}
proc trunk_buffer {name master x y input} {
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    place_at $inst $x $y
    [$inst findITerm A] connect $input
    set output [odb::dbNet_create $block ${name}_y]
    $output setSigType CLOCK
    [$inst findITerm Y] connect $output
    lappend ::trunk_cells $inst
    return $output
}

# Once built, the trunks are fixed in place and kept from repair.
proc keep_trunks {} {
    foreach inst $::trunk_cells { $inst setPlacementStatus FIRM }
    set_dont_touch [lmap inst $::trunk_cells { $inst getName }]
    set_dont_touch [lmap inst $::trunk_cells { [[$inst findITerm Y] getNet] getName }]
}

# A buffer put in ahead of a pin, on the pin's net
proc pad_before {name master iterm} {
    lassign [location $iterm] x y
    set input [$iterm getNet]
    $iterm disconnect
    $iterm connect [trunk_buffer $name $master [expr {$x + 0.5}] $y $input]
}

# Sinks of a clock port, past any buffers and inverter pairs that repair put on it while it was
# no clock. Those cells and their nets are removed, and the sinks are left unconnected.
proc port_sinks {net {inverted 0}} {
    set sinks {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {![[$inst getMaster] isBlock] && [regexp {^(BUF|HB|INV)} $master]} {
            set next [[$inst findITerm Y] getNet]
            lappend sinks {*}[port_sinks $next [expr {$inverted ^ [string match INV* $master]}]]
            $iterm disconnect
            [$inst findITerm Y] disconnect
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $next
        } else {
            if {$inverted} { error "clock trunks: [$inst getName] takes [$net getName] inverted" }
            lappend sinks $iterm
        }
    }
    foreach iterm $sinks { if {[$iterm getNet] eq $net} { $iterm disconnect } }
    return $sinks
}

# The clock mux behind a register, through the tree's buffers and any clock gates
proc mux_of {inst} {
    set net [[$inst findITerm CLK] getNet]
    while {$net ne "NULL"} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { return [$net getName] }
        set source [$driver getInst]
        set name [[$source getMaster] getName]
        if {[regexp {^(BUF|HB)} $name]} {
            set net [[$source findITerm A] getNet]
        } elseif {[string match ICG* $name]} {
            set net [[$source findITerm CLK] getNet]
        } else {
            return [$source getName]
        }
    }
    return none
}

# Mean late arrival (ps) of the test clock at the registers behind each clock mux, and their
# count: {mux {mean count}}
# Arrival midway between early and late, as the port budgets count it
proc midway_arrival {pin} {
    expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2}
}

proc domain_arrivals {} {
    set sums {}
    set counts {}
    foreach pin [all_registers -clock [get_clocks test_clk] -rise_clock [get_clocks test_clk] -clock_pins] {
        set inst [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $pin]]]
        if {$inst eq "NULL" || [[$inst getMaster] isBlock]} continue
        set root [mux_of $inst]
        dict incr counts $root
        if {![dict exists $sums $root]} { dict set sums $root 0.0 }
        dict set sums $root [expr {[dict get $sums $root] + [midway_arrival $pin]}]
    }
    set means {}
    dict for {root sum} $sums { dict set means $root [list [expr {$sum / [dict get $counts $root]}] [dict get $counts $root]] }
    return $means
}

# Buffers of a tree below a net, down to its first other cells
proc tree_cells {net} {
    set cells {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {![[$inst getMaster] isBlock] && [regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
            lappend cells $inst {*}[tree_cells [[$inst findITerm Y] getNet]]
        }
    }
    return $cells
}

# Test clock branches
# The test clock's net gets a tree of its own to the clock muxes, copies included. Pads then go
# in ahead of each mux until the registers behind it see the test clock within half a pad of the
# target (ps). Without a target, it is the mean over all registers on the bare tree, since a few
# far registers behind one mux copy would otherwise set the whole clock late. A given target (the
# top's) is reached, not merely come near, within test_arrival_tolerance.
proc balance_test_clock {net sinks master buffers root_buffer {target ""}} {
    foreach iterm $sinks { $iterm connect $net }

    # Where test_keeps_trees is set, the trees behind the muxes stay as built for the functional
    # clocks. Left free, this build resizes them to its own slew aim (to BUFx12f, BUFx16f and
    # BUFx24), which took the lane's clock power from 3.4 to 4.1 mW between two placements of the
    # same netlist.
    set held {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {!$::test_keeps_trees} break
        if {[string match clkbuf_* [$inst getName]] && ![$inst isDoNotTouch]} {
            $inst setDoNotTouch 1
            lappend held $inst
        }
    }
    clock_tree_synthesis -clk_nets [list [$net getName]] -buf_list $buffers -root_buf $root_buffer
    foreach inst $held { $inst setDoNotTouch 0 }
    set_propagated_clock [all_clocks]

    # The test clock stands still in functional operation, so later repair would take its tree
    # for data and buffer or resize it. Its cells join the trunks, which are kept.
    lappend ::trunk_cells {*}[tree_cells $net]
    estimate_parasitics -placement
    set reach_target [expr {$target ne ""}]
    if {$target eq ""} {
        set sum 0.0
        set count 0
        dict for {mux item} [domain_arrivals] {
            lassign $item mean registers
            set sum [expr {$sum + $mean * $registers}]
            incr count $registers
        }
        set target [expr {$sum / $count}]
    }
    set pad_delay 12.0
    set pads {}
    for {set round 0} {$round < 24} {incr round} {
        set means [domain_arrivals]
        set added 0
        foreach iterm $sinks {
            set mux [[$iterm getInst] getName]
            if {![dict exists $means $mux]} continue
            set short [expr {$target - [lindex [dict get $means $mux] 0]}]
            if {$reach_target ? $short <= $::test_arrival_tolerance : $short < $pad_delay / 2} continue
            set count [expr {[dict exists $pads $mux] ? [dict get $pads $mux] : 0}]
            pad_before test_clk_[string map {. _} $mux]_pad_$count $master $iterm
            dict set pads $mux [incr count]
            incr added
        }
        if {!$added} break
        estimate_parasitics -placement
    }
    puts [format "Test clock: target %.1f ps" $target]
    return [domain_arrivals]
}
