# Two descriptor bits swapped on the south edge
set block [ord::get_db_block]
foreach name {desc_data[0] desc_data[1]} {
  set box [lindex [[lindex [[$block findBTerm $name] getBPins] 0] getBoxes] 0]
  dict set centre $name [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
}
place_pin -pin_name {desc_data[0]} -layer M5 -location [list [dict get $centre {desc_data[1]}] 0] -pin_size {0.024 0.144} -force_to_die_boundary
place_pin -pin_name {desc_data[1]} -layer M5 -location [list [dict get $centre {desc_data[0]}] 0] -pin_size {0.024 0.144} -force_to_die_boundary
