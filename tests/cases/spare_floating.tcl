# One input of a spare gate of the first island taken off its tie net and left floating
set block [ord::get_db_block]
set island spare_[lindex $spare_islands 0]_0
foreach inst [$block getInsts] {
    if {[string match ${island}_* [$inst getName]] && ![string match TIE* [[$inst getMaster] getName]] && [$inst findITerm CLK] eq "NULL"} break
}
foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} break
}
puts "case: disconnecting [$inst getName]/[[$iterm getMTerm] getName]"

# The cell and its tie net are dont_touch, so they are released for the cut and marked again.
set net [$iterm getNet]
$inst setDoNotTouch 0
$net setDoNotTouch 0
$iterm disconnect
$inst setDoNotTouch 1
$net setDoNotTouch 1
