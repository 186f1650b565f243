# Partition views from its floorplan

source flow/common/load.tcl
load_design

set block [ord::get_db_block]
set name [$block getName]
set stub_dir $::env(STUB_DIR)
file mkdir $stub_dir

# Write the abstract
# The partition routes on M1 to M6, so the whole outline is blocked on those layers, whatever its floorplan holds yet.
set lef_file $stub_dir/$name.lef
write_abstract_lef -bloat_occupied_layers $lef_file.raw
set outline [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set box [format "%.3f %.3f %.3f %.3f" [expr {[$outline xMin] / double($dbu)}] [expr {[$outline yMin] / double($dbu)}] \
  [expr {[$outline xMax] / double($dbu)}] [expr {[$outline yMax] / double($dbu)}]]
set obstruction "  OBS\n"
foreach layer {M1 M2 M3 M4 M5 M6} {
  append obstruction "    LAYER $layer ;\n      RECT $box ;\n"
}
set handle [open $lef_file.raw r]
set text [read $handle]
close $handle
set first [string last "  OBS\n" $text]
set last [string last "END $name" $text]
set text "[string range $text 0 [expr {$first - 1}]]${obstruction}  END\n[string range $text $last end]"
set handle [open $lef_file w]
puts -nonewline $handle $text
close $handle
file delete $lef_file.raw
puts "wrote $lef_file"

# Group the ports into buses
set buses {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set port [$bterm getName]
  set direction [string tolower [$bterm getIoType]]
  if {[regexp {^(\w+)\[(\d+)\]$} $port -> base bit]} {
    set width [expr {[dict exists $buses $base] ? max([lindex [dict get $buses $base] 1], $bit + 1) : $bit + 1}]
    dict set buses $base [list $direction $width]
  } else {
    dict set buses $port [list $direction 0]
  }
}

# Budgets
# Every partition port is registered next to its pin. A crossbar output is valid 150 ps after the clock, and an
# input must arrive 150 ps before the next edge, as the partition's constraints budget them. The port side is
# given the same 150 ps, because the top's and the partition's port budgets are the same 1,150 ps and the view
# must show what the strip between them costs.
set edge_budget 150
set output_slew 20
set pin_load 1.0
set rx_ports {desc_valid desc_data desc_credit desc_ready place_valid place_data rx_rst_n}
set clocks {core_clk rx_clk}
set static {test_mode}
set resets {rx_rst_n core_rst_n}

# Write the Liberty stub
set lib_file $stub_dir/${name}_stub.lib
set handle [open $lib_file w]
set library_name ${name}_stub
puts $handle "library ($library_name) \{"
puts $handle "  delay_model : table_lookup ;"
puts $handle "  time_unit : \"1ps\" ;"
puts $handle "  voltage_unit : \"1V\" ;"
puts $handle "  current_unit : \"1mA\" ;"
puts $handle "  capacitive_load_unit (1, ff) ;"
puts $handle "  pulling_resistance_unit : \"1kohm\" ;"
puts $handle "  leakage_power_unit : \"1nW\" ;"
puts $handle "  nom_process : 1 ;"
puts $handle "  nom_voltage : 0.63 ;"
puts $handle "  nom_temperature : 100 ;"
puts $handle "  operating_conditions (slow) \{"
puts $handle "    process : 1 ;"
puts $handle "    voltage : 0.63 ;"
puts $handle "    temperature : 100 ;"
puts $handle "  \}"
puts $handle "  default_operating_conditions : slow ;"
set widths [lsort -integer -unique [lmap info [dict values $buses] {lindex $info 1}]]
foreach width $widths {
  if {$width > 0} {
    set high [expr {$width - 1}]
    puts $handle "  type (bus_$width) \{"
    puts $handle "    base_type : array ; data_type : bit ; bit_width : $width ; bit_from : $high ; bit_to : 0 ; downto : true ;"
    puts $handle "  \}"
  }
}
puts $handle "  cell ($name) \{"
set area [expr {[$outline dx] * double([$outline dy]) / $dbu / $dbu}]
puts $handle "    area : $area ;"
puts $handle "    is_macro_cell : true ;"
puts $handle "    dont_touch : true ;"
puts $handle "    dont_use : true ;"
dict for {base info} $buses {
  lassign $info direction width
  if {$width > 0} {
    puts $handle "    bus ($base) \{"
    puts $handle "      bus_type : bus_$width ;"
  } else {
    puts $handle "    pin ($base) \{"
  }
  puts $handle "      direction : $direction ;"
  if {$base in $clocks} {
    puts $handle "      clock : true ;"
  }
  if {$direction eq "input"} {
    puts $handle "      capacitance : $pin_load ;"
  }
  if {$base in $clocks || $base in $static} {
    puts $handle "    \}"
    continue
  }
  # Choose the clock of each port; the chains follow their domain
  set clock [expr {$base in $rx_ports ? "rx_clk" : "core_clk"}]
  set related [list $clock]
  if {$base eq "scan_en"} {
    set related $clocks
  }
  # Give the resets the checks of the synchroniser flops that they clear, next to the pin
  set checks [list setup_rising $edge_budget hold_rising 0]
  if {$base in $resets} {
    set checks [list recovery_rising $edge_budget removal_rising 0]
  }
  foreach clock $related {
    if {$direction eq "input"} {
      foreach {type value} $checks {
        puts $handle "      timing () \{"
        puts $handle "        related_pin : \"$clock\" ;"
        puts $handle "        timing_type : $type ;"
        puts $handle "        rise_constraint (scalar) \{ values (\"$value\") ; \}"
        puts $handle "        fall_constraint (scalar) \{ values (\"$value\") ; \}"
        puts $handle "      \}"
      }
    } else {
      puts $handle "      timing () \{"
      puts $handle "        related_pin : \"$clock\" ;"
      puts $handle "        timing_type : rising_edge ;"
      puts $handle "        cell_rise (scalar) \{ values (\"$edge_budget\") ; \}"
      puts $handle "        cell_fall (scalar) \{ values (\"$edge_budget\") ; \}"
      puts $handle "        rise_transition (scalar) \{ values (\"$output_slew\") ; \}"
      puts $handle "        fall_transition (scalar) \{ values (\"$output_slew\") ; \}"
      puts $handle "      \}"
    }
  }
  puts $handle "    \}"
}
puts $handle "  \}"
puts $handle "\}"
close $handle
puts "wrote $lib_file"
