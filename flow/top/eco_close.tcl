# Top closing pass: slew, and setup by moving hold buffers of the shift mode
# Times the hold pass's routed database on its own extraction in the functional mode, with the slow, the typical
# and the fast corner loaded, and in order:
# 1. slew: each net with a pin over the limit gets a stronger driver (see below);
# 2. setup: each endpoint under ECO_CLOSE_SETUP_MARGIN (ps) whose worst path carries a run of hold buffers (cells
#    whose names match ECO_CLOSE_HOLD_NAMES) loses as many of them, from the run's end, as its slow-corner setup
#    needs. Top-19's two such endpoints, post_valid into the match unit's post buffer, carry six buffers after an
#    AO21 gate, and its shift hold runs through another input of that gate (post_data, 15 ps at FF) while the setup
#    path runs through the first: the gate's input on the setup path must keep ECO_CLOSE_HOLD_ROOM (ps) of hold, in
#    the functional mode (timed here) and in shift (ECO_SHIFT_HOLD_<corner>, flow/top/eco_slack.tcl), after the
#    removed buffers' delay at each corner; every other input of the gate that would not gets as many ECO_CLOSE_BUFFERs
#    as it needs, where its functional setup slack keeps ECO_CLOSE_SETUP_ROOM (ps) after them. An endpoint that no
#    such move serves is listed and kept;
# 3. setup: the endpoints still under the margin get stronger drivers on their paths (see below).
# Removing a buffer leaves its two nets as one with the same pin count, so the joined net is named to eco_finish.
source flow/top/eco_common.tcl

eco_load $::env(FLOW_SDC)
set reports $::env(FLOW_REPORTS)
set stage $::env(ECO_STAGE)
set corners $::env(FLOW_CORNERS)
set margin $::env(ECO_CLOSE_SETUP_MARGIN)
set room $::env(ECO_CLOSE_HOLD_ROOM)
set setup_room $::env(ECO_CLOSE_SETUP_ROOM)

# Shift hold slack of each input pin, by corner
set shift_hold [dict create]
foreach corner $corners {
  set name ECO_SHIFT_HOLD_$corner
  if {![info exists ::env($name)]} {
    error "eco_close: $name is not set"
  }
  set slacks [dict create]
  set handle [open $::env($name)]
  while {[gets $handle line] >= 0} {
    dict set slacks [lindex $line 0] [lindex $line 1]
  }
  close $handle
  if {![dict size $slacks]} {
    error "eco_close: $::env($name) gives no shift hold slack"
  }
  dict set shift_hold $corner $slacks
}

report_corner_slack $reports/eco_${stage}_slack_before.txt
eco_log "before: [eco_electrical]"

# 1. Slew
# repair_design serves not here: it estimates the nets that it judges from the placement, where the extraction is
# slower, and in top-19's trial it changed 12 nets and left all 53 pins over the limit. Each net with a pin over the
# limit at a loaded corner gets a stronger driver instead: the same function at the next drive strengths, in its
# own flavour or SLVT, the first that takes every pin of the net under the limit, and ECO_CLOSE_SLEW_STEPS steps more
# for the route's change (top-19's first closing pass took one, and sign-off then read 3 pins at 0.3208 ns at FF); where none does, the one that leaves the fewest pins over, and the loads still over the limit get an
# ECO_CLOSE_SLEW_BUFFER of their own at their centre (top-19: a BUFx10 SLVT driving 36 loads, 20 of them over).
# Pins over their slew limit as a dict of net and pins, with report_check_types' arguments (scenes, a net)
proc close_slew_nets {args} {
  utl::teeStringBegin
  report_check_types -max_slew -violators {*}$args
  set text [utl::teeStringEnd]
  set pins [dict create]
  foreach line [split $text \n] {
    if {[regexp {^(\S+)\s+[-0-9.e]+\s+[-0-9.e]+\s+(-[-0-9.e]+)\s+\(VIOLATED\)} $line -> name slack]} {
      dict set pins $name 1
    }
  }
  set nets [dict create]
  foreach name [dict keys $pins] {
    dict lappend nets [get_full_name [get_nets -of_objects [get_pins $name]]] $name
  }
  return $nets
}

proc close_family {master} {
  if {[regexp {^([A-Z][A-Za-z0-9]*?)x(\d+)(f?)_ASAP7_75t_(R|L|SL)$} $master -> base size fast flavour]} {
    return [list $base $size $fast $flavour]
  }
  return ""
}

# Stronger masters of a cell's function, weakest first: the same base name at a larger drive, in the cell's flavour
# or SLVT, with the same pins
proc close_stronger {inst} {
  set master [$inst getMaster]
  set family [close_family [$master getName]]
  if {$family eq ""} {
    return {}
  }
  lassign $family base size fast flavour
  set pins [lsort [lmap term [$master getMTerms] {$term getName}]]
  set found {}
  foreach lib [$::db getLibs] {
    foreach candidate [$lib getMasters] {
      set other [close_family [$candidate getName]]
      if {$other eq ""} continue
      lassign $other cbase csize cfast cflavour
      if {$cbase ne $base || $csize < $size || ($csize == $size && $cfast eq $fast && $cflavour eq $flavour)} continue
      if {$cflavour ni [list $flavour SL]} continue
      if {[lsort [lmap term [$candidate getMTerms] {$term getName}]] ne $pins} continue
      if {[get_lib_cells -quiet */[$candidate getName]] eq ""} continue
      lappend found [list [expr {$csize + ($cfast eq "f" ? 0.5 : 0) + ($cflavour eq "SL" ? 0.25 : 0)}] $candidate]
    }
  }
  return [lmap item [lsort -real -index 0 $found] {lindex $item 1}]
}

# A buffer of the given cell made by hand, at a given place, driving the given loads of a net on a net of its own.
# insert_buffer serves not: in this stage on top-19 it stopped with EST-0104 (inconsistent parasitics state).
proc close_split {cell name loads buffer_name net_name x y} {
  set net [$::block findNet $name]
  set master [$::db findMaster $cell]
  if {$master eq "NULL" || $master eq ""} {
    error "eco_close: no master $cell"
  }
  set buffer [odb::dbInst_create $::block $master $buffer_name]
  set fresh [odb::dbNet_create $::block $net_name]
  $fresh setSigType SIGNAL
  foreach term [$buffer getITerms] {
    set mterm [$term getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} continue
    if {[$mterm getIoType] eq "INPUT"} {
      $term connect $net
    } elseif {[$mterm getIoType] eq "OUTPUT"} {
      $term connect $fresh
    }
  }
  foreach load $loads {
    set term [$::block findITerm $load]
    if {$term eq "NULL" || $term eq ""} {
      error "eco_close: no pin $load"
    }
    $term disconnect
    $term connect $fresh
  }
  $buffer setLocation [expr {int($x)}] [expr {int($y)}]
  $buffer setPlacementStatus PLACED
}

# Pins of one net over the limit, in the given scenes
proc close_net_over {name scenes} {
  set nets [close_slew_nets {*}$scenes -net $name]
  return [expr {[dict exists $nets $name] ? [llength [dict get $nets $name]] : 0}]
}

# The stronger driver for a net with pins over the limit; returns whether the net is then within it
proc close_drive {label name scenes} {
  set net [get_nets $name]
  set driver [get_pins -of_objects $net -filter "direction == output"]
  if {[llength $driver] != 1} {
    eco_log "$label: $name kept, [llength $driver] drivers"
    return 0
  }
  set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
  set original [$inst getMaster]
  set over [close_net_over $name $scenes]
  set best ""
  set best_count $over
  set fixed 0
  foreach candidate [close_stronger $inst] {
    $inst swapMaster $candidate
    set count [close_net_over $name $scenes]
    if {$fixed} {
      set best $candidate
      if {[incr fixed] > $::env(ECO_CLOSE_SLEW_STEPS)} break
      continue
    }
    if {$count < $best_count || ($count == 0 && $best_count == 0)} {
      set best $candidate
      set best_count $count
    }
    if {$count == 0} {
      set fixed 1
    }
  }
  if {$best eq ""} {
    $inst swapMaster $original
    eco_log "$label: $name, no stronger driver than [$original getName] helps ($over pins over)"
  } else {
    $inst swapMaster $best
    eco_log "$label: $name, [$inst getName] [$original getName] -> [$best getName], pins over the limit $over -> [close_net_over $name $scenes]"
  }
  return $fixed
}

set ::db [ord::get_db]
set slew_nets [close_slew_nets]
eco_log "slew: [dict size $slew_nets] nets with a pin over the limit"
set slew_split 0
dict for {name over_pins} $slew_nets {
  if {[close_drive slew $name {}]} continue
  # The loads still over the limit get a buffer of their own, placed at their centre: the wire's resistance, which
  # no driver mends, then lies ahead of the new buffer
  set remaining [dict create]
  dict for {other pins} [close_slew_nets -net $name] {
    if {$other eq $name} {
      foreach pin $pins {
        if {[get_property [get_pins $pin] direction] eq "input"} {
          dict set remaining $pin [get_pins $pin]
        }
      }
    }
  }
  if {![dict size $remaining]} {
    eco_log "slew: $name still over the limit at its driver alone, no buffer"
    continue
  }
  set x 0
  set y 0
  dict for {pin object} $remaining {
    set location [[sta::sta_to_db_inst [get_cells -of_objects $object]] getLocation]
    set x [expr {$x + [lindex $location 0]}]
    set y [expr {$y + [lindex $location 1]}]
  }
  set n [incr slew_split]
  set buffer_name ${stage}_slew_$n
  set x [expr {$x / [dict size $remaining]}]
  set y [expr {$y / [dict size $remaining]}]
  close_split $::env(ECO_CLOSE_SLEW_BUFFER) $name [dict keys $remaining] $buffer_name ${stage}_slew_net_$n $x $y
  eco_legalize
  eco_log "slew: $name, $buffer_name ($::env(ECO_CLOSE_SLEW_BUFFER)) at the centre of [dict size $remaining] loads over the limit ($x $y), pins over the limit [close_net_over $name {}]"
}

eco_legalize
report_corner_slack $reports/eco_${stage}_slack_slew.txt
eco_log "after slew: [eco_electrical]"

# A path's cells as a list of {cell input_pin output_pin}, in order
proc close_path_cells {path} {
  set cells {}
  set previous ""
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {$previous ne "" && ![get_property $pin is_port] && [get_property $pin direction] eq "output"} {
      lappend cells [list [get_full_name [get_cells -of_objects $pin]] [get_full_name $previous] [get_full_name $pin]]
    }
    set previous $pin
  }
  return $cells
}

# Arrival difference from one pin to another on the worst path of the given kind through the second, at a corner
proc close_delay {from to kind corner} {
  set path [find_timing_paths -path_delay $kind -through [get_pins $to] -corner $corner]
  set start ""
  set end ""
  foreach point [get_property $path points] {
    set name [get_full_name [get_property $point pin]]
    if {$name eq $from} {
      set start [get_property $point arrival]
    } elseif {$name eq $to} {
      set end [get_property $point arrival]
    }
  }
  if {$start eq "" || $end eq ""} {
    error "eco_close: no $kind path at $corner runs from $from to $to"
  }
  return [expr {$end - $start}]
}

# Worst hold slack through a pin at a corner: the functional mode's, timed here, and the shift mode's, from its file
proc close_hold {pin corner} {
  set path [find_timing_paths -path_delay min -through [get_pins $pin] -corner $corner]
  set slack [expr {[llength $path] ? [get_property $path slack] : 1e30}]
  if {![string is double -strict $slack]} {
    set slack 1e30
  }
  set shift [dict get $::shift_hold $corner]
  if {[dict exists $shift $pin]} {
    set slack [expr {min($slack, [dict get $shift $pin])}]
  }
  return $slack
}

proc close_is_hold_buffer {cell} {
  if {![string match BUF* [get_property [get_cells $cell] ref_name]]} {
    return 0
  }
  foreach pattern $::env(ECO_CLOSE_HOLD_NAMES) {
    if {[string match $pattern $cell]} {
      return 1
    }
  }
  return 0
}

# A buffer taken out: its loads join its input net, and its output net goes
# remove_buffers serves not: it refused some of these buffers (RSZ-0097, in a trial on top-19's final database), and
# with no name it strips every buffer of the design.
proc close_remove_buffer {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL" || $inst eq ""} {
    error "eco_close: no cell $name"
  }
  set input ""
  set output ""
  foreach term [$inst getITerms] {
    if {[$term getNet] eq "NULL" || [[$term getNet] getSigType] ni {SIGNAL}} continue
    if {[$term isInputSignal]} {
      set input $term
    } elseif {[$term isOutputSignal]} {
      set output $term
    }
  }
  if {$input eq "" || $output eq ""} {
    error "eco_close: $name has no signal input and output"
  }
  set in_net [$input getNet]
  set out_net [$output getNet]
  if {[llength [$out_net getBTerms]]} {
    error "eco_close: $name drives a port"
  }
  set loads {}
  foreach term [$out_net getITerms] {
    if {[$term getInst] ne $inst} {
      lappend loads $term
    }
  }
  $input disconnect
  $output disconnect
  foreach term $loads {
    $term disconnect
    $term connect $in_net
  }
  odb::dbNet_destroy $out_net
  odb::dbInst_destroy $inst
}

# 2. Setup
set failing {}
foreach path [find_timing_paths -path_delay max -slack_max $margin -group_path_count 100000 -endpoint_path_count 1 \
                -unique_paths_to_endpoint] {
  lappend failing [list [get_full_name [get_property $path endpoint]] [get_property $path slack] \
                     [close_path_cells $path]]
}
eco_log "[llength $failing] endpoints under $margin ps of setup"
set removals {}
set extra_names {}
set inserted 0
set kept 0
foreach item $failing {
  lassign $item endpoint slack cells
  # The run of hold buffers on the path that is nearest its end, and the gate that drives it
  set run {}
  set gate ""
  for {set index [expr {[llength $cells] - 1}]} {$index >= 0} {incr index -1} {
    set cell [lindex [lindex $cells $index] 0]
    if {[close_is_hold_buffer $cell]} {
      set run [linsert $run 0 [lindex $cells $index]]
    } elseif {[llength $run]} {
      set gate [lindex $cells $index]
      break
    }
  }
  if {![llength $run] || $gate eq ""} {
    eco_log "kept $endpoint: setup [format %.1f $slack] ps, no run of hold buffers after a gate on its path"
    incr kept
    continue
  }
  lassign $gate gate_cell gate_input gate_output
  # Buffers from the run's end back, until the removed slow-corner delay covers what setup needs
  set needed [expr {$margin - $slack}]
  set chosen {}
  set removed [dict create]
  foreach corner $corners {
    dict set removed $corner 0.0
  }
  for {set index [expr {[llength $run] - 1}]} {$index >= 0 && [dict get $removed [lindex $corners 0]] < $needed} {incr index -1} {
    lassign [lindex $run $index] buffer input output
    lappend chosen $buffer
    foreach corner $corners {
      dict set removed $corner [expr {[dict get $removed $corner] + [close_delay $input $output max $corner]}]
    }
  }
  set gain [dict get $removed [lindex $corners 0]]
  if {$gain < $needed} {
    eco_log "kept $endpoint: setup [format %.1f $slack] ps, its run of [llength $run] hold buffers gives [format %.1f $gain] ps"
    incr kept
    continue
  }
  # The gate's input on the path keeps its hold room at every corner
  set short ""
  foreach corner $corners {
    set hold [close_hold $gate_input $corner]
    if {$hold - [dict get $removed $corner] < $room} {
      set short "$gate_input would keep [format %.1f [expr {$hold - [dict get $removed $corner]}]] ps of hold at $corner"
      break
    }
  }
  # Every other input of the gate that would not keep it gets ECO_CLOSE_BUFFERs, as many as its worst corner needs,
  # each taken to delay as a removed buffer did on average (the runs are of the same cell), where its functional
  # setup slack keeps the room after them
  set compensate {}
  if {$short eq ""} {
    foreach pin [get_pins -of_objects [get_cells $gate_cell] -filter "direction == input"] {
      set name [get_full_name $pin]
      if {$name eq $gate_input} continue
      set count 0
      foreach corner $corners {
        set lack [expr {$room - ([close_hold $name $corner] - [dict get $removed $corner])}]
        set each [expr {[dict get $removed $corner] / [llength $chosen]}]
        if {$lack > 0} {
          set count [expr {max($count, int(ceil($lack / $each)))}]
        }
      }
      if {!$count} continue
      set setup [get_property $pin slack_max]
      set cost [expr {$count * $gain / [llength $chosen]}]
      if {[string is double -strict $setup] && $setup - $cost < $setup_room} {
        set short "$name needs $count buffers for its hold, and its setup slack [format %.1f $setup] ps has no room for them"
        break
      }
      lappend compensate [list $name $count]
    }
  }
  if {$short ne ""} {
    eco_log "kept $endpoint: setup [format %.1f $slack] ps, $short"
    incr kept
    continue
  }
  lappend removals [list $endpoint $slack $chosen $compensate $removed]
}

# The moves, after every path was read: a later search frees the paths
foreach removal $removals {
  lassign $removal endpoint slack chosen compensate removed
  set nets {}
  foreach buffer $chosen {
    foreach term [[$::block findInst $buffer] getITerms] {
      set net [$term getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
        lappend nets [$net getName]
      }
    }
  }
  foreach buffer $chosen {
    close_remove_buffer $buffer
  }
  lappend extra_names {*}$nets
  set added {}
  foreach item $compensate {
    lassign $item pin count
    for {set i 0} {$i < $count} {incr i} {
      set n [incr inserted]
      set term [$::block findITerm $pin]
      set location [[$term getInst] getLocation]
      close_split $::env(ECO_CLOSE_BUFFER) [[$term getNet] getName] [list $pin] ${stage}_hold_$n ${stage}_hold_net_$n \
        [lindex $location 0] [lindex $location 1]
    }
    lappend added "$count at $pin"
  }
  set delays {}
  dict for {corner delay} $removed {
    lappend delays "$corner [format %.1f $delay]"
  }
  eco_log "$endpoint: setup [format %.1f $slack] ps; removed [join $chosen {, }] ([join $delays {, }] ps);\
    [expr {[llength $added] ? [join $added {, }] : {no buffer at another input}}]"
}
eco_log "setup: [llength $removals] endpoints mended, $kept kept, $inserted buffers added"
eco_legalize
# The joined nets, which the pin counts do not show, are estimated and routed again
set extra {}
set joined {}
foreach name [lsort -unique $extra_names] {
  set net [$::block findNet $name]
  if {$net ne "NULL" && $net ne ""} {
    lappend extra $net
    lappend joined $name
  }
}
if {[llength $joined]} {
  eco_estimate_nets $joined
}
# 3. Setup by stronger drivers
# An endpoint still under the margin with no hold buffer to take out (top-19 in sign-off: cmpl_ready into the
# completion output's out_held[33], -2.5 ps, through a BUFx4f SLVT with 49 loads ahead of an AO32) gets stronger
# drivers on its worst path. In each round the worst endpoint's path cells are tried at their first
# ECO_CLOSE_SIZE_STEPS stronger masters (close_stronger), and the one swap that gains the endpoint the most setup is
# kept if the cell's output keeps ECO_CLOSE_HOLD_ROOM (ps) of hold at every corner in both modes: the functional
# mode's timed here, the shift mode's from its file (the least over the cell's loads) less what the swap took from
# the functional one. At most ECO_CLOSE_SIZE_ROUNDS rounds; a resized cell moves in legalisation, so its nets are
# routed again.
proc close_func_hold {pin corner} {
  set path [find_timing_paths -path_delay min -through [get_pins $pin] -corner $corner]
  if {![llength $path]} {
    return 1e30
  }
  set slack [get_property $path slack]
  return [expr {[string is double -strict $slack] ? $slack : 1e30}]
}

proc close_shift_hold_of_loads {inst corner} {
  set worst 1e30
  set shift [dict get $::shift_hold $corner]
  foreach term [$inst getITerms] {
    if {![$term isOutputSignal] || [$term getNet] eq "NULL"} continue
    foreach load [[$term getNet] getITerms] {
      if {![$load isInputSignal]} continue
      set name "[[$load getInst] getName]/[[$load getMTerm] getName]"
      if {[dict exists $shift $name]} {
        set worst [expr {min($worst, [dict get $shift $name])}]
      }
    }
  }
  return $worst
}

proc close_output_pin {inst} {
  foreach term [$inst getITerms] {
    if {[$term isOutputSignal] && [$term getNet] ne "NULL"} {
      return "[$inst getName]/[[$term getMTerm] getName]"
    }
  }
  return ""
}

set resized 0
set refused [dict create]
for {set round 0} {$round < $::env(ECO_CLOSE_SIZE_ROUNDS)} {incr round} {
  set worst ""
  foreach path [find_timing_paths -path_delay max -slack_max $margin -group_path_count 1 -endpoint_path_count 1] {
    if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} {
      set worst $path
    }
  }
  if {$worst eq ""} break
  set endpoint [get_full_name [get_property $worst endpoint]]
  set slack [get_property $worst slack]
  set cells [close_path_cells $worst]
  set best ""
  set best_slack [expr {$slack + 0.1}]
  foreach item $cells {
    set inst [$::block findInst [lindex $item 0]]
    if {$inst eq "NULL" || $inst eq "" || [dict exists $refused [$inst getName]]} continue
    set output [close_output_pin $inst]
    if {$output eq "" || [[[$inst findITerm [lindex [split $output /] end]] getNet] getSigType] ne "SIGNAL"} continue
    set original [$inst getMaster]
    set tried 0
    foreach candidate [close_stronger $inst] {
      if {[incr tried] > $::env(ECO_CLOSE_SIZE_STEPS)} break
      $inst swapMaster $candidate
      set gained [get_property [get_pins $endpoint] slack_max]
      if {$gained > $best_slack} {
        set best [list $inst $candidate $original]
        set best_slack $gained
      }
    }
    $inst swapMaster $original
  }
  if {$best eq ""} {
    eco_log "size: $endpoint at [format %.1f $slack] ps, no stronger driver on its path gains"
    break
  }
  lassign $best inst candidate original
  set output [close_output_pin $inst]
  # (not "before", which eco_common.tcl keeps the cells' footprints in)
  set hold_before [dict create]
  foreach corner $corners {
    dict set hold_before $corner [close_func_hold $output $corner]
  }
  $inst swapMaster $candidate
  set short ""
  foreach corner $corners {
    set func [close_func_hold $output $corner]
    set shift [expr {[close_shift_hold_of_loads $inst $corner] - ([dict get $hold_before $corner] - $func)}]
    if {min($func, $shift) < $room} {
      set short "hold at $corner would be [format %.1f [expr {min($func, $shift)}]] ps"
      break
    }
  }
  if {$short ne ""} {
    $inst swapMaster $original
    dict set refused [$inst getName] 1
    eco_log "size: [$inst getName] [$original getName] -> [$candidate getName] refused, $short"
    continue
  }
  incr resized
  eco_log "size: $endpoint [format %.1f $slack] -> [format %.1f $best_slack] ps, [$inst getName] [$original getName] -> [$candidate getName]"
}
eco_log "size: $resized cells stronger"
eco_legalize

report_corner_slack $reports/eco_${stage}_slack_after.txt
foreach removal $removals {
  set endpoint [lindex $removal 0]
  eco_log "after: $endpoint setup [format %.1f [get_property [get_pins $endpoint] slack_max]] ps"
}
eco_log "after: [eco_electrical]"
eco_finish $extra
