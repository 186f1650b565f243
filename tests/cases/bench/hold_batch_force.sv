// Hold-buffer entry left out of its replay batch
// Bound into every hold buffer. With +hold_batch_skip=N, rail 0's entry N drops out of a batch as soon as the
// batch's first entry is offered, so that it is replayed after every other entry of the batch.
module rmu_hold_batch_force #(
  parameter int DEPTH = 15
) (
  input logic [DEPTH-1:0] entry_turn,
  input logic [DEPTH-1:0] leaving
);
  int entry;
  bit active = 0;

  initial begin
    if ($value$plusargs("hold_batch_skip=%d", entry) && $sformatf("%m") == "rmu_tb.dut.u_rail0.u_hold.u_batch_force") begin
      $display("case: %m entry %0d replayed after the rest of its batch", entry);
      active = 1;
    end
  end

  // The force is taken again at every change, since its value is not kept up to date.
  always @(entry_turn, leaving, active)
    if (active)
      force u_hold.turn_left = entry_turn & ~leaving & ~(DEPTH'(1) << entry);

endmodule

bind rmu_rail_hold rmu_hold_batch_force #(.DEPTH(DEPTH)) u_batch_force (.entry_turn(entry_turn), .leaving(leaving));
