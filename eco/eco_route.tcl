# Detailed routing of the nets that the ECO changed, with every other wire as released
source $::env(FLOW)/open.tcl

set reports $out/reports
set_routing_layers -signal $bottom_layer-$top_layer -clock $clock_bottom_layer-$top_layer
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -output_drc $reports/eco_route_drc.rpt

write_db $out/2_route.odb
