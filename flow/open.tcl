# Libraries and the previous checkpoint, read by every layout stage
set level $::env(LEVEL)
set out $::env(OUT)
source $::env(FLOW)/$level.tcl

foreach lef $::env(LEFS) { read_lef $lef }
foreach lib $::env(LIBS) { read_liberty $lib }

if {[info exists ::env(IN_DB)]} {
    read_db $::env(IN_DB)
} else {
    read_verilog $::env(NETLIST)
    link_design $level
}
read_sdc $::env(SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

# The clock root of a flop: the clock mux behind its clock pin, through any clock gates
proc clock_root {inst} {
    set net [[$inst findITerm CLK] getNet]
    while {$net ne "NULL"} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { return [$net getName] }
        set source [$driver getInst]
        if {![string match ICG* [[$source getMaster] getName]]} { return [$source getName] }
        set net [[$source findITerm CLK] getNet]
    }
    return none
}
