# Antenna check, fill and the final database, with timing on extracted parasitics
source $::env(FLOW)/open.tcl

set ::clock_tree_built 1
read_checked_sdc $::env(SDC)
set_propagated_clock [all_clocks]
set reports $out/reports

# Antennas
# The router mends what it sees. Whatever is left stops the stage, since the kit has no diode
# cell to repair it with.
set antenna_faults [check_antennas -report_file $reports/antenna_final.txt]
if {$antenna_faults > 0} { error "antennas: $antenna_faults nets break the antenna rules after routing" }

# Fill
# Filler cells carry only the rails, so they can go in after routing.
filler_placement $filler_cells
check_placement
global_connect
check_supplies

# Extracted parasitics
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $out/final.spef
read_spef $out/final.spef

# Threshold recovery
# Setup repair takes a cell to SLVT where a path needs it and leaves it there when later changes
# give the path room again. Each SLVT cell outside the clock network takes its LVT twin, of the
# same footprint and pins, and keeps it while the worst setup slack at its outputs stays at
# vt_recovery_slack ps or more, on the extracted routes, in the functional mode at the slow
# corner. A slower data cell lengthens the hold paths through it, and the wires stay as routed,
# since each twin has the same layout of pins. Sign-off times hold at every corner afterwards.
if {[info exists vt_recovery_slack]} {
    set block [ord::get_db_block]
    proc worst_output_slack {pins} {
        set worst 1e30
        foreach pin $pins {
            set slack [get_property $pin slack_max]
            if {$slack ne "" && $slack < $worst} { set worst $slack }
        }
        return $worst
    }
    set db [ord::get_db]
    set swapped 0
    set kept 0
    set candidates 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set name [$master getName]
        if {![regsub {_SL$} $name {_L} twin_name] || [string match ICG* $name]} continue
        set twin [$db findMaster $twin_name]
        if {$twin eq "NULL"} continue
        # A cell on a clock network of either mode, or loading one, keeps its flavour, and so
        # does a cell that the flow holds as it is.
        if {[$inst isDoNotTouch]} continue
        set outputs {}
        set on_clock 0
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK}} continue
            set pin [sta::db_to_sta_pin $iterm]
            set net [$iterm getNet]
            if {[sta::is_clock $pin] || ($net ne "NULL" && [$net getSigType] eq "CLOCK")} { set on_clock 1 }
            if {[$iterm isOutputSignal]} { lappend outputs $pin }
        }
        if {$on_clock || ![llength $outputs]} continue
        incr candidates
        if {[worst_output_slack $outputs] < $vt_recovery_slack} { incr kept; continue }
        $inst swapMaster $twin
        if {[worst_output_slack $outputs] < $vt_recovery_slack} {
            $inst swapMaster $master
            incr kept
        } else {
            incr swapped
        }
    }
    set stream [open $reports/vt_recovery.txt w]
    puts $stream "candidates $candidates\nswapped $swapped\nkept $kept\nslack_ps $vt_recovery_slack"
    close $stream
    puts "Threshold recovery: $swapped of $candidates SLVT data cells took their LVT twin, $kept kept"
}

write_db $out/final.odb
write_def $out/final.def
write_verilog $out/final.v

# Timing at the slow corner on extracted parasitics
report_checks -path_delay max -group_path_count $report_paths -format full_clock_expanded -digits 1 > $reports/final_setup.txt
report_checks -path_delay min -group_path_count $report_paths -digits 1 > $reports/final_hold.txt
report_wns -digits 1 > $reports/final_summary.txt
report_tns -digits 1 >> $reports/final_summary.txt
report_worst_slack -max -digits 1 >> $reports/final_summary.txt
report_worst_slack -min -digits 1 >> $reports/final_summary.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_electrical.txt

# Clock arrivals from the clock pins, which the top balances its trunks against
set table [open $reports/final_clocks.txt w]
puts $table "clock\tregisters\tarrival_min_ps\tarrival_mean_ps\tarrival_max_ps"
foreach clock [all_clocks] {
    if {[catch {register_arrivals [get_name $clock]} arrivals]} continue
    puts $table [format "%s\t%d\t%.1f\t%.1f\t%.1f" [get_name $clock] {*}$arrivals]
}

# The test clock, in shift
read_checked_sdc $::env(OTHER_SDC) -mode [mode_of $::env(OTHER_SDC)]
set_propagated_clock [all_clocks]
puts $table [format "test_clk\t%d\t%.1f\t%.1f\t%.1f" {*}[register_arrivals test_clk]]
close $table
