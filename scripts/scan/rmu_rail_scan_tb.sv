// Scan shift testbench of the rail partition
`timescale 1ns / 1ps
module rmu_rail_scan_tb;

  logic scan_clk;
  logic [1:0] scan_in;
  logic [1:0] scan_out;

  scan_shift_check #(.FIRST(0), .CHAINS(2)) check (
    .scan_clk  (scan_clk),
    .chain_in  (scan_in),
    .chain_out (scan_out)
  );

  rmu_rail dut (
    .rx_clk           (scan_clk),
    .rx_rst_n         (1'b1),
    .desc_valid       (1'b0),
    .desc_data        ('0),
    .desc_credit      (),
    .desc_ready       (),
    .place_valid      (),
    .place_data       (),
    .core_clk         (scan_clk),
    .core_rst_n       (1'b1),
    .scan_en          (1'b1),
    .test_mode        (1'b1),
    .scan_in          (scan_in),
    .scan_out         (scan_out),
    .lkp_valid        (),
    .lkp_data         (),
    .rsp_valid        (1'b0),
    .rsp_data         ('0),
    .rel_valid        (1'b0),
    .rel_data         ('0),
    .cfg_seq_check_en (1'b0),
    .cfg_stat_clear   (1'b0),
    .flush_hold       (1'b0),
    .stat_descriptors (),
    .stat_seq_errors  (),
    .stat_drops       ()
  );

endmodule
