# Test clock branches in scan shift, timed from the shift constraints alone
source $::env(FLOW)/open.tcl

set ::clock_tree_built 1
read_checked_sdc $::env(SDC)
set_propagated_clock [all_clocks]
set_routing_layers -signal $bottom_layer-$top_layer -clock $clock_bottom_layer-$top_layer
set_wire_rc -clock -layer $clock_layer
source $::env(FLOW)/clock_trunks.tcl
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Test clock
# The test clock runs to every clock mux, and its registers see it through the trees behind them.
# A partition's own test clock was buffered as data, since it stands still in functional
# operation: its buffers give way to a root at the port. The top's comes from its trunk, and its
# column meets the lanes' registers, that is, the lanes' test pins plus their own insertion, and
# test_column_offset more. The top's port budgets in shift count from the mean over its own
# registers: with the column up to half a pad early, the lanes' receive inputs took 500 to 700
# more delay cells for hold than with the column behind the lanes (development runs of R15).
if {$test_trunk eq ""} {
    set source [$block findNet test_clk]
    set sinks [port_sinks $source]
    set box [lindex [[lindex [[$block findBTerm test_clk] getBPins] 0] getBoxes] 0]
    set source [trunk_buffer test_clk_root $clock_root_buffer [expr {[$box xMin] / double($dbu) - 2.0}] \
        [expr {[$box yMin] / double($dbu)}] $source]
    set target ""
} else {
    set trunk [$block findNet $test_trunk]
    unset_dont_touch [get_nets $test_trunk]
    set sinks {}
    foreach iterm [$trunk getITerms] {
        if {[$iterm isInputSignal] && ![[[$iterm getInst] getMaster] isBlock] && [[$iterm getInst] findITerm Y] ne "NULL"
            && ![string match *_trunk_* [[$iterm getInst] getName]]} { lappend sinks $iterm }
    }
    foreach iterm $sinks { $iterm disconnect }
    lassign [location [$trunk getFirstOutput]] x y
    set source [trunk_buffer test_clk_trunk_column_tap $test_pad_buffer [expr {$x + 2.0}] [expr {$y + 1.0}] $trunk]
    estimate_parasitics -placement
    set lane_report [open $::env(LANE_CLOCKS)]
    foreach line [split [string trim [read $lane_report]] \n] {
        if {[lindex $line 0] eq "test_clk"} { set insertion [lindex $line 3] }
    }
    close $lane_report
    set pins [lmap lane $lanes { midway_arrival [get_pins $lane/test_clk] }]
    set target [expr {[tcl::mathop::+ {*}$pins] / [llength $pins] + $insertion + $test_column_offset}]
}
set domains [balance_test_clock $source $sinks $test_pad_buffer $clock_buffers $clock_root_buffer $target]
puts "Test clock: [llength $sinks] clock muxes, mean arrival behind each (ps): $domains"
detailed_placement
keep_trunks
if {$test_trunk ne ""} { set_dont_touch [list $test_trunk] }
check_placement
global_connect
check_supplies
estimate_parasitics -placement

set reports $out/reports
report_checks -path_delay min -group_path_count $report_paths -digits 1 > $reports/shift_hold.txt
report_worst_slack -min -digits 1 > $reports/shift_summary.txt
set table [open $reports/shift_clocks.txt w]
puts $table "clock mux\tmean_arrival_ps\tregisters"
dict for {mux item} [domain_arrivals] { puts $table [format "%s\t%.1f\t%d" $mux {*}$item] }
close $table

write_db $out/9_shift.odb
