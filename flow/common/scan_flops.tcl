# Scan flop swap

# Swap every DFFHQN for the SDFH of the same drive and flavour, with SE on scan_en. Each SI is looped back to its
# own QN until the chains are stitched, so that no input floats and the shift path adds no cell. Clock gates that
# synthesis tied off get scan_en on SE as well, so they pass the clock in shift.
proc swap_scan_flops {} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set scan_enable [[$block findBTerm scan_en] getNet]
  if {$scan_enable eq "NULL"} {
    error "scan_en drives no net"
  }

  set swapped 0
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} $name -> drive flavour]} continue
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_${flavour}]
    set nets {}
    foreach pin {D CLK QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    set inst_name [$inst getName]
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $inst_name]
    foreach pin {D CLK QN} {
      [$scan_inst findITerm $pin] connect [dict get $nets $pin]
    }
    [$scan_inst findITerm SI] connect [dict get $nets QN]
    [$scan_inst findITerm SE] connect $scan_enable
    incr swapped
  }

  set gates 0
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set enable [$inst findITerm SE]
    set net [$enable getNet]
    if {$net eq $scan_enable} continue
    $enable disconnect
    $enable connect $scan_enable
    incr gates
    if {$net ne "NULL" && [llength [$net getITerms]] == 1} {
      set tie [[lindex [$net getITerms] 0] getInst]
      odb::dbInst_destroy $tie
      odb::dbNet_destroy $net
    }
  }

  set plain 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isSequential] && ![string match SDFH* [$master getName]] && ![string match ICG* [$master getName]]} {
      incr plain
    }
  }
  puts "scan: $swapped flops swapped, $gates clock gates on scan_en, $plain registers left unscanned"
}
