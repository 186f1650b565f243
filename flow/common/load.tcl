# Stage loading and saving

# Read the kit and the stage's input, a netlist with the kit's LEFs or a database that holds them
# With FLOW_CORNERS set, each named corner reads its own FLOW_LIBS_<corner>, so that repair sees them all.
proc load_design {} {
  source $::env(FLOW_HOME)/platforms/asap7/liberty_suppressions.tcl
  if {[info exists ::env(FLOW_CORNERS)] && [string trim $::env(FLOW_CORNERS)] ne ""} {
    define_corners {*}$::env(FLOW_CORNERS)
    foreach corner $::env(FLOW_CORNERS) {
      foreach lib $::env(FLOW_LIBS_$corner) {
        read_liberty -corner $corner $lib
      }
    }
  } else {
    foreach lib $::env(FLOW_LIBS) {
      read_liberty $lib
    }
  }
  set input $::env(FLOW_INPUT)
  if {[file extension $input] eq ".odb"} {
    read_db $input
  } else {
    foreach lef $::env(FLOW_LEFS) {
      read_lef $lef
    }
    read_verilog $input
    link_design $::env(FLOW_DESIGN)
  }
  puts "loaded $input"
}

# Read constraints, failing on any name that matches nothing
proc read_constraints {sdc} {
  utl::teeStringBegin
  read_sdc $sdc
  set messages [utl::teeStringEnd]
  set unmatched [regexp -all -line {^\[WARNING STA-\d+\].*not found} $messages]
  if {$unmatched > 0} {
    error "$sdc names $unmatched objects that do not exist"
  }
  puts "read $sdc"
}

# Wire parasitics by layer
proc set_wire_parasitics {} {
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  set_routing_layers -signal $::env(FLOW_MIN_LAYER)-$::env(FLOW_MAX_LAYER) -clock M4-$::env(FLOW_MAX_LAYER)
}

# Clock wires on one upper layer
# The platform's clock estimate of 51 ohm/um is an M1 figure, and the tree routes on M5 and above.
proc set_clock_parasitics {layer} {
  set_wire_rc -clock -layer $layer
}

# Keep free sites beside every cell through each legalisation
# Pins of abutting cells crowd M1 and M2 access, so the partition pads each cell by PLACE_PADDING sites a side.
proc set_cell_padding {} {
  if {[info exists ::env(PLACE_PADDING)] && $::env(PLACE_PADDING) > 0} {
    set_placement_padding -global -left $::env(PLACE_PADDING) -right $::env(PLACE_PADDING)
  }
}

proc save_stage {} {
  file mkdir [file dirname $::env(FLOW_OUTPUT)]
  write_db $::env(FLOW_OUTPUT)
  puts "wrote $::env(FLOW_OUTPUT)"
}

# Hold repair with the kit's delay cells
# The platform bars every *xp* cell, which takes the HB delay cells too. At the fast corner HB4xp67 gives about 34 ps
# for 0.10 um2 and BUFx2 about 13 ps for 0.07 um2, so with the delay cells a hold repair takes about half the area
# and a third of the cells. They are freed for hold repair only, so that setup repair never buffers with them.
proc repair_hold {args} {
  set delay_cells [get_lib_cells HB*xp67_ASAP7*]
  if {[llength $delay_cells] == 0} {
    error "repair_hold: no HB delay cell in the loaded libraries"
  }
  unset_dont_use $delay_cells
  set status [catch {repair_timing -hold {*}$args} result]
  set_dont_use $delay_cells
  if {$status} {
    error $result
  }
}
