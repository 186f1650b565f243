# Scan input looped back to its own output
# The first flop whose scan input comes straight from another flop takes it from its own QN again, as before
# stitching. The walk meets the flop twice, and the flops ahead of it are left on no chain.
foreach inst [$block getInsts] {
  set si [$inst findITerm SI]
  if {$si eq "NULL"} continue
  set source [scan_source [$si getNet]]
  if {[dict get $source kind] ne "flop" || [dict get $source inst] eq $inst} continue
  $si disconnect
  $si connect [[$inst findITerm QN] getNet]
  puts "damage: [$inst getName] SI looped back to its own QN"
  break
}
