# Top clock trunk and trees
source flow/common/load.tcl
source flow/common/reports.tcl
source flow/common/scan_order.tcl
source flow/top/clock_root.tcl
source flow/common/hold_mend.tcl
source flow/top/trunk.tcl
source flow/top/clock_keep.tcl

load_design
set_wire_parasitics
set_clock_parasitics $::env(CTS_CLOCK_LAYER)
# Clock wires as extracted
# M5's estimate (19.3 ohm and 0.172 fF a micrometre) put every tap of top-13 within 14.1 ps of its plan at this
# stage, and 31.9 to 76.4 ps before it on the extracted routes. The trunk routes on M4 and M5 as estimated, at
# 19.3 ohm a micrometre, but its extracted nets hold 0.08 to 0.19 fF a micrometre, 0.13 on the mean of its seven
# long nets (804 um): the estimate's capacitance is a third too high. CTS_CLOCK_RC gives the clock wires that
# resistance and capacitance (kohm and fF a micrometre) for this stage.
if {[info exists ::env(CTS_CLOCK_RC)] && $::env(CTS_CLOCK_RC) ne ""} {
  lassign $::env(CTS_CLOCK_RC) clock_r clock_c
  set_wire_rc -clock -resistance $clock_r -capacitance $clock_c
  puts "cts: clock wires at $clock_r kohm and $clock_c fF a micrometre"
}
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
# Each half of the south strip is a two-level tree from a hub at the middle of its four partition pins to a tap
# buffer under each pin, and each half has a root buffer of its own beside the clock mux. The runs to the hubs have
# repeaters at most TRUNK_SEGMENT_UM apart, so that both halves have the same stages: in top-12 one root drove all
# four runs and the east hub stood 161 um away in one segment against 106 um in the west, and the east taps came
# 28 ps after the west ones. A root midway between the hubs was tried and put every tap later, from the wire
# between the clock mux and the root. The east tap has a run of its own: hung on the east hub in top-07, it loaded
# that hub, and partitions 4 to 7 came out 34 to 44 ps later than partitions 0 to 3. The spine climbs the channel
# between partitions 3 and 4 unbuffered, since the channel has no rows, to one buffer at the foot of the band. That
# buffer feeds the band tap and the taps of the two regional gates, which stand beside it, so that each gated tree
# starts at the trunk and not at the far end of a run.
set trunk_master $::env(TRUNK_BUFFER)
set tap_master $::env(TRUNK_TAP_BUFFER)
set segment $::env(TRUNK_SEGMENT_UM)
set core [$block getCoreArea]
set strip_y [expr {[um [$core yMin]] + 3.0}]
set partition_top [um [[[dict get $partitions 0] getBBox] yMax]]
set partition_foot [um [[[dict get $partitions 0] getBBox] yMin]]
set band_y [expr {$partition_top + 1.5}]
set spine_x [expr {([um [[[dict get $partitions 3] getBBox] xMax]] + [um [[[dict get $partitions 4] getBBox] xMin]]) / 2}]
set roots [dict create]
foreach side {west east} {
  dict set roots $side [clock_buffer $::env(TRUNK_ROOT_BUFFER) trunk_root_$side $core_root $mux_x $strip_y]
}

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

# Carry a net from x0 to x1 at y with repeaters at most one segment apart, the last one at x1
proc lay_run {input x0 x1 y prefix} {
  upvar trunk_master trunk_master segment segment
  set count [expr {max(1, int(ceil(abs($x1 - $x0) / $segment)))}]
  set step [expr {($x1 - $x0) / double($count)}]
  for {set index 1} {$index <= $count} {incr index} {
    set input [clock_buffer $trunk_master ${prefix}_$index $input [expr {$x0 + $index * $step}] $y]
  }
  return $input
}

# Partition halves
# Each hub drives a buffer between each pair of pins, which drives the pair's taps. A hub that drove its four taps
# directly put them 10 to 20 ps later.
foreach {side rails} {west {0 1 2 3} east {4 5 6 7}} {
  set pins [dict create]
  foreach rail $rails {
    set pin_box [[[dict get $partitions $rail] findITerm core_clk] getBBox]
    dict set pins $rail [um [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
  }
  set hub_x [expr {[tcl::mathop::+ {*}[dict values $pins]] / 4.0}]
  set hub_net [lay_run [dict get $roots $side] $mux_x $hub_x $strip_y trunk_$side]
  foreach {first second} $rails {
    set pair_x [expr {([dict get $pins $first] + [dict get $pins $second]) / 2}]
    set pair_net [clock_buffer $trunk_master trunk_pair_$first$second $hub_net $pair_x $strip_y]
    foreach rail [list $first $second] {
      make_tap rail$rail $pair_net [dict get $pins $rail] [expr {$partition_foot - 1.5}]
    }
  }
}

# East end
set east_x 0.0
foreach term [dict get $groups east] {
  set east_x [expr {$east_x + [lindex [center [$term getInst]] 0]}]
}
set east_x [expr {$east_x / [llength [dict get $groups east]]}]
set east_net [lay_run [dict get $roots east] $mux_x [expr {$east_x - $segment / 2}] $strip_y trunk_east_end]
make_tap east $east_net $east_x [expr {$strip_y + 1.0}]

# Spine, band tap and the regional gates beside it
set north_net [clock_buffer $trunk_master trunk_north [dict get $roots west] $spine_x $band_y]
make_tap band $north_net $spine_x [expr {$band_y + 1.0}]
set offset -4.0
foreach name {banks match} {
  set gate [[lindex [dict get $groups $name] 0] getInst]
  $gate setLocation [dbu [expr {$spine_x + $offset}]] [dbu [expr {$band_y + 2.0}]]
  $gate setPlacementStatus PLACED
  make_tap $name $north_net [expr {$spine_x + $offset}] [expr {$band_y + 1.0}]
  set offset [expr {-$offset}]
}

# Give the band and east trees one root each
# A tap is measured at its one load, and the tree builder would split a tap net between registers and gates.
foreach name {band east} {
  pad_after [[$block findInst trunk_tap_$name] findITerm Y] 1 $::env(CTS_ROOT_BUFFER) trunk_local_$name
}
global_connect
detailed_placement
estimate_parasitics -placement

# Move the inferred clock gates to their registers
# A gate placed by its enable logic drives its registers over a long net, and the tree builder then lengthens the
# free branches of its tree to the gated ones: top-12's band sectors came out up to 407 ps below their tap against
# 340. Each inferred gate goes to the centre of the registers that it feeds, so that its branch is short.
set moved 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]] || [dict exists $gates [$inst getName]]} continue
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach term [[[$inst findITerm GCLK] getNet] getITerms] {
    if {![$term isInputSignal]} continue
    lassign [center [$term getInst]] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    incr count
  }
  if {!$count} continue
  $inst setLocation [dbu [expr {$sum_x / $count}]] [dbu [expr {$sum_y / $count}]]
  $inst setPlacementStatus PLACED
  incr moved
}
global_connect
detailed_placement
estimate_parasitics -placement
puts "cts: $moved inferred clock gates moved to the centre of their registers"

# Split the band into sectors along its length
# One tree over the whole 520 um band came out 386 ps deep, and one of four sectors still 390 ps, against 340 at
# the partitions' registers. Each sector gets a root buffer at the centre of its sinks, with about equal numbers of
# sinks, and a feed buffer of its own beside the band's root: in top-09 the root drove all six sector roots, up to
# 155 um away, over one net, and the farthest came 101.5 ps after it at SS.
set band_root [[[dict get [trunk_taps] band] getInst] findITerm Y]
lassign [center [$band_root getInst]] band_root_x band_root_y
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
  set feed [clock_buffer $::env(TRUNK_BUFFER) band_feed_$sector [$band_root getNet] $band_root_x $band_root_y]
  set output [clock_buffer $::env(CTS_ROOT_BUFFER) band_sector_$sector $feed \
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

# Split the wide leaves
# Below a clock gate whose few registers lie far apart, the tree builder drives them all from one or two buffers:
# in top-10, 14 registers of the crossbar's stage 3 below one gate hung on two BUFx12f whose nets spanned 222 um,
# and sign-off read 238 ps of clock slew at TT against 60 on 65 such pins. Each leaf net whose loads span
# more than CTS_LEAF_SPAN_UM along x or y is cut into groups no wider than half that. The leaf's driver moves to
# the first group and each other group gets a copy of it (a buffer or a clock gate) at its middle, fed like the
# original, so that every register keeps its depth. A new buffer stage in front of each group, as until top-13's
# first clock stage, put those registers 40 to 50 ps after the rest of their tree.
# A leaf's loads are its registers and the clock gates and buffers that it feeds: on a trial clock stage of top-20,
# leaves of the band's sectors fed clock gates 250 to 496 um apart, since the tree builder clusters gates with
# registers, and a register's leaf that counted its registers alone was never split.
# A leaf buffer that stands more than CTS_LEAF_REACH_UM from the middle of its loads moves there. The tree builder
# puts the buffers of a gated subtree on the branch points of its own tree, which can lie far from the registers
# when they sit in a few distant groups: on that trial, a BUFx12f drove 11 registers within 20 um of each other
# from 73 um away, and the estimate read 107.6 ps of slew at TT at their clock pins. top-19's sign-off read up to
# 159.2 ps at such registers on the extraction. The buffer's own input wire grows by as much, and carries one
# pin instead of the registers.
proc leaf_nets {net} {
  set nets {}
  set sinks 0
  foreach term [$net getITerms] {
    if {![$term isInputSignal]} continue
    set inst [$term getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV|HB)} $master]} {
      lappend nets {*}[leaf_nets [[$inst findITerm Y] getNet]]
    } elseif {[string match ICG* $master]} {
      lappend nets {*}[leaf_nets [[$inst findITerm GCLK] getNet]]
      incr sinks
    } elseif {![[$inst getMaster] isBlock]} {
      incr sinks
    }
  }
  if {$sinks} {
    lappend nets $net
  }
  return $nets
}
proc clock_gate_copy {gate name x y} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [$gate getMaster] $name]
  foreach pin {CLK ENA SE} {
    [$inst findITerm $pin] connect [[$gate findITerm $pin] getNet]
  }
  set output [odb::dbNet_create $block ${name}_clock]
  $output setSigType CLOCK
  [$inst findITerm GCLK] connect $output
  $inst setLocation [dbu $x] [dbu $y]
  $inst setPlacementStatus PLACED
  return $output
}
proc split_leaf {net span master reach} {
  set loads {}
  foreach term [$net getITerms] {
    if {![$term isInputSignal]} continue
    set inst [$term getInst]
    if {[[$inst getMaster] isBlock]} continue
    lassign [center $inst] x y
    lappend loads [list $x $y $term]
  }
  if {![llength $loads]} {
    return 0
  }
  set driver [lindex [lmap term [$net getITerms] {expr {[$term isOutputSignal] ? $term : [continue]}}] 0]
  if {$driver eq ""} {
    return 0
  }
  set source [$driver getInst]
  set source_master [[$source getMaster] getName]
  set xs [lmap load $loads {lindex $load 0}]
  set ys [lmap load $loads {lindex $load 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {max($width, $height) <= $span} {
    if {![regexp {^(BUF|INV)} $source_master]} {
      return 0
    }
    set cx [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set cy [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    lassign [center $source] sx sy
    if {abs($sx - $cx) + abs($sy - $cy) <= $reach} {
      return 0
    }
    $source setLocation [dbu $cx] [dbu $cy]
    incr ::leaf_moved
    return 0
  }
  set axis [expr {$width >= $height ? 0 : 1}]
  set groups {}
  set group {}
  foreach load [lsort -real -index $axis $loads] {
    if {[llength $group] && [lindex $load $axis] - [lindex $group 0 $axis] > $span / 2.0} {
      lappend groups $group
      set group {}
    }
    lappend group $load
  }
  lappend groups $group
  set first 1
  foreach group $groups {
    set cx [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 0}]] / [llength $group]}]
    set cy [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]] / [llength $group]}]
    if {$first} {
      set first 0
      $source setLocation [dbu $cx] [dbu $cy]
      continue
    }
    if {[regexp {^(BUF|INV)} $source_master]} {
      set output [clock_buffer $source_master leaf_split_[incr ::leaf_split_count] [[$source findITerm A] getNet] $cx $cy]
    } elseif {[string match ICG* $source_master]} {
      set output [clock_gate_copy $source leaf_split_[incr ::leaf_split_count] $cx $cy]
    } else {
      set output [clock_buffer $master leaf_split_[incr ::leaf_split_count] $net $cx $cy]
    }
    foreach load $group {
      set term [lindex $load 2]
      $term disconnect
      $term connect $output
    }
  }
  return [llength $groups]
}
set ::leaf_split_count 0
set ::leaf_moved 0
set split_nets 0
foreach root $tree_roots {
  foreach net [leaf_nets [$root getNet]] {
    # A tree's root net stays as the trunk and the sectors laid it.
    if {$net eq [$root getNet]} continue
    if {[split_leaf $net $::env(CTS_LEAF_SPAN_UM) $::env(CTS_LEAF_BUFFER) $::env(CTS_LEAF_REACH_UM)]} {
      incr split_nets
    }
  }
}
global_connect
detailed_placement
puts "cts: $split_nets leaf nets wider than $::env(CTS_LEAF_SPAN_UM) um split behind $::leaf_split_count buffers"
puts "cts: $::leaf_moved leaf buffers more than $::env(CTS_LEAF_REACH_UM) um from the middle of their loads moved there"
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

# Clock gates directly on a tree, through buffers
proc tree_gates {net} {
  return [tree_walk $net 1]
}

# The branches below the taps, each with the pin where it is lengthened
set branches [list east [[[dict get [trunk_taps] east] getInst] findITerm Y]]
foreach name {banks match} {
  lappend branches $name [[[dict get [trunk_taps] $name] getInst] findITerm GCLK]
}
for {set sector 0} {$sector < $sectors} {incr sector} {
  lappend branches band [[$block findInst band_sector_$sector] findITerm Y]
}

# Mean latency of each branch below its tap, in one timing update
proc branch_latencies {} {
  sta::worst_slack_cmd max
  set result [dict create]
  foreach {tap root} $::branches {
    set start [pin_latency [dict get [trunk_taps] $tap] $::slow]
    lassign [mean_latency [tree_sinks [$root getNet]] $::slow] mean low high
    dict set result $root [list [expr {$mean - $start}] [expr {$low - $start}] [expr {$high - $start}]]
  }
  return $result
}

# Bring early gated branches up to the mean of their tree
# The tree builder balances gated branches to within about 60 ps. A branch more than one delay buffer early gets
# delay buffers in front of its gate's clock pin, all branches in one pass from one timing update, at most
# CTS_GATE_PAD_MAX of them: on top-13 a gate that the tree builder had cloned (clone_1__100075_) got six, and its
# three registers ended at 699 ps against a mean of 579. With them after
# the gate instead, the gate's own clock stayed early and its enable lost the difference: top-07's first trial
# met the trees but left 1,285 endpoints short of setup, most of them clock-gate enables 170 to 200 ps early.
set delay_master $::env(TRUNK_DELAY_BUFFER)
set delay_step $::env(TRUNK_DELAY_STEP)
sta::worst_slack_cmd max
set padded 0
foreach {name root} $branches {
  set mean [lindex [mean_latency [tree_sinks [$root getNet]] $slow] 0]
  foreach gate [tree_gates [$root getNet]] {
    set sinks [tree_sinks [[$gate findITerm GCLK] getNet]]
    if {![llength $sinks]} continue
    set early [expr {$mean - [lindex [mean_latency $sinks $slow] 0]}]
    set count [expr {min(int(round($early / $delay_step)), $::env(CTS_GATE_PAD_MAX))}]
    if {$count > 0} {
      pad_before [$gate findITerm CLK] $count $delay_master gate_delay
      incr padded $count
    }
  }
}
estimate_parasitics -placement
puts "cts: $padded delay buffers after early clock gates"

# Lengthen every branch to the sink target below its tap's plan
# Each branch is brought to CTS_SINK_TARGET less its tap's planned latency, the depth that puts its registers with
# the partitions' registers. Delay buffers go in at the branch root, first by the planned step of one buffer and
# then once more by the step that the first round showed. A branch deeper than its target is left as built.
# They go in front of the root's input, so that each drives one buffer's pin and the root still drives its tree.
# Put after the root, the last of them drove the whole tree's first net: in top-15 each band sector got one to three
# and came out 16.8 to 30.4 ps deeper than its target (band sector 5's one BUFx2 took 47.8 ps at a 72.4 ps slew and
# slowed the tree's first buffer from about 25 to 43.8 ps), so every sector ended 16 to 30 ps after the match
# unit's branch, and the clock stage read 105.9 ps of skew: 4,150 registers at 520 to 550 ps, 8,600 at 560 to 600.
proc branch_root_input {root} {
  set inst [$root getInst]
  foreach name {A CLK} {
    set term [$inst findITerm $name]
    if {$term ne "NULL"} {
      return $term
    }
  }
  error "branch root [$inst getName] has no clock input"
}

# Read each branch's tree on the global routes
# The clock wires' estimate here (CTS_CLOCK_RC) is the extracted trunk's, whose long nets run on M4 and M5. The
# trees below the branch roots route their short nets lower, and on top-15's extracted routes they came out 4 to
# 40 ps deeper than this stage had read them (band sectors 3.9 to 30.4 ps, the banks' gate 40.5, the match unit's
# gate 19.4), while the global routes had read the same trees within 0 to 17 ps of the extraction, save band
# sector 5's (28). From the root's input up, the global routes read the long feeds 30 to 44 ps slower than the
# extraction, and this stage's estimate within 4 ps. So each branch's tree below its root's input is read once on
# a global route of the whole level, its excess over this stage's estimate is taken off the branch's target, and
# the delay buffers in front of the root, which sit on the estimated part, make up the rest. The east branch has
# no root below its tap and keeps its target; top-15's estimate had read it 6.9 ps deep.
proc below_root_depths {} {
  sta::worst_slack_cmd max
  set result [dict create]
  foreach {tap root} $::branches {
    if {$tap eq "east"} continue
    set start [pin_latency [branch_root_input $root] $::slow]
    set mean [lindex [mean_latency [tree_sinks [$root getNet]] $::slow] 0]
    dict set result $root [expr {$mean - $start}]
  }
  return $result
}
set estimated_depths [below_root_depths]
foreach {layer adjustment} $::env(ROUTE_ADJUSTMENT) {
  set_global_routing_layer_adjustment $layer $adjustment
}
# The global-route stage takes the tree nets' non-default rules off (flow/common/global_route.tcl gives the cause).
if {$::env(ROUTE_CLOCK_NDR) == 0} {
  foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
      $net setNonDefaultRule NULL
    }
  }
}
pin_access
global_route -congestion_report_file $reports/cts_congestion.rpt {*}$::env(ROUTE_OPTIONS)
estimate_parasitics -global_routing
set routed_depths [below_root_depths]
estimate_parasitics -placement
set branch_excess [dict create]
dict for {root depth} $estimated_depths {
  set excess [expr {[dict get $routed_depths $root] - $depth}]
  dict set branch_excess $root $excess
  puts [format "cts: branch %s, %.1f ps below its root's input on the estimate, %.1f on the global routes" \
    [[$root getInst] getName] $depth [dict get $routed_depths $root]]
}

set branch_targets [dict create]
foreach {name root} $branches {
  set excess [expr {[dict exists $branch_excess $root] ? [dict get $branch_excess $root] : 0.0}]
  dict set branch_targets $root [expr {$::env(CTS_SINK_TARGET) - [dict get $trunk_plan $name $slow] - $excess}]
}
set step $delay_step
for {set round 0} {$round < 2} {incr round} {
  set before [branch_latencies]
  set counts [dict create]
  set added 0
  dict for {root figures} $before {
    set count [expr {int(round(([dict get $branch_targets $root] - [lindex $figures 0]) / $step))}]
    if {$count > 0} {
      pad_before [branch_root_input $root] $count $delay_master trunk_delay
      dict set counts $root $count
      incr added $count
    } else {
      dict set counts $root 0
    }
  }
  estimate_parasitics -placement
  if {!$added} break
  set after [branch_latencies]
  set gains {}
  dict for {root count} $counts {
    if {$count > 0} {
      lappend gains [expr {([lindex [dict get $after $root] 0] - [lindex [dict get $before $root] 0]) / $count}]
    }
  }
  set step [expr {max(3.0, [tcl::mathop::+ {*}$gains] / [llength $gains])}]
  puts [format "cts: round %d, %d delay buffers at branch roots, %.1f ps each" $round $added $step]
}
dict for {root figures} [branch_latencies] {
  lassign $figures mean low high
  puts [format "cts: branch %s, %.1f ps below its tap (%.1f to %.1f) against %.1f on this estimate" \
    [[$root getInst] getName] $mean $low $high [dict get $branch_targets $root]]
}

# Hang the SRAM clock pins on their register trees, ahead of the registers
# Each macro gets a buffer of its own just outside its clock pin edge, fed from the nearest buffer of its tree that
# is early enough, counting 0.5 ps a micrometre of wire to it. Delay buffers in front of the new buffer then bring
# the macro to its planned arrival in two measured rounds. A macro pin hung straight on a distant tree net came
# out 1.6 ns late from the slew of the long wire, and one fed from the nearest leaf buffer 50 to 120 um away came
# out 30 to 120 ps late.
set advance $::env(CTS_SRAM_ADVANCE)
set sram_master $::env(CTS_SRAM_BUFFER)
set halo $::env(TOP_MACRO_HALO)
proc tree_buffers {net} {
  set buffers {}
  if {$net eq "NULL"} {
    return $buffers
  }
  foreach term [$net getITerms] {
    if {![$term isInputSignal]} continue
    set inst [$term getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV)} $master]} {
      if {$master in $::env(CTS_BUFFERS)} {
        lappend buffers $inst
      }
      lappend buffers {*}[tree_buffers [[$inst findITerm Y] getNet]]
    }
  }
  return $buffers
}

sta::worst_slack_cmd max
set sram_groups [dict create]
foreach {term net} $sram_pins {
  dict lappend sram_groups [list [[$term getInst] getName] [$net getName]] $term
}
set sram_targets [dict create]
set sram_plan {}
set index 0
dict for {key terms} $sram_groups {
  lassign $key inst_name net_name
  set net [$block findNet $net_name]
  if {![dict exists $sram_targets $net_name]} {
    lassign [mean_latency [tree_sinks $net] $slow] mean
    set driver [lindex [lmap term [$net getITerms] {expr {[$term isOutputSignal] ? $term : [continue]}}] 0]
    set candidates [list [$driver getInst] [pin_latency $driver $slow]]
    foreach buffer [tree_buffers $net] {
      lappend candidates $buffer [pin_latency [$buffer findITerm Y] $slow]
    }
    dict set sram_targets $net_name [list [expr {$mean - $advance}] $candidates]
  }
  lassign [dict get $sram_targets $net_name] target candidates
  set pin_box [[lindex $terms 0] getBBox]
  set pin_x [um [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
  set pin_y [um [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]
  set best ""
  set earliest ""
  foreach {buffer latency} $candidates {
    lassign [center $buffer] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$earliest eq "" || $latency < $earliest_latency} {
      set earliest $buffer
      set earliest_latency $latency
    }
    if {$latency + 0.5 * $distance + $delay_step > $target} continue
    if {$best eq "" || $distance < $best_distance} {
      set best $buffer
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    set best $earliest
  }
  set source [[lindex [lmap term [$best getITerms] {expr {[$term isOutputSignal] ? $term : [continue]}}] 0] getNet]
  set macro_box [[$block findInst $inst_name] getBBox]
  set x [expr {$pin_x < ([um [$macro_box xMin]] + [um [$macro_box xMax]]) / 2 ? \
    [um [$macro_box xMin]] - $halo - 1.0 : [um [$macro_box xMax]] + $halo}]
  set buffer_name sram_clock_[incr index]
  set output [clock_buffer $sram_master $buffer_name $source $x $pin_y]
  foreach term $terms {
    $term connect $output
  }
  lappend sram_plan $inst_name $terms $buffer_name $target
}
global_connect
detailed_placement
estimate_parasitics -placement

# Bring each macro to its plan with delay buffers in front of its clock buffer
set step $delay_step
for {set round 0} {$round < 2} {incr round} {
  sta::worst_slack_cmd max
  set before [dict create]
  set added 0
  foreach {inst_name terms buffer_name target} $sram_plan {
    set early [expr {$target - [pin_latency [lindex $terms 0] $slow]}]
    dict set before $buffer_name [list $early 0]
    set count [expr {int(round($early / $step))}]
    if {$count > 0} {
      pad_before [[$block findInst $buffer_name] findITerm A] $count $delay_master sram_delay
      dict set before $buffer_name [list $early $count]
      incr added $count
    }
  }
  estimate_parasitics -placement
  if {!$added} break
  sta::worst_slack_cmd max
  set gains {}
  foreach {inst_name terms buffer_name target} $sram_plan {
    lassign [dict get $before $buffer_name] early count
    if {$count > 0} {
      set now [expr {$target - [pin_latency [lindex $terms 0] $slow]}]
      lappend gains [expr {($early - $now) / $count}]
    }
  }
  set step [expr {max(3.0, [tcl::mathop::+ {*}$gains] / [llength $gains])}]
  puts [format "cts: round %d, %d delay buffers in front of SRAM clock buffers, %.1f ps each" $round $added $step]
}
global_connect
detailed_placement
estimate_parasitics -placement

# Report the macros' clock arrivals
sta::worst_slack_cmd max
set sram_report [open $reports/cts_sram_clocks.txt w]
puts $sram_report [format "%-56s %-6s %10s %10s" pin corner target_ps measured_ps]
set sram_worst 0.0
foreach {inst_name terms buffer_name target} $sram_plan {
  foreach term $terms {
    set measured [pin_latency $term $slow]
    set sram_worst [expr {max($sram_worst, abs($measured - $target))}]
    puts $sram_report [format "%-56s %-6s %10.1f %10.1f" "$inst_name/[[$term getMTerm] getName]" $slow $target $measured]
  }
}
close $sram_report
puts [format "cts: %d SRAM clock pins hung on %d buffers, worst %.1f ps from plan" [expr {[llength $sram_pins] / 2}] \
  $index $sram_worst]
if {$sram_worst > 100.0} {
  error "an SRAM clock pin is [format %.1f $sram_worst] ps from its planned arrival"
}

# Bring every tap to its plan
# Delay buffers go in front of a tap buffer, by the planned step first and by the measured step in a second round.
set step $delay_step
for {set round 0} {$round < 2} {incr round} {
  set before [tap_latencies $slow]
  set counts [dict create]
  set added 0
  dict for {name by_corner} $before {
    puts [format "cts: round %d, tap %s at %.1f ps" $round $name [dict get $by_corner $slow]]
    set count [expr {int(round(([dict get $trunk_plan $name $slow] - [dict get $by_corner $slow]) / $step))}]
    dict set counts $name [expr {max(0, $count)}]
    if {$count > 0} {
      pad_before [[$block findInst trunk_tap_$name] findITerm A] $count $delay_master trunk_delay_$name
      incr added $count
    }
  }
  estimate_parasitics -placement
  if {!$added} break
  set after [tap_latencies $slow]
  set gains {}
  dict for {name count} $counts {
    if {$count > 0} {
      lappend gains [expr {([dict get $after $name $slow] - [dict get $before $name $slow]) / $count}]
    }
  }
  set step [expr {max(3.0, [tcl::mathop::+ {*}$gains] / [llength $gains])}]
  puts [format "cts: round %d, %d delay buffers in front of taps, %.1f ps each" $round $added $step]
}
report_taps $reports/cts_taps_placed.txt $corners

# Balance cfg_clk with the domain's planned mean
# Both clocks leave the same PLL edge-aligned, so their registers' mean arrivals are matched from their pins: cfg_clk's
# registers are brought to CTS_SINK_TARGET, the mean that the trunk plan gives core_clk's registers. top-14 aimed them
# at the east tap's sinks instead, the domain's deepest branch, and put them at 615.2 ps against core_clk's 550.6.
set step $delay_step
set cfg_target $::env(CTS_SINK_TARGET)
for {set round 0} {$round < 2} {incr round} {
  sta::worst_slack_cmd max
  set cfg_mean [lindex [mean_latency [tree_sinks $cfg_root] $slow] 0]
  set count [expr {int(round(($cfg_target - $cfg_mean) / $step))}]
  if {$count <= 0} break
  pad_after $cfg_driver $count $delay_master cfg_delay
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  set mean [lindex [mean_latency [tree_sinks $cfg_root] $slow] 0]
  set step [expr {max(3.0, ($mean - $cfg_mean) / $count)}]
  puts [format "cts: cfg_clk round %d, %d delay buffers, mean %.1f ps against the planned %.1f" $round \
    $count $mean $cfg_target]
}
global_connect
detailed_placement
estimate_parasitics -placement
report_clock_tree $reports/cts_tree_balanced.txt

# Read the constraints again with the trees built
# Port budgets now count from each clock's mean arrival at its registers.
set ::clock_tree_built 1
read_constraints $::env(FLOW_SDC)
estimate_parasitics -placement

# Bring early port registers towards their clock's mean
# Sign-off holds the registers on port paths within 50 ps (5% of the period) of their clock's mean arrival at
# every corner. In top-10 40 of 187 core_clk port registers stood over after routing, the completion unit's
# output registers up to 52.6 ps early at SS, while on top-11's clock stage none was 30 ps early. Each
# flip-flop on a port path more than PORT_CLOCK_WINDOW_PS before its clock's mean at the slow corner gets delay
# buffers in front of its clock pin, to within one buffer of that window. Clock gates are left alone: they stand
# before their registers by design.
proc port_registers {} {
  set registers [dict create]
  set paths [find_timing_paths -from [all_inputs -no_clocks] -group_path_count 100000 -endpoint_path_count 1 \
    -unique_paths_to_endpoint]
  foreach path $paths {
    set pin [get_property $path endpoint]
    dict set registers [get_full_name [$pin instance]] 1
  }
  set paths [find_timing_paths -to [all_outputs] -group_path_count 100000 -endpoint_path_count 20 \
    -unique_paths_to_endpoint]
  foreach path $paths {
    set pin [get_property $path startpoint]
    if {[$pin instance] ne "NULL"} {
      dict set registers [get_full_name [$pin instance]] 1
    }
  }
  set result {}
  foreach name [dict keys $registers] {
    set inst [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} $name]]
    if {$inst eq "NULL" || [[$inst getMaster] isBlock] || [string match ICG* [[$inst getMaster] getName]]} continue
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin ne "NULL"} {
      lappend result $clock_pin
    }
  }
  return $result
}
set window $::env(PORT_CLOCK_WINDOW_PS)
sta::worst_slack_cmd max
set means [dict create]
foreach clock {core_clk cfg_clk} {
  dict set means $clock [mean_clock_arrival $clock $slow]
}
set port_pins [port_registers]
set padded 0
set early_pins 0
foreach term $port_pins {
  set vertex [lindex [[sta_pin $term] vertices] 0]
  set clocks [::clock_arrival::at_vertex $vertex rise 1]
  set clock [lindex [dict keys $clocks] 0]
  if {![dict exists $means $clock]} continue
  set early [expr {[dict get $means $clock] - [pin_latency $term $slow] - $window}]
  set count [expr {int(ceil($early / $delay_step))}]
  if {$count > 0} {
    pad_before $term $count $delay_master port_clock_delay
    incr padded $count
    incr early_pins
  }
}
global_connect
detailed_placement
estimate_parasitics -placement
puts [format "cts: %d port registers, %d more than %s ps before their clock's mean, %d delay buffers" \
  [llength $port_pins] $early_pins $window $padded]
report_corner_slack $reports/cts_slack_before_repair.txt
report_clock_timing $reports/cts_timing_before_repair.txt

# Repair slew and capacitance, then setup and hold at both corners
# Setup repair is bounded (REPAIR_SETUP_OPTIONS): on top-07's first trial each of its passes on a clock gate's
# enable path timed the whole design again, and it made no pass in 40 minutes.
repair_design {*}$::env(REPAIR_DESIGN_OPTIONS)
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(REPAIR_SETUP_MARGIN) {*}$::env(REPAIR_SETUP_OPTIONS)
repair_hold -hold_margin $::env(REPAIR_HOLD_MARGIN) -max_buffer_percent 40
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
