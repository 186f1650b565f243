// Completions held back in the completion unit
// Bound into the completion unit. With +delay_cmpl_cycles=, a record that reaches the empty output register
// waits that many cycles in the queue first, with its data intact, so every latency grows by as much.
module rmu_completion_delay (
  input logic clk,
  input logic queue_valid,
  input logic output_valid
);
  int cycles;

  initial begin
    if ($value$plusargs("delay_cmpl_cycles=%d", cycles)) begin
      $display("case: %m holds every completion back %0d cycles", cycles);
      forever begin
        @(negedge clk);
        if (queue_valid && !output_valid) begin
          force u_cmpl.out_load = 1'b0;
          repeat (cycles)
            @(negedge clk);
          release u_cmpl.out_load;
        end
      end
    end
  end

endmodule

bind rmu_cmpl rmu_completion_delay u_delay (.clk(clk), .queue_valid(queue_valid), .output_valid(cmpl_valid));
