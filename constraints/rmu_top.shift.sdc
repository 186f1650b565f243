# Calaisa-RMU top, scan shift mode

source /opt/signoff/sdc.tcl

# Scan clock, which the clock muxes pass to every root
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 60 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# Select the scan clock and shift
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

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

# Chains and every other port, on the scan clock
set outside [at_mean_arrival scan_clk]
set inputs {}
foreach port [all_inputs] {
  if {![string match {*clk} [get_name $port]] && ![string match {*rst_n} [get_name $port]] && [get_name $port] ni {scan_en test_mode}} {
    lappend inputs $port
  }
}
set_input_delay {*}$outside -max 2000 $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max 2000 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]

# Resets
# The synchronisers pass the reset ports straight through in test mode, so they are bounded
# like any asynchronous input and have no hold check.
set_max_delay -ignore_clock_latency 10000 -from [get_ports {core_rst_n cfg_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n cfg_rst_n}]
# A rail's port reset enters its partition directly, where it is synchronised.
set_max_delay -ignore_clock_latency 10000 -to [get_pins {u_rail*/rx_rst_n u_rail*/core_rst_n}]
set_false_path -hold -to [get_pins {u_rail*/rx_rst_n u_rail*/core_rst_n}]
