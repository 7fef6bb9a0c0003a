# rtmr_lane floorplan
source $::env(FLOW)/open.tcl

set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Size
# Plain flops count at the area of their scan twin, because utilization is taken on the scan netlist.
set scan_master [[ord::get_db] findMaster ${scan_flop}_R]
set scan_area [expr {[$scan_master getWidth] * [$scan_master getHeight] / double($dbu * $dbu)}]
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match $plain_flops [$master getName]]} {
        set cell_area [expr {$cell_area + $scan_area}]
    } else {
        set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    }
}

set core_area [expr {$cell_area / $utilization}]

# Height from the die's aspect. With lane core width w and height h (w h = core_area), the die is
# lane_count (w + 2 margins) wide plus its channels and column, and h + 2 margins high plus its
# edge channels. Setting the width to die_aspect times the height gives
#   die_aspect h^2 + (die_aspect fixed_height - fixed_width) h - lane_count core_area = 0.
set fixed_width [expr {2 * $lane_count * $core_margin + ($lane_count - 2) * $lane_channel + 2 * $column_channel + $column_width + 2 * $edge_channel}]
set fixed_height [expr {2 * $core_margin + 2 * $edge_channel}]
set linear [expr {$die_aspect * $fixed_height - $fixed_width}]
set exact_height [expr {(sqrt($linear * $linear + 4 * $die_aspect * $lane_count * $core_area) - $linear) / (2 * $die_aspect)}]
set core_height [expr {round($exact_height / $row_height) * $row_height}]
set site_width [expr {[[[lindex [[ord::get_db] getLibs] 0] findSite $site] getWidth] / double($dbu)}]
set core_width [expr {ceil($core_area / $core_height / $site_width) * $site_width}]
# The outline locked at release 1.0 stands whatever the RTL adds since, and utilization follows.
if {[info exists locked_core]} {
    lassign $locked_core core_width core_height
}
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
set top_width [expr {$lane_count * $die_width + $fixed_width - 2 * $lane_count * $core_margin}]
set top_height [expr {$die_height + 2 * $edge_channel}]
puts [format "Floorplan: scan cell area %.1f um2, core area at %.0f%% %.1f um2" $cell_area [expr {100 * $utilization}] $core_area]
puts [format "Floorplan: lane core %.3f x %.3f um (%d rows), die %.3f x %.3f um" \
    $core_width $core_height [expr {round($core_height / $row_height)}] $die_width $die_height]
puts [format "Floorplan: top die about %.1f x %.1f um, aspect %.2f" $top_width $top_height [expr {$top_width / $top_height}]]

initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# Taps
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell

# Pins
# PHY ports sit on the edge of their PHY, receive ports west of transmit ports. The top interface,
# clocks, resets and scan sit at mid-height on the east edge, which faces the column in R0.
set north [get_ports $north_ports]
set south [get_ports $south_ports]
set east {}
foreach port [get_ports *] {
    if {[lsearch -exact $north $port] < 0 && [lsearch -exact $south $port] < 0} { lappend east $port }
}
set half [expr {$die_width / 2}]
set_io_pin_constraint -region top:0-$half -pin_names [get_ports {us_rx_*}] -group -order
set_io_pin_constraint -region top:$half-$die_width -pin_names [get_ports {us_tx_*}] -group -order
set_io_pin_constraint -region bottom:0-$half -pin_names [get_ports {ds_rx_*}] -group -order
set_io_pin_constraint -region bottom:$half-$die_width -pin_names [get_ports {ds_tx_*}] -group -order
set side_low [expr {$die_height * (1 - $side_span) / 2}]
set side_high [expr {$die_height * (1 + $side_span) / 2}]
set_io_pin_constraint -region right:$side_low-$side_high -pin_names $east
place_pins -hor_layers $side_pin_layer -ver_layers $edge_pin_layer

# Power grid
source $::env(FLOW)/rtmr_lane.pdn.tcl

# Checks
check_macros
check_supplies -floorplanning

write_db $out/2_floorplan.odb
write_def $out/2_floorplan.def
check_modes
