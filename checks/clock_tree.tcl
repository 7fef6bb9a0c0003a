# Clock skew and insertion of the lanes and the column, timed flat
source [file dirname [info script]]/flat.tcl

# Whether a leaf cell is a block, as the SRAMs are. Their Liberty does not call them macros.
proc is_block {cell} {
    [[sta::sta_to_db_inst $cell] getMaster] isBlock
}

# Sink arrivals by clock and partition
# Skew is the spread of late arrivals at the register clock pins and the SRAMs' clock pins. A
# clock gate is no sink. Every sink outside the lanes belongs to the column.
set arrivals {}
set sinks {}
set macro_sinks {}
foreach clock [all_clocks] {
    set name [get_name $clock]
    foreach pin [all_registers -clock $clock -rise_clock $clock -edge_triggered -clock_pins] {
        set pin_name [get_full_name $pin]
        set partition [lindex [split $pin_name /] 0]
        if {$partition ni $lane_names} { set partition column }
        set arrival [get_property $pin arrival_max_rise]
        dict lappend arrivals [list $name $partition] $arrival
        dict lappend sinks $name [list $arrival $pin_name $partition]
        set cell [get_cells -of_objects $pin]
        if {[is_block $cell]} { dict lappend macro_sinks [list $name $partition] [get_full_name $cell] }
    }
}
if {![dict size $arrivals]} { error "no clock reaches a register" }

# Every SRAM must be among the sinks, or the column's figures would leave them out.
set macros [lmap cell [get_cells -quiet *] { expr {![get_property $cell is_hierarchical] && [is_block $cell] ? $cell : [continue]} }]
if {![llength $macros]} { error "the top holds no SRAM" }
set counted [lsort -unique [concat {*}[dict values $macro_sinks]]]
foreach macro $macros {
    if {[get_full_name $macro] ni $counted} { error "the clock pin of [get_full_name $macro] is no sink of any clock" }
}

# Lane pins
# A clock enters a lane at the first cells on one of its input pins.
set entries {}
foreach lane $lanes {
    foreach pin [get_pins -of_objects $lane -filter "direction == input"] {
        set net [get_nets -quiet [get_full_name $pin]]
        if {$net eq ""} continue
        foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
            foreach clock [get_property $load clocks] {
                dict set entries [list [get_name $clock] [get_full_name $lane]] [get_property $load arrival_max_rise]
            }
        }
    }
}

# Skew and insertion by partition
# The core and transmit clocks come from the notch and count from their source pin, in the lanes
# and in the column. The receive clocks are each a lane's own and count from its pin. The column's
# other clocks have no insertion target.
set shared $::env(SHARED_CLOCKS)
set worst [dict create skew {0 -} pin {0 -}]
foreach name $shared { dict set worst $name {0 -} }
set column {}
file mkdir $::env(OUT)
set table [open $::env(OUT)/clock_tree.txt w]
puts $table "clock\tpartition\tsinks\tsrams\tentry_ps\tinsertion_ps\tskew_ps"
dict for {key times} $arrivals {
    lassign $key name partition
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    set skew [expr {$high - $low}]
    set srams [expr {[dict exists $macro_sinks $key] ? [llength [dict get $macro_sinks $key]] : 0}]
    if {$name in $shared} {
        set entry 0.0
        set kind $name
    } elseif {$partition eq "column"} {
        set entry 0.0
        set kind none
    } else {
        if {![dict exists $entries $key]} { error "$name reaches $partition through no input pin" }
        set entry [dict get $entries $key]
        set kind pin
    }
    set insertion [expr {$high - $entry}]
    puts $table [format "%s\t%s\t%d\t%d\t%.1f\t%.1f\t%.1f" $name $partition [llength $times] $srams $entry $insertion $skew]

    if {$partition eq "column"} {
        set latest [lindex [lsort -real -index 0 [lmap sink [dict get $sinks $name] { expr {[lindex $sink 2] eq "column" ? $sink : [continue]} }]] end 1]
        dict set column $name [list $skew [expr {[llength $times] - $srams}] $srams $latest]
    } elseif {$skew > [lindex [dict get $worst skew] 0]} {
        dict set worst skew [list $skew "$name in $partition"]
    }
    if {$kind ne "none" && $insertion > [lindex [dict get $worst $kind] 0]} {
        dict set worst $kind [list $insertion "$name in $partition"]
    }
}
close $table

# Within a partition
lassign [dict get $worst skew] skew where
verdict [expr {$skew <= $::env(LANE_SKEW_PS)}] [format "skew of each clock within a lane %.1f ps at worst (%s), at most %s" $skew $where $::env(LANE_SKEW_PS)]
dict for {name figures} $column {
    lassign $figures skew registers srams latest
    verdict [expr {$skew <= $::env(LANE_SKEW_PS)}] [format "skew of %s within the column %.1f ps over %d registers and %d SRAM clock pins, latest %s, at most %s" \
        $name $skew $registers $srams $latest $::env(LANE_SKEW_PS)]
}
lassign [dict get $worst pin] insertion where
verdict [expr {$insertion <= $::env(PIN_INSERTION_PS)}] [format "insertion of the receive clocks from the lane pin %.1f ps at worst (%s), at most %s" $insertion $where $::env(PIN_INSERTION_PS)]

# Across the partitions
# The column's port registers exchange data with every lane's, so the spread counts every sink of
# the domain at the top: all lanes' registers, the column's and the SRAMs' clock pins.
foreach name $shared {
    if {![dict exists $sinks $name]} {
        verdict 0 "$name reaches no register"
        continue
    }
    lassign [dict get $worst $name] insertion where
    verdict [expr {$insertion <= $::env(SOURCE_INSERTION_PS)}] [format "insertion of %s from its source pin %.1f ps at worst (%s), at most %s" $name $insertion $where $::env(SOURCE_INSERTION_PS)]

    set ordered [lsort -real -index 0 [dict get $sinks $name]]
    lassign [lindex $ordered 0] early first
    lassign [lindex $ordered end] late last
    set lane_times [lmap sink $ordered { expr {[lindex $sink 2] eq "column" ? [continue] : [lindex $sink 0]} }]
    set lane_skew [expr {[llength $lane_times] ? [tcl::mathfunc::max {*}$lane_times] - [tcl::mathfunc::min {*}$lane_times] : 0.0}]
    verdict [expr {$late - $early <= $::env(ACROSS_SKEW_PS)}] [format "skew of %s across the partitions %.1f ps over %d sinks, from %s to %s (lanes alone %.1f ps), at most %s" \
        $name [expr {$late - $early}] [llength $ordered] $first $last $lane_skew $::env(ACROSS_SKEW_PS)]
}
puts "Table: $::env(OUT)/clock_tree.txt"

finish clock_tree
