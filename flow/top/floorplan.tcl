# Top floorplan

source flow/common/load.tcl
source flow/common/scan_flops.tcl
load_design

# Make every register a scan flop before the area is counted
swap_scan_flops

set db [ord::get_db]
set block [ord::get_db_block]
proc um {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Sort instances by name, numbers in order
proc by_name {insts} {
  set named {}
  foreach inst $insts {
    dict set named [$inst getName] $inst
  }
  return [lmap name [lsort -dictionary [dict keys $named]] {dict get $named $name}]
}

# Find the partitions and the SRAMs by master
set partitions {}
set srams {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] eq $::env(TOP_PARTITION)} {
    lappend partitions $inst
  } elseif {[$master isBlock]} {
    lappend srams $inst
  }
}
set partitions [by_name $partitions]
set partition_count [llength $partitions]
if {$partition_count != 8} {
  error "expected 8 instances of $::env(TOP_PARTITION), found $partition_count"
}
set part_master [[lindex $partitions 0] getMaster]
set part_w [um [$part_master getWidth]]
set part_h [um [$part_master getHeight]]
puts [format "partition %s: %.2f x %.2f um" [$part_master getName] $part_w $part_h]

# Measure the top's own cells and the SRAMs
set cell_area 0.0
set cell_count 0
set sram_area 0.0
set sram_inputs 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master getName] eq $::env(TOP_PARTITION)} continue
  if {[$master isBlock]} {
    set sram_area [expr {$sram_area + $area}]
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
        incr sram_inputs
      }
    }
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cell_count
  }
}
set hold_master [$db findMaster $::env(TOP_HOLD_BUFFER)]
set hold_area [expr {$sram_inputs * [um [$hold_master getWidth]] * [um [$hold_master getHeight]]}]
puts [format "top cells: %d, %.1f um2; SRAMs: %d, %.1f um2, %d inputs" $cell_count $cell_area [llength $srams] $sram_area $sram_inputs]

# Size the core
# The row holds eight partitions with their channels and the east region. The height gives the top's
# utilisation target over the partitions, the SRAMs, the grown cell area and one hold buffer per SRAM input.
set site [[$db findMaster $::env(TOP_HOLD_BUFFER)] getSite]
set site_w [um [$site getWidth]]
set row_h [um [$site getHeight]]
set channel $::env(TOP_CHANNEL)
set east $::env(TOP_EAST)
set margin $::env(TOP_MARGIN)
set strip [expr {round($::env(TOP_STRIP) / $row_h) * $row_h}]
set core_w [expr {8 * $part_w + 7 * $channel + $east}]
set placed_area [expr {8 * $part_w * $part_h + $sram_area + $::env(TOP_GROWTH) * $cell_area + $hold_area}]
set core_area [expr {$placed_area / ($::env(TOP_UTILISATION) / 100.0)}]
set core_h [expr {ceil($core_area / $core_w / $row_h) * $row_h}]
# The outline was fixed at RTL freeze (TOP_CORE_HEIGHT_UM), and a later netlist keeps it: the estimate is reported.
if {[info exists ::env(TOP_CORE_HEIGHT_UM)] && $::env(TOP_CORE_HEIGHT_UM) ne ""} {
  puts [format "core height %.2f um by the estimate, %.2f um as fixed at RTL freeze" $core_h $::env(TOP_CORE_HEIGHT_UM)]
  set core_h $::env(TOP_CORE_HEIGHT_UM)
}
set die_w [expr {ceil(($core_w + 2 * $margin) / $site_w) * $site_w}]
set die_h [expr {$core_h + 2 * $margin}]
puts [format "placed area %.0f um2 at %s%% gives core %.2f x %.2f um, die %.2f x %.2f um" \
  $placed_area $::env(TOP_UTILISATION) $core_w $core_h $die_w $die_h]
initialize_floorplan -die_area [list 0 0 $die_w $die_h] -core_area [list $margin $margin [expr {$die_w - $margin}] [expr {$die_h - $margin}]] \
  -site [$site getName]
source $::env(FLOW_HOME)/platforms/asap7/openRoad/make_tracks.tcl

set core [$block getCoreArea]
set core_x0 [um [$core xMin]]
set core_y0 [um [$core yMin]]
set core_x1 [um [$core xMax]]
set core_y1 [um [$core yMax]]

# Place a macro by its lower left corner in um
proc place_macro {inst x y orient} {
  $inst setOrient $orient
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus FIRM
}

# Place the partitions in a row above the south strip, rail r under rail r's pins
# Each partition stands on the sites and on the top's tracks of its pin layer. Its pins sit on its own tracks of
# that layer, which start at the same offset as the top's, so a partition off the top's grid has every pin
# between two tracks: in top-07, pin access found no point at all on cfg_seq_check_en of partitions 0 to 3
# (DRT-0073), which stood half a pitch off.
set pin_pitch [[[$db getTech] findLayer $::env(TOP_PARTITION_PIN_LAYER)] getPitchX]
set site_dbu [$site getWidth]
set core_x0_dbu [$core xMin]
set grid $site_dbu
while {$grid % $pin_pitch != 0} {
  incr grid $site_dbu
}
set first $core_x0_dbu
while {$first % $pin_pitch != 0} {
  incr first $site_dbu
}
set row_y [expr {$core_y0 + $strip}]
set index 0
foreach inst $partitions {
  set wanted [ord::microns_to_dbu [expr {$core_x0 + $index * ($part_w + $channel)}]]
  set x [um [expr {$first + max(0, round(double($wanted - $first) / $grid)) * $grid}]]
  place_macro $inst $x $row_y R0
  dict set part_x $index $x
  incr index
}
set part_top [expr {$row_y + $part_h}]
puts [format "partition row: y %.2f to %.2f um, channels %.2f um" $row_y $part_top \
  [expr {[dict get $part_x 1] - [dict get $part_x 0] - $part_w}]]

# Sort the SRAMs into banks and the match unit
set bank_rams {}
set way_rams {}
set epoch_rams {}
foreach inst [by_name $srams] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {$master eq $::env(TOP_BANK_RAM) && [regexp {bank[^0-9/]*([0-9]+)} $name -> bank]} {
    dict lappend bank_rams $bank $inst
  } elseif {$master eq $::env(TOP_WAY_RAM)} {
    lappend way_rams $inst
  } elseif {$master eq $::env(TOP_EPOCH_RAM)} {
    lappend epoch_rams $inst
  } else {
    error "SRAM $name ($master) belongs to no region"
  }
}
if {[dict size $bank_rams] != 8 || [llength $way_rams] != 4 || [llength $epoch_rams] != 1} {
  error "expected 8 banks of two regfiles, 4 ways and 1 epoch table"
}

# Place a macro as high as the core allows, on the grid that puts its pins on their layer's tracks
# The SRAMs' pins are 24 nm squares on M4 whose centres stand a whole number of M4 pitches (48 nm) above the
# macro's origin, as the tracks do above the die's. top-10 aligned the macros' tops with the core's top row
# instead, 154.44 um up: every regfile pin stood half a pitch between two M4 tracks, and the detailed route left
# 13,402 violations, most of them at the pin edges of the regfile row (1,218 off-track M4 shapes, 5,248 M5
# end-of-line keep-outs between the access stubs of neighbouring pins). The macro's origin goes to the highest
# multiple of the pitch. A grid of whole rows as well (2.16 um) left a 0.23 um strip between the regfiles' grid
# halo and the core's edge, which pdngen could not fill (PDN-0179); the row that the macro now overlaps is cut.
proc top_grid_y {height} {
  upvar core_y1 core_y1 macro_grid macro_grid
  return [expr {floor(($core_y1 - $height) / $macro_grid + 1e-9) * $macro_grid}]
}
set macro_grid [um [[[$db getTech] findLayer $::env(TOP_SRAM_PIN_LAYER)] getPitch]]
puts [format "SRAM grid: %.3f um, the %s pitch" $macro_grid $::env(TOP_SRAM_PIN_LAYER)]

# Place the bank tiles above partitions TOP_CLUSTER_FROM to TOP_CLUSTER_TO
# Each tile mirrors its first regfile so that both face the bank logic between them, and tiles stand back to
# back. top-12's cluster stood over partitions 2 to 5 (x 134.6 to 393.8 um, 15.7 um of logic between a tile's
# regfiles): its logic packed x 180 to 280 um, the first global route after the tree overflowed on the cut there,
# and all of the detailed router's 2,552 violations stood in it, while the band over partitions 0 and 1 stayed
# empty. The architecture's floorplan widens the cluster over partitions 1 to 6 in that case. It reaches east as
# far as the match unit leaves room: four ways and the epoch regfile with three logic columns of a tapped row
# segment each, and a row segment on either side of the unit.
set min_rows $::env(TOP_MIN_ROW_WIDTH)
set rf_master [[lindex [dict values $bank_rams] 0 0] getMaster]
set rf_w [um [$rf_master getWidth]]
set rf_h [um [$rf_master getHeight]]
set way_w [um [[[lindex $way_rams 0] getMaster] getWidth]]
set epoch_w [um [[[lindex $epoch_rams 0] getMaster] getWidth]]
set match_min_w [expr {4 * $way_w + $epoch_w + 3 * $min_rows}]
set spine [expr {([dict get $part_x 3] + $part_w + [dict get $part_x 4]) / 2.0}]
set cluster_x0 [dict get $part_x $::env(TOP_CLUSTER_FROM)]
set cluster_x1 [expr {min([dict get $part_x $::env(TOP_CLUSTER_TO)] + $part_w, $core_x1 - $match_min_w - 2 * $min_rows)}]
set cluster_w [expr {$cluster_x1 - $cluster_x0}]
if {$cluster_w < 8 * (2 * $rf_w + $min_rows)} {
  error [format "the bank cluster is %.2f um wide, too narrow for eight tiles" $cluster_w]
}
set tile_w [expr {$cluster_w / 8.0}]
set y [top_grid_y $rf_h]
# Tile edges are rounded to the database unit once, and both regfiles beside an edge count from the same value:
# rounding each regfile's own corner put bank 1's state regfile 1 nm into bank 2's bitmap regfile in top-10
# (sign-off's macros overlap item at 199.381, 154.44).
proc tile_edge {index} {
  upvar cluster_x0 cluster_x0 tile_w tile_w
  return [ord::microns_to_dbu [expr {$cluster_x0 + $index * $tile_w}]]
}
set rf_w_dbu [$rf_master getWidth]
set bank 0
foreach {bank_id pair} [lsort -stride 2 -index 0 -integer $bank_rams] {
  lassign $pair left right
  place_macro $left [um [tile_edge $bank]] $y MY
  place_macro $right [um [expr {[tile_edge [expr {$bank + 1}]] - $rf_w_dbu}]] $y R0
  incr bank
}
puts [format "bank cluster: x %.2f to %.2f um, tiles %.2f um, logic %.2f um between regfiles" \
  $cluster_x0 $cluster_x1 $tile_w [expr {$tile_w - 2 * $rf_w}]]

# Place the match unit above partitions 6 and 7
# The ways stand as two facing pairs with the compare logic between them, and the epoch regfile faces the
# wait list. Every gap holds a tapped row segment, and the unit reaches into the east region if it must.
set way_h [um [[[lindex $way_rams 0] getMaster] getHeight]]
set epoch [lindex $epoch_rams 0]
set epoch_h [um [[$epoch getMaster] getHeight]]
set match_x0 [expr {$cluster_x1 + $min_rows}]
set macros_w [expr {4 * $way_w + $epoch_w}]
set logic_w [expr {max($min_rows, ([dict get $part_x 7] + $part_w - $match_x0 - $macros_w) / 3.0)}]
set match_x1 [expr {$match_x0 + $macros_w + 3 * $logic_w}]
if {$core_x1 - $match_x1 < $min_rows} {
  error [format "the match unit ends %.2f um from the core's east edge" [expr {$core_x1 - $match_x1}]]
}
set y [top_grid_y $way_h]
lassign $way_rams way0 way1 way2 way3
place_macro $way0 [format %.3f $match_x0] $y MY
place_macro $way1 [format %.3f [expr {$match_x0 + $way_w + $logic_w}]] $y R0
place_macro $way2 [format %.3f [expr {$match_x0 + 2 * $way_w + $logic_w}]] $y MY
place_macro $way3 [format %.3f [expr {$match_x0 + 3 * $way_w + 2 * $logic_w}]] $y R0
place_macro $epoch [format %.3f [expr {$match_x1 - $epoch_w}]] [top_grid_y $epoch_h] R0
puts [format "match unit: x %.2f to %.2f um, logic columns %.2f um" $match_x0 $match_x1 $logic_w]

# Put each SRAM's pin column between two M5 tracks
# An SRAM's signal pins are 24 nm squares on M4 at its pin edge (west for R0, east for MY). Where an M5 track
# crosses that 24 nm column the detailed router finds no path to the pins (DRT-0255 in top-09). Each SRAM moves
# by less than one M5 pitch towards its pin edge, where its own logic stands and no macro abuts it, so that the
# column starts 12 nm past a track. Until top-11 the clearance stage made that move after the power grid was
# built, and the rows' M1 rails, cut flush at the old edge, then reached into the moved SRAM: 1,488 of top-10's
# sign-off shorts were such rails against an SRAM's obstruction.
set m5_grid [$block findTrackGrid [[$db getTech] findLayer M5]]
lassign [$m5_grid getGridPatternX 0] m5_origin m5_count m5_pitch
set pin_column 24
foreach inst $srams {
  set box [$inst getBBox]
  set mirrored [expr {[$inst getOrient] eq "MY"}]
  set column [expr {$mirrored ? [$box xMax] - $pin_column : [$box xMin]}]
  set offset [expr {($column - $m5_origin) % $m5_pitch}]
  set shift [expr {$mirrored ? (12 - $offset) % $m5_pitch : -(($offset - 12) % $m5_pitch)}]
  if {$shift != 0} {
    lassign [$inst getLocation] x y
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {$x + $shift}] $y
    $inst setPlacementStatus FIRM
    puts [format "SRAM %s moved %d nm along x, its pin column was %d nm past an M5 track" [$inst getName] $shift $offset]
  }
}

# Keep cells off the macro edges
# A soft blockage around every macro leaves the SRAM and partition pins room for their vias. A hard one would
# also refuse the row ends' taps, since the rows stand flush with the macros.
set halo $::env(TOP_MACRO_HALO)
foreach inst [concat $partitions $srams] {
  set box [$inst getBBox]
  set grow [ord::microns_to_dbu $halo]
  set blockage [odb::dbBlockage_create $block [expr {max([$box xMin] - $grow, [$core xMin])}] \
    [expr {max([$box yMin] - $grow, [$core yMin])}] [expr {min([$box xMax] + $grow, [$core xMax])}] \
    [expr {min([$box yMax] + $grow, [$core yMax])}]]
  $blockage setSoft
}

# Cut the rows
# Rows stop seven sites short of every macro's side and keep 20 nm clear of its top and bottom, and the segments
# left in the channels between partitions are removed. The rows' M1 and M2 rails run to the rows' ends and are
# 18 nm wide about the row edges: with rows flush at the macros, each rail touched or entered the macro's
# obstruction, and sign-off's routing check counted 1,488 shorts between the supply and a macro in top-10. A
# rail that ends on an M7 strap is drawn on to the strap's far edge (272 nm): with one site, the rails east of
# partition 7 began 218 nm inside it.
cut_rows -halo_width_x [um [expr {7 * $site_dbu}]] -halo_width_y 0.02 -row_min_width $min_rows

# Insert taps
tapcell -distance $::env(TAP_DISTANCE) -tapcell_master $::env(TOP_TAP_CELL) -endcap_master $::env(TOP_TAP_CELL) \
  -halo_width_x 0 -halo_width_y 0

# Report the floorplan
set rows_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set rows_area [expr {$rows_area + [um [$box dx]] * [um [$box dy]]}]
}
file mkdir $::env(FLOW_REPORTS)
set report [open $::env(FLOW_REPORTS)/floorplan.txt w]
puts $report [format "die %.2f x %.2f um" $die_w $die_h]
puts $report [format "core %.2f x %.2f um, %.0f um2" [expr {$core_x1 - $core_x0}] [expr {$core_y1 - $core_y0}] \
  [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]]
puts $report [format "partitions 8 x %.2f x %.2f um, channels %.2f um, strip %.2f um, band %.2f um" \
  $part_w $part_h [expr {[dict get $part_x 1] - [dict get $part_x 0] - $part_w}] $strip [expr {$core_y1 - $part_top}]]
puts $report [format "top cells %d, %.1f um2; SRAMs %.1f um2; hold buffers %d" $cell_count $cell_area $sram_area $sram_inputs]
puts $report [format "planned utilisation %.1f%%; rows %.0f um2" \
  [expr {100.0 * $placed_area / (($core_x1 - $core_x0) * ($core_y1 - $core_y0))}] $rows_area]
close $report

save_stage
