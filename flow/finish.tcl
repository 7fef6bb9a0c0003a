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

write_db $out/final.odb
write_def $out/final.def
write_verilog $out/final.v

# Timing at the slow corner on extracted parasitics
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $out/final.spef
read_spef $out/final.spef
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
