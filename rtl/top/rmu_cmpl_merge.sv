// Completion merge across the banks
module rmu_cmpl_merge #(
  parameter int BANKS = 8,
  parameter int WIDTH = 60,
  parameter int STATUS_LSB = 10
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic [BANKS-1:0]            head_valid,
  input  logic [BANKS-1:0][WIDTH-1:0] head_data,
  output logic [BANKS-1:0]            pop,
  input  logic                        mark,
  output logic                        out_valid,
  output logic [WIDTH-1:0]            out_data,
  input  logic                        out_ready
);

  logic             first_valid;
  logic [WIDTH-1:0] first_data;
  logic             first_load;
  logic             second_load;
  logic [BANKS-1:0] above;
  logic [BANKS-1:0] pick;
  logic [WIDTH-1:0] pick_data;
  logic [WIDTH-1:0] pick_marked;
  logic [WIDTH-1:0] first_marked;
  logic [WIDTH-1:0] out_marked;

  // Let each stage take a new entry once its own is gone
  assign second_load = !out_valid || out_ready;
  assign first_load = !first_valid || second_load;

  rmu_bank_pick #(
    .WIDTH (BANKS)
  ) u_pick (
    .request (head_valid),
    .urgent  ('0),
    .above   (above),
    .pick    (pick)
  );

  assign pop = first_load ? pick : '0;

  always_comb begin
    pick_data = '0;
    for (int bank = 0; bank < BANKS; bank++) begin
      if (pick[bank]) begin
        pick_data = pick_data | head_data[bank];
      end
    end
  end

  // Turn an ok status (zero) into dropped while the mark is up
  function automatic logic [WIDTH-1:0] marked(input logic [WIDTH-1:0] record);
    logic [WIDTH-1:0] result;
    result = record;
    if (record[STATUS_LSB +: 3] == 3'd0) begin
      result[STATUS_LSB] = 1'b1;
    end
    return result;
  endfunction

  assign pick_marked = mark ? marked(pick_data) : pick_data;
  assign first_marked = mark ? marked(first_data) : first_data;
  assign out_marked = marked(out_data);

  // First stage, cycle 6
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_valid <= 1'b0;
      above <= '0;
    end else if (first_load) begin
      first_valid <= |head_valid;
      if (|head_valid) begin
        above <= ~((pick << 1) - BANKS'(1));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (first_load && (|head_valid)) begin
      first_data <= pick_marked;
    end else if (mark) begin
      first_data[STATUS_LSB] <= first_marked[STATUS_LSB];
    end
  end

  // Second stage, cycle 7
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else if (second_load) begin
      out_valid <= first_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (second_load && first_valid) begin
      out_data <= first_marked;
    end else if (mark) begin
      out_data[STATUS_LSB] <= out_marked[STATUS_LSB];
    end
  end

endmodule
