# Detailed placement of the stitched scan netlist
source $::env(FLOW)/open.tcl
source $::env(FLOW)/spares.tcl

detailed_placement
optimize_mirroring
check_placement -verbose

# Utilization of the placed scan netlist, before the clock tree and repair
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP ENDCAP CORE_SPACER}} continue
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
set report [open $out/utilization.txt w]
puts $report [format "cell_area_um2 %.2f\ncore_area_um2 %.2f\nutilization_pct %.2f" $cell_area $core_area [expr {100 * $cell_area / $core_area}]]
close $report

# Cells by kind, threshold flavour and clock domain, with the spares apart
set counts {}
set domains {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP ENDCAP CORE_SPACER}} continue
    if {[string match spare_* [$inst getName]]} {
        dict incr counts spares
        continue
    }
    set name [$master getName]
    dict incr counts cells
    if {[regexp {^(BUF|TIE|HB)} $name]} { dict incr counts buffers_and_ties }
    if {[regexp {_ASAP7_75t_([A-Z]+)$} $name -> flavor]} { dict incr counts flavor_$flavor }
    if {[$inst findITerm CLK] ne "NULL" && [$inst findITerm QN] ne "NULL" && ![string match ICG* $name]} {
        dict incr domains [clock_root $inst]
    }
}
set report [open $out/cells.txt w]
dict for {key count} $counts { puts $report "$key $count" }
puts $report [format "slvt_pct %.2f" [expr {100.0 * ([dict exists $counts flavor_SL] ? [dict get $counts flavor_SL] : 0) / [dict get $counts cells]}]]
dict for {root count} $domains { puts $report "flops $root $count" }
close $report

write_db $out/6_place.odb
write_def $out/6_place.def
write_verilog $out/6_place.v
