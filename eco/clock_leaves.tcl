# Metal-only ECO: the late clock arrivals at the sinks of the leaves that took spare flops, on
# extracted parasitics at the slow corner, for the released lane and the ECO lane alike
source $::env(FLOW)/open.tcl

set ::clock_tree_built 1
read_checked_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)

set stream [open $::env(TABLE) w]
puts $stream "leaf\tsinks\tfirst_ps\tlast_ps\tspread_ps"
foreach leaf $::env(LEAVES) {
    set arrivals {}
    foreach pin [get_pins -of_objects [get_nets $leaf] -filter "direction == input"] {
        lappend arrivals [get_property $pin arrival_max_rise]
    }
    set first [tcl::mathfunc::min {*}$arrivals]
    set last [tcl::mathfunc::max {*}$arrivals]
    puts $stream [format "%s\t%d\t%.1f\t%.1f\t%.1f" $leaf [llength $arrivals] $first $last [expr {$last - $first}]]
}
close $stream
