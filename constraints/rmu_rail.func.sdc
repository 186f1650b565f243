# rmu_rail functional mode
source /opt/signoff/sdc.tcl

# Clocks
set core_period 1000.0
set rx_period 2559.7
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name rx_clk -period $rx_period [get_ports rx_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -setup 60 [get_clocks rx_clk]
set_clock_uncertainty -hold 8 [get_clocks {core_clk rx_clk}]

# Hold the test controls at their functional values
set_case_analysis 0 [get_ports test_mode]
# The flow leaves scan_en free, so that hold repair also sees the shift paths into the scan inputs.
if {![info exists ::flow_scan_enable_free]} {
  # Scan enable low in this mode
  set_case_analysis 0 [get_ports scan_en]
}

# Loads and drivers
set_load 4.0 [all_outputs]
# Views written for the top leave the drivers out, because the timing model would add the clock driver to every arc.
if {![info exists ::sdc_without_drivers]} {
  set_driving_cell -lib_cell BUFx4f_ASAP7_75t_R -pin Y [get_ports {core_clk rx_clk}]
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
}

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Port side, rx_clk
set rx_clock [at_mean_arrival rx_clk]
set rx_inputs [get_ports {desc_valid desc_data[*]}]
set rx_outputs [get_ports {desc_credit desc_ready place_valid place_data[*]}]
# The descriptor's hold of 0 counts from rx_clk at the partition's pin, not from the registers' mean arrival some
# 300 ps down the tree. A timing view has no clock latency for the top to count from, so with the mean arrival the
# top had to delay each of the 1,032 descriptor bits by the partition's tree (12,474 hold buffers in top-08). This
# is tighter than the port budget by the tree's latency, and the partition repairs it once, beside its input
# register, for all eight copies. OpenSTA keeps one reference pin for a port's minimum and maximum delays, so both
# count from the pin, and the maximum adds the mean arrival to keep its 1,150 ps after the registers' clock (rail-08
# counted it from the pin too, 295 ps short). With several corners loaded the slow corner's mean is taken, which
# only tightens the fast one. One more ps keeps the budget at least 1,150 ps after rounding.
proc rx_mean_arrival {} {
  if {[catch {mean_clock_arrival rx_clk} latency]} {
    set latency [mean_clock_arrival rx_clk SS]
  }
  return $latency
}
set_input_delay -clock rx_clk -max [expr {1151 + [rx_mean_arrival]}] $rx_inputs
set_input_delay -clock rx_clk -min 0 $rx_inputs
set_output_delay {*}$rx_clock -max 1150 $rx_outputs
set_output_delay {*}$rx_clock -min 0 $rx_outputs

# Crossbar side, core_clk
# Outputs are valid 150 ps after the clock, and inputs arrive 150 ps plus the input register's setup time (25 ps
# at SS) before the next edge. Inputs hold for 60 ps after the partition's mean clock arrival. That hold budget
# pays for the 5% derates on both clock paths, which the timer does not credit back at a reference pin, and the
# top meets it with the crossbar's response and release wires, which are its shortest paths into a partition.
set core_clock [at_mean_arrival core_clk]
set edge_budget 150
set input_setup 25
set input_hold 60
set core_inputs [get_ports {rsp_valid rsp_data[*] rel_valid rel_data[*] cfg_seq_check_en cfg_stat_clear flush_hold}]
set core_outputs [get_ports {lkp_valid lkp_data[*] stat_descriptors[*] stat_seq_errors[*] stat_drops[*]}]
set_input_delay {*}$core_clock -max [expr {$core_period - $edge_budget - $input_setup}] $core_inputs
set_input_delay {*}$core_clock -min $input_hold $core_inputs
set_output_delay {*}$core_clock -max [expr {$core_period - $edge_budget}] $core_outputs
set_output_delay {*}$core_clock -min 0 $core_outputs

# Resets
# Both resets are asserted asynchronously and released through a synchroniser, so their paths get a bound of one
# period of their own domain and no hold check.
set_max_delay -ignore_clock_latency $rx_period -from [get_ports rx_rst_n]
# Same reason: the synchroniser, not the timer, guards the release.
set_false_path -hold -from [get_ports rx_rst_n]
# Core reset, bounded the same way. It also clears u_core_reset_rx on rx_clk, which forces desc_ready and
# desc_credit low, and the core period is the tighter bound there. The timer does not follow the clear pin through
# to those ports, so their path starts at the synchroniser's last flop on rx_clk.
set_max_delay -ignore_clock_latency $core_period -from [get_ports core_rst_n]
# Core reset release, guarded by its synchroniser
set_false_path -hold -from [get_ports core_rst_n]

# Scan ports
# Chain 0 holds the rx_clk registers and chain 1 the core_clk ones. The chains carry no function here, so each port
# gets the budget of the other ports of its clock, hold included.
set_input_delay {*}$rx_clock -max 1150 [get_ports scan_in[0]]
set_input_delay {*}$rx_clock -min 0 [get_ports scan_in[0]]
set_output_delay {*}$rx_clock -max 1150 [get_ports scan_out[0]]
set_output_delay {*}$rx_clock -min 0 [get_ports scan_out[0]]
set_input_delay {*}$core_clock -max [expr {$core_period - $edge_budget - $input_setup}] [get_ports scan_in[1]]
set_input_delay {*}$core_clock -min $input_hold [get_ports scan_in[1]]
set_output_delay {*}$core_clock -max [expr {$core_period - $edge_budget}] [get_ports scan_out[1]]
set_output_delay {*}$core_clock -min 0 [get_ports scan_out[1]]

# Clock crossings
# rx_clk to core_clk carries the descriptor FIFO's Gray write pointer, the flush request and its acknowledge into
# two-flop synchronisers, and the FIFO storage, which the core side reads only after the pointer has passed them.
# One core period bounds the skew between pointer bits and keeps the storage ahead of the pointer.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks rx_clk] -to [get_clocks core_clk]
# Same crossing: the synchronisers, not the timer, guard hold.
set_false_path -hold -from [get_clocks rx_clk] -to [get_clocks core_clk]
# core_clk to rx_clk carries the descriptor FIFO's Gray read pointer, the placement FIFO's Gray write pointer and
# storage, and the flush state into the rx synchronisers. The same bound of one core period applies.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks core_clk] -to [get_clocks rx_clk]
# Same crossing: the synchronisers, not the timer, guard hold.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks rx_clk]
