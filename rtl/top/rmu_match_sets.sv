// Posted-receive set state
module rmu_match_sets
  import rmu_pkg::*;
(
  input  logic       clk,

  input  logic       sweep,
  input  logic [5:0] sweep_row,

  input  logic [7:0] read_set,
  output logic [3:0] read_valid,
  output logic [5:0] read_age,

  input  logic       write,
  input  logic [7:0] write_set,
  input  logic [3:0] write_valid,
  input  logic [5:0] write_age
);

  localparam int SETS = MATCH_SETS;

  typedef struct packed {
    logic [5:0] age;
    logic [3:0] valid;
  } row_t;

  row_t [SETS-1:0] rows;
  logic [SETS-1:0] row_write;
  row_t            row_data;
  row_t            read_row;

  // Write one set a cycle, or four sets a cycle in the clearing sweep
  always_comb begin
    for (int s = 0; s < SETS; s++) begin
      row_write[s] = sweep ? (sweep_row == s[7:2]) : (write && (write_set == s[7:0]));
    end
  end

  assign row_data.age = sweep ? '0 : write_age;
  assign row_data.valid = sweep ? '0 : write_valid;

  always_ff @(posedge clk) begin
    for (int s = 0; s < SETS; s++) begin
      if (row_write[s]) begin
        rows[s] <= row_data;
      end
    end
  end

  // Read through a one-hot select, which maps to fewer cells than a tree of multiplexers
  always_comb begin
    read_row = '0;
    for (int s = 0; s < SETS; s++) begin
      read_row = read_row | (read_set == s[7:0] ? rows[s] : '0);
    end
  end

  assign read_valid = read_row.valid;
  assign read_age = read_row.age;

endmodule
