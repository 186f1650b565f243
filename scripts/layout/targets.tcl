# Layout targets of the specification

# Clock trees at SS, in ps
dict set targets core_clk_insertion_ps 600
dict set targets core_clk_skew_ps 100
dict set targets partition_skew_ps 80
dict set targets rx_clk_insertion_ps 600
dict set targets rx_clk_skew_ps 80
dict set targets tap_error_ps 20
dict set targets trunk_taps {rail0 rail1 rail2 rail3 rail4 rail5 rail6 rail7 banks match band east}

# Regional clock gates at each level, and their advance on the flops below them at SS and FF, in ps
dict set targets clock_gates rail {rail u_gate.u_gate.u_icg}
dict set targets clock_gates top {banks u_bank_cluster.u_gate.u_icg match u_match.u_gate.u_icg}
dict set targets gate_advance_ps 350

# Utilisation in percent of the core
# The outlines are sized for these figures from an estimate of the routed cell area, and a result more than
# two points away means that the estimate, and so the outline, was wrong.
dict set targets utilisation_pct rail 58
dict set targets utilisation_pct top 52
dict set targets utilisation_tolerance_pct 2

# Channels between partitions, in um
dict set targets channel_um 10

# Share of SLVT cells, in percent
dict set targets slvt_pct 28
