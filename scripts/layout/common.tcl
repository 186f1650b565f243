# Layout check procedures

set failures 0
set judged 0
source $::env(CHECK_TARGETS)

# Print one verdict line
proc verdict {name ok figure limit} {
  incr ::judged
  if {$ok} {
    puts "PASS $name $figure $limit"
  } else {
    puts "FAIL $name $figure $limit"
    incr ::failures
  }
}

# End the run
# A run that judged nothing has not checked the layout, so it fails as well.
proc finish {} {
  if {$::judged == 0} {
    puts "FAIL no target judged"
    exit 1
  }
  puts "judged $::judged, failed $::failures"
  exit [expr {$::failures > 0}]
}

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && [string trim $::env($name)] ne ""} {
    return [string trim $::env($name)]
  }
  if {$default eq ""} {
    error "setting $name is missing"
  }
  return $default
}

proc microns {dbu} {
  return [ord::dbu_to_microns $dbu]
}

# Read the kit at each corner and the database
proc load_layout {{corners {}}} {
  if {[llength $corners]} {
    source $::env(FLOW_HOME)/platforms/asap7/liberty_suppressions.tcl
    define_corners {*}$corners
    foreach corner $corners {
      foreach lib [setting CHECK_LIBS_$corner] {
        read_liberty -corner $corner $lib
      }
    }
  }
  set input [setting CHECK_INPUT]
  if {![file exists $input]} {
    error "no database $input"
  }
  read_db $input
  puts "read $input"
  return [ord::get_db_block]
}

# Apply a damage case, in the self-test only
# A case that stops by itself exits with its own status, so that the self-test does not count it as caught.
proc apply_damage {} {
  if {[info exists ::env(CHECK_DAMAGE)] && $::env(CHECK_DAMAGE) ne ""} {
    puts "damage: $::env(CHECK_DAMAGE)"
    if {[catch {uplevel #0 [list source $::env(CHECK_DAMAGE)]} message]} {
      puts "damage failed: $message"
      exit 3
    }
  }
}

# Annotate the wires
# CHECK_PARASITICS names a SPEF, or asks for estimates from the global route or the placement. Clock wires are
# estimated on the tree's layer, as the flow does.
proc load_parasitics {corners} {
  set parasitics [setting CHECK_PARASITICS]
  if {$parasitics in {placement global_routing}} {
    source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
    set_wire_rc -clock -layer [setting CHECK_CLOCK_LAYER M5]
    estimate_parasitics -$parasitics
  } else {
    if {![file exists $parasitics]} {
      error "no parasitics $parasitics"
    }
    foreach corner $corners {
      read_spef -corner $corner $parasitics
    }
  }
}

# Read the constraints with the trees propagated
# Parasitics are loaded before the constraints, because the port budgets follow the clock arrival, and again after
# them, because a load set after a SPEF is timed wrongly until it is read again.
proc load_timing {corners} {
  load_parasitics $corners
  set ::clock_tree_built 1
  read_sdc [setting CHECK_SDC]
  set_propagated_clock [all_clocks]
  load_parasitics $corners
  sta::worst_slack_cmd max
  puts "timing: [setting CHECK_SDC] with parasitics from [setting CHECK_PARASITICS]"
}

# Collect the clock arrival at every sink, in ps, as {clock {pin {corner ps}}}
# Registers come from the timer. Macro clock pins (SRAMs, partitions) are added from the database, since the timer
# does not count them as registers. Each figure lies midway between the early and the late arrival, so the 5%
# derates do not show as skew.
proc clock_sinks {} {
  set sinks {}
  dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
    dict for {pin corners} $pins {
      dict for {corner seconds} $corners {
        dict set sinks $clock [sta::get_full_name $pin] $corner [expr {1e12 * $seconds}]
      }
    }
  }
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach pin [get_pins -of_objects [sta::find_instance [$inst getName]]] {
      if {![get_property [$pin liberty_port] is_register_clock]} continue
      dict for {clock corners} [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] {
        dict for {corner seconds} $corners {
          dict set sinks $clock [sta::get_full_name $pin] $corner [expr {1e12 * $seconds}]
        }
      }
    }
  }
  return $sinks
}

# Summarise latencies as {count min mean max}
proc spread {values} {
  if {![llength $values]} {
    return {0 0 0 0}
  }
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  return [list [llength $values] $low $mean $high]
}

# Write a partition's figures to the record that the top's check reads
proc write_record {name variable value} {
  set file [setting $name]
  file mkdir [file dirname $file]
  set handle [open $file w]
  puts $handle [list set partition_source [setting CHECK_INPUT]]
  puts $handle [list set $variable $value]
  close $handle
  puts "wrote $file"
}

# Read the partition's record into the global scope
proc read_record {name what} {
  set file [setting $name]
  if {![file exists $file]} {
    error "no $what in $file: run the partition's checks first"
  }
  uplevel #0 [list source $file]
}
