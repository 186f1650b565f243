# Top clock trunk and trees
source flow/common/load.tcl
source flow/common/reports.tcl
source flow/common/scan_order.tcl
source flow/top/clock_root.tcl
source flow/common/hold_mend.tcl
source flow/top/trunk.tcl

load_design
set_wire_parasitics
set_clock_parasitics $::env(CTS_CLOCK_LAYER)
set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*}]
set block [ord::get_db_block]
set db [ord::get_db]
set reports $::env(FLOW_REPORTS)
set corners $::env(FLOW_CORNERS)
set slow [lindex $corners 0]

proc um {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc dbu {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# Make a placed clock buffer driven from a net; returns its output net
proc clock_buffer {master name input x y} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set output [odb::dbNet_create $block ${name}_clock]
  $output setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  $inst setLocation [dbu $x] [dbu $y]
  $inst setPlacementStatus PLACED
  return $output
}

# Put count buffers in series right after a driver pin, taking over all its loads
# The buffers are made in the database directly, because insert_buffer on a clock net stops at EST-0104.
proc pad_after {driver count master prefix} {
  set block [ord::get_db_block]
  lassign [[$driver getInst] getLocation] x y
  for {set index 0} {$index < $count} {incr index} {
    set net [$driver getNet]
    set name ${prefix}_[incr ::pad_count]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    set output [odb::dbNet_create $block ${name}_clock]
    $output setSigType CLOCK
    foreach term [$net getITerms] {
      if {[$term isInputSignal]} {
        $term disconnect
        $term connect $output
      }
    }
    [$inst findITerm A] connect $net
    [$inst findITerm Y] connect $output
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    set driver [$inst findITerm Y]
  }
}
set ::pad_count 0

# Put count buffers in series right before a load pin
proc pad_before {load count master prefix} {
  set block [ord::get_db_block]
  lassign [[$load getInst] getLocation] x y
  for {set index 0} {$index < $count} {incr index} {
    set net [$load getNet]
    set name ${prefix}_[incr ::pad_count]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    set output [odb::dbNet_create $block ${name}_clock]
    $output setSigType CLOCK
    $load disconnect
    [$inst findITerm A] connect $net
    [$inst findITerm Y] connect $output
    $load connect $output
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
}

# Clock sinks below a net, through buffers, inverters and clock gates
proc tree_sinks {net} {
  set sinks {}
  if {$net eq "NULL"} {
    return $sinks
  }
  foreach term [$net getITerms] {
    if {![$term isInputSignal]} continue
    set inst [$term getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV|HB)} $master]} {
      lappend sinks {*}[tree_sinks [[$inst findITerm Y] getNet]]
    } elseif {[string match ICG* $master]} {
      lappend sinks {*}[tree_sinks [[$inst findITerm GCLK] getNet]]
    } else {
      lappend sinks $term
    }
  }
  return $sinks
}

# Clock nets below a net, through clock gates only
proc gated_nets {net} {
  set nets [list $net]
  foreach term [$net getITerms] {
    set inst [$term getInst]
    if {[$term isInputSignal] && [string match ICG* [[$inst getMaster] getName]]} {
      lappend nets {*}[gated_nets [[$inst findITerm GCLK] getNet]]
    }
  }
  return $nets
}

# Mean latency in ps of a list of sink pins at a corner
proc mean_latency {sinks corner} {
  sta::worst_slack_cmd max
  set total 0.0
  set low inf
  set high -inf
  foreach term $sinks {
    set latency [pin_latency $term $corner]
    set total [expr {$total + $latency}]
    set low [expr {min($low, $latency)}]
    set high [expr {max($high, $latency)}]
  }
  return [list [expr {$total / [llength $sinks]}] $low $high]
}

# Find the partitions and the clock roots
set partitions [dict create]
set partition_east 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(TOP_PARTITION) && [regexp {([0-9]+)$} [$inst getName] -> rail]} {
    dict set partitions $rail $inst
    set partition_east [expr {max($partition_east, [um [[$inst getBBox] xMax]])}]
  }
}
proc mux_output {port} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  foreach term [$net getITerms] {
    if {[string match AO22* [[[$term getInst] getMaster] getName]]} {
      return [[[$term getInst] findITerm Y] getNet]
    }
  }
  error "no clock mux behind $port"
}
set core_root [mux_output core_clk]
set cfg_root [mux_output cfg_clk]
set core_mux [[lindex [lmap term [$core_root getITerms] {expr {[$term isOutputSignal] ? $term : [continue]}}] 0] getInst]
lassign [center $core_mux] mux_x mux_y

# Take the SRAM clock pins off the trees
# The tree builder would put them on a macro tree of their own. They are hung on the register trees afterwards.
set sram_pins {}
foreach net [concat [gated_nets $core_root] [gated_nets $cfg_root]] {
  foreach term [$net getITerms] {
    set master [[$term getInst] getMaster]
    if {[$master isBlock] && [$master getName] ne $::env(TOP_PARTITION)} {
      lappend sram_pins $term $net
    }
  }
}
foreach {term net} $sram_pins {
  $term disconnect
}
puts "cts: [expr {[llength $sram_pins] / 2}] SRAM clock pins taken off"

# Sort the core_clk loads by tap
# Partitions and the two regional gates have taps of their own. Other sinks east of the partition row go to the
# east tap, and the rest to the band tap.
set gates [dict create]
foreach {name inst_name} $::env(TRUNK_GATES) {
  dict set gates $inst_name $name
}
set groups [dict create]
foreach term [$core_root getITerms] {
  if {![$term isInputSignal]} continue
  set inst [$term getInst]
  if {[[$inst getMaster] getName] eq $::env(TOP_PARTITION)} {
    regexp {([0-9]+)$} [$inst getName] -> rail
    dict lappend groups rail$rail $term
  } elseif {[dict exists $gates [$inst getName]]} {
    dict lappend groups [dict get $gates [$inst getName]] $term
  } elseif {[lindex [center $inst] 0] > $partition_east} {
    dict lappend groups east $term
  } else {
    dict lappend groups band $term
  }
}
foreach name [dict keys $trunk_plan] {
  if {![dict exists $groups $name]} {
    error "tap $name has no sink"
  }
  puts "cts: tap $name, [llength [dict get $groups $name]] loads"
}

# Lay the trunk
# The root buffer sits beside the clock mux. West and east runs in the south strip have a repeater under each
# partition's core_clk pin, the spine climbs the channel between partitions 3 and 4 unbuffered, since the channel
# has no rows, and a run along the foot of the band reaches the bank and match gates.
set trunk_master $::env(TRUNK_BUFFER)
set tap_master $::env(TRUNK_TAP_BUFFER)
set core [$block getCoreArea]
set strip_y [expr {[um [$core yMin]] + 3.0}]
set partition_top [um [[[dict get $partitions 0] getBBox] yMax]]
set partition_foot [um [[[dict get $partitions 0] getBBox] yMin]]
set band_y [expr {$partition_top + 1.5}]
set spine_x [expr {([um [[[dict get $partitions 3] getBBox] xMax]] + [um [[[dict get $partitions 4] getBBox] xMin]]) / 2}]
set root_net [clock_buffer $::env(TRUNK_ROOT_BUFFER) trunk_root $core_root $mux_x $strip_y]

# Make a tap buffer and move its loads onto its output
proc make_tap {name input x y} {
  upvar groups groups tap_master tap_master
  set output [clock_buffer $tap_master trunk_tap_$name $input $x $y]
  foreach term [dict get $groups $name] {
    $term disconnect
    $term connect $output
  }
  return $output
}

# Lay repeaters from x0 to x1 at y, at most one segment apart; returns the last output net
proc lay_run {input x0 x1 y prefix} {
  upvar trunk_master trunk_master
  set count [expr {max(1, int(ceil(abs($x1 - $x0) / $::env(TRUNK_SEGMENT_UM))))}]
  set step [expr {($x1 - $x0) / double($count)}]
  for {set index 1} {$index <= $count} {incr index} {
    set input [clock_buffer $trunk_master ${prefix}_$index $input [expr {$x0 + $index * $step}] $y]
  }
  return $input
}

# Partition runs
foreach {side rails} {west {3 2 1 0} east {4 5 6 7}} {
  set net $root_net
  foreach rail $rails {
    set pin_box [[[dict get $partitions $rail] findITerm core_clk] getBBox]
    set pin_x [um [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
    set net [clock_buffer $trunk_master trunk_${side}_$rail $net $pin_x $strip_y]
    make_tap rail$rail $net $pin_x [expr {$partition_foot - 1.5}]
  }
  dict set run_end $side [list $net $pin_x]
}

# East run to the east-end sinks
set east_x 0.0
foreach term [dict get $groups east] {
  set east_x [expr {$east_x + [lindex [center [$term getInst]] 0]}]
}
set east_x [expr {$east_x / [llength [dict get $groups east]]}]
lassign [dict get $run_end east] net pin_x
set net [lay_run $net $pin_x $east_x $strip_y trunk_east_end]
make_tap east $net $east_x [expr {$strip_y + 1.0}]

# Spine and band run
set spine_net [clock_buffer $trunk_master trunk_spine $root_net $spine_x [expr {$strip_y + 2.0}]]
set north_net [clock_buffer $trunk_master trunk_north $spine_net $spine_x $band_y]
make_tap band $north_net $spine_x [expr {$band_y + 1.0}]
set net $north_net
set run_x $spine_x
foreach name {banks match} {
  set gate [[lindex [dict get $groups $name] 0] getInst]
  lassign [center $gate] gate_x gate_y
  set net [lay_run $net $run_x $gate_x $band_y trunk_$name]
  make_tap $name $net [expr {$gate_x - 2.0}] $gate_y
  set run_x $gate_x
}
global_connect
detailed_placement
estimate_parasitics -placement

# Give the band and east trees one root each
# A tap is measured at its one load, and the tree builder would split a tap net between registers and gates.
foreach name {band east} {
  pad_after [[$block findInst trunk_tap_$name] findITerm Y] 1 $::env(CTS_ROOT_BUFFER) trunk_local_$name
}

# Split the band into sectors along its length
# One tree over the whole 520 um band came out 386 ps deep, against 300 planned. Each sector gets a root buffer at
# the centre of its sinks, with about equal numbers of sinks, so that its tree spans a quarter of the band.
set band_root [[[dict get [trunk_taps] band] getInst] findITerm Y]
set loads {}
set total 0
foreach term [[$band_root getNet] getITerms] {
  if {![$term isInputSignal]} continue
  set inst [$term getInst]
  set weight [expr {[string match ICG* [[$inst getMaster] getName]] ? max(1, [llength [tree_sinks [[$inst findITerm GCLK] getNet]]]) : 1}]
  lappend loads [list [lindex [center $inst] 0] [lindex [center $inst] 1] $weight $term]
  incr total $weight
}
set loads [lsort -real -index 0 $loads]
set sectors $::env(BAND_SECTORS)
set sector 0
set taken 0
set members [dict create]
foreach load $loads {
  if {$taken >= ($sector + 1) * $total / double($sectors) && $sector < $sectors - 1} {
    incr sector
  }
  dict lappend members $sector $load
  incr taken [lindex $load 2]
}
dict for {sector group} $members {
  set sum_x 0.0
  set sum_y 0.0
  set weight 0
  foreach load $group {
    lassign $load x y count
    set sum_x [expr {$sum_x + $x * $count}]
    set sum_y [expr {$sum_y + $y * $count}]
    incr weight $count
  }
  set output [clock_buffer $::env(CTS_ROOT_BUFFER) band_sector_$sector [$band_root getNet] \
    [expr {$sum_x / $weight}] [expr {$sum_y / $weight}]]
  foreach load $group {
    set term [lindex $load 3]
    $term disconnect
    $term connect $output
  }
  puts [format "cts: band sector %d, %d loads, %d sinks, root at %.1f %.1f um" $sector [llength $group] $weight \
    [expr {$sum_x / $weight}] [expr {$sum_y / $weight}]]
}
global_connect
detailed_placement
estimate_parasitics -placement

# Build the local trees
# Each tree gets a clock of its own at its root, so that the tree builder balances the gated branches below it and
# leaves the trunk alone. The functional constraints are read once the trees stand.
set tree_roots [list [[[dict get [trunk_taps] east] getInst] findITerm Y]]
foreach name {banks match} {
  lappend tree_roots [[[dict get [trunk_taps] $name] getInst] findITerm GCLK]
}
for {set sector 0} {$sector < $sectors} {incr sector} {
  lappend tree_roots [[$block findInst band_sector_$sector] findITerm Y]
}
set cfg_driver [lindex [lmap term [$cfg_root getITerms] {expr {[$term isOutputSignal] ? $term : [continue]}}] 0]
lappend tree_roots $cfg_driver
set index 0
foreach root $tree_roots {
  create_clock -name local_[incr index] -period 1000 [get_pins "[[$root getInst] getName]/[[$root getMTerm] getName]"]
}
clock_tree_synthesis -buf_list $::env(CTS_BUFFERS) -root_buf $::env(CTS_ROOT_BUFFER) -sink_clustering_enable \
  -dont_use_dummy_load
delete_clock [get_clocks local_*]
set ::flow_scan_enable_free 1
read_constraints $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_tree $reports/cts_tree_built.txt

# Stitch the chains again, leaf by leaf of the trees
# Links between flops on one leaf need no hold buffer, and only the links between leaves are left to repair.
set domains [scan_domains]
set chains {}
foreach {index root} $::env(SCAN_CHAINS) {
  set chain [order_by_clock_leaf [dict get $domains $root] $::env(SCAN_STRIP_UM)]
  set chain [anchor_chain_ends $chain $index $::env(SCAN_SYNC_FIRST)]
  set last_output [link_chain $chain [scan_head_net $index]]
  set end_cell [$block findInst scan_out_driver_$index]
  [$end_cell findITerm A] disconnect
  [$end_cell findITerm A] connect $last_output
  lappend chains $index $root $chain [[$end_cell getMaster] getName]
  puts "scan: chain $index on $root, [llength $chain] flops, last [[lindex $chain end] getName]"
}
puts "scan: removed [remove_idle_buffers] buffers left idle by the new links"
write_chain_report $reports/scan_chains.txt $chains

# Measure a branch below its tap: mean, earliest and latest sink from the tap, and the sink count
proc branch_latency {tap root} {
  sta::worst_slack_cmd max
  set start [pin_latency [dict get [trunk_taps] $tap] $::slow]
  set sinks [tree_sinks [$root getNet]]
  lassign [mean_latency $sinks $::slow] mean low high
  return [list [expr {$mean - $start}] [expr {$low - $start}] [expr {$high - $start}] [llength $sinks]]
}

# Clock gates directly on a tree, through buffers
proc tree_gates {net} {
  set gates {}
  if {$net eq "NULL"} {
    return $gates
  }
  foreach term [$net getITerms] {
    if {![$term isInputSignal]} continue
    set inst [$term getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV|HB)} $master]} {
      lappend gates {*}[tree_gates [[$inst findITerm Y] getNet]]
    } elseif {[string match ICG* $master]} {
      lappend gates $inst
    }
  }
  return $gates
}

# Bring each gated branch of a tree to the mean of the whole tree
# The tree builder balances gated branches to within about 60 ps. An early branch gets delay buffers after its
# gate, and a late one is fed from the net above its own whose arrival comes nearest to cancelling the difference.
proc balance_gates {root corner step} {
  set mean [lindex [mean_latency [tree_sinks [$root getNet]] $corner] 0]
  set padded 0
  set moves {}
  foreach gate [tree_gates [$root getNet]] {
    set sinks [tree_sinks [[$gate findITerm GCLK] getNet]]
    if {![llength $sinks]} continue
    set late [expr {[lindex [mean_latency $sinks $corner] 0] - $mean}]
    if {$late < -$step} {
      set count [expr {int(round(-$late / $step))}]
      pad_after [$gate findITerm GCLK] $count $::env(TRUNK_DELAY_BUFFER) gate_delay
      incr padded $count
      continue
    }
    if {$late < 2 * $step} continue
    set clock_pin [$gate findITerm CLK]
    set wanted [expr {[pin_latency $clock_pin $corner] - $late}]
    set net [$clock_pin getNet]
    set best ""
    while {1} {
      set driver ""
      foreach term [$net getITerms] {
        if {[$term isOutputSignal]} { set driver $term }
      }
      if {$driver eq "" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} break
      set arrival [pin_latency $driver $corner]
      if {$best eq "" || abs($arrival - $wanted) < $best_miss} {
        set best $net
        set best_miss [expr {abs($arrival - $wanted)}]
      }
      if {$driver eq $root} break
      set net [[[$driver getInst] findITerm A] getNet]
    }
    if {$best ne "" && $best ne [$clock_pin getNet]} {
      lappend moves $clock_pin $best
    }
  }
  foreach {clock_pin net} $moves {
    $clock_pin disconnect
    $clock_pin connect $net
  }
  estimate_parasitics -placement
  return [list $padded [expr {[llength $moves] / 2}]]
}

# The branches below the taps, each with the pin where it is lengthened
set branches [list east [[[dict get [trunk_taps] east] getInst] findITerm Y]]
foreach name {banks match} {
  lappend branches $name [[[dict get [trunk_taps] $name] getInst] findITerm GCLK]
}
for {set sector 0} {$sector < $sectors} {incr sector} {
  lappend branches band [[$block findInst band_sector_$sector] findITerm Y]
}

# Balance the gates in each branch
set means [dict create]
foreach {name root} $branches {
  set label "$name [[$root getInst] getName]"
  lassign [branch_latency $name $root] latency low high count
  puts [format "cts: branch %s as built, %d sinks, %.1f ps below its tap (%.1f to %.1f)" $label $count $latency $low $high]
  for {set round 0} {$round < 2} {incr round} {
    lassign [balance_gates $root $slow 10.0] padded moved
    puts "cts: branch $label, $padded delay buffers after gates, $moved gates moved up"
    if {!$padded && !$moved} break
  }
  dict set means $root [lindex [branch_latency $name $root] 0]
}

# Lengthen every branch to the latest one, and at least to the partition's latency below its tap
# A branch that comes out deeper than planned raises the target for all, which keeps the skew down at the cost of
# insertion. The delay of one buffer is learnt from the second one, since the first also unloads the driver above
# it, and the rest follow in steps.
set target [tcl::mathfunc::max $::env(CTS_LOCAL_LATENCY) {*}[dict values $means]]
puts [format "cts: local trees lengthened to %.1f ps below their taps" $target]
set delay_master $::env(TRUNK_DELAY_BUFFER)
foreach {name root} $branches {
  set latency [dict get $means $root]
  set added 0
  set step 0.0
  for {set round 0} {$round < 5 && abs($target - $latency) > max(5.0, $step / 2)} {incr round} {
    if {$latency > $target} break
    set more [expr {$round < 2 ? 1 : max(1, int(round(($target - $latency) / $step)))}]
    pad_after $root $more $delay_master trunk_delay_$name
    incr added $more
    estimate_parasitics -placement
    lassign [branch_latency $name $root] padded low high count
    if {$round > 0} {
      set step [expr {max(3.0, ($padded - $latency) / $more)}]
    }
    set latency $padded
  }
  lassign [branch_latency $name $root] latency low high count
  puts [format "cts: branch %s %s, %d delay buffers, %.1f ps below its tap (%.1f to %.1f)" $name \
    [[$root getInst] getName] $added $latency $low $high]
}

# Hang the SRAM clock pins on their register trees, ahead of the registers
# Each pin goes to the buffer of its own tree whose output is nearest the planned arrival, counting about 0.1 ps a
# micrometre of wire, so that the macros' 50 ps hold costs at most one buffer an input.
set advance $::env(CTS_SRAM_ADVANCE)
proc tree_buffers {net} {
  set buffers {}
  if {$net eq "NULL"} {
    return $buffers
  }
  foreach term [$net getITerms] {
    if {![$term isInputSignal]} continue
    set inst [$term getInst]
    if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
      lappend buffers $inst {*}[tree_buffers [[$inst findITerm Y] getNet]]
    }
  }
  return $buffers
}
set sram_targets [dict create]
foreach {term net} $sram_pins {
  set net_name [$net getName]
  if {![dict exists $sram_targets $net_name]} {
    lassign [mean_latency [tree_sinks $net] $slow] mean
    set candidates {}
    foreach buffer [tree_buffers $net] {
      lappend candidates $buffer [pin_latency [$buffer findITerm Y] $slow]
    }
    dict set sram_targets $net_name [list [expr {$mean - $advance}] $candidates]
  }
  lassign [dict get $sram_targets $net_name] target candidates
  lassign [center [$term getInst]] sram_x sram_y
  set pin_box [$term getBBox]
  set pin_x [um [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
  set pin_y [um [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]
  set best ""
  foreach {buffer latency} $candidates {
    lassign [center $buffer] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    set score [expr {abs($latency + 0.1 * $distance - $target) + 0.05 * $distance}]
    if {$best eq "" || $score < $best_score} {
      set best $buffer
      set best_score $score
    }
  }
  if {$best eq ""} {
    $term connect $net
  } else {
    $term connect [[$best findITerm Y] getNet]
  }
}
estimate_parasitics -placement
sta::worst_slack_cmd max
set sram_report [open $reports/cts_sram_clocks.txt w]
puts $sram_report [format "%-56s %-6s %10s %10s" pin corner target_ps driver_ps]
foreach {term net} $sram_pins {
  set target [lindex [dict get $sram_targets [$net getName]] 0]
  set driver [lindex [lmap load [[$term getNet] getITerms] {expr {[$load isOutputSignal] ? $load : [continue]}}] 0]
  set measured [pin_latency $driver $slow]
  puts $sram_report [format "%-56s %-6s %10.1f %10.1f" "[[$term getInst] getName]/[[$term getMTerm] getName]" $slow \
    $target $measured]
}
close $sram_report
puts "cts: [expr {[llength $sram_pins] / 2}] SRAM clock pins hung on their trees"

# Bring every tap to its plan
# Delay buffers go in front of a tap buffer until the tap is within half a buffer's delay of its plan. The parasitics
# of the new nets are estimated before each measurement.
set plan_step 0.0
for {set round 0} {$round < 3} {incr round} {
  set latencies [tap_latencies $slow]
  set padded 0
  dict for {name by_corner} $latencies {
    set miss [expr {[dict get $trunk_plan $name $slow] - [dict get $by_corner $slow]}]
    set step [expr {$plan_step > 0 ? $plan_step : 15.0}]
    set count [expr {int(round($miss / $step))}]
    if {$count > 0} {
      pad_before [[$block findInst trunk_tap_$name] findITerm A] $count $delay_master trunk_delay_$name
      incr padded $count
    }
    dict set before $name [dict get $by_corner $slow]
    dict set counts $name $count
  }
  if {!$padded} break
  estimate_parasitics -placement
  set after [tap_latencies $slow]
  set steps {}
  dict for {name count} $counts {
    if {$count > 0} {
      lappend steps [expr {([dict get $after $name $slow] - [dict get $before $name]) / $count}]
    }
  }
  set plan_step [expr {[tcl::mathop::+ {*}$steps] / [llength $steps]}]
  puts [format "cts: round %d, %d delay buffers in front of taps, %.1f ps each" $round $padded $plan_step]
}

report_taps $reports/cts_taps_placed.txt $corners

# Balance cfg_clk with the east tap's sinks
# Both clocks leave the same PLL edge-aligned, so their registers' mean arrivals are matched from their pins.
set east_mean [lindex [mean_latency [tree_sinks [[[$block findInst trunk_tap_east] findITerm Y] getNet]] $slow] 0]
set cfg_driver [lindex [lmap term [$cfg_root getITerms] {expr {[$term isOutputSignal] ? $term : [continue]}}] 0]
set cfg_mean [lindex [mean_latency [tree_sinks $cfg_root] $slow] 0]
set added 0
set step 0.0
for {set round 0} {$round < 5 && $cfg_mean < $east_mean - max(5.0, $step / 2)} {incr round} {
  set more [expr {$round < 2 ? 1 : max(1, int(round(($east_mean - $cfg_mean) / $step)))}]
  pad_after $cfg_driver $more $delay_master cfg_delay
  incr added $more
  estimate_parasitics -placement
  set mean [lindex [mean_latency [tree_sinks $cfg_root] $slow] 0]
  if {$round > 0} {
    set step [expr {max(3.0, ($mean - $cfg_mean) / $more)}]
  }
  set cfg_mean $mean
}
puts [format "cts: cfg_clk, %d delay buffers, mean %.1f ps against %.1f at the east tap's sinks" $added $cfg_mean $east_mean]
global_connect
detailed_placement
estimate_parasitics -placement
report_clock_tree $reports/cts_tree_balanced.txt

# Read the constraints again with the trees built
# Port budgets now count from each clock's mean arrival at its registers.
set ::clock_tree_built 1
read_constraints $::env(FLOW_SDC)
estimate_parasitics -placement
report_corner_slack $reports/cts_slack_before_repair.txt

# Repair slew and capacitance, then setup and hold at both corners
repair_design
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(REPAIR_SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(REPAIR_HOLD_MARGIN) -max_buffer_percent 40
estimate_parasitics -placement
mend_hold cts_hold $::env(HOLD_BUFFER) 6 -placement 60
global_connect
detailed_placement
optimize_mirroring
check_placement -verbose

# Report the trunk, the trees and the timing
estimate_parasitics -placement
report_taps $reports/cts_taps.txt $corners
report_clock_tree $reports/cts_tree.txt
report_corner_slack $reports/cts_slack.txt
report_clock_timing $reports/cts_timing.txt
report_cells $reports/cts_cells.txt
utl::teeFileBegin $reports/cts_area.txt
report_design_area
utl::teeFileEnd

save_stage
