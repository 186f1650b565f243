# Broken scan link of the top
# The flop halfway along chain 16 takes its scan input from its own output again, as before stitching.
source flow/common/load.tcl

load_design
set block [ord::get_db_block]

# List a net and the nets that buffers repeat it on
proc buffered_nets {net depth} {
  set nets [list $net]
  if {$depth > 0} {
    foreach term [$net getITerms] {
      set cell [$term getInst]
      if {[$term isInputSignal] && [string match BUF* [[$cell getMaster] getName]]} {
        lappend nets {*}[buffered_nets [[$cell findITerm Y] getNet] [expr {$depth - 1}]]
      }
    }
  }
  return $nets
}

# Walk chain 16 from its scan input, through the repeaters on the scan path
set net [[$block findBTerm "scan_in\[16\]"] getNet]
set chain {}
while {1} {
  set nets [buffered_nets $net 100]
  set next {}
  foreach candidate $nets {
    foreach term [$candidate getITerms] {
      if {[[$term getMTerm] getName] eq "SI" && [[$term getInst] findITerm QN] ne "NULL"} {
        lappend next [$term getInst]
      }
    }
  }
  if {[llength $next] == 0} {
    break
  }
  if {[llength $next] > 1} {
    error "chain 16 forks after [llength $chain] flops"
  }
  set flop [lindex $next 0]
  lappend chain $flop
  set net [[$flop findITerm QN] getNet]
}
puts "walked [llength $chain] flops of chain 16"

# Check that the walk ended at the chain's scan output
if {[llength $chain] < 2 || [lsearch -exact $nets [[$block findBTerm "scan_out\[16\]"] getNet]] < 0} {
  error "the walk of chain 16 stopped short of scan_out\[16\]"
}

set victim [lindex $chain [expr {[llength $chain] / 2}]]
set si [$victim findITerm SI]
$si disconnect
$si connect [[$victim findITerm QN] getNet]
puts "damage: [$victim getName] SI looped back to its own QN"
write_verilog -remove_cells {FILLER* TAPCELL*} $::env(SCAN_DAMAGED)
