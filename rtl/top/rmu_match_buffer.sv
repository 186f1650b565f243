// Match unit input buffer
module rmu_match_buffer #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             allow,

  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_data,
  output logic             in_ready,

  output logic             out_valid,
  output logic [WIDTH-1:0] out_data,
  input  logic             out_take
);

  logic [1:0]       count;
  logic [1:0]       kept;
  logic [1:0]       count_next;
  logic             push;
  logic [WIDTH-1:0] second;

  assign push = in_valid && in_ready;
  assign kept = count - {1'b0, out_take};
  assign count_next = kept + {1'b0, push};
  assign out_valid = (count != 2'd0);

  // Count entries and register ready from the next count
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= 2'd0;
      in_ready <= 1'b0;
    end else begin
      count <= count_next;
      in_ready <= allow && (count_next != 2'd2);
    end
  end

  // Shift toward the head
  always_ff @(posedge clk) begin
    if (push && (kept == 2'd0)) begin
      out_data <= in_data;
    end else if (out_take) begin
      out_data <= second;
    end
    if (push && (kept == 2'd1)) begin
      second <= in_data;
    end
  end

endmodule
