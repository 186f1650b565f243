// Scan shift check shared by the partition's and the top's benches
// It drives scan_clk at 100 MHz and a random bit into each chain after every rising edge, and compares what each
// chain gives out N edges later, N being its length. The lengths come from +chainK=N, K counting from FIRST.
`timescale 1ns / 1ps
module scan_shift_check #(
  parameter int FIRST = 0,
  parameter int CHAINS = 2,
  parameter int EXTRA = 256
) (
  output logic scan_clk,
  output logic [CHAINS-1:0] chain_in,
  input logic [CHAINS-1:0] chain_out
);

  int length [CHAINS];
  int given;
  int cycles;
  int errors;
  int checked [CHAINS];
  logic [CHAINS-1:0] sent [$];
  logic [CHAINS-1:0] expected;

  initial begin
    scan_clk = 1'b0;
    forever #5 scan_clk = ~scan_clk;
  end

  initial begin
    cycles = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("chain%0d=%%d", FIRST + chain), given)) begin
        $display("FAIL: give +chain%0d=N, the chain's length", FIRST + chain);
        $finish;
      end
      length[chain] = given;
      cycles = length[chain] > cycles ? length[chain] : cycles;
      checked[chain] = 0;
    end
    cycles += EXTRA;
    $display("shifting %0d cycles through %0d chains from chain %0d", cycles, CHAINS, FIRST);
    errors = 0;
    chain_in = '0;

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

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d: %0d flops, %0d bits checked", FIRST + chain, length[chain], checked[chain]);
      if (checked[chain] == 0) begin
        errors++;
      end
    end
    if (errors == 0) begin
      $display("PASS: %0d chains shift with no mismatch", CHAINS);
    end else begin
      $display("FAIL: %0d mismatches", errors);
    end
    $finish;
  end

endmodule
