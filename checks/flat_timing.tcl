# Flat timing of the whole hierarchy in one mode at one corner
source [file dirname [info script]]/flat.tcl
set session "$::env(MODE) mode at $::env(CORNER)"

# Slack
set summary [report_text report_worst_slack -max -digits 1]
append summary [report_text report_worst_slack -min -digits 1]
append summary [report_text report_tns -digits 1]
set setup [report_number $summary {^worst slack max (\S+)} "worst setup slack"]
set hold [report_number $summary {^worst slack min (\S+)} "worst hold slack"]
set total [report_number $summary {^tns max (\S+)} "total negative setup slack"]
verdict [expr {$setup >= 0}] "setup slack $setup ps in $session, $total ps in all"
verdict [expr {$hold >= 0}] "hold slack $hold ps in $session"

# Worst paths
file mkdir $::env(OUT)
report_checks -path_delay max -group_path_count 10 -sort_by_slack -format full_clock_expanded -digits 1 > $::env(OUT)/setup.txt
report_checks -path_delay min -group_path_count 10 -sort_by_slack -format full_clock_expanded -digits 1 > $::env(OUT)/hold.txt
puts "Paths: $::env(OUT)/setup.txt and hold.txt"

finish flat_timing
