# rtmr_top floorplan
source $::env(FLOW)/open.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDefUnits]
proc snap {value step} { expr {round($value / $step) * $step} }

# Size
# The die follows from the lane's abstract and the die plan. Lane origins sit on the pin grid, a
# mirrored lane with its far edge on it, so that its pins stay on the top's tracks.
proc snap_up {value step} { expr {ceil($value / $step - 1e-9) * $step} }
set lane_master [$db findMaster rtmr_lane]
set lane_width [expr {[$lane_master getWidth] / double($dbu)}]
set lane_height [expr {[$lane_master getHeight] / double($dbu)}]
set lane_y [snap_up $edge_channel $pin_grid]
set lane_x {}
set x $edge_channel
foreach name $lanes {
    if {$name eq [lindex $mirrored_lanes 0]} {
        set column_left [expr {[lindex $lane_x end] + $lane_width + $column_channel}]
        set x [expr {$column_left + $column_width + $column_channel}]
    }
    if {$name in $mirrored_lanes} {
        set x [expr {[snap_up [expr {$x + $lane_width - $pin_grid / 2}] $pin_grid] - $lane_width + $pin_grid / 2}]
    } else {
        set x [snap_up $x $pin_grid]
    }
    lappend lane_x $x
    set x [expr {$x + $lane_width + $lane_channel}]
}
set column_right [expr {[lindex $lane_x 4] - $column_channel}]
set die_width [snap_up [expr {[lindex $lane_x end] + $lane_width + $edge_channel}] $macro_grid]
set die_height [expr {$lane_height + 2 * $lane_y}]
set centre [expr {$die_width / 2}]
set notch_left [snap [expr {$centre - $notch_width / 2}] $macro_grid]
set notch_right [snap [expr {$centre + $notch_width / 2}] $macro_grid]
puts [format "Floorplan: lane %.3f x %.3f um, die %.3f x %.3f um (aspect %.2f), column %.3f to %.3f um" \
    $lane_width $lane_height $die_width $die_height [expr {$die_width / $die_height}] $column_left $column_right]

# The core's notch is two rows deeper than the die's, so that the rails above it lie inside the
# die and reach the column's straps.
proc outline {notch} {
    upvar 1 notch_left left notch_right right die_width width die_height height
    list 0 0 $left 0 $left $notch $right $notch $right 0 $width 0 $width $height 0 $height
}
initialize_floorplan -site $site -die_area [outline $notch_height] -core_area [outline [expr {$notch_height + 0.54}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# SRAM groups
# Each group is two columns of four, at the column's outer edges and flush with the lanes' top.
# The west group is mirrored, so the pins of both groups face the column's centre.
set sram_master [$db findMaster fakeram7_128x64]
set sram_width [expr {[$sram_master getWidth] / double($dbu)}]
set sram_height [expr {[$sram_master getHeight] / double($dbu)}]
set group_top [expr {$lane_y + $lane_height}]
foreach {group orientation outer inner} [list \
        $west_srams MY $column_left [expr {$column_left + $sram_width + $sram_pin_channel}] \
        $east_srams R0 [expr {$column_right - $sram_width}] [expr {$column_right - 2 * $sram_width - $sram_pin_channel}]] {
    foreach name $group index {0 1 2 3 4 5 6 7} {
        set x [expr {$index < 4 ? $outer : $inner}]
        set y [expr {$group_top - ($index % 4 + 1) * $sram_height - ($index % 4) * $sram_gap}]
        place_macro -macro_name $name -location [list [snap $x $macro_grid] [snap $y $pin_grid]] -orientation $orientation -exact
    }
}

# Rows stop short of the SRAMs by a pin channel on each side, so that their pins can be reached.
cut_rows -halo_width_x $sram_pin_channel -halo_width_y $sram_halo

# Lanes
# Lanes 0 to 3 sit west of the column in R0, lanes 4 to 7 east of it mirrored, so that every
# lane's top interface faces the column.
foreach name $lanes x $lane_x {
    set orientation [expr {$name in $mirrored_lanes ? "MY" : "R0"}]
    place_macro -macro_name $name -location [list $x $lane_y] -orientation $orientation -exact
}

# Rows and taps
cut_rows -halo_width_x $lane_halo -halo_width_y $lane_halo
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell

# Power grid
# The grid comes before the pins, so that no pin lands on one of its M5 straps at the die edge.
source $::env(FLOW)/rtmr_top.pdn.tcl

# Pins
# Each lane's PHY ports sit on the die edge beside it, the upstream ones north and the
# downstream ones south, with its scan inputs north and its scan outputs south. The column's scan
# ports sit north of it, AHB-Lite on the east edge, and the clocks, resets and test controls at
# the notch.
foreach name $lanes lane {0 1 2 3 4 5 6 7} {
    set box [[$block findInst $name] getBBox]
    set left [expr {[$box xMin] / double($dbu)}]
    set right [expr {[$box xMax] / double($dbu)}]
    set first [expr {32 * $lane}]
    set scan_in {}
    set scan_out {}
    for {set bit $first} {$bit < $first + 32} {incr bit} {
        lappend scan_in [get_ports "scan_in\[$bit\]"]
        lappend scan_out [get_ports "scan_out\[$bit\]"]
    }
    set_io_pin_constraint -region top:$left-$right -pin_names [concat [get_ports us_*_$lane*] $scan_in]
    set_io_pin_constraint -region bottom:$left-$right -pin_names [concat [get_ports ds_*_$lane*] $scan_out]
}
set column_scan {}
for {set bit $scan_port_offset} {$bit < $scan_port_offset + $scan_chains} {incr bit} {
    lappend column_scan [get_ports "scan_in\[$bit\]"] [get_ports "scan_out\[$bit\]"]
}
set_io_pin_constraint -region top:$column_left-$column_right -pin_names $column_scan
set_io_pin_constraint -region right:[expr {$die_height / 4}]-[expr {3 * $die_height / 4}] -pin_names [get_ports $ahb_ports]

# The router takes the notch for an obstruction, so its pins sit on the M5 tracks and an
# end-of-line space above its edge.
set step [expr {$notch_width / ([llength $notch_ports] + 1)}]
foreach name $notch_ports index [lsearch -all $notch_ports *] {
    set x [expr {[snap [expr {$notch_left + ($index + 1) * $step - $notch_track_offset}] 0.048] + $notch_track_offset}]
    place_pin -pin_name $name -layer $edge_pin_layer -pin_size {0.024 0.288} \
        -location [list $x [expr {$notch_height + $notch_pin_lift + 0.144}]]
}
place_pins -hor_layers $side_pin_layer -ver_layers $edge_pin_layer

# Checks
check_macros
check_supplies -floorplanning

write_db $out/2_floorplan.odb
write_def $out/2_floorplan.def
check_modes
