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

# Label boxes
# A label's box is estimated from its font size in pixels (a character at most 0.75 of it wide,
# a line 1.3 of it high) and the picture's microns a pixel. Every label in the die is kept, so that
# the spare islands' names can be placed clear of the others.
set labels {}
proc label_box {x y text anchor size} {
    set width [expr {[string length $text] * 0.75 * $size * $::env(RESOLUTION)}]
    set height [expr {1.3 * $size * $::env(RESOLUTION)}]
    lassign $anchor vertical horizontal
    if {$anchor eq "center"} { lassign {center center} vertical horizontal }
    set xl [switch $horizontal { left { expr {$x} } right { expr {$x - $width} } default { expr {$x - $width / 2} } }]
    set yl [switch $vertical { bottom { expr {$y} } top { expr {$y - $height} } default { expr {$y - $height / 2} } }]
    list $xl $yl [expr {$xl + $width}] [expr {$yl + $height}]
}
proc overlaps {a b} {
    lassign $a axl ayl axh ayh
    lassign $b bxl byl bxh byh
    expr {$axl < $bxh && $bxl < $axh && $ayl < $byh && $byl < $ayh}
}
proc place_label {x y text anchor size} {
    gui::add_label $x $y $text $anchor $::text $size
    lappend ::labels $text [label_box $x $y $text $anchor $size]
}

foreach inst $lanes {
    gui::highlight_inst [$inst getName] 0
    lassign [box_of [list $inst]] xl yl xh yh
    set x [expr {($xl + $xh) / 2}]
    set y [expr {($yl + $yh) / 2}]
    place_label $x [expr {$y + 2}] [string map {u_lane_ "lane "} [$inst getName]] "bottom center" $size
    place_label $x [expr {$y - 2}] [$inst getOrient] "top center" $size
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
    place_label [expr {($xl + $xh) / 2}] [expr {($yl + $yh) / 2}] "PLL" "center" $size
    gui::add_ruler $xl [expr {$die_yl - 9}] $xh [expr {$die_yl - 9}] "notch"
}
gui::add_ruler [lindex $channel 0] [expr {$die_yl - 9}] [lindex $channel 1] [expr {$die_yl - 9}] "channel"

# Spare islands, filled red and named beside them
# The GUI draws a region's boxes in a highlight colour, so each island's box becomes a region of
# this session alone. It is padded by two pixels, so that an island of a few cells still shows.
# Islands lie close enough for their names to collide (hclk 0 with core 3 in release 1.3), so
# each name takes the first side of its island, east, west, north, south or a corner, where it
# meets no other label or island and stays in the die.
gui::set_display_controls "Misc/Regions" visible false
set pad [expr {2 * $::env(RESOLUTION)}]
set island_boxes {}
foreach {island insts} $islands {
    lassign [box_of $insts] xl yl xh yh
    dict set island_boxes $island [list [expr {$xl - $pad}] [expr {$yl - $pad}] [expr {$xh + $pad}] [expr {$yh + $pad}]]
}
set island_size 12
foreach {island insts} $islands {
    foreach inst $insts { gui::highlight_inst [$inst getName] 4 }
    lassign [dict get $island_boxes $island] xl yl xh yh
    set region [odb::dbRegion_create $block "spare $island"]
    if {$region eq "NULL"} { error "image_top: region spare $island exists already" }
    odb::dbBox_create $region [expr {round($xl * $dbu)}] [expr {round($yl * $dbu)}] [expr {round($xh * $dbu)}] [expr {round($yh * $dbu)}]
    gui::select Region "spare $island" "" "" 1 4

    set x [expr {($xl + $xh) / 2}]
    set y [expr {($yl + $yh) / 2}]
    set placed 0
    # Farther rings when the nearest one is taken
    foreach gap [list $pad [expr {3 * $pad}] [expr {6 * $pad}]] {
    if {$placed} break
    foreach {px py anchor} [list [expr {$xh + $gap}] $y "left center" [expr {$xl - $gap}] $y "right center" \
            $x [expr {$yh + $gap}] "bottom center" $x [expr {$yl - $gap}] "top center" \
            [expr {$xh + $gap}] [expr {$yh + $gap}] "bottom left" [expr {$xl - $gap}] [expr {$yh + $gap}] "bottom right" \
            [expr {$xh + $gap}] [expr {$yl - $gap}] "top left" [expr {$xl - $gap}] [expr {$yl - $gap}] "top right"] {
        set box [label_box $px $py $island $anchor $island_size]
        lassign $box bxl byl bxh byh
        if {$bxl < $die_xl || $bxh > $die_xh || $byl < $die_yl || $byh > $die_yh} continue
        set clear 1
        foreach {other other_box} $labels { if {[overlaps $box $other_box]} { set clear 0 } }
        dict for {other other_box} $island_boxes { if {[overlaps $box $other_box]} { set clear 0 } }
        if {$clear} {
            place_label $px $py $island $anchor $island_size
            set placed 1
            break
        }
    }
    }
    if {!$placed} { error "image_top: no clear place for the name of spare island $island" }
}

# Every label's box against every other's and every island's
set clashes {}
foreach {name box} $labels {
    puts [format "image_top: label %-8s at %s um" $name [lmap value $box { format %.1f $value }]]
    foreach {other other_box} $labels {
        if {$other ne $name && [overlaps $box $other_box]} { dict set clashes [join [lsort [list $name $other]] " with "] 1 }
    }
    dict for {island island_box} $island_boxes {
        if {$island ne $name && [overlaps $box $island_box]} { dict set clashes "$name on island $island" 1 }
    }
}
if {[dict size $clashes]} { error "image_top: labels overlap: [join [dict keys $clashes] {, }]" }
puts "image_top: [expr {[llength $labels] / 2}] labels in the die, none over another or over an island"

# The top's spares are all free while every input of theirs is on a tie cell's net.
set untied 0
set cells 0
foreach {island insts} $islands {
    foreach inst $insts {
        incr cells
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
            set driver [[$iterm getNet] getFirstOutput]
            if {$driver eq "NULL" || ![string match CORE_TIE* [[[$driver getInst] getMaster] getType]]} {
                incr untied
                break
            }
        }
    }
}
set state [expr {$untied ? "$untied in use" : "all free, inputs tied"}]
gui::add_label $die_xl [expr {$die_yl - 23}] "red: [dict size $islands] spare islands of $cells cells, $state" "top left" $text 14
puts "image_top: $cells spare cells in [dict size $islands] islands, $untied off their ties"
save $::env(IMAGE) 34 14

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
