# Checks that stop a stage: constraints, endpoints, macros and supplies

# Constraints
# The timer only warns about a name that matches nothing and then drops the constraint, so its
# messages are caught and any such warning stops the stage.
proc read_checked_sdc {file args} {
    utl::redirectStringBegin
    set failed [catch {read_sdc {*}$args $file} message]
    set text [utl::redirectStringEnd]
    puts -nonewline $text
    if {$failed} { error "constraints: $file stops at: $message" }
    set unmatched [regexp -all -inline -line {^\[WARNING STA-\d+\] .*(not found|does nothing).*$} $text]
    if {[llength $unmatched]} {
        foreach line $unmatched { puts "constraints: $line" }
        error "constraints: [llength $unmatched] lines of $file name objects that the design does not have"
    }
}

# Endpoints
# check_setup also lists endpoints whose only bound is a set_max_delay from an unclocked input (the
# resets and scan inputs), so each one it lists is looked up, and only those without a timed path fail.
proc check_endpoints {mode} {
    utl::redirectStringBegin
    check_setup -verbose -unconstrained_endpoints
    set text [utl::redirectStringEnd]
    set open {}
    foreach line [split $text \n] {
        if {![regexp {^  (\S+)$} $line -> name]} continue
        set endpoint [expr {[string first / $name] < 0 ? [get_ports -quiet $name] : [get_pins -quiet $name]}]
        if {$endpoint eq "" || [llength [find_timing_paths -to $endpoint -path_delay min_max]] == 0} { lappend open $name }
    }
    if {[llength $open]} {
        puts "endpoints: [llength $open] unconstrained in $mode mode, such as"
        foreach name [lrange $open 0 9] { puts "  $name" }
        error "endpoints: [llength $open] endpoints have no timing constraint in $mode mode"
    }
    puts "endpoints: every endpoint is constrained in $mode mode"
}

# Every mode: the flow's own constraints first, then the others in turn, each replacing the last
proc mode_of {sdc} { lindex [split [file tail $sdc] .] end-1 }
proc check_modes {} {
    check_endpoints [mode_of $::env(SDC)]
    foreach sdc $::env(OTHER_SDC) {
        read_checked_sdc $sdc -mode [mode_of $sdc]
        check_endpoints [mode_of $sdc]
    }
}

# Macros
# A macro must be fixed, lie inside the die and out of its notch, sit on the manufacturing grid,
# keep its rows horizontal and overlap no other macro.
proc inside_outline {x y outline} {
    set inside 0
    foreach a $outline b [concat [lrange $outline 1 end] [lrange $outline 0 0]] {
        lassign $a x1 y1
        lassign $b x2 y2
        if {$x1 == $x2 && $x >= $x1 && (($y1 <= $y && $y < $y2) || ($y2 <= $y && $y < $y1))} { set inside [expr {!$inside}] }
    }
    return $inside
}

proc check_macros {} {
    set block [ord::get_db_block]
    set grid [[ord::get_db_tech] getManufacturingGrid]
    set outline [[$block getDieAreaPolygon] getPoints]
    set macros [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? $inst : [continue]} }]
    set faults {}
    foreach inst $macros {
        set name [$inst getName]
        set box [$inst getBBox]
        if {![$inst isFixed]} { lappend faults "$name is not fixed" }
        if {[$inst getOrient] ni {R0 MX MY R180}} { lappend faults "$name is turned to [$inst getOrient]" }
        if {[$box xMin] % $grid || [$box yMin] % $grid} { lappend faults "$name is off the manufacturing grid" }

        # Inside a rectilinear outline: its centre is inside, and no edge of the outline crosses it
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set crossed 0
        foreach a $outline b [concat [lrange $outline 1 end] [lrange $outline 0 0]] {
            lassign $a x1 y1
            lassign $b x2 y2
            if {max($x1, $x2) > [$box xMin] && min($x1, $x2) < [$box xMax] && max($y1, $y2) > [$box yMin] && min($y1, $y2) < [$box yMax]} {
                set crossed 1
            }
        }
        if {$crossed || ![inside_outline $x $y $outline]} { lappend faults "$name reaches outside the die" }
    }
    foreach first $macros {
        foreach second $macros {
            if {[string compare [$first getName] [$second getName]] >= 0} continue
            set a [$first getBBox]
            set b [$second getBBox]
            if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
                lappend faults "[$first getName] overlaps [$second getName]"
            }
        }
    }
    if {[llength $faults]} {
        foreach fault [lrange $faults 0 9] { puts "macros: $fault" }
        error "macros: [llength $faults] faults in the placement of [llength $macros] macros"
    }
    puts "macros: [llength $macros] macros are legal"
}

# Supplies
# Every supply pin is on a net of its own kind, every supply net has pins, and each one's shapes
# form a single piece.
proc check_supplies {args} {
    set block [ord::get_db_block]
    set loose {}
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            set kind [[$iterm getMTerm] getSigType]
            if {$kind ni {POWER GROUND}} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne $kind} { lappend loose "[$inst getName]/[[$iterm getMTerm] getName]" }
        }
    }
    set faults {}
    if {[llength $loose]} { lappend faults "[llength $loose] supply pins on no supply net of their kind, such as [lrange $loose 0 4]" }
    set supplies [lmap net [$block getNets] { expr {[$net getSigType] in {POWER GROUND} ? $net : [continue]} }]
    if {[llength $supplies] < 2} { lappend faults "[llength $supplies] supply nets, not a power and a ground" }
    foreach net $supplies {
        set pins 0
        foreach bterm [$net getBTerms] { incr pins [llength [$bterm getBPins]] }
        if {$pins == 0} { lappend faults "[$net getName] has no pins" }
        if {[catch {check_power_grid -net [$net getName] {*}$args} message]} {
            lappend faults "[$net getName] is not in one piece ($message)"
        }
    }
    if {[llength $faults]} {
        foreach fault $faults { puts "supplies: $fault" }
        error "supplies: [llength $faults] faults in the supply nets"
    }
    puts "supplies: [join [lmap net $supplies { $net getName }] { and }] reach every cell"
}
