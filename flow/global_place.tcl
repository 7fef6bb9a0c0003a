# Global placement of the scan netlist
source $::env(FLOW)/open.tcl

set block [ord::get_db_block]
set die [$block getDieArea]

# Thirds
# Units of the fenced thirds are held there by a region. The placer closes a region that holds
# cells to all others, so only the middle third is fenced, and the PHY sides follow their pins.
set thirds {south 0 middle 1 north 2}
foreach {third index} $thirds {
    if {$third ni $fenced_thirds} continue
    set units [lmap {unit place} $unit_thirds { expr {$place eq $third ? $unit : [continue]} }]
    if {![llength $units]} continue
    set region [odb::dbRegion_create $block $third]
    odb::dbBox_create $region [$die xMin] [expr {[$die yMin] + $index * [$die dy] / 3}] \
        [$die xMax] [expr {[$die yMin] + ($index + 1) * [$die dy] / 3}]
    set group [odb::dbGroup_create $region $third]
    foreach inst [$block getInsts] {
        if {[lsearch -glob $units [lindex [split [$inst getName] .] 0]] >= 0} { $group addInst $inst }
    }
}

set_routing_layers -signal $bottom_layer-$top_layer
global_placement -timing_driven -routability_driven -density $placement_density

write_db $out/4_global.odb
