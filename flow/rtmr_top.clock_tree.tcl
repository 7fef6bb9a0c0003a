# rtmr_top clock trunks to the lanes, the column's trees, and repair against them
source $::env(FLOW)/open.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set_routing_layers -signal $bottom_layer-$top_layer -clock $clock_bottom_layer-$top_layer
set_wire_rc -clock -layer $clock_layer
set reports $out/reports
file mkdir $reports

source $::env(FLOW)/clock_trunks.tcl

# Geometry
# Lanes in order from the column outwards, on each side, and the column's centre
set west [lreverse [lrange $lanes 0 3]]
set east [lrange $lanes 4 7]
set inner_west [[$block findInst [lindex $west 0]] getBBox]
set inner_east [[$block findInst [lindex $east 0]] getBBox]
set centre_x [expr {([$inner_west xMax] + [$inner_east xMin]) / 2.0 / $dbu}]
set branch_pads [expr {[llength $west] - 1}]
set step 1.2

# Trunks
# Each lane's branch has the spine buffers up to its own, then pads and a tap: the nearest lane
# gets the most pads, so that every lane pin is behind the same count of buffers.
set branches {}
set column_taps {}
foreach clock $trunks {
    set port_net [$block findNet $clock]
    set bterm [$block findBTerm $clock]
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    set port_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set port_y [expr {[$box yMax] / double($dbu)}]
    set sinks [port_sinks $port_net]

    set lane_pins {}
    set others {}
    foreach iterm $sinks {
        if {[[[$iterm getInst] getMaster] isBlock]} {
            dict set lane_pins [[$iterm getInst] getName] $iterm
        } else {
            lappend others $iterm
        }
    }
    if {[dict size $lane_pins] != [llength $lanes]} { error "clock trunks: $clock reaches [dict size $lane_pins] lanes" }
    lassign [location [dict get $lane_pins [lindex $west 0]]] - trunk_y

    set root [trunk_buffer ${clock}_trunk_root $trunk_buffer $port_x [expr {$port_y + 0.8}] $port_net]
    set centre [trunk_buffer ${clock}_trunk_centre $trunk_buffer $centre_x $trunk_y $root]

    foreach side {west east} {
        set direction [expr {$side eq "west" ? 1 : -1}]
        set spine $centre
        foreach lane [set $side] index {0 1 2 3} {
            set pin [dict get $lane_pins $lane]
            lassign [location $pin] pin_x pin_y
            set x [expr {$pin_x + $direction * 1.0}]
            set spine [trunk_buffer ${clock}_trunk_${lane}_spine $trunk_buffer $x $pin_y $spine]
            set branch $spine
            set chain {}
            for {set pad 0} {$pad < $branch_pads - $index} {incr pad} {
                set x [expr {$x + $direction * $step}]
                set branch [trunk_buffer ${clock}_trunk_${lane}_pad_$pad $pad_buffer $x $pin_y $branch]
                lappend chain [lindex $::trunk_cells end]
            }
            set x [expr {$x + $direction * $step}]
            set tap [trunk_buffer ${clock}_trunk_${lane}_tap $pad_buffer $x $pin_y $branch]
            lappend chain [lindex $::trunk_cells end]
            $pin connect $tap
            dict set branches $clock $lane [lreverse $chain]
        }
    }

    # The column's tap, beside the trunk's centre. Its clock muxes move there too, so that the
    # column's trees start at its middle. The test clock's branches to the muxes are built in
    # shift, from the trunk's centre.
    if {$clock eq "test_clk"} {
        set test_centre $centre
        foreach iterm $others { $iterm connect $centre }
        continue
    }
    set tap [trunk_buffer ${clock}_trunk_column_tap $pad_buffer [expr {$centre_x + 2.0}] [expr {$trunk_y - 1.0}] $centre]
    dict set column_taps $clock [lindex $::trunk_cells end]
    foreach iterm $others {
        $iterm connect $tap
        place_at [$iterm getInst] [expr {$centre_x + 3.5}] [expr {$trunk_y - 1.0}]
    }
}

# The fabric clock's mux moves to its port on the east edge, so that the port does not drive a
# long wire across the die, and its tree starts there.
set box [lindex [[lindex [[$block findBTerm $fabric_clock] getBPins] 0] getBoxes] 0]
place_at [$block findInst $fabric_clock_mux] [expr {[$box xMin] / double($dbu) - 4.0}] [expr {[$box yMin] / double($dbu)}]

detailed_placement

# Column trees
# The SRAMs come off their clock net for the tree, and each is hung on the leaf net of the
# register nearest to its clock pin after it.
set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram7_128x64"} continue
    set iterm [$inst findITerm clk]
    lappend srams [list $iterm [$iterm getNet]]
    $iterm disconnect
}
set roots [lmap name $clock_muxes { [[[$block findInst $name] findITerm Y] getNet] getName }]
clock_tree_synthesis -clk_nets $roots -max_skew $clock_skew_aim -buf_list $clock_buffers -root_buf $clock_root_buffer

# Leaf buffers smaller than clock_leaf_buffer take it. With BUFx6f at its leaves, the column's
# registers saw up to 65.5 ps of clock slew at TT on the extracted routes, over sign-off's 60 (R15).
set leaf_master [[ord::get_db] findMaster $clock_leaf_buffer]
set resized 0
foreach inst [$block getInsts] {
    if {![string match clkbuf_leaf_* [$inst getName]]} continue
    if {[[$inst getMaster] getWidth] >= [$leaf_master getWidth]} continue
    $inst swapMaster $leaf_master
    incr resized
}
puts "Clock leaves: $resized took $clock_leaf_buffer"

# Leaf nets of a tree: the nets below its root that reach register clock pins
proc tree_leaves {net} {
    set leaves {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[string match clkbuf* [$inst getName]]} {
            lappend leaves {*}[tree_leaves [[$inst findITerm Y] getNet]]
        } elseif {[$inst findITerm CLK] ne "NULL"} {
            lappend leaves $net
        }
    }
    lsort -unique $leaves
}
foreach item $srams {
    lassign $item iterm net
    lassign [location $iterm] x y
    set best ""
    foreach leaf [tree_leaves $net] {
        lassign [location [$leaf getFirstOutput]] leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$best eq "" || $distance < $nearest} {
            set best $leaf
            set nearest $distance
        }
    }
    if {$best eq ""} { error "clock trees: no leaf of [$net getName] for [[$iterm getInst] getName]" }
    $iterm connect $best
}

# Timing on the trees
set ::clock_tree_built 1
read_checked_sdc $::env(SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# SRAM clocks
# An SRAM's inputs need 50 ps of hold, and on the nearest leaf its clock came up to 43 ps after
# the registers that drive them (R11). Each SRAM moves to the earliest leaf within reach of its
# clock pin, which gives its read data more time, but its inputs still took about 760 delay cells
# at the fast corner (R14). Leaves further off, or nets above the leaves, came later once routed.
# A leaf takes one SRAM at most: two SRAM clock pins of 25 fF each beside 26 registers gave 70 ps
# of clock slew at TT on a BUFx12f, over sign-off's 60 (R18).
set sram_leaves {}
foreach item $srams {
    lassign $item iterm root
    lassign [location $iterm] x y
    set best ""
    foreach leaf [tree_leaves $root] {
        if {[dict exists $sram_leaves [$leaf getName]]} continue
        set driver [$leaf getFirstOutput]
        lassign [location $driver] leaf_x leaf_y
        if {abs($leaf_x - $x) + abs($leaf_y - $y) > $sram_leaf_reach} continue
        set arrival [midway_arrival [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]]]
        if {$best eq "" || $arrival < $earliest} {
            set best $leaf
            set earliest $arrival
        }
    }
    if {$best eq ""} continue
    $iterm disconnect
    $iterm connect $best
    dict set sram_leaves [$best getName] 1
    puts "SRAM clocks: [[$iterm getInst] getName] on [$best getName], [format %.1f $earliest] ps"
}
estimate_parasitics -placement

# Lane pins
# Each lane's branch is slowed, its tap first, by smaller pads until its pin comes within
# trunk_balance (ps) of the latest lane pin.
proc pin_arrival {lane clock} {
    set pin [get_pins $lane/$clock]
    expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2}
}
foreach clock {core_clk tx_clk} {
    for {set round 0} {$round < 12} {incr round} {
        set arrivals [dict create]
        foreach lane $lanes { dict set arrivals $lane [pin_arrival $lane $clock] }
        set latest [tcl::mathfunc::max {*}[dict values $arrivals]]
        set changed 0
        dict for {lane arrival} $arrivals {
            if {$latest - $arrival <= $trunk_balance} continue
            foreach inst [dict get $branches $clock $lane] {
                set size [lsearch $pad_sizes [[$inst getMaster] getName]]
                if {$size < [llength $pad_sizes] - 1} {
                    $inst swapMaster [$db findMaster [lindex $pad_sizes $size+1]]
                    incr changed
                    break
                }
            }
        }
        if {!$changed} break
        estimate_parasitics -placement
    }
}

# The column's registers
# Pads go in ahead of the column's tap until its registers' mean arrival comes within half a pad
# of the lanes' registers, that is, the lanes' pins plus the lanes' own mean insertion.
set lane_insertion {}
set lane_report [open $::env(LANE_CLOCKS)]
foreach line [lrange [split [string trim [read $lane_report]] \n] 1 end] {
    lassign $line name count low mean high
    dict set lane_insertion $name [list $low $mean $high]
}
close $lane_report
proc lane_pins {clock} {
    global lanes
    set arrivals [lmap lane $lanes { pin_arrival $lane $clock }]
    list [tcl::mathfunc::min {*}$arrivals] [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}] [tcl::mathfunc::max {*}$arrivals]
}
set column_pads {}
foreach {clock mux} $column_roots {
    set tap [dict get $column_taps $clock]
    set pads 0
    set pad_delay 12.0
    set mean [lindex [register_arrivals $clock] 2]
    while {$pads < 16} {
        set target [expr {[lindex [lane_pins $clock] 1] + [lindex [dict get $lane_insertion $clock] 1]}]
        if {$target - $mean < $pad_delay / 2} break
        pad_before ${clock}_trunk_column_pad_$pads $pad_buffer [$tap findITerm A]
        incr pads
        estimate_parasitics -placement
        set later [lindex [register_arrivals $clock] 2]
        set pad_delay [expr {max(($later - $mean), 4.0)}]
        set mean $later
    }
    dict set column_pads $clock $pads
}

detailed_placement
keep_trunks

# Repair against the trees
# Hold waits for the global routes, where both corners are loaded.
estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement
global_connect
check_supplies
estimate_parasitics -placement

# Reports at the slow corner
report_checks -path_delay max -group_path_count $report_paths -format full_clock_expanded -digits 1 > $reports/tree_setup.txt
report_checks -path_delay min -group_path_count $report_paths -digits 1 > $reports/tree_hold.txt
report_wns -digits 1 > $reports/tree_summary.txt
report_tns -digits 1 >> $reports/tree_summary.txt
report_worst_slack -max -digits 1 >> $reports/tree_summary.txt
report_worst_slack -min -digits 1 >> $reports/tree_summary.txt

# Trunks and trees against their targets
# A lane's registers arrive at its pin plus the lane's own insertion, whose spread across the
# lanes is the skew of the lane registers.
set table [open $reports/tree_clocks.txt w]
puts $table "clock\tsinks\tpin_min_ps\tpin_max_ps\tregister_min_ps\tregister_mean_ps\tregister_max_ps\tskew_ps\tlimits\tmet"
foreach clock {core_clk tx_clk} {
    lassign [lane_pins $clock] pin_low pin_mean pin_high
    lassign [dict get $lane_insertion $clock] low mean high
    set skew [expr {$pin_high + $high - $pin_low - $low}]
    set insertion [expr {$pin_high + $high}]
    puts $table [format "%s lanes\t%d\t%.1f\t%.1f\t%.1f\t%.1f\t%.1f\t%.1f\ttrunk %g, skew %g, insertion %g\t%s" $clock [llength $lanes] \
        $pin_low $pin_high [expr {$pin_low + $low}] [expr {$pin_mean + $mean}] $insertion $skew $trunk_limit $lane_skew_limit \
        $insertion_limit [expr {$pin_high <= $trunk_limit && $skew <= $lane_skew_limit && $insertion <= $insertion_limit ? "yes" : "no"}]]
    lassign [register_arrivals $clock] count low mean high
    puts $table [format "%s column\t%d\t-\t-\t%.1f\t%.1f\t%.1f\t%.1f\tskew %g, insertion %g, %d pads\t%s" $clock $count $low $mean $high \
        [expr {$high - $low}] $clock_max_skew $insertion_limit [dict get $column_pads $clock] \
        [expr {$high - $low <= $clock_max_skew && $high <= $insertion_limit ? "yes" : "no"}]]
}
lassign [register_arrivals hclk] count low mean high
puts $table [format "hclk column\t%d\t-\t-\t%.1f\t%.1f\t%.1f\t%.1f\tskew %g\t%s" $count $low $mean $high [expr {$high - $low}] \
    $clock_max_skew [expr {$high - $low <= $clock_max_skew ? "yes" : "no"}]]
close $table
report_clock_skew -digits 1 > $reports/tree_skew.txt

write_db $out/8_cts.odb
write_def $out/8_cts.def
write_verilog $out/8_cts.v
