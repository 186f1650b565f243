// Calaisa-RMU reference model
package rmu_ref_pkg;
  import rmu_pkg::*;

  typedef class ref_msg;

  // posted receive as accepted at the port
  class ref_post;
    bit [9:0]  recv_id;
    bit [31:0] tag;
    bit [7:0]  peer;
    longint    accepted;
    int        era;
    bit        full;
    ref_msg    matched_by;
  endclass

  // descriptor as sent on a rail
  class ref_frag;
    int     rail;
    desc_t  desc;
    longint sent;
    ref_msg msg;
    bit     placed;
    longint placed_at;
    bit     lost_ok;
    int     reset_index;
  endclass

  // one message instance of a key
  class ref_msg;
    int        serial;
    bit [9:0]  key;
    int        era;
    int        total;
    bit [5:0]  frag_last;
    ref_frag   frags[$];
    bit [63:0] idx_sent;
    bit [63:0] idx_placed;
    bit        has_header;
    longint    header_sent;
    bit        ordered;
    bit [7:0]  peer;
    bit [15:0] msg_seq;
    bit [31:0] tag;
    int        epoch_gen;
    bit        dup;
    bit        mismatch;
    bit        stale;
    bit        matched;
    bit [9:0]  recv_id;
    ref_post   post;
    bit        any_place;
    longint    first_place;
    bit        done;
    longint    done_at;
    longint    offered_at;
    status_e   status;
    bit [6:0]  drop_count;
    bit        taint_may;
    longint    taint_at;
    bit        lost_ok;
    bit        abort_req;
    bit        discarded;
    longint    discarded_at;
    bit        has_expect;
    status_e   expect_status;

    function bit protocol_expected();
      return dup || mismatch || stale;
    endfunction

    // distinct fragments sent; a duplicate is discarded without being counted
    function int distinct();
      return $countones(idx_sent);
    endfunction

    function longint first_seen();
      if (any_place && (!done || first_place < done_at))
        return first_place;
      return done_at;
    endfunction
  endclass

  class rmu_ref;
    // settings
    int max_reports = 20;
    int insert_margin = 64;
    int taint_window = 400;
    int reset_place_window = 40;
    // also the most that a placement may leave after its completion was offered
    int place_loss_window = 96;
    int live_margin = 200;
    int taint_deliver = 50;

    // results
    int errors;
    int notes;
    int placements;
    int completions;
    int by_status[8];
    int posts_accepted;
    int matches_seen;
    longint place_lag_worst;
    bit [9:0] place_lag_key;

    // keys and receives freed by completions, for the stimulus side
    bit [9:0] freed_keys[$];
    bit [9:0] freed_recvs[$];

    // state
    int        era;
    int        serial;
    ref_msg    key_q[1024][$];
    ref_msg    all_msgs[$];
    ref_post   posts[$];
    ref_post   post_by_recv[1024];
    ref_frag   by_ref[int][$];
    int        epoch_next[256];
    int        epoch_gen[256];
    bit        pending_seq[int];
    longint    rail_resets[$];
    int        reset_rail[$];
    longint    reset_ready[$];
    status_e   expect_next[int];

    function new();
      era = 0;
      serial = 0;
      errors = 0;
      notes = 0;
      placements = 0;
      completions = 0;
      posts_accepted = 0;
      matches_seen = 0;
      place_lag_worst = 0;
      place_lag_key = 0;
      foreach (by_status[i])
        by_status[i] = 0;
      foreach (epoch_next[i]) begin
        epoch_next[i] = 0;
        epoch_gen[i] = 0;
      end
    endfunction

    function void error(string text);
      errors++;
      if (errors <= max_reports)
        $display("ERROR model: %s", text);
    endfunction

    function void note(string text);
      notes++;
      if (notes <= max_reports)
        $display("note model: %s", text);
    endfunction

    // state on the message's key
    function ref_msg open_msg(bit [9:0] key);
      foreach (key_q[key][i]) begin
        ref_msg m = key_q[key][i];
        if (!m.done && !m.discarded)
          return m;
      end
      return null;
    endfunction

    function bit key_busy(bit [9:0] key);
      return open_msg(key) != null;
    endfunction

    // expected status of the key's open message, or of its next one
    function void expect_status(bit [9:0] key, status_e status);
      ref_msg m = open_msg(key);
      if (m != null) begin
        m.has_expect = 1;
        m.expect_status = status;
      end
      else
        expect_next[key] = status;
    endfunction

    // raise a peer's epoch over every waiting header
    function void epoch_advance(bit [7:0] peer);
      while (pending_seq.exists({peer, epoch_next[peer][15:0]})) begin
        pending_seq.delete({peer, epoch_next[peer][15:0]});
        epoch_next[peer] = (epoch_next[peer] + 1) & 16'hffff;
      end
    endfunction

    // descriptor sent on a rail
    function ref_frag desc_sent(int rail, desc_t d, longint t);
      ref_msg m = open_msg(d.msg_key);
      ref_frag f = new();
      if (m != null && m.distinct() >= m.total && !m.idx_sent[d.frag_idx])
        error($sformatf("key %0d fragment %0d beyond frag_last %0d (rail %0d, cycle %0d)", d.msg_key, d.frag_idx,
                        m.frag_last, rail, t));
      if (m == null) begin
        m = new();
        m.serial = serial++;
        m.key = d.msg_key;
        m.era = era;
        m.frag_last = d.frag_last;
        m.total = int'(d.frag_last) + 1;
        if (expect_next.exists(d.msg_key)) begin
          m.has_expect = 1;
          m.expect_status = expect_next[d.msg_key];
          expect_next.delete(d.msg_key);
        end
        key_q[d.msg_key].push_back(m);
        all_msgs.push_back(m);
      end
      f.rail = rail;
      f.desc = d;
      f.sent = t;
      f.msg = m;
      f.reset_index = -1;
      m.frags.push_back(f);
      by_ref[{rail[15:0], d.payload_ref}].push_back(f);

      // record protocol faults
      if (m.idx_sent[d.frag_idx])
        m.dup = 1;
      m.idx_sent[d.frag_idx] = 1;
      if (d.frag_last != m.frag_last)
        m.mismatch = 1;

      // take the match fields and track the epoch
      if (d.frag_idx == 0 && !m.has_header) begin
        m.has_header = 1;
        m.header_sent = t;
        m.ordered = d.ordered;
        m.peer = d.peer;
        m.msg_seq = d.msg_seq;
        m.tag = d.tag;
        m.epoch_gen = epoch_gen[d.peer];
        if (d.ordered) begin
          bit [15:0] ahead = d.msg_seq - epoch_next[d.peer][15:0];
          if (ahead == 0) begin
            epoch_next[d.peer] = (epoch_next[d.peer] + 1) & 16'hffff;
            epoch_advance(d.peer);
          end
          else if (ahead[15])
            m.stale = 1;
          else if (pending_seq.exists({d.peer, d.msg_seq}))
            m.stale = 1;
          else
            pending_seq[{d.peer, d.msg_seq}] = 1;
        end
      end
      return f;
    endfunction

    // descriptor sent while desc_ready fell, or caught in a reset
    function void desc_lost(ref_frag f);
      f.lost_ok = 1;
      f.msg.lost_ok = 1;
    endfunction

    // posted receive accepted at the port
    function void post_accepted(post_t p, longint t);
      ref_post r = post_by_recv[p.recv_id];
      if (p.recv_id == 0)
        error($sformatf("recv_id 0 posted, which is reserved (cycle %0d)", t));
      if (r != null && r.era == era && !r.full) begin
        if (r.matched_by == null || !r.matched_by.done)
          error($sformatf("recv_id %0d posted again while live (cycle %0d)", p.recv_id, t));
      end
      r = new();
      r.recv_id = p.recv_id;
      r.tag = p.tag;
      r.peer = p.peer;
      r.accepted = t;
      r.era = era;
      post_by_recv[p.recv_id] = r;
      posts.push_back(r);
      posts_accepted++;
    endfunction

    // tie a message to the receive named by the design
    function void bind_recv(ref_msg m, bit [9:0] recv_id, longint t, string where);
      ref_post p = post_by_recv[recv_id];
      if (m.matched) begin
        if (m.recv_id != recv_id)
          error($sformatf("%s: key %0d names recv_id %0d, earlier %0d", where, m.key, recv_id, m.recv_id));
        return;
      end
      if (p == null || p.era != m.era || p.full) begin
        error($sformatf("%s: key %0d names recv_id %0d, which is not posted", where, m.key, recv_id));
        return;
      end
      if (p.matched_by != null && p.matched_by != m) begin
        error($sformatf("%s: key %0d names recv_id %0d, already matched by key %0d", where, m.key, recv_id,
                        p.matched_by.key));
        return;
      end
      if (!m.has_header) begin
        error($sformatf("%s: key %0d matched before its header was sent", where, m.key));
        return;
      end
      if (p.tag != m.tag || p.peer != m.peer)
        error($sformatf("%s: key %0d (tag %h peer %0d) matched recv_id %0d (tag %h peer %0d)", where, m.key,
                        m.tag, m.peer, recv_id, p.tag, p.peer));
      if (p.accepted > t)
        error($sformatf("%s: key %0d matched recv_id %0d before it was posted", where, m.key, recv_id));
      m.matched = 1;
      m.recv_id = recv_id;
      m.post = p;
      p.matched_by = m;
      matches_seen++;
    endfunction

    // oldest fragment not yet placed that a placement's payload_ref names on its rail
    function ref_frag frag_of(int rail, bit [15:0] payload_ref);
      int index = {rail[15:0], payload_ref};
      if (by_ref.exists(index)) begin
        foreach (by_ref[index][i]) begin
          if (!by_ref[index][i].placed)
            return by_ref[index][i];
        end
      end
      return null;
    endfunction

    // A placement may leave its rail at most place_loss_window cycles after its completion was offered.
    function void place_lag(ref_frag f, longint offered, string where);
      longint lag = f.placed_at - offered;
      if (lag > place_lag_worst) begin
        place_lag_worst = lag;
        place_lag_key = f.msg.key;
      end
      if (lag > place_loss_window)
        error($sformatf("%s: rail %0d placement of key %0d fragment %0d left at cycle %0d, %0d cycles after its completion was offered (at most %0d)",
                        where, f.rail, f.msg.key, f.desc.frag_idx, f.placed_at, lag, place_loss_window));
    endfunction

    // placement command on a rail
    function void place_seen(int rail, place_t pl, longint t);
      ref_frag f = frag_of(rail, pl.payload_ref);
      ref_msg m;
      placements++;
      if (f == null) begin
        error($sformatf("rail %0d placement %h without a descriptor (cycle %0d)", rail, pl, t));
        return;
      end
      m = f.msg;
      if (f.desc.frag_idx != pl.frag_idx)
        error($sformatf("rail %0d placement of payload %h names fragment %0d, sent as %0d", rail, pl.payload_ref,
                        pl.frag_idx, f.desc.frag_idx));
      if (m.discarded && t > m.discarded_at + reset_place_window)
        error($sformatf("rail %0d placement of key %0d long after a core reset", rail, m.key));
      if (m.done && (m.status == ST_NO_MATCH || m.status == ST_POST_FULL))
        error($sformatf("rail %0d placement of key %0d, which completed %0d", rail, m.key, m.status));
      // An abort before the match discards every held copy, so none of the message's fragments is ever placed.
      if (m.done && m.status == ST_ABORTED && !m.matched)
        error($sformatf("rail %0d placement of key %0d fragment %0d, whose message was aborted unmatched at cycle %0d",
                        rail, m.key, pl.frag_idx, m.done_at));
      if (m.idx_placed[pl.frag_idx])
        error($sformatf("rail %0d fragment %0d of key %0d placed twice", rail, pl.frag_idx, m.key));
      m.idx_placed[pl.frag_idx] = 1;
      f.placed = 1;
      f.placed_at = t;
      if (m.done && !m.discarded)
        place_lag(f, m.offered_at, "placement");
      if (!m.any_place) begin
        m.any_place = 1;
        m.first_place = t;
      end
      if (!m.discarded)
        bind_recv(m, pl.recv_id, t, $sformatf("rail %0d placement", rail));
    endfunction

    // completion record, with the message's record printed when it fails
    function void cmpl_seen(cmpl_t c, longint t, longint offered);
      int errors_before = errors;
      ref_msg m = check_cmpl(c, t, offered);
      if (errors > errors_before && m != null && errors <= max_reports) begin
        $display("  completion %h at cycle %0d", c, t);
        dump(m);
      end
    endfunction

    function ref_msg check_cmpl(cmpl_t c, longint t, longint offered);
      ref_msg m;
      int live_reset;
      completions++;
      by_status[c.status]++;
      if (c.reserved_hi != 0 || c.reserved_lo != 0 || c.reserved_st != 0)
        error($sformatf("completion %h has reserved bits set", c));

      // returned posts
      if (c.status == ST_POST_FULL) begin
        ref_post p = post_by_recv[c.recv_id];
        cmpl_t bare = '0;
        bare.status = ST_POST_FULL;
        bare.recv_id = c.recv_id;
        if (c != bare)
          error($sformatf("post_full record %h carries more than status and recv_id", c));
        if (p == null || p.era != era || p.full || p.matched_by != null)
          error($sformatf("post_full for recv_id %0d, which has no pending post", c.recv_id));
        else
          p.full = 1;
        freed_recvs.push_back(c.recv_id);
        return null;
      end

      m = open_msg(c.msg_key);
      if (m == null) begin
        error($sformatf("completion for key %0d, which has no open message (cycle %0d)", c.msg_key, t));
        return null;
      end
      m.done = 1;
      m.done_at = t;
      m.offered_at = offered;
      m.status = c.status;
      m.drop_count = c.drop_count;
      freed_keys.push_back(c.msg_key);

      if (c.status > ST_POST_FULL)
        error($sformatf("key %0d completes with unknown status %0d", c.msg_key, c.status));
      if (c.frag_last != m.frag_last)
        error($sformatf("key %0d completes with frag_last %0d, sent %0d", c.msg_key, c.frag_last, m.frag_last));
      if (m.has_expect && c.status != m.expect_status) begin
        error($sformatf("key %0d completes with status %0d, expected %0d", c.msg_key, c.status, m.expect_status));
        dump(m);
      end

      // recv_id whenever the message matched, whatever its status
      if (c.recv_id != 0)
        bind_recv(m, c.recv_id, t, "completion");
      else if (m.matched)
        error($sformatf("key %0d matched recv_id %0d, but its completion carries none", c.msg_key, m.recv_id));
      if (m.matched)
        freed_recvs.push_back(m.recv_id);
      foreach (m.frags[i]) begin
        if (m.frags[i].placed)
          place_lag(m.frags[i], offered, "completion");
      end

      // aborted messages carry what was counted
      if (c.status == ST_ABORTED) begin
        if (!m.abort_req)
          error($sformatf("key %0d completes aborted without an abort", c.msg_key));
        return m;
      end

      if (m.distinct() < m.total)
        error($sformatf("key %0d completes after %0d of %0d fragments were sent", c.msg_key, m.distinct(), m.total));
      // A header dropped by a rail reset still sends its match fields, so they are always known.
      if (m.has_header && (c.peer != m.peer || c.msg_seq != m.msg_seq))
        error($sformatf("key %0d completes with peer %0d msg_seq %0d, header had %0d %0d", c.msg_key, c.peer,
                        c.msg_seq, m.peer, m.msg_seq));
      if (int'(c.drop_count) > m.total)
        error($sformatf("key %0d completes with %0d drops of %0d fragments", c.msg_key, c.drop_count, m.total));

      // status by the first fault that applies
      if (m.protocol_expected() && c.status != ST_PROTOCOL)
        error($sformatf("key %0d completes with status %0d, expected protocol (dup %0d mismatch %0d stale %0d)",
                        c.msg_key, c.status, m.dup, m.mismatch, m.stale));
      if (!m.protocol_expected() && c.status == ST_PROTOCOL)
        error($sformatf("key %0d completes protocol without a protocol fault", c.msg_key));

      case (c.status)
        ST_OK, ST_DROPPED: begin
          if (!m.matched)
            error($sformatf("key %0d completes %0d without a receive", c.msg_key, c.status));
          if (c.status == ST_OK && c.drop_count != 0)
            error($sformatf("key %0d completes ok with %0d drops", c.msg_key, c.drop_count));
          if (c.status == ST_DROPPED && c.drop_count == 0 && !tainted(m))
            error($sformatf("key %0d completes dropped with no drop and no rail reset", c.msg_key));
          live_reset = live_through_reset(m, offered);
          if (c.status == ST_OK && live_reset >= 0)
            error($sformatf("key %0d completes ok at cycle %0d, though live at the bank across the reset of rail %0d at cycle %0d",
                            c.msg_key, offered, reset_rail[live_reset], rail_resets[live_reset]));
        end
        ST_NO_MATCH: begin
          if (m.matched)
            error($sformatf("no_match key %0d matched recv_id %0d", c.msg_key, m.recv_id));
          if (m.any_place)
            error($sformatf("no_match key %0d had placements", c.msg_key));
          if (!m.has_header)
            error($sformatf("key %0d completes no_match without a header", c.msg_key));
        end
        ST_PROTOCOL: begin
          if (m.stale && m.matched)
            error($sformatf("stale ordered key %0d matched recv_id %0d", c.msg_key, m.recv_id));
        end
        default: ;
      endcase
      return m;
    endfunction

    // a rail reset may mark a message dropped while it is live within the sweep that follows the reset
    function bit tainted(ref_msg m);
      foreach (rail_resets[i]) begin
        if (m.frags[0].sent <= rail_resets[i] + taint_window && (!m.done || m.done_at >= rail_resets[i]))
          return 1;
      end
      return 0;
    endfunction

    // A message known to be at its bank when a rail reset asserted, whose completion was offered after
    // every bank's sweep, was live throughout the window and must be dropped. It is known to be there when
    // it had a placement before the reset, or a fragment sent on another rail well before it.
    function int live_through_reset(ref_msg m, longint offered);
      foreach (rail_resets[i]) begin
        bit there = m.any_place && m.first_place < rail_resets[i];
        if (m.era != era || offered < rail_resets[i] + taint_window + taint_deliver)
          continue;
        foreach (m.frags[j]) begin
          if (m.frags[j].rail != reset_rail[i] && m.frags[j].sent + live_margin < rail_resets[i])
            there = 1;
        end
        if (there)
          return i;
      end
      return -1;
    endfunction

    // A completion offered at most place_loss_window cycles before a reset, and delivered before the rail's
    // desc_ready rose again, may miss placements that the reset flushed.
    function bit in_loss_window(int index, longint offered, longint delivered);
      return offered + place_loss_window >= rail_resets[index] && delivered <= reset_ready[index];
    endfunction

    // AXI epoch write
    function void epoch_write(bit [7:0] peer, bit [15:0] value);
      epoch_next[peer] = value;
      epoch_gen[peer]++;
      epoch_advance(peer);
    endfunction

    // AXI slot abort, marked before the write since its completion may come first
    function void abort_request(bit [9:0] key);
      ref_msg m = open_msg(key);
      if (m != null)
        m.abort_req = 1;
    endfunction

    // abort refused: the message goes on
    function void abort_refused(bit [9:0] key);
      ref_msg m = open_msg(key);
      if (m != null)
        m.abort_req = 0;
    endfunction

    // a message that an OKAY abort left without a completion
    function void abort_settled(bit [9:0] key);
      ref_msg m = open_msg(key);
      if (m == null)
        return;
      if (!m.abort_req)
        return;
      foreach (m.frags[i]) begin
        if (!m.frags[i].lost_ok && m.frags[i].reset_index < 0) begin
          error($sformatf("abort of key %0d gave no completion, but fragment %0d reached the rail", key,
                          m.frags[i].desc.frag_idx));
          dump(m);
          return;
        end
      end
      m.discarded = 1;
      m.discarded_at = 0;
      freed_keys.push_back(key);
    endfunction

    // rail rx reset asserted
    function void rail_reset(int rail, longint t);
      int index = rail_resets.size();
      rail_resets.push_back(t);
      reset_rail.push_back(rail);
      reset_ready.push_back(64'd1 << 40);
      foreach (all_msgs[i]) begin
        ref_msg m = all_msgs[i];
        if (m.discarded || m.era != era)
          continue;
        if (!m.done) begin
          if (!m.taint_may)
            m.taint_at = t;
          m.taint_may = 1;
        end
        foreach (m.frags[j]) begin
          ref_frag f = m.frags[j];
          if (f.rail == rail && !f.placed && (!m.done || m.done_at + place_loss_window >= t)) begin
            f.reset_index = index;
            m.lost_ok = 1;
          end
        end
      end
    endfunction

    // desc_ready back after a rail reset
    function void rail_ready(int rail, longint t);
      foreach (rail_resets[i]) begin
        if (reset_rail[i] == rail && reset_ready[i] > t && rail_resets[i] <= t)
          reset_ready[i] = t;
      end
    endfunction

    // core reset asserted; placements of messages that completed just before may be lost with the crossings
    function void core_reset(longint t);
      foreach (all_msgs[i]) begin
        ref_msg m = all_msgs[i];
        if (!m.done && !m.discarded) begin
          m.discarded = 1;
          m.discarded_at = t;
        end
        if (m.done && !m.discarded && m.done_at + place_loss_window >= t) begin
          foreach (m.frags[j]) begin
            if (!m.frags[j].placed) begin
              m.frags[j].lost_ok = 1;
              m.lost_ok = 1;
            end
          end
        end
      end
      foreach (post_by_recv[i])
        post_by_recv[i] = null;
      foreach (epoch_next[i]) begin
        epoch_next[i] = 0;
        epoch_gen[i]++;
      end
      pending_seq.delete();
      era++;
    endfunction

    // messages that may never complete, for the stimulus side to abort
    function void stuck_keys(ref bit [9:0] keys[$]);
      foreach (all_msgs[i]) begin
        ref_msg m = all_msgs[i];
        if (!m.done && !m.discarded && m.era == era)
          keys.push_back(m.key);
      end
    endfunction

    function int open_count();
      int n = 0;
      foreach (all_msgs[i]) begin
        if (!all_msgs[i].done && !all_msgs[i].discarded)
          n++;
      end
      return n;
    endfunction

    // print a message's record for a failure report
    function void dump(ref_msg m);
      $display("  key %0d bank %0d row %0d: frag_last %0d, header %0d at %0d, ordered %0d peer %0d seq %0d tag %h, matched %0d recv %0d, taint %0d at %0d",
               m.key, key_bank(m.key), key_row(m.key), m.frag_last, m.has_header, m.header_sent, m.ordered, m.peer,
               m.msg_seq, m.tag, m.matched, m.recv_id, m.taint_may, m.taint_at);
      foreach (m.frags[i])
        $display("    fragment %0d rail %0d payload %h sent %0d placed %0d lost_ok %0d reset %0d", m.frags[i].desc.frag_idx,
                 m.frags[i].rail, m.frags[i].desc.payload_ref, m.frags[i].sent, m.frags[i].placed, m.frags[i].lost_ok,
                 m.frags[i].reset_index);
    endfunction

    // check drops, placements and every receive once traffic has drained
    function void finish();
      foreach (all_msgs[i]) begin
        ref_msg m = all_msgs[i];
        int placed = 0;
        if (m.discarded)
          continue;
        if (!m.done) begin
          error($sformatf("key %0d never completed (%0d of %0d fragments sent, lost_ok %0d)", m.key,
                          m.distinct(), m.total, m.lost_ok));
          dump(m);
          continue;
        end
        foreach (m.frags[j]) begin
          if (m.frags[j].placed)
            placed++;
        end
        if (m.status == ST_OK || m.status == ST_DROPPED) begin
          int want = m.total - int'(m.drop_count);
          placed = $countones(m.idx_placed);
          if (placed > want)
            error($sformatf("key %0d has %0d placements, %0d fragments less %0d drops", m.key, placed, m.total,
                            m.drop_count));
          if (placed < want && placed + lost_explained(m) < want) begin
            error($sformatf("key %0d (status %0d, offered at cycle %0d) has %0d placements, %0d fragments less %0d drops",
                            m.key, m.status, m.offered_at, placed, m.total, m.drop_count));
            dump(m);
          end
          foreach (m.frags[j]) begin
            ref_frag f = m.frags[j];
            if (f.placed || f.lost_ok || f.reset_index >= 0)
              continue;
            if (m.any_place && f.sent > m.first_place && !m.idx_placed[f.desc.frag_idx])
              error($sformatf("key %0d fragment %0d on rail %0d dropped, though sent after the message was placed",
                              m.key, f.desc.frag_idx, f.rail));
          end
        end
      end
      check_posts();
      check_order();
    endfunction

    // Unplaced fragments that a reset may excuse: a descriptor lost at the port, or a placement flushed
    // from the rail. An ok completion excuses a flushed placement only inside the reset's loss window.
    function int lost_explained(ref_msg m);
      int n = 0;
      bit [63:0] seen = '0;
      foreach (m.frags[j]) begin
        ref_frag f = m.frags[j];
        if (f.placed || m.idx_placed[f.desc.frag_idx] || seen[f.desc.frag_idx])
          continue;
        if (f.lost_ok || (f.reset_index >= 0 && (m.status != ST_OK || in_loss_window(f.reset_index, m.offered_at, m.done_at)))) begin
          seen[f.desc.frag_idx] = 1;
          n++;
        end
      end
      return n;
    endfunction

    // oldest receive first, no_match only with nothing to match
    // Posts are grouped by era, tag and peer, and by era and set, so that a long run is not checked pair by pair.
    function void check_posts();
      int same_match [bit [71:0]][$];
      int same_set [bit [39:0]][$];
      foreach (posts[i]) begin
        same_match[{32'(posts[i].era), posts[i].tag, posts[i].peer}].push_back(i);
        same_set[{32'(posts[i].era), tag_set(posts[i].tag)}].push_back(i);
      end

      foreach (same_match[k]) begin
        foreach (same_match[k][a]) begin
          ref_post p = posts[same_match[k][a]];
          if (p.full)
            continue;
          for (int b = a + 1; b < same_match[k].size(); b++) begin
            ref_post q = posts[same_match[k][b]];
            if (q.full)
              continue;
            // q is younger than p
            if (q.matched_by != null && p.matched_by == null)
              error($sformatf("recv_id %0d matched by key %0d while older recv_id %0d stayed posted", q.recv_id,
                              q.matched_by.key, p.recv_id));
            if (q.matched_by != null && p.matched_by != null &&
                q.matched_by.first_seen() < p.matched_by.header_sent)
              error($sformatf("key %0d took younger recv_id %0d before key %0d took recv_id %0d", q.matched_by.key,
                              q.recv_id, p.matched_by.key, p.recv_id));
          end
        end
      end

      // A protocol message that is not stale was searched as well, even when its header's frag_last differs.
      foreach (all_msgs[i]) begin
        ref_msg m = all_msgs[i];
        bit [71:0] k;
        if (m.discarded || !m.done || !m.has_header || m.matched)
          continue;
        if (m.status != ST_NO_MATCH && (m.status != ST_PROTOCOL || m.stale))
          continue;
        k = {32'(m.era), m.tag, m.peer};
        if (!same_match.exists(k))
          continue;
        foreach (same_match[k][j]) begin
          ref_post p = posts[same_match[k][j]];
          if (p.full)
            continue;
          if (p.accepted >= m.header_sent)
            continue;
          if (p.matched_by == null || p.matched_by.header_sent > m.done_at)
            error($sformatf("key %0d completes %s without a match while recv_id %0d (tag %h peer %0d) was posted",
                            m.key, (m.status == ST_NO_MATCH) ? "no_match" : "protocol", p.recv_id, p.tag, p.peer));
        end
      end

      // full sets
      foreach (same_set[k]) begin
        foreach (same_set[k][a]) begin
          ref_post p = posts[same_set[k][a]];
          int live_max = 0;
          int live_min = 0;
          foreach (same_set[k][b]) begin
            ref_post q = posts[same_set[k][b]];
            if (b == a || q.full || q.accepted >= p.accepted)
              continue;
            if (q.matched_by == null || q.matched_by.first_seen() >= p.accepted)
              live_max++;
            if (q.matched_by == null || q.matched_by.header_sent > p.accepted + insert_margin)
              live_min++;
          end
          if (p.full && live_max < MATCH_WAYS)
            error($sformatf("recv_id %0d returned post_full with at most %0d receives in its set", p.recv_id,
                            live_max));
          if (!p.full && live_min >= MATCH_WAYS)
            error($sformatf("recv_id %0d stored while its set held %0d receives", p.recv_id, live_min));
        end
      end
    endfunction

    // ordered messages of a peer matched in msg_seq order
    function void check_order();
      foreach (all_msgs[i]) begin
        ref_msg a = all_msgs[i];
        if (a.discarded || !a.done || !a.ordered || a.stale || a.status == ST_ABORTED)
          continue;
        foreach (all_msgs[j]) begin
          ref_msg b = all_msgs[j];
          bit [15:0] ahead;
          if (b.discarded || !b.done || !b.ordered || b.stale || b.status == ST_ABORTED)
            continue;
          if (b.peer != a.peer || b.era != a.era || b.epoch_gen != a.epoch_gen)
            continue;
          ahead = b.msg_seq - a.msg_seq;
          if (ahead == 0 || ahead[15])
            continue;
          if (b.first_seen() < a.header_sent)
            error($sformatf("peer %0d msg_seq %0d (key %0d) matched before msg_seq %0d (key %0d) was sent", a.peer,
                            b.msg_seq, b.key, a.msg_seq, a.key));
          if (a.matched && b.matched && a.post.tag == b.post.tag && a.post.accepted > b.post.accepted)
            error($sformatf("peer %0d msg_seq %0d took a younger receive than msg_seq %0d", a.peer, a.msg_seq,
                            b.msg_seq));
        end
      end
    endfunction

    function void summary();
      $display("model: %0d placements, %0d completions (ok %0d dropped %0d no_match %0d protocol %0d aborted %0d post_full %0d), %0d posts, %0d errors",
               placements, completions, by_status[0], by_status[1], by_status[2], by_status[3], by_status[4],
               by_status[5], posts_accepted, errors);
      $display("model: latest placement %0d core cycles after its completion was offered (key %0d), at most %0d",
               place_lag_worst, place_lag_key, place_loss_window);
    endfunction
  endclass

endpackage
