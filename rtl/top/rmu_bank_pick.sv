// Round-robin pick
module rmu_bank_pick #(
  parameter int WIDTH = 8
) (
  input  logic [WIDTH-1:0] request,
  input  logic [WIDTH-1:0] above,
  output logic [WIDTH-1:0] pick
);

  logic [WIDTH-1:0] upper;
  logic [WIDTH-1:0] pool;

  // Prefer requests above the last winner, then wrap to the lowest
  assign upper = request & above;
  assign pool = (|upper) ? upper : request;
  assign pick = pool & (~pool + WIDTH'(1));

endmodule
