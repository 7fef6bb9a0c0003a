# Abstract and timing view of a placed partition, one corner a session
source $::env(FLOW)/open.tcl

set views $::env(VIEWS)
file mkdir $views
set corner $::env(CORNER)

set_routing_layers -signal $bottom_layer-$top_layer
estimate_parasitics -placement
write_timing_model -library_name ${level}_$corner $views/${level}_$corner.lib
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views/$level.lef
}
