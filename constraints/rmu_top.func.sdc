# Calaisa-RMU top, functional mode

source /opt/signoff/sdc.tcl

# Core and configuration clocks
create_clock -name core_clk -period 1000 [get_ports core_clk]
create_clock -name cfg_clk -period 2000 -waveform {0 1000} [get_ports cfg_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -setup 60 [get_clocks cfg_clk]

# Port clocks at 390.625 MHz plus 100 ppm
for {set rail 0} {$rail < 8} {incr rail} {
  create_clock -name rx_clk$rail -period 2559.7 [get_ports rail${rail}_rx_clk]
}
set_clock_uncertainty -setup 60 [get_clocks rx_clk*]

set_clock_uncertainty -hold 8 [all_clocks]

# Select the functional clocks
set_case_analysis 0 [get_ports test_mode]
# The flow leaves scan_en free, so that hold repair also sees the scan links.
if {![info exists ::flow_scan_enable_free]} {
  # Scan enable low in this mode
  set_case_analysis 0 [get_ports scan_en]
}

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM macros have a typical view only, so they get the wider derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeregfile_128x64 */fakeregfile_64x64 */fakeram_256x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeregfile_128x64 */fakeregfile_64x64 */fakeram_256x64}]

# Drivers and loads of the neighbours
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
set_driving_cell -lib_cell BUFx4f_ASAP7_75t_R -pin Y [get_ports {core_clk cfg_clk scan_clk rail*_rx_clk}]
set_load 4 [all_outputs]

# Rail descriptors, credits and placements
for {set rail 0} {$rail < 8} {incr rail} {
  set outside [at_mean_arrival rx_clk$rail]
  set inputs [get_ports "rail${rail}_desc_valid rail${rail}_desc_data[*]"]
  set outputs [get_ports "rail${rail}_desc_credit rail${rail}_desc_ready rail${rail}_place_valid rail${rail}_place_data[*]"]
  set_input_delay {*}$outside -max 1150 $inputs
  set_input_delay {*}$outside -min 0 $inputs
  set_output_delay {*}$outside -max 1150 $outputs
  set_output_delay {*}$outside -min 0 $outputs
}

# Posted receives and completions
set outside [at_mean_arrival core_clk]
set inputs [get_ports {post_valid post_data[*] cmpl_ready}]
set outputs [get_ports {post_ready cmpl_valid cmpl_data[*]}]
set_input_delay {*}$outside -max 500 $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max 500 $outputs
set_output_delay {*}$outside -min 0 $outputs

# AXI4-Lite
set outside [at_mean_arrival cfg_clk]
set inputs [get_ports {axi_awaddr[*] axi_awprot[*] axi_awvalid axi_wdata[*] axi_wstrb[*] axi_wvalid axi_bready axi_araddr[*] axi_arprot[*] axi_arvalid axi_rready}]
set outputs [get_ports {axi_awready axi_wready axi_bresp[*] axi_bvalid axi_arready axi_rdata[*] axi_rresp[*] axi_rvalid}]
set_input_delay {*}$outside -max 1000 $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max 1000 $outputs
set_output_delay {*}$outside -min 0 $outputs

# Resets
# The reset ports are asserted asynchronously and released through synchronisers, so they
# are bounded to one core cycle for assertion and have no hold check.
set_max_delay -ignore_clock_latency 1000 -from [get_ports {core_rst_n cfg_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n cfg_rst_n}]
# A rail's port reset enters its partition directly, where it is synchronised.
set_max_delay -ignore_clock_latency 1000 -to [get_pins {u_rail*/rx_rst_n u_rail*/core_rst_n}]
set_false_path -hold -to [get_pins {u_rail*/rx_rst_n u_rail*/core_rst_n}]

# Scan chains
# scan_en is held low in this mode, so these ports carry no functional data. Each keeps half a
# period of the clock of its chain's registers as its budget, so that every port has a delay:
# chain 2r is partition r's rx_clk chain, chain 17 the configuration unit's and the rest core_clk.
for {set rail 0} {$rail < 8} {incr rail} {
  set outside [at_mean_arrival rx_clk$rail]
  set chain [expr {2 * $rail}]
  set_input_delay {*}$outside -max [expr {2559.7 / 2}] [get_ports "scan_in\[$chain\]"]
  set_input_delay {*}$outside -min 0 [get_ports "scan_in\[$chain\]"]
  set_output_delay {*}$outside -max [expr {2559.7 / 2}] [get_ports "scan_out\[$chain\]"]
  set_output_delay {*}$outside -min 0 [get_ports "scan_out\[$chain\]"]
}
set core_chains {}
for {set chain 1} {$chain < 17} {incr chain 2} {
  lappend core_chains "scan_in\[$chain\]" "scan_out\[$chain\]"
}
lappend core_chains {scan_in[16]} {scan_out[16]}
set outside [at_mean_arrival core_clk]
set_input_delay {*}$outside -max 500 [get_ports [lsearch -all -inline $core_chains scan_in*]]
set_input_delay {*}$outside -min 0 [get_ports [lsearch -all -inline $core_chains scan_in*]]
set_output_delay {*}$outside -max 500 [get_ports [lsearch -all -inline $core_chains scan_out*]]
set_output_delay {*}$outside -min 0 [get_ports [lsearch -all -inline $core_chains scan_out*]]
set outside [at_mean_arrival cfg_clk]
set_input_delay {*}$outside -max 1000 [get_ports {scan_in[17]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[17]}]
set_output_delay {*}$outside -max 1000 [get_ports {scan_out[17]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[17]}]
