# Partition 5 moved 5 um east
set partition [[ord::get_db_block] findInst u_rail5]
lassign [$partition getLocation] x y
$partition setPlacementStatus PLACED
$partition setLocation [expr {$x + [ord::microns_to_dbu 5]}] $y
$partition setPlacementStatus FIRM
