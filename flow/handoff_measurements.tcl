# Latency and lane-to-lane skew from the bench's logs, with the conditions that each run sets up
# (tclsh flow/handoff_measurements.tcl BENCH_DIR RUNS SIGNOFF_SECTION)
# The logs are those of make bench on rtl/ here. SIGNOFF_SECTION is the sign-off part of the model
# check's report (flow/model_report.tcl signoff), which is written only when the sign-off run of each
# level judged that same RTL, so that the figures are those of the netlists that go over.
lassign $argv bench_dir runs signoff

proc slurp {file} {
    set stream [open $file]
    set text [read $stream]
    close $stream
    return $text
}

proc need {found what} {
    if {!$found} { error "measurements: no $what" }
}

# Levels whose sign-off judged rtl/ as it is here
if {$signoff eq "" || ![file readable $signoff]} { error "measurements: no sign-off section ([expr {$signoff eq "" ? "none given" : "$signoff is missing"}]), so nothing ties rtl/ to the netlists" }
set signed [regexp -all -inline -line {^\S+(?=: \S+, verdict )} [slurp $signoff]]
need [llength $signed] "level in $signoff"

# Clocks, skews and rates of the bench
# A run's task may set the transmit period, and picks the line rate through configure().
set bench [slurp tb/rtmr_tb.sv]
need [regexp {real\s+side_period\[2\]\s*=\s*'\{\s*([0-9.]+)\s*,\s*([0-9.]+)\s*\}} $bench -> upstream downstream] "receive periods in the bench"
need [regexp {real\s+tx_period\s*=\s*([0-9.]+);} $bench -> default_tx] "transmit period in the bench"
need [regexp {real\s+core_period\s*=\s*([0-9.]+);} $bench -> core] "core period in the bench"
need [regexp {skew_dn\s*=\s*'\{([^\}]*)\}} $bench -> skew_dn] "downstream-path arrival skews"
need [regexp {skew_up\s*=\s*'\{([^\}]*)\}} $bench -> skew_up] "upstream-path arrival skews"
set nominal 1.0

proc ppm {period} {
    global nominal
    set offset [expr {round(($nominal - $period) / $nominal * 1e6)}]
    if {$offset == 0} { return 0 }
    set digits [regsub -all {(\d)(?=(\d{3})+$)} [expr {abs($offset)}] {\1,}]
    return [expr {$offset > 0 ? "+" : "-"}]$digits
}

# Release threshold of the buffers
# Pacing releases a direction when every masked lane's buffer shows RELEASE_FILL, which the core
# sees SEEN_LAG slots below the real fill.
set pacing [slurp rtl/rtmr_pacing.sv]
set top [slurp rtl/rtmr_top.sv]
need [regexp {localparam int EB_DEPTH = (\d+);} $top -> depth] "EB_DEPTH in rtmr_top"
foreach name {SEEN_LAG LOOP_SLOTS} {
    need [regexp "localparam int $name = (\\d+);" $pacing -> value] "$name in rtmr_pacing"
    set $name $value
}
need [regexp {CENTER_FILL = EB_DEPTH / 2 - SEEN_LAG;} $pacing] "center fill rule in rtmr_pacing"
need [regexp {RELEASE_FILL = CENTER_FILL - LOOP_SLOTS;} $pacing] "release rule in rtmr_pacing"
set release_seen [expr {$depth / 2 - $SEEN_LAG - $LOOP_SLOTS}]

# Limits of the specification, from the sign-off goals of the top
set limits {}
foreach {- figure bound value} [regexp -all -inline {figure = "bench_(\w+)"\s*\n(min|max) = ([0-9.]+)} [slurp signoff/rtmr_top.limits.toml]] {
    dict set limits $figure [list $bound $value]
}

# Figures and conditions of each run
set rows {}
set conditions {}
set lines {}
foreach run $runs {
    set log $bench_dir/$run.log
    if {![file readable $log]} { error "measurements: $log is missing" }
    set text [slurp $log]
    set last [lindex [lsearch -all -inline -not -regexp [split [string trim $text] \n] {^- }] end]
    if {$last ne "BENCH PASS"} { error "measurements: $run did not pass ($last)" }

    need [regexp "task automatic test_$run\\(\\);(.*?)endtask" $bench -> body] "task test_$run in the bench"
    need [regexp {configure\(1'b([01])\)} $body -> fast] "line rate of $run"
    set tx $default_tx
    regexp {tx_period = ([0-9.]+);} $body -> tx
    lappend conditions [format "%-9s %-9s %-24s %-24s %-22s %s ns" $run [expr {$fast ? "64 GT/s" : "32 GT/s"}] \
        "$upstream ns ([ppm $upstream] ppm)" "$downstream ns ([ppm $downstream] ppm)" "$tx ns ([ppm $tx] ppm)" $core]

    set found 0
    foreach {- name value} [regexp -all -inline -line {^FIGURE (\S+) (\S+)$} $text] {
        set limit -
        if {[dict exists $limits $name]} {
            lassign [dict get $limits $name] bound bound_value
            set limit "[expr {$bound eq "max" ? "at most" : "at least"}] $bound_value"
        }
        lappend rows [format "%-9s %-18s %9s   %s" $run $name $value $limit]
        incr found
    }
    need $found "FIGURE line in $log"
    foreach line [split $text \n] {
        if {[regexp {^(latency |lane skew |transmit words |SKP dn )} $line]} { lappend lines "$run: $line" }
    }
}

puts "Latency and lane-to-lane skew of the bench (tb/rtmr_tb.sv), from the logs of make bench in $bench_dir,"
puts "on rtl/ as the sign-off runs of [join $signed { and }] judged it, the RTL of the netlists that go over"
puts ""
puts [format "%-9s %-18s %9s   %s" run figure value limit]
puts [join $rows \n]
puts ""
puts "Conditions. Receive clocks are the far transmitters' word clocks of each side, upstream (dn paths)"
puts "and downstream (up paths), as periods and their offset from 1 ns. Latency is measured from"
puts "receive pin to transmit pin on the latest lane of each direction, whose buffer is at center fill."
puts ""
puts [format "%-9s %-9s %-24s %-24s %-22s %s" run rate "upstream receive" "downstream receive" transmit core]
puts [join $conditions \n]
puts ""
puts "Arrival skew of each lane, lanes 0 to 7 (ns): dn paths [join [split [string map {" " ""} $skew_dn] ,] {, }];\
up paths [join [split [string map {" " ""} $skew_up] ,] {, }]."
puts [format "Fill at release: a direction is released when every masked lane's buffer shows %d of %d slots (about %d\
real slots, since the core sees the fill %d slots low), and the latest lane then settles at center fill, %d slots." \
    $release_seen $depth [expr {$release_seen + $SEEN_LAG}] $SEEN_LAG [expr {$depth / 2}]]
puts ""
puts "Lines from the logs:"
puts [join $lines \n]
