# One spare gate of the first island taken out, as a cleanup step that ignores dont_touch would
set block [ord::get_db_block]
set island spare_[lindex $spare_islands 0]_0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[string match ${island}_* [$inst getName]] && ![string match TIE* $name] && [$inst findITerm CLK] eq "NULL"} break
}
puts "case: removing [$inst getName] ($name)"

# Its tie net is dont_touch too, and keeps that once the cell is gone.
set net [[lindex [lmap iterm [$inst getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }] 0] getNet]
$net setDoNotTouch 0
$inst setDoNotTouch 0
odb::dbInst_destroy $inst
$net setDoNotTouch 1
