// Scan shift testbench of the rail partition
`timescale 1ns / 1ps
module rmu_rail_scan_tb;

  localparam int CHAINS = 2;
  localparam int EXTRA = 256;

  logic scan_clk;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;
  int length [CHAINS];
  int length0;
  int length1;
  int cycles;
  int errors;
  int checked [CHAINS];
  logic [CHAINS-1:0] sent [$];
  logic [CHAINS-1:0] expected;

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
    .stat_descriptors (),
    .stat_seq_errors  (),
    .stat_drops       ()
  );

  // Scan clock at 100 MHz
  initial begin
    scan_clk = 1'b0;
    forever #5 scan_clk = ~scan_clk;
  end

  initial begin
    if (!$value$plusargs("chain0=%d", length0) || !$value$plusargs("chain1=%d", length1)) begin
      $display("FAIL: give +chain0=N +chain1=N, the chain lengths");
      $finish;
    end
    length = '{length0, length1};
    cycles = (length[0] > length[1] ? length[0] : length[1]) + EXTRA;
    $display("shifting %0d cycles through chains of %0d and %0d flops", cycles, length[0], length[1]);
    errors = 0;
    checked = '{0, 0};
    scan_in = '0;

    // Drive a random pattern after each rising edge, and compare what comes out N edges later
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge scan_clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= length[chain]) begin
          expected = sent[cycle - length[chain]];
          if (scan_out[chain] !== expected[chain]) begin
            if (errors < 10) begin
              $display("chain %0d, cycle %0d: scan_out %b, expected %b", chain, cycle, scan_out[chain], expected[chain]);
            end
            errors++;
          end
          checked[chain]++;
        end
      end
      scan_in = CHAINS'($urandom);
      sent.push_back(scan_in);
      if (cycle % 1000 == 0) begin
        $display("cycle %0d, %0d mismatches so far", cycle, errors);
      end
    end

    $display("chain 0: %0d bits checked, chain 1: %0d bits checked", checked[0], checked[1]);
    if (errors == 0 && checked[0] > 0 && checked[1] > 0) begin
      $display("PASS: both chains shift %0d bits each", EXTRA);
    end else begin
      $display("FAIL: %0d mismatches", errors);
    end
    $finish;
  end

endmodule
