# Clock cells keep their masters through timing repair
# repair_timing swaps cells to a faster flavour wherever that helps a path, the clock trees' buffers included. In
# top-15's clock stage it put eight tree cells into SLVT (three of the branch roots' delay buffers, a tree buffer
# and four buffers of one match RAM's tree), and core_clk's skew rose from 102.7 ps before the repair to 130.3 ps
# after it; after the global route's repair it read 170.6 ps. Each call of repair_timing from here on holds every
# buffer and inverter whose output lies in a clock network (dont_touch), and releases them after it. Clock gates
# are not held: their enable and test pins take data paths that repair must still be able to buffer (holding them
# stopped repair_design with RSZ-3006 at a cloned gate's test enable), and ICG* is a dont_use master, so repair
# cannot swap them. Any held cell that still comes out on another master is put back and counted, and the count
# is printed.

proc clock_keep_sta_pin {iterm} {
  return [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

# Buffers and inverters that drive a clock network
proc clock_keep_cells {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match ICG* [$master getName]]} continue
    foreach term [$inst getITerms] {
      if {![$term isOutputSignal]} continue
      set pin [clock_keep_sta_pin $term]
      if {$pin ne "NULL" && $pin ne "" && [sta::is_clock $pin]} {
        lappend cells $inst
        break
      }
    }
  }
  return $cells
}

if {[info commands ::clock_keep_repair_timing] eq ""} {
  rename ::repair_timing ::clock_keep_repair_timing
}

proc ::repair_timing {args} {
  set cells [clock_keep_cells]
  if {[llength $cells] == 0} {
    error "clock_keep: no clock cells found before repair_timing"
  }
  set masters [dict create]
  foreach inst $cells {
    dict set masters $inst [$inst getMaster]
    $inst setDoNotTouch 1
  }
  set code [catch {uplevel 1 [list ::clock_keep_repair_timing {*}$args]} result options]
  set restored 0
  foreach inst $cells {
    $inst setDoNotTouch 0
    set master [dict get $masters $inst]
    if {[$inst getMaster] ne $master} {
      $inst swapMaster $master
      incr restored
    }
  }
  puts "clock_keep: [llength $cells] clock cells held through repair_timing, $restored put back on their masters"
  return -options $options $result
}
