// Reference model self-test
module rmu_ref_tb;
  import rmu_pkg::*;
  import rmu_ref_pkg::*;

  rmu_ref model;
  int     failures;
  int     cases;
  bit [15:0] payload [8];

  function automatic desc_t frag(bit [9:0] key, int idx, int last, bit ordered = 0, bit [7:0] peer = 0,
                                 bit [15:0] seq = 0, bit [31:0] tag = 0);
    desc_t d = '0;
    d.msg_key = key;
    d.frag_idx = 6'(idx);
    d.frag_last = 6'(last);
    d.ordered = ordered;
    d.peer = peer;
    d.msg_seq = seq;
    d.tag = tag;
    return d;
  endfunction

  function automatic ref_frag send(int rail, desc_t d, longint t);
    d.payload_ref = payload[rail];
    payload[rail]++;
    return model.desc_sent(rail, d, t);
  endfunction

  function automatic void post(bit [9:0] recv_id, bit [31:0] tag, bit [7:0] peer, longint t);
    post_t p = '0;
    p.recv_id = recv_id;
    p.tag = tag;
    p.peer = peer;
    model.post_accepted(p, t);
  endfunction

  function automatic void place(ref_frag f, bit [9:0] recv_id, longint t);
    place_t p;
    p.payload_ref = f.desc.payload_ref;
    p.frag_idx = f.desc.frag_idx;
    p.recv_id = recv_id;
    model.place_seen(f.rail, p, t);
  endfunction

  function automatic void complete(ref_frag f, status_e status, bit [9:0] recv_id, int drops, longint t);
    cmpl_t c = '0;
    ref_msg m = f.msg;
    c.msg_key = m.key;
    c.status = status;
    c.recv_id = recv_id;
    c.frag_last = m.frag_last;
    c.peer = m.peer;
    c.msg_seq = m.msg_seq;
    c.drop_count = 7'(drops);
    model.cmpl_seen(c, t, t - 1);
  endfunction

  function automatic void start();
    model = new();
    model.max_reports = 3;
    foreach (payload[r])
      payload[r] = 0;
  endfunction

  // a good case ends with no error, a bad one with at least one
  function automatic void verdict(string name, bit bad);
    model.finish();
    cases++;
    if (bad && model.errors == 0) begin
      failures++;
      $display("FAIL %s: the model accepts it", name);
    end
    else if (!bad && model.errors != 0) begin
      failures++;
      $display("FAIL %s: the model reports %0d errors", name, model.errors);
    end
    else
      $display("ok   %s (%0d errors)", name, model.errors);
  endfunction

  // three-fragment message, matched and placed on three rails
  function automatic void plain(bit [9:0] key, bit [9:0] recv_id, bit [31:0] tag, longint t,
                                bit [2:0] fault = 0);
    ref_frag f [3];
    post(recv_id, tag, 8'd1, t);
    f[0] = send(0, frag(key, 0, 2, 0, 8'd1, 16'd0, tag), t + 10);
    f[1] = send(1, frag(key, 1, 2), t + 11);
    f[2] = send(2, frag(key, 2, 2), t + 12);
    place(f[0], (fault == 1) ? recv_id + 1 : recv_id, t + 40);
    place(f[1], recv_id, t + 41);
    if (fault != 2)
      place(f[2], recv_id, t + 42);
    if (fault == 3)
      place(f[1], recv_id, t + 43);
    complete(f[0], ST_OK, recv_id, 0, t + 50);
  endfunction

  initial begin
    ref_frag f [8];
    failures = 0;
    cases = 0;

    start();
    plain(10'd5, 10'd7, 32'h1234, 0);
    plain(10'd6, 10'd8, 32'h5678, 100);
    verdict("two matched messages", 0);

    start();
    plain(10'd5, 10'd7, 32'h1234, 0, 1);
    verdict("placement with another recv_id", 1);

    start();
    plain(10'd5, 10'd7, 32'h1234, 0, 2);
    verdict("ok completion with a fragment never placed", 1);

    start();
    plain(10'd5, 10'd7, 32'h1234, 0, 3);
    verdict("fragment placed twice", 1);

    start();
    begin
      place_t p = '0;
      model.place_seen(3, p, 5);
    end
    verdict("placement without a descriptor", 1);

    // drops: a held fragment may be dropped, one sent after the match may not
    start();
    post(10'd1, 32'h99, 8'd2, 0);
    f[0] = send(0, frag(10'd9, 1, 2), 5);
    f[1] = send(1, frag(10'd9, 0, 2, 0, 8'd2, 16'd0, 32'h99), 10);
    f[2] = send(2, frag(10'd9, 2, 2), 60);
    place(f[1], 10'd1, 50);
    place(f[2], 10'd1, 70);
    complete(f[0], ST_DROPPED, 10'd1, 1, 80);
    verdict("held fragment dropped", 0);

    start();
    post(10'd1, 32'h99, 8'd2, 0);
    f[0] = send(0, frag(10'd9, 1, 2), 5);
    f[1] = send(1, frag(10'd9, 0, 2, 0, 8'd2, 16'd0, 32'h99), 10);
    f[2] = send(2, frag(10'd9, 2, 2), 60);
    place(f[0], 10'd1, 50);
    place(f[1], 10'd1, 51);
    complete(f[0], ST_DROPPED, 10'd1, 1, 80);
    verdict("fragment sent after the match dropped", 1);

    start();
    post(10'd1, 32'h99, 8'd2, 0);
    f[0] = send(0, frag(10'd9, 0, 0, 0, 8'd2, 16'd0, 32'h99), 5);
    place(f[0], 10'd1, 50);
    complete(f[0], ST_DROPPED, 10'd1, 0, 80);
    verdict("dropped without a drop", 1);

    // no_match
    start();
    f[0] = send(0, frag(10'd3, 0, 0, 0, 8'd4, 16'd0, 32'h44), 5);
    complete(f[0], ST_NO_MATCH, 10'd0, 0, 40);
    post(10'd2, 32'h44, 8'd4, 60);
    verdict("no_match with the receive posted later", 0);

    start();
    post(10'd2, 32'h44, 8'd4, 0);
    f[0] = send(0, frag(10'd3, 0, 0, 0, 8'd4, 16'd0, 32'h44), 5);
    complete(f[0], ST_NO_MATCH, 10'd0, 0, 40);
    verdict("no_match with a receive posted", 1);

    start();
    post(10'd2, 32'h44, 8'd4, 0);
    f[0] = send(0, frag(10'd3, 0, 0, 0, 8'd4, 16'd0, 32'h44), 5);
    f[1] = send(1, frag(10'd4, 0, 0, 0, 8'd4, 16'd0, 32'h44), 6);
    place(f[1], 10'd2, 30);
    complete(f[0], ST_NO_MATCH, 10'd0, 0, 40);
    complete(f[1], ST_OK, 10'd2, 0, 41);
    verdict("same-tag headers, one receive", 0);

    start();
    f[0] = send(0, frag(10'd3, 0, 0, 0, 8'd4, 16'd0, 32'h44), 5);
    place(f[0], 10'd0, 30);
    complete(f[0], ST_NO_MATCH, 10'd0, 0, 40);
    verdict("no_match message placed", 1);

    // oldest receive first
    start();
    post(10'd2, 32'h44, 8'd4, 0);
    post(10'd3, 32'h44, 8'd4, 1);
    f[0] = send(0, frag(10'd3, 0, 0, 0, 8'd4, 16'd0, 32'h44), 5);
    place(f[0], 10'd3, 30);
    complete(f[0], ST_OK, 10'd3, 0, 40);
    verdict("younger receive taken", 1);

    start();
    post(10'd2, 32'h44, 8'd4, 0);
    post(10'd3, 32'h44, 8'd4, 1);
    f[0] = send(0, frag(10'd3, 0, 0, 0, 8'd4, 16'd0, 32'h44), 5);
    place(f[0], 10'd2, 30);
    complete(f[0], ST_OK, 10'd2, 0, 40);
    f[1] = send(0, frag(10'd4, 0, 0, 0, 8'd4, 16'd0, 32'h44), 50);
    place(f[1], 10'd3, 80);
    complete(f[1], ST_OK, 10'd3, 0, 90);
    verdict("equal-tag receives in posting order", 0);

    start();
    post(10'd2, 32'h44, 8'd4, 0);
    post(10'd3, 32'h44, 8'd4, 1);
    f[0] = send(0, frag(10'd3, 0, 0, 0, 8'd4, 16'd0, 32'h44), 5);
    place(f[0], 10'd3, 30);
    complete(f[0], ST_OK, 10'd3, 0, 40);
    f[1] = send(0, frag(10'd4, 0, 0, 0, 8'd4, 16'd0, 32'h44), 50);
    place(f[1], 10'd2, 80);
    complete(f[1], ST_OK, 10'd2, 0, 90);
    verdict("equal-tag receives out of posting order", 1);

    // ordered messages
    start();
    post(10'd10, 32'ha0, 8'd6, 0);
    post(10'd11, 32'ha1, 8'd6, 0);
    f[0] = send(0, frag(10'd20, 0, 0, 1, 8'd6, 16'd1, 32'ha1), 5);
    f[1] = send(1, frag(10'd21, 0, 0, 1, 8'd6, 16'd0, 32'ha0), 30);
    place(f[1], 10'd10, 60);
    place(f[0], 10'd11, 70);
    complete(f[1], ST_OK, 10'd10, 0, 65);
    complete(f[0], ST_OK, 10'd11, 0, 75);
    verdict("ordered headers out of order", 0);

    start();
    post(10'd10, 32'ha0, 8'd6, 0);
    post(10'd11, 32'ha1, 8'd6, 0);
    f[0] = send(0, frag(10'd20, 0, 0, 1, 8'd6, 16'd1, 32'ha1), 5);
    place(f[0], 10'd11, 20);
    complete(f[0], ST_OK, 10'd11, 0, 25);
    f[1] = send(1, frag(10'd21, 0, 0, 1, 8'd6, 16'd0, 32'ha0), 30);
    place(f[1], 10'd10, 60);
    complete(f[1], ST_OK, 10'd10, 0, 65);
    verdict("msg_seq 1 matched before msg_seq 0 was sent", 1);

    start();
    post(10'd10, 32'ha0, 8'd6, 0);
    f[0] = send(0, frag(10'd20, 0, 0, 1, 8'd6, 16'd0, 32'ha0), 5);
    place(f[0], 10'd10, 20);
    complete(f[0], ST_OK, 10'd10, 0, 25);
    f[1] = send(1, frag(10'd21, 0, 0, 1, 8'd6, 16'd0, 32'ha0), 30);
    complete(f[1], ST_PROTOCOL, 10'd0, 0, 65);
    verdict("stale ordered header", 0);

    start();
    f[0] = send(0, frag(10'd20, 0, 0, 1, 8'd6, 16'd0, 32'ha0), 5);
    complete(f[0], ST_NO_MATCH, 10'd0, 0, 25);
    f[1] = send(1, frag(10'd21, 0, 0, 1, 8'd6, 16'd0, 32'ha0), 30);
    complete(f[1], ST_NO_MATCH, 10'd0, 0, 65);
    verdict("stale ordered header completes no_match", 1);

    // protocol faults
    start();
    post(10'd1, 32'h99, 8'd2, 0);
    f[0] = send(0, frag(10'd9, 0, 2, 0, 8'd2, 16'd0, 32'h99), 5);
    f[1] = send(1, frag(10'd9, 1, 2), 6);
    f[2] = send(2, frag(10'd9, 1, 2), 7);
    f[3] = send(3, frag(10'd9, 2, 2), 8);
    place(f[0], 10'd1, 30);
    place(f[1], 10'd1, 31);
    place(f[3], 10'd1, 32);
    complete(f[0], ST_OK, 10'd1, 0, 40);
    verdict("duplicate completes ok", 1);

    start();
    post(10'd1, 32'h99, 8'd2, 0);
    f[0] = send(0, frag(10'd9, 0, 2, 0, 8'd2, 16'd0, 32'h99), 5);
    f[1] = send(1, frag(10'd9, 1, 2), 6);
    f[2] = send(2, frag(10'd9, 1, 2), 7);
    place(f[0], 10'd1, 30);
    place(f[1], 10'd1, 31);
    complete(f[0], ST_PROTOCOL, 10'd1, 0, 40);
    verdict("duplicate counted toward the total", 1);

    start();
    post(10'd1, 32'h99, 8'd2, 0);
    f[0] = send(0, frag(10'd9, 0, 2, 0, 8'd2, 16'd0, 32'h99), 5);
    f[1] = send(1, frag(10'd9, 1, 2), 6);
    f[2] = send(2, frag(10'd9, 1, 2), 7);
    f[3] = send(3, frag(10'd9, 2, 2), 8);
    place(f[0], 10'd1, 30);
    place(f[2], 10'd1, 31);
    place(f[3], 10'd1, 32);
    complete(f[0], ST_PROTOCOL, 10'd1, 0, 40);
    verdict("duplicate completes protocol", 0);

    start();
    post(10'd1, 32'h99, 8'd2, 0);
    f[0] = send(0, frag(10'd9, 0, 1, 0, 8'd2, 16'd0, 32'h99), 5);
    f[1] = send(1, frag(10'd9, 1, 3), 6);
    place(f[0], 10'd1, 30);
    complete(f[0], ST_PROTOCOL, 10'd1, 0, 40);
    verdict("frag_last mismatch completes protocol", 0);

    start();
    post(10'd1, 32'h99, 8'd2, 0);
    f[0] = send(0, frag(10'd9, 0, 1, 0, 8'd2, 16'd0, 32'h99), 5);
    f[1] = send(1, frag(10'd9, 1, 3), 6);
    place(f[0], 10'd1, 30);
    complete(f[0], ST_PROTOCOL, 10'd0, 0, 40);
    verdict("matched protocol message without its recv_id", 1);

    start();
    post(10'd1, 32'h99, 8'd2, 0);
    f[0] = send(0, frag(10'd9, 0, 2, 0, 8'd2, 16'd0, 32'h99), 5);
    f[1] = send(1, frag(10'd9, 1, 2), 6);
    place(f[0], 10'd1, 30);
    complete(f[0], ST_OK, 10'd1, 0, 40);
    verdict("completion before every fragment was sent", 1);

    start();
    f[0] = send(0, frag(10'd9, 0, 2, 0, 8'd2, 16'd0, 32'h99), 5);
    verdict("message never completes", 1);

    // full sets
    start();
    for (int i = 0; i < 5; i++)
      post(10'(i + 1), 32'h0000_0100 * i + 32'(i), 8'd3, i);
    begin
      cmpl_t c = '0;
      c.status = ST_POST_FULL;
      c.recv_id = 10'd5;
      model.cmpl_seen(c, 20, 19);
    end
    verdict("fifth receive in a set returned", 0);

    start();
    for (int i = 0; i < 3; i++)
      post(10'(i + 1), 32'h0000_0100 * i + 32'(i), 8'd3, i);
    begin
      cmpl_t c = '0;
      c.status = ST_POST_FULL;
      c.recv_id = 10'd3;
      model.cmpl_seen(c, 20, 19);
    end
    verdict("third receive in a set returned", 1);

    start();
    for (int i = 0; i < 5; i++)
      post(10'(i + 1), 32'h0000_0100 * i + 32'(i), 8'd3, i);
    verdict("fifth receive in a set stored", 1);

    // resets
    start();
    post(10'd1, 32'h99, 8'd2, 0);
    f[0] = send(0, frag(10'd9, 0, 1, 0, 8'd2, 16'd0, 32'h99), 5);
    f[1] = send(1, frag(10'd9, 1, 1), 6);
    model.rail_reset(1, 8);
    place(f[0], 10'd1, 30);
    model.abort_request(10'd9);
    complete(f[0], ST_ABORTED, 10'd1, 0, 400);
    verdict("fragment lost in a rail reset, message aborted", 0);

    start();
    post(10'd1, 32'h99, 8'd2, 0);
    f[0] = send(0, frag(10'd9, 0, 1, 0, 8'd2, 16'd0, 32'h99), 5);
    model.rail_reset(3, 200);
    f[1] = send(1, frag(10'd9, 1, 1), 2000);
    place(f[0], 10'd1, 30);
    place(f[1], 10'd1, 2030);
    complete(f[0], ST_OK, 10'd1, 0, 2040);
    verdict("message live across a rail reset completes ok", 1);

    start();
    post(10'd1, 32'h99, 8'd2, 0);
    f[0] = send(0, frag(10'd9, 0, 1, 0, 8'd2, 16'd0, 32'h99), 5);
    model.core_reset(20);
    f[1] = send(1, frag(10'd9, 0, 0, 0, 8'd2, 16'd0, 32'h99), 300);
    complete(f[1], ST_NO_MATCH, 10'd0, 0, 340);
    verdict("core reset drops messages and receives", 0);

    start();
    post(10'd1, 32'h99, 8'd2, 0);
    f[0] = send(0, frag(10'd9, 0, 1, 0, 8'd2, 16'd0, 32'h99), 5);
    model.core_reset(20);
    complete(f[0], ST_OK, 10'd1, 0, 340);
    verdict("completion of a message from before a core reset", 1);

    start();
    f[0] = send(0, frag(10'd9, 1, 1), 5);
    begin
      cmpl_t c = '0;
      c.msg_key = 10'd9;
      c.status = ST_ABORTED;
      c.frag_last = 6'd1;
      model.cmpl_seen(c, 40, 39);
    end
    verdict("aborted without an abort", 1);

    // header dropped by a rail reset before its lookup: its match request still goes out
    start();
    post(10'd1, 32'h99, 8'd2, 0);
    f[0] = send(1, frag(10'd9, 1, 1), 5);
    f[1] = send(0, frag(10'd9, 0, 1, 1, 8'd2, 16'd0, 32'h99), 100);
    model.rail_reset(0, 104);
    model.rail_ready(0, 200);
    place(f[0], 10'd1, 160);
    complete(f[0], ST_DROPPED, 10'd1, 1, 170);
    verdict("header dropped by a rail reset, matched and dropped", 0);

    start();
    post(10'd1, 32'h99, 8'd2, 0);
    f[0] = send(1, frag(10'd9, 1, 1), 5);
    f[1] = send(0, frag(10'd9, 0, 1, 1, 8'd2, 16'd0, 32'h99), 100);
    model.rail_reset(0, 104);
    begin
      cmpl_t c = '0;
      c.msg_key = 10'd9;
      c.status = ST_DROPPED;
      c.frag_last = 6'd1;
      c.drop_count = 7'd2;
      model.cmpl_seen(c, 400, 399);
    end
    verdict("header dropped by a rail reset, completes without its match fields", 1);

    // placements flushed from a rail: excused for an ok completion only inside the loss window
    start();
    post(10'd1, 32'h99, 8'd2, 0);
    f[0] = send(0, frag(10'd9, 0, 1, 0, 8'd2, 16'd0, 32'h99), 5);
    f[1] = send(1, frag(10'd9, 1, 1), 6);
    place(f[1], 10'd1, 40);
    model.rail_reset(0, 44);
    model.rail_ready(0, 300);
    complete(f[0], ST_OK, 10'd1, 0, 50);
    verdict("ok completion inside the loss window, placement flushed", 0);

    start();
    post(10'd1, 32'h99, 8'd2, 0);
    f[0] = send(0, frag(10'd9, 0, 1, 0, 8'd2, 16'd0, 32'h99), 5);
    f[1] = send(1, frag(10'd9, 1, 1), 6);
    place(f[1], 10'd1, 40);
    model.rail_reset(0, 44);
    model.rail_ready(0, 300);
    complete(f[0], ST_OK, 10'd1, 0, 320);
    verdict("ok completion after desc_ready rose, placement flushed", 1);

    start();
    post(10'd1, 32'h99, 8'd2, 0);
    f[0] = send(0, frag(10'd9, 0, 1, 0, 8'd2, 16'd0, 32'h99), 5);
    f[1] = send(1, frag(10'd9, 1, 1), 6);
    place(f[1], 10'd1, 40);
    model.rail_reset(0, 44);
    model.rail_ready(0, 300);
    complete(f[0], ST_DROPPED, 10'd1, 0, 320);
    verdict("dropped completion after desc_ready rose, placement flushed", 0);

    // a message at its bank across the whole sweep window completes dropped
    start();
    post(10'd1, 32'h99, 8'd2, 0);
    f[0] = send(0, frag(10'd9, 0, 1, 0, 8'd2, 16'd0, 32'h99), 5);
    model.rail_reset(3, 300);
    model.rail_ready(3, 330);
    f[1] = send(1, frag(10'd9, 1, 1), 700);
    place(f[0], 10'd1, 790);
    place(f[1], 10'd1, 791);
    complete(f[0], ST_OK, 10'd1, 0, 800);
    verdict("message live through the sweep window completes ok", 1);

    start();
    post(10'd1, 32'h99, 8'd2, 0);
    f[0] = send(0, frag(10'd9, 0, 1, 0, 8'd2, 16'd0, 32'h99), 250);
    model.rail_reset(3, 300);
    model.rail_ready(3, 330);
    f[1] = send(1, frag(10'd9, 1, 1), 700);
    place(f[0], 10'd1, 730);
    place(f[1], 10'd1, 731);
    complete(f[0], ST_OK, 10'd1, 0, 740);
    verdict("message sent just before a rail reset may complete ok", 0);

    // an aborted message's held copies, and its key used again
    for (int stale = 0; stale < 2; stale++) begin
      start();
      f[0] = send(0, frag(10'd12, 1, 2), 10);
      f[1] = send(1, frag(10'd12, 2, 2), 11);
      model.abort_request(10'd12);
      complete(f[0], ST_ABORTED, 10'd0, 0, 60);
      post(10'd3, 32'h77, 8'd4, 70);
      f[2] = send(2, frag(10'd12, 0, 1, 0, 8'd4, 16'd0, 32'h77), 80);
      f[3] = send(3, frag(10'd12, 1, 1), 81);
      if (stale)
        place(f[1], 10'd3, 119);
      place(f[2], 10'd3, 120);
      place(f[3], 10'd3, 121);
      complete(f[2], ST_OK, 10'd3, 0, 130);
      verdict(stale ? "held copy of an aborted message placed at the key's next release" :
                      "aborted key used again", stale);
    end

    // reserved recv_id
    start();
    post(10'd0, 32'h99, 8'd2, 0);
    verdict("recv_id 0 posted", 1);

    $display("%0d passed, %0d failed", cases - failures, failures);
    $finish;
  end

endmodule
