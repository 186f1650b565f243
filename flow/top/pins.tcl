# Top pins on the south edge

source flow/common/load.tcl
load_design

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
proc um {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Read the port order from the RTL, bits ascending
set handle [open $::env(TOP_PORT_LIST) r]
set ports {}
foreach line [split [read $handle] "\n"] {
  if {![regexp {^\s*(input|output)\s+logic\s*(\[(\d+):(\d+)\])?\s*(\w+)\s*,?\s*$} $line -> direction range high low name]} {
    continue
  }
  if {$range eq ""} {
    lappend ports $name
  } else {
    for {set bit $low} {$bit <= $high} {incr bit} {
      lappend ports "$name\[$bit\]"
    }
  }
}
close $handle
puts "[llength $ports] ports in the RTL's order"
foreach port $ports {
  if {[$block findBTerm $port] eq "NULL"} {
    error "port $port of $::env(TOP_PORT_LIST) is not in the netlist"
  }
}
set signals [lsearch -all -inline -not -regexp [lmap bterm [$block getBTerms] {$bterm getSigType}] {POWER|GROUND}]
if {[llength $signals] != [llength $ports]} {
  error "the netlist has [llength $signals] ports and $::env(TOP_PORT_LIST) lists [llength $ports]"
}

# Find the partitions and their columns
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(TOP_PARTITION) && [regexp {([0-9]+)$} [$inst getName] -> rail]} {
    dict set partitions $rail $inst
  }
}
set part_right [um [[[dict get $partitions 7] getBBox] xMax]]

# Take each port's place from the partition pin that its net reaches
# A rail's ports stand under the partition pins that they feed, so the strip carries them straight up.
set wanted {}
foreach port $ports {
  set net [[$block findBTerm $port] getNet]
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq $::env(TOP_PARTITION)} {
      set box [$iterm getBBox]
      dict set wanted $port [um [expr {([$box xMin] + [$box xMax]) / 2}]]
      break
    }
  }
}
puts "[dict size $wanted] ports placed under their partition pins"

# Place the core clock and reset in the channel between partitions 3 and 4, below the clock spine
set spine [expr {([um [[[dict get $partitions 3] getBBox] xMax]] + [um [[[dict get $partitions 4] getBBox] xMin]]) / 2}]
set layer [$tech findLayer $::env(TOP_PIN_LAYER)]
set pitch [expr {$::env(TOP_PIN_PITCH) * [um [$layer getPitch]]}]
dict set wanted core_clk [expr {$spine - $pitch}]
dict set wanted core_rst_n [expr {$spine + $pitch}]

# Spread the east ports evenly from the east end of partition 7 to the die's corner
set die_right [um [[$block getDieArea] xMax]]
set east [lrange $ports [expr {[lsearch -exact $ports rail7_rx_rst_n] + 1}] end]
set step [expr {($die_right - $part_right - 2 * $pitch) / [llength $east]}]
set index 0
foreach port $east {
  dict set wanted $port [expr {$part_right + $pitch + ($index + 0.5) * $step}]
  incr index
}
puts [format "%d east ports at %.3f um" [llength $east] $step]

# Fill the gaps between known places in order
set known {}
set index 0
foreach port $ports {
  if {[dict exists $wanted $port]} {
    lappend known $index
  }
  incr index
}
set previous [lindex $known 0]
foreach next [lrange $known 1 end] {
  set x0 [dict get $wanted [lindex $ports $previous]]
  set x1 [dict get $wanted [lindex $ports $next]]
  for {set index [expr {$previous + 1}]} {$index < $next} {incr index} {
    dict set wanted [lindex $ports $index] [expr {$x0 + ($x1 - $x0) * ($index - $previous) / double($next - $previous)}]
  }
  set previous $next
}
for {set index 0} {$index < [lindex $known 0]} {incr index} {
  dict set wanted [lindex $ports $index] [expr {[dict get $wanted [lindex $ports [lindex $known 0]]] - ([lindex $known 0] - $index) * $pitch}]
}

# Place the pins in order, at least the pin pitch apart, on the layer's tracks
set grid [$block findTrackGrid $layer]
set track_x0 [um [lindex [$grid getGridX] 0]]
set track [um [$layer getPitch]]
set width [um [$layer getWidth]]
set last -1.0
foreach port $ports {
  set x [expr {max([dict get $wanted $port], $last + $pitch)}]
  set x [expr {$track_x0 + ceil(($x - $track_x0) / $track - 1e-6) * $track}]
  place_pin -pin_name $port -layer $::env(TOP_PIN_LAYER) -location [list $x 0] -pin_size [list $width [expr {12 * $width}]] \
    -force_to_die_boundary -placed_status
  set last $x
}
if {$last > $die_right} {
  error [format "the pins need %.2f um of a %.2f um edge" $last $die_right]
}
puts [format "placed %d pins, last at %.3f um of %.3f" [llength $ports] $last $die_right]

save_stage
