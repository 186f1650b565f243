# rmu_rail scan shift mode
source /opt/signoff/sdc.tcl

# Clocks
# The top's clock multiplexers put scan_clk on both clock pins in test mode, so it is one clock on two ports.
set scan_period 10000.0
create_clock -name scan_clk -period $scan_period [get_ports {core_clk rx_clk}]
set_clock_uncertainty -setup 60 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# Hold the test controls at their shift values
set_case_analysis 1 [get_ports test_mode]
# Scan enable high in this mode
set_case_analysis 1 [get_ports scan_en]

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

# Ports
# Shift gives the partition and the top half of the scan period each at every port.
set scan_clock [at_mean_arrival scan_clk]
set port_budget [expr {$scan_period / 2}]
set data_inputs [get_ports {desc_valid desc_data[*] rsp_valid rsp_data[*] rel_valid rel_data[*] cfg_seq_check_en cfg_stat_clear flush_hold scan_in[*]}]
set crossbar_inputs [get_ports {rsp_valid rsp_data[*] rel_valid rel_data[*] cfg_seq_check_en cfg_stat_clear flush_hold scan_in[1]}]
set data_outputs [all_outputs]
set_input_delay {*}$scan_clock -max $port_budget $data_inputs
set_input_delay {*}$scan_clock -min 0 $data_inputs
# Crossbar inputs and the core chain's input keep the functional mode's 60 ps hold budget, since the same wires
# feed them.
set_input_delay {*}$scan_clock -min 60 $crossbar_inputs
set_output_delay {*}$scan_clock -max $port_budget $data_outputs
set_output_delay {*}$scan_clock -min 0 $data_outputs

# Resets
# In test mode the reset synchronisers pass their input straight through, so each reset reaches the registers of its
# domain without a clock, and core_rst_n reaches desc_ready and desc_credit through their gate. One scan period bounds
# it, less the output budget on that port path, and the tester holds it still across the edge.
set_max_delay -ignore_clock_latency $scan_period -from [get_ports {rx_rst_n core_rst_n}]
# Same reason: the resets do not move during a shift.
set_false_path -hold -from [get_ports {rx_rst_n core_rst_n}]
