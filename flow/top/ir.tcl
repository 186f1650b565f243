# Early static IR drop of the top
source flow/common/load.tcl
source flow/common/reports.tcl

load_design
read_constraints $::env(FLOW_SDC)
set_wire_parasitics
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set block [ord::get_db_block]
set report $::env(IR_REPORT)
file mkdir [file dirname $report]

# Give M8 and M9 the extraction rules' resistance
# The platform leaves them at zero, which stops the solver (PSM-0021).
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Cell power at the default switching activity
set_power_activity -input -activity $::env(IR_ACTIVITY)
utl::teeFileBegin $report.power
report_power
utl::teeFileEnd

# Add the macro powers
# Each SRAM draws the specification's figure at 1 GHz, and each partition its own placed estimate, since their
# views carry no power.
set macro_power [dict create {*}$::env(IR_MACRO_MW)]
set macro_total 0.0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict exists $macro_power $master]} {
    set watts [expr {[dict get $macro_power $master] / 1000.0}]
    set_pdnsim_inst_power -inst [$inst getName] -power $watts
    set macro_total [expr {$macro_total + $watts}]
  }
}
puts [format "ir: %.1f mW in macros" [expr {1000 * $macro_total}]]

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

set results {}
foreach net {VDD VSS} {
  set file [file rootname $report].$net.vsrc
  set vsrc [open $file w]
  foreach point [dict get $points $net] {
    lassign [split $point ","] x y
    puts $vsrc [format "%.3f,%.3f,%s,%s" $x [string trim $y] $::env(IR_BUMP_UM) [expr {$net eq "VDD" ? $supply : 0.0}]]
  }
  close $vsrc
  set_pdnsim_net_voltage -net $net -voltage [expr {$net eq "VDD" ? $supply : 0.0}]
  utl::teeFileBegin $report.$net
  analyze_power_grid -net $net -vsrc $file -voltage_file [file rootname $report].$net.voltage.csv
  utl::teeFileEnd
  set text [read [set log [open $report.$net]]]
  close $log
  regexp {Worstcase IR drop: ([0-9.e+-]+) V} $text -> drop
  lappend results $net [expr {100.0 * $drop / $supply}] [expr {1000.0 * $drop}] [llength [dict get $points $net]]
}

set handle [open $report w]
puts $handle [format "%-6s %8s %8s %8s" net drop_pct drop_mv sources]
foreach {net percent millivolts count} $results {
  puts $handle [format "%-6s %8.2f %8.1f %8d" $net $percent $millivolts $count]
  puts [format "ir: %s worst drop %.2f%% (%.1f mV) from %d sources" $net $percent $millivolts $count]
}
close $handle
