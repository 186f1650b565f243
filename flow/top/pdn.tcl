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
# centred on the die.
set pitch $::env(TOP_BUMP_PITCH)
set half [expr {$pitch / 2.0}]
set die [$block getDieArea]
set die_w [um [$die dx]]
set die_h [um [$die dy]]
set columns [expr {int(($die_w - $half) / $half)}]
set rows [expr {int(($die_h - $half) / $half)}]
set x0 [expr {($die_w - ($columns - 1) * $half) / 2}]
set y0 [expr {($die_h - ($rows - 1) * $half) / 2}]
set core [$block getCoreArea]
set strap_x0 [expr {$x0 - [um [$core xMin]]}]
set strap_y0 [expr {$y0 - [um [$core yMin]]}]
puts [format "bumps: %d columns from %.2f um, %d rows from %.2f um, every %.1f um" $columns $x0 $rows $y0 $half]

# Build the grid for the top's cells
# M7 straps cross the partitions' M6 supply straps, and M8 and M9 form a mesh under the bumps. The M8 and M9
# straps run through the bump rows and columns, so every bump lands on straps of its own net. Strap offsets
# count from the core's corner.
define_pdn_grid -name top -voltage_domains CORE
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing [expr {$half - 1.6}] -pitch $pitch -offset [expr {$strap_y0 - 0.8}]
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing [expr {$half - 1.6}] -pitch $pitch -offset [expr {$strap_x0 - 0.8}]
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M7}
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
add_pdn_stripe -grid srams -layer M5 -width 0.12 -spacing 0.6 -pitch 2.16 -offset 0.5
add_pdn_connect -grid srams -layers {M4 M5}
add_pdn_connect -grid srams -layers {M5 M8}

pdngen

# Check that every strap, via and supply pin hangs together
foreach net {VDD VSS} {
  if {![check_power_grid -net $net -dont_require_terminals]} {
    error "the $net grid falls apart"
  }
}

# Write the source points under the bumps
# Each point lies on the M9 strap of its own net, which passes under the bump.
set handle [open $::env(TOP_SOURCES) w]
puts $handle "\[power\]"
foreach net {VDD VSS} {
  set points {}
  for {set column 0} {$column < $columns} {incr column} {
    for {set row 0} {$row < $rows} {incr row} {
      set x [expr {$x0 + $column * $half}]
      set y [expr {$y0 + $row * $half}]
      if {($column + $row) % 2 == 0 && (($column % 2 == 0) == ($net eq "VDD"))} {
        lappend points [format {["M9", %.3f, %.3f]} $x $y]
      }
    }
  }
  puts $handle "sources.$net = \[[join $points {, }]\]"
  puts "[llength $points] $net bumps"
}
close $handle
puts "wrote $::env(TOP_SOURCES)"

save_stage
