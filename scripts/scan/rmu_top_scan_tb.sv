// Scan shift testbench of the top's own chains
`timescale 1ns / 1ps
module rmu_top_scan_tb;

  logic scan_clk;
  logic [17:0] scan_in;
  logic [17:0] scan_out;
  logic [1:0] chain_in;

  scan_shift_check #(.FIRST(16), .CHAINS(2)) check (
    .scan_clk  (scan_clk),
    .chain_in  (chain_in),
    .chain_out (scan_out[17:16])
  );

  // Hold the partitions' scan inputs low
  assign scan_in = {chain_in, 16'b0};

  // A partition's functional ports, held idle
  `define RMU_RAIL_IDLE(r) \
    .rail``r``_desc_valid  (1'b0), \
    .rail``r``_desc_data   ('0), \
    .rail``r``_desc_credit (), \
    .rail``r``_desc_ready  (), \
    .rail``r``_place_valid (), \
    .rail``r``_place_data  (), \
    .rail``r``_rx_clk      (1'b0), \
    .rail``r``_rx_rst_n    (1'b1),

  rmu_top dut (
    `RMU_RAIL_IDLE(0)
    `RMU_RAIL_IDLE(1)
    `RMU_RAIL_IDLE(2)
    `RMU_RAIL_IDLE(3)
    `RMU_RAIL_IDLE(4)
    `RMU_RAIL_IDLE(5)
    `RMU_RAIL_IDLE(6)
    `RMU_RAIL_IDLE(7)
    .core_clk          (1'b0),
    .core_rst_n        (1'b1),
    .post_valid        (1'b0),
    .post_data         ('0),
    .post_ready        (),
    .cmpl_valid        (),
    .cmpl_data         (),
    .cmpl_ready        (1'b0),
    .axi_awaddr        ('0),
    .axi_awprot        ('0),
    .axi_awvalid       (1'b0),
    .axi_awready       (),
    .axi_wdata         ('0),
    .axi_wstrb         ('0),
    .axi_wvalid        (1'b0),
    .axi_wready        (),
    .axi_bresp         (),
    .axi_bvalid        (),
    .axi_bready        (1'b0),
    .axi_araddr        ('0),
    .axi_arprot        ('0),
    .axi_arvalid       (1'b0),
    .axi_arready       (),
    .axi_rdata         (),
    .axi_rresp         (),
    .axi_rvalid        (),
    .axi_rready        (1'b0),
    .cfg_clk           (1'b0),
    .cfg_rst_n         (1'b1),
    .scan_clk          (scan_clk),
    .scan_en           (1'b1),
    .test_mode         (1'b1),
    .scan_in           (scan_in),
    .scan_out          (scan_out)
  );

endmodule
