# Utilization of a placed partition's scan netlist against its target
source $::env(FLOW)/open.tcl
source [file dirname [info script]]/common.tcl

set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Cells
# Taps, fill and decaps take no part, and macros are taken off the core.
set cell_area 0.0
set macro_area 0.0
set cells 0
set scan_flops 0
set unplaced 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    if {![has_signal_pin $master]} continue
    if {![$inst isPlaced]} { incr unplaced }
    if {[$master findMTerm SI] ne "NULL" && ![string match spare_* [$inst getName]]} { incr scan_flops }
    set cell_area [expr {$cell_area + $area}]
    incr cells
}
verdict [expr {$unplaced == 0}] "$cells cells placed ($unplaced not)"
verdict [expr {$scan_flops > 0}] "a scan netlist ($scan_flops scan flops)"

# Utilization
set core [$block getCoreArea]
set free_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu) - $macro_area}]
set percent [expr {100 * $cell_area / $free_area}]
verdict [expr {abs($percent - $::env(TARGET_PCT)) <= $::env(TOLERANCE_PCT)}] \
    [format "utilization %.2f%% (%.1f um2 of cells in %.1f um2), target %s%% +/- %s" $percent $cell_area $free_area $::env(TARGET_PCT) $::env(TOLERANCE_PCT)]

finish utilization
