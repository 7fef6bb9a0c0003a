# One mode's constraints as the timer reads them on a routed level, with the port budgets'
# reference pins resolved, for tools that lack the sign-off's procedures
source $::env(FLOW)/checks.tcl

foreach lef $::env(LEFS) { read_lef $lef }
foreach lib $::env(LIBS) { read_liberty $lib }
read_db $::env(IN_DB)
read_spef [file rootname $::env(IN_DB)].spef

# The SDC is read once, with the tree built, so that no budget from before the tree is left over.
set ::clock_tree_built 1
read_checked_sdc $::env(SDC)
set_propagated_clock [all_clocks]
write_sdc -no_timestamp $::env(WRITTEN_SDC)
