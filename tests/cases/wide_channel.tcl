# Lane 3 moved 4 um west, which widens its channel beside the column to about 14 um
set lane [[ord::get_db_block] findInst u_lane_3]
lassign [$lane getLocation] x y
$lane setPlacementStatus PLACED
$lane setLocation [expr {$x - 4000}] $y
