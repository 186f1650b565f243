# Lookup valid raised to M7
set bterm [[ord::get_db_block] findBTerm lkp_valid]
set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
set die [[ord::get_db_block] getDieArea]
place_pin -pin_name lkp_valid -layer M7 -location [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$die yMax]]] -pin_size {0.032 0.2} -force_to_die_boundary
