# Port register placement

# Follow a net through single-input buffers and inverters, towards its loads or its driver
proc port_flops_on_net {net direction depth} {
  set flops {}
  foreach term [$net getITerms] {
    if {$direction eq "load" && ![$term isInputSignal]} continue
    if {$direction eq "driver" && ![$term isOutputSignal]} continue
    set inst [$term getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master] || [string match DFFHQN* $master]} {
      if {$direction eq "driver" || [[$term getMTerm] getName] eq "D"} {
        lappend flops $inst
      }
    } elseif {$depth > 0 && [regexp {^(BUF|INV)x} $master]} {
      set other [expr {$direction eq "load" ? "Y" : "A"}]
      set next [[$inst findITerm $other] getNet]
      if {$next ne "NULL"} {
        lappend flops {*}[port_flops_on_net $next $direction [expr {$depth - 1}]]
      }
    }
  }
  return $flops
}

# Put every register that a port reaches directly next to its pin, held there through global placement
# The port budgets leave the partition 150 ps on each side, and a register placed among its fan-in logic misses
# that by the wire back to the pin. Registers stack in a few rows along the pin's edge and stay fixed until
# global placement is done, so that their logic is drawn towards the edge.
proc place_port_registers {depth} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set placed {}
  set by_edge [dict create south {} north {}]
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ne "SIGNAL"} continue
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} continue
    set box [$bterm getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set edge [expr {[$box yMin] <= [$core yMin] ? "south" : "north"}]
    set direction [expr {[$bterm getIoType] eq "INPUT" ? "load" : "driver"}]
    foreach flop [port_flops_on_net $net $direction $depth] {
      if {[lsearch -exact $placed $flop] >= 0} continue
      lappend placed $flop
      # Give an output register the double-drive SLVT scan flop, since its own QN carries the whole port path.
      # Its budget is 150 ps less the register's lateness against the clock's mean, and the LVT flop left rail-12's
      # counter outputs 3 ps short at SS with the register 10 ps late; the tree does not place port registers early.
      if {$direction eq "driver" && [regexp {^SDFHx[12]_ASAP7_75t_} [[$flop getMaster] getName]]} {
        $flop swapMaster [[ord::get_db] findMaster SDFHx2_ASAP7_75t_SL]
      }
      dict lappend by_edge $edge [list $pin_x $flop]
    }
  }
  set rows 5
  foreach edge {south north} {
    set index 0
    foreach entry [lsort -integer -index 0 [dict get $by_edge $edge]] {
      lassign $entry pin_x flop
      set width [[$flop getMaster] getWidth]
      set row [expr {$index % $rows}]
      if {$edge eq "south"} {
        set y [expr {[$core yMin] + $row * $row_height}]
      } else {
        set y [expr {[$core yMax] - ($row + 1) * $row_height}]
      }
      set x [expr {max([$core xMin], min([$core xMax] - $width, $pin_x - $width / 2))}]
      $flop setLocation $x $y
      $flop setPlacementStatus FIRM
      incr index
    }
    puts "port registers: [llength [dict get $by_edge $edge]] on the $edge edge"
  }
  return $placed
}

# Let detailed placement legalise the port registers
proc release_port_registers {flops} {
  foreach flop $flops {
    $flop setPlacementStatus PLACED
  }
}
