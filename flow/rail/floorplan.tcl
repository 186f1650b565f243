# rmu_rail floorplan
source flow/common/load.tcl
source flow/common/scan_flops.tcl

load_design
read_constraints $::env(FLOW_SDC)

# Report the synthesized area against the fixed core
set block [ord::get_db_block]
set synth_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set synth_area [expr {$synth_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}
set core_width $::env(FLOOR_CORE_WIDTH)
set core_height $::env(FLOOR_CORE_HEIGHT)
set margin $::env(FLOOR_MARGIN)
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
puts [format "synthesized area %.1f um2, %.1f%% of core %.3f x %.3f um (%.1f um2), die %.3f x %.3f um" \
  $synth_area [expr {100.0 * $synth_area / ($core_width * $core_height)}] $core_width $core_height \
  [expr {$core_width * $core_height}] $die_width $die_height]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $::env(FLOW_HOME)/platforms/asap7/openRoad/make_tracks.tcl

# Swap flops for scan flops
swap_scan_flops

# Place well taps
tapcell -distance $::env(TAP_DISTANCE) \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master TAPCELL_ASAP7_75t_R

file mkdir $::env(FLOW_REPORTS)
set handle [open $::env(FLOW_REPORTS)/floorplan.txt w]
puts $handle [format "synth_area_um2 %.1f" $synth_area]
puts $handle [format "core_width_um %.3f" $core_width]
puts $handle [format "core_height_um %.3f" $core_height]
puts $handle [format "die_width_um %.3f" $die_width]
puts $handle [format "die_height_um %.3f" $die_height]
close $handle

save_stage
