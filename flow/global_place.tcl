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
    set members {}
    foreach inst [$block getInsts] {
        if {[lsearch -glob $units [lindex [split [$inst getName] .] 0]] >= 0} { dict set members $inst 1 }
    }

    # Synthesis leaves the units' gates without their names. A gate joins the region when most of
    # the cells on its nets are in it, so that the region does not shut out its own logic.
    for {set pass 0} {$pass < $join_passes} {incr pass} {
        set joined 0
        foreach inst [$block getInsts] {
            if {[dict exists $members $inst] || [string first . [$inst getName]] >= 0} continue
            if {[$inst findITerm CLK] ne "NULL" || [[$inst getMaster] getType] ne "CORE"} continue
            set inside 0
            set outside 0
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net getITermCount] > $join_fanout} continue
                foreach other [$net getITerms] {
                    set cell [$other getInst]
                    if {$cell eq $inst} continue
                    if {[dict exists $members $cell]} { incr inside } else { incr outside }
                }
            }
            if {$inside > $outside} {
                dict set members $inst 1
                incr joined
            }
        }
        if {$joined == 0} break
    }
    foreach inst [dict keys $members] { $group addInst $inst }
    puts "Thirds: [dict size $members] cells fenced in the $third third"
}

# Port buffer bands, kept free through placement (removed where the port buffers go in)
if {[info exists port_buffer_band]} {
    set bands [port_band_boxes $port_buffer_band]
    foreach box $bands { odb::dbBlockage_create $block {*}$box }
    puts "Port buffer bands: [llength $bands] boxes of $port_buffer_band um"
}

set_routing_layers -signal $bottom_layer-$top_layer
global_placement -timing_driven -routability_driven -density $placement_density

write_db $out/4_global.odb
