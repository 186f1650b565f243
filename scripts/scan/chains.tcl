# Scan chain description
source flow/common/load.tcl
source flow/top/clock_root.tcl

load_design
set block [ord::get_db_block]
puts "describing the scan chains of $::env(FLOW_INPUT)"

set failures 0
proc fail {message} {
  puts "FAIL $message"
  incr ::failures
}

# Read the chains inside each hardened block, by design and chain index
set block_chains [dict create]
if {[info exists ::env(SCAN_BLOCK_TABLE)] && $::env(SCAN_BLOCK_TABLE) ne ""} {
  set handle [open $::env(SCAN_BLOCK_TABLE)]
  gets $handle header
  while {[gets $handle line] >= 0} {
    lassign [split $line ,] design index scan_in scan_out clock flops latches first last
    dict set block_chains $design $index [dict create clock $clock flops $flops first $first last $last]
  }
  close $handle
  puts "read the chains of [join [dict keys $block_chains] ", "] from $::env(SCAN_BLOCK_TABLE)"
}

# Follow a scan input back to what drives it
# Buffers, inverters and delay cells are passed, and a latch is passed through its D input and noted as a lockup
# latch. The walk ends at an input port, a flop's output, a block's scan output or anything else, which breaks the
# chain.
proc scan_source {net} {
  set latches {}
  for {set depth 0} {$depth < 1000} {incr depth} {
    if {$net eq "NULL"} {
      return [dict create kind none latches $latches]
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [dict create kind port name [$bterm getName] latches $latches]
      }
    }
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} { set driver $term }
    }
    if {$driver eq ""} {
      return [dict create kind none net [$net getName] latches $latches]
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    set cell [$master getName]
    set pin [[$driver getMTerm] getName]
    if {[$inst findITerm SI] ne "NULL"} {
      return [dict create kind flop inst $inst latches $latches]
    }
    if {[$master isBlock]} {
      return [dict create kind block inst $inst pin $pin latches $latches]
    }
    if {[regexp {^(BUF|INV|HB)} $cell]} {
      set net [[$inst findITerm A] getNet]
      continue
    }
    if {[regexp {^D[HL]Lx} $cell]} {
      lappend latches [$inst getName]
      set net [[$inst findITerm D] getNet]
      continue
    }
    return [dict create kind other inst $inst pin $pin cell $cell latches $latches]
  }
  return [dict create kind none latches $latches]
}

proc describe_source {source} {
  switch [dict get $source kind] {
    none { return "nothing" }
    port { return "port [dict get $source name]" }
    other { return "[[dict get $source inst] getName]/[dict get $source pin] ([dict get $source cell])" }
    default { return "[[dict get $source inst] getName]/[dict get $source pin]" }
  }
}

# Apply a damage case, for the self-test only
if {[info exists ::env(SCAN_DAMAGE)] && $::env(SCAN_DAMAGE) ne ""} {
  puts "damage: $::env(SCAN_DAMAGE)"
  source $::env(SCAN_DAMAGE)
}

# Walk each chain back from its scan output
# Elements are flops or a block's chain, each as {instance cell clock flops lockup_latch}, in shift order.
set indices {}
foreach bterm [$block getBTerms] {
  if {[regexp {^scan_out\[(\d+)\]$} [$bterm getName] -> index]} { lappend indices $index }
}
set indices [lsort -integer $indices]
if {[llength $indices] == 0} {
  fail "the design has no scan_out port"
}

set visited [dict create]
set chains {}
foreach index $indices {
  set scan_in "scan_in\[$index\]"
  set scan_out "scan_out\[$index\]"
  set elements {}
  set latches {}
  set reader $scan_out
  set source [scan_source [[$block findBTerm $scan_out] getNet]]
  set complete 0
  while {1} {
    set latch [join [dict get $source latches] " "]
    lappend latches {*}[dict get $source latches]
    if {[llength $elements]} {
      lset elements 0 4 $latch
    }
    set kind [dict get $source kind]
    if {$kind eq "port"} {
      if {[dict get $source name] eq $scan_in} {
        set complete 1
      } else {
        fail "chain $index: $reader is driven from [dict get $source name], not from $scan_in"
      }
      break
    }

    # Name the element that drives the reader, with its clock and length
    if {$kind eq "flop"} {
      set inst [dict get $source inst]
      set name [$inst getName]
      set key $name
      set cell [[$inst getMaster] getName]
      set clock [clock_root [$inst findITerm CLK]]
      set flops 1
      set next_pin [$inst findITerm SI]
    } elseif {$kind eq "block" && [regexp {^scan_out\[(\d+)\]$} [dict get $source pin] -> inner]} {
      set inst [dict get $source inst]
      set name "[$inst getName] chain $inner"
      set key [$inst getName]/$inner
      set cell [[$inst getMaster] getName]
      set clock ""
      set flops ""
      if {[dict exists $block_chains $cell $inner]} {
        set inner_chain [dict get $block_chains $cell $inner]
        set flops [dict get $inner_chain flops]
        set clock_pin [$inst findITerm [dict get $inner_chain clock]]
        if {$clock_pin ne "NULL"} { set clock [clock_root $clock_pin] }
      } else {
        puts "note: $name ($cell) has no length without its block's table"
      }
      set next_pin [$inst findITerm "scan_in\[$inner\]"]
      if {$next_pin eq "NULL"} {
        fail "chain $index: $name has no scan_in\[$inner\]"
        break
      }
    } else {
      fail "chain $index: $reader is driven by [describe_source $source], not by a flop or a port"
      break
    }

    # Check the clock against the element downstream
    # A link between clocks holds only with a lockup latch, which the chains here never need.
    if {$clock eq ""} {
      fail "chain $index: the clock of $name reaches no port"
    } elseif {[llength $elements]} {
      set downstream [lindex $elements 0]
      set downstream_clock [lindex $downstream 2]
      if {$downstream_clock ne "" && $downstream_clock ne $clock && $latch eq ""} {
        fail "chain $index: [lindex $downstream 0] on $downstream_clock follows $name on $clock with no lockup latch"
      }
    }

    if {[dict exists $visited $key]} {
      fail "chain $index: $name is reached twice, after chain [dict get $visited $key]"
      break
    }
    dict set visited $key $index
    set elements [linsert $elements 0 [list $name $cell $clock $flops ""]]
    set reader "[$inst getName]/[[$next_pin getMTerm] getName]"
    set source [scan_source [$next_pin getNet]]
  }
  if {!$complete} continue

  set clocks {}
  set length 0
  foreach element $elements {
    lassign $element name cell clock flops
    if {$clock ni $clocks} { lappend clocks $clock }
    if {$flops ne ""} { incr length $flops }
  }
  lappend chains [dict create index $index scan_in $scan_in scan_out $scan_out clocks $clocks length $length \
    latches $latches elements $elements]
  puts [format "chain %d: %s to %s, %s, %d flops in %d elements, %d lockup latches" $index $scan_in $scan_out \
    [join $clocks " "] $length [llength $elements] [llength $latches]]
}

# Refuse scan flops that no chain reaches
set orphans {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SI] ne "NULL" && ![dict exists $visited [$inst getName]]} {
    lappend orphans [$inst getName]
  }
}
if {[llength $orphans]} {
  fail "[llength $orphans] scan flops are on no chain, among them [lindex $orphans 0]"
}

if {$failures} {
  puts "FAIL: $failures faults, no description written"
  exit 1
}

# Write the table and the shift order
# A block's chain counts its own flops, and its first and last flop are named through the block's instance.
proc end_flop {element end} {
  global block_chains
  lassign $element name cell clock flops
  if {[regexp {^(\S+) chain (\d+)$} $name -> inst inner] && [dict exists $block_chains $cell $inner]} {
    return "$inst/[dict get $block_chains $cell $inner $end]"
  }
  return $name
}

set design [$block getName]
set table [open $::env(SCAN_TABLE) w]
puts $table "design,chain,scan_in,scan_out,clock,flops,lockup_latches,first,last"
set order [open $::env(SCAN_ORDER) w]
puts $order "design,chain,position,element,cell,clock,flops,lockup_latch"
foreach chain $chains {
  dict with chain {
    puts $table [join [list $design $index $scan_in $scan_out [join $clocks " "] $length [llength $latches] \
      [end_flop [lindex $elements 0] first] [end_flop [lindex $elements end] last]] ,]
    set position 0
    foreach element $elements {
      incr position
      puts $order [join [list $design $index $position {*}$element] ,]
    }
  }
}
close $table
close $order
puts "wrote $::env(SCAN_TABLE) and $::env(SCAN_ORDER)"
