# Scan input driven by logic
# A flop whose D input comes from a logic gate takes its scan input from that gate too.
foreach inst [$block getInsts] {
  set si [$inst findITerm SI]
  if {$si eq "NULL"} continue
  set data [[$inst findITerm D] getNet]
  set source [scan_source $data]
  if {[dict get $source kind] ne "other"} continue
  $si disconnect
  $si connect $data
  puts "damage: [$inst getName] SI on its D net [$data getName], from [describe_source $source]"
  break
}
