# Libraries and the previous checkpoint, read by every layout stage
set level $::env(LEVEL)
set out $::env(OUT)
source $::env(FLOW)/$level.tcl
source $::env(FLOW)/checks.tcl

foreach lef $::env(LEFS) { read_lef $lef }

# Stages that repair hold read the fast corner too, and the last one the typical corner as well.
if {[info exists ::env(TYPICAL_LIBS)]} {
    define_corners slow typical fast
    foreach lib $::env(LIBS) { read_liberty -corner slow $lib }
    foreach lib $::env(TYPICAL_LIBS) { read_liberty -corner typical $lib }
    foreach lib $::env(FAST_LIBS) { read_liberty -corner fast $lib }
} elseif {[info exists ::env(FAST_LIBS)]} {
    define_corners slow fast
    foreach lib $::env(LIBS) { read_liberty -corner slow $lib }
    foreach lib $::env(FAST_LIBS) { read_liberty -corner fast $lib }
} else {
    foreach lib $::env(LIBS) { read_liberty $lib }
}

if {[info exists ::env(IN_DB)]} {
    read_db $::env(IN_DB)
} else {
    read_verilog $::env(NETLIST)
    link_design $level
}
read_checked_sdc $::env(SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

# Delay cells
# The HB cells are slow, weak buffers: repairs of slew, load, ports and setup took them as the
# smallest buffer (5,000 of the top's 9,961 in release 1.1), so only hold repair may choose them.
set delay_cells [get_lib_cells HB*]
set_dont_use $delay_cells
proc repair_hold {args} {
    unset_dont_use $::delay_cells
    repair_timing -hold {*}$::hold_repair_options {*}$args
    set_dont_use $::delay_cells
}

# Settings of the layout tool's own
set hold_repair_options {}
set routed_repair_options {}
if {[info exists ::env(LAYOUT_HOOK)]} { source $::env(LAYOUT_HOOK) }
# The platform gives M8 and M9 no resistance, which the grid analysis refuses.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# A bad input of check-faults, planted after loading
if {[info exists ::env(CASE)]} { source $::env(CASE) }

# The clock root of a flop: the clock mux behind its clock pin, through any clock gates
proc clock_root {inst} {
    set net [[$inst findITerm CLK] getNet]
    while {$net ne "NULL"} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { return [$net getName] }
        set source [$driver getInst]
        if {![string match ICG* [[$source getMaster] getName]]} { return [$source getName] }
        set net [[$source findITerm CLK] getNet]
    }
    return none
}

# A synchronizer's first stage: its data comes, at most through buffers and inverters (the scan
# flops have only QN), from an input port or from a flop of another domain. It must not end a
# scan chain, because the crossing check allows it no load but the next stage.
proc is_first_stage {inst} {
    set net [[$inst findITerm D] getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] { if {[$bterm getIoType] eq "INPUT"} { return 1 } }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { return 0 }
        set source [$driver getInst]
        if {[regexp {^(BUF|HB|INV)} [[$source getMaster] getName]]} {
            set net [[$source findITerm A] getNet]
            continue
        }
        return [expr {[$source findITerm CLK] ne "NULL" && [clock_root $source] ne [clock_root $inst]}]
    }
    return 0
}

# Clock arrivals (ps) at the rising-edge registers of a clock: {count min mean max}
proc register_arrivals {name} {
    set clock [get_clocks $name]
    set arrivals {}
    set lows {}
    set highs {}
    foreach pin [all_registers -clock $clock -rise_clock $clock -clock_pins] {
        if {[get_property [get_cells -of_objects $pin] is_macro]} continue
        lappend arrivals [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2}]
        lappend lows [get_property $pin arrival_min_rise]
        lappend highs [get_property $pin arrival_max_rise]
    }
    if {![llength $arrivals]} { error "clock arrivals: $name reaches no register" }
    list [llength $arrivals] [tcl::mathfunc::min {*}$lows] [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}] \
        [tcl::mathfunc::max {*}$highs]
}

# Port buffer bands
# Strips of the core, width um deep, along each edge that holds signal pins, over the pins' extent
# and a micron beyond, cut into one box a row around the fixed cells (end caps and taps), as
# {xMin yMin xMax yMax} in database units. They stay free of cells until the port buffers are
# inserted, so that each buffer finds a site at its pin and the port's own wire stays a short stub.
proc port_band_boxes {width} {
    set block [ord::get_db_block]
    set dbu [$block getDefUnits]
    set core [$block getCoreArea]
    set depth [expr {round($width * $dbu)}]
    set reach $dbu
    set spans {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] ni {SIGNAL CLOCK}} continue
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                set x [expr {([$box xMin] + [$box xMax]) / 2}]
                set y [expr {([$box yMin] + [$box yMax]) / 2}]
                if {$x <= [$core xMin]} {
                    set edge left
                    set along $y
                } elseif {$x >= [$core xMax]} {
                    set edge right
                    set along $y
                } elseif {$y <= [$core yMin]} {
                    set edge bottom
                    set along $x
                } elseif {$y >= [$core yMax]} {
                    set edge top
                    set along $x
                } else {
                    continue
                }
                if {[dict exists $spans $edge]} {
                    lassign [dict get $spans $edge] low high
                    dict set spans $edge [list [expr {min($low, $along)}] [expr {max($high, $along)}]]
                } else {
                    dict set spans $edge [list $along $along]
                }
            }
        }
    }
    set strips {}
    foreach edge {left right bottom top} {
        if {![dict exists $spans $edge]} continue
        lassign [dict get $spans $edge] low high
        if {$edge in {left right}} {
            set low [expr {max([$core yMin], $low - $reach)}]
            set high [expr {min([$core yMax], $high + $reach)}]
            set x [expr {$edge eq "left" ? [$core xMin] : [$core xMax] - $depth}]
            lappend strips [list $x $low [expr {$x + $depth}] $high]
        } else {
            set low [expr {max([$core xMin], $low - $reach)}]
            set high [expr {min([$core xMax], $high + $reach)}]
            set y [expr {$edge eq "bottom" ? [$core yMin] : [$core yMax] - $depth}]
            lappend strips [list $low $y $high [expr {$y + $depth}]]
        }
    }

    # Fixed cells by row
    set fixed {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} continue
        set box [$inst getBBox]
        lappend fixed [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    set boxes {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        set row_low [$box yMin]
        set row_high [$box yMax]
        foreach strip $strips {
            lassign $strip x1 y1 x2 y2
            if {$row_low < $y1 || $row_high > $y2} continue
            set x1 [expr {max($x1, [$box xMin])}]
            set x2 [expr {min($x2, [$box xMax])}]
            set cuts {}
            foreach cell $fixed {
                lassign $cell cx1 cy1 cx2 cy2
                if {$cy2 <= $row_low || $cy1 >= $row_high || $cx2 <= $x1 || $cx1 >= $x2} continue
                lappend cuts [list $cx1 $cx2]
            }
            foreach cut [lsort -integer -index 0 $cuts] {
                lassign $cut cx1 cx2
                if {$cx1 > $x1} { lappend boxes [list $x1 $row_low $cx1 $row_high] }
                set x1 [expr {max($x1, $cx2)}]
            }
            if {$x2 > $x1} { lappend boxes [list $x1 $row_low $x2 $row_high] }
        }
    }
    return $boxes
}
