-- ===========================================================================
-- release.m : release protocol of one connection over two lanes
-- ===========================================================================

const
  SEQ_MOD     : 16;
  HALF        : 8;
  SEGS        : 5;
  FRONT       : 4;
  MAX_OUT     : 8;
  FIRST_SCENARIO : 0;
  LAST_SCENARIO  : 6;

  -- Table rules: 3 as specified (SYN-ACK equality, a SYN check clears both
  -- directions unless it is a SYN-ACK answered grant). The others are run
  -- as seeded faults: 2 a SYN check always clears both, 1 and 0 the earlier
  -- rules, 4 a SYN-ACK never clears the other direction.
  TABLE_RULES : 3;

  -- Check rule: 0 as specified (a segment with neither ACK nor SYN sends no
  -- check). 1 is run as a seeded fault: no data segment sends a check.
  CHECK_RULE : 0;

type
  Seq         : 0..SEQ_MOD-1;
  Dir         : 0..1;
  LaneId      : 0..1;
  SegIdx      : 0..SEGS-1;
  SegCount    : 0..SEGS;
  OutIdx      : 0..MAX_OUT-1;
  OutCount    : 0..MAX_OUT;
  Epoch       : 0..1;
  Stamp       : 0..2*SEGS;
  ScenarioId  : FIRST_SCENARIO..LAST_SCENARIO;

  Fate        : enum { FATE_DATA, FATE_GAP, FATE_LOST, FATE_ANY };
  Status      : enum { ST_WAIT, ST_DATA, ST_GAP, ST_SENDING, ST_LEFT,
                       ST_GAP_SENT, ST_LOST, ST_DISCARDED };
  CheckState  : enum { CK_NONE, CK_FIRST, CK_GRANT, CK_HOLD, CK_RECHECK };
  Kind        : enum { REQ_CHECK, REQ_DEPART };
  LaneState   : enum { LANE_RUN, LANE_DRAIN };

  Segment : record
    endseq    : Seq;
    ackseq    : Seq;
    ackflag   : boolean;
    syn       : boolean;
    pure      : boolean;
    prompt    : boolean;
    fate      : Fate;
  end;

  Request : record
    kind      : Kind;
    seg       : SegIdx;
    epoch     : Epoch;
  end;

  Response : record
    kind      : Kind;
    grant     : boolean;
    epoch     : Epoch;
  end;

  RequestFifo : record
    count     : OutCount;
    entry     : array [OutIdx] of Request;
  end;

  ResponseFifo : record
    count     : OutCount;
    entry     : array [OutIdx] of Response;
  end;

  DepartFifo : record
    count     : SegCount;
    entry     : array [SegIdx] of SegIdx;
  end;

  Stream : record
    script    : array [SegIdx] of Segment;
    length    : SegCount;
    arrived   : SegCount;
    status    : array [SegIdx] of Status;
    check     : array [SegIdx] of CheckState;
    timedout  : array [SegIdx] of boolean;
    stamp     : array [SegIdx] of Stamp;
    departs   : DepartFifo;
    request   : RequestFifo;
    response  : ResponseFifo;
    pending   : RequestFifo;
  end;

  LaneRecord : record
    state     : LaneState;
    epoch     : Epoch;
    resets    : 0..1;
  end;

  Entry : record
    valid     : boolean;
    dep       : array [Dir] of boolean;
    next      : array [Dir] of Seq;
  end;

var
  srst_used   : boolean;
  stream      : array [Dir] of Stream;
  lane        : array [LaneId] of LaneRecord;
  home        : array [Dir] of LaneId;
  entry       : Entry;
  clock       : Stamp;

-- ===========================================================================
-- Helpers
-- ===========================================================================

function later_or_equal(a : Seq; b : Seq) : boolean;
begin
  return (a + SEQ_MOD - b) % SEQ_MOD < HALF;
end;

function queued(d : Dir; i : SegIdx) : boolean;
begin
  return stream[d].status[i] = ST_DATA | stream[d].status[i] = ST_GAP;
end;

function head(d : Dir) : SegCount;
begin
  for i : SegIdx do
    if queued(d, i) then return i; end;
  end;
  return SEGS;
end;

function sending(d : Dir) : boolean;
begin
  return exists i : SegIdx do stream[d].status[i] = ST_SENDING endexists;
end;

function position(d : Dir; i : SegIdx) : SegCount;
var count : SegCount;
begin
  count := 0;
  for j : SegIdx do
    if j < i & queued(d, j) then count := count + 1; end;
  end;
  return count;
end;

function first_unchecked(d : Dir) : SegCount;
begin
  for i : SegIdx do
    if stream[d].status[i] = ST_DATA then
      if stream[d].check[i] = CK_NONE then return i; end;
    end;
  end;
  return SEGS;
end;

-- A slot of the other direction of the same lane that is complete but not
-- yet answered, or an earlier eligible head, keeps this head from starting.
function blocked_by_other(d : Dir; i : SegIdx) : boolean;
var o : Dir;
begin
  o := 1 - d;
  if home[o] != home[d] then return false; end;
  for j : SegIdx do
    if stream[o].status[j] = ST_DATA then
      if stream[o].stamp[j] < stream[d].stamp[i] then
        if stream[o].check[j] = CK_NONE | stream[o].check[j] = CK_FIRST then
          return true;
        end;
        if j = head(o) & !sending(o) &
           (stream[o].check[j] = CK_GRANT | stream[o].timedout[j]) then
          return true;
        end;
      end;
    end;
  end;
  return false;
end;

-- A segment reaches its tap only after the segment that ends at its
-- acknowledgment has reached the other tap.
function causal(d : Dir; i : SegIdx) : boolean;
var o : Dir;
begin
  o := 1 - d;
  if !stream[d].script[i].ackflag then return true; end;
  return forall j : SegIdx do
           j >= stream[o].length |
           stream[o].script[j].pure |
           stream[o].script[j].endseq != stream[d].script[i].ackseq |
           stream[o].status[j] != ST_WAIT
         endforall;
end;

-- The departure of slot i has been applied at the table.
function departed_at_table(d : Dir; i : SegIdx) : boolean;
begin
  if stream[d].script[i].pure then return false; end;
  if stream[d].status[i] != ST_LEFT & stream[d].status[i] != ST_GAP_SENT then
    return false;
  end;
  for k : SegIdx do
    if k < stream[d].departs.count then
      if stream[d].departs.entry[k] = i then return false; end;
    end;
  end;
  for k : OutIdx do
    if k < stream[d].request.count then
      if stream[d].request.entry[k].kind = REQ_DEPART &
         stream[d].request.entry[k].seg = i then
        return false;
      end;
    end;
  end;
  return true;
end;

function done() : boolean;
begin
  return forall d : Dir do
           stream[d].arrived = stream[d].length & head(d) = SEGS &
           !sending(d) & stream[d].departs.count = 0 &
           stream[d].pending.count = 0 & lane[home[d]].state = LANE_RUN
         endforall;
end;

procedure push_request(d : Dir; kind : Kind; i : SegIdx);
var r : Request;
begin
  r.kind := kind;
  r.seg := i;
  r.epoch := lane[home[d]].epoch;
  stream[d].request.entry[stream[d].request.count] := r;
  stream[d].request.count := stream[d].request.count + 1;
  stream[d].pending.entry[stream[d].pending.count] := r;
  stream[d].pending.count := stream[d].pending.count + 1;
end;

procedure pop_request(var f : RequestFifo);
begin
  for k : OutIdx do
    if k + 1 < f.count then f.entry[k] := f.entry[k + 1]; end;
  end;
  f.count := f.count - 1;
  undefine f.entry[f.count];
end;

procedure pop_response(var f : ResponseFifo);
begin
  for k : OutIdx do
    if k + 1 < f.count then f.entry[k] := f.entry[k + 1]; end;
  end;
  f.count := f.count - 1;
  undefine f.entry[f.count];
end;

procedure push_depart(d : Dir; i : SegIdx);
begin
  stream[d].departs.entry[stream[d].departs.count] := i;
  stream[d].departs.count := stream[d].departs.count + 1;
end;

procedure pop_depart(d : Dir);
begin
  for k : SegIdx do
    if k + 1 < stream[d].departs.count then
      stream[d].departs.entry[k] := stream[d].departs.entry[k + 1];
    end;
  end;
  stream[d].departs.count := stream[d].departs.count - 1;
  undefine stream[d].departs.entry[stream[d].departs.count];
end;

procedure retire(d : Dir; i : SegIdx; s : Status);
begin
  stream[d].status[i] := s;
  undefine stream[d].check[i];
  undefine stream[d].timedout[i];
  undefine stream[d].stamp[i];
end;

-- ===========================================================================
-- Order property
-- ===========================================================================

-- Every stored data segment of the other direction that ends at this
-- segment's acknowledgment must have left before this one starts.
procedure check_order(d : Dir; i : SegIdx);
var o : Dir;
begin
  o := 1 - d;
  if stream[d].script[i].ackflag & !stream[d].timedout[i] then
    for j : SegIdx do
      if j < stream[o].length then
        if stream[o].script[j].endseq = stream[d].script[i].ackseq &
           !stream[o].script[j].pure then
          assert !(stream[o].status[j] = ST_DATA |
                   stream[o].status[j] = ST_SENDING |
                   (stream[o].status[j] = ST_WAIT &
                    stream[o].script[j].fate != FATE_LOST))
            "segment left before the segment ending at its ack";
        end;
      end;
    end;
  end;
end;

-- A check of a prompt segment that reaches the table after the departure
-- of a segment ending at or after its acknowledgment must be granted.
procedure check_prompt(d : Dir; r : Request; grant : boolean);
var o : Dir;
    s : Segment;
begin
  o := 1 - d;
  s := stream[d].script[r.seg];
  if r.kind = REQ_CHECK & s.prompt & !grant then
    for j : SegIdx do
      if j < stream[o].length then
        if later_or_equal(stream[o].script[j].endseq, s.ackseq) then
          assert !departed_at_table(o, j)
            "segment held after the segment ending at its ack departed";
        end;
      end;
    end;
  end;
end;

-- ===========================================================================
-- Table entry
-- ===========================================================================

procedure table_apply(d : Dir; r : Request; var grant : boolean);
var s : Segment;
    o : Dir;
begin
  s := stream[d].script[r.seg];
  o := 1 - d;

  if !entry.valid then
    entry.valid := true;
    for k : Dir do
      entry.dep[k] := false;
      undefine entry.next[k];
    end;
  end;

  if r.kind = REQ_CHECK then
    grant := true;
    if s.ackflag then
      if !entry.dep[o] then
        grant := false;
      elsif s.syn & TABLE_RULES >= 1 then
        grant := entry.next[o] = s.ackseq;
      else
        grant := later_or_equal(entry.next[o], s.ackseq);
      end;
    end;
    if s.syn then
      entry.dep[d] := false;
      undefine entry.next[d];
    end;
    if s.syn & TABLE_RULES >= 2 then
      if TABLE_RULES = 2 | !s.ackflag | (TABLE_RULES = 3 & !grant) then
        entry.dep[o] := false;
        undefine entry.next[o];
      end;
    end;
  else
    if s.syn | !entry.dep[d] then
      entry.next[d] := s.endseq;
    elsif !later_or_equal(entry.next[d], s.endseq) then
      entry.next[d] := s.endseq;
    end;
    entry.dep[d] := true;
    grant := true;
  end;
end;

-- ===========================================================================
-- Segments reaching the queues
-- ===========================================================================

ruleset d : Dir; f : Fate do
  rule "arrive"
    stream[d].arrived < stream[d].length & f != FATE_ANY &
    causal(d, stream[d].arrived) &
    (stream[d].script[stream[d].arrived].fate = f |
     (stream[d].script[stream[d].arrived].fate = FATE_ANY))
  ==>
  var i : SegIdx;
  begin
    i := stream[d].arrived;
    stream[d].arrived := stream[d].arrived + 1;

    if lane[home[d]].state = LANE_DRAIN | f = FATE_LOST then
      stream[d].status[i] := ST_LOST;
    elsif f = FATE_GAP then
      stream[d].status[i] := ST_GAP;
    else
      stream[d].status[i] := ST_DATA;
      -- A segment with neither ACK nor SYN is granted at the table whatever
      -- the entry holds, so it sends no check.
      if (stream[d].script[i].ackflag & CHECK_RULE = 0) | stream[d].script[i].syn then
        stream[d].check[i] := CK_NONE;
      else
        stream[d].check[i] := CK_GRANT;
      end;
      stream[d].timedout[i] := false;
      stream[d].stamp[i] := clock;
      clock := clock + 1;
    end;
  end;
end;

-- ===========================================================================
-- Lane requests
-- ===========================================================================

ruleset d : Dir do
  rule "send departure"
    stream[d].departs.count > 0 & stream[d].pending.count < MAX_OUT
  ==>
  begin
    push_request(d, REQ_DEPART, stream[d].departs.entry[0]);
    pop_depart(d);
  end;

  rule "send first check"
    lane[home[d]].state = LANE_RUN & stream[d].departs.count = 0 &
    stream[d].pending.count < MAX_OUT & first_unchecked(d) < SEGS &
    position(d, first_unchecked(d)) < FRONT
  ==>
  var i : SegIdx;
  begin
    i := first_unchecked(d);
    push_request(d, REQ_CHECK, i);
    stream[d].check[i] := CK_FIRST;
  end;

  rule "send recheck"
    lane[home[d]].state = LANE_RUN & stream[d].departs.count = 0 &
    stream[d].pending.count < MAX_OUT & head(d) < SEGS &
    stream[d].status[head(d)] = ST_DATA
  ==>
  var i : SegIdx;
  begin
    i := head(d);
    if stream[d].check[i] = CK_HOLD & !stream[d].timedout[i] then
      push_request(d, REQ_CHECK, i);
      stream[d].check[i] := CK_RECHECK;
    end;
  end;
end;

-- ===========================================================================
-- Table
-- ===========================================================================

ruleset d : Dir do
  rule "table serves stream"
    stream[d].request.count > 0
  ==>
  var r : Request;
      grant : boolean;
      answer : Response;
  begin
    r := stream[d].request.entry[0];
    pop_request(stream[d].request);
    table_apply(d, r, grant);
    check_prompt(d, r, grant);
    answer.kind := r.kind;
    answer.grant := grant;
    answer.epoch := r.epoch;
    stream[d].response.entry[stream[d].response.count] := answer;
    stream[d].response.count := stream[d].response.count + 1;
  end;
end;

-- ===========================================================================
-- Lane responses
-- ===========================================================================

ruleset d : Dir do
  rule "lane takes response"
    stream[d].response.count > 0
  ==>
  var answer : Response;
      r : Request;
  begin
    answer := stream[d].response.entry[0];
    pop_response(stream[d].response);
    assert stream[d].pending.count > 0 "response with no outstanding request";
    r := stream[d].pending.entry[0];
    pop_request(stream[d].pending);
    assert r.kind = answer.kind "response of the wrong kind";
    assert answer.epoch = lane[home[d]].epoch & r.epoch = answer.epoch
      "response matched to a request from before the lane reset";
    if r.kind = REQ_DEPART then
      assert answer.grant "departure answered hold";
    elsif stream[d].status[r.seg] = ST_DATA then
      assert stream[d].check[r.seg] = CK_FIRST |
             stream[d].check[r.seg] = CK_RECHECK
        "check response for a slot with no check in flight";
      if answer.grant then
        stream[d].check[r.seg] := CK_GRANT;
      else
        stream[d].check[r.seg] := CK_HOLD;
      end;
    end;
  end;
end;

-- ===========================================================================
-- Release and output
-- ===========================================================================

ruleset d : Dir do
  rule "timeout"
    head(d) < SEGS & stream[d].status[head(d)] = ST_DATA
  ==>
  var i : SegIdx;
  begin
    i := head(d);
    if (stream[d].check[i] = CK_HOLD | stream[d].check[i] = CK_RECHECK) &
       !stream[d].timedout[i] then
      stream[d].timedout[i] := true;
    end;
  end;

  rule "start segment"
    lane[home[d]].state = LANE_RUN & !sending(d) & head(d) < SEGS &
    stream[d].status[head(d)] = ST_DATA
  ==>
  var i : SegIdx;
  begin
    i := head(d);
    if (stream[d].check[i] = CK_GRANT | stream[d].timedout[i]) &
       !blocked_by_other(d, i) then
      check_order(d, i);
      retire(d, i, ST_SENDING);
    end;
  end;

  rule "last beat accepted"
    sending(d)
  ==>
  begin
    for i : SegIdx do
      if stream[d].status[i] = ST_SENDING then
        stream[d].status[i] := ST_LEFT;
        if !stream[d].script[i].pure then push_depart(d, i); end;
      end;
    end;
  end;

  rule "gap slot at head"
    head(d) < SEGS & stream[d].status[head(d)] = ST_GAP & !sending(d)
  ==>
  var i : SegIdx;
  begin
    i := head(d);
    retire(d, i, ST_GAP_SENT);
    push_depart(d, i);
  end;
end;

-- ===========================================================================
-- Lane software reset
-- ===========================================================================

ruleset l : LaneId do
  rule "srst rises"
    srst_used & lane[l].state = LANE_RUN & lane[l].resets = 0 &
    (home[0] = l | home[1] = l)
  ==>
  begin
    lane[l].state := LANE_DRAIN;
    lane[l].resets := 1;
  end;

  rule "lane reset"
    lane[l].state = LANE_DRAIN &
    forall d : Dir do
      home[d] != l |
      (!sending(d) & stream[d].departs.count = 0 & stream[d].pending.count = 0)
    endforall
  ==>
  begin
    for d : Dir do
      if home[d] = l then
        assert stream[d].request.count = 0 & stream[d].response.count = 0
          "lane reset with a request in flight";
        for i : SegIdx do
          if queued(d, i) then retire(d, i, ST_DISCARDED); end;
        end;
      end;
    end;
    lane[l].epoch := 1 - lane[l].epoch;
    lane[l].state := LANE_RUN;
  end;
end;

-- ===========================================================================
-- End of a run
-- ===========================================================================

rule "idle"
  done()
==>
begin
end;

invariant "no slot left at the end"
  done() ->
  forall d : Dir do
    forall i : SegIdx do
      i >= stream[d].length |
      stream[d].status[i] = ST_LEFT | stream[d].status[i] = ST_GAP_SENT |
      stream[d].status[i] = ST_LOST | stream[d].status[i] = ST_DISCARDED
    endforall
  endforall;

invariant "at most one segment per direction on the output"
  forall d : Dir do
    forall i : SegIdx do
      forall j : SegIdx do
        i = j | !(stream[d].status[i] = ST_SENDING &
                  stream[d].status[j] = ST_SENDING)
      endforall
    endforall
  endforall;

-- ===========================================================================
-- Scenarios
-- ===========================================================================

procedure segment(d : Dir; i : SegIdx; endseq : Seq; ackseq : Seq;
              ackflag : boolean; syn : boolean; pure : boolean; fate : Fate);
begin
  stream[d].script[i].prompt := false;
  stream[d].script[i].endseq := endseq;
  stream[d].script[i].ackseq := ackseq;
  stream[d].script[i].ackflag := ackflag;
  stream[d].script[i].syn := syn;
  stream[d].script[i].pure := pure;
  stream[d].script[i].fate := fate;
  if !ackflag then undefine stream[d].script[i].ackseq; end;
  if stream[d].length <= i then stream[d].length := i + 1; end;
end;

procedure table_state(dep0 : boolean; next0 : Seq; dep1 : boolean; next1 : Seq);
begin
  entry.valid := true;
  entry.dep[0] := dep0;
  entry.dep[1] := dep1;
  entry.next[0] := next0;
  entry.next[1] := next1;
  if !dep0 then undefine entry.next[0]; end;
  if !dep1 then undefine entry.next[1]; end;
end;

-- Opening: client SYN 2, server SYN-ACK 8, one data segment each way.
procedure opening();
begin
  segment(0, 0,  3, 0, false, true,  false, FATE_DATA);
  segment(0, 1,  5, 9, true,  false, false, FATE_DATA);
  segment(1, 0,  9, 3, true,  true,  false, FATE_DATA);
  segment(1, 1, 11, 5, true,  false, false, FATE_DATA);
end;

ruleset scenario : ScenarioId; symmetric : boolean do
  startstate "scenario"
  begin
    undefine stream;
    undefine entry;
    for d : Dir do
      stream[d].length := 0;
      stream[d].arrived := 0;
      for i : SegIdx do stream[d].status[i] := ST_WAIT; end;
      stream[d].departs.count := 0;
      stream[d].request.count := 0;
      stream[d].response.count := 0;
      stream[d].pending.count := 0;
    end;
    for l : LaneId do
      lane[l].state := LANE_RUN;
      lane[l].epoch := 0;
      lane[l].resets := 0;
    end;
    home[0] := 0;
    home[1] := symmetric ? 0 : 1;
    entry.valid := false;
    clock := 0;
    srst_used := false;

    switch scenario
    case 0:
      opening();
    case 1:
      -- Reused 5-tuple, old next sequences ahead of the new ones.
      opening();
      table_state(true, 6, true, 12);
    case 2:
      -- Opening with a lane software reset.
      opening();
      srst_used := true;
    case 3:
      -- Established, sequences wrap, one segment each way may drop or be lost.
      table_state(true, 11, true, 5);
      segment(0, 0, 13, 5,  true, false, false, FATE_ANY);
      segment(0, 1, 15, 7,  true, false, false, FATE_DATA);
      segment(1, 0,  7, 13, true, false, false, FATE_DATA);
      segment(1, 1,  7, 15, true, false, true,  FATE_ANY);
      segment(1, 2,  9, 15, true, false, false, FATE_DATA);
    case 4:
      -- Five client segments, four held on one server segment.
      table_state(true, 0, true, 8);
      segment(0, 0,  2, 8,  true, false, false, FATE_DATA);
      segment(0, 1,  4, 10, true, false, false, FATE_DATA);
      segment(0, 2,  6, 10, true, false, false, FATE_DATA);
      segment(0, 3,  8, 10, true, false, false, FATE_DATA);
      segment(0, 4, 10, 10, true, false, false, FATE_DATA);
      segment(1, 0, 10, 2,  true, false, false, FATE_DATA);
    case 5:
      -- Server speaks first: its data follows the SYN-ACK, and the client
      -- answers with pure acknowledgments only.
      segment(0, 0,  3, 0,  false, true,  false, FATE_DATA);
      segment(0, 1,  3, 9,  true,  false, true,  FATE_DATA);
      segment(1, 0,  9, 3,  true,  true,  false, FATE_DATA);
      segment(1, 1, 11, 3,  true,  false, false, FATE_DATA);
      segment(1, 2, 13, 3,  true,  false, false, FATE_DATA);
      stream[1].script[1].prompt := true;
      stream[1].script[2].prompt := true;
    case 6:
      -- Client data without ACK sends no check; the server's data
      -- acknowledges it, and one client segment may drop or be lost.
      table_state(true, 4, true, 12);
      segment(0, 0,  6, 0,  false, false, false, FATE_DATA);
      segment(0, 1,  8, 0,  false, false, false, FATE_ANY);
      segment(1, 0, 14, 6,  true,  false, false, FATE_DATA);
      segment(1, 1,  0, 8,  true,  false, false, FATE_DATA);
    end;
  end;
end;
