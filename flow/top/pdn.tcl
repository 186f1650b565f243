# Top power grid

source flow/common/load.tcl
load_design

set block [ord::get_db_block]
proc um {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Connect the supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Place the bumps
# VDD and VSS each have a bump grid of their own, the second offset by half a pitch in both directions,
# centred on the die. The lattice takes every row and column that stays 6 um inside the die, so that the bank
# cluster along the north edge has bumps of both nets over it.
set pitch $::env(TOP_BUMP_PITCH)
set half [expr {$pitch / 2.0}]
set die [$block getDieArea]
set die_w [um [$die dx]]
set die_h [um [$die dy]]
set columns [expr {int(($die_w - 12.0) / $half) + 1}]
set rows [expr {int(($die_h - 12.0) / $half) + 1}]
set x0 [expr {($die_w - ($columns - 1) * $half) / 2}]
set y0 [expr {($die_h - ($rows - 1) * $half) / 2}]
set core [$block getCoreArea]
set strap_x0 [expr {$x0 - [um [$core xMin]]}]
set strap_y0 [expr {$y0 - [um [$core yMin]]}]
puts [format "bumps: %d columns from %.2f um, %d rows from %.2f um, every %.1f um" $columns $x0 $rows $y0 $half]

# Build the grid for the top's cells
# M7 straps cross the partitions' M6 supply straps, and M8 and M9 form a mesh under the bumps. The M8 and M9
# straps of each net stand TOP_MESH_STRAPS times a bump pitch (an odd count) and run through its bump rows and
# columns, so every bump lands on straps of its own net. With straps only under the bumps, the SRAMs' M5 straps ran
# up to 20 um to the nearest M8 strap of their net, and the early IR run read 9.8%. Signals stop at M7, so M8 and
# M9 carry power only. Strap offsets count from the core's corner.
set mesh_pitch [expr {$pitch / double($::env(TOP_MESH_STRAPS))}]
# Sign-off feeds each bump point over a square of the M9 strap's width, and gives M8 and M9 the resistance a square
# of M7. At 1.6 um wide, five straps a pitch, top-12's placement read 2.40% VDD and 3.38% VSS in the early run,
# against 1.78% and 2.53% at 2 um, the deck's widest (M8.W.5, M9.W.5). Seven straps a pitch at TOP_MESH_WIDTH_UM
# keep the deck's 1 um between wide straps (M8.S.8, M9.S.8) and cover 64% of each layer, against 50% at five of 2 um.
set mesh_width $::env(TOP_MESH_WIDTH_UM)
if {$mesh_pitch / 2 - $mesh_width < 1.0} {
  error [format "the mesh leaves %.3f um between straps, under the deck's 1 um" [expr {$mesh_pitch / 2 - $mesh_width}]]
}
puts [format "mesh: M8 and M9 straps %.3f um wide every %.3f um a net, %.3f um apart" $mesh_width $mesh_pitch \
  [expr {$mesh_pitch / 2 - $mesh_width}]]
define_pdn_grid -name top -voltage_domains CORE
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid top -layer M8 -width $mesh_width -spacing [expr {$mesh_pitch / 2 - $mesh_width}] -pitch $mesh_pitch \
  -offset [expr {fmod($strap_y0, $mesh_pitch) - $mesh_width / 2}]
add_pdn_stripe -grid top -layer M9 -width $mesh_width -spacing [expr {$mesh_pitch / 2 - $mesh_width}] -pitch $mesh_pitch \
  -offset [expr {fmod($strap_x0, $mesh_pitch) - $mesh_width / 2}]
add_pdn_connect -grid top -layers {M1 M2}
# The stacks from the M2 rails to the M7 straps get a cut pitch of 80 nm: pdngen's default put their V6 cuts
# 66 nm apart, 34 nm of spacing against the deck's 45 (V6.S.1-2-3), and top-10's sign-off found 46,241 of them
# in the top's rows. Each stack keeps four columns of cuts, not the seven that span the 0.544 um strap: its M3 pad
# then covers 0.258 um, not 0.498, and leaves seven M3 tracks of every strap column to the signals. top-13's and
# top-14's routers ended with 84 and 98 violations, every one an M3 short or spacing to the supply within 0.4 um of
# a strap column. The stack's single V5 cut is its largest resistance either way (11.8 ohm against 2.5 to 4.3 for
# the other layers' cuts at four columns).
add_pdn_connect -grid top -layers {M2 M7} -cut_pitch 0.08 -max_columns 4
add_pdn_connect -grid top -layers {M7 M8}
# The kit's default V8 array breaks the spacing rule, so the cuts get a wider pitch.
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Reach the partitions' M6 straps from the M7 straps
# The kit's default V6 array breaks the spacing rule, so the cuts get a wider pitch.
define_pdn_grid -name partitions -macro -cells $::env(TOP_PARTITION) -voltage_domains CORE
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078

# Cover the SRAMs with M5 straps
# The straps take the SRAMs' M4 supply pins up to the M8 mesh, which crosses every SRAM.
define_pdn_grid -name srams -macro -cells {fakeregfile_128x64 fakeregfile_64x64 fakeram_256x64} -voltage_domains CORE \
  -halo {1.0 1.0 1.0 1.0}
# The straps stand at 0.216 um every 1.08 um a net, so that each M5 to M8 stack takes two columns of cuts and each
# SRAM twice as many stacks in the same M8 rows, leaving M6 as it was. At 0.12 um every 2.16 um the stacks and the
# straps took 12 of the 19 mV that a lone bank regfile drew from the bumps, and top-12's sign-off read 3.74% VDD
# and 5.22% VSS in the regfile row.
add_pdn_stripe -grid srams -layer M5 -width 0.216 -spacing 0.324 -pitch 1.08 -offset 0.5
add_pdn_connect -grid srams -layers {M4 M5}
# Each M5 strap meets each M8 strap of its net through a stack of three cut layers. Left to fill the M8 strap's
# 1.6 um, the stacks took the M6 tracks in two fifths of every regfile's height (24 rows of cuts), and M6 is the
# only horizontal layer over a regfile: top-09's global route overflowed there, with no horizontal capacity left in
# the gcells under an M8 strap. Three rows of cuts leave those tracks to the signals.
# Their cuts stand 92 nm apart, in two columns and four rows. At 80 nm the 0.216 um strap took three columns and
# the stack's M7 pad came out 0.192 um wide, six times M7's minimum width, which the deck forbids (M7.W.3): top-14's
# sign-off drc found 472 such markers over the regfile row. At 92 nm the pad is 0.124 um wide and 0.308 um high.
add_pdn_connect -grid srams -layers {M5 M8} -max_rows 4 -cut_pitch 0.092

pdngen

# Check that every strap, via and supply pin hangs together
foreach net {VDD VSS} {
  if {![check_power_grid -net $net -dont_require_terminals]} {
    error "the $net grid falls apart"
  }
}

# Write the source points under the bumps
# A bump's pad covers TOP_BUMP_PAD_UM square, and feeds every M9 strap of its own net that passes under it: one
# point on each such strap's centre line, at the bump's height. The points are taken from the straps that pdngen
# drew, not from the offsets asked of it: top-10's points, written from the offsets, lay 3.2 um beside the straps
# (pdngen counts a strap pair's offset its own way), and sign-off's drop analysis could not start.
set pad_half [expr {$::env(TOP_BUMP_PAD_UM) / 2.0}]
set handle [open $::env(TOP_SOURCES) w]
puts $handle "# Generated by flow/top/pdn.tcl (make top-floorplan) from the die, the bump pitch and the M9 straps; do not edit"
puts $handle "\[power\]"
foreach net {VDD VSS} {
  set straps {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
      lappend straps [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [$box yMin]] [um [$box yMax]]]
    }
  }
  set points {}
  set bumps 0
  for {set column 0} {$column < $columns} {incr column} {
    for {set row 0} {$row < $rows} {incr row} {
      set x [expr {$x0 + $column * $half}]
      set y [expr {$y0 + $row * $half}]
      if {($column + $row) % 2 != 0 || (($column % 2 == 0) != ($net eq "VDD"))} continue
      incr bumps
      set fed 0
      foreach strap $straps {
        lassign $strap sx sy0 sy1
        if {abs($sx - $x) < $pad_half && $sy0 <= $y && $y <= $sy1} {
          lappend points [format {["M9", %.3f, %.3f]} $sx $y]
          incr fed
        }
      }
      if {$fed == 0} {
        error [format "the %s bump at (%.3f, %.3f) has no M9 strap of its net under its pad" $net $x $y]
      }
    }
  }
  puts $handle "sources.$net = \[[join $points {, }]\]"
  puts "$bumps $net bumps, [llength $points] source points on their M9 straps"
}
close $handle
puts "wrote $::env(TOP_SOURCES)"

save_stage
