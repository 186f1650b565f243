# Standard cells out of the SRAMs' halo
# repair_tie_fanout puts each tie cell beside its load pin, and 600 of the top's 676 ties stood within 2 um of an
# SRAM, next to the pins on its west edge; the SRAM clock buffers and the hold buffers on SRAM inputs stand there
# too. top-09's detailed route stopped twice at the west edge of bank 5's state regfile (DRT-0255): first on a
# TIEHIx1 0.16 um from wmask_in[0], then, with the ties moved, on the net of an SRAM clock buffer. Between a cell's
# M1 pin and the macro's M4 pin at its edge the router found no legal path. Each standard cell within
# SRAM_CLEARANCE_UM of an SRAM moves out to that distance from the nearest SRAM edge, the placer legalises only the
# moved cells, and the global route is redone for their nets. The partitions are left alone: their channels are
# narrower than twice the clearance, and the top reaches their pins from M5.
source flow/common/load.tcl

load_design
set_wire_parasitics
set block [ord::get_db_block]
set clearance [ord::microns_to_dbu $::env(SRAM_CLEARANCE_UM)]

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [[$inst getMaster] getName] ne $::env(TOP_PARTITION)} {
    lappend macros [$inst getBBox]
  }
}

# Distance from a box to a macro, and the spot at the clearance straight out from the macro's nearest edge
proc tie_spot {box macro clearance} {
  set dx_west [expr {[$macro xMin] - [$box xMax]}]
  set dx_east [expr {[$box xMin] - [$macro xMax]}]
  set dy_south [expr {[$macro yMin] - [$box yMax]}]
  set dy_north [expr {[$box yMin] - [$macro yMax]}]
  set gap [expr {max($dx_west, $dx_east, $dy_south, $dy_north)}]
  set width [expr {[$box xMax] - [$box xMin]}]
  set height [expr {[$box yMax] - [$box yMin]}]
  if {$gap == $dx_west} {
    return [list $gap [expr {[$macro xMin] - $clearance - $width}] [$box yMin]]
  } elseif {$gap == $dx_east} {
    return [list $gap [expr {[$macro xMax] + $clearance}] [$box yMin]]
  } elseif {$gap == $dy_south} {
    return [list $gap [$box xMin] [expr {[$macro yMin] - $clearance - $height}]]
  }
  return [list $gap [$box xMin] [expr {[$macro yMax] + $clearance}]]
}

# Moves between the incremental route's start and end have their nets routed again
global_route -start_incremental

# SRAM pins off the M5 tracks
# An SRAM's signal pins are 24 nm squares on M4 at its pin edge (west for R0, east for MY). Where an M5 track
# crossed that 24 nm column, the detailed router found no path to those pins (DRT-0255 on the state regfiles of
# banks 3, 4 and 5, whose columns held a track 17, 10 and 3 nm in), and where the nearest tracks passed outside it
# the pins routed. The floorplan puts every column 12 nm past a track (flow/top/floorplan.tcl), before the rows
# and the grid are made; this stage moved SRAMs itself until top-11, after the grid, and the rows' rails then
# reached into them. Here it only checks.
set m5_grid [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer M5]]
lassign [$m5_grid getGridPatternX 0] m5_origin m5_count m5_pitch
set pin_column 24
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || [$master getName] eq $::env(TOP_PARTITION)} continue
  set box [$inst getBBox]
  set column [expr {[$inst getOrient] eq "MY" ? [$box xMax] - $pin_column : [$box xMin]}]
  set offset [expr {($column - $m5_origin) % $m5_pitch}]
  if {$offset < 1 || $offset > $m5_pitch - $pin_column - 1} {
    error "clearance: [$inst getName]'s pin column starts $offset nm past an M5 track, which crosses it"
  }
}

set moved {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$inst getPlacementStatus] ne "PLACED" || [string match TAPCELL* [$master getName]]} {
    continue
  }
  foreach macro $macros {
    lassign [tie_spot [$inst getBBox] $macro $clearance] gap x y
    if {$gap < $clearance} {
      $inst setLocation $x $y
      lappend moved $inst
      break
    }
  }
}
puts "clearance: [llength $moved] cells moved out of the SRAMs' halo"
if {[llength $moved] == 0} {
  error "clearance: no cell stood within the clearance; the stage has nothing to do"
}

# Legalise the moved cells only
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $moved $inst] < 0} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Check the clearance after legalisation
set close 0
foreach inst $moved {
  foreach macro $macros {
    if {[lindex [tie_spot [$inst getBBox] $macro $clearance] 0] < [ord::microns_to_dbu 1.0]} {
      incr close
    }
  }
}
puts "clearance: $close moved cells within 1 um of an SRAM after legalisation"

# Route the moved cells' nets again
global_route -end_incremental -congestion_report_file $::env(FLOW_REPORTS)/grt_congestion_clearance.rpt {*}$::env(ROUTE_OPTIONS)
global_connect

save_stage
