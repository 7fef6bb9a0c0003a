# A change made on spares of the first core island, as a metal-only ECO would make it: an inverter
# takes the output of the nearest core register, and a flop clocked with that register takes the
# inverter's output and drives one of the register's loads in its place.
set block [ord::get_db_block]
set island spare_core_clk_0
set inverter [$block findInst ${island}_inv_0]
set flop [$block findInst ${island}_dff_0]
if {$inverter eq "NULL" || $flop eq "NULL"} { error "case: no ${island}_inv_0 or ${island}_dff_0" }

# Nearest core register with a load other than a scan input
set box [$flop getBBox]
set x [expr {([$box xMin] + [$box xMax]) / 2}]
set y [expr {([$box yMin] + [$box yMax]) / 2}]
set candidates {}
foreach inst [$block getInsts] {
    if {[$inst findITerm CLK] eq "NULL" || [$inst findITerm QN] eq "NULL" || [string match spare_* [$inst getName]]} continue
    set other [$inst getBBox]
    lappend candidates [list [expr {abs(([$other xMin] + [$other xMax]) / 2 - $x) + abs(([$other yMin] + [$other yMax]) / 2 - $y)}] $inst]
}
set register ""
foreach candidate [lsort -integer -index 0 $candidates] {
    lassign $candidate nearest inst
    if {"core_clk" ni [lmap clock [get_property [get_pins [$inst getName]/CLK] clocks] { get_name $clock }]} continue
    set output [[$inst findITerm QN] getNet]
    if {$output eq "NULL"} continue
    set loads [lmap iterm [$output getITerms] {
        expr {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "SI" ? $iterm : [continue]}
    }]
    if {![llength $loads]} continue
    set register $inst
    set load [lindex $loads 0]
    break
}
if {$register eq ""} { error "case: no core register near $island" }
set data [[$register findITerm QN] getNet]
set clock [[$register findITerm CLK] getNet]
puts "case: [$inverter getName] and [$flop getName] between [$register getName] ([$data getName]) and\
    [[$load getInst] getName]/[[$load getMTerm] getName], [format %.1f [expr {$nearest / double([$block getDefUnits])}]] um away"

# The spares and their tie nets are dont_touch, so they are released for the change and marked
# again.
set ties {}
foreach inst [list $inverter $flop] {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { dict set ties [$iterm getNet] 1 }
    }
}
foreach net [dict keys $ties] { $net setDoNotTouch 0 }
$inverter setDoNotTouch 0

set inverted [odb::dbNet_create $block case_inverted]
set stored [odb::dbNet_create $block case_stored]
[$inverter findITerm A] disconnect
[$inverter findITerm A] connect $data
[$inverter findITerm Y] connect $inverted
[$flop findITerm D] disconnect
[$flop findITerm D] connect $inverted
[$flop findITerm CLK] disconnect
[$flop findITerm CLK] connect $clock
[$flop findITerm QN] connect $stored
$load disconnect
$load connect $stored

$inverter setDoNotTouch 1
foreach net [dict keys $ties] { $net setDoNotTouch 1 }

# A copy of the changed lane for the pictures and the scan shift, where asked for
if {[info exists ::env(CASE_DEF)]} { write_def $::env(CASE_DEF) }
if {[info exists ::env(CASE_NETLIST)]} { write_verilog $::env(CASE_NETLIST) }
