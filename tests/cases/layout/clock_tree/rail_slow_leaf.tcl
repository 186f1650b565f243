# The clock buffer with the most flops swapped for a slow hold buffer
set leaf ""
set most 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match BUF* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm Y] getNet]
  if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
  set flops 0
  foreach term [$net getITerms] {
    if {[[$term getMTerm] getName] eq "CLK" && [string match SDF* [[[$term getInst] getMaster] getName]]} {
      incr flops
    }
  }
  if {$flops > $most} {
    set leaf $inst
    set most $flops
  }
}
$leaf swapMaster [[ord::get_db] findMaster HB1xp67_ASAP7_75t_R]
puts "damage: [$leaf getName] with $most flops now a hold buffer"
