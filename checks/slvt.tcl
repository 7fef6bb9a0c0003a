# Share of SLVT cells in one level's own logic
source $::env(FLOW)/open.tcl
source [file dirname [info script]]/common.tcl

# Cells
# Macros and hardened lanes are not the level's own cells, and taps, fill and decaps are no logic.
# Spare cells are cells of the level and count in the total. The share without them is shown too,
# since the limits of release 1.1 were measured before there were spares.
set cells 0
set slvt 0
set spares 0
set spare_slvt 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![has_signal_pin $master]} continue
    incr cells
    set is_slvt [string match $::env(SLVT_CELLS) [$master getName]]
    incr slvt $is_slvt
    if {[string match spare_* [$inst getName]]} {
        incr spares
        incr spare_slvt $is_slvt
    }
}
if {$cells == 0} { error "no cells in $::env(IN_DB)" }

set percent [expr {100.0 * $slvt / $cells}]
set without [expr {$cells > $spares ? 100.0 * ($slvt - $spare_slvt) / ($cells - $spares) : 0.0}]
verdict [expr {$percent <= $::env(SLVT_PCT)}] [format "%s: %d of %d cells SLVT (%.2f%%, %.2f%% without the %d spare cells), at most %s%%" \
    $level $slvt $cells $percent $without $spares $::env(SLVT_PCT)]

finish slvt
