# Channels between partitions

source [file dirname [info script]]/common.tcl

set block [load_layout]
apply_damage
set partition [setting CHECK_PARTITION]
set limit [dict get $targets channel_um]

# Collect the partitions' outlines, west to east
set outlines {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $partition} continue
  if {![$inst isPlaced]} {
    error "[$inst getName] is not placed"
  }
  set box [$inst getBBox]
  lappend outlines [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]] \
    [$inst getName]]
}
set outlines [lsort -real -index 0 $outlines]
puts "[llength $outlines] instances of $partition"
if {[llength $outlines] < 2} {
  error "a row needs two instances of $partition"
}

# Measure the gap to the next partition east in the same row
# A neighbour is the nearest instance to the east whose outline overlaps in y.
set measured 0
foreach west $outlines {
  lassign $west x0 y0 x1 y1 name
  set nearest ""
  foreach east $outlines {
    lassign $east ex0 ey0 ex1 ey1 other
    if {$ex0 < $x1 || $ey0 >= $y1 || $ey1 <= $y0} continue
    if {$nearest eq "" || $ex0 < [lindex $nearest 0]} {
      set nearest $east
    }
  }
  if {$nearest eq ""} continue
  set gap [expr {[lindex $nearest 0] - $x1}]
  puts [format "channel %s to %s: %.3f um" $name [lindex $nearest 4] $gap]
  verdict channel_${name}_[lindex $nearest 4] [expr {$gap <= $limit}] [format %.2f $gap] $limit
  incr measured
}

# Every partition but the last in its row has an eastern neighbour
if {$measured < [llength $outlines] - 1} {
  verdict channel_rows 0 "[expr {[llength $outlines] - $measured}] rows" "1 row"
}

finish
