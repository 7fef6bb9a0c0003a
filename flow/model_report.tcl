# Timing model check: each view's worst slacks against those of the netlists that the view stands for
# (tclsh flow/model_report.tcl TOLERANCE_PS LOGS MODES CORNERS LEVELS REPORT ?SIGNOFF_JSON?)
lassign $argv tolerance logs modes corners levels report signoff

proc figures {file} {
    if {![file readable $file]} { error "model check: $file is missing" }
    set stream [open $file]
    set found {}
    foreach line [split [read $stream] \n] {
        if {[regexp {^FIGURE (\S+) (\S+)$} $line -> name value]} { dict set found $name $value }
    }
    close $stream
    if {![dict size $found]} { error "model check: $file holds no figures" }
    return $found
}

set failures 0
set lines {}

# One row: mode and corner, paths, reference figure, model figure
proc compare {session what reference model} {
    global tolerance failures lines
    if {$reference eq "none" && $model eq "none"} {
        lappend lines [format "%-14s %-26s %9s %9s %11s" $session $what none none -]
        return
    }
    if {$reference eq "none" || $model eq "none"} {
        set ok 0
        set difference "one side has no path"
    } else {
        set difference [format %+.1f [expr {$model - $reference}]]
        set ok [expr {abs($model - $reference) <= $tolerance}]
    }
    lappend lines [format "%-14s %-26s %9s %9s %11s" $session $what $reference $model $difference]
    puts [format "%-4s  %s %s: model %s ps, reference %s ps, difference %s, at most %s" \
        [expr {$ok ? "PASS" : "FAIL"}] $session $what $model $reference $difference $tolerance]
    if {!$ok} { incr failures }
}

proc heading {text reference model} {
    global lines
    lappend lines "" $text "" [format "%-14s %-26s %9s %9s %11s" "mode, corner" paths $reference $model difference]
}

# The top with the lanes' timing models against flat timing
heading "The top with the lane's timing model, against flat timing with every level's netlist and parasitics" flat model
foreach mode $modes {
    foreach corner $corners {
        set flat [figures $logs/flat-$mode-$corner.log]
        set lanes [figures $logs/lanes-$mode-$corner.log]
        foreach group {into_lanes out_of_lanes} label {"into the lanes" "out of the lanes"} {
            foreach kind {setup hold} {
                compare "$mode $corner" "$label, $kind" [dict get $flat ${group}_$kind] [dict get $lanes ${group}_$kind]
            }
        }
    }
}
lappend lines "" "Not compared: the worst slack over every path that each view shows, since the flat view also" \
    "holds the paths inside the lanes, and the worst reset or crossing path into the lanes, whose bound" \
    "leaves out the clock latency that the lane's model counts into its arcs:" ""
lappend lines [format "%-14s %-16s %9s %9s" "mode, corner" check flat model]
foreach mode $modes {
    foreach corner $corners {
        set flat [figures $logs/flat-$mode-$corner.log]
        set lanes [figures $logs/lanes-$mode-$corner.log]
        foreach name {whole_setup whole_hold bounded_into_lanes_setup} label {setup hold "bounded, setup"} {
            lappend lines [format "%-14s %-16s %9s %9s" "$mode $corner" $label [dict get $flat $name] [dict get $lanes $name]]
        }
    }
}

# Each level's own timing model against its netlist at the ports
foreach level $levels {
    heading "$level: its timing model against its netlist and parasitics, at the ports" netlist model
    foreach mode $modes {
        foreach corner $corners {
            set netlist [figures $logs/netlist-$level-$mode-$corner.log]
            set model [figures $logs/model-$level-$mode-$corner.log]
            foreach group {inputs outputs} label {"from the inputs" "to the outputs"} {
                foreach kind {setup hold} {
                    compare "$mode $corner" "$label, $kind" [dict get $netlist ${group}_$kind] [dict get $model ${group}_$kind]
                }
            }
        }
    }
    lappend lines "" "Not compared: the worst bounded path at the ports, a reset or crossing bound that leaves out" \
        "the clock latency that a model counts into its arcs:" ""
    lappend lines [format "%-14s %-16s %9s %9s" "mode, corner" check netlist model]
    foreach mode $modes {
        foreach corner $corners {
            set netlist [figures $logs/netlist-$level-$mode-$corner.log]
            set model [figures $logs/model-$level-$mode-$corner.log]
            lappend lines [format "%-14s %-16s %9s %9s" "$mode $corner" "bounded, setup" \
                [dict get $netlist ports_bounded_setup] [dict get $model ports_bounded_setup]]
        }
    }
    set arrivals [lmap {name value} [figures $logs/netlist-$level-[lindex $modes 0]-[lindex $corners 0].log] {
        expr {[regexp {^mean_arrival_(.*)} $name -> clock] && $value != 0 ? "$clock $value ps" : [continue]}
    }]
    if {[llength $arrivals]} {
        lappend lines "" "Mean clock arrival at the registers ([lindex $modes 0] mode, [lindex $corners 0] corner), from which the" \
            "committed constraints count the port budgets: [join $arrivals {, }]."
    }
}

# The sign-off's own figures of the top, where it has run
if {$signoff ne ""} {
    package require json
    set stream [open $signoff]
    set figures [dict get [json::json2dict [read $stream]] figures]
    close $stream
    lappend lines "" "The sign-off's worst slacks of the top, with the lanes by their timing models ($signoff):" ""
    foreach name [lsort [dict keys $figures {*_slack_*_*_ns}]] {
        lappend lines [format "  %-28s %9.1f ps" $name [expr {1000 * [dict get $figures $name]}]]
    }
}

set stream [open $report w]
puts $stream "Timing model check, times in ps (make handoff)"
puts $stream ""
puts $stream "Clocked paths are compared: across the lane boundary from register to register, and at"
puts $stream "each level's ports, with the resets' recovery and removal checks. At the ports, the budgets"
puts $stream "count from the clock at its port, so that a netlist and its model are held to the same"
puts $stream "constraints. The committed constraints, and the sign-off, count them from the mean arrival at"
puts $stream "the registers, which is given below each level. A difference is the model's slack less the"
puts $stream "reference's, and may be at most $tolerance ps."
puts $stream [join $lines \n]
puts $stream ""
puts $stream [expr {$failures ? "$failures comparisons differ by more than $tolerance ps" : "Every comparison is within $tolerance ps"}]
close $stream
puts "Report: $report"

if {$failures} {
    puts "model check: $failures failed"
    exit 1
}
puts "model check: all passed"
