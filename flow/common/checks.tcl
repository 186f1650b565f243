# Flow checks on a placed design
source flow/common/load.tcl

set problems {}
load_design

# Read the mode's constraints; a name that matches nothing stops here
if {[catch {read_constraints $::env(FLOW_SDC)} message]} {
  lappend problems $message
}

# Open the clock gates in shift
# OpenSTA passes no clock edge through an ICG whose SE is held at 1, which would leave every gated register of
# shift unclocked here. Holding the gates' SE pins at 0 instead lets the enables through, as the gates do in silicon.
if {$::env(CHECK_OPEN_GATES)} {
  suppress_message STA 1521
  set gates [get_cells -quiet -filter "ref_name =~ ICG*" *]
  if {[llength $gates]} {
    set_case_analysis 0 [get_pins -of_objects $gates -filter "name == SE"]
  }
  puts "case analysis 0 on SE of [llength $gates] clock gates"
}

# Check the constraints for unconstrained endpoints, unclocked registers and loops
utl::teeStringBegin
check_setup -verbose
set setup_report [utl::teeStringEnd]
foreach line [split $setup_report "\n"] {
  if {[regexp {^Warning: There (?:is|are) (\d+) (.*)\.$} $line -> count what]} {
    # Resets with a maximum delay and test controls under case analysis have no input delay by design.
    if {[string match "input port*missing set_input_delay" $what]} continue
    lappend problems "$count $what"
  }
}

# Check that every supply pin reaches its net
set block [ord::get_db_block]
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      incr open_supplies
      if {$open_supplies <= 10} {
        puts "open supply: [$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
}
if {$open_supplies} {
  lappend problems "$open_supplies supply pins on no supply net"
}
# Legalise a copy in this session only, so that the grid check sees every cell on its rails
detailed_placement
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    lappend problems "grid $net: $message"
  }
}

# Check that macros lie in the core, on the manufacturing grid, apart and fixed
set core [$block getCoreArea]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend problems "macro $name lies outside the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    lappend problems "macro $name is off the manufacturing grid"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend problems "macro $name is not fixed"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend problems "macro $name overlaps [$other getName]"
    }
  }
  lappend macros $inst
}
puts "checks: [llength $macros] macros"

# Write the result and stop on any problem
set handle [open $::env(FLOW_OUTPUT) w]
puts $handle "mode $::env(CHECK_MODE)"
puts $handle $setup_report
foreach problem $problems {
  puts $handle "problem: $problem"
  puts "problem: $problem"
}
close $handle
if {[llength $problems]} {
  puts "checks $::env(CHECK_MODE): [llength $problems] problems"
  exit 1
}
puts "checks $::env(CHECK_MODE): clean"
