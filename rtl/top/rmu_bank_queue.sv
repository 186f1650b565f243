// Bank completion queue
module rmu_bank_queue #(
  parameter int WIDTH = 57,
  parameter int DEPTH = 4
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       offer,
  input  logic                       push,
  input  logic [WIDTH-1:0]           push_data,
  input  logic                       pop,
  input  logic                       mark,
  output logic                       head_valid,
  output logic [WIDTH-1:0]           head_data,
  output logic [$clog2(DEPTH+1)-1:0] count
);

  localparam int PTR = $clog2(DEPTH);

  // Bits 2:0 of a record hold its status.
  logic [WIDTH-1:0] entry [DEPTH];
  logic [PTR-1:0]   write_ptr;
  logic [PTR-1:0]   read_ptr;
  logic             store;

  // Store every offered record in the free entry, and keep it by moving the pointer on push
  // The store does not wait for push, which is decided late in the cycle.
  assign store = offer && (count != ($clog2(DEPTH+1))'(DEPTH));

  always_ff @(posedge clk) begin
    for (int index = 0; index < DEPTH; index++) begin
      if (store && (write_ptr == PTR'(index))) begin
        entry[index][WIDTH-1:1] <= push_data[WIDTH-1:1];
      end
    end
  end

  // Turn ok into dropped on a mark, the record pushed with it included
  always_ff @(posedge clk) begin
    for (int index = 0; index < DEPTH; index++) begin
      if (store && (write_ptr == PTR'(index))) begin
        entry[index][0] <= push_data[0] || (mark && (push_data[2:0] == 3'd0));
      end else if (mark && (entry[index][2:0] == 3'd0)) begin
        entry[index][0] <= 1'b1;
      end
    end
  end

  // Move the pointers and the fill count
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= '0;
      read_ptr <= '0;
      count <= '0;
    end else begin
      if (push) begin
        write_ptr <= write_ptr + PTR'(1);
      end
      if (pop) begin
        read_ptr <= read_ptr + PTR'(1);
      end
      count <= count + {{($bits(count) - 1){1'b0}}, push} - {{($bits(count) - 1){1'b0}}, pop};
    end
  end

  assign head_valid = (count != '0);
  assign head_data = entry[read_ptr];

endmodule
