# Gray-bus report of one level, with each bit's delay into its synchronizer and each bus's spread
source $::env(FLOW)/open.tcl
source [file dirname [info script]]/common.tcl

# Parasitics
# Those extracted from the routed layout, or with SPEF empty an estimate from the placement.
if {$::env(SPEF) ne ""} {
    if {![file readable $::env(SPEF)]} { error "parasitics: $::env(SPEF) is missing" }
    read_spef $::env(SPEF)
    set parasitics "from $::env(SPEF)"
    check_parasitics
} else {
    estimate_parasitics -placement
    set parasitics "estimated from the placement"
}
set_propagated_clock [all_clocks]

# Crossings of Gray registers
# A bit's delay runs from its register's clock edge to the data pin of the first flop in another
# clock domain. Crossings are bounded without clock latency, so the path's arrival counts from
# the launching edge itself.
set buses {}
foreach register [all_registers -edge_triggered] {
    set name [get_full_name $register]
    if {![string match -nocase $::env(GRAY_REGISTERS) $name]} continue
    if {![regexp {^(.*)\[(\d+)\][^\]]*$} $name -> bus bit]} { error "$name is no bit of a bus" }
    set paths [find_timing_paths -from $register -path_delay max -group_path_count 100 -endpoint_path_count 1]
    foreach path $paths {
        set from [get_property $path startpoint_clock]
        set to [get_property $path endpoint_clock]
        if {$from eq "" || $to eq "" || [get_name $from] eq [get_name $to]} continue
        set endpoint [get_property $path endpoint]
        set delay [expr {[get_property $path arrival] - [sta::time_sta_ui [lindex [$from waveform] 0]]}]
        dict lappend buses $bus [list $bit [get_full_name [get_property $endpoint instance]] [get_name $from] [get_name $to] $delay]
    }
}
puts "Parasitics: $parasitics"
verdict [expr {[dict size $buses] > 0}] "[dict size $buses] Gray buses cross between clocks"

# Report
# Each bus gets a table, and the worst bit and the spread are held to their limits.
file mkdir $::env(OUT)
set report [open $::env(OUT)/gray_buses.txt w]
puts $report "Gray buses of $level, parasitics $parasitics\n"
dict for {bus bits} $buses {
    set bits [lsort -integer -index 0 $bits]
    lassign [lindex $bits 0] bit endpoint from to
    puts $report "$bus ($from to $to)"
    puts $report [format "  %4s  %9s  %s" bit delay_ps synchronizer]
    foreach item $bits {
        lassign $item bit endpoint from to delay
        puts $report [format "  %4d  %9.1f  %s" $bit $delay $endpoint]
    }
    set delays [lmap item $bits { lindex $item 4 }]
    set longest [tcl::mathfunc::max {*}$delays]
    set spread [expr {$longest - [tcl::mathfunc::min {*}$delays]}]
    puts $report [format "  longest %.1f ps, spread %.1f ps\n" $longest $spread]
    verdict [expr {$longest <= $::env(BIT_DELAY_PS) && $spread <= $::env(BUS_SPREAD_PS)}] \
        [format "%s (%s to %s, %d bits): longest %.1f ps (at most %s), spread %.1f ps (at most %s)" \
        $bus $from $to [llength $bits] $longest $::env(BIT_DELAY_PS) $spread $::env(BUS_SPREAD_PS)]
}
close $report
puts "Report: $::env(OUT)/gray_buses.txt"

finish gray_buses
