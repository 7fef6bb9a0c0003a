# Every other cell of the lane swapped to its SLVT twin (cells that layout marks as not to be
# touched, such as the output port buffers, keep theirs)
set db [ord::get_db]
set index 0
foreach inst [[ord::get_db_block] getInsts] {
    set name [[$inst getMaster] getName]
    if {[$inst isDoNotTouch]} continue
    if {![regsub {_ASAP7_75t_[RL]$} $name _ASAP7_75t_SL twin] || [incr index] % 2} continue
    set master [$db findMaster $twin]
    if {$master ne "NULL"} { $inst swapMaster $master }
}
