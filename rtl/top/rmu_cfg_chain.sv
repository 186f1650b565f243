// Counter read chain
module rmu_cfg_chain
  import rmu_pkg::*;
(
  input  logic                       clk,

  input  logic [6:0]                 select,
  output logic [31:0]                word,

  input  logic [NUM_RAILS-1:0][31:0] rail_descriptors,
  input  logic [NUM_RAILS-1:0][15:0] rail_seq_errors,
  input  logic [NUM_RAILS-1:0][15:0] rail_drops,
  input  logic [NUM_BANKS-1:0][31:0] bank_lookups,
  input  logic [NUM_BANKS-1:0][31:0] bank_retries,
  input  logic [NUM_BANKS-1:0][31:0] bank_completions,
  input  logic [NUM_BANKS-1:0][15:0] bank_protocol_errors,
  input  logic [31:0]                match_matches,
  input  logic [31:0]                match_no_matches,
  input  logic [31:0]                match_deferrals,
  input  logic [31:0]                match_posts,
  input  logic [31:0]                match_full_sets
);

  // Counter groups in select[6:5]; select[4:2] names the rail or bank and select[2:0] or select[1:0] the counter
  localparam logic [1:0] GROUP_RAIL = 2'd1;
  localparam logic [1:0] GROUP_BANK = 2'd2;
  localparam logic [1:0] GROUP_MATCH = 2'd3;

  // One stage sits at each rail, west to east. Stages 2 to 5 also take the two banks above them and
  // stage 6 the match unit, so that no register-to-register hop is longer than a partition pitch.
  // The select travels west and the word east, one stage a cycle.
  localparam int STAGES = NUM_RAILS;

  logic [STAGES-1:0][6:0]  stage_select;
  logic [STAGES-1:0][31:0] stage_word;

  always_ff @(posedge clk) begin
    stage_select[STAGES-1] <= select;
    for (int k = 0; k < STAGES - 1; k++) begin
      stage_select[k] <= stage_select[k + 1];
    end
  end

  for (genvar k = 0; k < STAGES; k++) begin : g_stage
    logic [1:0]  group;
    logic [2:0]  unit;
    logic [31:0] upstream;
    logic [31:0] rail_word;
    logic [31:0] bank_word;
    logic [31:0] match_word;
    logic        rail_hit;
    logic        bank_hit;
    logic        match_hit;

    assign group = stage_select[k][6:5];
    assign unit = stage_select[k][4:2];
    if (k == 0) begin : g_west
      assign upstream = 32'd0;
    end else begin : g_east
      assign upstream = stage_word[k - 1];
    end

    // Select the rail's counter
    assign rail_hit = (group == GROUP_RAIL) && (unit == k[2:0]);

    always_comb begin
      case (stage_select[k][1:0])
        2'd0: rail_word = rail_descriptors[k];
        2'd1: rail_word = {16'd0, rail_seq_errors[k]};
        default: rail_word = {16'd0, rail_drops[k]};
      endcase
    end

    // Select a bank's counter at the stages under the bank cluster
    if ((k >= 2) && (k <= 5)) begin : g_bank
      localparam logic [1:0] PAIR = 2'(k - 2);
      localparam int EVEN = 2 * (k - 2);

      logic [31:0] even_word;
      logic [31:0] odd_word;

      assign bank_hit = (group == GROUP_BANK) && (unit[2:1] == PAIR);

      always_comb begin
        case (stage_select[k][1:0])
          2'd0: even_word = bank_lookups[EVEN];
          2'd1: even_word = bank_retries[EVEN];
          2'd2: even_word = bank_completions[EVEN];
          default: even_word = {16'd0, bank_protocol_errors[EVEN]};
        endcase
        case (stage_select[k][1:0])
          2'd0: odd_word = bank_lookups[EVEN + 1];
          2'd1: odd_word = bank_retries[EVEN + 1];
          2'd2: odd_word = bank_completions[EVEN + 1];
          default: odd_word = {16'd0, bank_protocol_errors[EVEN + 1]};
        endcase
      end

      assign bank_word = unit[0] ? odd_word : even_word;
    end else begin : g_no_bank
      assign bank_hit = 1'b0;
      assign bank_word = 32'd0;
    end

    // Select a match counter at the stage under the match unit
    if (k == 6) begin : g_match
      assign match_hit = (group == GROUP_MATCH);

      always_comb begin
        case (stage_select[k][2:0])
          3'd0: match_word = match_matches;
          3'd1: match_word = match_no_matches;
          3'd2: match_word = match_deferrals;
          3'd3: match_word = match_posts;
          default: match_word = match_full_sets;
        endcase
      end
    end else begin : g_no_match
      assign match_hit = 1'b0;
      assign match_word = 32'd0;
    end

    // Put the local counter on the chain, or pass the word from the west
    always_ff @(posedge clk) begin
      if (rail_hit) begin
        stage_word[k] <= rail_word;
      end else if (bank_hit) begin
        stage_word[k] <= bank_word;
      end else if (match_hit) begin
        stage_word[k] <= match_word;
      end else begin
        stage_word[k] <= upstream;
      end
    end
  end

  assign word = stage_word[STAGES-1];

endmodule
