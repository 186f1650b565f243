# Standard-cell power from register activity
source $::env(FLOW_HOME)/platforms/asap7/liberty_suppressions.tcl

# Read the kit, the database and its constraints
foreach lib $::env(POWER_LIBS) {
  read_liberty $lib
}
read_db $::env(POWER_DB)
read_sdc $::env(POWER_SDC)
puts "power: loaded $::env(POWER_DB)"

# Take wires from the extraction when there is one, else estimate them from the placement
if {[info exists ::env(POWER_SPEF)] && $::env(POWER_SPEF) ne ""} {
  read_spef $::env(POWER_SPEF)
  puts "power: parasitics from $::env(POWER_SPEF)"
} else {
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  estimate_parasitics -placement
  puts "power: parasitics estimated from the placement"
}

# Read the simulated bits, in transitions per second and share of time high
set activity [dict create]
set handle [open $::env(POWER_ACTIVITY)]
while {[gets $handle line] >= 0} {
  lassign $line name density duty
  dict set activity $name [list $density $duty]
}
close $handle
puts "power: [dict size $activity] simulated bits"

# Collect the flops and the input ports
# A flop is named after its RTL register bit, with a suffix from synthesis after the first dollar sign.
set flops [get_cells * -filter "ref_name =~ *DFF* || ref_name =~ SDF*"]
set inputs [all_inputs -no_clocks]

# Set every level instance's own activity and report its power
# Flops and input ports take their simulated activity. OpenSTA carries it through the logic and the clock gates,
# whose enables then decide each gated clock's activity. Partition and SRAM instances of the top are macros here,
# so the Macro group is left out of the sum.
set report [open $::env(POWER_REPORT) w]
foreach prefix $::env(POWER_PREFIXES) {
  set stem [expr {$prefix eq "." ? "" : "$prefix/"}]
  set mapped 0
  foreach cell $flops {
    set name [string map {\\ "" . /} [lindex [split [get_full_name $cell] $] 0]]
    if {![dict exists $activity $stem$name]} {
      continue
    }
    lassign [dict get $activity $stem$name] density duty
    foreach pin [get_pins -of $cell -filter "direction == output"] {
      if {[string match *N [get_property $pin lib_pin_name]]} {
        sta::set_power_pin_activity $pin $density [expr {1.0 - $duty}]
      } else {
        sta::set_power_pin_activity $pin $density $duty
      }
    }
    incr mapped
  }
  set ports 0
  set per_unit [sta::time_ui_sta 1.0]
  foreach port $inputs {
    set name [get_full_name $port]
    if {[dict exists $activity $stem$name]} {
      lassign [dict get $activity $stem$name] density duty
      set_power_activity -input_ports $port -density [expr {$density * $per_unit}] -duty $duty
      incr ports
    }
  }
  puts "power: $prefix flops mapped $mapped of [llength $flops], input ports $ports of [llength $inputs]"

  # Split the groups, each as internal, switching, leakage and total
  set values [sta::design_power [sta::cmd_scene]]
  foreach group {total sequential combinational clock macro pad} first {0 4 8 12 16 20} {
    set power($group) [lrange $values $first [expr {$first + 3}]]
  }
  set cells [expr {[lindex $power(sequential) 3] + [lindex $power(combinational) 3] + [lindex $power(clock) 3]}]
  set leakage [expr {[lindex $power(sequential) 2] + [lindex $power(combinational) 2] + [lindex $power(clock) 2]}]
  puts $report [format "power %s cells %.6e sequential %.6e combinational %.6e clock %.6e leakage %.6e mapped %d flops %d" \
    $prefix $cells [lindex $power(sequential) 3] [lindex $power(combinational) 3] [lindex $power(clock) 3] $leakage \
    $mapped [llength $flops]]
  report_power -digits 4
}
close $report
puts "power: wrote $::env(POWER_REPORT)"
