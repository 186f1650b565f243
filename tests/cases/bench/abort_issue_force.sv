// Slot abort issued beside a match result
// Bound into the bank cluster. With +force_abort_ns=, bank 0's abort issue is forced high for one cycle in the
// first cycle after that time in which a match result is registered.
module rmu_abort_issue_force (
  input logic clk,
  input logic result
);
  longint at_ns;

  initial begin
    if ($value$plusargs("force_abort_ns=%d", at_ns)) begin
      #(at_ns * 1ns);
      do
        @(negedge clk);
      while (!result);
      force g_bank[0].u_bank.abort_issue = 1'b1;
      $display("case: %m abort issue forced beside a match result at %0t", $realtime);
      @(negedge clk);
      release g_bank[0].u_bank.abort_issue;
    end
  end

endmodule

bind rmu_bank_cluster rmu_abort_issue_force u_abort_force (.clk(clk), .result(mrsp_valid_q));
