# Tie cells out of the macros' halo
# repair_tie_fanout puts each tie cell beside its load pin, and 600 of the top's 676 ties stood within 2 um of an
# SRAM, next to the pins on its west edge. top-09's detailed route stopped on one of them (DRT-0255, a TIEHIx1
# 0.16 um from wmask_in[0] of bank 5's state regfile): between the cell's M1 pin and the macro's M4 pin the
# router found no legal path. Each such tie moves TIE_CLEARANCE_UM out from the nearest macro edge, the placer
# legalises only the moved cells, and the global route is redone for their nets.
source flow/common/load.tcl

load_design
set_wire_parasitics
set block [ord::get_db_block]
set clearance [ord::microns_to_dbu $::env(TIE_CLEARANCE_UM)]

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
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
set moved {}
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} {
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
puts "ties: [llength $moved] tie cells moved out of the macros' halo"
if {[llength $moved] == 0} {
  error "ties: no tie cell stood within the clearance; the stage has nothing to do"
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
puts "ties: $close moved tie cells within 1 um of a macro after legalisation"

# Route the moved cells' nets again
global_route -end_incremental -congestion_report_file $::env(FLOW_REPORTS)/grt_congestion_ties.rpt {*}$::env(ROUTE_OPTIONS)
global_connect

save_stage
