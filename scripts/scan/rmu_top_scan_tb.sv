// Scan shift testbench of the top's own chains
`timescale 1ns / 1ps
module rmu_top_scan_tb;

  localparam int FIRST = 16;
  localparam int CHAINS = 2;
  localparam int EXTRA = 256;

  logic scan_clk;
  logic [17:0] scan_in;
  logic [17:0] scan_out;
  logic [CHAINS-1:0] chain_in;
  logic [CHAINS-1:0] chain_out;
  int length [CHAINS];
  int length16;
  int length17;
  int cycles;
  int errors;
  int checked [CHAINS];
  logic [CHAINS-1:0] sent [$];
  logic [CHAINS-1:0] expected;

  // Hold the partitions' scan inputs low
  assign scan_in = {chain_in, 16'b0};
  assign chain_out = scan_out[FIRST +: CHAINS];

  rmu_top dut (
    .rail0_desc_valid  (1'b0),
    .rail0_desc_data   ('0),
    .rail0_desc_credit (),
    .rail0_desc_ready  (),
    .rail0_place_valid (),
    .rail0_place_data  (),
    .rail0_rx_clk      (1'b0),
    .rail0_rx_rst_n    (1'b1),
    .rail1_desc_valid  (1'b0),
    .rail1_desc_data   ('0),
    .rail1_desc_credit (),
    .rail1_desc_ready  (),
    .rail1_place_valid (),
    .rail1_place_data  (),
    .rail1_rx_clk      (1'b0),
    .rail1_rx_rst_n    (1'b1),
    .rail2_desc_valid  (1'b0),
    .rail2_desc_data   ('0),
    .rail2_desc_credit (),
    .rail2_desc_ready  (),
    .rail2_place_valid (),
    .rail2_place_data  (),
    .rail2_rx_clk      (1'b0),
    .rail2_rx_rst_n    (1'b1),
    .rail3_desc_valid  (1'b0),
    .rail3_desc_data   ('0),
    .rail3_desc_credit (),
    .rail3_desc_ready  (),
    .rail3_place_valid (),
    .rail3_place_data  (),
    .rail3_rx_clk      (1'b0),
    .rail3_rx_rst_n    (1'b1),
    .rail4_desc_valid  (1'b0),
    .rail4_desc_data   ('0),
    .rail4_desc_credit (),
    .rail4_desc_ready  (),
    .rail4_place_valid (),
    .rail4_place_data  (),
    .rail4_rx_clk      (1'b0),
    .rail4_rx_rst_n    (1'b1),
    .rail5_desc_valid  (1'b0),
    .rail5_desc_data   ('0),
    .rail5_desc_credit (),
    .rail5_desc_ready  (),
    .rail5_place_valid (),
    .rail5_place_data  (),
    .rail5_rx_clk      (1'b0),
    .rail5_rx_rst_n    (1'b1),
    .rail6_desc_valid  (1'b0),
    .rail6_desc_data   ('0),
    .rail6_desc_credit (),
    .rail6_desc_ready  (),
    .rail6_place_valid (),
    .rail6_place_data  (),
    .rail6_rx_clk      (1'b0),
    .rail6_rx_rst_n    (1'b1),
    .rail7_desc_valid  (1'b0),
    .rail7_desc_data   ('0),
    .rail7_desc_credit (),
    .rail7_desc_ready  (),
    .rail7_place_valid (),
    .rail7_place_data  (),
    .rail7_rx_clk      (1'b0),
    .rail7_rx_rst_n    (1'b1),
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

  // Scan clock at 100 MHz
  initial begin
    scan_clk = 1'b0;
    forever #5 scan_clk = ~scan_clk;
  end

  initial begin
    if (!$value$plusargs("chain16=%d", length16) || !$value$plusargs("chain17=%d", length17)) begin
      $display("FAIL: give +chain16=N +chain17=N, the chain lengths");
      $finish;
    end
    length = '{length16, length17};
    cycles = (length[0] > length[1] ? length[0] : length[1]) + EXTRA;
    $display("shifting %0d cycles through chains of %0d and %0d flops", cycles, length[0], length[1]);
    errors = 0;
    checked = '{0, 0};
    chain_in = '0;

    // Drive a random pattern after each rising edge, and compare what comes out N edges later
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge scan_clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= length[chain]) begin
          expected = sent[cycle - length[chain]];
          if (chain_out[chain] !== expected[chain]) begin
            if (errors < 10) begin
              $display("chain %0d, cycle %0d: scan_out %b, expected %b", FIRST + chain, cycle, chain_out[chain],
                       expected[chain]);
            end
            errors++;
          end
          checked[chain]++;
        end
      end
      chain_in = CHAINS'($urandom);
      sent.push_back(chain_in);
      if (cycle % 1000 == 0) begin
        $display("cycle %0d, %0d mismatches so far", cycle, errors);
      end
    end

    if (errors == 0 && checked[0] > 0 && checked[1] > 0) begin
      $display("PASS: chains 16 and 17 pass %0d and %0d bits", checked[0], checked[1]);
    end else begin
      $display("FAIL: %0d mismatches", errors);
    end
    $finish;
  end

endmodule
