# Metal-only ECO: the spliced design as a database, with the spares' marks that DEF does not
# carry (fixed in place, and dont_touch on the gates, the tie cells, the used spares and the tie
# nets, as the spares stage and the edit stage leave them)
foreach lef $::env(LEFS) { read_lef $lef }
read_def $::env(ECO_ROUTED_DEF)
source $::env(ECO_SPARES)
set block [ord::get_db_block]

set used [dict create]
foreach spare $eco_spares { dict set used [lindex $spare 0] 1 }
foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]]} continue
    $inst setPlacementStatus FIRM
    if {[$inst findITerm CLK] eq "NULL" || [dict exists $used [$inst getName]]} { $inst setDoNotTouch 1 }
}
foreach net [$block getNets] {
    if {[regexp {^spare_.*_tie_\d+$} [$net getName]]} { $net setDoNotTouch 1 }
}
write_db $::env(OUT)/2_route.odb
