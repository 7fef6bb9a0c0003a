# Die plan of rtmr_top, shared by both levels

# The die is about four times as wide as it is high. Eight lanes span it from north to south,
# four on each side of the central column, with channels between them and at the edges.
set die_aspect 4.0
set lane_count 8
set lane_channel 10.0
set column_channel 10.0
set edge_channel 5.0

# The column keeps its planned width. The two SRAM groups with their pin channels take 91 um of
# it, and the strip between them holds the record registers, the comparison and the trace
# logic, where the sixteen record buses arrive.
set column_width 140.0

# Lane origins and SRAMs sit on the 48 nm grid of the M4 and M5 tracks, so that their pins meet
# the top's tracks.
set pin_grid 0.048
