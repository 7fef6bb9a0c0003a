# Pictures of the routed top: the floorplan with its lanes, SRAM groups and notch labelled, and
# the power grid alone
foreach lef $::env(LEFS) { read_lef $lef }
read_def $::env(IN_DEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { expr {$value / double($::dbu)} }
set die [$block getDieArea]
lassign [list [um [$die xMin]] [um [$die yMin]] [um [$die xMax]] [um [$die yMax]]] die_xl die_yl die_xh die_yh
set centre [expr {($die_xl + $die_xh) / 2}]

# Lanes and SRAMs, by master, west to east
set lanes {}
set srams {}
foreach inst [$block getInsts] {
    switch [[$inst getMaster] getName] {
        rtmr_lane { lappend lanes $inst }
        fakeram7_128x64 { lappend srams $inst }
    }
}
if {[llength $lanes] < 2 || [llength $srams] == 0} {
    error "image_top: [llength $lanes] lanes and [llength $srams] SRAMs in the design"
}
proc box_of {insts} {
    set xl Inf; set yl Inf; set xh -Inf; set yh -Inf
    foreach inst $insts {
        set b [$inst getBBox]
        set xl [expr {min($xl, [um [$b xMin]])}]
        set yl [expr {min($yl, [um [$b yMin]])}]
        set xh [expr {max($xh, [um [$b xMax]])}]
        set yh [expr {max($yh, [um [$b yMax]])}]
    }
    list $xl $yl $xh $yh
}
proc centre_x {inst} { lassign [box_of [list $inst]] xl - xh; expr {($xl + $xh) / 2} }
proc by_x {a b} { expr {[centre_x $a] < [centre_x $b] ? -1 : 1} }
set lanes [lsort -command by_x $lanes]
set west_lanes [lmap inst $lanes { expr {[centre_x $inst] < $centre ? $inst : [continue]} }]
set east_lanes [lmap inst $lanes { expr {[centre_x $inst] > $centre ? $inst : [continue]} }]

# SRAM groups: those west of the die's centre and those east of it
set groups {}
foreach side {west east} {
    set members [lmap inst $srams { expr {(([centre_x $inst] < $centre) == ($side eq "west")) ? $inst : [continue]} }]
    if {[llength $members]} { lappend groups $side $members }
}

# The channel between the first two lanes, and the column: the space between the west and the
# east lanes less the die plan's column channel on each side
source $::env(FLOW)/die.tcl
lassign [box_of [lrange $lanes 0 0]] - - first_xh
lassign [box_of [lrange $lanes 1 1]] second_xl
set channel [list $first_xh $second_xl]
set column {}
if {[llength $west_lanes] && [llength $east_lanes]} {
    lassign [box_of $west_lanes] - - west_xh
    lassign [box_of $east_lanes] east_xl
    set column [list [expr {$west_xh + $column_channel}] [expr {$east_xl - $column_channel}]]
}

# The notch: the corners of the die's outline that lie inside its bounding box
set points [[$block getDieAreaPolygon] getPoints]
set xs {}
set ys {}
for {set i 0} {$i < [$points size]} {incr i} {
    set point [$points get $i]
    set x [um [$point x]]
    set y [um [$point y]]
    if {$x > $die_xl && $x < $die_xh && $y > $die_yl && $y < $die_yh} {
        lappend xs $x
        lappend ys $y
    }
}
set notch {}
if {[llength $xs] >= 2} {
    set notch [list [tcl::mathfunc::min {*}$xs] $die_yl [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
}

# Spare islands, by name (spare_<clock>_<island>_<class>_<n>)
# get_cells matches the names in half a second, where reading every instance's name in Tcl takes
# two.
set islands {}
foreach cell [get_cells -quiet spare_*] {
    set inst [sta::sta_to_db_inst $cell]
    if {![regexp {^spare_(.+?)_(\d+)_} [$inst getName] - clock island]} {
        error "image_top: spare cell [$inst getName] has no clock and island in its name"
    }
    dict lappend islands "[string map {_clk ""} $clock] $island" $inst
}
puts "image_top: [llength $lanes] lanes, [llength $srams] SRAMs in [expr {[llength $groups] / 2}] groups,\
    column [expr {[llength $column] ? $column : "none"}], notch [expr {[llength $notch] ? $notch : "none"}],\
    [dict size $islands] spare islands"

# save: picture, area below the die, area above it (um)
proc save {image below above} {
    set area [list [expr {$::die_xl - 1}] [expr {$::die_yl - $below}] [expr {$::die_xh + 1}] [expr {$::die_yh + $above}]]
    file delete -force $image
    save_image -area $area -resolution $::env(RESOLUTION) $image
    if {![file exists $image]} { error "image_top: $image was not written" }
    puts "image_top: wrote $image"
}
set text white
set size 18

# Floorplan
# Every layer off takes the grid and the routing away and leaves the cells: the lanes and the SRAMs
# filled in their highlight colours, the column's and the channels' cells grey in the detailed
# view. Filler and tap cells stay off, so the grey is the logic. The SRAM groups are named above
# the die; the column, the notch and a channel are measured below it.
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Instances/Names" visible false
gui::set_display_controls "Misc/Detailed view" visible true
foreach inst $lanes {
    gui::highlight_inst [$inst getName] 0
    lassign [box_of [list $inst]] xl yl xh yh
    set x [expr {($xl + $xh) / 2}]
    set y [expr {($yl + $yh) / 2}]
    gui::add_label $x [expr {$y + 2}] [string map {u_lane_ "lane "} [$inst getName]] "bottom center" $text $size
    gui::add_label $x [expr {$y - 2}] [$inst getOrient] "top center" $text $size
}
foreach {side members} $groups {
    foreach inst $members { gui::highlight_inst [$inst getName] 1 }
    lassign [box_of $members] xl yl xh yh
    set orients [join [lsort -unique [lmap inst $members { $inst getOrient }]] /]
    gui::add_label [expr {($xl + $xh) / 2}] [expr {$die_yh + 1.5}] "[llength $members] SRAMs, $orients" "bottom center" $text $size
}
if {[llength $column]} {
    gui::add_ruler [lindex $column 0] [expr {$die_yl - 21}] [lindex $column 1] [expr {$die_yl - 21}] "central column"
}
if {[llength $notch]} {
    lassign $notch xl yl xh yh
    gui::add_label [expr {($xl + $xh) / 2}] [expr {($yl + $yh) / 2}] "PLL" "center" $text $size
    gui::add_ruler $xl [expr {$die_yl - 9}] $xh [expr {$die_yl - 9}] "notch"
}
gui::add_ruler [lindex $channel 0] [expr {$die_yl - 9}] [lindex $channel 1] [expr {$die_yl - 9}] "channel"

# Spare islands, filled red and named beside them
# The GUI draws a region's boxes in a highlight colour, so each island's box becomes a region of
# this session alone. It is padded by two pixels, so that an island of a few cells still shows.
gui::set_display_controls "Misc/Regions" visible false
set pad [expr {2 * $::env(RESOLUTION)}]
foreach {island insts} $islands {
    foreach inst $insts { gui::highlight_inst [$inst getName] 4 }
    lassign [box_of $insts] xl yl xh yh
    set region [odb::dbRegion_create $block "spare $island"]
    if {$region eq "NULL"} { error "image_top: region spare $island exists already" }
    odb::dbBox_create $region [expr {round(($xl - $pad) * $dbu)}] [expr {round(($yl - $pad) * $dbu)}] \
        [expr {round(($xh + $pad) * $dbu)}] [expr {round(($yh + $pad) * $dbu)}]
    gui::select Region "spare $island" "" "" 1 4
    gui::add_label [expr {$xh + 2 * $pad}] [expr {($yl + $yh) / 2}] $island "left center" $text 12
}
save $::env(IMAGE) 26 14

# Power grid
# The supply nets alone, the mesh and then the straps below it, over the outlines of the lanes and
# the SRAMs, each named above the die. The supply pins' markers, a row across the die's middle
# where the pins are the M9 straps, stay off.
gui::clear_highlights -1
gui::clear_selections
gui::clear_labels
gui::clear_rulers
gui::set_display_controls "Misc/Detailed view" visible false
gui::set_display_controls "Instances/StdCells/*" visible false
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Nets/Power" visible true
gui::set_display_controls "Nets/Ground" visible true
gui::set_display_controls "Shape Types/Pins" visible false
# (grid_picture picture, layers, where)
proc grid_picture {image layers where} {
    gui::set_display_controls "Layers/*" visible false
    set named {}
    foreach layer [lreverse $layers] {
        gui::set_display_controls "Layers/$layer" visible true
        lappend named "$layer ([string tolower [[[ord::get_db_tech] findLayer $layer] getDirection]])"
    }
    gui::clear_labels
    gui::add_label $::die_xl [expr {$::die_yh + 1.5}] "[join $named " and "] straps of VDD and VSS $where" \
        "bottom left" $::text $::size
    save $image 1 14
}
grid_picture $::env(MESH_IMAGE) {M8 M9} "over the whole die"
grid_picture $::env(STRAPS_IMAGE) {M6 M7} "in the column and the channels"
