# Scan chain stitching
source flow/common/load.tcl
source flow/common/scan_order.tcl

load_design
set_cell_padding
set block [ord::get_db_block]
set db [ord::get_db]

# Remove a port's constant driver, with its tie cell once nothing else uses it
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
      if {[llength $terms] == 1 && [llength [$input getBTerms]] == 0} {
        set tie [[lindex $terms 0] getInst]
        if {[string match TIE* [[$tie getMaster] getName]]} {
          odb::dbInst_destroy $tie
          odb::dbNet_destroy $input
        }
      }
    }
  }
}

# Sort the scan flops by clock port
set domains [scan_domains]
dict for {root insts} $domains {
  puts "scan: [llength $insts] scan flops on $root"
}

set strip_um $::env(SCAN_STRIP_UM)
set chains {}
foreach {index root} $::env(SCAN_CHAINS) {
  if {![dict exists $domains $root]} {
    error "scan chain $index: no scan flop is clocked from $root"
  }
  set chain [order_by_location [dict get $domains $root] $strip_um]
  set chain [anchor_chain_ends $chain $index $::env(SCAN_SYNC_FIRST)]
  dict unset domains $root

  # Link the chain from its scan input
  set scan_port [$block findBTerm "scan_in\[$index\]"]
  set scan_in [$scan_port getNet]
  if {$scan_in eq "NULL"} {
    set scan_in [odb::dbNet_create $block "scan_in\[$index\]"]
    $scan_port connect $scan_in
  }
  set last_output [link_chain $chain $scan_in]

  # Drive the scan output, inverting once more where the chain has an odd length
  # Every SDFH stage inverts, so an inverter after an odd chain makes scan_out a plain delayed copy of scan_in.
  set out_net [[$block findBTerm "scan_out\[$index\]"] getNet]
  remove_port_driver $out_net
  set inverted [expr {[llength $chain] % 2}]
  set master [$db findMaster [expr {$inverted ? "INVx2_ASAP7_75t_R" : "BUFx2_ASAP7_75t_R"}]]
  set end_cell [odb::dbInst_create $block $master "scan_out_driver_$index"]
  [$end_cell findITerm A] connect $last_output
  [$end_cell findITerm Y] connect $out_net
  lassign [[lindex $chain end] getLocation] x y
  $end_cell setLocation $x $y
  $end_cell setPlacementStatus PLACED

  lappend chains $index $root $chain [$master getName]
  puts "scan: chain $index on $root, [llength $chain] flops, last [[lindex $chain end] getName]"
}
write_chain_report $::env(FLOW_REPORTS)/scan_chains.txt $chains

# Refuse flops that no chain takes
# A chain that changed clock would need a lockup latch. Chains here are one per clock port, so any flop left over
# is on a clock that no chain names.
if {[dict size $domains]} {
  error "scan flops on clocks without a chain: [dict keys $domains]"
}

# Buffer the ports and repair the long scan wires
# scan_en is left free here, or buffer_ports would pass over it and leave one net on every scan flop.
global_connect
set ::flow_scan_enable_free 1
read_constraints $::env(FLOW_SDC)
set_wire_parasitics
set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*}]
buffer_ports -buffer_cell BUFx2_ASAP7_75t_R
estimate_parasitics -placement
repair_design
global_connect
detailed_placement
check_placement -verbose

write_verilog $::env(SCAN_NETLIST)
puts "wrote $::env(SCAN_NETLIST)"
save_stage
