# lane 3 moves 5 um east, so the channel from lane 2 widens to 16.664 um
set lane [[ord::get_db_block] findInst {g_lane\[3\].u_lane}]
set status [$lane getPlacementStatus]
$lane setPlacementStatus PLACED
lassign [$lane getLocation] x y
$lane setLocation [expr {$x + [dbu 5.0]}] $y
$lane setPlacementStatus $status
