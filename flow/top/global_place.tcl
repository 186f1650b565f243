# Top global placement

source flow/common/load.tcl
load_design
read_constraints $::env(FLOW_SDC)
set_wire_parasitics

# Keep the cells that crowd pins or belong to scan out of placement
set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*}]

# Keep the logic out of the bank tiles beside their regfiles
# Over a regfile only M6 runs east and west. In top-21 the placer put bank logic in the tiles' columns beside the
# regfiles and on both sides of a back-to-back pair of them, and the nets between those cells crossed the pairs:
# the first global route after the tree overflowed by 9,818 horizontal tracks in the regfile row over the pairs at
# x = 200 to 216, 247 to 263 and 293 to 310 um (top-20: 6,358), and the router removed that by detours of up to
# 300 um at the foot of the band. A soft blockage over each tile's column, from the regfiles' lower edge up to the
# core's top, keeps the placer's cells below the regfile row, where M2, M4 and M6 all run east and west, and the
# nets climb to the regfile pins on the vertical layers, which the band hardly uses (M5 6%, M7 1%). Later stages
# may still legalise a buffer there. Holding each bank's logic inside its own tile instead cost too much: with the
# same netlist its placement's wire grew by 78% and its slack with ideal clocks fell from +6.8 ps to -164.7 ps.
set block [ord::get_db_block]
set core [$block getCoreArea]
set tile_rams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [regexp {^u_bank_cluster\.g_bank\\?\[([0-9]+)\\?\]\.} [$inst getName] -> bank]} {
    dict lappend tile_rams $bank $inst
  }
}
if {[dict size $tile_rams] != 8} {
  error "expected the regfiles of 8 banks, found [dict size $tile_rams]"
}
dict for {bank rams} $tile_rams {
  if {[llength $rams] != 2} {
    error "bank $bank has [llength $rams] regfiles, expected 2"
  }
  lassign [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $rams] west east
  set x0 [[$west getBBox] xMax]
  set x1 [[$east getBBox] xMin]
  set y0 [expr {min([[$west getBBox] yMin], [[$east getBBox] yMin])}]
  set blockage [odb::dbBlockage_create $block $x0 $y0 $x1 [$core yMax]]
  $blockage setSoft
  puts [format "global place: bank %s column x %.3f to %.3f um, y %.3f um up, blocked" $bank \
    [expr {$x0 / 1000.0}] [expr {$x1 / 1000.0}] [expr {$y0 / 1000.0}]]
}

# Place the cells around the fixed partitions and SRAMs
global_placement -density $::env(PLACE_DENSITY) -timing_driven -routability_driven -pad_left 1 -pad_right 1

# Join the supplies of the buffers that timing-driven placement added
global_connect

save_stage
