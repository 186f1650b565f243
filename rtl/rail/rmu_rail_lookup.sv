// In-flight buffer and lookup issue
module rmu_rail_lookup
  import rmu_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        draining,

  input  logic        desc_valid,
  input  lookup_t     desc_lookup,
  input  logic [15:0] desc_payload_ref,
  output logic        desc_take,

  input  logic        candidate_valid,
  input  logic        candidate_drop,
  input  logic [2:0]  candidate_bank,
  input  logic [6:0]  candidate_row,
  input  logic [5:0]  candidate_frag_idx,
  input  logic [5:0]  candidate_frag_last,
  input  logic [15:0] candidate_payload_ref,
  output logic        candidate_take,

  input  logic        taint_valid,
  input  logic [2:0]  taint_bank,
  output logic        taint_take,

  input  logic        rsp_valid,
  input  response_t   rsp_data,

  output logic        held_valid,
  output logic [2:0]  held_bank,
  output logic [6:0]  held_row,
  output logic [5:0]  held_frag_idx,
  output logic [5:0]  held_frag_last,
  output logic [15:0] held_payload_ref,
  input  logic        held_replay,
  input  logic        held_drop,

  input  logic        place_full,
  output logic        place_write,
  output place_t      place_data,

  output logic        lkp_valid,
  output lookup_t     lkp_data,
  output logic        inflight_empty,
  output logic [1:0]  drop_events
);

  logic [7:0]  entry_valid;
  logic [7:0]  entry_ready;
  logic [7:0]  entry_pending;
  lookup_t     entry_lookup [8];
  logic [15:0] entry_payload_ref [8];
  logic [9:0]  entry_recv_id [8];

  logic [7:0]  ready_set;
  logic [7:0]  ready_select;
  logic [7:0]  free_select;
  logic [2:0]  ready_id;
  logic [2:0]  free_id;
  logic        issue_ready;
  logic        has_free;

  lookup_t     ready_lookup;
  lookup_t     alloc_lookup;
  logic [15:0] alloc_payload_ref;
  logic        alloc;
  logic        ready_to_drop;
  logic        issue_drop;

  lookup_t     response_lookup;
  logic [15:0] response_payload_ref;
  logic        response_frag;
  logic        ready_frag;
  logic        response_placed;
  logic        response_place;
  logic        response_pending;
  logic        response_held;
  logic        response_retry;
  logic        response_free;
  logic        response_ready;
  logic        response_to_drop;

  localparam int WAIT_COUNT_BITS = $clog2(INFLIGHT_DEPTH + 1);

  logic [2:0]  wait_queue [INFLIGHT_DEPTH];
  logic [WAIT_COUNT_BITS-1:0] wait_count;
  logic [2:0]  wait_head;
  logic        pending_any;
  logic        write_pending;
  logic        write_response;
  place_t      pending_data;
  place_t      response_data;

  // Find the lowest-numbered entry to reissue and the first free one
  assign ready_set = entry_valid & entry_ready;
  assign ready_select = ready_set & (~ready_set + 8'd1);
  assign free_select = ~entry_valid & (entry_valid + 8'd1);
  assign issue_ready = |ready_set;
  assign has_free = ~&entry_valid;

  always_comb begin
    ready_id = '0;
    free_id = '0;
    for (int i = 7; i >= 0; i--) begin
      if (ready_set[i]) begin
        ready_id = 3'(i);
      end
      if (!entry_valid[i]) begin
        free_id = 3'(i);
      end
    end
  end

  // Choose this cycle's lookup: retries and drop notices, TAINTs,
  // entries from the hold buffer, then new descriptors
  assign taint_take = ~issue_ready & has_free & taint_valid;
  assign candidate_take = ~issue_ready & has_free & ~taint_valid & candidate_valid;
  assign desc_take = ~issue_ready & has_free & ~taint_valid & ~candidate_valid & desc_valid & ~draining;
  assign alloc = taint_take | candidate_take | desc_take;

  always_comb begin
    alloc_lookup = '0;
    alloc_payload_ref = '0;
    if (taint_valid) begin
      alloc_lookup.kind = LKP_TAINT;
      alloc_lookup.bank = taint_bank;
    end else if (candidate_valid) begin
      alloc_lookup.kind = candidate_drop ? LKP_DROP : LKP_REPLAY;
      alloc_lookup.bank = candidate_bank;
      alloc_lookup.row = candidate_row;
      alloc_lookup.frag_idx = candidate_frag_idx;
      alloc_lookup.frag_last = candidate_frag_last;
      alloc_payload_ref = candidate_payload_ref;
    end else begin
      alloc_lookup = desc_lookup;
      alloc_payload_ref = desc_payload_ref;
    end
    alloc_lookup.id = free_id;
  end

  // A fragment or replay waiting for reissue when draining starts goes out as a DROP
  always_comb begin
    ready_lookup = '0;
    for (int i = 0; i < 8; i++) begin
      if (ready_select[i]) begin
        ready_lookup = entry_lookup[i];
      end
    end
    ready_lookup.id = ready_id;
    ready_frag = (ready_lookup.kind == LKP_FRAG) | (ready_lookup.kind == LKP_REPLAY);
    ready_to_drop = draining & ready_frag;
    if (ready_to_drop) begin
      ready_lookup.kind = LKP_DROP;
    end
  end

  // Drive the north-edge lookup register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lkp_valid <= 1'b0;
    end else begin
      lkp_valid <= issue_ready | alloc;
    end
  end

  always_ff @(posedge clk) begin
    if (issue_ready) begin
      lkp_data <= ready_lookup;
    end else if (alloc) begin
      lkp_data <= alloc_lookup;
    end
  end

  // Decode the response against its entry
  assign response_lookup = entry_lookup[rsp_data.id];
  assign response_payload_ref = entry_payload_ref[rsp_data.id];
  assign response_frag = (response_lookup.kind == LKP_FRAG) | (response_lookup.kind == LKP_REPLAY);
  assign response_placed = rsp_valid & (rsp_data.outcome == RSP_PLACED);
  assign response_held = rsp_valid & (rsp_data.outcome == RSP_HELD);
  assign response_retry = rsp_valid & (rsp_data.outcome == RSP_RETRY);

  assign held_valid = response_held & response_frag;
  assign held_bank = response_lookup.bank;
  assign held_row = response_lookup.row;
  assign held_frag_idx = response_lookup.frag_idx;
  assign held_frag_last = response_lookup.frag_last;
  assign held_payload_ref = response_payload_ref;

  // Write one placement a cycle, waiting entries first. A placed entry
  // that finds the FIFO full, or another placement waiting, stays in the
  // in-flight buffer until the FIFO has room. Placements are discarded
  // while draining, because the bank has already counted them.
  assign wait_head = wait_queue[0];
  assign pending_any = |entry_pending;
  assign response_place = response_placed & response_frag & ~draining;
  assign write_pending = pending_any & ~place_full & ~draining;
  assign write_response = response_place & ~pending_any & ~place_full;
  assign response_pending = response_place & ~write_response;
  assign place_write = write_pending | write_response;

  assign pending_data.recv_id = entry_recv_id[wait_head];
  assign pending_data.frag_idx = entry_lookup[wait_head].frag_idx;
  assign pending_data.payload_ref = entry_payload_ref[wait_head];

  // Queue waiting entries in the order of their answers. Free entries are
  // allocated from the bottom, so taking the lowest waiting entry first
  // would let newer answers overtake an older placement without bound.
  always_ff @(posedge clk) begin
    if (!rst_n || draining) begin
      wait_count <= '0;
    end else begin
      wait_count <= wait_count + WAIT_COUNT_BITS'(response_pending) - WAIT_COUNT_BITS'(write_pending);
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < INFLIGHT_DEPTH; k++) begin
      if (write_pending) begin
        if (response_pending && WAIT_COUNT_BITS'(k + 1) == wait_count) begin
          wait_queue[k] <= rsp_data.id;
        end else if (k < INFLIGHT_DEPTH - 1) begin
          wait_queue[k] <= wait_queue[k + 1];
        end
      end else if (response_pending && WAIT_COUNT_BITS'(k) == wait_count) begin
        wait_queue[k] <= rsp_data.id;
      end
    end
  end

  assign response_data.recv_id = rsp_data.recv_id;
  assign response_data.frag_idx = response_lookup.frag_idx;
  assign response_data.payload_ref = response_payload_ref;
  assign place_data = pending_any ? pending_data : response_data;

  assign response_to_drop = response_frag & ((held_valid & held_drop) | (response_retry & draining));
  assign response_ready = response_retry | (held_valid & (held_replay | held_drop));
  assign response_free = rsp_valid & ~response_ready & ~response_pending;

  // Update entry state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
      entry_ready <= '0;
      entry_pending <= '0;
    end else begin
      for (int i = 0; i < 8; i++) begin
        if (alloc && free_select[i]) begin
          entry_valid[i] <= 1'b1;
          entry_ready[i] <= 1'b0;
        end
        if (issue_ready && ready_select[i]) begin
          entry_ready[i] <= 1'b0;
        end
        if (rsp_data.id == 3'(i)) begin
          if (response_free) begin
            entry_valid[i] <= 1'b0;
          end
          if (response_ready) begin
            entry_ready[i] <= 1'b1;
          end
          if (response_pending) begin
            entry_pending[i] <= 1'b1;
          end
        end
        if (entry_pending[i] && (draining || (write_pending && wait_head == 3'(i)))) begin
          entry_valid[i] <= 1'b0;
          entry_pending[i] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 8; i++) begin
      if (alloc && free_select[i]) begin
        entry_lookup[i] <= alloc_lookup;
        entry_payload_ref[i] <= alloc_payload_ref;
      end
      if (issue_ready && ready_select[i] && ready_to_drop) begin
        entry_lookup[i].kind <= LKP_DROP;
      end
      if (rsp_data.id == 3'(i) && response_to_drop) begin
        entry_lookup[i].kind <= LKP_DROP;
      end
      if (rsp_data.id == 3'(i) && held_valid && held_replay) begin
        entry_lookup[i].kind <= LKP_REPLAY;
      end
      if (rsp_valid && rsp_data.id == 3'(i)) begin
        entry_recv_id[i] <= rsp_data.recv_id;
      end
    end
  end

  assign inflight_empty = ~|entry_valid;
  assign issue_drop = (candidate_take & candidate_drop) | (issue_ready & ready_to_drop);
  assign drop_events = 2'(response_to_drop) + 2'(issue_drop);

endmodule
