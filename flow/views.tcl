# Abstract and timing view of a partition, one corner a session
source $::env(FLOW)/open.tcl

set views $::env(VIEWS)
file mkdir $views
set corner $::env(CORNER)

# A routed checkpoint brings its extracted parasitics and clock trees. An earlier one is timed on
# estimated wires with ideal clocks.
set parasitics [file rootname $::env(IN_DB)].spef
if {[file exists $parasitics]} {
    set ::clock_tree_built 1
    read_checked_sdc $::env(SDC)
    set_propagated_clock [all_clocks]
    read_spef $parasitics
} else {
    set_routing_layers -signal $bottom_layer-$top_layer
    estimate_parasitics -placement
}
write_timing_model -library_name ${level}_$corner $views/${level}_$corner.lib
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views/$level.lef
}
