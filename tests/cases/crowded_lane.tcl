# Buffers added on the lane's placed rows until they hold a tenth of its core more cell area
set block [ord::get_db_block]
set master [[ord::get_db] findMaster BUFx24_ASAP7_75t_R]
set core [$block getCoreArea]
set wanted [expr {0.1 * [$core dx] * [$core dy]}]
set added 0
for {set index 0} {$added < $wanted} {incr index} {
    set inst [odb::dbInst_create $block $master crowd_$index]
    $inst setLocation [$core xMin] [$core yMin]
    $inst setPlacementStatus PLACED
    set added [expr {$added + [$master getWidth] * [$master getHeight]}]
}
