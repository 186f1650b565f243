// Hold buffer
module rmu_rail_hold
  import rmu_pkg::*;
#(
  parameter int DEPTH = 15
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        draining,

  input  logic        held_valid,
  input  logic [2:0]  held_bank,
  input  logic [6:0]  held_row,
  input  logic [5:0]  held_frag_idx,
  input  logic [5:0]  held_frag_last,
  input  logic [15:0] held_payload_ref,
  output logic        held_replay,
  output logic        held_drop,

  input  logic        release_valid,
  input  release_t    release_data,

  output logic        candidate_valid,
  output logic        candidate_drop,
  output logic [2:0]  candidate_bank,
  output logic [6:0]  candidate_row,
  output logic [5:0]  candidate_frag_idx,
  output logic [5:0]  candidate_frag_last,
  output logic [15:0] candidate_payload_ref,
  input  logic        candidate_take,

  output logic        empty
);

  logic [DEPTH-1:0] entry_valid;
  logic [DEPTH-1:0] entry_replay;
  logic [2:0]       entry_bank [DEPTH];
  logic [6:0]       entry_row [DEPTH];
  logic [5:0]       entry_frag_idx [DEPTH];
  logic [5:0]       entry_frag_last [DEPTH];
  logic [15:0]      entry_payload_ref [DEPTH];

  logic [2:0]       release_bank;
  logic [6:0]       release_row;
  logic             release_flush;
  logic [DEPTH-1:0] release_hit;
  logic             held_hit;
  logic             held_discard;
  logic             held_stored;
  logic             full;
  logic [DEPTH-1:0] free_select;
  logic [DEPTH-1:0] candidate_set;
  logic [DEPTH-1:0] candidate_select;
  logic [DEPTH-1:0] entry_turn;
  logic [DEPTH-1:0] leaving;
  logic [DEPTH-1:0] turn_left;
  logic [DEPTH-1:0] released_next;

  // Compare the released key with every entry and the one being written
  assign release_bank = key_bank(release_data.msg_key);
  assign release_row = key_row(release_data.msg_key);
  assign release_flush = release_valid & release_data.flush;

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      release_hit[i] = release_valid & entry_valid[i] & (entry_bank[i] == release_bank) & (entry_row[i] == release_row);
    end
  end

  assign held_hit = release_valid & (held_bank == release_bank) & (held_row == release_row);

  // Decide the fate of a held response. A release in the same cycle wins,
  // so that a held entry never misses the release that names it.
  assign full = &entry_valid;
  assign held_discard = held_valid & held_hit & release_data.flush;
  assign held_replay = held_valid & held_hit & ~release_data.flush & ~draining;
  assign held_drop = held_valid & ~held_discard & ~held_replay & (full | draining);
  assign held_stored = held_valid & ~held_hit & ~full & ~draining;

  assign free_select = ~entry_valid & (entry_valid + 1'b1);

  // Offer released entries for replay, or every entry as a DROP while
  // draining. Nothing is offered in a cycle with a flush release, which
  // may be discarding the entry.
  assign candidate_set = draining ? entry_valid : (entry_valid & entry_turn);
  assign candidate_select = candidate_set & (~candidate_set + 1'b1);
  assign candidate_valid = (|candidate_set) & ~release_flush;
  assign candidate_drop = draining;

  always_comb begin
    candidate_bank = '0;
    candidate_row = '0;
    candidate_frag_idx = '0;
    candidate_frag_last = '0;
    candidate_payload_ref = '0;
    for (int i = 0; i < DEPTH; i++) begin
      if (candidate_select[i]) begin
        candidate_bank = entry_bank[i];
        candidate_row = entry_row[i];
        candidate_frag_idx = entry_frag_idx[i];
        candidate_frag_last = entry_frag_last[i];
        candidate_payload_ref = entry_payload_ref[i];
      end
    end
  end

  // Update entry state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
      entry_replay <= '0;
    end else begin
      for (int i = 0; i < DEPTH; i++) begin
        if (release_hit[i] && release_data.flush) begin
          entry_valid[i] <= 1'b0;
        end else if (release_hit[i]) begin
          entry_replay[i] <= 1'b1;
        end
        if (held_stored && free_select[i]) begin
          entry_valid[i] <= 1'b1;
          entry_replay[i] <= 1'b0;
        end
        if (candidate_take && candidate_select[i]) begin
          entry_valid[i] <= 1'b0;
        end
      end
    end
  end

  // Replay released entries a batch at a time, lowest first within the
  // batch. An entry released while a batch is offered waits for the next
  // one, so entries refilled and released again at the bottom cannot
  // overtake it without bound.
  assign leaving = ({DEPTH{candidate_take}} & candidate_select) | ({DEPTH{release_flush}} & release_hit);
  assign turn_left = entry_turn & ~leaving;
  assign released_next = entry_valid & ~leaving & (entry_replay | release_hit);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_turn <= '0;
    end else if (|turn_left) begin
      entry_turn <= turn_left;
    end else begin
      entry_turn <= released_next;
    end
  end

  // Write the held fragment into the first free entry
  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (held_stored && free_select[i]) begin
        entry_bank[i] <= held_bank;
        entry_row[i] <= held_row;
        entry_frag_idx[i] <= held_frag_idx;
        entry_frag_last[i] <= held_frag_last;
        entry_payload_ref[i] <= held_payload_ref;
      end
    end
  end

  assign empty = ~|entry_valid;

endmodule
