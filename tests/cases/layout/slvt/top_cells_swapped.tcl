# Every top cell swapped to its SLVT twin
set db [ord::get_db]
foreach inst [[ord::get_db_block] getInsts] {
  if {![regexp {^(\w+_ASAP7_75t_)(L|R)$} [[$inst getMaster] getName] -> base]} continue
  set twin [$db findMaster ${base}SL]
  if {$twin ne "NULL"} {
    $inst swapMaster $twin
  }
}
