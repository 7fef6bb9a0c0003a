# rtmr_top power grid: an M8/M9 mesh over the die, M5 to M7 straps in the column and channels,
# an M5 grid over the SRAMs, and the lanes joined from M8 to their M5 straps
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Lanes
# The lanes route on M5 and below, and the top's own signals cross them on M6 and M7, so the
# column's straps must stop at each lane. Obstructions over the lanes hold them off while the
# grid is built, and are removed after.
set held {}
foreach name $lanes {
    set box [[$block findInst $name] getBBox]
    foreach layer {M5 M6 M7} {
        lappend held [odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] \
            [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}

# Standard cells, column and mesh
define_pdn_grid -name top -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid top -layer M1 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width $macro_strap_width -pitch $macro_strap_pitch -offset 1.5 -extend_to_boundary
add_pdn_stripe -grid top -layer M6 -width $column_strap_width -pitch $column_strap_pitch -offset 2.7 -extend_to_boundary
add_pdn_stripe -grid top -layer M7 -width $column_strap_width -pitch $column_strap_pitch -offset 2.7 -extend_to_boundary
add_pdn_stripe -grid top -layer M8 -width $fine_strap_width -spacing [expr {$fine_mesh_pitch / 2 - $fine_strap_width}] \
    -pitch $fine_mesh_pitch -offset $mesh_offset
add_pdn_stripe -grid top -layer M9 -width $mesh_strap_width -spacing [expr {$mesh_pitch / 2 - $mesh_strap_width}] \
    -pitch $mesh_pitch -offset $mesh_offset

add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6} -cut_pitch {0.078 0.078}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid top -layers {M7 M8} -cut_pitch {0.078 0.078}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch {0.114 0.114}

# SRAMs
# An M5 grid crosses each SRAM's M4 supply stripes under the column's M6 straps.
define_pdn_grid -name srams -macro -cells fakeram7_128x64 -voltage_domains CORE -halo {1 1 1 1}
add_pdn_stripe -grid srams -layer M5 -width $sram_strap_width -pitch $sram_strap_pitch -offset 0.75
add_pdn_connect -grid srams -layers {M4 M5}
add_pdn_connect -grid srams -layers {M5 M6} -cut_pitch {0.078 0.078}

pdngen
foreach obstruction $held { odb::dbObstruction_destroy $obstruction }

# Lanes, from the mesh down to their M5 straps, once the obstructions are gone
pdngen -reset
define_pdn_grid -existing
# The stack from M8 down to a lane's M5 straps leaves a pad on M6, which may be at most 0.64 um
# high, so its via arrays stop at six rows, at the column's cut pitch.
define_pdn_grid -name lanes -macro -cells rtmr_lane -voltage_domains CORE
add_pdn_connect -grid lanes -layers {M5 M8} -cut_pitch {0.078 0.078} -max_rows 6
pdngen

# The second pass makes one pin of every wire that the first pass drew. Only the mesh's top
# layer stays in the supply pins.
foreach net [list [$block findNet VDD] [$block findNet VSS]] {
    foreach bterm [$net getBTerms] {
        foreach pin [$bterm getBPins] {
            set kept [odb::dbBPin_create $bterm]
            foreach box [$pin getBoxes] {
                set layer [$box getTechLayer]
                if {[$layer getName] eq $supply_pin_layer} {
                    odb::dbBox_create $kept $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]
                }
            }
            $kept setPlacementStatus FIRM
            odb::dbBPin_destroy $pin
        }
    }
}
