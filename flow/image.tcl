# Picture of the routed lane: its clock domains, port bands and spare islands, labelled
foreach lef $::env(LEFS) { read_lef $lef }
read_def $::env(IN_DEF)
source $::env(FLOW)/rtmr_lane.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { expr {$value / double($::dbu)} }
set die [$block getDieArea]
lassign [list [um [$die xMin]] [um [$die yMin]] [um [$die xMax]] [um [$die yMax]]] die_xl die_yl die_xh die_yh

# Thirds
# The middle third is the core logic's placement region, and the PHYs' thirds lie north and south
# of it.
set middle [$block findRegion middle]
if {$middle eq "NULL"} { error "image: no region middle in the design" }
set fence [lindex [$middle getBoundaries] 0]
set thirds [list north [$fence yMax] [$die yMax] middle [$fence yMin] [$fence yMax] south [$die yMin] [$fence yMin]]

# Registers by clock domain
# A register's domain is the clock mux behind it, through the tree's buffers and any clock gates.
proc clock_mux {inst} {
    set net [[$inst findITerm CLK] getNet]
    while {$net ne "NULL"} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { return [$net getName] }
        set source [$driver getInst]
        set master [[$source getMaster] getName]
        if {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
            set net [[$source findITerm A] getNet]
        } elseif {[string match ICG* $master]} {
            set net [[$source findITerm CLK] getNet]
        } else {
            return [$source getName]
        }
    }
    return none
}
set domains {us_rx_clk u_us_rx_clock_mux.u_select ds_rx_clk u_ds_rx_clock_mux.u_select
    core_clk u_core_clock_mux.u_select tx_clk u_tx_clock_mux.u_select}
set registers {}
set spares {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match spare_* $name]} {
        lappend spares $inst
        continue
    }
    if {[$inst findITerm CLK] eq "NULL" || [$inst findITerm QN] eq "NULL"} continue
    if {[string match ICG* [[$inst getMaster] getName]]} continue
    dict lappend registers [clock_mux $inst] $inst
}
foreach {domain mux} $domains {
    if {![dict exists $registers $mux]} { error "image: no registers behind $mux" }
}

# Domain boxes
# Each domain gets a box in every third that holds at least a third of its registers, from the
# 5th to the 95th percentile of their centres there, so that a few strays don't stretch it.
proc percentile {values fraction} {
    set sorted [lsort -real $values]
    lindex $sorted [expr {int(round($fraction * ([llength $sorted] - 1)))}]
}
set boxes {}
foreach {domain mux} $domains {
    set insts [dict get $registers $mux]
    foreach {third low high} $thirds {
        set xs {}
        set ys {}
        foreach inst $insts {
            set box [$inst getBBox]
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
            if {$y < $low || $y >= $high} continue
            lappend xs $x
            lappend ys $y
        }
        if {[llength $xs] < [llength $insts] / 3.0} continue
        set box [list [percentile $xs 0.05] [percentile $ys 0.05] [percentile $xs 0.95] [percentile $ys 0.95]]
        lappend boxes $domain $third $box
        puts "image: $domain, [llength $xs] of [llength $insts] registers in the $third third,\
            box [lmap value $box { um $value }] um"
    }
}

# Spare islands: spare_<clock>_<island>_<class>_<n>
set islands {}
foreach inst $spares {
    if {![regexp {^spare_(.+?)_(\d+)_} [$inst getName] - clock island]} {
        error "image: spare cell [$inst getName] has no clock and island in its name"
    }
    dict lappend islands "[string map {_clk ""} $clock] $island" $inst
}

# Port bands
# The bands come from the layout's own proc. Its set-up script loads the layout tool's checkpoint
# and libraries, so only the proc is read out of it.
set stream [open $::env(FLOW)/open.tcl]
set script ""
foreach line [split [read $stream] \n] {
    if {$script eq "" && ![string match "proc port_band_boxes *" $line]} continue
    append script $line \n
    if {[info complete $script]} break
}
close $stream
eval $script
set bands [port_band_boxes $port_buffer_band]

# Spares in use
# USED_SPARES names a change's list of the spares it uses, after its comment lines and header
# row, or is empty.
set used {}
if {[info exists ::env(USED_SPARES)] && [string trim $::env(USED_SPARES)] ne ""} {
    set stream [open $::env(USED_SPARES)]
    set lines [split [string trimright [read $stream] \n] \n]
    close $stream
    while {[string match #* [lindex $lines 0]]} { set lines [lrange $lines 1 end] }
    foreach line [lrange $lines 1 end] {
        set name [lindex [split $line \t] 1]
        set inst [$block findInst $name]
        if {$inst eq "NULL" || $inst ni $spares} { error "image: used spare $name is no spare cell of the layout" }
        dict set used $inst 1
    }
}

# A spare is free while every input that it has is on a tie cell's net.
proc is_free {inst} {
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
        set driver [[$iterm getNet] getFirstOutput]
        if {$driver eq "NULL" || ![string match CORE_TIE* [[[$driver getInst] getMaster] getType]]} { return 0 }
    }
    return 1
}
set untied [llength [lmap inst $spares { expr {[is_free $inst] ? [continue] : $inst} }]]

puts "image: [llength $bands] port band boxes, [dict size $islands] spare islands of [llength $spares] cells,\
    [dict size $used] of them listed as used, $untied off their ties"

# Drawing
# Only the registers, the boxes and the labels are drawn. The GUI draws a region's boxes in a
# highlight colour, so each box becomes a region of this session alone, and a domain's box is a
# frame of four bars, so that its registers show through.
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Instances/*" visible false
gui::set_display_controls "Misc/Regions" visible false
set text white
set size 14
set small 11
set bar [expr {round(3 * $::env(RESOLUTION) * $dbu)}]
proc add_boxes {name boxes group} {
    set region [odb::dbRegion_create $::block $name]
    if {$region eq "NULL"} { error "image: region $name exists already" }
    foreach box $boxes { odb::dbBox_create $region {*}$box }
    gui::select Region $name "" "" 1 $group
}

# Domains
set colours {us_rx_clk 0 ds_rx_clk 1 core_clk 2 tx_clk 3}
foreach {domain mux} $domains {
    foreach inst [dict get $registers $mux] { gui::highlight_inst [$inst getName] [dict get $colours $domain] }
}
foreach {domain third box} $boxes {
    lassign $box xl yl xh yh
    add_boxes "$domain $third" [list [list $xl $yl $xh [expr {$yl + $bar}]] [list $xl [expr {$yh - $bar}] $xh $yh] \
        [list $xl $yl [expr {$xl + $bar}] $yh] [list [expr {$xh - $bar}] $yl $xh $yh]] [dict get $colours $domain]
    gui::add_label [um [expr {$xl + 2 * $bar}]] [um [expr {$yh - 2 * $bar}]] $domain "top left" $text $size
}

# Port bands, each edge's named beside it
add_boxes "port bands" $bands 7
set core [$block getCoreArea]
set depth [expr {round($port_buffer_band * $dbu)}]
set edges {}
foreach band $bands {
    lassign $band xl yl xh yh
    if {$yl >= [$core yMax] - $depth} {
        set edge north
    } elseif {$yh <= [$core yMin] + $depth} {
        set edge south
    } elseif {$xl >= [$core xMax] - $depth} {
        set edge east
    } else {
        set edge west
    }
    if {[dict exists $edges $edge]} {
        lassign [dict get $edges $edge] exl eyl exh eyh
        set band [list [expr {min($xl, $exl)}] [expr {min($yl, $eyl)}] [expr {max($xh, $exh)}] [expr {max($yh, $eyh)}]]
    }
    dict set edges $edge $band
}
dict for {edge band} $edges {
    lassign $band xl yl xh yh
    set x [um [expr {($xl + $xh) / 2}]]
    set y [um [expr {($yl + $yh) / 2}]]
    switch $edge {
        north { gui::add_label $x [expr {$die_yh + 0.3}] "port band" "bottom center" $text $small }
        south { gui::add_label $x [expr {$die_yl - 0.3}] "port band" "top center" $text $small }
        east { gui::add_label [um [expr {$xl - $bar}]] $y "port band" "right center" $text $small }
        west { gui::add_label [um [expr {$xh + $bar}]] $y "port band" "left center" $text $small }
    }
}

# Spare islands
# An island's box is padded by a bar, so that one of a few cells still shows, and named on the
# side towards the lane's centre, with the count of its spares in use. A used spare is yellow and
# framed in yellow three bars out, since a cell is a pixel or two high.
set used_group 1
set centre [expr {([$die xMin] + [$die xMax]) / 2}]
foreach {island insts} $islands {
    set xl Inf; set yl Inf; set xh -Inf; set yh -Inf
    set marks {}
    foreach inst $insts {
        if {[dict exists $used $inst]} {
            gui::highlight_inst [$inst getName] $used_group
            set box [$inst getBBox]
            lappend marks [list [$inst getName] [expr {[$box xMin] - 3 * $bar}] [expr {[$box yMin] - 3 * $bar}] \
                [expr {[$box xMax] + 3 * $bar}] [expr {[$box yMax] + 3 * $bar}]]
        } else {
            gui::highlight_inst [$inst getName] 4
        }
        set box [$inst getBBox]
        set xl [expr {min($xl, [$box xMin])}]
        set yl [expr {min($yl, [$box yMin])}]
        set xh [expr {max($xh, [$box xMax])}]
        set yh [expr {max($yh, [$box yMax])}]
    }
    add_boxes "spare $island" [list [list [expr {$xl - $bar}] [expr {$yl - $bar}] [expr {$xh + $bar}] [expr {$yh + $bar}]]] 4
    foreach mark $marks {
        lassign $mark name mxl myl mxh myh
        add_boxes "used $name" [list [list $mxl $myl $mxh [expr {$myl + $bar}]] [list $mxl [expr {$myh - $bar}] $mxh $myh] \
            [list $mxl $myl [expr {$mxl + $bar}] $myh] [list [expr {$mxh - $bar}] $myl $mxh $myh]] $used_group
    }
    if {[llength $marks]} { append island ", [llength $marks] used" }
    set y [um [expr {($yl + $yh) / 2}]]
    if {$xl + $xh > 2 * $centre} {
        gui::add_label [um [expr {$xl - 2 * $bar}]] $y $island "right center" $text $small
    } else {
        gui::add_label [um [expr {$xh + 2 * $bar}]] $y $island "left center" $text $small
    }
}

# Scale and legend
gui::add_ruler $die_xl [expr {$die_yl - 4.5}] [expr {$die_xl + 10}] [expr {$die_yl - 4.5}] ""
gui::add_label [expr {$die_xl + 10.5}] [expr {$die_yl - 4.5}] "um" "left center" $text $small
set y [expr {$die_yl - 6}]
if {[dict size $used] || $untied} {
    set spare_line "yellow frames: [dict size $used] spares in use"
    if {$untied != [dict size $used]} { append spare_line ", $untied off their ties" }
} else {
    set spare_line "all [llength $spares] spares free, inputs tied"
}
foreach line [list "registers coloured by clock domain" "frames: 5th to 95th percentile per third" \
        "blue: port bands, red: free spares" $spare_line] {
    gui::add_label $die_xl $y $line "top left" $text $small
    set y [expr {$y - 2.2}]
}

set area [list [expr {$die_xl - 1}] [expr {$y - 0.5}] [expr {$die_xh + 1}] [expr {$die_yh + 2.5}]]
file delete -force $::env(IMAGE)
save_image -area $area -resolution $::env(RESOLUTION) $::env(IMAGE)
if {![file exists $::env(IMAGE)]} { error "image: $::env(IMAGE) was not written" }
puts "image: wrote $::env(IMAGE)"
