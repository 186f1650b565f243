# Hold mending

# Put a buffer in front of every register input that still misses hold, round by round
# repair_timing leaves some registers behind (RSZ-0064). A pin is mended only while its setup slack exceeds
# setup_room (ps), so that no hold miss is traded for a larger setup miss at the slow corner.
proc mend_hold {prefix buffer rounds estimate setup_room} {
  set added 0
  for {set round 0} {$round < $rounds} {incr round} {
    set pins {}
    foreach name {D SI} {
      foreach pin [get_pins -hierarchical */$name] {
        if {[get_property $pin slack_min] < 0 && [get_property $pin slack_max] > $setup_room} { lappend pins $pin }
      }
    }
    if {![llength $pins]} break
    # Name each buffer, since insert_buffer crashes making a name of its own for a load pin
    foreach pin $pins {
      insert_buffer -buffer_cell $buffer -load_pins [list $pin] -buffer_name ${prefix}_$added -net_name ${prefix}_net_$added
      incr added
    }
    estimate_parasitics $estimate
  }
  puts "hold: $added buffers added in $round rounds"
  return $added
}
