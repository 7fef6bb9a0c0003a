# Metal-only ECO: the changed nets routed in a copy of the edited design whose nets with wire on
# the held layers are special, so that the router leaves them as they are
foreach lef $::env(LEFS) { read_lef $lef }
read_def $::env(SCRATCH_DEF)
source $::env(FLOW)/$::env(LEVEL).tcl
source $::env(ECO_SETTINGS)
set out $::env(OUT)
set reports $out/reports
file mkdir $reports

set changed {}
set stream [open $::env(ECO_CHANGED)]
foreach line [split [read $stream] "\n"] {
    if {$line ne ""} { lappend changed [lindex [split $line "\t"] 0] }
}
close $stream
set nets {}
foreach name $changed {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} { error "ECO route: no net $name in the copy" }
    if {[$net isSpecial]} { error "ECO route: changed net $name is held" }
    lappend nets [get_nets [regsub -all {([][\\])} $name {\\\1}]]
}

# Every net that the router may touch here has no wire above the ECO's top layer, and keeps it so.
set_routing_layers -signal $eco_bottom_layer-$eco_top_layer -clock $eco_clock_bottom_layer-$eco_top_layer
set_net_routing -layers $eco_bottom_layer-$eco_top_layer $nets
global_route
detailed_route -bottom_routing_layer $eco_bottom_layer -top_routing_layer $eco_top_layer -no_timing \
    -output_drc $reports/eco_route_drc.rpt
write_def $out/2_route_copy.def
