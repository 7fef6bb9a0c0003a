# Scan stitch by location, one clock domain a chain
source $::env(FLOW)/open.tcl

set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Flops by domain
set domains {}
foreach inst [$block getInsts] {
    if {![string match $scan_flops [[$inst getMaster] getName]]} continue
    dict lappend domains [clock_root $inst] $inst
}

# First stages of synchronizers, which no chain may end on
set first_stages {}
dict for {root flops} $domains {
    foreach inst $flops { if {[is_first_stage $inst]} { dict set first_stages $inst 1 } }
}

# Chains per domain, in proportion to its flops and at most chain_limit long
set total 0
dict for {root flops} $domains { incr total [llength $flops] }
set counts {}
set given 0
dict for {root flops} $domains {
    set count [expr {max(int(ceil([llength $flops] / double($chain_limit))), int(round($scan_chains * [llength $flops] / double($total))))}]
    dict set counts $root $count
    incr given $count
}
while {$given != $scan_chains} {
    set step [expr {$given < $scan_chains ? 1 : -1}]
    set pick ""
    dict for {root flops} $domains {
        set count [dict get $counts $root]
        set size [llength $flops]
        if {$step > 0} {
            set load [expr {$size / double($count)}]
            set better [expr {$pick eq "" || $load > $best}]
        } else {
            if {$count == 1 || $size > ($count - 1) * $chain_limit} continue
            set load [expr {$size / double($count - 1)}]
            set better [expr {$pick eq "" || $load < $best}]
        }
        if {$better} {
            set pick $root
            set best $load
        }
    }
    if {$pick eq ""} { error "no split of [dict size $domains] domains into $scan_chains chains of at most $chain_limit flops" }
    dict incr counts $pick $step
    incr given $step
}

# Order by location
# A domain is cut into bands across the block's longer side, and each band is walked in strips
# that turn at either end, so that chain wires stay short.
set die [$block getDieArea]
set across_x [expr {[$die dx] < [$die dy]}]
set strip [expr {int($strip_width * $dbu)}]
proc place_key {inst across_x} {
    lassign [$inst getLocation] x y
    return [expr {$across_x ? [list $y $x] : [list $x $y]}]
}

set chains {}
dict for {root flops} $domains {
    set count [dict get $counts $root]
    set keyed [lmap inst $flops { list {*}[place_key $inst $across_x] $inst }]
    set keyed [lsort -integer -index 0 $keyed]
    for {set chain 0} {$chain < $count} {incr chain} {
        set start [expr {$chain * [llength $keyed] / $count}]
        set end [expr {($chain + 1) * [llength $keyed] / $count - 1}]
        set band [lrange $keyed $start $end]
        set walked {}
        foreach item $band {
            lassign $item along across inst
            set row [expr {$along / $strip}]
            lappend walked [list $row [expr {$row % 2 ? -$across : $across}] $inst]
        }
        set walked [lsort -integer -index 1 $walked]
        set walked [lsort -integer -index 0 $walked]
        set order [lmap item $walked { lindex $item 2 }]
        # Move a first stage off the end of the chain
        if {[dict exists $first_stages [lindex $order end]]} {
            for {set index [expr {[llength $order] - 2}]} {$index >= 0} {incr index -1} {
                if {![dict exists $first_stages [lindex $order $index]]} break
            }
            if {$index < 0} { error "a chain of $root holds only synchronizer first stages" }
            set keep [lindex $order $index]
            set order [lreplace $order $index $index]
            lappend order $keep
        }
        lappend chains [list $root $order]
    }
}
if {[llength $chains] != $scan_chains} { error "[llength $chains] chains made, $scan_chains wanted" }

# Stitch
# Chains are numbered by the position of their first flop, so that scan_in and scan_out bits
# follow the block from one end to the other.
set keyed [lmap chain $chains { list [lindex [place_key [lindex $chain 1 0] $across_x] 0] {*}$chain }]
set chains [lmap item [lsort -integer -index 0 $keyed] { lrange $item 1 end }]
set buffer [[ord::get_db] findMaster $scan_out_buffer]
set report [open $out/scan_chains.txt w]
puts $report "chain\tdomain\tflops\tfirst\tlast"
set index 0
foreach chain $chains {
    lassign $chain root order
    set port [expr {$scan_port_offset + $index}]
    set scan_in [$block findNet "scan_in\[$port\]"]
    set scan_out [$block findNet "scan_out\[$port\]"]
    if {$scan_in eq "NULL" || $scan_out eq "NULL"} { error "scan port $port has no net" }

    set previous $scan_in
    foreach inst $order {
        [$inst findITerm SI] connect $previous
        set previous [[$inst findITerm QN] getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "[$inst getName]_scan_q"]
            [$inst findITerm QN] connect $previous
        }
    }

    # The RTL ties scan_out low through a port buffer, which now takes the chain's last flop.
    set driver [$scan_out getFirstOutput]
    set port_buffer NULL
    if {$driver ne "NULL"} {
        set port_buffer [$driver getInst]
        if {[string match BUF* [[$port_buffer getMaster] getName]]} {
            [$port_buffer findITerm A] disconnect
        } else {
            $driver disconnect
            set port_buffer NULL
        }
    }
    if {$port_buffer eq "NULL"} {
        set port_buffer [odb::dbInst_create $block $buffer "scan_out_buffer_$port"]
        [$port_buffer findITerm Y] connect $scan_out
    }
    set last [lindex $order end]
    [$port_buffer findITerm A] connect $previous
    $port_buffer setLocation {*}[$last getLocation]
    $port_buffer setPlacementStatus PLACED

    puts $report "$port\t$root\t[llength $order]\t[[lindex $order 0] getName]\t[$last getName]"
    incr index
}
close $report

# Tie cells that drove only the scan outputs
foreach inst [$block getInsts] {
    if {![string match TIE* [[$inst getMaster] getName]]} continue
    set loads 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} { incr loads [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1}] }
    }
    if {$loads == 0} { odb::dbInst_destroy $inst }
}
puts "Scan stitch: [llength $chains] chains over [dict size $domains] domains"
global_connect
check_supplies -floorplanning

write_db $out/5_stitch.odb
write_def $out/5_stitch.def
write_verilog $out/5_stitch.v

# Every endpoint is timed now that the scan inputs are wired.
check_modes
