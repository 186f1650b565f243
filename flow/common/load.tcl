# Stage loading and saving

# Read the kit and the stage's input, a netlist with the kit's LEFs or a database that holds them
proc load_design {} {
  source $::env(FLOW_HOME)/platforms/asap7/liberty_suppressions.tcl
  foreach lib $::env(FLOW_LIBS) {
    read_liberty $lib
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

proc save_stage {} {
  file mkdir [file dirname $::env(FLOW_OUTPUT)]
  write_db $::env(FLOW_OUTPUT)
  puts "wrote $::env(FLOW_OUTPUT)"
}
