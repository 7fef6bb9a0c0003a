# Wire parasitics estimated from the placement, for the flat checks' bad inputs before routing
source $::env(FLOW)/open.tcl

estimate_parasitics -placement -spef_file $::env(SPEF)
