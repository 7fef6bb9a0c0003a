# rtmr_top, added to both modes' clocks for the top's timing views (times in ps)

# Reset bypass
# As in the lane's views, test_mode is left free so that the scan ports get arcs on the test
# clock. The raw resets reach the column's registers through the synchronizers' bypass only in
# test mode, so that leg is cut.
set_disable_timing -from B1 -to Y [get_cells *_reset_sync.u_bypass]
