# Metal-only ECO: the mapped logic wired onto spare cells of the routed layout. The changed nets
# lose their wires here and are routed in a copy of the design in which held wiring is special.
source $::env(FLOW)/open.tcl
source $::env(ECO_SETTINGS)
source $::env(ECO_SPARES)

set ::clock_tree_built 1
read_checked_sdc $::env(SDC)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set reports $out/reports
file mkdir $reports
set held_nets [dict create]
foreach name $eco_held_nets { dict set held_nets $name 1 }

proc eco_net {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} { set net [odb::dbNet_create $::block $name] }
    return $net
}

proc sta_net {name} {
    get_nets [regsub -all {([][\\])} $name {\\\1}]
}

# The driver of a clock net behind buffers and inverters: the clock mux or clock gate that the
# net's registers share
proc clock_source {net} {
    while {$net ne "NULL"} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { return "" }
        set source [$driver getInst]
        if {![regexp {^(BUF|INV|HB)} [[$source getMaster] getName]]} { return [$source getName] }
        set net [[$source findITerm A] getNet]
    }
    return ""
}

# Clock leaves that may take a spare flop: nets of the reference register's tree, driven by a
# buffer, with a register on them, and with no wire on the held layers
set reference [$block findInst $eco_clock_reference]
set source [clock_source [[$reference findITerm CLK] getNet]]
set leaves {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [dict exists $held_nets [$net getName]]} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
    set sinks {}
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "CLK" && [[$iterm getInst] findITerm QN] ne "NULL"} {
            lappend sinks [[$iterm getInst] getLocation]
        }
    }
    if {![llength $sinks] || [clock_source $net] ne $source} continue
    lappend leaves [list $net [concat [list [[$driver getInst] getLocation]] $sinks]]
}
puts "ECO: [llength $leaves] clock leaves of $source below the held layers"

# Edits, in one incremental routing session
global_route -start_incremental
set changed {}
set clock_report [open $reports/eco_clock_leaves.txt w]
puts $clock_report "register\tspare\tleaf\tdriver\tdistance_um\tsinks_before"
foreach spare $eco_spares {
    lassign $spare name function master pins
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [[$inst getMaster] getName] ne $master} { error "ECO: no spare $name of $master" }
    $inst setDoNotTouch 0

    # Off the tie nets
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] ni {SIGNAL CLOCK}} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        $net setDoNotTouch 0
        lappend changed [$net getName]
        $iterm disconnect
    }
    foreach {pin net_name} $pins {
        set net [eco_net $net_name]
        $net setDoNotTouch 0
        [$inst findITerm $pin] connect $net
        lappend changed $net_name
    }

    # A spare flop joins the nearest clock leaf
    if {[$inst findITerm CLK] ne "NULL"} {
        lassign [$inst getLocation] x y
        set best ""
        set nearest inf
        foreach leaf $leaves {
            lassign $leaf net points
            foreach point $points {
                set distance [expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}]
                if {$distance < $nearest} {
                    set nearest $distance
                    set best $net
                }
            }
        }
        if {$best eq ""} { error "ECO: no clock leaf for $name" }
        set sinks [llength [$best getITerms]]
        [$inst findITerm CLK] connect $best
        lappend changed [$best getName]
        puts $clock_report [format "%s\t%s\t%s\t%s\t%.1f\t%d" $function $name [$best getName] \
            [[[$best getFirstOutput] getInst] getName] [expr {$nearest / 1000.0}] [expr {$sinks - 1}]]
    }
}
close $clock_report

foreach move $eco_moves {
    lassign $move register pin net_name
    set iterm [[$block findInst $register] findITerm $pin]
    lappend changed [[$iterm getNet] getName] $net_name
    $iterm disconnect
    $iterm connect [eco_net $net_name]
}
set changed [lsort -unique $changed]

# Changed nets stay below the held layers. A changed net that already has wire there is named,
# since routing it again changes those layers.
set stream [open $reports/eco_changed_nets.txt w]
foreach name $changed {
    puts $stream "$name\t[expr {[dict exists $held_nets $name] ? "held layers" : ""}]"
}
close $stream
set_routing_layers -signal $bottom_layer-$top_layer -clock $clock_bottom_layer-$top_layer
set_net_routing -layers $eco_bottom_layer-$eco_top_layer [concat {*}[lmap name $changed { sta_net $name }]]
global_route -end_incremental
global_connect
check_supplies

# Used spares and the tie nets keep their wiring from later repair, as the free spares do
foreach spare $eco_spares { [$block findInst [lindex $spare 0]] setDoNotTouch 1 }
foreach net [$block getNets] {
    if {[regexp {^spare_.*_tie_\d+$} [$net getName]]} { $net setDoNotTouch 1 }
}
puts "ECO: [llength $eco_spares] spares wired, [llength $eco_moves] inputs moved, [llength $changed] nets changed"
write_db $out/1_edit.odb
write_def $out/1_edit.def
