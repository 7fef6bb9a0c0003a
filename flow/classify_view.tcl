# Hold slack at the loads of buffered nets, and the delay of each buffer, in one mode and corner
set ::clock_tree_built 1
source $::env(FLOW)/open.tcl

# Port budgets follow the tree, so the constraints are read again once the parasitics stand,
# and the parasitics once more after the constraints' loads.
read_spef $::env(SPEF)
set_propagated_clock [all_clocks]
read_checked_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)

set block [ord::get_db_block]
proc early_arrival {name} {
    set pin [get_pins $name]
    set times {}
    foreach edge {rise fall} {
        set time [get_property $pin arrival_min_$edge]
        if {[string is double -strict $time] && abs($time) < 1e6} { lappend times $time }
    }
    if {![llength $times]} { return "" }
    tcl::mathfunc::min {*}$times
}

# Connectivity
# Tie cells have types of their own, and the spare islands' ties count among the spares.
if {[info exists ::env(GRAPH)]} {
    set graph [open $::env(GRAPH) w]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW BLOCK}} continue
        puts $graph "inst\t[$inst getName]\t[$master getName]\t[$master isSequential]\t[$master getType]"
    }
    foreach net [$block getNets] {
        set terms {}
        foreach iterm [$net getITerms] {
            set direction [expr {[$iterm isOutputSignal] ? "out" : ([$iterm isInputSignal] ? "in" : "other")}]
            lappend terms "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]:$direction"
        }
        foreach bterm [$net getBTerms] { lappend terms "[$bterm getName]:port_[string tolower [$bterm getIoType]]" }
        puts $graph "net\t[$net getName]\t[$net getSigType]\t[join $terms { }]"
    }
    close $graph
}

# Buffers and the loads behind them
set table [open $::env(VIEW) w]
set loads {}
foreach inst [$block getInsts] {
    if {![regexp {^(HB|BUF)} [[$inst getMaster] getName]]} continue
    set name [$inst getName]
    set in [early_arrival $name/A]
    set out [early_arrival $name/Y]
    if {$in ne "" && $out ne ""} { puts $table "delay\t$name\t[format %.2f [expr {$out - $in}]]" }
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set load [$iterm getInst]
        if {[regexp {^(HB|BUF)} [[$load getMaster] getName]]} continue
        dict set loads "[$load getName]/[[$iterm getMTerm] getName]" 1
    }
    foreach bterm [$net getBTerms] { dict set loads "port:[$bterm getName]" 1 }
}
foreach name [dict keys $loads] {
    if {[string match port:* $name]} {
        set object [get_ports [string range $name 5 end]]
    } else {
        set object [get_pins $name]
    }
    set slack [get_property $object slack_min]
    if {![string is double -strict $slack] || abs($slack) > 1e6} { set slack none } else { set slack [format %.2f $slack] }
    puts $table "slack\t$name\t$slack"
}
close $table
