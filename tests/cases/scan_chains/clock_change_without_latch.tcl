# Chain joined to a chain of another clock
# The first flop of the core_clk chain takes its scan input from a flop of the rx_clk chain, with no lockup latch
# between the two clocks.
set head ""
set other ""
foreach inst [$block getInsts] {
  set si [$inst findITerm SI]
  if {$si eq "NULL"} continue
  set clock [clock_root [$inst findITerm CLK]]
  set source [scan_source [$si getNet]]
  if {$head eq "" && $clock eq "core_clk" && [dict get $source kind] eq "port"} { set head $inst }
  if {$other eq "" && $clock eq "rx_clk" && [dict get $source kind] eq "flop"} { set other $inst }
}
set si [$head findITerm SI]
$si disconnect
$si connect [[$other findITerm QN] getNet]
puts "damage: [$head getName] (core_clk) SI from [$other getName] (rx_clk)"
