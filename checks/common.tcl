# Procedures shared by the checks
set failures 0

proc verdict {ok what} {
    global failures
    puts [format "%-4s  %s" [expr {$ok ? "PASS" : "FAIL"}] $what]
    if {!$ok} { incr failures }
}

proc finish {check} {
    global failures
    if {$failures} {
        puts "$check: $failures failed"
        exit 1
    }
    puts "$check: all passed"
}

# A report's text, for the lines that a check reads from it
proc report_text {args} {
    utl::redirectStringBegin
    set failed [catch {uplevel 1 $args} message]
    set text [utl::redirectStringEnd]
    if {$failed} { error "$args stopped: $message" }
    return $text
}

# One number from a report line, or an error when the line is missing
proc report_number {text pattern what} {
    if {![regexp -line -- $pattern $text -> number] || ![string is double -strict $number]} {
        error "no $what in the report:\n$text"
    }
    return $number
}

# Whether a cell has a signal pin, which taps, fill and decaps lack
proc has_signal_pin {master} {
    foreach term [$master getMTerms] {
        if {[$term getSigType] ni {POWER GROUND}} { return 1 }
    }
    return 0
}

# Parasitics on every loaded net. A driver without them shows a file that does not belong to its
# netlist.
proc check_parasitics {} {
    set bare {}
    foreach line [split [report_text report_parasitic_annotation -report_unannotated] \n] {
        if {![regexp {^ (\S+)$} $line -> name]} continue
        set driver [expr {[string first / $name] < 0 ? [get_ports -quiet $name] : [get_pins -quiet $name]}]
        if {$driver eq ""} { error "parasitics: no driver $name" }
        set net [get_nets -quiet -of_objects $driver]
        if {$net eq ""} continue
        set loads [concat [get_pins -quiet -of_objects $net -filter "direction == input"] \
            [get_ports -quiet -of_objects $net -filter "direction == output"]]
        if {[llength $loads]} { lappend bare $name }
    }
    if {[llength $bare]} {
        verdict 0 "parasitics on every loaded net: [llength $bare] drivers without, such as [lrange $bare 0 2]"
    } else {
        verdict 1 "parasitics on every loaded net"
    }
}
