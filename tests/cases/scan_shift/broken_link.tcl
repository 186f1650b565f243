# Broken scan link
# The flop halfway along chain 1 takes its scan input from its own output again, as before stitching.
source flow/common/load.tcl

load_design
set block [ord::get_db_block]

# Walk chain 1 from its scan input
set net [[$block findBTerm "scan_in\[1\]"] getNet]
set chain {}
while {1} {
  set next ""
  foreach term [$net getITerms] {
    if {[$term getMTerm] ne "NULL" && [[$term getMTerm] getName] eq "SI"} { set next [$term getInst] }
    if {$next eq "" && [$term isInputSignal] && [string match BUF* [[[$term getInst] getMaster] getName]]} {
      set next [$term getInst]
    }
  }
  if {$next eq "" || [$next findITerm QN] eq "NULL"} {
    if {$next ne ""} {
      set net [[$next findITerm Y] getNet]
      continue
    }
    break
  }
  lappend chain $next
  set net [[$next findITerm QN] getNet]
}
puts "walked [llength $chain] flops of chain 1"

set victim [lindex $chain [expr {[llength $chain] / 2}]]
set si [$victim findITerm SI]
$si disconnect
$si connect [[$victim findITerm QN] getNet]
puts "damage: [$victim getName] SI looped back to its own QN"
write_verilog $::env(SCAN_DAMAGED)
