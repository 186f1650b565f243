# Scan chain order and links

# Follow a clock pin back through buffers, inverters and clock gates to its port
proc clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    if {[llength [$net getBTerms]]} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} { set driver $term }
    }
    if {$driver eq ""} break
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set net [[$inst findITerm CLK] getNet]
      continue
    }
    set inputs {}
    foreach term [$inst getITerms] {
      if {[$term isInputSignal]} { lappend inputs $term }
    }
    if {[llength $inputs] != 1} break
    set net [[lindex $inputs 0] getNet]
  }
  return ""
}

# Scan flops by clock port, as a dict of lists
# Only flops with a scan input take part; the reset synchronisers' plain flops stay out.
proc scan_domains {} {
  set domains [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst findITerm SI] eq "NULL"} continue
    dict lappend domains [clock_root [$inst findITerm CLK]] $inst
  }
  return $domains
}

# Order points {x y item} along vertical strips, west to east, up and down in turn
# An even number of strips brings the order back to the south edge, where the scan ports are.
proc serpentine_order {points strip_um} {
  set core [[ord::get_db_block] getCoreArea]
  set left [$core xMin]
  set width [expr {[$core xMax] - $left}]
  set strips [expr {max(2, 2 * int(round([ord::dbu_to_microns $width] / (2.0 * $strip_um))))}]
  set keyed {}
  foreach point $points {
    lassign $point x y item
    set strip [expr {max(0, min($strips - 1, int(double($x - $left) * $strips / $width)))}]
    set height [expr {$strip % 2 ? -$y : $y}]
    lappend keyed [list $strip $height $x $item]
  }
  set ordered {}
  foreach entry [lsort -integer -index 0 [lsort -real -index 1 [lsort -real -index 2 $keyed]]] {
    lappend ordered [lindex $entry 3]
  }
  return $ordered
}

proc order_by_location {insts strip_um} {
  set points {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    lappend points [list $x $y $inst]
  }
  return [serpentine_order $points $strip_um]
}

# Order flops leaf by leaf of the clock tree, and the leaves by location
# Neighbours on one leaf net see the same clock edge, so their links need no hold buffer.
proc order_by_clock_leaf {insts strip_um} {
  set leaves [dict create]
  foreach inst $insts {
    dict lappend leaves [[[$inst findITerm CLK] getNet] getName] $inst
  }
  set points {}
  dict for {leaf members} $leaves {
    set x 0.0
    set y 0.0
    foreach inst $members {
      lassign [$inst getLocation] inst_x inst_y
      set x [expr {$x + $inst_x}]
      set y [expr {$y + $inst_y}]
    }
    set count [llength $members]
    lappend points [list [expr {$x / $count}] [expr {$y / $count}] $members]
  }
  set ordered {}
  foreach members [serpentine_order $points $strip_um] {
    lappend ordered {*}[order_by_location $members $strip_um]
  }
  puts "scan: [llength $insts] flops on [dict size $leaves] clock leaves"
  return $ordered
}

# Keep a synchroniser's first stage off the chain's end
# A first stage at the end would drive scan_out straight from a metastable node.
proc keep_end_off_sync {chain pattern} {
  set last [expr {[llength $chain] - 1}]
  set end $last
  while {$end >= 0 && [string match $pattern [[lindex $chain $end] getName]]} {
    incr end -1
  }
  if {$end < 0} {
    error "a scan chain holds only synchroniser first stages"
  }
  if {$end != $last} {
    set moved [lindex $chain $end]
    set chain [linsert [lreplace $chain $end $end] end $moved]
    puts "scan: chain ends on [$moved getName] in place of a synchroniser's first stage"
  }
  return $chain
}

# Start a chain at the flop nearest its scan input pin and end it at the flop nearest its scan output pin
# The ordered chain can begin and end far from both pins, and a port path of the chain then has only the port
# budget for that wire. The tail is never a synchroniser's first stage.
proc anchor_chain_ends {chain index pattern} {
  set block [ord::get_db_block]
  set ends {}
  foreach {port kind} [list "scan_in\[$index\]" head "scan_out\[$index\]" tail] {
    set box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set best ""
    set best_distance 0
    foreach inst $chain {
      if {[lsearch -exact $ends $inst] >= 0} continue
      if {$kind eq "tail" && [string match $pattern [$inst getName]]} continue
      lassign [$inst getLocation] x y
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $inst
        set best_distance $distance
      }
    }
    lappend ends $best
  }
  lassign $ends head tail
  set middle [lmap inst $chain {expr {$inst eq $head || $inst eq $tail ? [continue] : $inst}}]
  puts [format "scan: chain %d starts at %s and ends at %s" $index [$head getName] [$tail getName]]
  return [list $head {*}$middle $tail]
}

# Link each scan input to the previous flop's output, from the given net; returns the last flop's output net
proc link_chain {chain first_net} {
  set previous $first_net
  foreach inst $chain {
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $previous
    set previous [[$inst findITerm QN] getNet]
  }
  return $previous
}

# Remove buffers and inverters that drive nothing, as relinking can leave them
proc remove_idle_buffers {} {
  set removed 0
  set found 1
  while {$found} {
    set found 0
    foreach inst [[ord::get_db_block] getInsts] {
      set master [[$inst getMaster] getName]
      if {![regexp {^(BUF|INV|HB)} $master]} continue
      set output [$inst findITerm Y]
      if {$output eq "NULL"} continue
      set net [$output getNet]
      if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]])} continue
      odb::dbInst_destroy $inst
      if {$net ne "NULL"} { odb::dbNet_destroy $net }
      incr removed
      set found 1
    }
  }
  return $removed
}

# Write the chains, each flop in shift order
proc write_chain_report {file chains} {
  set handle [open $file w]
  foreach {index root chain end_cell} $chains {
    puts $handle "chain $index clock $root length [llength $chain] scan_in scan_in\[$index\] scan_out scan_out\[$index\] end_cell $end_cell"
    set position 0
    foreach inst $chain {
      incr position
      puts $handle "  $position [$inst getName]"
    }
  }
  close $handle
}

# The net that feeds a chain's first scan input, behind the port's buffers
proc scan_head_net {index} {
  set net [[[ord::get_db_block] findBTerm "scan_in\[$index\]"] getNet]
  for {set depth 0} {$depth < 16} {incr depth} {
    set next ""
    foreach term [$net getITerms] {
      if {[[$term getMTerm] getName] eq "SI"} {
        return $net
      }
      if {[$term isInputSignal] && [regexp {^BUF} [[[$term getInst] getMaster] getName]]} {
        set next [[$term getInst] findITerm Y]
      }
    }
    if {$next eq ""} break
    set net [$next getNet]
  }
  error "scan_in\[$index\] reaches no scan input"
}
