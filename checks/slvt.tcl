# Share of SLVT cells in one level's own logic
source $::env(FLOW)/open.tcl
source [file dirname [info script]]/common.tcl

# Cells
# Macros and hardened lanes are not the level's own cells, and taps, fill and decaps are no logic.
set cells 0
set slvt 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![has_signal_pin $master]} continue
    incr cells
    if {[string match $::env(SLVT_CELLS) [$master getName]]} { incr slvt }
}
if {$cells == 0} { error "no cells in $::env(IN_DB)" }

set percent [expr {100.0 * $slvt / $cells}]
verdict [expr {$percent <= $::env(SLVT_PCT)}] [format "%s: %d of %d cells SLVT (%.2f%%), at most %s%%" $level $slvt $cells $percent $::env(SLVT_PCT)]

finish slvt
