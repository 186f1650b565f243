-- Calaisa-RMU bank and match pipelines

const
  -- bank update without any forwarding
  FAULT_NO_FORWARD : false;
  -- bank update forwards only from the adjacent older operation
  FAULT_NEAR_FORWARD : false;
  -- epoch compare without the in-flight increment
  FAULT_NO_EPOCH_FORWARD : false;
  -- wait-list insert without the check against the increment of its cycle
  FAULT_NO_WAIT_CHECK : false;

  RAILS : 2;
  ROWS : 3;
  FRAGS : 4;
  REQUEST_DEPTH : 3;
  WAIT_DEPTH : 1;

type
  Rail : 0..RAILS-1;
  Row : 0..ROWS-1;
  FragId : 0..FRAGS-1;
  Offer : 0..2;
  ArbChoice : 0..ROWS;
  Count : 0..2;
  Seq : 0..3;
  Word : 0..3;

  SlotState : enum { FREE, OPEN, SEARCH, MATCHED, NOMATCH };
  Status : enum { OK, DROPPED, NO_MATCH };

  RowWord : record
    state : SlotState;
    count : Count;
    status : Status;
    word : Word;
  end;

  Result : enum { MATCHED_RESULT, NO_MATCH_RESULT, DEFERRED_RESULT };

  LaneEntry : record
    valid : boolean;
    frag : FragId;
    drop : boolean;
  end;

  OpKind : enum { NONE, LOOKUP, MATCH, REISSUE };

  Op : record
    kind : OpKind;
    row : Row;
    lookups : array [Rail] of LaneEntry;
    result : Result;
  end;

  Written : record
    valid : boolean;
    row : Row;
    data : RowWord;
  end;

  Where : enum { READY, DROP_READY, ON_LANE, IN_BANK, HELD, DONE };

  Request : record
    row : Row;
    seq : Seq;
  end;

  Stage : record
    valid : boolean;
    row : Row;
    seq : Seq;
    epoch : Seq;
    waits : boolean;
    result : Result;
    raised : boolean;
  end;

  Waiting : record
    valid : boolean;
    row : Row;
    seq : Seq;
    ready : boolean;
  end;

  Response : record
    valid : boolean;
    row : Row;
    result : Result;
  end;

var
  -- bank
  mem : array [Row] of RowWord;
  in_op : Op;
  rd_op : Op;
  rd_data : RowWord;
  up_op : Op;
  up_data : RowWord;
  out_write : Written;
  land_write : Written;
  deferred : array [Row] of boolean;

  -- match unit
  requests : array [0..REQUEST_DEPTH-1] of Request;
  request_count : 0..REQUEST_DEPTH;
  stage_a : Stage;
  stage_b : Stage;
  stage_c : Stage;
  epoch : Seq;
  wait_list : array [0..WAIT_DEPTH-1] of Waiting;
  match_response : Response;

  -- rails and golden record
  fragments : array [FragId] of Where;
  counted : array [FragId] of boolean;
  marked : array [FragId] of boolean;
  released : array [Row] of boolean;
  searched : array [Row] of boolean;
  missed : array [Row] of boolean;
  dropped : array [Row] of boolean;
  completed : array [Row] of boolean;
  next_seq : Seq;

-- messages: S (row 0, two fragments), T (row 1) and U (row 2), ordered
-- headers 0, 1 and 2 of one peer; rail 0 carries S0 and T0, rail 1 S1 and U0

function frag_row(i : FragId) : Row;
begin
  if i < 2 then
    return 0;
  endif;
  return i - 1;
end;

function frag_index(i : FragId) : 0..1;
begin
  return (i = 1) ? 1 : 0;
end;

function total(r : Row) : Count;
begin
  return (r = 0) ? 2 : 1;
end;

function seq_of(r : Row) : Seq;
begin
  return r;
end;

function bit_value(i : FragId) : Word;
begin
  return (frag_index(i) = 1) ? 2 : 1;
end;

function has_bit(w : Word; i : FragId) : boolean;
begin
  return (w / bit_value(i)) % 2 = 1;
end;

function golden_count(r : Row) : Count;
var n : Count;
begin
  n := 0;
  for i : FragId do
    if frag_row(i) = r & counted[i] then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

function golden_word(r : Row) : Word;
var w : Word;
begin
  w := 0;
  for i : FragId do
    if frag_row(i) = r & marked[i] then
      w := w + bit_value(i);
    endif;
  endfor;
  return w;
end;

function all_done() : boolean;
begin
  return forall r : Row do completed[r] endforall;
end;

function may_request(o : Op) : boolean;
begin
  return o.kind = LOOKUP | o.kind = REISSUE;
end;

-- bank update stage

procedure push_request(r : Row; s : Seq);
begin
  assert request_count < REQUEST_DEPTH "match request queue overflow";
  requests[request_count].row := r;
  requests[request_count].seq := s;
  request_count := request_count + 1;
end;

procedure respond_held(i : FragId; full : boolean);
begin
  assert !released[frag_row(i)] "held answer after the release of its message";
  if full then
    fragments[i] := DROP_READY;
  else
    fragments[i] := HELD;
  endif;
end;

procedure count_fragment(i : FragId; var d : RowWord);
begin
  assert !counted[i] "fragment counted twice";
  counted[i] := true;
  d.count := d.count + 1;
end;

procedure release(r : Row);
begin
  released[r] := true;
  for i : FragId do
    if frag_row(i) = r & fragments[i] = HELD then
      fragments[i] := READY;
    endif;
  endfor;
end;

procedure check_complete(r : Row; var d : RowWord);
var expected : Status;
begin
  if d.count = total(r) & (d.state = MATCHED | d.state = NOMATCH) then
    assert !completed[r] "message completed twice";
    if missed[r] then
      expected := NO_MATCH;
    elsif dropped[r] then
      expected := DROPPED;
    else
      expected := OK;
    endif;
    assert d.status = expected "completion with the wrong status";
    completed[r] := true;
    undefine d;
    d.state := FREE;
  endif;
end;

procedure allocate(r : Row; var d : RowWord);
begin
  assert !completed[r] "lookup of a completed message";
  d.state := OPEN;
  d.count := 0;
  d.status := OK;
  d.word := 0;
end;

procedure apply_lookup(r : Row; e : LaneEntry; full : boolean; var d : RowWord);
var i : FragId;
begin
  i := e.frag;
  if d.state = FREE then
    allocate(r, d);
  endif;

  if e.drop then
    -- the header's drop notice before its lookup still requests the match
    if frag_index(i) = 0 & d.state = OPEN then
      push_request(r, seq_of(r));
      d.state := SEARCH;
      d.word := seq_of(r);
    endif;
    count_fragment(i, d);
    dropped[r] := true;
    if d.status = OK then
      d.status := DROPPED;
    endif;
    if d.state = MATCHED then
      d.word := d.word + bit_value(i);
      marked[i] := true;
    endif;
    fragments[i] := DONE;
  else
    switch d.state
    case OPEN:
      if frag_index(i) = 0 then
        push_request(r, seq_of(r));
        d.state := SEARCH;
        d.word := seq_of(r);
      endif;
      respond_held(i, full);
    case SEARCH:
      assert frag_index(i) != 0 "second header of a message";
      respond_held(i, full);
    case MATCHED:
      assert !has_bit(d.word, i) "duplicate fragment";
      d.word := d.word + bit_value(i);
      marked[i] := true;
      count_fragment(i, d);
      fragments[i] := DONE;
    case NOMATCH:
      count_fragment(i, d);
      fragments[i] := DONE;
    endswitch;
  endif;
end;

procedure apply(o : Op; full : boolean; var d : RowWord);
var r : Row;
begin
  r := o.row;
  switch o.kind
  case LOOKUP:
    for k : Rail do
      if o.lookups[k].valid then
        apply_lookup(r, o.lookups[k], full, d);
      endif;
    endfor;
    check_complete(r, d);
  case MATCH:
    assert d.state = SEARCH "match result for a slot not in search";
    switch o.result
    case MATCHED_RESULT:
      d.state := MATCHED;
      d.word := 0;
      release(r);
    case NO_MATCH_RESULT:
      d.state := NOMATCH;
      d.status := NO_MATCH;
      release(r);
    case DEFERRED_RESULT:
      deferred[r] := true;
    endswitch;
    check_complete(r, d);
  case REISSUE:
    assert d.state = SEARCH "re-issue of a row that is not in search";
    push_request(r, d.word);
  endswitch;

  -- golden count and bitmap
  if d.state != FREE then
    assert d.count = golden_count(r) "count differs from the golden count";
    if d.state = MATCHED then
      assert d.word = golden_word(r) "bitmap differs from the golden bitmap";
    endif;
  endif;
end;

-- The update forwards from every older write that its read missed: the
-- output stage and the stage after it, youngest first.
function forwarded(r : Row; d : RowWord) : RowWord;
begin
  if FAULT_NO_FORWARD then
    return d;
  endif;
  if out_write.valid & out_write.row = r then
    return out_write.data;
  endif;
  if !FAULT_NEAR_FORWARD & land_write.valid & land_write.row = r then
    return land_write.data;
  endif;
  return d;
end;


-- Each rail offers one of its own fragments or nothing.
function offered(k : Rail; c : Offer) : FragId;
begin
  return 2 * (c - 1) + k;
end;

function offer_allowed(k : Rail; c : Offer) : boolean;
begin
  if c = 0 then
    return true;
  endif;
  return fragments[offered(k, c)] = READY | fragments[offered(k, c)] = DROP_READY;
end;

-- The arbiter's choice is free: any offered row, or a deferred row's
-- re-issue, unless a match result takes the cycle.
function grant_allowed(g : ArbChoice; c0 : Offer; c1 : Offer) : boolean;
begin
  if match_response.valid then
    return g = 0;
  endif;
  if g = ROWS then
    return exists r : Row do deferred[r] endexists;
  endif;
  if c0 != 0 | c1 != 0 then
    return (c0 != 0 & frag_row(offered(0, c0)) = g) | (c1 != 0 & frag_row(offered(1, c1)) = g);
  endif;
  return g = 0;
end;

-- A cycle with nothing to move changes no state, so it is left out, and a
-- stuck state is then a deadlock.
function busy() : boolean;
begin
  return in_op.kind != NONE | rd_op.kind != NONE | up_op.kind != NONE
    | out_write.valid | land_write.valid
    | request_count > 0 | stage_a.valid | stage_b.valid | stage_c.valid
    | match_response.valid
    | (exists w : 0..WAIT_DEPTH-1 do wait_list[w].valid & wait_list[w].ready endexists)
    | (exists r : Row do deferred[r] endexists)
    | (exists i : FragId do fragments[i] = READY | fragments[i] = DROP_READY endexists);
end;

-- Choices that matter only in some cycles are pinned in the others.
function search_in_compare() : boolean;
var e : Seq;
begin
  if !stage_b.valid then
    return false;
  endif;
  e := stage_b.epoch;
  if !FAULT_NO_EPOCH_FORWARD & stage_c.valid & stage_c.raised then
    e := stage_c.epoch;
  endif;
  return stage_b.seq = e;
end;

function held_in_update() : boolean;
var d : RowWord;
begin
  if up_op.kind != LOOKUP then
    return false;
  endif;
  d := forwarded(up_op.row, up_data);
  return d.state = FREE | d.state = OPEN | d.state = SEARCH;
end;

-- startstate

startstate "reset"
begin
  undefine in_op;
  undefine rd_op;
  undefine rd_data;
  undefine up_op;
  undefine up_data;
  undefine out_write;
  undefine land_write;
  undefine requests;
  undefine stage_a;
  undefine stage_b;
  undefine stage_c;
  undefine wait_list;
  undefine match_response;
  undefine mem;
  for r : Row do
    mem[r].state := FREE;
    deferred[r] := false;
    released[r] := false;
    searched[r] := false;
    missed[r] := false;
    dropped[r] := false;
    completed[r] := false;
  endfor;
  in_op.kind := NONE;
  rd_op.kind := NONE;
  up_op.kind := NONE;
  out_write.valid := false;
  land_write.valid := false;
  request_count := 0;
  stage_a.valid := false;
  stage_b.valid := false;
  stage_c.valid := false;
  epoch := 0;
  for w : 0..WAIT_DEPTH-1 do
    wait_list[w].valid := false;
  endfor;
  match_response.valid := false;
  for i : FragId do
    fragments[i] := READY;
    counted[i] := false;
    marked[i] := false;
  endfor;
  next_seq := 0;
end;

-- one core clock cycle

ruleset lane0 : Offer; lane1 : Offer; grant : ArbChoice; hit : boolean; full : boolean do
  rule "cycle"
    busy()
    & offer_allowed(0, lane0) & offer_allowed(1, lane1)
    & grant_allowed(grant, lane0, lane1)
    & (hit -> search_in_compare())
    & (full -> held_in_update())
  ==>
  var d : RowWord;
  var read : RowWord;
  var next_in : Op;
  var granted : Row;
  var any_lane : boolean;
  var b_epoch : Seq;
  var next_b : Stage;
  var next_c : Stage;
  var next_a : Stage;
  var raised_to : Seq;
  var b_raises : boolean;
  var room : boolean;
  var inserted : boolean;
  var picked : boolean;
  var lanes : array [Rail] of LaneEntry;
  begin
    -- lookups offered by the rails
    undefine lanes;
    for k : Rail do
      lanes[k].valid := false;
    endfor;
    if lane0 != 0 then
      lanes[0].valid := true;
      lanes[0].frag := offered(0, lane0);
    endif;
    if lane1 != 0 then
      lanes[1].valid := true;
      lanes[1].frag := offered(1, lane1);
    endif;
    for k : Rail do
      if lanes[k].valid then
        lanes[k].drop := fragments[lanes[k].frag] = DROP_READY;
        fragments[lanes[k].frag] := ON_LANE;
      endif;
    endfor;

    -- update stage of the bank
    if up_op.kind != NONE then
      d := forwarded(up_op.row, up_data);
      apply(up_op, full, d);
    endif;

    -- room in the match request queue for every operation in flight
    room := request_count + (may_request(in_op) ? 1 : 0) + (may_request(rd_op) ? 1 : 0)
            < REQUEST_DEPTH;

    -- read for the bank input register before the write lands
    if in_op.kind != NONE then
      read := mem[in_op.row];
    else
      undefine read;
    endif;

    -- write back and shift the bank pipeline
    land_write := out_write;
    if up_op.kind != NONE then
      mem[up_op.row] := d;
      out_write.valid := true;
      out_write.row := up_op.row;
      out_write.data := d;
    else
      undefine out_write;
      out_write.valid := false;
    endif;
    up_op := rd_op;
    up_data := rd_data;
    rd_op := in_op;
    rd_data := read;

    -- arbitration: match operation first, then one row of the lanes or a re-issue
    undefine next_in;
    next_in.kind := NONE;
    any_lane := exists k : Rail do lanes[k].valid endexists;
    if match_response.valid then
      next_in.kind := MATCH;
      next_in.row := match_response.row;
      next_in.result := match_response.result;
    elsif grant = ROWS then
      if room then
        next_in.kind := REISSUE;
        picked := false;
        for r : Row do
          if !picked & deferred[r] then
            next_in.row := r;
            deferred[r] := false;
            picked := true;
          endif;
        endfor;
      endif;
    elsif any_lane then
      granted := grant;
      if room then
        next_in.kind := LOOKUP;
        next_in.row := granted;
        for k : Rail do
          if lanes[k].valid & frag_row(lanes[k].frag) = granted then
            next_in.lookups[k] := lanes[k];
            fragments[lanes[k].frag] := IN_BANK;
          else
            next_in.lookups[k].valid := false;
          endif;
        endfor;
      endif;
    endif;
    undefine match_response;
    match_response.valid := false;

    -- retry every lane lookup that was not accepted
    for k : Rail do
      if lanes[k].valid & fragments[lanes[k].frag] = ON_LANE then
        fragments[lanes[k].frag] := lanes[k].drop ? DROP_READY : READY;
      endif;
    endfor;
    in_op := next_in;

    -- match unit compare stage, with the increment still in flight forwarded
    undefine next_c;
    next_c.valid := false;
    b_raises := false;
    raised_to := 0;
    if stage_b.valid then
      next_c := stage_b;
      b_epoch := stage_b.epoch;
      if !FAULT_NO_EPOCH_FORWARD & stage_c.valid & stage_c.raised then
        b_epoch := stage_c.epoch;
      endif;
      assert stage_b.seq >= b_epoch "ordered header behind its epoch";
      if stage_b.seq = b_epoch then
        assert !searched[stage_b.row] "message searched twice";
        assert stage_b.seq = next_seq "ordered message searched out of order";
        searched[stage_b.row] := true;
        next_seq := next_seq + 1;
        missed[stage_b.row] := !hit;
        next_c.result := hit ? MATCHED_RESULT : NO_MATCH_RESULT;
        next_c.waits := false;
        next_c.raised := true;
        next_c.epoch := b_epoch + 1;
        b_raises := true;
        raised_to := b_epoch + 1;
        -- wake a waiting header of the new epoch
        for w : 0..WAIT_DEPTH-1 do
          if wait_list[w].valid & wait_list[w].seq = raised_to then
            wait_list[w].ready := true;
          endif;
        endfor;
      else
        next_c.waits := true;
        next_c.raised := false;
        undefine next_c.result;
        undefine next_c.epoch;
      endif;
    endif;

    -- match unit result stage: wait-list insert or result to the bank
    if stage_c.valid then
      if stage_c.waits then
        inserted := false;
        for w : 0..WAIT_DEPTH-1 do
          if !inserted & !wait_list[w].valid then
            inserted := true;
            wait_list[w].valid := true;
            wait_list[w].row := stage_c.row;
            wait_list[w].seq := stage_c.seq;
            wait_list[w].ready := !FAULT_NO_WAIT_CHECK & b_raises & raised_to = stage_c.seq;
          endif;
        endfor;
        if !inserted then
          match_response.valid := true;
          match_response.row := stage_c.row;
          match_response.result := DEFERRED_RESULT;
        endif;
      else
        match_response.valid := true;
        match_response.row := stage_c.row;
        match_response.result := stage_c.result;
      endif;
    endif;

    -- match unit select stage: a woken wait-list entry first, then the queue
    undefine next_a;
    next_a.valid := false;
    picked := false;
    for w : 0..WAIT_DEPTH-1 do
      if !picked & wait_list[w].valid & wait_list[w].ready then
        picked := true;
        next_a.valid := true;
        next_a.row := wait_list[w].row;
        next_a.seq := wait_list[w].seq;
        undefine wait_list[w];
        wait_list[w].valid := false;
      endif;
    endfor;
    if !picked & request_count > 0 then
      next_a.valid := true;
      next_a.row := requests[0].row;
      next_a.seq := requests[0].seq;
      for q : 0..REQUEST_DEPTH-2 do
        if q + 1 < request_count then
          requests[q] := requests[q + 1];
        endif;
      endfor;
      request_count := request_count - 1;
      undefine requests[request_count];
    endif;

    -- shift the match unit; the epoch read of stage A sees the old value
    undefine next_b;
    next_b.valid := false;
    if stage_a.valid then
      next_b.valid := true;
      next_b.row := stage_a.row;
      next_b.seq := stage_a.seq;
      next_b.epoch := epoch;
    endif;
    if b_raises then
      epoch := raised_to;
    endif;
    if next_c.valid then
      stage_c := next_c;
    else
      undefine stage_c;
      stage_c.valid := false;
    endif;
    stage_b := next_b;
    stage_a := next_a;
  end;
end;

rule "finished"
  all_done()
==>
begin
end;

-- Every case below must be reached, so that the checks are not empty.
cover "grants S, T, S in consecutive cycles (R4)"
  up_op.kind = LOOKUP & rd_op.kind = LOOKUP & in_op.kind = LOOKUP
  & up_op.row = 0 & rd_op.row = 1 & in_op.row = 0;

cover "lookups of one row from both rails in one update (R1)"
  up_op.kind = LOOKUP & up_op.lookups[0].valid & up_op.lookups[1].valid;

cover "consecutive ordered headers in the compare and result stages (R3)"
  stage_b.valid & stage_c.valid & !stage_c.waits;

cover "a header enters the wait list while the next one is compared"
  stage_b.valid & stage_c.valid & stage_c.waits;

cover "a full wait list defers a header (R9)"
  exists r : Row do deferred[r] endexists;

cover "a lookup right behind the match operation of its row"
  up_op.kind = MATCH & rd_op.kind = LOOKUP & up_op.row = rd_op.row;

cover "a message completes as no_match"
  exists r : Row do missed[r] & completed[r] endexists;

-- A waiting header whose epoch has come must be woken, or it waits for good
-- while the rest of the unit keeps moving.
invariant "waiting header woken at its epoch"
  forall w : 0..WAIT_DEPTH-1 do
    wait_list[w].valid & wait_list[w].seq <= epoch -> wait_list[w].ready
  endforall;
