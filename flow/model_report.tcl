# Timing model check: each view's worst slacks against those of the netlists that the view stands for,
# and each level's slacks from its own sign-off run
# (tclsh flow/model_report.tcl TOLERANCE_PS LOGS MODES CORNERS LEVELS REPORT ?SIGNOFF_SECTION?)
# The sign-off section comes first, from each level's report.json, in a call of its own:
# (tclsh flow/model_report.tcl signoff SECTION MODES "CORNER:KIT_CORNER ..." LEVEL REPORT_JSON LAYOUT "RTL ..." ...)
# where LAYOUT is the folder of the level's routed final.gds and final.def, and RTL the files its
# netlist was synthesized from. Any report that is missing, not a whole passing run, of another
# layout or of other RTL, or without a slack of some mode and corner, stops the hand-off.

# sha256 of a file, as the sign-off's report.json gives those of its inputs
proc file_hash {file} {
    if {![file readable $file]} { error "sign-off: $file is missing" }
    return [lindex [exec sha256sum $file] 0]
}

if {[lindex $argv 0] eq "signoff"} {
    package require json
    lassign $argv - section modes corners
    set runs [lrange $argv 4 end]
    file delete $section
    if {![llength $runs] || [llength $runs] % 4} { error "sign-off: give LEVEL REPORT_JSON LAYOUT RTL for each level" }
    set lines {}
    set problems {}
    foreach {level json layout rtl} $runs {
        if {![file readable $json]} {
            lappend problems "$level: no sign-off report $json (make signoff writes it)"
            continue
        }
        set stream [open $json]
        set text [read $stream]
        close $stream
        if {[catch {json::json2dict $text} run]} {
            lappend problems "$level: $json is no JSON ($run)"
            continue
        }
        foreach key {verdict figures inputs} {
            if {![dict exists $run $key]} { lappend problems "$level: $json has no $key" }
        }
        if {![dict exists $run verdict] || ![dict exists $run figures] || ![dict exists $run inputs]} continue
        set verdict [dict get $run verdict]
        set figures [dict get $run figures]
        set inputs [dict get $run inputs]
        # A whole run that passed, or whose failures are all on the pending list
        if {$verdict ni {PASS OPEN}} {
            lappend problems "$level: $json is a sign-off $verdict, not a whole run that passed"
        }
        # The layout that is handed over is the one that the run judged.
        set hashes [dict values $inputs]
        foreach file [list $layout/final.gds $layout/final.def] {
            if {[catch {file_hash $file} hash]} {
                lappend problems "$level: $hash"
            } elseif {$hash ni $hashes} {
                lappend problems "$level: $json judged another layout than $file"
            }
        }
        # The RTL of the level's netlist, as it is here, is the RTL that the run judged.
        set other {}
        if {![llength $rtl]} { lappend problems "$level: no RTL files given" }
        foreach file $rtl {
            if {![dict exists $inputs $file] || [dict get $inputs $file] ne [file_hash $file]} { lappend other $file }
        }
        if {[llength $other]} {
            lappend problems "$level: the RTL that $json judged is not the one here: [join $other {, }]"
        }
        # Setup and hold slack of every mode and corner
        lappend lines "" "$level: $json, verdict $verdict" \
            "  on the layout $layout (final.gds, final.def) and the [llength $rtl] RTL files of its netlist" ""
        lappend lines [format "  %-22s %9s %9s" "mode, corner" setup hold]
        set worst {}
        foreach mode $modes {
            foreach pair $corners {
                lassign [split $pair :] corner kit
                set row {}
                foreach kind {setup hold} {
                    set name ${kind}_slack_${mode}_${kit}_ns
                    if {![dict exists $figures $name] || ![string is double -strict [dict get $figures $name]]} {
                        lappend problems "$level: $json has no figure $name"
                        lappend row -
                        continue
                    }
                    set ps [expr {1000.0 * [dict get $figures $name]}]
                    lappend row [format %.1f $ps]
                    if {![dict exists $worst $kind] || $ps < [dict get $worst $kind]} { dict set worst $kind $ps }
                }
                lappend lines [format "  %-22s %9s %9s" "$mode $corner ($kit)" {*}$row]
            }
        }
        if {[dict size $worst] == 2} {
            lappend lines [format "  %-22s %9.1f %9.1f" worst [dict get $worst setup] [dict get $worst hold]]
        }
    }
    if {[llength $problems]} {
        foreach problem $problems { puts "FAIL  sign-off: $problem" }
        puts "sign-off: [llength $problems] failed; the hand-off takes no slacks"
        exit 1
    }
    set stream [open $section w]
    puts $stream "Each level's worst slacks (ps) from its own sign-off run, at every mode and corner, the top's with"
    puts $stream "the lanes by their timing models. Each run judged the layout that goes over (the sha256 of its"
    puts $stream "final GDS and DEF is among the run's inputs) and the RTL of the level's netlist as it is here,"
    puts $stream "from which the bench's measurements in measurements.txt come."
    puts $stream [join $lines \n]
    close $stream
    puts "sign-off: the slacks of [join [lmap {level - - -} $runs { set level }] {, }] in $section"
    exit 0
}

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
            lappend lines [format "%-14s %-16s %9s %9s" "$mode $corner" "resets, setup" \
                [dict get $netlist resets_bounded_setup] [dict get $model resets_bounded_setup]]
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

# Each level's slacks from its sign-off run, which every level of the hand-off must have
if {[llength $levels]} {
    if {$signoff eq "" || ![file readable $signoff]} { error "model check: no sign-off slacks of $levels ([expr {$signoff eq "" ? "none given" : "$signoff is missing"}])" }
    set stream [open $signoff]
    set section [string trimright [read $stream]]
    close $stream
    foreach level $levels {
        if {![regexp -line "^$level: " $section]} { error "model check: $signoff has no sign-off slacks of $level" }
    }
    lappend lines "" "Sign-off" "" $section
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
if {[llength $levels]} {
    puts $stream "The last section repeats each level's worst slacks from its own sign-off run, which the model"
    puts $stream "check does not compare."
}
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
