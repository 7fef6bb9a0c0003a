# Synthesis of one level at the slow corner
lassign $argv top out sdc
set files {}
set libs {}
set lefs {}
set boxes {}
foreach word [lrange $argv 3 end] {
    switch -glob -- $word {
        LIBERTY=* { lappend libs [string range $word 8 end] }
        LEF=* { lappend lefs [string range $word 4 end] }
        BLACKBOX=* { lappend boxes [string range $word 9 end] }
        default { lappend files $word }
    }
}
file mkdir $out
set_thread_count $::env(THREADS)

# Libraries
# The first file sets the units, so the standard cells come ahead of macros.
foreach lib $libs { read_liberty $lib }
foreach lef $lefs { read_lef $lef }

# Cells
# Plain flops go to DFFHQN and are swapped for SDFHx1 after the floorplan. DFFHQx4 has no scan
# twin, and the smallest cells crowd the pins of a partition that routes on M1 to M5 only. OAI22xp33
# is the exception: repair had put 757 of them into R19's routed lane, which routed clean, and
# taken by synthesis it saves about 90 um2 of the lane's cells.
set_dont_use {DFFHQx4_ASAP7_75t_* SDF* *x1p*_ASAP7* *xp*_ASAP7*}
unset_dont_use {OAI22xp33_ASAP7*}

# Registers
# Every register of the RTL stays under its own name and stores its own value, so that the
# reset and equivalence checks can pair registers with the RTL.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Design
foreach box $boxes { read_rtl -blackbox $box }
read_rtl -top $top {*}$files
read_sdc -read_dir /opt/signoff $sdc

synthesize -effort high -stages $out/stages -removed $out/removed.txt
report_results > $out/results.txt
report_estimate -path_count 4 > $out/estimate.txt
report_cell_usage -flat > $out/cells.txt
report_self_check > $out/self_check.txt
write_register_record -flat $out/registers.tsv
write_netlist -flat $out/synth.v
