# Utilisation by the plan's definition

source [file dirname [info script]]/common.tcl

set level [setting CHECK_LEVEL]
set block [load_layout]
apply_damage

# Measure the core
set core [$block getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
puts [format "core %.2f x %.2f um, %.1f um2" [microns [$core dx]] [microns [$core dy]] $core_area]

# Sum standard cells, partitions and SRAMs
# Taps count as cells. Fill and decap do not, since they only close the gaps between cells.
set areas [dict create cells 0.0 partitions 0.0 srams 0.0 fill 0.0]
set counts [dict create cells 0 partitions 0 srams 0 fill 0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master getType] eq "CORE_SPACER" || [regexp {^(FILLER|DECAP)} [$master getName]]} {
    set kind fill
  } elseif {[$master isBlock] && [$master getName] eq [setting CHECK_PARTITION none]} {
    set kind partitions
  } elseif {[$master isBlock]} {
    set kind srams
  } else {
    set kind cells
  }
  if {$kind ne "fill" && ![$inst isPlaced]} {
    error "[$inst getName] is not placed"
  }
  dict set areas $kind [expr {[dict get $areas $kind] + $area}]
  dict incr counts $kind
}
dict for {kind area} $areas {
  puts [format "%-10s %7d %10.1f um2" $kind [dict get $counts $kind] $area]
}

# Judge the level's definition
# The partition counts its standard cells. The top counts its own cells, the partitions' outlines and the SRAMs.
set used [dict get $areas cells]
if {$level eq "top"} {
  if {[dict get $counts partitions] == 0} {
    error "no instance of [setting CHECK_PARTITION] in the top"
  }
  set used [expr {$used + [dict get $areas partitions] + [dict get $areas srams]}]
} elseif {[dict get $counts partitions] + [dict get $counts srams] > 0} {
  error "the partition holds macros, which its definition does not count"
}
set utilisation [expr {100.0 * $used / $core_area}]
set target [dict get $targets utilisation_pct $level]
set tolerance [dict get $targets utilisation_tolerance_pct]
puts [format "utilisation %.2f%% (%.1f of %.1f um2), target %s%% within %s points" $utilisation $used $core_area \
  $target $tolerance]
verdict utilisation [expr {abs($utilisation - $target) <= $tolerance}] [format %.1f $utilisation] \
  [format "%.0f..%.0f" [expr {$target - $tolerance}] [expr {$target + $tolerance}]]

finish
