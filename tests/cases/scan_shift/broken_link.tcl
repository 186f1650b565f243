# Broken scan link
# The flop halfway along chain SCAN_CHAIN takes its scan input from its own output again, as before stitching.
# The walk follows the buffers and inverters on the scan path and must end at the chain's scan output.
source flow/common/load.tcl

load_design
set block [ord::get_db_block]
set chain_index $::env(SCAN_CHAIN)

# List a net and the nets that buffers and inverters repeat it on
# The partition's chain ends on an inverter, which undoes the chain's inversion ahead of its scan output.
proc buffered_nets {net depth} {
  set nets [list $net]
  if {$depth > 0} {
    foreach term [$net getITerms] {
      set cell [$term getInst]
      if {[$term isInputSignal] && [regexp {^(BUF|INV)} [[$cell getMaster] getName]]} {
        lappend nets {*}[buffered_nets [[$cell findITerm Y] getNet] [expr {$depth - 1}]]
      }
    }
  }
  return $nets
}

# Walk the chain from its scan input
set net [[$block findBTerm "scan_in\[$chain_index\]"] getNet]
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
    error "chain $chain_index forks after [llength $chain] flops"
  }
  set flop [lindex $next 0]
  lappend chain $flop
  set net [[$flop findITerm QN] getNet]
}
puts "walked [llength $chain] flops of chain $chain_index"

# Check that the walk ended at the chain's scan output
if {[llength $chain] < 2 || [lsearch -exact $nets [[$block findBTerm "scan_out\[$chain_index\]"] getNet]] < 0} {
  error "the walk of chain $chain_index stopped short of scan_out\[$chain_index\]"
}

set victim [lindex $chain [expr {[llength $chain] / 2}]]
set si [$victim findITerm SI]
$si disconnect
$si connect [[$victim findITerm QN] getNet]
puts "damage: [$victim getName] SI looped back to its own QN"
write_verilog -remove_cells {FILLER* TAPCELL*} $::env(SCAN_DAMAGED)
