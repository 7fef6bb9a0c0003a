# Clock skew and insertion of the lanes, timed flat
source [file dirname [info script]]/flat.tcl

# Register arrivals by clock and lane
# Skew is the spread of late arrivals at the register clock pins. A clock gate is no sink.
set arrivals {}
foreach clock [all_clocks] {
    foreach pin [all_registers -clock $clock -rise_clock $clock -edge_triggered -clock_pins] {
        set lane [lindex [split [get_full_name $pin] /] 0]
        if {$lane in $lane_names} { dict lappend arrivals [list [get_name $clock] $lane] [get_property $pin arrival_max_rise] }
    }
}
if {![dict size $arrivals]} { error "no clock reaches a lane register" }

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

# Skew and insertion
# The core and transmit clocks come from the notch and are held across the lanes and from their
# source pin. The receive clocks are each a lane's own and count from its pin.
set shared $::env(SHARED_CLOCKS)
set worst [dict create skew {0 -} pin {0 -}]
set across {}
foreach name $shared { dict set worst $name {0 -} }
file mkdir $::env(OUT)
set table [open $::env(OUT)/clock_tree.txt w]
puts $table "clock\tlane\tregisters\tentry_ps\tinsertion_ps\tskew_ps"
dict for {key times} $arrivals {
    lassign $key name lane
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    if {$name in $shared} {
        set entry 0.0
        set kind $name
        dict lappend across $name {*}$times
    } else {
        if {![dict exists $entries $key]} { error "$name reaches $lane through no input pin" }
        set entry [dict get $entries $key]
        set kind pin
    }
    set insertion [expr {$high - $entry}]
    set skew [expr {$high - $low}]
    puts $table [format "%s\t%s\t%d\t%.1f\t%.1f\t%.1f" $name $lane [llength $times] $entry $insertion $skew]
    if {$skew > [lindex [dict get $worst skew] 0]} { dict set worst skew [list $skew "$name in $lane"] }
    if {$insertion > [lindex [dict get $worst $kind] 0]} { dict set worst $kind [list $insertion "$name in $lane"] }
}
close $table

lassign [dict get $worst skew] skew where
verdict [expr {$skew <= $::env(LANE_SKEW_PS)}] [format "skew of each clock within a lane %.1f ps at worst (%s), at most %s" $skew $where $::env(LANE_SKEW_PS)]
lassign [dict get $worst pin] insertion where
verdict [expr {$insertion <= $::env(PIN_INSERTION_PS)}] [format "insertion of the receive clocks from the lane pin %.1f ps at worst (%s), at most %s" $insertion $where $::env(PIN_INSERTION_PS)]
foreach name $shared {
    if {![dict exists $across $name]} {
        verdict 0 "$name reaches no lane register"
        continue
    }
    lassign [dict get $worst $name] insertion where
    verdict [expr {$insertion <= $::env(SOURCE_INSERTION_PS)}] [format "insertion of %s from its source pin %.1f ps at worst (%s), at most %s" $name $insertion $where $::env(SOURCE_INSERTION_PS)]
    set times [dict get $across $name]
    set skew [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]
    verdict [expr {$skew <= $::env(ACROSS_SKEW_PS)}] [format "skew of %s across the lanes %.1f ps, at most %s" $name $skew $::env(ACROSS_SKEW_PS)]
}
puts "Table: $::env(OUT)/clock_tree.txt"

finish clock_tree
