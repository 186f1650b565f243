# Share of SLVT cells

source [file dirname [info script]]/common.tcl

set level [setting CHECK_LEVEL]
set block [load_layout]
apply_damage
set limit [dict get $targets slvt_pct]

# Count the level's own cells by flavour
# Fill, decap and taps are left out. They carry no logic and come in one flavour only, so counting them would
# only dilute the share.
set counts [dict create L 0 R 0 SL 0]
set left_out 0
set partitions 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    if {[$master getName] eq [setting CHECK_PARTITION none]} {
      incr partitions
    }
    continue
  }
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP} || [regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} {
    incr left_out
    continue
  }
  if {![regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavour]} {
    error "cell [$inst getName] has a master of no known flavour: [$master getName]"
  }
  dict incr counts $flavour
}
set own [tcl::mathop::+ {*}[dict values $counts]]
puts [format "own cells %d (LVT %d, RVT %d, SLVT %d), %d fill, decap and tap cells left out" \
  $own [dict get $counts L] [dict get $counts R] [dict get $counts SL] $left_out]
if {$own == 0} {
  error "no standard cells counted"
}
set slvt [dict get $counts SL]
set total $own

# Add the partitions' cells from their netlist
# The top holds each partition as a block, so its cells are counted once from the partition's netlist and taken
# once for every instance.
if {$level eq "top"} {
  if {$partitions == 0} {
    error "no instance of [setting CHECK_PARTITION] in the top"
  }
  set netlist [setting CHECK_PARTITION_NETLIST]
  set handle [open $netlist]
  set inner [dict create L 0 R 0 SL 0]
  while {[gets $handle line] >= 0} {
    if {![regexp {^\s*(\S+_ASAP7_75t_(L|R|SL))\s+\S+\s*\(} $line -> master flavour]} continue
    if {[regexp {^(FILLER|DECAP|TAPCELL)} $master]} continue
    dict incr inner $flavour
  }
  close $handle
  set inner_total [tcl::mathop::+ {*}[dict values $inner]]
  puts [format "partition cells %d (SLVT %d) from %s, %d instances" $inner_total [dict get $inner SL] $netlist $partitions]
  if {$inner_total == 0} {
    error "no cells found in $netlist"
  }
  puts [format "top's own SLVT share %.2f%%" [expr {100.0 * $slvt / $total}]]
  set slvt [expr {$slvt + $partitions * [dict get $inner SL]}]
  set total [expr {$total + $partitions * $inner_total}]
}

# Judge the share
set share [expr {100.0 * $slvt / $total}]
puts [format "SLVT %d of %d cells, %.2f%%" $slvt $total $share]
verdict slvt_share [expr {$share <= $limit}] [format %.2f $share] $limit

finish
