# One scan flop put back to a plain flop
set block [ord::get_db_block]
set db [ord::get_db]
foreach inst [$block getInsts] {
  if {![regexp {^SDFHx1_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> flavour]} continue
  set name [$inst getName]
  set location [$inst getLocation]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set plain [odb::dbInst_create $block [$db findMaster DFFHQNx1_ASAP7_75t_$flavour] $name]
  foreach pin {D CLK QN} {
    [$plain findITerm $pin] connect [dict get $nets $pin]
  }
  $plain setLocation {*}$location
  $plain setPlacementStatus PLACED
  break
}
