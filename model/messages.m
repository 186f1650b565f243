-- Calaisa-RMU message protocol

const
  -- restore the drop update of the bitmap word before the match
  FAULT_DROP_BITMAP : false;
  -- a header flushed before its lookup sends no match request
  FAULT_SILENT_HEADER_DROP : false;

  RAILS : 2;
  MSGS : 3;
  FRAGS : 2;
  RECVS : 3;
  HOLD_DEPTH : 1;
  WAIT_DEPTH : 1;
  QUEUE_DEPTH : 9;
  SCENARIOS : 3;

type
  Rail : scalarset(RAILS);
  Msg : 0..MSGS-1;
  Frag : 0..FRAGS-1;
  FragCount : 0..FRAGS;
  Recv : 0..RECVS-1;
  Peer : 0..1;
  Seq : 0..3;
  Tag : 0..1;
  Word : 0..31;
  Scenario : 1..SCENARIOS;

  Where : enum { UNSENT, FIFO, QUEUED, ISSUED, HELD, REPLAY, DROP_PENDING,
                 PLACING, DONE, LOST };

  Fragment : record
    where : Where;
    rail : Rail;
  end;

  Outcome : enum { PLACED, HOLD, DISCARD };
  EntryKind : enum { RESPONSE, RELEASE };

  Entry : record
    kind : EntryKind;
    msg : Msg;
    frag : Frag;
    outcome : Outcome;
    recv : Recv;
  end;

  RailMode : enum { RUN, RESET, FLUSH };

  RailState : record
    mode : RailMode;
    taint : boolean;
    count : 0..QUEUE_DEPTH;
    queue : array [0..QUEUE_DEPTH-1] of Entry;
  end;

  SlotState : enum { FREE, OPEN, SEARCH, MATCHED, NOMATCH };
  Status : enum { OK, DROPPED, NO_MATCH, PROTOCOL };

  Slot : record
    state : SlotState;
    count : FragCount;
    status : Status;
    drops : FragCount;
    recv : Recv;
    deferred : boolean;
    word : Word;
  end;

  Request : record
    msg : Msg;
    word : Word;
  end;

  Waiting : record
    valid : boolean;
    msg : Msg;
    word : Word;
  end;

  Result : enum { MATCHED_RESULT, NO_MATCH_RESULT, DEFERRED_RESULT, STALE_RESULT };

  Ghost : record
    counted : array [Frag] of boolean;
    placed : array [Frag] of boolean;
    dropped : boolean;
    tainted : boolean;
    searched : boolean;
    hit : boolean;
    hit_recv : Recv;
    lost : boolean;
    placement_lost : boolean;
    completed : boolean;
  end;

var
  scenario : Scenario;
  resets_left : 0..1;
  fragments : array [Msg] of array [Frag] of Fragment;
  rails : array [Rail] of RailState;
  slots : array [Msg] of Slot;
  requests : array [0..MSGS-1] of Request;
  request_count : 0..MSGS;
  epochs : array [Peer] of Seq;
  wait_list : array [0..WAIT_DEPTH-1] of Waiting;
  posted : array [Recv] of boolean;
  table : array [0..RECVS-1] of Recv;
  table_count : 0..RECVS;
  ghost : array [Msg] of Ghost;
  ordered_searched : array [Peer] of 0..MSGS;
  pending_release : array [Rail] of array [Msg] of boolean;

-- scenario tables

-- Scenario 1 fills the wait list with ordered headers of one peer.
-- Scenario 2 mixes peers, an unordered message without a receive, and two
-- headers of one tag that compete for one receive. Scenario 3 adds a rail
-- reset to two ordered messages of one peer.

function frag_total(m : Msg) : FragCount;
begin
  if scenario = 2 & m = 2 then
    return 1;
  endif;
  if scenario = 3 & m = 2 then
    return 0;
  endif;
  return FRAGS;
end;

function is_ordered(m : Msg) : boolean;
begin
  if scenario = 2 then
    return m = 0;
  endif;
  return true;
end;

function peer_of(m : Msg) : Peer;
begin
  if scenario = 2 & m != 0 then
    return 1;
  endif;
  return 0;
end;

function seq_of(m : Msg) : Seq;
begin
  if scenario = 2 then
    return 0;
  endif;
  return m;
end;

function tag_of(m : Msg) : Tag;
begin
  if scenario = 2 & m != 0 then
    return 1;
  endif;
  return 0;
end;

function recv_exists(j : Recv) : boolean;
begin
  return scenario = 1 | j < 2;
end;

function recv_tag(j : Recv) : Tag;
begin
  if scenario = 2 & j = 1 then
    return 1;
  endif;
  return 0;
end;

function recv_peer(j : Recv) : Peer;
begin
  if scenario = 2 & j = 1 then
    return 1;
  endif;
  return 0;
end;

-- The crossing FIFOs, the in-flight wait and the return lane's order
-- matter only to a rail reset. Elsewhere a lookup is answered in the step
-- that issues it, and releases wait in a set.
function staged() : boolean;
begin
  return scenario = 3;
end;

function posted_at_start() : boolean;
begin
  return scenario != 2;
end;

function in_use(m : Msg) : boolean;
begin
  return frag_total(m) > 0;
end;

-- match fields as the bank stores them in the bitmap word
function fields_of(m : Msg) : Word;
begin
  return (is_ordered(m) ? 1 : 0) + 2 * seq_of(m) + 8 * peer_of(m) + 16 * tag_of(m);
end;

function word_ordered(w : Word) : boolean;
begin
  return w % 2 = 1;
end;

function word_seq(w : Word) : Seq;
begin
  return (w / 2) % 4;
end;

function word_peer(w : Word) : Peer;
begin
  return (w / 8) % 2;
end;

function word_tag(w : Word) : Tag;
begin
  return (w / 16) % 2;
end;

function bit_value(f : Frag) : Word;
var v : Word;
begin
  v := 1;
  for i : Frag do
    if i < f then
      v := v * 2;
    endif;
  endfor;
  return v;
end;

function bit_set(w : Word; f : Frag) : boolean;
begin
  return (w / bit_value(f)) % 2 = 1;
end;

function with_bit(w : Word; f : Frag) : Word;
begin
  return bit_set(w, f) ? w : w + bit_value(f);
end;

function hold_used(r : Rail) : 0..MSGS*FRAGS;
var n : 0..MSGS*FRAGS;
begin
  n := 0;
  for m : Msg do
    for f : Frag do
      if (fragments[m][f].where = HELD | fragments[m][f].where = REPLAY)
         & fragments[m][f].rail = r then
        n := n + 1;
      endif;
    endfor;
  endfor;
  return n;
end;

-- A message that lost a fragment in a flushed descriptor FIFO never
-- completes, and an ordered message behind an unsearched one of them waits
-- for the epoch to be written.
function exempt(m : Msg) : boolean;
begin
  if !in_use(m) then
    return true;
  endif;
  if ghost[m].lost then
    return true;
  endif;
  if is_ordered(m) then
    for k : Msg do
      if in_use(k) & is_ordered(k) & peer_of(k) = peer_of(m)
         & seq_of(k) < seq_of(m) & ghost[k].lost & !ghost[k].searched then
        return true;
      endif;
    endfor;
  endif;
  return false;
end;

function all_done() : boolean;
begin
  for m : Msg do
    if !exempt(m) & !ghost[m].completed then
      return false;
    endif;
  endfor;
  return true;
end;

-- rail return lane

procedure replay_held(r : Rail; m : Msg);
begin
  for f : Frag do
    if fragments[m][f].where = HELD & fragments[m][f].rail = r then
      fragments[m][f].where := REPLAY;
    endif;
  endfor;
end;

procedure take_entry(r : Rail; e : Entry);
begin
  if e.kind = RELEASE then
    replay_held(r, e.msg);
  else
    if fragments[e.msg][e.frag].where != ISSUED | fragments[e.msg][e.frag].rail != r then
      error "response for a lookup that is not in flight";
    endif;

    switch e.outcome
    case PLACED:
      assert ghost[e.msg].hit "placement of a message without a receive";
      assert e.recv = ghost[e.msg].hit_recv "placement with the wrong receive";
      assert !ghost[e.msg].placed[e.frag] "fragment placed twice";
      ghost[e.msg].placed[e.frag] := true;
      if rails[r].mode = RUN & staged() then
        fragments[e.msg][e.frag].where := PLACING;
      elsif rails[r].mode = RUN then
        fragments[e.msg][e.frag].where := DONE;
        undefine fragments[e.msg][e.frag].rail;
      else
        ghost[e.msg].placement_lost := true;
        fragments[e.msg][e.frag].where := DONE;
        undefine fragments[e.msg][e.frag].rail;
      endif;
    case HOLD:
      if rails[r].mode = FLUSH | hold_used(r) >= HOLD_DEPTH then
        fragments[e.msg][e.frag].where := DROP_PENDING;
      else
        fragments[e.msg][e.frag].where := HELD;
      endif;
    case DISCARD:
      fragments[e.msg][e.frag].where := DONE;
      undefine fragments[e.msg][e.frag].rail;
    endswitch;
  endif;
end;

procedure push(r : Rail; e : Entry);
begin
  assert rails[r].count < QUEUE_DEPTH "return lane overflow";
  rails[r].queue[rails[r].count] := e;
  rails[r].count := rails[r].count + 1;
end;

procedure pop(r : Rail);
begin
  for i : 0..QUEUE_DEPTH-2 do
    if i + 1 < rails[r].count then
      rails[r].queue[i] := rails[r].queue[i + 1];
    endif;
  endfor;
  rails[r].count := rails[r].count - 1;
  undefine rails[r].queue[rails[r].count];
end;

procedure respond(r : Rail; m : Msg; f : Frag; o : Outcome; j : Recv);
var e : Entry;
begin
  e.kind := RESPONSE;
  e.msg := m;
  e.frag := f;
  e.outcome := o;
  if o = PLACED then
    e.recv := j;
  else
    undefine e.recv;
  endif;
  if staged() then
    push(r, e);
  else
    take_entry(r, e);
  endif;
end;

procedure release(m : Msg);
var e : Entry;
begin
  undefine e;
  e.kind := RELEASE;
  e.msg := m;
  for r : Rail do
    if staged() then
      push(r, e);
    else
      pending_release[r][m] := true;
    endif;
  endfor;
end;

-- bank

procedure merge_status(m : Msg; s : Status);
begin
  if s = PROTOCOL then
    slots[m].status := PROTOCOL;
  elsif s = NO_MATCH & slots[m].status != PROTOCOL then
    slots[m].status := NO_MATCH;
  elsif s = DROPPED & slots[m].status = OK then
    slots[m].status := DROPPED;
  endif;
end;

procedure count_fragment(m : Msg; f : Frag);
begin
  assert !ghost[m].counted[f] "fragment counted twice";
  ghost[m].counted[f] := true;
  slots[m].count := slots[m].count + 1;
end;

procedure complete(m : Msg);
var expected : Status;
begin
  assert !ghost[m].completed "message completed twice";
  for f : Frag do
    if f < frag_total(m) then
      assert ghost[m].counted[f] "completion before every fragment was counted";
    endif;
  endfor;

  -- status from the history of the message
  if ghost[m].searched & !ghost[m].hit then
    expected := NO_MATCH;
  elsif ghost[m].dropped | ghost[m].tainted then
    expected := DROPPED;
  else
    expected := OK;
  endif;
  assert slots[m].status = expected "completion with the wrong status";
  if expected != NO_MATCH & ghost[m].hit then
    assert slots[m].recv = ghost[m].hit_recv "completion with the wrong receive";
  endif;

  -- An ok completion may hide a placement flushed by a rail reset only until
  -- that rail's desc_ready rises again, because the taint reaches the bank later.
  if slots[m].status = OK & ghost[m].placement_lost then
    assert exists r : Rail do rails[r].mode != RUN endexists "ok completion with a lost placement";
  endif;

  ghost[m].completed := true;
  undefine slots[m];
  slots[m].state := FREE;
end;

procedure check_complete(m : Msg);
begin
  if slots[m].count = frag_total(m) & slots[m].state != SEARCH then
    complete(m);
  endif;
end;

procedure allocate(m : Msg);
begin
  assert !ghost[m].completed "lookup of a completed message";
  slots[m].state := OPEN;
  slots[m].count := 0;
  slots[m].status := OK;
  slots[m].drops := 0;
  slots[m].deferred := false;
  slots[m].word := 0;
  undefine slots[m].recv;
end;

procedure request_match(m : Msg; w : Word);
begin
  assert request_count < MSGS "match request queue overflow";
  requests[request_count].msg := m;
  requests[request_count].word := w;
  request_count := request_count + 1;
end;

procedure lookup(r : Rail; m : Msg; f : Frag);
begin
  if slots[m].state = FREE then
    allocate(m);
  endif;

  switch slots[m].state
  case OPEN:
    if f = 0 then
      request_match(m, fields_of(m));
      slots[m].state := SEARCH;
      slots[m].word := fields_of(m);
    endif;
    respond(r, m, f, HOLD, 0);
  case SEARCH:
    assert f != 0 "second header of a message";
    respond(r, m, f, HOLD, 0);
  case MATCHED:
    assert !bit_set(slots[m].word, f) "duplicate fragment";
    slots[m].word := with_bit(slots[m].word, f);
    count_fragment(m, f);
    respond(r, m, f, PLACED, slots[m].recv);
    check_complete(m);
  case NOMATCH:
    count_fragment(m, f);
    respond(r, m, f, DISCARD, 0);
    check_complete(m);
  endswitch;
end;

procedure drop_notice(m : Msg; f : Frag);
begin
  if slots[m].state = FREE then
    allocate(m);
  endif;

  -- A header flushed before its lookup still sends the match request, so
  -- that held fragments are released and the peer's epoch moves on.
  if !FAULT_SILENT_HEADER_DROP & f = 0 & slots[m].state = OPEN then
    request_match(m, fields_of(m));
    slots[m].state := SEARCH;
    slots[m].word := fields_of(m);
  endif;

  count_fragment(m, f);
  slots[m].drops := slots[m].drops + 1;
  merge_status(m, DROPPED);
  ghost[m].dropped := true;

  if FAULT_DROP_BITMAP | slots[m].state = MATCHED then
    slots[m].word := with_bit(slots[m].word, f);
  endif;

  check_complete(m);
end;

procedure taint();
begin
  for m : Msg do
    if slots[m].state != FREE then
      merge_status(m, DROPPED);
      ghost[m].tainted := true;
    endif;
  endfor;
end;

procedure match_operation(m : Msg; res : Result; j : Recv);
begin
  assert slots[m].state = SEARCH "match result for a slot not in search";
  switch res
  case MATCHED_RESULT:
    slots[m].state := MATCHED;
    slots[m].recv := j;
    slots[m].word := 0;
    release(m);
    check_complete(m);
  case NO_MATCH_RESULT:
    slots[m].state := NOMATCH;
    merge_status(m, NO_MATCH);
    release(m);
    check_complete(m);
  case DEFERRED_RESULT:
    slots[m].deferred := true;
  case STALE_RESULT:
    error "ordered header behind its epoch";
  endswitch;
end;

-- match unit

procedure search(m : Msg; w : Word);
var found : boolean;
var at : 0..RECVS;
var j : Recv;
begin
  assert !ghost[m].searched "message searched twice";
  if word_ordered(w) then
    assert ordered_searched[word_peer(w)] = word_seq(w) "ordered message searched out of order";
    ordered_searched[word_peer(w)] := ordered_searched[word_peer(w)] + 1;
  endif;
  ghost[m].searched := true;

  -- the receive posted first wins
  found := false;
  at := 0;
  for i : 0..RECVS-1 do
    if !found & i < table_count then
      if recv_tag(table[i]) = word_tag(w) & recv_peer(table[i]) = word_peer(w) then
        found := true;
        at := i;
      endif;
    endif;
  endfor;

  if found then
    j := table[at];
    for i : 0..RECVS-2 do
      if i >= at & i + 1 < table_count then
        table[i] := table[i + 1];
      endif;
    endfor;
    table_count := table_count - 1;
    undefine table[table_count];
    ghost[m].hit := true;
    ghost[m].hit_recv := j;
    match_operation(m, MATCHED_RESULT, j);
  else
    match_operation(m, NO_MATCH_RESULT, 0);
  endif;
end;

procedure raise_epoch(p : Peer);
begin
  epochs[p] := epochs[p] + 1;
end;

-- startstates

ruleset s : Scenario do
  startstate "scenario"
  begin
    undefine fragments;
    undefine rails;
    undefine slots;
    undefine requests;
    undefine wait_list;
    undefine table;
    undefine ghost;
    scenario := s;
    resets_left := (s = 3) ? 1 : 0;
    for m : Msg do
      for f : Frag do
        if f < frag_total(m) then
          fragments[m][f].where := UNSENT;
        else
          fragments[m][f].where := DONE;
        endif;
      endfor;
      slots[m].state := FREE;
      for f : Frag do
        ghost[m].counted[f] := false;
        ghost[m].placed[f] := false;
      endfor;
      ghost[m].dropped := false;
      ghost[m].tainted := false;
      ghost[m].searched := false;
      ghost[m].hit := false;
      ghost[m].lost := false;
      ghost[m].placement_lost := false;
      ghost[m].completed := false;
    endfor;
    for r : Rail do
      rails[r].mode := RUN;
      rails[r].taint := false;
      rails[r].count := 0;
      for m : Msg do
        pending_release[r][m] := false;
      endfor;
    endfor;
    request_count := 0;
    for p : Peer do
      epochs[p] := 0;
      ordered_searched[p] := 0;
    endfor;
    for i : 0..WAIT_DEPTH-1 do
      wait_list[i].valid := false;
    endfor;
    table_count := 0;
    for j : Recv do
      posted[j] := !recv_exists(j);
      if !posted[j] & posted_at_start() then
        posted[j] := true;
        table[table_count] := j;
        table_count := table_count + 1;
      endif;
    endfor;
  end;
end;

-- sender and host

ruleset m : Msg; f : Frag; r : Rail do
  rule "send descriptor"
    fragments[m][f].where = UNSENT & rails[r].mode = RUN
  ==>
  begin
    fragments[m][f].rail := r;
    if staged() then
      fragments[m][f].where := FIFO;
    else
      fragments[m][f].where := ISSUED;
      lookup(r, m, f);
    endif;
  end;
end;

ruleset j : Recv do
  rule "post receive"
    !posted[j]
  ==>
  begin
    posted[j] := true;
    table[table_count] := j;
    table_count := table_count + 1;
  end;
end;

-- rail core side

ruleset m : Msg; f : Frag do
  rule "read descriptor FIFO"
    fragments[m][f].where = FIFO
  ==>
  begin
    fragments[m][f].where := QUEUED;
  end;

  -- A retry only delays the issue, so it is not modelled apart from it.
  rule "issue lookup"
    (fragments[m][f].where = QUEUED | fragments[m][f].where = REPLAY)
    & rails[fragments[m][f].rail].mode != FLUSH
  ==>
  var r : Rail;
  begin
    r := fragments[m][f].rail;
    fragments[m][f].where := ISSUED;
    lookup(r, m, f);
  end;

  rule "issue drop notice"
    fragments[m][f].where = DROP_PENDING
  ==>
  begin
    fragments[m][f].where := DONE;
    undefine fragments[m][f].rail;
    drop_notice(m, f);
  end;

  rule "place at port"
    fragments[m][f].where = PLACING
  ==>
  begin
    fragments[m][f].where := DONE;
    undefine fragments[m][f].rail;
  end;
end;

ruleset r : Rail; m : Msg do
  rule "take release"
    pending_release[r][m]
  ==>
  begin
    pending_release[r][m] := false;
    replay_held(r, m);
  end;
end;

ruleset r : Rail do
  rule "take response or release"
    rails[r].count > 0
  ==>
  var e : Entry;
  begin
    e := rails[r].queue[0];
    pop(r);
    take_entry(r, e);
  end;

  -- rail reset

  rule "assert rx reset"
    resets_left > 0 & rails[r].mode = RUN
  ==>
  begin
    resets_left := resets_left - 1;
    rails[r].mode := RESET;
    for m : Msg do
      for f : Frag do
        if fragments[m][f].where = FIFO & fragments[m][f].rail = r then
          fragments[m][f].where := LOST;
          undefine fragments[m][f].rail;
          ghost[m].lost := true;
        elsif fragments[m][f].where = PLACING & fragments[m][f].rail = r then
          fragments[m][f].where := DONE;
          undefine fragments[m][f].rail;
          ghost[m].placement_lost := true;
        endif;
      endfor;
    endfor;
  end;

  rule "core side sees rx reset"
    rails[r].mode = RESET
  ==>
  begin
    rails[r].mode := FLUSH;
    rails[r].taint := true;
    for m : Msg do
      for f : Frag do
        if (fragments[m][f].where = QUEUED | fragments[m][f].where = HELD
            | fragments[m][f].where = REPLAY) & fragments[m][f].rail = r then
          fragments[m][f].where := DROP_PENDING;
        endif;
      endfor;
    endfor;
  end;

  rule "issue taint"
    rails[r].mode = FLUSH & rails[r].taint
  ==>
  begin
    rails[r].taint := false;
    taint();
  end;

  rule "end of flush"
    rails[r].mode = FLUSH & !rails[r].taint
    & forall m : Msg do forall f : Frag do
        fragments[m][f].where = DONE | fragments[m][f].where = UNSENT
        | fragments[m][f].where = LOST | fragments[m][f].rail != r
      endforall endforall
  ==>
  begin
    rails[r].mode := RUN;
  end;
end;

-- match unit

rule "search request"
  request_count > 0
==>
var q : Request;
var p : Peer;
var placed_in_wait : boolean;
begin
  q := requests[0];
  for i : 0..MSGS-2 do
    if i + 1 < request_count then
      requests[i] := requests[i + 1];
    endif;
  endfor;
  request_count := request_count - 1;
  undefine requests[request_count];

  assert q.word = fields_of(q.msg) "match fields corrupted";

  p := word_peer(q.word);
  if !word_ordered(q.word) then
    search(q.msg, q.word);
  elsif word_seq(q.word) = epochs[p] then
    raise_epoch(p);
    search(q.msg, q.word);
  elsif word_seq(q.word) > epochs[p] then
    placed_in_wait := false;
    for i : 0..WAIT_DEPTH-1 do
      if !placed_in_wait & !wait_list[i].valid then
        wait_list[i].valid := true;
        wait_list[i].msg := q.msg;
        wait_list[i].word := q.word;
        placed_in_wait := true;
      endif;
    endfor;
    if !placed_in_wait then
      match_operation(q.msg, DEFERRED_RESULT, 0);
    endif;
  else
    match_operation(q.msg, STALE_RESULT, 0);
  endif;
end;

ruleset i : 0..WAIT_DEPTH-1 do
  rule "search from wait list"
    wait_list[i].valid & word_seq(wait_list[i].word) = epochs[word_peer(wait_list[i].word)]
  ==>
  var w : Waiting;
  begin
    w := wait_list[i];
    undefine wait_list[i];
    wait_list[i].valid := false;
    raise_epoch(word_peer(w.word));
    search(w.msg, w.word);
  end;
end;

ruleset m : Msg do
  rule "reissue deferred header"
    slots[m].state = SEARCH & slots[m].deferred
  ==>
  begin
    slots[m].deferred := false;
    request_match(m, slots[m].word);
  end;
end;

-- Every case below must be reached, so that the checks are not empty.
cover "a full wait list defers a header"
  exists m : Msg do slots[m].state = SEARCH & slots[m].deferred endexists;

cover "a message completes as no_match"
  exists m : Msg do ghost[m].completed & ghost[m].searched & !ghost[m].hit endexists;

cover "a drop notice counted while the header search is pending"
  exists m : Msg do slots[m].state = SEARCH & slots[m].drops > 0 endexists;

cover "a held header is replayed after the release"
  exists m : Msg do fragments[m][0].where = REPLAY endexists;

cover "a tainted message completes"
  exists m : Msg do ghost[m].completed & ghost[m].tainted endexists;

cover "an ordered header waits for its epoch"
  exists i : 0..WAIT_DEPTH-1 do wait_list[i].valid endexists;

cover "a rail reset flushes a placement"
  exists m : Msg do ghost[m].placement_lost endexists;

cover "a rail reset flushes a descriptor"
  exists m : Msg do ghost[m].lost endexists;

rule "finished"
  all_done()
==>
begin
end;

liveness "every message completes" all_done();
