# Floorplan and scan check

set failures 0
proc verdict {name ok detail} {
  if {$ok} {
    puts "check $name: ok, $detail"
  } else {
    puts "FAIL $name: $detail"
    incr ::failures
  }
}

# Read the level's targets, the flow's settings and the design
source $::env(CHECK_TARGETS)
set settings [dict create]
foreach word $::env(CHECK_SETTINGS) {
  lassign [split $word =] key value
  dict set settings $key $value
}
read_db $::env(FLOW_INPUT)
set block [ord::get_db_block]
puts "checking $::env(FLOW_INPUT) against $::env(CHECK_TARGETS)"

# Apply a damage case, for the self-test only
if {[info exists ::env(CHECK_DAMAGE)] && $::env(CHECK_DAMAGE) ne ""} {
  puts "damage: $::env(CHECK_DAMAGE)"
  source $::env(CHECK_DAMAGE)
}

proc microns {dbu} {
  return [ord::dbu_to_microns $dbu]
}

# Check the flow's settings
set limit [dict get $targets utilisation_max_pct]
verdict settings_utilisation [expr {[dict get $settings utilisation] <= $limit}] \
  "flow aims at [dict get $settings utilisation]%, limit $limit%"
foreach key {min_layer max_layer} {
  verdict settings_$key [expr {[dict get $settings $key] eq [dict get $targets $key]}] \
    "flow routes to [dict get $settings $key], target [dict get $targets $key]"
}

# Check utilisation: cells, taps and macros over the core
set core [$block getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER" || [string match DECAP* [$master getName]]} continue
  if {![$inst isPlaced]} continue
  set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set utilisation [expr {100.0 * $cell_area / $core_area}]
verdict utilisation [expr {$utilisation <= $limit}] [format "%.1f%% of %.1f um2, limit %.1f%%" $utilisation $core_area $limit]

# Check pin sides and order
set die [$block getDieArea]
set tech [[ord::get_db] getTech]
set max_level [[$tech findLayer [dict get $targets max_layer]] getRoutingLevel]
set placed {}
dict for {edge patterns} [dict get $targets edges] {
  set wrong {}
  set out_of_order {}
  set last_x ""
  set count 0
  foreach pattern $patterns {
    set group {}
    foreach bterm [$block getBTerms] {
      if {![string match $pattern [$bterm getName]]} continue
      set bit 0
      regexp {\[(\d+)\]$} [$bterm getName] -> bit
      lappend group [list $bit $bterm]
    }
    if {![llength $group]} {
      lappend wrong "$pattern (no port)"
    }
    foreach entry [lsort -integer -index 0 $group] {
      set bterm [lindex $entry 1]
      set name [$bterm getName]
      lappend placed $name
      incr count
      set pins [$bterm getBPins]
      if {![llength $pins]} {
        lappend wrong "$name (no pin)"
        continue
      }
      set box [lindex [[lindex $pins 0] getBoxes] 0]
      set side [expr {[$box yMin] == [$die yMin] ? "south" : [$box yMax] == [$die yMax] ? "north" : [$box xMin] == [$die xMin] ? "west" : "east"}]
      if {$side ne $edge} {
        lappend wrong "$name ($side)"
      }
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      if {$last_x ne "" && $x <= $last_x} {
        lappend out_of_order $name
      }
      set last_x $x
    }
  }
  verdict pins_$edge [expr {![llength $wrong]}] "$count pins[expr {[llength $wrong] ? ", misplaced: [lrange $wrong 0 9]" : ""}]"
  verdict order_$edge [expr {![llength $out_of_order]}] \
    "[expr {[llength $out_of_order] ? "out of order: [lrange $out_of_order 0 9]" : "west to east as planned"}]"
}

# Check that every signal port has a planned side and that no pin lies above the top layer
set unplanned {}
set high {}
set supply_layers {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set layer [$box getTechLayer]
      if {[$bterm getSigType] in {POWER GROUND}} {
        lappend supply_layers [$layer getName]
      } elseif {[$layer getRoutingLevel] > $max_level} {
        lappend high $name
      }
    }
  }
  if {[$bterm getSigType] ni {POWER GROUND} && [lsearch -exact $placed $name] < 0} {
    lappend unplanned $name
  }
}
verdict pins_planned [expr {![llength $unplanned]}] \
  "[expr {[llength $unplanned] ? "no planned side: [lrange $unplanned 0 9]" : "every port on its planned side"}]"
verdict pin_layers [expr {![llength $high]}] \
  "[expr {[llength $high] ? "above [dict get $targets max_layer]: [lrange $high 0 9]" : "all at or below [dict get $targets max_layer]"}]"
set supply_layers [lsort -unique $supply_layers]
verdict supply_pins [expr {$supply_layers eq [list [dict get $targets supply_pin_layer]]}] "supply pins on $supply_layers"

# Check macros: orientation, halo and distance to rows
set macros 0
set gap_limit [dict get $targets macro_row_gap_um]
set halo [expr {int([dict get $targets macro_halo_um] / [microns 1])}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  incr macros
  set name [$inst getName]
  set orient [$inst getOrient]
  verdict macro_orientation($name) [expr {$orient in [dict get $targets macro_orientations]}] $orient
  set box [$inst getBBox]
  set intruders 0
  foreach other [$block getInsts] {
    if {[[$other getMaster] isBlock]} continue
    set other_box [$other getBBox]
    if {[$other_box xMin] < [$box xMax] + $halo && [$other_box xMax] > [$box xMin] - $halo &&
        [$other_box yMin] < [$box yMax] + $halo && [$other_box yMax] > [$box yMin] - $halo} {
      incr intruders
    }
  }
  verdict macro_keepout($name) [expr {$intruders == 0}] "$intruders cells inside the halo"
  set near {}
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    set gap_x [expr {max([$row_box xMin] - [$box xMax], [$box xMin] - [$row_box xMax])}]
    set gap_y [expr {max([$row_box yMin] - [$box yMax], [$box yMin] - [$row_box yMax])}]
    foreach gap [list $gap_x $gap_y] other [list $gap_y $gap_x] {
      if {$other < 0 && $gap > 0 && [microns $gap] < $gap_limit} {
        lappend near [$row getName]
      }
    }
  }
  verdict macro_rows($name) [expr {![llength $near]}] "[llength $near] rows closer than $gap_limit um"
}
puts "check macros: $macros found"

# Check scan: every register is a scan flop but the listed synchroniser flops
set scan 0
set plain {}
set allowed 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  set register 0
  foreach pattern [dict get $targets register_masters] {
    if {[string match $pattern $master_name]} { set register 1 }
  }
  if {!$register} continue
  if {[string match [dict get $targets scan_masters] $master_name]} {
    incr scan
    continue
  }
  set exempt 0
  foreach pattern [dict get $targets unscanned] {
    if {[string match $pattern [$inst getName]]} { set exempt 1 }
  }
  if {$exempt} {
    incr allowed
  } else {
    lappend plain [$inst getName]
  }
}
set share [expr {100.0 * $scan / max($scan + [llength $plain], 1)}]
verdict scan [expr {$scan > 0 && $share >= [dict get $targets scan_min_share_pct]}] \
  [format "%d scan flops, %d exempt, %d plain (%.2f%% scanned)%s" $scan $allowed [llength $plain] $share \
    [expr {[llength $plain] ? ": [lrange $plain 0 4]" : ""}]]

if {$failures} {
  puts "FAIL: $failures checks failed"
  exit 1
}
puts "PASS: floorplan and scan targets met"
