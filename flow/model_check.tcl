# Worst slacks of one view of the design at one corner, which the hand-off's model check compares
set view $::env(VIEW)

# One figure: the worst slack (ps) over the paths of the given path groups (all of them when none
# is given) that the options select, or "none". The worst path goes into the session's path report.
proc figure {name delay groups args} {
    set paths {}
    foreach group [expr {[llength $groups] ? $groups : [list {}]}] {
        if {$group ne "" && ![sta::is_path_group_name $group]} continue
        set selection [expr {$group eq "" ? {} : [list -path_group [list $group]]}]
        foreach path [find_timing_paths -path_delay $delay -group_path_count 1 -endpoint_path_count 1 {*}$selection {*}$args] {
            lappend paths [list [get_property $path slack] $selection]
        }
    }
    if {![llength $paths]} {
        puts "FIGURE $name none"
        return
    }
    lassign [lindex [lsort -real -index 0 $paths] 0] slack selection
    puts [format "FIGURE %s %.1f" $name $slack]
    set stream [open $::env(PATHS) a]
    puts $stream "== $name"
    close $stream
    report_checks -path_delay $delay -group_path_count 1 -endpoint_path_count 1 {*}$selection {*}$args -sort_by_slack \
        -format full_clock_expanded -digits 1 >> $::env(PATHS)
}

# Lane pins that carry data, which the paths across the partition boundary pass
proc lane_pins {lanes direction} {
    set pins {}
    foreach lane $lanes {
        foreach pin [get_pins -of_objects $lane -filter "direction == $direction"] {
            if {![string match *_clk [get_name $pin]]} { lappend pins $pin }
        }
    }
    return $pins
}

# Views
# flat: every level's netlist and parasitics, as the flat timing check reads them.
# lanes: the top's netlist and parasitics, each lane by its timing model.
# netlist: one level's netlist and parasitics, for its ports.
# model: one level's timing model alone, in a wrapper with the level's ports.
if {$view eq "flat"} {
    source checks/flat.tcl
    if {$failures} { error "the flat view is incomplete" }
} else {
    foreach lef $::env(LEFS) { read_lef $lef }
    foreach lib $::env(LIBS) { read_liberty $lib }
    set top $::env(TOP)
    if {$view eq "model"} {
        # The wrapper takes the level's port declarations from its netlist, so that the same
        # constraints find the same ports.
        set netlist [open $::env(NETLIST)]
        set names {}
        set declarations {}
        set state outside
        while {[gets $netlist line] >= 0} {
            if {$state eq "outside" && [regexp "^module $top \\(" $line]} { set state header }
            if {$state eq "outside"} continue
            if {[regexp {^endmodule} $line]} break
            if {$state eq "header"} {
                regsub "^module $top \\(" $line {} line
                if {[regsub {\);\s*$} $line {} line]} { set state body }
                foreach name [split $line ,] { if {[string trim $name] ne ""} { lappend names [string trim $name] } }
            } elseif {[regexp {^\s*(input|output|inout)\s} $line]} {
                lappend declarations [string trim $line]
            }
        }
        close $netlist
        if {![llength $names]} { error "no module $top in $::env(NETLIST)" }
        set wrapper $::env(OUT)/${top}_model.v
        file mkdir $::env(OUT)
        set stream [open $wrapper w]
        puts $stream "module ${top}_model ([join $names {, }]);"
        foreach line $declarations { puts $stream "  $line" }
        puts $stream "  $top u_model ([join [lmap name $names { string cat .$name ($name) }] {, }]);"
        puts $stream "endmodule"
        close $stream
        read_verilog $wrapper
        link_design ${top}_model
    } else {
        read_verilog $::env(NETLIST)
        link_design $top
        read_spef $::env(SPEF)
    }

    # Port delays count from the clock at its port when CLOCK_TREE_BUILT is 0, which is what a
    # timing model can be held to.
    set ::clock_tree_built $::env(CLOCK_TREE_BUILT)
    foreach sdc $::env(SDC) { read_sdc $sdc }
    set_propagated_clock [all_clocks]
}
puts "View: $view in $::env(MODE) mode at $::env(CORNER)"
file mkdir [file dirname $::env(PATHS)]
close [open $::env(PATHS) w]

# Across the lane boundary
# Register to register paths into a lane end at its model's pins, and paths out of it start at
# them. Paths from ports are left out: their budgets count from the mean arrival of the registers
# in view, which differs between the flat and the hierarchical view, and each level's own ports
# are compared below. The paths that a crossing or reset bound holds, whose bound leaves out the
# clock latency that a model counts into its arcs, are reported but not compared.
if {$view in {flat lanes}} {
    set lanes [expr {$view eq "flat" ? $lanes : [get_cells u_lane_*]}]
    set inputs [lane_pins $lanes input]
    set outputs [lane_pins $lanes output]
    set into [expr {$view eq "flat" ? "-through" : "-to"}]
    set registers [all_registers]
    set data_pins [all_registers -data_pins]
    set clocks [lmap clock [all_clocks] { get_name $clock }]
    foreach delay {max min} kind {setup hold} {
        figure whole_$kind $delay {}
        figure into_lanes_$kind $delay $clocks -from $registers $into $inputs
        figure out_of_lanes_$kind $delay $clocks -through $outputs -to $data_pins
    }
    figure bounded_into_lanes_setup max {{path delay}} $into $inputs
}

# Ports of one level
# Clocked paths and the reset inputs' recovery and removal checks are compared, since a model
# carries the latter as setup and hold arcs. The bounded port paths, bounded resets among them,
# are reported apart.
if {$view in {netlist model}} {
    set groups [concat [lmap clock [all_clocks] { get_name $clock }] asynchronous]

    # Where the constraints hold the reset inputs to the crossing bound (reset_inputs, in the
    # functional mode), the netlist's recovery check runs against that bound and the model's
    # against its clock, so those paths go with the bounded ones on setup.
    set inputs [all_inputs -no_clocks]
    set bounded_resets {}
    if {[info exists ::reset_inputs]} {
        set bounded_resets [lmap port $::reset_inputs { get_full_name $port }]
        set inputs [lmap port $inputs { expr {[get_full_name $port] in $bounded_resets ? [continue] : $port} }]
    }
    foreach delay {max min} kind {setup hold} {
        figure inputs_$kind $delay $groups -from [expr {$kind eq "setup" ? $inputs : [all_inputs -no_clocks]}]
        figure outputs_$kind $delay $groups -to [all_outputs]
    }
    figure ports_bounded_setup max {{path delay}}
    if {[llength $bounded_resets]} {
        figure resets_bounded_setup max asynchronous -from [get_ports $bounded_resets]
    } else {
        puts "FIGURE resets_bounded_setup none"
    }
    if {$view eq "netlist"} {
        set ::clock_tree_built 1
        foreach clock [all_clocks] {
            if {[catch {mean_clock_arrival [get_name $clock]} arrival]} continue
            puts [format "FIGURE mean_arrival_%s %.1f" [get_name $clock] $arrival]
        }
    }
}
