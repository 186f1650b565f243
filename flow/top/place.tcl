# Top repair, detailed placement and first look at timing and congestion

source flow/common/load.tcl
load_design
read_constraints $::env(FLOW_SDC)
set_wire_parasitics
set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*}]
set reports $::env(FLOW_REPORTS)
file mkdir $reports

# Buffer the ports
# Every switching port gets a buffer of its own in the south strip, so that no partition pin drives the die edge.
buffer_ports -buffer_cell BUFx2_ASAP7_75t_R

# Repair slew, capacitance, fanout and long wires
estimate_parasitics -placement
repair_design

# Legalise
detailed_placement
check_placement -verbose
optimize_mirroring

# Report timing per clock
proc report_clocks {stage} {
  upvar reports reports
  set handle [open $reports/timing_$stage.txt w]
  puts $handle [format "%-10s %10s %12s %10s" clock "WNS (ps)" "TNS (ps)" failing]
  foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
    set ends [find_timing_paths -path_group $clock -path_delay max -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack]
    if {![llength $ends]} {
      puts $handle [format "%-10s %10s" $clock "no paths"]
      continue
    }
    set worst [sta::time_sta_ui [[lindex $ends 0] slack]]
    set total 0.0
    set failing 0
    foreach end $ends {
      set slack [sta::time_sta_ui [$end slack]]
      if {$slack < 0} {
        set total [expr {$total + $slack}]
        incr failing
      }
    }
    puts $handle [format "%-10s %10.1f %12.1f %10d" $clock $worst $total $failing]
  }
  close $handle
  report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew input_pin} -digits 1 > $reports/paths_$stage.txt
  puts "timing at $stage:"
  puts [exec cat $reports/timing_$stage.txt]
}
estimate_parasitics -placement
report_clocks place

# Route globally to see the crossbar band's congestion
# The band above the partitions carries every lane to the banks on M2 to M7, and the partitions leave only M7.
global_route -allow_congestion -congestion_report_file $reports/congestion.rpt -verbose
estimate_parasitics -global_routing
report_clocks global_route

save_stage
write_def [file rootname $::env(FLOW_OUTPUT)].def
