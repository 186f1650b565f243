// Bank lookup arbiter
module rmu_bank_arbiter #(
  parameter int LANES = 8
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        grant_enable,
  input  logic [LANES-1:0]            request,
  input  logic [LANES-1:0]            starving,
  input  logic [LANES-1:0][LANES-1:0] same_message,
  output logic [LANES-1:0]            accept
);

  logic [LANES-1:0] above;
  logic [LANES-1:0] leader;

  // Pick a leader, lanes that lost too often in a row first
  rmu_bank_pick #(
    .WIDTH (LANES)
  ) u_pick (
    .request (request),
    .urgent  (starving),
    .above   (above),
    .pick    (leader)
  );

  // Accept every lane that carries the leader's message
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      accept[lane] = grant_enable && request[lane] && |(leader & same_message[lane]);
    end
  end

  // Rotate past the leader
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      above <= '0;
    end else if (grant_enable && (|request)) begin
      above <= ~((leader << 1) - LANES'(1));
    end
  end

endmodule
