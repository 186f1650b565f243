# Top ECO by Vt swaps on the routed ECO's own extraction
# The ECO's full route (flow/top/eco_route.tcl) lays every wire again, so its database is slower than the one that
# the ECO's repairs were timed on. This stage times the routed database on its own extraction and changes only
# cells' Vt flavours. A swap between LVT, RVT and SLVT keeps the cell's outline and pins, so no cell moves, no wire
# changes and the extraction stays valid; the timer reads the new flavour's pin capacitance from Liberty.
#
# ECO_STAGE = vt_func, in the functional mode at both corners:
# 1. setup: rounds until no endpoint is under ECO_VT_SETUP_MARGIN (ps) at any corner. In each round every failing
#    endpoint's worst path gives one cell a faster flavour (RVT to LVT, LVT to SLVT): the one with the largest delay
#    on the path whose output keeps ECO_VT_HOLD_GUARD (ps) of hold slack, and, once the path's cells are all at
#    SLVT, the endpoint's register, whose setup time falls, if its pins keep the guard;
# 2. hold: rounds until no path is under ECO_VT_HOLD_MARGIN (ps). Each such path gives one cell a slower flavour:
#    the one whose output has the most setup slack, if that keeps ECO_VT_SETUP_ROOM (ps);
# and the functional setup slack of every pin is written for the shift stage (ECO_FUNC_SETUP).
#
# ECO_STAGE = vt_shift, in the shift mode: hold as in step 2, where a pin's functional setup slack, read from
# ECO_FUNC_SETUP, must keep the room.
#
# Clock nets' drivers and the partitions and SRAMs (which have no flavour) are never swapped. Every swap is
# listed in reports/eco_<stage>_actions.txt (for shift, eco_vt_shift_<corner>_actions.txt).
source flow/common/load.tcl
source flow/common/reports.tcl

set ::stage $::env(ECO_STAGE)
# Shift runs once a corner, so its files carry the corners
set ::tag [expr {$::stage eq "vt_shift" ? "${::stage}_[join $::env(FLOW_CORNERS) _]" : $::stage}]
set ::actions [open $::env(FLOW_REPORTS)/eco_${::tag}_actions.txt w]
proc vt_log {text} {
  puts $::actions $text
  flush $::actions
  puts "eco_vt: $text"
}

# Load without a global router or placement: a swap needs neither, and repair_timing's own Vt move stopped a
# trial session on this database with signal 11 in grt::GlobalRouter::addDirtyNet.
load_design
set ::block [ord::get_db_block]
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set ::clock_tree_built 1
foreach corner $::env(FLOW_CORNERS) {
  read_spef -corner $corner $::env(ECO_SPEF)
}
read_constraints [expr {$::stage eq "vt_func" ? $::env(FLOW_SDC) : $::env(HOLD_SDC)}]
foreach corner $::env(FLOW_CORNERS) {
  read_spef -corner $corner $::env(ECO_SPEF)
}
set ::db [ord::get_db]

set ::faster {R L L SL}
set ::slower {SL L L R}
# The master one flavour step away (order faster or slower), or "" where there is none
proc vt_step {inst order} {
  if {![regexp {^(.*)_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> base flavour]} {
    return ""
  }
  if {![dict exists [set ::$order] $flavour]} {
    return ""
  }
  set master [$::db findMaster ${base}_ASAP7_75t_[dict get [set ::$order] $flavour]]
  return [expr {$master eq "NULL" ? "" : $master}]
}

# Whether a cell drives a clock net (tree buffers, gates and muxes), which is never swapped
proc vt_drives_clock {inst} {
  foreach term [$inst getITerms] {
    if {[$term isOutputSignal]} {
      set net [$term getNet]
      if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
        return 1
      }
    }
  }
  return 0
}

# A path as a list of {pin delay}: each cell output with the delay of the arc into it, then the endpoint with 0.
# Read for every path before any slack, since a later search frees the paths.
proc vt_path_pins {path} {
  set pins {}
  set previous ""
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if {$previous ne "" && ![get_property $pin is_port] && [get_property $pin direction] eq "output"} {
      lappend pins [list $pin [expr {$arrival - $previous}]]
    }
    set previous $arrival
  }
  set end [get_property $path endpoint]
  if {![get_property $end is_port]} {
    lappend pins [list $end 0]
  }
  return $pins
}

proc vt_swap {inst master why} {
  set from [[$inst getMaster] getName]
  $inst swapMaster $master
  incr ::swaps
  vt_log "[$inst getName] $from -> [$master getName] ($why)"
}
set ::swaps 0

# Every pin of a cell (the timer's instance) keeps at least the given slack of kind (slack_min or slack_max) in the loaded mode, or in the
# dict of pin names and slacks where it gives the pin
proc vt_keeps {cell kind limit {given {}}} {
  foreach pin [get_pins -of_objects $cell] {
    set name [get_full_name $pin]
    if {[dict size $given] && [dict exists $given $name]} {
      set slack [dict get $given $name]
    } else {
      set slack [get_property $pin $kind]
    }
    if {[string is double -strict $slack] && $slack < $limit} {
      return 0
    }
  }
  return 1
}

proc vt_slack {kind} {
  set worst 1e30
  foreach corner $::env(FLOW_CORNERS) {
    set slack [expr {1e12 * [sta::worst_slack_scene [sta::find_scene $corner] $kind]}]
    set worst [expr {min($worst, $slack)}]
  }
  return $worst
}

# 1. Setup: faster flavours
proc vt_setup {margin guard rounds} {
  for {set round 0} {$round < $rounds} {incr round} {
    set candidates {}
    foreach path [find_timing_paths -path_delay max -slack_max $margin -group_path_count 100000 -endpoint_path_count 1 \
                    -unique_paths_to_endpoint] {
      lappend candidates [vt_path_pins $path]
    }
    if {![llength $candidates]} break
    set picks [dict create]
    set kept 0
    foreach pins $candidates {
      set chosen ""
      set end_inst ""
      foreach item [lsort -real -decreasing -index 1 $pins] {
        lassign $item pin delay
        set cell [$pin instance]
        set inst [sta::sta_to_db_inst $cell]
        if {$delay == 0} {
          set end_inst $inst
          set end_cell $cell
          continue
        }
        if {[dict exists $picks [$inst getName]] || [vt_step $inst faster] eq "" || [vt_drives_clock $inst]} continue
        if {![vt_keeps $cell slack_min $guard]} continue
        set chosen $inst
        break
      }
      if {$chosen eq "" && $end_inst ne "" && ![dict exists $picks [$end_inst getName]] \
            && [vt_step $end_inst faster] ne "" && [vt_keeps $end_cell slack_min $guard]} {
        set chosen $end_inst
      }
      if {$chosen eq ""} {
        incr kept
      } else {
        dict set picks [$chosen getName] $chosen
      }
    }
    if {![dict size $picks]} {
      vt_log "setup round $round: [llength $candidates] paths under $margin ps, none with a cell left to swap"
      break
    }
    dict for {name inst} $picks {
      vt_swap $inst [vt_step $inst faster] setup
    }
    vt_log "setup round $round: [llength $candidates] paths under $margin ps, [dict size $picks] cells faster,\
      $kept paths without one; worst setup [format %.1f [vt_slack max]] ps"
  }
}

# 2. Hold: slower flavours, on cells whose pins keep the setup room (read in the loaded mode, or from the dict)
proc vt_hold {margin room rounds {setup_of {}}} {
  for {set round 0} {$round < $rounds} {incr round} {
    set candidates {}
    foreach path [find_timing_paths -path_delay min -slack_max $margin -group_path_count 100000 -endpoint_path_count 1 \
                    -unique_paths_to_endpoint] {
      lappend candidates [vt_path_pins $path]
    }
    if {![llength $candidates]} break
    set picks [dict create]
    set kept 0
    foreach pins $candidates {
      set chosen ""
      set best -1e30
      foreach item $pins {
        lassign $item pin delay
        if {$delay == 0} continue
        set cell [$pin instance]
        set inst [sta::sta_to_db_inst $cell]
        if {[dict exists $picks [$inst getName]] || [vt_step $inst slower] eq "" || [vt_drives_clock $inst]} continue
        set name [get_full_name $pin]
        set setup [expr {[dict size $setup_of] && [dict exists $setup_of $name] ? [dict get $setup_of $name] \
                           : [get_property $pin slack_max]}]
        if {![string is double -strict $setup]} {
          set setup 1e30
        }
        if {$setup > $best && [vt_keeps $cell slack_max $room $setup_of]} {
          set chosen $inst
          set best $setup
        }
      }
      if {$chosen eq ""} {
        incr kept
      } else {
        dict set picks [$chosen getName] $chosen
      }
    }
    if {![dict size $picks]} {
      vt_log "hold round $round: [llength $candidates] paths under $margin ps, none with a cell left to swap"
      break
    }
    dict for {name inst} $picks {
      vt_swap $inst [vt_step $inst slower] hold
    }
    vt_log "hold round $round: [llength $candidates] paths under $margin ps, [dict size $picks] cells slower,\
      $kept paths without one; worst hold [format %.1f [vt_slack min]] ps"
  }
}

set reports $::env(FLOW_REPORTS)
report_corner_slack $reports/eco_${::tag}_slack_before.txt
vt_log "before: worst setup [format %.1f [vt_slack max]] ps, worst hold [format %.1f [vt_slack min]] ps"
if {$::stage eq "vt_func"} {
  vt_setup $::env(ECO_VT_SETUP_MARGIN) $::env(ECO_VT_HOLD_GUARD) $::env(ECO_VT_ROUNDS)
  vt_hold $::env(ECO_VT_HOLD_MARGIN) $::env(ECO_VT_SETUP_ROOM) $::env(ECO_VT_ROUNDS)
  set handle [open $::env(ECO_FUNC_SETUP) w]
  foreach pin [concat [get_pins -hierarchical * -filter "direction == input"] \
                 [get_pins -hierarchical * -filter "direction == output"] [sta::endpoints]] {
    set slack [get_property $pin slack_max]
    if {[string is double -strict $slack] && $slack < 1e6} {
      puts $handle "[get_full_name $pin] $slack"
    }
  }
  close $handle
} elseif {$::stage eq "vt_shift"} {
  set func_setup [dict create]
  set handle [open $::env(ECO_FUNC_SETUP)]
  while {[gets $handle line] >= 0} {
    dict set func_setup [lindex $line 0] [lindex $line 1]
  }
  close $handle
  if {![dict size $func_setup]} {
    error "eco_vt: $::env(ECO_FUNC_SETUP) gives no functional setup slack"
  }
  vt_hold $::env(ECO_VT_HOLD_MARGIN) $::env(ECO_VT_SETUP_ROOM) $::env(ECO_VT_ROUNDS) $func_setup
} else {
  error "eco_vt: unknown ECO_STAGE $::stage"
}
report_corner_slack $reports/eco_${::tag}_slack_after.txt
vt_log "after: $::swaps swaps; worst setup [format %.1f [vt_slack max]] ps, worst hold [format %.1f [vt_slack min]] ps"
close $::actions
save_stage
