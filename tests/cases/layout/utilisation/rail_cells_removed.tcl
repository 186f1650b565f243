# Every second buffer and inverter taken out of the partition
set block [ord::get_db_block]
set removed 0
foreach inst [$block getInsts] {
  if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} continue
  if {[incr seen] % 2} continue
  odb::dbInst_destroy $inst
  incr removed
}
puts "damage: $removed cells removed"
