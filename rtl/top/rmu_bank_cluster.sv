// Crossbar and message banks
module rmu_bank_cluster
  import rmu_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                scan_en,

  // rail lanes
  input  logic [NUM_RAILS-1:0]                lane_valid,
  input  lookup_t [NUM_RAILS-1:0]             lane_data,
  output logic [NUM_RAILS-1:0]                rsp_valid,
  output response_t [NUM_RAILS-1:0]           rsp_data,
  output logic                                rel_valid,
  output release_t                            rel_data,

  // match unit
  output logic                                mreq_valid,
  output match_req_t                          mreq_data,
  input  logic                                mreq_ready,
  input  logic                                mrsp_valid,
  input  match_rsp_t                          mrsp_data,

  // completions toward the output queue
  output logic                                merge_valid,
  output cmpl_t                               merge_data,
  input  logic                                merge_ready,

  // configuration unit
  input  logic                                abort_valid,
  input  logic [9:0]                          abort_key,
  output logic                                abort_done,
  output logic                                abort_refused,
  input  logic                                stat_clear,
  output logic [NUM_BANKS-1:0][31:0]          stat_lookups,
  output logic [NUM_BANKS-1:0][31:0]          stat_retries,
  output logic [NUM_BANKS-1:0][31:0]          stat_completions,
  output logic [NUM_BANKS-1:0][15:0]          stat_protocol_errors,
  output logic                                init_done,
  output logic                                bank_gate_open
);

  logic gated_clk;

  // Register the lanes, cycle 1

  logic [NUM_RAILS-1:0]                lane_valid_q;
  lookup_t [NUM_RAILS-1:0]             lane_q;
  logic [NUM_RAILS-1:0]                lane_header;
  logic [NUM_RAILS-1:0]                lane_taint;
  logic [NUM_RAILS-1:0][NUM_RAILS-1:0] lane_same;
  logic [NUM_BANKS-1:0][NUM_RAILS-1:0] lane_target;
  logic [NUM_RAILS-1:0][6:0]           lane_row;
  logic [NUM_RAILS-1:0][5:0]           lane_frag_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_valid_q <= '0;
    end else begin
      lane_valid_q <= lane_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int rail = 0; rail < NUM_RAILS; rail++) begin
      if (lane_valid[rail]) begin
        lane_q[rail] <= lane_data[rail];
      end
    end
  end

  // Decode the lanes once for every bank
  always_comb begin
    for (int rail = 0; rail < NUM_RAILS; rail++) begin
      // A header dropped by a rail reset before its lookup still carries the match fields and
      // starts the search, so the rest of its message can complete. A replay carries none.
      lane_header[rail] = ((lane_q[rail].kind == LKP_FRAG) || (lane_q[rail].kind == LKP_DROP))
                       && (lane_q[rail].frag_idx == 6'd0);
      lane_taint[rail] = (lane_q[rail].kind == LKP_TAINT);
      lane_row[rail] = lane_q[rail].row;
      lane_frag_last[rail] = lane_q[rail].frag_last;
      for (int bank = 0; bank < NUM_BANKS; bank++) begin
        lane_target[bank][rail] = lane_valid_q[rail] && (lane_q[rail].bank == 3'(bank));
      end
    end
    for (int rail = 0; rail < NUM_RAILS; rail++) begin
      for (int other = 0; other < NUM_RAILS; other++) begin
        lane_same[rail][other] = (rail == other)
                              || (!lane_taint[rail] && !lane_taint[other]
                                  && (lane_q[rail].row == lane_q[other].row)
                                  && (lane_q[rail].frag_last == lane_q[other].frag_last));
      end
    end
  end

  // Count each rail's losses in a row, at whichever bank its lookups went
  // The count stops at 4, so its top bit alone marks a starving rail.
  logic [NUM_RAILS-1:0]      lane_accepted;
  logic [NUM_RAILS-1:0][2:0] lane_losses;
  logic [NUM_RAILS-1:0]      lane_starving;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_losses <= '0;
    end else begin
      for (int rail = 0; rail < NUM_RAILS; rail++) begin
        if (lane_valid_q[rail] && lane_accepted[rail]) begin
          lane_losses[rail] <= '0;
        end else if (lane_valid_q[rail] && !lane_starving[rail]) begin
          lane_losses[rail] <= lane_losses[rail] + 3'd1;
        end
      end
    end
  end

  always_comb begin
    for (int rail = 0; rail < NUM_RAILS; rail++) begin
      lane_starving[rail] = lane_losses[rail][2];
    end
  end

  // Match results, registered where they enter the cluster
  logic       mrsp_valid_q;
  match_rsp_t mrsp_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mrsp_valid_q <= 1'b0;
    end else begin
      mrsp_valid_q <= mrsp_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (mrsp_valid) begin
      mrsp_q <= mrsp_data;
    end
  end

  // Carry the match result to stage 4 once for every bank
  // A bank never refuses a match result, and at most one arrives a cycle.
  logic          stage2_match_valid;
  logic          stage3_match_valid;
  match_result_e stage2_result;
  match_result_e stage3_result;
  match_result_e stage4_result;
  logic [9:0]    stage2_recv_id;
  logic [9:0]    stage3_recv_id;
  logic [9:0]    stage4_recv_id;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage2_match_valid <= 1'b0;
      stage3_match_valid <= 1'b0;
    end else begin
      stage2_match_valid <= mrsp_valid_q;
      stage3_match_valid <= stage2_match_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (mrsp_valid_q) begin
      stage2_result <= mrsp_q.result;
      stage2_recv_id <= mrsp_q.recv_id;
    end
    if (stage2_match_valid) begin
      stage3_result <= stage2_result;
      stage3_recv_id <= stage2_recv_id;
    end
    if (stage3_match_valid) begin
      stage4_result <= stage3_result;
      stage4_recv_id <= stage3_recv_id;
    end
  end

  // Take slot aborts on a four-phase handshake

  logic                 abort_valid_q;
  logic [9:0]           abort_key_q;
  logic                 abort_issued;
  logic                 abort_pending;
  logic [NUM_BANKS-1:0] bank_abort_issue;
  logic [NUM_BANKS-1:0] bank_abort_done;
  logic [NUM_BANKS-1:0] bank_abort_refused;

  always_ff @(posedge clk) begin
    abort_key_q <= abort_key;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      abort_valid_q <= 1'b0;
      abort_issued <= 1'b0;
      abort_done <= 1'b0;
      abort_refused <= 1'b0;
    end else begin
      abort_valid_q <= abort_valid;
      if (!abort_valid_q) begin
        abort_issued <= 1'b0;
        abort_done <= 1'b0;
        abort_refused <= 1'b0;
      end else begin
        if (|bank_abort_issue) begin
          abort_issued <= 1'b1;
        end
        if (|bank_abort_done) begin
          abort_done <= 1'b1;
          abort_refused <= |(bank_abort_done & bank_abort_refused);
        end
      end
    end
  end

  assign abort_pending = abort_valid_q && !abort_issued;

  // Banks

  logic [NUM_BANKS-1:0][NUM_RAILS-1:0]     bank_accept;
  logic [NUM_BANKS-1:0][NUM_RAILS-1:0]     bank_rsp_accept;
  outcome_e [NUM_BANKS-1:0][NUM_RAILS-1:0] bank_rsp_outcome;
  logic [NUM_BANKS-1:0][9:0]               bank_rsp_recv_id;
  logic [NUM_BANKS-1:0]                    bank_rel_valid;
  release_t [NUM_BANKS-1:0]                bank_rel_data;
  logic [NUM_BANKS-1:0]                    cmpl_head_valid;
  logic [NUM_BANKS-1:0][59:0]              cmpl_head_data;
  logic [NUM_BANKS-1:0]                    cmpl_pop;
  logic [NUM_BANKS-1:0]                    mreq_head_valid;
  match_req_t [NUM_BANKS-1:0]              mreq_head_data;
  logic [NUM_BANKS-1:0]                    mreq_pop;
  logic [NUM_BANKS-1:0]                    bank_busy;
  logic [NUM_BANKS-1:0]                    bank_header_room;
  logic [NUM_RAILS-1:0]                    lane_room;
  logic [NUM_BANKS-1:0]                    bank_clear_done;

  // shared lane stages
  logic [NUM_RAILS-1:0]                    stage2_valid;
  logic [NUM_RAILS-1:0]                    stage2_retried;
  logic [NUM_RAILS-1:0][2:0]               stage2_id;
  logic [NUM_RAILS-1:0][5:0]               stage2_frag_idx;
  logic [NUM_RAILS-1:0]                    stage2_drop;
  logic [NUM_RAILS-1:0]                    stage2_header;
  logic [NUM_RAILS-1:0]                    header_grant;
  logic [NUM_RAILS-1:0]                    header_message;
  logic [NUM_RAILS-1:0]                    header_above;
  logic [NUM_RAILS-1:0]                    header_pool;
  logic [56:0]                             header_pick_fields;
  logic                                    header_taken;
  logic                                    stage2_header_valid;
  logic                                    stage3_header_valid;
  logic [56:0]                             stage2_fields;
  logic [56:0]                             stage3_fields;
  logic [56:0]                             stage4_fields;
  logic [NUM_RAILS-1:0]                    stage3_valid;
  logic [NUM_RAILS-1:0]                    stage3_retried;
  logic [NUM_RAILS-1:0][2:0]               stage3_id;
  logic [NUM_RAILS-1:0][5:0]               stage3_frag_idx;
  logic [NUM_RAILS-1:0]                    stage3_drop;
  logic [NUM_RAILS-1:0][NUM_RAILS-1:0]     stage3_same_fragment;
  logic [NUM_RAILS-1:0][NUM_RAILS-1:0]     stage2_older_fragment;
  logic [NUM_RAILS-1:0][NUM_RAILS-1:0]     stage3_older_fragment;
  logic [NUM_RAILS-1:0][7:0]               stage3_frag_high;
  logic [NUM_RAILS-1:0][7:0]               stage3_frag_low;
  logic [NUM_RAILS-1:0][7:0]               stage4_frag_high;
  logic [NUM_RAILS-1:0][7:0]               stage4_frag_low;
  logic [NUM_BANKS-1:0]                    bank_taint_seen;
  logic                                    taint_mark;
  logic [NUM_RAILS-1:0]                    stage4_valid;
  logic [NUM_RAILS-1:0]                    stage4_retried;
  logic [NUM_RAILS-1:0][2:0]               stage4_id;
  logic [NUM_RAILS-1:0][5:0]               stage4_frag_idx;
  logic [NUM_RAILS-1:0]                    stage4_drop;
  logic [NUM_RAILS-1:0]                    stage5_valid;
  logic [NUM_RAILS-1:0]                    stage5_retried;
  logic [NUM_RAILS-1:0][2:0]               stage5_id;

  for (genvar bank = 0; bank < NUM_BANKS; bank++) begin : g_bank
    rmu_bank #(
      .BANK (3'(bank))
    ) u_bank (
      .clk                  (clk),
      .gated_clk            (gated_clk),
      .rst_n                (rst_n),
      .target               (lane_target[bank]),
      .lane_row             (lane_row),
      .lane_frag_last       (lane_frag_last),
      .lane_header          (lane_header),
      .lane_taint           (lane_taint),
      .lane_same            (lane_same),
      .starving             (lane_starving),
      .accept               (bank_accept[bank]),
      .header_room          (bank_header_room[bank]),
      .stage2_header        (stage2_header),
      .header_grant         (header_grant),
      .header_message       (header_message),
      .stage4_fields        (stage4_fields),
      .stage2_older_fragment (stage2_older_fragment),
      .stage3_same_fragment (stage3_same_fragment),
      .stage3_older_fragment (stage3_older_fragment),
      .stage3_frag_high     (stage3_frag_high),
      .stage3_frag_low      (stage3_frag_low),
      .stage3_drop          (stage3_drop),
      .stage4_drop          (stage4_drop),
      .stage4_frag_high     (stage4_frag_high),
      .stage4_frag_low      (stage4_frag_low),
      .mrsp_next            (mrsp_valid && (mrsp_data.bank == 3'(bank))),
      .mrsp_valid           (mrsp_valid_q),
      .mrsp_bank            (mrsp_q.bank),
      .mrsp_row             (mrsp_q.row),
      .stage4_result        (stage4_result),
      .stage4_recv_id       (stage4_recv_id),
      .abort_request        (abort_pending && (key_bank(abort_key_q) == 3'(bank))),
      .abort_row            (key_row(abort_key_q)),
      .abort_issue          (bank_abort_issue[bank]),
      .abort_done           (bank_abort_done[bank]),
      .abort_refused        (bank_abort_refused[bank]),
      .rsp_accept           (bank_rsp_accept[bank]),
      .rsp_outcome          (bank_rsp_outcome[bank]),
      .rsp_recv_id          (bank_rsp_recv_id[bank]),
      .rel_valid            (bank_rel_valid[bank]),
      .rel_data             (bank_rel_data[bank]),
      .cmpl_head_valid      (cmpl_head_valid[bank]),
      .cmpl_head_data       (cmpl_head_data[bank]),
      .cmpl_pop             (cmpl_pop[bank]),
      .taint_seen           (bank_taint_seen[bank]),
      .taint_mark           (taint_mark),
      .mreq_head_valid      (mreq_head_valid[bank]),
      .mreq_head_data       (mreq_head_data[bank]),
      .mreq_pop             (mreq_pop[bank]),
      .busy                 (bank_busy[bank]),
      .clear_done           (bank_clear_done[bank]),
      .stat_clear           (stat_clear),
      .stat_lookups         (stat_lookups[bank]),
      .stat_retries         (stat_retries[bank]),
      .stat_completions     (stat_completions[bank]),
      .stat_protocol_errors (stat_protocol_errors[bank])
    );
  end

  // Offer one header a cycle to the banks that can take one, round robin, rails that lost too
  // often first. The match unit takes at most one request a cycle, so one header's fields travel
  // to stage 4.
  always_comb begin
    for (int rail = 0; rail < NUM_RAILS; rail++) begin
      lane_room[rail] = bank_header_room[lane_q[rail].bank];
    end
  end

  assign header_pool = lane_valid_q & lane_header & lane_room;

  rmu_bank_pick #(
    .WIDTH (NUM_RAILS)
  ) u_header_pick (
    .request (header_pool),
    .urgent  (lane_starving),
    .above   (header_above),
    .pick    (header_grant)
  );

  // Mark the lanes that carry the picked header's message, for whichever bank it targets
  always_comb begin
    header_pick_fields = '0;
    header_message = '0;
    for (int rail = 0; rail < NUM_RAILS; rail++) begin
      if (header_grant[rail]) begin
        header_pick_fields = header_pick_fields | lane_q[rail][56:0];
        header_message = header_message | lane_same[rail];
      end
    end
  end

  assign header_taken = |(header_grant & lane_accepted);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      header_above <= '0;
      stage2_header_valid <= 1'b0;
      stage3_header_valid <= 1'b0;
    end else begin
      if (|header_pool) begin
        header_above <= ~((header_grant << 1) - NUM_RAILS'(1));
      end
      stage2_header_valid <= header_taken;
      stage3_header_valid <= stage2_header_valid;
    end
  end

  // Load the picked header's fields whether or not its bank takes it, to keep the load enable
  // off the arbiters. Stage 3 copies them only for a header that was taken.
  always_ff @(posedge clk) begin
    if (|header_pool) begin
      stage2_fields <= header_pick_fields;
    end
    if (stage2_header_valid) begin
      stage3_fields <= stage2_fields;
    end
    if (stage3_header_valid) begin
      stage4_fields <= stage3_fields;
    end
  end

  // Carry the lanes through stages 2 to 5
  // The same stages delay retries to the fixed response latency.

  always_comb begin
    lane_accepted = '0;
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      lane_accepted = lane_accepted | bank_accept[bank];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage2_valid <= '0;
      stage3_valid <= '0;
      stage4_valid <= '0;
      stage5_valid <= '0;
    end else begin
      stage2_valid <= lane_valid_q;
      stage3_valid <= stage2_valid;
      stage4_valid <= stage3_valid;
      stage5_valid <= stage4_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int rail = 0; rail < NUM_RAILS; rail++) begin
      if (lane_valid_q[rail]) begin
        stage2_retried[rail] <= !lane_accepted[rail];
        stage2_id[rail] <= lane_q[rail].id;
        stage2_frag_idx[rail] <= lane_q[rail].frag_idx;
        stage2_drop[rail] <= (lane_q[rail].kind == LKP_DROP);
        stage2_header[rail] <= lane_header[rail];
      end
      if (stage2_valid[rail]) begin
        stage3_retried[rail] <= stage2_retried[rail];
        stage3_id[rail] <= stage2_id[rail];
        stage3_frag_idx[rail] <= stage2_frag_idx[rail];
        stage3_drop[rail] <= stage2_drop[rail];
        for (int other = 0; other < NUM_RAILS; other++) begin
          stage3_same_fragment[rail][other] <= (stage2_frag_idx[rail] == stage2_frag_idx[other]);
        end
      end
      if (stage3_valid[rail]) begin
        stage4_retried[rail] <= stage3_retried[rail];
        stage4_id[rail] <= stage3_id[rail];
        stage4_frag_idx[rail] <= stage3_frag_idx[rail];
        stage4_drop[rail] <= stage3_drop[rail];
      end
      if (stage4_valid[rail]) begin
        stage5_retried[rail] <= stage4_retried[rail];
        stage5_id[rail] <= stage4_id[rail];
      end
    end
  end

  // Decode each lane's fragment index once for every bank
  always_comb begin
    for (int rail = 0; rail < NUM_RAILS; rail++) begin
      stage3_frag_high[rail] = 8'(1) << stage3_frag_idx[rail][5:3];
      stage3_frag_low[rail] = 8'(1) << stage3_frag_idx[rail][2:0];
      stage4_frag_high[rail] = 8'(1) << stage4_frag_idx[rail][5:3];
      stage4_frag_low[rail] = 8'(1) << stage4_frag_idx[rail][2:0];
    end
  end

  // Compare each lane's fragment with those of the operations one and two ahead
  always_comb begin
    for (int rail = 0; rail < NUM_RAILS; rail++) begin
      for (int other = 0; other < NUM_RAILS; other++) begin
        stage2_older_fragment[rail][other] = (stage2_frag_idx[rail] == stage4_frag_idx[other]);
        stage3_older_fragment[rail][other] = (stage3_frag_idx[rail] == stage4_frag_idx[other]);
      end
    end
  end

  // Return responses and releases, cycle 6

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_valid <= '0;
      rel_valid <= 1'b0;
    end else begin
      rsp_valid <= stage5_valid;
      rel_valid <= |bank_rel_valid;
    end
  end

  // Take each lane's outcome from the bank that accepted it
  // RSP_PLACED is zero, so the accepting bank's outcome is ORed in.
  outcome_e [NUM_RAILS-1:0] lane_outcome;
  logic [NUM_RAILS-1:0][9:0] lane_recv_id;

  always_comb begin
    for (int rail = 0; rail < NUM_RAILS; rail++) begin
      lane_outcome[rail] = stage5_retried[rail] ? RSP_RETRY : RSP_PLACED;
      lane_recv_id[rail] = '0;
      for (int bank = 0; bank < NUM_BANKS; bank++) begin
        if (bank_rsp_accept[bank][rail]) begin
          lane_outcome[rail] = outcome_e'(lane_outcome[rail] | bank_rsp_outcome[bank][rail]);
          lane_recv_id[rail] = lane_recv_id[rail] | bank_rsp_recv_id[bank];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int rail = 0; rail < NUM_RAILS; rail++) begin
      if (stage5_valid[rail]) begin
        rsp_data[rail].id <= stage5_id[rail];
        rsp_data[rail].outcome <= lane_outcome[rail];
        rsp_data[rail].recv_id <= lane_recv_id[rail];
      end
    end
  end

  // At most one bank releases in a cycle, since match results and aborts never share one
  always_ff @(posedge clk) begin
    if (|bank_rel_valid) begin
      rel_data <= '0;
      for (int bank = 0; bank < NUM_BANKS; bank++) begin
        if (bank_rel_valid[bank]) begin
          rel_data <= bank_rel_data[bank];
        end
      end
    end
  end

  // Send match requests, one bank a cycle

  logic                 mreq_load;
  logic [NUM_BANKS-1:0] mreq_above;
  logic [NUM_BANKS-1:0] mreq_pick;
  match_req_t           mreq_pick_data;

  assign mreq_load = !mreq_valid || mreq_ready;

  rmu_bank_pick #(
    .WIDTH (NUM_BANKS)
  ) u_mreq_pick (
    .request (mreq_head_valid),
    .urgent  ('0),
    .above   (mreq_above),
    .pick    (mreq_pick)
  );

  assign mreq_pop = mreq_load ? mreq_pick : '0;

  always_comb begin
    mreq_pick_data = '0;
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      if (mreq_pick[bank]) begin
        mreq_pick_data = mreq_pick_data | mreq_head_data[bank];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mreq_valid <= 1'b0;
      mreq_above <= '0;
    end else if (mreq_load) begin
      mreq_valid <= |mreq_head_valid;
      if (|mreq_head_valid) begin
        mreq_above <= ~((mreq_pick << 1) - NUM_BANKS'(1));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (mreq_load && (|mreq_head_valid)) begin
      mreq_data <= mreq_pick_data;
    end
  end

  // Merge completions, cycles 6 and 7

  logic [59:0] merge_record;

  // Mark queued ok records dropped while a bank runs a TAINT sweep
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      taint_mark <= 1'b0;
    end else begin
      taint_mark <= |bank_taint_seen;
    end
  end

  rmu_cmpl_merge #(
    .BANKS (NUM_BANKS),
    .WIDTH (60)
  ) u_merge (
    .clk        (clk),
    .rst_n      (rst_n),
    .head_valid (cmpl_head_valid),
    .head_data  (cmpl_head_data),
    .pop        (cmpl_pop),
    .mark       (taint_mark),
    .out_valid  (merge_valid),
    .out_data   (merge_record),
    .out_ready  (merge_ready)
  );

  // The mark reaches the output queue in reserved bit 63 of the record, valid in every cycle.
  always_comb begin
    merge_data = '0;
    merge_data.reserved_lo = taint_mark;
    {merge_data.drop_count, merge_data.msg_seq, merge_data.peer, merge_data.frag_last,
     merge_data.recv_id, merge_data.status, merge_data.msg_key} = merge_record;
  end

  // Gate the bank clock from stage 3 on
  // The enable is registered on the ungated clock and held open in reset.

  logic gate_enable;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gate_enable <= 1'b1;
    end else begin
      gate_enable <= (|lane_valid_q) || mrsp_valid_q || abort_pending || (|bank_busy);
    end
  end

  rmu_clock_gate u_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  assign bank_gate_open = gate_enable;

  // Report the clearing sweep done
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      init_done <= 1'b0;
    end else begin
      init_done <= &bank_clear_done;
    end
  end

endmodule
