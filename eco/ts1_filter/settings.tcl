# Release 1.4 ECO settings

# Spare flops join leaves of the tree that clocks the equalization phase.
set eco_clock_reference {u_eq_tracker.phase[0]$_SDFFE_PP0P_}

# Changed nets route on M2 to M4, so that M5 and the vias to it keep release 1.3's masks.
set eco_bottom_layer M2
set eco_top_layer M4

# Clock wires of the lane stay on M4 and M5; the clock leaves that take spare flops go on M3 and
# M4, since M4 alone gives the router no second direction.
set eco_clock_bottom_layer M3
