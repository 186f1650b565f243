# Partition 2's tap buffer moved 150 um north of its pin
set tap [[ord::get_db_block] findInst trunk_tap_rail2]
lassign [$tap getLocation] x y
$tap setLocation $x [expr {$y + [ord::microns_to_dbu 150]}]
