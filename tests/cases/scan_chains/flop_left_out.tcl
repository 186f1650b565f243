# Flop left out of its chain
# A flop takes its scan input from the flop two places ahead, so the one between drives nothing on the chain.
foreach inst [$block getInsts] {
  set si [$inst findITerm SI]
  if {$si eq "NULL"} continue
  set middle [scan_source [$si getNet]]
  if {[dict get $middle kind] ne "flop"} continue
  set skipped [dict get $middle inst]
  set ahead [scan_source [[$skipped findITerm SI] getNet]]
  if {[dict get $ahead kind] ne "flop"} continue
  $si disconnect
  $si connect [[[dict get $ahead inst] findITerm QN] getNet]
  puts "damage: [$inst getName] SI from [[dict get $ahead inst] getName], past [$skipped getName]"
  break
}
