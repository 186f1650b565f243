// Gate enable forced off its register
// Bound into the module of every regional gate. The gate of the unit that +force_gate= names under dut has its
// enable inverted at the gate for one cycle, from the first falling clock edge after +force_gate_ns=.
module rmu_gate_enable_force (
  input logic clk
);
  string  path;
  string  target;
  longint at_ns;
  logic   value;

  initial begin
    path = $sformatf("%m");
    if ($value$plusargs("force_gate=%s", target) && $value$plusargs("force_gate_ns=%d", at_ns)) begin
      if (path == {"rmu_tb.dut.", target, ".u_force"}) begin
        #(at_ns * 1ns);
        @(negedge clk);
        value = u_gate.enable;
        force u_gate.enable = !value;
        $display("case: %s enable forced to %b at %0t", path, !value, $realtime);
        @(negedge clk);
        release u_gate.enable;
      end
    end
  end

endmodule

bind rmu_rail_gate rmu_gate_enable_force u_force (.clk(clk));
bind rmu_bank_cluster rmu_gate_enable_force u_force (.clk(clk));
bind rmu_match rmu_gate_enable_force u_force (.clk(clk));
