// Round-robin pick
module rmu_bank_pick #(
  parameter int WIDTH = 8
) (
  input  logic [WIDTH-1:0] request,
  input  logic [WIDTH-1:0] urgent,
  input  logic [WIDTH-1:0] above,
  output logic [WIDTH-1:0] pick
);

  // ahead[x][y] is set when y goes before x
  logic [WIDTH-1:0][WIDTH-1:0] ahead;

  // Rank every pair: urgent first, then above the last winner, then the lower index
  // The rank depends only on registered state, so a request passes through one AND-OR.
  always_comb begin
    for (int x = 0; x < WIDTH; x++) begin
      for (int y = 0; y < WIDTH; y++) begin
        if (urgent[y] != urgent[x]) begin
          ahead[x][y] = urgent[y];
        end else if (above[y] != above[x]) begin
          ahead[x][y] = above[y];
        end else begin
          ahead[x][y] = (y < x);
        end
      end
    end
  end

  // Pick the request that no other request goes before
  always_comb begin
    for (int x = 0; x < WIDTH; x++) begin
      pick[x] = request[x] && !(|(request & ahead[x]));
    end
  end

endmodule
