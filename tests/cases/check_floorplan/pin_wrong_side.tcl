# Lookup valid moved to the south edge
set bterm [[ord::get_db_block] findBTerm lkp_valid]
set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
place_pin -pin_name lkp_valid -layer M5 -location [list [ord::dbu_to_microns [$box xMin]] 0] -pin_size {0.024 0.144} -force_to_die_boundary
