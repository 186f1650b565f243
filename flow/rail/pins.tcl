# rmu_rail pins
source flow/common/load.tcl

load_design

# Order ports by name, then by bit, lowest first
proc ports_in_order {patterns} {
  set block [ord::get_db_block]
  set ordered {}
  foreach pattern $patterns {
    set group {}
    foreach bterm [$block getBTerms] {
      set name [$bterm getName]
      if {![string match $pattern $name]} continue
      if {[lsearch -exact $ordered $name] >= 0} continue
      set bit 0
      regexp {\[(\d+)\]$} $name -> bit
      lappend group [list $bit $name]
    }
    if {![llength $group]} {
      error "no port matches $pattern"
    }
    foreach entry [lsort -integer -index 0 $group] {
      lappend ordered [lindex $entry 1]
    }
  }
  return $ordered
}

# Spread a group evenly along one edge, on the vertical layer's tracks
proc place_edge {names edge} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set left [ord::dbu_to_microns [$die xMin]]
  set width [expr {[ord::dbu_to_microns [$die xMax]] - $left}]
  set y [expr {$edge eq "south" ? [ord::dbu_to_microns [$die yMin]] : [ord::dbu_to_microns [$die yMax]]}]
  set pitch [expr {$width / ([llength $names] + 1)}]
  set track_pitch 0.048
  set track_offset 0.012
  set index 1
  foreach name $names {
    set x [expr {$left + $index * $pitch}]
    set x [expr {$track_offset + round(($x - $track_offset) / $track_pitch) * $track_pitch}]
    place_pin -pin_name $name -layer M5 -location [list $x $y] -pin_size {0.024 0.144} -force_to_die_boundary
    incr index
  }
  puts [format "%s edge: %d pins, %.3f um apart" $edge [llength $names] $pitch]
}

# Port side in the top's order, then core clock, reset and test
# The chains run west to east through the partition, so scan inputs stand at the west end and outputs at the east.
set south [ports_in_order {
  scan_in* desc_valid desc_data* desc_credit desc_ready place_valid place_data* rx_clk rx_rst_n
  core_clk core_rst_n scan_en test_mode scan_out*
}]
place_edge $south south

# Crossbar side
set north [ports_in_order {
  lkp_valid lkp_data* rsp_valid rsp_data* rel_valid rel_data* cfg_seq_check_en cfg_stat_clear flush_hold
  stat_descriptors* stat_seq_errors* stat_drops*
}]
place_edge $north north

# Check that every port has a place
set block [ord::get_db_block]
set missing {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[lsearch -exact [concat $south $north] [$bterm getName]] < 0} {
    lappend missing [$bterm getName]
  }
}
if {[llength $missing]} {
  error "ports without a place: $missing"
}

save_stage
