# Small trunk for the tap check's self-test

# Put one tap buffer in front of each partition's core_clk pin
# Databases placed before the top's trunk exists have no taps, so the self-test builds these. Each buffer stands
# in the south strip under its pin.
set block [ord::get_db_block]
set master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
foreach partition [$block getInsts] {
  if {[[$partition getMaster] getName] ne "rmu_rail"} continue
  if {![regexp {(\d+)$} [$partition getName] -> index]} continue
  set name trunk_tap_rail$index
  if {[$block findInst $name] ne "NULL"} continue
  set pin [$partition findITerm core_clk]
  set trunk [$pin getNet]
  set tap [odb::dbNet_create $block ${name}_net]
  $tap setSigType CLOCK
  set buffer [odb::dbInst_create $block $master $name]
  $pin disconnect
  $pin connect $tap
  [$buffer findITerm A] connect $trunk
  [$buffer findITerm Y] connect $tap
  set box [$pin getBBox]
  $buffer setLocation [$box xMin] [expr {[[$partition getBBox] yMin] - 2000}]
  $buffer setPlacementStatus PLACED
}
