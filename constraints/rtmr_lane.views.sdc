# rtmr_lane, added to both modes' clocks for the partition's timing views (times in ps)

# Reset bypass
# The views leave test_mode free, so that the scan ports get arcs on the test clock. The raw reset
# reaches the registers' data pins through the synchronizers' bypass only in test mode, so that
# leg is cut, and the functional arcs of the reset pins stay those of the synchronizers.
set_disable_timing -from B1 -to Y [get_cells *_reset_sync.u_bypass]
