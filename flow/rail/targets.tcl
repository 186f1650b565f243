# rmu_rail floorplan and scan targets

dict set targets utilisation_max_pct 58.0
dict set targets min_layer M2
dict set targets max_layer M6
dict set targets supply_pin_layer M6

# Pin sides, each group west to east with bits ascending
dict set targets edges south {
  scan_in* desc_valid desc_data* desc_credit desc_ready place_valid place_data* rx_clk rx_rst_n
  core_clk core_rst_n scan_en test_mode scan_out*
}
dict set targets edges north {
  lkp_valid lkp_data* rsp_valid rsp_data* rel_valid rel_data* cfg_seq_check_en cfg_stat_clear flush_hold
  stat_descriptors* stat_seq_errors* stat_drops*
}

# Macros, none in the partition
dict set targets macro_orientations {R0 MY MX R180}
dict set targets macro_halo_um 2.0
dict set targets macro_row_gap_um 14.0

# Scan
# Only the reset synchronisers' own flops stay plain.
dict set targets register_masters {DFF* SDF* DHL* DLL*}
dict set targets scan_masters SDF*
dict set targets unscanned {u_rx_reset.* u_core_reset.* u_core_reset_rx.*}
dict set targets scan_min_share_pct 100.0
