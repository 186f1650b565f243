# Partition constraints in flat timing, scan shift mode

# Bound the partitions' reset inputs
# The synchronisers pass the resets straight through in test mode. The top's bound names the partition pins as
# endpoints, which a flat netlist does not have, so it is given through them here.
set_max_delay -ignore_clock_latency 10000 -through [get_pins {u_rail*/rx_rst_n u_rail*/core_rst_n}]
# Same reason: the synchronisers, not the timer, guard the release.
set_false_path -hold -through [get_pins {u_rail*/rx_rst_n u_rail*/core_rst_n}]
