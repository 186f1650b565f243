# Early static IR drop of the top
source flow/common/load.tcl

load_design
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set report $::env(IR_REPORT)
set powers $::env(IR_POWERS)
file mkdir [file dirname $report]

if {$::env(IR_STEP) eq "power"} {
  read_constraints $::env(FLOW_SDC)
  set_wire_parasitics
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement

  # Give M8 and M9 the resistance of M7
  # The platform leaves them without one, which stops the solver (PSM-0021); sign-off gives M7 to M9 one
  # resistance a square.
  foreach layer {M8 M9} {
    [$tech findLayer $layer] setResistance [[$tech findLayer M7] getResistance]
  }

  # Cell power at the default switching activity
  set_power_activity -input -activity $::env(IR_ACTIVITY)
  utl::teeFileBegin $report.power
  report_power
  utl::teeFileEnd

  # Write each instance's power and each layer's resistance
  # Each macro draws its figure of IR_MACRO_MW in place of its liberty power.
  set macro_power [dict create {*}$::env(IR_MACRO_MW)]
  set handle [open $powers w]
  foreach layer [$tech getLayers] {
    if {[$layer getResistance] > 0} {
      puts $handle "layer\t[$layer getName]\t[$layer getResistance]"
    }
  }
  set macro_total 0.0
  foreach cell [get_cells *] {
    set name [get_full_name $cell]
    set master [get_property $cell ref_name]
    set watts [lindex [sta::instance_power $cell [sta::cmd_scene]] 3]
    if {[dict exists $macro_power $master]} {
      set watts [expr {[dict get $macro_power $master] / 1000.0}]
      set macro_total [expr {$macro_total + $watts}]
    }
    puts $handle "instance\t$name\t$watts"
  }
  close $handle
  puts [format "ir: %.1f mW in macros, powers in %s" [expr {1000 * $macro_total}] $powers]
  exit
}

# Read the powers and resistances
# The drop runs without the kit's liberty, as in sign-off: with it loaded, the solver read top-12's routed top
# 23% higher on the same powers and resistances.
set instances [dict create]
foreach inst [$block getInsts] {
  dict set instances [string map {\\ {}} [$inst getName]] $inst
}
set handle [open $powers]
set total 0.0
while {[gets $handle line] >= 0} {
  lassign [split $line "\t"] kind name value
  if {$kind eq "layer"} {
    [$tech findLayer $name] setResistance $value
  } elseif {[dict exists $instances $name]} {
    psm::set_inst_power [dict get $instances $name] [sta::cmd_scene] $value
    set total [expr {$total + $value}]
  } else {
    error "$powers names $name, which is not in the database"
  }
}
close $handle
puts [format "ir: %.1f mW in all" [expr {1000 * $total}]]

# Feed each net at its bump points
# The source points are those of the sign-off configuration, one on the M9 strap under each bump.
set supply $::env(IR_SUPPLY)
set points [dict create]
set handle [open $::env(IR_SOURCES)]
foreach line [split [read $handle] "\n"] {
  if {[regexp {^sources\.(\w+)\s*=\s*(.*)$} $line -> net list]} {
    dict set points $net [regexp -all -inline {[0-9.]+, [0-9.]+} $list]
  }
}
close $handle
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0.0

set results {}
foreach net {VDD VSS} {
  set level [expr {$net eq "VDD" ? $supply : 0.0}]
  set file [file rootname $report].$net.vsrc
  set vsrc [open $file w]
  foreach point [dict get $points $net] {
    lassign [split $point ","] x y
    puts $vsrc [format "%.3f,%.3f,%s,%s" $x [string trim $y] $::env(IR_BUMP_UM) $level]
  }
  close $vsrc
  set voltages [file rootname $report].$net.voltage.csv
  utl::teeFileBegin $report.$net
  analyze_power_grid -net $net -vsrc $file -voltage_file $voltages
  utl::teeFileEnd

  # Find the worst pin
  set worst 0.0
  set where ""
  set handle [open $voltages]
  gets $handle
  while {[gets $handle line] >= 0} {
    lassign [split $line ","] inst pin layer x y volts
    set drop [expr {abs($level - $volts)}]
    if {$drop > $worst} {
      set worst $drop
      set where [format "%s (%.3f, %.3f)" [string map {\\ {}} $inst] $x $y]
    }
  }
  close $handle
  lappend results $net [expr {100.0 * $worst / $supply}] [expr {1000.0 * $worst}] [llength [dict get $points $net]] $where
}

set handle [open $report w]
puts $handle [format "%-6s %8s %8s %8s  %s" net drop_pct drop_mv sources worst]
foreach {net percent millivolts count where} $results {
  puts $handle [format "%-6s %8.2f %8.1f %8d  %s" $net $percent $millivolts $count $where]
  puts [format "ir: %s worst drop %.2f%% (%.1f mV) from %d sources, at %s" $net $percent $millivolts $count $where]
}
close $handle
