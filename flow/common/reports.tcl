# Timing and size reports

# Report WNS and TNS of every clock's setup paths, and the worst paths, to a file
proc report_clock_timing {file} {
  set handle [open $file w]
  puts $handle [format "%-10s %10s %12s %10s" clock wns_ps tns_ps failing]
  foreach clock [all_clocks] {
    set name [get_name $clock]
    set paths [find_timing_paths -path_group $name -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack]
    set wns ""
    set tns 0.0
    set failing 0
    foreach path $paths {
      set slack [get_property $path slack]
      if {$wns eq "" || $slack < $wns} { set wns $slack }
      if {$slack < 0} {
        set tns [expr {$tns + $slack}]
        incr failing
      }
    }
    if {$wns eq ""} { set wns inf }
    puts $handle [format "%-10s %10s %12.1f %10d" $name $wns $tns $failing]
    puts [format "timing: %s wns %s ps, tns %.1f ps, %d failing endpoints" $name $wns $tns $failing]
  }
  close $handle
  report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 >> $file
  report_checks -path_delay min -group_path_count 2 -digits 1 >> $file
  report_tns -digits 1 >> $file
  report_wns -digits 1 >> $file
}

# Report cells by kind and flavour
proc report_cells {file} {
  set counts [dict create]
  set flavours [dict create L 0 R 0 SL 0]
  set total 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {![regexp {^([A-Za-z]+)\w*_ASAP7_75t_(L|R|SL)$} $name -> kind flavour]} continue
    dict incr counts $kind
    dict incr flavours $flavour
    incr total
  }
  set handle [open $file w]
  puts $handle "cells $total"
  dict for {flavour count} $flavours {
    puts $handle [format "flavour %-3s %6d %5.1f%%" $flavour $count [expr {100.0 * $count / max($total, 1)}]]
  }
  foreach kind [lsort [dict keys $counts]] {
    puts $handle [format "kind %-10s %6d" $kind [dict get $counts $kind]]
  }
  close $handle
  puts [format "cells: %d, SLVT %.1f%%" $total [expr {100.0 * [dict get $flavours SL] / max($total, 1)}]]
}
