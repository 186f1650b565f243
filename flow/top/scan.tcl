# Top scan chains
source flow/common/load.tcl
source flow/common/scan_order.tcl
source flow/top/clock_root.tcl

# Remove the cells that held a scan output low, with tie cells left idle
proc remove_port_driver {net} {
  foreach term [$net getITerms] {
    if {![$term isOutputSignal]} continue
    set inst [$term getInst]
    set inputs {}
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} { lappend inputs [$input getNet] }
    }
    puts "scan: removed [$inst getName] ([[$inst getMaster] getName]) from [$net getName]"
    odb::dbInst_destroy $inst
    foreach input $inputs {
      set terms [$input getITerms]
      if {[llength $terms] == 0 && [llength [$input getBTerms]] == 0} {
        odb::dbNet_destroy $input
        continue
      }
      if {[llength $terms] == 1 && [llength [$input getBTerms]] == 0} {
        set term [lindex $terms 0]
        if {[$term isOutputSignal] && [regexp {^(TIE|BUF)} [[[$term getInst] getMaster] getName]]} {
          remove_port_driver $input
          odb::dbNet_destroy $input
        }
      }
    }
  }
}

# Place a cell at a port pin, one row above the core's south edge
proc place_at_pin {inst port} {
  set block [ord::get_db_block]
  set box [[$block findBTerm $port] getBBox]
  set core [$block getCoreArea]
  $inst setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [$core yMin]
  $inst setPlacementStatus PLACED
}

load_design
set block [ord::get_db_block]
set db [ord::get_db]

# Sort the scan flops by clock port
set domains [scan_domains]
dict for {root insts} $domains {
  puts "scan: [llength $insts] scan flops on [expr {$root eq {} ? {no port} : $root}]"
}

set buffer_master [$db findMaster BUFx2_ASAP7_75t_R]
set chains {}
foreach {index root} $::env(SCAN_CHAINS) {
  if {![dict exists $domains $root]} {
    error "scan chain $index: no scan flop is clocked from $root"
  }
  set chain [order_by_location [dict get $domains $root] $::env(SCAN_STRIP_UM)]
  set chain [anchor_chain_ends $chain $index $::env(SCAN_SYNC_FIRST)]
  dict unset domains $root

  # Buffer the scan input at its pin
  set in_port "scan_in\[$index\]"
  set in_net [[$block findBTerm $in_port] getNet]
  if {$in_net eq "NULL"} {
    set in_net [odb::dbNet_create $block $in_port]
    [$block findBTerm $in_port] connect $in_net
  }
  foreach term [$in_net getITerms] {
    $term disconnect
  }
  set in_buffer [odb::dbInst_create $block $buffer_master scan_in_buffer_$index]
  set head_net [odb::dbNet_create $block scan_in_net_$index]
  [$in_buffer findITerm A] connect $in_net
  [$in_buffer findITerm Y] connect $head_net
  place_at_pin $in_buffer $in_port
  set last_output [link_chain $chain $head_net]

  # Drive the scan output, inverting once more after an odd chain
  # Every SDFH stage inverts, so scan_out is then a plain delayed copy of scan_in.
  set out_port "scan_out\[$index\]"
  set out_net [[$block findBTerm $out_port] getNet]
  remove_port_driver $out_net
  set inverted [expr {[llength $chain] % 2}]
  set master [$db findMaster [expr {$inverted ? "INVx2_ASAP7_75t_R" : "BUFx2_ASAP7_75t_R"}]]
  set end_cell [odb::dbInst_create $block $master scan_out_driver_$index]
  [$end_cell findITerm A] connect $last_output
  [$end_cell findITerm Y] connect $out_net
  place_at_pin $end_cell $out_port

  lappend chains $index $root $chain [$master getName]
  puts "scan: chain $index on $root, [llength $chain] flops, last [[lindex $chain end] getName]"
}
write_chain_report $::env(FLOW_REPORTS)/scan_chains.txt $chains

# Refuse flops that no chain takes
# Each chain stays on one clock port and needs no lockup latch, so a flop left over would sit on a clock that no
# chain names.
if {[dict size $domains]} {
  error "scan flops on clocks without a chain: [dict keys $domains]"
}

# Repair the long scan wires
# The ports were buffered at placement. scan_en is left free, so that the links are timed as data.
global_connect
set ::flow_scan_enable_free 1
read_constraints $::env(FLOW_SDC)
set_wire_parasitics
set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*}]
estimate_parasitics -placement
repair_design
global_connect
detailed_placement
check_placement -verbose

write_verilog $::env(SCAN_NETLIST)
puts "wrote $::env(SCAN_NETLIST)"
save_stage
