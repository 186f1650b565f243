# Hold ECO on the routed database
# Hold is timed on the routed level's extracted parasitics in the mode of ECO_SDC. Every register input that
# misses ECO_HOLD_MARGIN (ps) gets a hold buffer beside it while its setup slack in that mode keeps ECO_SETUP_ROOM
# (ps). Only the new cells move, and the router lays the signal wires again from the global route's guides.
# The final stage extracts and times the result in the functional mode, and sign-off in both.
source flow/common/load.tcl
source flow/common/reports.tcl

load_design
set block [ord::get_db_block]
set reports $::env(FLOW_REPORTS)
set margin $::env(ECO_HOLD_MARGIN)
set room $::env(ECO_SETUP_ROOM)

# Extract and time the mode
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FINAL_RCX_RULES)
write_spef $::env(ECO_SPEF)
set ::clock_tree_built 1
read_constraints $::env(ECO_SDC)
# The scan flops' D inputs have an unconditional hold arc besides those under !SE, and sign-off times it in shift.
# With scan_en held at 1 this timer drops the D checks, so the ports named here are left free.
foreach port $::env(ECO_FREE_PORTS) {
  unset_case_analysis [get_ports $port]
}
foreach corner $::env(FLOW_CORNERS) {
  read_spef -corner $corner $::env(ECO_SPEF)
}
report_corner_slack $reports/eco_slack_before.txt

# Register inputs that miss hold, worst first
set misses {}
foreach name {D SI} {
  foreach pin [get_pins -hierarchical */$name] {
    set hold [get_property $pin slack_min]
    if {$hold < $margin} {
      lappend misses [list $hold [get_property $pin slack_max] [get_full_name $pin]]
    }
  }
}
set misses [lsort -real -index 0 $misses]
set report [open $reports/eco_hold.txt w]
puts $report [format "%-64s %10s %10s %s" pin hold_ps setup_ps action]
set pins {}
foreach miss $misses {
  lassign $miss hold setup name
  if {$setup > $room} {
    lappend pins $name
    set action buffered
  } else {
    set action "left: setup room"
  }
  puts $report [format "%-64s %10.1f %10.1f %s" $name $hold $setup $action]
}
close $report
puts "eco: [llength $misses] register inputs under $margin ps of hold, [llength $pins] to buffer"

if {[llength $pins]} {
  # Lock every placed cell, so that legalisation moves only the new buffers
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }

  # Insert the buffers, each named, and keep the nets whose pins change
  global_route -start_incremental
  set touched {}
  set index 0
  foreach name $pins {
    set pin [get_pins $name]
    lappend touched [[sta::sta_to_db_pin $pin] getNet]
    set made [insert_buffer -buffer_cell $::env(HOLD_BUFFER) -load_pins [list $pin] -buffer_name eco_hold_$index \
      -net_name eco_hold_net_$index]
    set buffer [sta::sta_to_db_inst $made]
    if {$buffer eq "NULL" || $buffer eq ""} {
      error "the hold buffer for $name was not made"
    }
    foreach term [$buffer getITerms] {
      if {[$term getNet] ne "NULL" && [[$term getNet] getSigType] eq "SIGNAL"} {
        lappend touched [$term getNet]
      }
    }
    incr index
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  # Route the signal nets again
  # The detailed router keeps no wire of a net that it routes, so with only the changed nets' wires destroyed it
  # laid every net again over the old wires (493,839 violations after its first pass). All signal wires go, and
  # it routes the whole level again from the guides.
  set destroyed 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr destroyed
    }
  }
  puts "eco: wires of $destroyed nets destroyed, [llength [lsort -unique $touched]] of them changed"
  global_route -end_incremental
  global_connect
  set_routing_layers -signal $::env(FLOW_MIN_LAYER)-$::env(FLOW_MAX_LAYER)
  detailed_route -output_drc $reports/eco_route_drc.rpt -verbose 1
  puts "eco: $index hold buffers inserted and routed"
  save_stage
} else {
  # Nothing to buffer: the routed input goes on as it was. The extraction above drops the detailed router's
  # min-area patches from the wires, and rail-09, saved after it with no buffer, failed sign-off's routing
  # check on 445 M4 and 39 M5 min-area rules.
  # The copy keeps the input's time, older than the stage's stamp, so it is given the present time: make would
  # otherwise run the stage again at every call.
  file copy -force $::env(FLOW_INPUT) $::env(FLOW_OUTPUT)
  file mtime $::env(FLOW_OUTPUT) [clock seconds]
  puts "eco: nothing to buffer; wrote $::env(FLOW_INPUT) unchanged as $::env(FLOW_OUTPUT)"
}
