# The whole hierarchy read flat, the top's netlist with every lane copy's and their parasitics
source [file dirname [info script]]/common.tcl

foreach lef $::env(LEFS) { read_lef $lef }
foreach lib $::env(LIBS) { read_liberty $lib }
read_verilog $::env(LANE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design -hier $::env(TOP)

# Lanes
# Every hierarchical instance of the top is a lane copy.
set lanes [get_cells -filter "is_hierarchical == 1" *]
if {![llength $lanes]} { error "the top holds no lane" }
set lane_names [lmap lane $lanes { get_full_name $lane }]
puts "Lanes: [llength $lanes] ([join $lane_names { }])"

# Parasitics
# Only extracted parasitics of the routed layouts will do. The top's file ends at the lanes' pins,
# and each copy reads the lane's file under its own instance.
foreach file [list $::env(TOP_SPEF) $::env(LANE_SPEF)] {
    if {$file eq "" || ![file readable $file]} { error "parasitics: \"$file\" is missing, so the hierarchy can't be timed yet" }
}
read_spef $::env(TOP_SPEF)
foreach name $lane_names { read_spef -path $name $::env(LANE_SPEF) }

# Constraints
# Port budgets count from the mean clock arrival once the trees are built.
set ::clock_tree_built 1
foreach sdc $::env(SDC) { read_sdc $sdc }
set_propagated_clock [all_clocks]
check_parasitics

# A bad input of check-cases, planted after loading
if {[info exists ::env(CASE)]} { source $::env(CASE) }
