# Top ECO on the routed database: what its two repair stages share
# Each stage times the routed level on the routed input's extraction (flow/top/eco_extract.tcl), makes its repairs,
# legalises only the new and resized cells, destroys the wires of every net that it changed, and routes those nets
# again globally; flow/top/eco_route.tcl lays their wires. A swap between Vt flavours keeps the cell's outline and
# pins, so it moves nothing and keeps its wires.
# The repairs run before the incremental global route opens. Opened first, it takes every net on a cell whose master
# changes as changed, Vt swaps too, and removes its wires: top-18's first ECO route had 4,012 nets to lay again, for
# 39 changed in the shift stage and some hundreds in the functional one. eco_finish opens it on the finished
# netlist and marks only the changed nets (eco_mark_nets).
source flow/common/load.tcl
source flow/common/reports.tcl
source flow/top/clock_keep.tcl

# Load the stage's input, its extraction and the mode's constraints
# The SPEF is read once more after the constraints, because a load set after it is timed wrongly until then. Nets
# that an earlier ECO stage changed, listed in ECO_PRIOR_NETS, are estimated from the placement.
proc eco_load {sdc} {
  load_design
  set ::block [ord::get_db_block]
  set_cell_padding
  set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*}]
  set_wire_parasitics
  foreach {layer adjustment} $::env(ROUTE_ADJUSTMENT) {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  set ::clock_tree_built 1
  # Every net is estimated once, and the extraction then replaces the estimates. The estimate sets up the
  # estimator (its via resistance per corner), which the nets that the ECO changes need later: estimating a single
  # net before it stopped a trial session with signal 11 in est::EstimateParasitics::computeAverageCutResistance.
  # It also makes the placement the source of the estimates from here on.
  estimate_parasitics -placement
  foreach corner $::env(FLOW_CORNERS) {
    read_spef -corner $corner $::env(ECO_SPEF)
  }
  read_constraints $sdc
  foreach corner $::env(FLOW_CORNERS) {
    read_spef -corner $corner $::env(ECO_SPEF)
  }
  set ::actions [open $::env(FLOW_REPORTS)/eco_$::env(ECO_STAGE)_actions.txt w]
  # Nets that an earlier ECO stage changed, listed in its file, are estimated too
  if {[info exists ::env(ECO_PRIOR_NETS)] && $::env(ECO_PRIOR_NETS) ne ""} {
    set handle [open $::env(ECO_PRIOR_NETS)]
    set names [split [string trim [read $handle]] \n]
    close $handle
    if {![llength $names]} {
      error "eco: $::env(ECO_PRIOR_NETS) lists no net"
    }
    eco_estimate_nets $names
  }
  # Every cell's footprint and origin, and every net's pin count, to find what the stage changes
  set ::before [dict create]
  foreach inst [$::block getInsts] {
    dict set ::before [$inst getName] [eco_footprint $inst]
  }
  set ::before_nets [dict create]
  foreach net [$::block getNets] {
    dict set ::before_nets [$net getName] [eco_net_pins $net]
  }
  # insert_buffer legalises with the detailed placer, whose grid exists only once it has run in the session
  eco_legalize
}

proc eco_log {text} {
  puts $::actions $text
  flush $::actions
  puts "eco: $text"
}

# Pins over their slew or capacitance limit at any loaded corner. Neither Liberty nor the SDC limits fan-out here;
# the fan-out check (sta::max_fanout_violation_count, report_check_types) stops this session with signal 11 in
# sta::CheckFanouts, so fan-out is left to sign-off.
proc eco_electrical {} {
  return "[sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance violations"
}

# A cell's footprint: its master without the Vt flavour, and its origin
proc eco_footprint {inst} {
  return [list [regsub {_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] {}] [$inst getOrigin]]
}

proc eco_net_pins {net} {
  return [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
}

proc eco_changed {inst} {
  set name [$inst getName]
  if {![dict exists $::before $name]} {
    return 1
  }
  return [expr {[dict get $::before $name] ne [eco_footprint $inst]}]
}

# Legalise the new and resized cells only, and estimate the parasitics of every net on them
proc eco_legalize {} {
  set locked {}
  foreach inst [$::block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![eco_changed $inst]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  eco_estimate_changed
}

# Every signal and clock net on a new or changed cell, and every net that is new or whose pin count changed (the
# nets that a removed buffer joins), as a dict of name and database net
proc eco_changed_nets {} {
  set nets [dict create]
  foreach inst [$::block getInsts] {
    if {![eco_changed $inst]} continue
    foreach term [$inst getITerms] {
      set net [$term getNet]
      if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
        dict set nets [$net getName] $net
      }
    }
  }
  foreach net [$::block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK}} continue
    set name [$net getName]
    if {![dict exists $::before_nets $name] || [dict get $::before_nets $name] != [eco_net_pins $net]} {
      dict set nets $name $net
    }
  }
  return $nets
}

# Open the incremental global route and mark the given nets (a dict of name and database net) as changed
# A net that existed when the stage loaded is marked by taking one of its pins off and on again. A net that the
# stage made is unknown to the global router, which then routes it not at all (a trial on the partition's route
# left such a net without guides); it is made again inside the incremental route, with its pins, under its name.
# Returns the dict with the new nets' database objects.
proc eco_mark_nets {nets} {
  global_route -start_incremental
  set marked [dict create]
  dict for {name net} $nets {
    if {[dict exists $::before_nets $name]} {
      set term [lindex [$net getITerms] 0]
      if {$term ne ""} {
        $term disconnect
        $term connect $net
      } else {
        set term [lindex [$net getBTerms] 0]
        $term disconnect
        $term connect $net
      }
      dict set marked $name $net
      continue
    }
    if {[llength [$net getBTerms]]} {
      error "eco: the new net $name has a port"
    }
    set type [$net getSigType]
    set fresh [odb::dbNet_create $::block ${name}__eco_remade]
    $fresh setSigType $type
    foreach term [$net getITerms] {
      $term disconnect
      $term connect $fresh
    }
    odb::dbNet_destroy $net
    $fresh rename $name
    dict set marked $name $fresh
  }
  return $marked
}

# Nets that an edit changes lose their extracted parasitics: the extraction still lists their old pins, and a
# trial on top-17 timed such nets 1.7 ns slow. Each changed net is estimated from the placement instead, and every
# other net keeps the extraction.
proc eco_estimate_changed {} {
  eco_estimate_nets [dict keys [eco_changed_nets]]
}

proc eco_estimate_nets {names} {
  set count 0
  set missing 0
  foreach name $names {
    set found [sta::find_net $name]
    if {$found eq "NULL" || $found eq ""} {
      incr missing
      continue
    }
    est::estimate_parasitic_net $found
    incr count
  }
  if {$missing} {
    error "eco: $missing changed nets are unknown to the timer"
  }
  puts "eco: parasitics of $count changed nets estimated from the placement"
}

# Hold at the failing endpoints, never on a shared net without setup room
# For each path under margin (ps) at either corner, the buffer goes on the path's input pin nearest its end whose
# setup slack keeps room (ps): the endpoint itself where it can, else further back, so that an endpoint whose own
# setup is tight is mended on the short branch that feeds it. Setup slack in the loaded mode is read, or, with a
# dict of pin names, the slack that the dict gives (another mode's), where it has the pin. Returns the number of
# buffers and counts the paths that found no pin in ::eco_hold_kept.
proc eco_hold_round {margin room prefix {setup_of {}}} {
  set ::eco_hold_kept 0
  set targets [dict create]
  # Each path's input pins, from its end back, are taken before any slack is read: a later search frees the paths.
  set candidates {}
  foreach path [find_timing_paths -path_delay min -slack_max $margin -group_path_count 100000 -endpoint_path_count 1 \
                  -unique_paths_to_endpoint] {
    set points [get_property $path points]
    set pins {}
    for {set index [expr {[llength $points] - 1}]} {$index >= 1} {incr index -1} {
      set pin [get_property [lindex $points $index] pin]
      if {[get_property $pin is_port] || [get_property $pin direction] ne "input"} continue
      lappend pins $pin
    }
    lappend candidates $pins
  }
  foreach pins $candidates {
    set target ""
    foreach pin $pins {
      set name [get_full_name $pin]
      if {[dict size $setup_of] && [dict exists $setup_of $name]} {
        set setup [dict get $setup_of $name]
      } else {
        set setup [get_property $pin slack_max]
      }
      if {![string is double -strict $setup] || $setup >= $room} {
        set target $pin
        break
      }
    }
    if {$target eq ""} {
      incr ::eco_hold_kept
    } else {
      dict set targets [get_full_name $target] $target
    }
  }
  set count 0
  dict for {name pin} $targets {
    set n [incr ::eco_hold_added]
    insert_buffer -buffer_cell $::env(HOLD_BUFFER) -load_pins [list $pin] -buffer_name ${prefix}_$n \
      -net_name ${prefix}_net_$n
    incr count
  }
  return $count
}
set ::eco_hold_added 0

# Destroy the wires of every net that the stage changed, and of the extra nets given, route them globally, and save
proc eco_finish {extra_nets} {
  set new_cells 0
  set changed_cells 0
  foreach inst [$::block getInsts] {
    if {![eco_changed $inst]} continue
    if {[dict exists $::before [$inst getName]]} {
      incr changed_cells
    } else {
      incr new_cells
    }
  }
  # Cells whose nets changed while they stayed as they were, such as the neighbours of a removed buffer, count too
  set touched [eco_changed_nets]
  set extra 0
  foreach net $extra_nets {
    if {![dict exists $touched [$net getName]]} {
      dict set touched [$net getName] $net
      incr extra
    }
  }
  set handle [open $::env(FLOW_REPORTS)/eco_$::env(ECO_STAGE)_nets.txt w]
  puts $handle [join [dict keys $touched] \n]
  close $handle
  set destroyed 0
  dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr destroyed
    }
  }
  eco_log "$new_cells new cells, $changed_cells resized or moved; wires of $destroyed nets destroyed ([dict size $touched] nets changed, $extra of them only for router violations)"
  check_placement -verbose
  set touched [eco_mark_nets $touched]
  global_route -end_incremental -congestion_report_file $::env(FLOW_REPORTS)/eco_$::env(ECO_STAGE)_congestion.rpt \
    {*}[expr {[info exists ::env(ROUTE_OPTIONS)] ? $::env(ROUTE_OPTIONS) : ""}]
  global_connect
  close $::actions
  save_stage
}
