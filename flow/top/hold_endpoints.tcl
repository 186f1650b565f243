# Hold delay at the failing endpoints, never on a shared net
# repair_timing -hold puts its buffers where the failing paths share a net: on top-13 it put six buffers (about
# 200 ps) behind u_cfg.clear_hold[0], ahead of a fan-out that also fed 742 functional endpoints, and sign-off then
# read -272.6 ps of functional setup there; top-15's global route put a 131.8 ps HB4xp67 on relaunch_valid's
# shared Q. Here each failing endpoint pin gets a buffer of its own, round by round, so only the paths that fail
# hold are lengthened. Buffers only, without the delay cells: with them rail-07 put an HB4xp67 (107 ps at SS) on
# two core_clk inputs of the partition, which then missed functional setup by 82 ps.

# Endpoints whose hold slack at any loaded corner is under margin (ps, the libraries' unit). With a setup room (ps), an endpoint whose
# setup slack in the loaded mode is under it is left alone and counted in ::hold_endpoints_kept.
proc hold_endpoints {margin {setup_room ""}} {
  set ::hold_endpoints_kept 0
  set ends {}
  # The endpoints are taken from the paths first: a later search frees the paths of this one.
  set pins {}
  foreach path [find_timing_paths -path_delay min -slack_max $margin -group_path_count 100000 \
                  -endpoint_path_count 1 -unique_paths_to_endpoint] {
    lappend pins [get_property $path endpoint]
  }
  foreach pin $pins {
    set setup [get_property $pin slack_max]
    if {$setup_room ne "" && [string is double -strict $setup] && $setup < $setup_room} {
      incr ::hold_endpoints_kept
      continue
    }
    if {[get_property $pin is_port]} {
      # An output port takes its buffer on its net, after the driver, and must be the net's only load
      # The port's net bears the port's name.
      set net [get_nets -quiet [get_full_name $pin]]
      if {[llength $net] != 1} {
        error "hold: output port [get_full_name $pin] misses hold and has no net of its name"
      }
      if {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
        error "hold: output port [get_full_name $pin] misses hold on a net with other loads"
      }
      # The buffer goes beside the port, where the delay is wanted.
      set box [[[ord::get_db_block] findBTerm [get_full_name $pin]] getBBox]
      set location [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
        [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
      lappend ends [list net $net $location]
    } else {
      lappend ends [list pin $pin {}]
    }
  }
  return [lsort -unique $ends]
}

# Each endpoint takes one buffer of HOLD_BUFFER, named prefix_N (insert_buffer crashes making a name of its own
# for a load pin). ::hold_endpoints_added counts the buffers over the session.
set ::hold_endpoints_added 0
proc buffer_endpoints {ends prefix} {
  foreach end $ends {
    lassign $end kind object location
    set n $::hold_endpoints_added
    if {$kind eq "pin"} {
      insert_buffer -buffer_cell $::env(HOLD_BUFFER) -load_pins [list $object] -buffer_name ${prefix}_$n \
        -net_name ${prefix}_net_$n
    } else {
      insert_buffer -buffer_cell $::env(HOLD_BUFFER) -net $object -location $location -buffer_name ${prefix}_$n \
        -net_name ${prefix}_net_$n
    }
    incr ::hold_endpoints_added
  }
}
