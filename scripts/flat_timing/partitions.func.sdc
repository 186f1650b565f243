# Partition constraints in flat timing, functional mode

# Bound each partition's clock crossings as its own constraints do, under the top's clock names
# rx_clk<r> reaches only partition r. Its crossings with core_clk carry Gray pointers, flush handshakes and FIFO
# storage into two-flop synchronisers, so one core period bounds them and the synchronisers guard hold.
foreach partition [get_cells -filter "ref_name == rmu_rail" *] {
  regexp {(\d+)$} [get_full_name $partition] -> index
  set_max_delay -ignore_clock_latency 1000 -from [get_clocks rx_clk$index] -to [get_clocks core_clk]
  # Same crossing: the synchronisers, not the timer, guard hold.
  set_false_path -hold -from [get_clocks rx_clk$index] -to [get_clocks core_clk]
  set_max_delay -ignore_clock_latency 1000 -from [get_clocks core_clk] -to [get_clocks rx_clk$index]
  # Same crossing: the synchronisers, not the timer, guard hold.
  set_false_path -hold -from [get_clocks core_clk] -to [get_clocks rx_clk$index]
}

# Bound the partitions' reset inputs
# The resets are asserted asynchronously and released through the partition's synchronisers. The top's bound
# names the partition pins as endpoints, which a flat netlist does not have, so it is given through them here.
set_max_delay -ignore_clock_latency 1000 -through [get_pins {u_rail*/rx_rst_n u_rail*/core_rst_n}]
# Same reason: the synchronisers, not the timer, guard the release.
set_false_path -hold -through [get_pins {u_rail*/rx_rst_n u_rail*/core_rst_n}]
