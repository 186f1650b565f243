// Message bank
module rmu_bank
  import rmu_pkg::*;
#(
  parameter logic [2:0] BANK = 3'd0,
  parameter int CMPL_DEPTH = 4,
  parameter int REISSUE_GAP = 16
) (
  input  logic                                clk,
  input  logic                                gated_clk,
  input  logic                                rst_n,

  // lane registers, cycle 1
  input  logic [NUM_RAILS-1:0]                target,
  input  logic [NUM_RAILS-1:0][6:0]           lane_row,
  input  logic [NUM_RAILS-1:0][5:0]           lane_frag_last,
  input  logic [NUM_RAILS-1:0]                lane_header,
  input  logic [NUM_RAILS-1:0]                lane_taint,
  input  logic [NUM_RAILS-1:0][NUM_RAILS-1:0] lane_same,
  input  logic [NUM_RAILS-1:0]                starving,
  input  logic [NUM_RAILS-1:0]                header_grant,
  input  logic [NUM_RAILS-1:0]                header_message,
  output logic [NUM_RAILS-1:0]                accept,
  output logic                                header_room,

  // shared lane stages 2 to 4
  input  logic [NUM_RAILS-1:0]                stage2_header,
  input  logic [56:0]                         stage4_fields,
  input  logic [NUM_RAILS-1:0][NUM_RAILS-1:0] stage2_older_fragment,
  input  logic [NUM_RAILS-1:0][NUM_RAILS-1:0] stage3_same_fragment,
  input  logic [NUM_RAILS-1:0][NUM_RAILS-1:0] stage3_older_fragment,
  input  logic [NUM_RAILS-1:0][7:0]           stage3_frag_high,
  input  logic [NUM_RAILS-1:0][7:0]           stage3_frag_low,
  input  logic [NUM_RAILS-1:0]                stage3_drop,
  input  logic [NUM_RAILS-1:0]                stage4_drop,
  input  logic [NUM_RAILS-1:0][7:0]           stage4_frag_high,
  input  logic [NUM_RAILS-1:0][7:0]           stage4_frag_low,

  // match results and slot aborts
  input  logic                                mrsp_next,
  input  logic                                mrsp_valid,
  input  logic [2:0]                          mrsp_bank,
  input  logic [6:0]                          mrsp_row,
  input  match_result_e                       stage4_result,
  input  logic [9:0]                          stage4_recv_id,
  input  logic                                abort_request,
  input  logic [6:0]                          abort_row,
  output logic                                abort_issue,
  output logic                                abort_done,
  output logic                                abort_refused,

  // output stage, cycle 5
  output logic [NUM_RAILS-1:0]                rsp_accept,
  output outcome_e [NUM_RAILS-1:0]            rsp_outcome,
  output logic [9:0]                          rsp_recv_id,
  output logic                                rel_valid,
  output release_t                            rel_data,

  // queues
  output logic                                cmpl_head_valid,
  output logic [59:0]                         cmpl_head_data,
  input  logic                                cmpl_pop,
  output logic                                taint_seen,
  input  logic                                taint_mark,
  output logic                                mreq_head_valid,
  output match_req_t                          mreq_head_data,
  input  logic                                mreq_pop,

  // state for the gate and the configuration unit
  output logic                                busy,
  output logic                                clear_done,
  input  logic                                stat_clear,
  output logic [31:0]                         stat_lookups,
  output logic [31:0]                         stat_retries,
  output logic [31:0]                         stat_completions,
  output logic [15:0]                         stat_protocol_errors
);

  localparam int CMPL_COUNT = $clog2(CMPL_DEPTH + 1);
  localparam int GAP_WIDTH = $clog2(REISSUE_GAP);

  typedef enum logic [2:0] {
    SLOT_FREE    = 3'd0,
    SLOT_OPEN    = 3'd1,
    SLOT_SEARCH  = 3'd2,
    SLOT_MATCHED = 3'd3,
    SLOT_NOMATCH = 3'd4
  } slot_state_e;

  // message-state word, bits 59:0 of the state regfile
  // The revisit bit marks a deferred header to re-issue or a completion still owed.
  typedef struct packed {
    logic        revisit;
    logic [15:0] msg_seq;
    logic [7:0]  peer;
    logic [9:0]  recv_id;
    logic [6:0]  drop_count;
    logic        dropped;
    logic        protocol;
    logic [5:0]  frag_last;
    logic [6:0]  count;
    slot_state_e state;
  } slot_t;

  typedef enum logic [2:0] {
    OP_LOOKUP = 3'd0,
    OP_MATCH  = 3'd1,
    OP_CLEAR  = 3'd2,
    OP_TAINT  = 3'd3,
    OP_ABORT  = 3'd4,
    OP_PROBE  = 3'd5
  } op_e;

  typedef struct packed {
    op_e                  op;
    logic [6:0]           row;
    logic [5:0]           frag_last;
    logic [NUM_RAILS-1:0] accept;
    logic                 request;
  } op_t;

  // header match fields as carried on the lanes
  typedef struct packed {
    logic        ordered;
    logic [7:0]  peer;
    logic [15:0] msg_seq;
    logic [31:0] tag;
  } fields_t;

  function automatic logic [2:0] half_ones(input logic [NUM_RAILS/2-1:0] bits);
    return {2'b0, bits[0]} + {2'b0, bits[1]} + {2'b0, bits[2]} + {2'b0, bits[3]};
  endfunction

  function automatic logic [3:0] ones(input logic [NUM_RAILS-1:0] bits);
    return {1'b0, half_ones(bits[3:0])} + {1'b0, half_ones(bits[7:4])};
  endfunction

  // stage registers
  logic                 s2_valid;
  op_t                  s2;
  logic [NUM_RAILS-1:0] s2_retried;
  logic                 s3_valid;
  op_t                  s3;
  logic [NUM_RAILS-1:0] s3_header;
  logic                 s3_hit_z;
  logic [NUM_RAILS-1:0] s3_fragment_z;
  logic                 s4_valid;
  op_t                  s4;
  fields_t              fields;
  logic [NUM_RAILS-1:0] s4_header;
  logic [NUM_RAILS-1:0] s4_dup;
  logic [NUM_RAILS-1:0] s4_fresh_read_lanes;
  logic [NUM_RAILS-1:0] s4_fresh_set_lanes;
  logic [3:0]           s4_unique;
  logic [3:0]           s4_unique_dropped;
  logic [1:0][2:0]      s4_fresh_read;
  logic [1:0][2:0]      s4_fresh_read_dropped;
  logic [1:0][2:0]      s4_fresh_set;
  logic [1:0][2:0]      s4_fresh_set_dropped;
  slot_t                s4_word;
  logic                 s4_hit_y;
  logic                 s5_valid;
  logic [6:0]           s5_row;
  slot_t                s5_word;
  logic                 s5_set;
  logic                 s5_clear;
  logic [NUM_RAILS-1:0] s5_accept;
  outcome_e [NUM_RAILS-1:0] s5_outcome;
  logic [9:0]           s5_recv_id;
  logic                 s5_release;
  logic                 s5_flush;
  logic [3:0]           s5_errors;
  logic                 s5_abort;
  logic                 s5_refused;

  // sweeps, and the scan for rows to revisit
  logic                 clearing;
  logic                 tainting;
  logic [6:0]           sweep_row;
  logic [7:0]           revisit_rows;
  logic                 revisit_up;
  logic                 revisit_down;
  logic [6:0]           scan_row;
  logic [GAP_WIDTH-1:0] probe_wait;
  logic [GAP_WIDTH-1:0] reissue_wait;
  logic                 probe_first;
  logic                 probe_first_next;
  logic                 probe_held;

  // queue state
  logic [CMPL_COUNT-1:0] cmpl_count;

  // Choose the operation, cycle 1

  logic                 mrsp_here;
  logic                 sweep_op;
  logic                 abort_op;
  logic                 probe_op;
  logic                 grant_enable;
  logic [2:0]           in_flight;
  logic                 requests_in_flight;
  logic                 cmpl_room;
  logic                 mreq_room;
  logic [NUM_RAILS-1:0] candidate;
  logic                 header_here;
  logic [NUM_RAILS-1:0] header_accept;
  logic [NUM_RAILS-1:0] lookup_accept;
  logic                 taint_accept;
  logic                 header_waiting;
  logic                 header_waiting_next;
  logic                 header_taken;
  logic                 s2_load;
  op_t                  s2_next;
  logic                 s2_valid_next;

  // Reserve queue room for every operation already between stages 2 and 4
  assign in_flight = {2'b0, s2_valid} + {2'b0, s3_valid} + {2'b0, s4_valid};
  assign requests_in_flight = (s2_valid && s2.request) || (s3_valid && s3.request)
                           || (s4_valid && s4.request);
  assign cmpl_room = ({1'b0, cmpl_count} + 4'(in_flight)) < 4'(CMPL_DEPTH);
  assign mreq_room = !mreq_head_valid && !requests_in_flight;

  assign mrsp_here = mrsp_valid && (mrsp_bank == BANK);
  assign sweep_op = !mrsp_here && (clearing || tainting);

  // Issue an abort only when no match result is on its way, so releases never meet
  assign abort_op = !mrsp_here && !clearing && !tainting && abort_request && !mrsp_valid && cmpl_room;
  assign abort_issue = abort_op;

  // Lookups for the arbiter, less those the queues have no room for
  // Headers go only through the cluster's header pick, which keeps the pick off the arbiter.
  always_comb begin
    for (int lane = 0; lane < NUM_RAILS; lane++) begin
      candidate[lane] = target[lane] && (lane_taint[lane] || (cmpl_room && !lane_header[lane]));
    end
  end

  // Probe the next row when no lane targets the bank, and ahead of lookups once every
  // REISSUE_GAP cycles. The raw targets keep the arbiter off this path.
  // Probes wait while a header waits for this bank, except the first one after a header is taken.
  // A probe takes the match-request slot, and probes in idle cycles could otherwise fall each time
  // just before the retried header returns. Probes also wait out the resend gap, so a probe never
  // passes a deferred row without sending it.
  assign probe_op = !mrsp_here && !clearing && !tainting && !abort_op && (revisit_rows != '0)
                 && mreq_room && cmpl_room && ((probe_wait == '0) || !(|target)) && !probe_held;

  assign grant_enable = !mrsp_here && !clearing && !tainting && !abort_op && !probe_op;

  // Take the cycle's picked header first, with every other lane of its message
  // The pick was offered only while header_room was set, so the request has room.
  assign header_here = |(header_grant & target);

  always_comb begin
    for (int lane = 0; lane < NUM_RAILS; lane++) begin
      header_accept[lane] = header_here && grant_enable && cmpl_room && target[lane]
                         && header_message[lane] && (!lane_header[lane] || header_grant[lane]);
    end
  end

  rmu_bank_arbiter #(
    .LANES (NUM_RAILS)
  ) u_arbiter (
    .clk          (clk),
    .rst_n        (rst_n),
    .grant_enable (grant_enable && !header_here),
    .request      (candidate),
    .starving     (starving),
    .same_message (lane_same),
    .accept       (lookup_accept)
  );

  assign accept = lookup_accept | header_accept;
  assign taint_accept = |(lookup_accept & lane_taint);

  // Note a header answered retry until a header is taken, then give the next probe its turn
  // Header lanes reach only the header accept, which keeps the arbiter off these registers.
  assign header_taken = |(header_accept & lane_header);
  assign header_waiting_next = |(target & lane_header & ~header_accept) || (header_waiting && !header_taken);
  assign probe_first_next = header_taken || (probe_first && !probe_op);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      header_waiting <= 1'b0;
      probe_first <= 1'b0;
    end else begin
      header_waiting <= header_waiting_next;
      probe_first <= probe_first_next;
    end
  end

  // Build the stage 2 operation
  always_comb begin
    s2_next = '0;
    s2_next.accept = accept;
    if (mrsp_here) begin
      s2_next.op = OP_MATCH;
      s2_next.row = mrsp_row;
    end else if (clearing) begin
      s2_next.op = OP_CLEAR;
      s2_next.row = sweep_row;
    end else if (tainting) begin
      s2_next.op = OP_TAINT;
      s2_next.row = sweep_row;
    end else if (abort_op) begin
      s2_next.op = OP_ABORT;
      s2_next.row = abort_row;
    end else if (probe_op) begin
      s2_next.op = OP_PROBE;
      s2_next.row = scan_row;
      s2_next.request = 1'b1;
    end else if (taint_accept) begin
      s2_next.op = OP_TAINT;
    end else begin
      s2_next.op = OP_LOOKUP;
      s2_next.request = |(header_accept & lane_header);
      for (int lane = 0; lane < NUM_RAILS; lane++) begin
        if (accept[lane]) begin
          s2_next.row = s2_next.row | lane_row[lane];
          s2_next.frag_last = s2_next.frag_last | lane_frag_last[lane];
        end
      end
    end
  end

  assign s2_valid_next = mrsp_here || sweep_op || abort_op || probe_op || (|accept);

  // Load stage 2 on any candidate rather than on the arbiter's result, to keep its clock
  // gate enable early. The register is read only while s2_valid is set.
  assign s2_load = mrsp_here || sweep_op || abort_op || probe_op || header_here || (|candidate);

  // Stage 2 register, on the ungated clock
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
      s2_retried <= '0;
    end else begin
      s2_valid <= s2_valid_next;
      s2_retried <= target & ~accept;
    end
  end

  always_ff @(posedge clk) begin
    if (s2_load) begin
      s2 <= s2_next;
    end
  end

  // Step the clearing sweep after reset and the sweep a TAINT lookup starts
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clearing <= 1'b1;
      tainting <= 1'b0;
      sweep_row <= '0;
    end else if (sweep_op) begin
      sweep_row <= sweep_row + 7'd1;
      if (sweep_row == 7'(BANK_ROWS - 1)) begin
        clearing <= 1'b0;
        tainting <= 1'b0;
      end
    end else if (taint_accept) begin
      tainting <= 1'b1;
      sweep_row <= 7'd1;
    end
  end

  assign clear_done = !clearing;

  // Tell the header pick a cycle ahead whether a header can be taken
  // The flag is registered to keep it off the pick. It is cleared for anything this cycle that
  // can put a match request in flight or hold the arbiter next cycle, so the bank may look full
  // one cycle longer than it is, but never has a request in flight while it looks free.
  logic probe_soon;
  logic room_next;

  assign probe_soon = ((revisit_rows != '0) || revisit_up) && (probe_wait[GAP_WIDTH-1:1] == '0)
                   && (reissue_wait[GAP_WIDTH-1:1] == '0) && (!header_waiting || probe_first);

  assign room_next = !(mreq_head_valid && !mreq_pop) && !(s2_valid && s2.request)
                  && !(s3_valid && s3.request) && !(s4_valid && s4.request)
                  && !header_here && !probe_op && !probe_soon && !mrsp_next
                  && !clearing && !tainting && !abort_request;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      header_room <= 1'b0;
    end else begin
      header_room <= room_next;
    end
  end

  // Read both regfiles, cycle 2

  logic [NUM_RAILS-1:0] header2;
  logic [NUM_RAILS-1:0] fragment_z2;
  // Bits 63:60 of the state word are not used
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0]          state_read;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [63:0]          bitmap_read;
  logic                 hit_z_next;

  assign header2 = s2.accept & stage2_header;

  // The write of the operation two ahead lands at this read's edge
  assign hit_z_next = s2_valid && s4_valid && (s2.row == s4.row);

  always_comb begin
    for (int lane = 0; lane < NUM_RAILS; lane++) begin
      fragment_z2[lane] = |(stage2_older_fragment[lane] & s4.accept);
    end
  end

  logic        slot_write;
  slot_t       word_write;
  logic        bitmap_write;
  logic [63:0] bitmap_data;
  logic [63:0] bitmap_mask;

  rmu_regfile_128x64 u_state (
    .clk           (gated_clk),
    .read_enable   (s2_valid && (s2.op != OP_CLEAR)),
    .read_address  (s2.row),
    .read_data     (state_read),
    .write_enable  (slot_write),
    .write_address (s4.row),
    .write_data    ({4'b0, word_write}),
    .write_mask    ({64{1'b1}})
  );

  rmu_regfile_128x64 u_bitmap (
    .clk           (gated_clk),
    .read_enable   (s2_valid && (s2.op != OP_CLEAR)),
    .read_address  (s2.row),
    .read_data     (bitmap_read),
    .write_enable  (bitmap_write),
    .write_address (s4.row),
    .write_data    (bitmap_data),
    .write_mask    (bitmap_mask)
  );

  // Stage 3 register, gated from here on
  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      s3_valid <= 1'b0;
    end else begin
      s3_valid <= s2_valid;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (s2_valid) begin
      s3 <= s2;
      s3_header <= header2;
      s3_hit_z <= hit_z_next;
      s3_fragment_z <= fragment_z2;
    end
  end

  // Take the read data, cycle 3

  slot_t                word3;
  logic [NUM_RAILS-1:0] read_bit3;
  logic [NUM_RAILS-1:0] lane_bit3;
  logic [NUM_RAILS-1:0] fragment_y3;
  logic [NUM_RAILS-1:0] dup3;
  logic [NUM_RAILS-1:0] unique3;
  logic [NUM_RAILS-1:0] fresh_read3;
  logic [NUM_RAILS-1:0] fresh_set3;
  logic                 hit_y_next;

  assign word3 = s3_hit_z ? s5_word : slot_t'(state_read[59:0]);

  // Select each lane's bitmap bit, and apply the write that landed at the read edge
  // The fragment index arrives decoded as two one-hot halves, so the select is an AND-OR.
  always_comb begin
    for (int lane = 0; lane < NUM_RAILS; lane++) begin
      read_bit3[lane] = 1'b0;
      for (int high = 0; high < 8; high++) begin
        read_bit3[lane] = read_bit3[lane]
                       || (stage3_frag_high[lane][high]
                           && |(stage3_frag_low[lane] & bitmap_read[8 * high +: 8]));
      end
      lane_bit3[lane] = s3_hit_z ? ((read_bit3[lane] && !s5_clear) || (s5_set && s3_fragment_z[lane]))
                                 : read_bit3[lane];
      fragment_y3[lane] = |(stage3_older_fragment[lane] & s4.accept);
    end
  end

  // Mark lanes whose fragment an earlier lane of the same operation carries
  always_comb begin
    for (int lane = 0; lane < NUM_RAILS; lane++) begin
      dup3[lane] = s3.accept[lane]
                && |(s3.accept & stage3_same_fragment[lane] & NUM_RAILS'((1 << lane) - 1));
    end
  end

  // Count the new lanes for each way the write one ahead can change the bitmap
  // Stage 4 then only selects a count, which keeps the population count off its adder path.
  // The counts behind the bitmap read are kept in halves, to shorten the path from the read.
  assign unique3 = s3.accept & ~dup3;
  assign fresh_read3 = unique3 & ~lane_bit3;
  assign fresh_set3 = fresh_read3 & ~fragment_y3;

  // The write of the operation one ahead lands after this read, so its word is taken here
  // straight from stage 4, which keeps the forwarding select off the stage 4 update.
  assign hit_y_next = s3_valid && s4_valid && (s3.row == s4.row);

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      s4_valid <= 1'b0;
    end else begin
      s4_valid <= s3_valid;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (s3_valid) begin
      s4 <= s3;
      s4_header <= s3_header;
      s4_dup <= dup3;
      s4_fresh_read_lanes <= fresh_read3;
      s4_fresh_set_lanes <= fresh_set3;
      s4_unique <= ones(unique3);
      s4_unique_dropped <= ones(unique3 & stage3_drop);
      for (int half = 0; half < 2; half++) begin
        s4_fresh_read[half] <= half_ones(fresh_read3[4 * half +: 4]);
        s4_fresh_read_dropped[half] <= half_ones(fresh_read3[4 * half +: 4] & stage3_drop[4 * half +: 4]);
        s4_fresh_set[half] <= half_ones(fresh_set3[4 * half +: 4]);
        s4_fresh_set_dropped[half] <= half_ones(fresh_set3[4 * half +: 4] & stage3_drop[4 * half +: 4]);
      end
      s4_word <= hit_y_next ? word_write : word3;
      s4_hit_y <= hit_y_next;
    end
  end

  // Update the slot and write it back, cycle 4

  slot_t                word;
  slot_t                base;
  logic                 allocate;
  logic                 mismatch;
  logic                 before_match;
  logic [NUM_RAILS-1:0] fragment;
  logic [NUM_RAILS-1:0] fresh;
  logic [3:0]           fresh_number;
  logic [3:0]           fresh_dropped;
  logic [NUM_RAILS-1:0] drop_counted;
  logic [NUM_RAILS-1:0] drop_repeated;
  logic [NUM_RAILS-1:0] protocol_lanes;
  logic [NUM_RAILS-1:0] held;
  logic [NUM_RAILS-1:0] placed;
  logic [63:0]          fragment_bits;
  logic                 header_request;
  slot_t                word_next;
  logic [7:0]           remaining;
  logic [3:0]           counted_number;
  logic [3:0]           dropped_number;
  logic                 complete;
  status_e              status;
  logic                 release_now;
  logic                 flush_now;
  logic                 stale;
  logic                 bitmap_set;
  logic                 bitmap_clear;
  logic                 bitmap_store;
  logic                 cmpl_space;
  logic                 refused;
  logic                 mreq_push;
  logic                 reissue;
  logic [56:0]          cmpl_entry;
  outcome_e [NUM_RAILS-1:0] outcome;

  // At most one header is taken in a cycle across the banks, so its fields are shared.
  assign fields = fields_t'(stage4_fields);

  assign word = s4_word;

  // Allocate a free slot to the lookup's message
  assign allocate = (word.state == SLOT_FREE);

  always_comb begin
    base = word;
    if (allocate) begin
      base = '0;
      base.state = SLOT_OPEN;
      base.frag_last = s4.frag_last;
    end
  end

  assign mismatch = !allocate && (word.frag_last != s4.frag_last);
  assign before_match = (base.state == SLOT_OPEN) || (base.state == SLOT_SEARCH);
  assign fragment = s4.accept & ~stage4_drop;
  // Take the new lanes that match the bitmap write of the operation one ahead
  assign fresh = (s4_hit_y && s5_clear) ? (s4.accept & ~s4_dup)
               : (s4_hit_y && s5_set) ? s4_fresh_set_lanes : s4_fresh_read_lanes;

  // Select the count of new lanes that matches the forwarded bitmap write
  // A write one ahead either clears the row's bits or sets its own fragments, never both.
  logic [1:0][2:0] fresh_halves;
  logic [1:0][2:0] dropped_halves;

  assign fresh_halves = (s4_hit_y && s5_set) ? s4_fresh_set : s4_fresh_read;
  assign dropped_halves = (s4_hit_y && s5_set) ? s4_fresh_set_dropped : s4_fresh_read_dropped;
  assign fresh_number = (s4_hit_y && s5_clear) ? s4_unique
                                              : ({1'b0, fresh_halves[0]} + {1'b0, fresh_halves[1]});
  assign fresh_dropped = (s4_hit_y && s5_clear) ? s4_unique_dropped
                                               : ({1'b0, dropped_halves[0]} + {1'b0, dropped_halves[1]});

  // Sort the lanes of a lookup by the slot's state
  always_comb begin
    drop_counted = '0;
    drop_repeated = '0;
    protocol_lanes = '0;
    held = '0;
    placed = '0;
    if (s4.op == OP_LOOKUP) begin
      if (mismatch) begin
        protocol_lanes = s4.accept;
      end else if (before_match) begin
        drop_counted = s4.accept & stage4_drop & ~s4_dup;
        protocol_lanes = fragment & (s4_dup | (s4_header & {NUM_RAILS{base.state == SLOT_SEARCH}}));
        held = fragment & ~protocol_lanes;
      end else begin
        drop_counted = fresh & stage4_drop;
        drop_repeated = s4.accept & stage4_drop & ~fresh;
        protocol_lanes = fragment & ~fresh;
        placed = (base.state == SLOT_MATCHED) ? (fragment & fresh) : '0;
      end
    end
  end

  // Count each case apart and select late, so only the fresh lanes' count is on the long path
  always_comb begin
    if (mismatch) begin
      counted_number = s4_unique;
      dropped_number = '0;
    end else if (before_match) begin
      counted_number = s4_unique_dropped;
      dropped_number = s4_unique_dropped;
    end else begin
      counted_number = fresh_number;
      dropped_number = fresh_dropped;
    end
  end

  // Compare the new lanes with the fragments still missing, off the count adder
  assign remaining = {2'b0, base.frag_last} + 8'd1 - {1'b0, base.count};

  // A header whose frag_last differs from the slot's is counted as a protocol lane and still starts the
  // search, so that the key is released, the held fragments are replayed and the message completes.
  assign header_request = (base.state == SLOT_OPEN) && |(s4_header & ~s4_dup);

  always_comb begin
    for (int high = 0; high < 8; high++) begin
      for (int low = 0; low < 8; low++) begin
        fragment_bits[8 * high + low] = 1'b0;
        for (int lane = 0; lane < NUM_RAILS; lane++) begin
          fragment_bits[8 * high + low] = fragment_bits[8 * high + low]
                                       || (s4.accept[lane] && stage4_frag_high[lane][high]
                                           && stage4_frag_low[lane][low]);
        end
      end
    end
  end

  // A match result cannot wait, so a completion it makes while the queue is full is owed and
  // made later by a probe of the row.
  assign cmpl_space = (cmpl_count != CMPL_COUNT'(CMPL_DEPTH));

  // Apply the operation
  always_comb begin
    word_next = word;
    complete = 1'b0;
    release_now = 1'b0;
    flush_now = 1'b0;
    stale = 1'b0;
    bitmap_set = 1'b0;
    bitmap_clear = 1'b0;
    bitmap_store = 1'b0;
    refused = 1'b0;
    mreq_push = 1'b0;
    reissue = 1'b0;
    case (s4.op)
      OP_LOOKUP: begin
        word_next = base;
        word_next.count = base.count + {3'b0, counted_number};
        word_next.drop_count = base.drop_count + {3'b0, dropped_number};
        word_next.protocol = base.protocol || (|protocol_lanes);
        word_next.dropped = base.dropped || (|drop_counted) || (|drop_repeated);
        if (header_request) begin
          word_next.state = SLOT_SEARCH;
          word_next.peer = fields.peer;
          word_next.msg_seq = fields.msg_seq;
          bitmap_store = 1'b1;
          mreq_push = 1'b1;
        end else if (!before_match && !mismatch) begin
          bitmap_set = 1'b1;
        end
        complete = !header_request && (base.state != SLOT_SEARCH)
                && (remaining[7] || ({4'b0, counted_number} >= remaining));
      end
      OP_MATCH: begin
        if (word.state == SLOT_SEARCH) begin
          if (stage4_result == MR_DEFERRED) begin
            word_next.revisit = 1'b1;
          end else begin
            stale = (stage4_result == MR_STALE);
            word_next.state = (stage4_result == MR_MATCHED) ? SLOT_MATCHED : SLOT_NOMATCH;
            word_next.recv_id = (stage4_result == MR_MATCHED) ? stage4_recv_id : '0;
            word_next.protocol = word.protocol || stale;
            bitmap_clear = 1'b1;
            release_now = 1'b1;
            complete = (word.count > {1'b0, word.frag_last}) && cmpl_space;
            word_next.revisit = (word.count > {1'b0, word.frag_last}) && !cmpl_space;
          end
        end
      end
      OP_CLEAR: begin
        word_next = '0;
        bitmap_clear = 1'b1;
      end
      OP_TAINT: begin
        word_next.dropped = word.dropped || (word.state != SLOT_FREE);
      end
      OP_ABORT: begin
        refused = (word.state == SLOT_SEARCH);
        complete = (word.state != SLOT_FREE) && !refused;
        release_now = complete;
        flush_now = complete;
      end
      // A probe starts only after the resend gap and with the request register free, so it
      // sends every deferred row that it finds
      OP_PROBE: begin
        if (word.revisit) begin
          word_next.revisit = 1'b0;
          if (word.state == SLOT_SEARCH) begin
            reissue = 1'b1;
            mreq_push = 1'b1;
          end else begin
            complete = (word.state != SLOT_FREE) && (word.count > {1'b0, word.frag_last});
          end
        end
      end
      default: begin
      end
    endcase
  end

  // Report the completion, status by precedence
  always_comb begin
    if (s4.op == OP_ABORT) begin
      status = ST_ABORTED;
    end else if (word_next.protocol) begin
      status = ST_PROTOCOL;
    end else if (word_next.state == SLOT_NOMATCH) begin
      status = ST_NO_MATCH;
    end else if (word_next.dropped) begin
      status = ST_DROPPED;
    end else begin
      status = ST_OK;
    end
  end

  // The receive of a matched message goes into its completion whatever the status.
  assign cmpl_entry = {word_next.drop_count, word_next.msg_seq, word_next.peer, word_next.frag_last,
                       word_next.recv_id, s4.row, status};

  // Free a completed slot by its state alone, since allocation ignores the other fields
  always_comb begin
    word_write = word_next;
    if (complete) begin
      word_write.state = SLOT_FREE;
      word_write.revisit = 1'b0;
    end
  end

  assign slot_write = s4_valid;

  // Write only the bits that change, so the bitmap needs no forwarding
  // A lookup writes ones under its fragment bits, and a header also stores its match fields in
  // bits 32:0. The header's other bits are don't-care until the match clears the word, so bits
  // 63:33 are set by the operation alone and stay off the late slot-state decode.
  logic bitmap_lookup;

  assign bitmap_lookup = (s4.op == OP_LOOKUP);
  assign bitmap_write = s4_valid && (bitmap_set || bitmap_clear || bitmap_store);
  assign bitmap_mask[63:33] = bitmap_lookup ? fragment_bits[63:33] : {31{1'b1}};
  assign bitmap_data[63:33] = {31{bitmap_lookup}};
  assign bitmap_mask[32:0] = (bitmap_lookup && !bitmap_store) ? fragment_bits[32:0] : {33{1'b1}};
  assign bitmap_data[32:0] = bitmap_store ? {fields.ordered, fields.tag} : {33{bitmap_lookup}};

  always_comb begin
    for (int lane = 0; lane < NUM_RAILS; lane++) begin
      if (placed[lane]) begin
        outcome[lane] = RSP_PLACED;
      end else if (held[lane]) begin
        outcome[lane] = RSP_HELD;
      end else begin
        outcome[lane] = RSP_DISCARD;
      end
    end
  end

  // Stage 5, the bank output register
  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      s5_valid <= 1'b0;
    end else begin
      s5_valid <= s4_valid;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (s4_valid) begin
      s5_row <= s4.row;
      s5_word <= word_write;
      s5_set <= bitmap_set;
      s5_clear <= bitmap_clear || bitmap_store;
      s5_accept <= s4.accept;
      s5_outcome <= outcome;
      s5_recv_id <= word_next.recv_id;
      s5_release <= release_now;
      s5_flush <= flush_now;
      s5_errors <= ones(protocol_lanes) + {3'b0, stale};
      s5_abort <= (s4.op == OP_ABORT);
      s5_refused <= refused;
    end
  end

  assign rsp_accept = s5_valid ? s5_accept : '0;
  assign rsp_outcome = s5_outcome;
  assign rsp_recv_id = s5_recv_id;
  assign rel_valid = s5_valid && s5_release;
  assign rel_data.flush = s5_flush;
  assign rel_data.msg_key = slot_key(BANK, s5_row);
  assign abort_done = s5_valid && s5_abort;
  assign abort_refused = s5_refused;

  // Queue completions on the ungated clock

  logic        cmpl_push;
  logic [56:0] cmpl_head;

  assign cmpl_push = s4_valid && complete;

  rmu_bank_queue #(
    .WIDTH (57),
    .DEPTH (CMPL_DEPTH)
  ) u_cmpl_queue (
    .clk        (clk),
    .rst_n      (rst_n),
    .offer      (s4_valid),
    .push       (cmpl_push),
    .push_data  (cmpl_entry),
    .pop        (cmpl_pop),
    .mark       (taint_mark),
    .head_valid (cmpl_head_valid),
    .head_data  (cmpl_head),
    .count      (cmpl_count)
  );

  assign cmpl_head_data = {cmpl_head[56:10], cmpl_head[2:0], slot_key(BANK, cmpl_head[9:3])};

  // Report a TAINT operation to every completion queue
  assign taint_seen = s4_valid && (s4.op == OP_TAINT);

  // Hold one match request
  // A probe loads the deferred tag from the bitmap word in stage 3, and no other request can be
  // in flight then, since a probe waits for the request register and stage 2 to 4 to be free.

  logic probe_read;
  logic header_push;

  assign probe_read = s3_valid && (s3.op == OP_PROBE);
  assign header_push = s4_valid && mreq_push && !reissue;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mreq_head_valid <= 1'b0;
    end else if (s4_valid && mreq_push) begin
      mreq_head_valid <= 1'b1;
    end else if (mreq_pop) begin
      mreq_head_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (probe_read || header_push) begin
      mreq_head_data.ordered <= probe_read ? bitmap_read[32] : fields.ordered;
      mreq_head_data.tag <= probe_read ? bitmap_read[31:0] : fields.tag;
    end
  end

  always_ff @(posedge clk) begin
    if (s4_valid && mreq_push) begin
      mreq_head_data.bank <= BANK;
      mreq_head_data.row <= s4.row;
      mreq_head_data.peer <= reissue ? word.peer : fields.peer;
      mreq_head_data.msg_seq <= reissue ? word.msg_seq : fields.msg_seq;
    end
  end

  // Track rows to revisit, and space out probes and re-issues
  // Count a change of a row's revisit bit one cycle after its write, off the stage 4 path.

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      revisit_rows <= '0;
      revisit_up <= 1'b0;
      revisit_down <= 1'b0;
      scan_row <= '0;
      probe_wait <= '0;
      reissue_wait <= '0;
      probe_held <= 1'b0;
    end else begin
      revisit_up <= s4_valid && (s4.op != OP_CLEAR) && word_write.revisit && !word.revisit;
      revisit_down <= s4_valid && (s4.op != OP_CLEAR) && !word_write.revisit && word.revisit;
      if (revisit_up) begin
        revisit_rows <= revisit_rows + 8'd1;
      end else if (revisit_down) begin
        revisit_rows <= revisit_rows - 8'd1;
      end
      if (probe_op) begin
        scan_row <= scan_row + 7'd1;
        probe_wait <= GAP_WIDTH'(REISSUE_GAP - 1);
      end else if (probe_wait != '0) begin
        probe_wait <= probe_wait - GAP_WIDTH'(1);
      end
      if (s4_valid && reissue) begin
        reissue_wait <= GAP_WIDTH'(REISSUE_GAP - 1);
      end else if (reissue_wait != '0) begin
        reissue_wait <= reissue_wait - GAP_WIDTH'(1);
      end
      probe_held <= (header_waiting_next && !probe_first_next) || (s4_valid && reissue)
                 || (reissue_wait[GAP_WIDTH-1:1] != '0);
    end
  end

  assign busy = s2_valid || s3_valid || s4_valid || clearing || tainting || revisit_up
             || (revisit_rows != '0);

  // Count lookups, retries, completions and protocol errors
  // Each counter adds an event registered the cycle before, and loads only when it changes,
  // so its flops take a clock gate.

  logic       counter_clear;
  logic [3:0] lookups_taken;
  logic [3:0] lookups_retried;
  logic       cmpl_pushed;

  assign counter_clear = !rst_n || stat_clear;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookups_taken <= '0;
      lookups_retried <= '0;
      cmpl_pushed <= 1'b0;
    end else begin
      lookups_taken <= s2_valid ? ones(s2.accept) : 4'd0;
      lookups_retried <= ones(s2_retried);
      cmpl_pushed <= cmpl_push;
    end
  end

  always_ff @(posedge clk) begin
    if (counter_clear || (lookups_taken != '0)) begin
      stat_lookups <= counter_clear ? '0 : (stat_lookups + 32'(lookups_taken));
    end
  end

  always_ff @(posedge clk) begin
    if (counter_clear || (lookups_retried != '0)) begin
      stat_retries <= counter_clear ? '0 : (stat_retries + 32'(lookups_retried));
    end
  end

  always_ff @(posedge clk) begin
    if (counter_clear || cmpl_pushed) begin
      stat_completions <= counter_clear ? '0 : (stat_completions + 32'd1);
    end
  end

  always_ff @(posedge clk) begin
    if (counter_clear || (s5_valid && (s5_errors != '0))) begin
      stat_protocol_errors <= counter_clear ? '0 : (stat_protocol_errors + 16'(s5_errors));
    end
  end

endmodule
