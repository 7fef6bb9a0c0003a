# A trace SRAM placed across the lane's east edge
read_lef $::env(PLATFORM_DIR)/lef/fakeram7_128x64.lef
set block [ord::get_db_block]
set sram [odb::dbInst_create $block [[ord::get_db] findMaster fakeram7_128x64] u_stray_sram]
$sram setLocation [expr {[[$block getDieArea] xMax] - 8000}] 20160
$sram setPlacementStatus FIRM
