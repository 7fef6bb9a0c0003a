# The flow's own checks on a checkpoint, for the bad inputs of check-faults
source $::env(FLOW)/open.tcl

check_macros
check_supplies -floorplanning
check_modes
