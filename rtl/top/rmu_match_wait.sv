// Match unit wait list
module rmu_match_wait
  import rmu_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,

  input  logic       insert_valid,
  input  match_req_t insert_data,
  output logic       full,
  output logic       occupied,

  input  logic       wake_valid,
  input  logic [7:0] wake_peer,
  input  logic [15:0] wake_seq,

  output logic       ready_valid,
  output match_req_t ready_data,
  input  logic       take
);

  localparam int DEPTH = WAIT_LIST_DEPTH;

  typedef struct packed {
    logic [2:0]  bank;
    logic [6:0]  row;
    logic [7:0]  peer;
    logic [15:0] msg_seq;
    logic [31:0] tag;
  } entry_t;

  entry_t [DEPTH-1:0] entries;
  logic [DEPTH-1:0] used;
  logic [DEPTH-1:0] woken;
  logic [DEPTH-1:0] free_first;
  logic [DEPTH-1:0] woken_first;
  logic [DEPTH-1:0] reached;
  entry_t           chosen;

  // Pick the lowest free and the lowest woken entry
  assign free_first = ~used & (used + 1'b1);
  assign woken_first = woken & (~woken + 1'b1);
  assign full = &used;
  assign occupied = |used;
  assign ready_valid = |woken;

  // Compare every entry with the epoch just written
  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      reached[i] = used[i] && (entries[i].peer == wake_peer) && (entries[i].msg_seq == wake_seq);
    end
  end

  // Select the woken entry
  always_comb begin
    chosen = '0;
    for (int i = 0; i < DEPTH; i++) begin
      chosen = chosen | (woken_first[i] ? entries[i] : '0);
    end
  end

  assign ready_data.bank = chosen.bank;
  assign ready_data.row = chosen.row;
  assign ready_data.ordered = 1'b1;
  assign ready_data.peer = chosen.peer;
  assign ready_data.msg_seq = chosen.msg_seq;
  assign ready_data.tag = chosen.tag;

  // Track entry state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      used <= '0;
      woken <= '0;
    end else begin
      for (int i = 0; i < DEPTH; i++) begin
        if (take && woken_first[i]) begin
          used[i] <= 1'b0;
          woken[i] <= 1'b0;
        end else if (insert_valid && free_first[i]) begin
          used[i] <= 1'b1;
          woken[i] <= 1'b0;
        end else if (wake_valid && reached[i]) begin
          woken[i] <= 1'b1;
        end
      end
    end
  end

  // Store inserted headers
  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (insert_valid && free_first[i]) begin
        entries[i].bank <= insert_data.bank;
        entries[i].row <= insert_data.row;
        entries[i].peer <= insert_data.peer;
        entries[i].msg_seq <= insert_data.msg_seq;
        entries[i].tag <= insert_data.tag;
      end
    end
  end

endmodule
