# Metal-only ECO: the rule, antenna and wiring checks, extracted timing and the final views.
# Cells, fill and places stay as released, so neither fill nor threshold recovery runs here.
source $::env(FLOW)/open.tcl
source $::env(ECO_SPARES)

set ::clock_tree_built 1
read_checked_sdc $::env(SDC)
set_propagated_clock [all_clocks]
set reports $out/reports
file mkdir $reports

detailed_route -check_only -output_drc $reports/eco_final_drc.rpt
if {[file size $reports/eco_final_drc.rpt] > 0} { error "ECO: the spliced wiring breaks the rules ($reports/eco_final_drc.rpt)" }
set antenna_faults [check_antennas -report_file $reports/antenna_final.txt]
if {$antenna_faults > 0} { error "antennas: $antenna_faults nets break the antenna rules after routing" }
set wiring_faults [check_wiring]
if {$wiring_faults > 0} { error "wiring: $wiring_faults opens or dead ends after routing" }
check_placement
check_supplies

extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $out/final.spef
read_spef $out/final.spef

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

# The ECO's own paths: into and out of the used spares and the moved inputs
set stream [open $reports/eco_paths.txt w]
foreach spare $eco_spares {
    set inst [lindex $spare 0]
    foreach pin {D QN Y} {
        if {[llength [get_pins -quiet $inst/$pin]]} {
            foreach delay {max min} {
                puts $stream [report_checks -through [get_pins $inst/$pin] -path_delay $delay -digits 1 -format end]
            }
        }
    }
}
close $stream

# Clock arrivals from the clock pins, which the top balances its trunks against
set table [open $reports/final_clocks.txt w]
puts $table "clock\tregisters\tarrival_min_ps\tarrival_mean_ps\tarrival_max_ps"
foreach clock [all_clocks] {
    if {[catch {register_arrivals [get_name $clock]} arrivals]} continue
    puts $table [format "%s\t%d\t%.1f\t%.1f\t%.1f" [get_name $clock] {*}$arrivals]
}
read_checked_sdc $::env(OTHER_SDC) -mode [mode_of $::env(OTHER_SDC)]
set_propagated_clock [all_clocks]
puts $table [format "test_clk\t%d\t%.1f\t%.1f\t%.1f" {*}[register_arrivals test_clk]]
close $table
