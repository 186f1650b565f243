# A register file turned on its side, close to the rows
read_lef $::env(FLOW_HOME)/platforms/asap7/lef/fakeregfile_64x64.lef
set block [ord::get_db_block]
set macro [odb::dbInst_create $block [[ord::get_db] findMaster fakeregfile_64x64] u_misplaced]
set core [$block getCoreArea]
$macro setOrient R90
$macro setLocation [expr {[$core xMin] + 5000}] [expr {[$core yMin] + 5000}]
$macro setPlacementStatus FIRM
