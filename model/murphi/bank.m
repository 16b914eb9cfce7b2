-- ===========================================================================
-- bank.m : one table bank, cycle by cycle
-- ===========================================================================

const
  SEQ_MOD     : 4;
  HALF        : 2;

  -- Seeded faults: 0 none, 1 no forwarding select, 2 forwarding compare
  -- on the row bits only, 3 a SYN-ACK's kept flag taken from the SRAM
  -- output instead of the forwarding select.
  FAULT       : 0;

type
  Seq         : 0..SEQ_MOD-1;
  Dir         : 0..1;
  Index       : 0..2;
  SramId      : 0..1;
  Row         : 0..1;
  Phase       : 0..3;
  StreamId    : 0..1;
  Kind        : enum { REQ_CHECK, REQ_DEPART };

  -- Departures write direction 0 and checks of direction 1 read it, so
  -- every request kind meets every other on one entry.
  Operation   : enum { OP_DEPART, OP_DEPART_SYN, OP_CHECK, OP_CHECK_SYN,
                       OP_CHECK_SYN_ACK };

  Entry : record
    valid     : boolean;
    dep       : array [Dir] of boolean;
    next      : array [Dir] of Seq;
  end;

  Request : record
    kind      : Kind;
    syn       : boolean;
    ackflag   : boolean;
    dir       : Dir;
    index     : Index;
    value     : Seq;
    stream    : StreamId;
  end;

var
  sram        : array [SramId] of array [Row] of Entry;
  reference   : array [Index] of Entry;

  phase       : Phase;
  last        : StreamId;
  presented   : array [StreamId] of boolean;

  read_valid  : boolean;
  read_req    : Request;
  read_data   : Entry;

  write_valid : boolean;
  write_req   : Request;
  write_data  : Entry;
  write_grant : boolean;

-- ===========================================================================
-- Helpers
-- ===========================================================================

-- Index 0 and 1 are two rows of SRAM 0, index 2 is row 0 of SRAM 1.
function sram_of(i : Index) : SramId;
begin
  return i = 2 ? 1 : 0;
end;

function row_of(i : Index) : Row;
begin
  return i = 1 ? 1 : 0;
end;

function later_or_equal(a : Seq; b : Seq) : boolean;
begin
  return (a + SEQ_MOD - b) % SEQ_MOD < HALF;
end;

function same_entry(a : Entry; b : Entry) : boolean;
begin
  if a.valid != b.valid then return false; end;
  if !a.valid then return true; end;
  for d : Dir do
    if a.dep[d] != b.dep[d] then return false; end;
    if a.dep[d] then
      if a.next[d] != b.next[d] then return false; end;
    end;
  end;
  return true;
end;

-- Table rules of the specification, on one entry. Whether a SYN-ACK keeps
-- the other direction's flag is decided on source, which is e except in
-- fault 3. It is decided first because source may be e itself.
procedure apply(var e : Entry; r : Request; var grant : boolean; source : Entry);
var o : Dir;
    keep : boolean;
begin
  o := 1 - r.dir;

  keep := false;
  if r.kind = REQ_CHECK & r.syn & r.ackflag & source.valid then
    if source.dep[o] then keep := source.next[o] = r.value; end;
  end;

  if !e.valid then
    e.valid := true;
    for d : Dir do
      e.dep[d] := false;
      undefine e.next[d];
    end;
  end;

  if r.kind = REQ_CHECK then
    if !r.ackflag then
      grant := true;
    elsif !e.dep[o] then
      grant := false;
    elsif r.syn then
      grant := e.next[o] = r.value;
    else
      grant := later_or_equal(e.next[o], r.value);
    end;

    if r.syn then
      e.dep[r.dir] := false;
      undefine e.next[r.dir];
      if !keep then
        e.dep[o] := false;
        undefine e.next[o];
      end;
    end;
  else
    if r.syn | !e.dep[r.dir] then
      e.next[r.dir] := r.value;
    elsif !later_or_equal(e.next[r.dir], r.value) then
      e.next[r.dir] := r.value;
    end;
    e.dep[r.dir] := true;
    grant := true;
  end;
end;

function forward_hit(i : Index) : boolean;
begin
  if !write_valid | FAULT = 1 then return false; end;
  if FAULT = 2 then return row_of(write_req.index) = row_of(i); end;
  return write_req.index = i;
end;

function accepting() : boolean;
begin
  return (phase = 0 | phase = 1) & (presented[0] | presented[1]);
end;

-- ===========================================================================
-- Completion check
-- ===========================================================================

procedure complete(r : Request; data : Entry; grant : boolean);
var expected : boolean;
begin
  apply(reference[r.index], r, expected, reference[r.index]);
  assert grant = expected "response differs from the reference answer";
  assert same_entry(data, reference[r.index])
    "written entry differs from the reference";
  for i : Index do
    assert same_entry(sram[sram_of(i)][row_of(i)], reference[i])
      "table differs from the reference after a completed request";
  end;
end;

-- ===========================================================================
-- Clock edge
-- ===========================================================================

-- One rule instance per choice of new requests and of the content of the
-- request accepted at this edge. Content is chosen at acceptance because
-- nothing sees a presented request before then.
ruleset present0 : boolean; present1 : boolean;
        operation : Operation; index : Index; value : Seq do
  rule "clock edge"
    (accepting() | (operation = OP_CHECK & index = 0 & value = 0)) &
    (operation != OP_CHECK_SYN | value = 0)
  ==>
  var source : Entry;
      update : Entry;
      grant  : boolean;
      winner : StreamId;
      port   : array [SramId] of 0..2;
  begin
    for s : SramId do port[s] := 0; end;

    -- read-modify-write of the request read at the previous edge
    if read_valid then
      if forward_hit(read_req.index) then
        source := write_data;
      else
        source := read_data;
      end;
      update := source;
      if FAULT = 3 then
        apply(update, read_req, grant, read_data);
      else
        apply(update, read_req, grant, source);
      end;
    end;

    -- write port
    if (phase = 2 | phase = 3) & write_valid then
      sram[sram_of(write_req.index)][row_of(write_req.index)] := write_data;
      port[sram_of(write_req.index)] := port[sram_of(write_req.index)] + 1;
      complete(write_req, write_data, write_grant);
    end;

    -- write data register, the response leaves with it
    if read_valid then
      write_valid := true;
      write_req := read_req;
      write_data := update;
      write_grant := grant;
    elsif phase = 2 | phase = 3 then
      write_valid := false;
      undefine write_req;
      undefine write_data;
      undefine write_grant;
    end;

    -- acceptance and SRAM read
    read_valid := false;
    undefine read_req;
    undefine read_data;
    if accepting() then
      if presented[1 - last] then winner := 1 - last; else winner := last; end;
      presented[winner] := false;
      last := winner;
      read_valid := true;
      read_req.kind := (operation = OP_DEPART | operation = OP_DEPART_SYN)
                       ? REQ_DEPART : REQ_CHECK;
      read_req.syn := operation = OP_DEPART_SYN | operation = OP_CHECK_SYN |
                      operation = OP_CHECK_SYN_ACK;
      read_req.ackflag := operation = OP_CHECK | operation = OP_CHECK_SYN_ACK;
      read_req.dir := (operation = OP_CHECK | operation = OP_CHECK_SYN_ACK)
                      ? 1 : 0;
      read_req.index := index;
      read_req.value := value;
      read_req.stream := winner;
      read_data := sram[sram_of(index)][row_of(index)];
      port[sram_of(index)] := port[sram_of(index)] + 1;
    end;

    for s : SramId do
      assert port[s] <= 1 "two accesses to one SRAM port at one edge";
    end;

    -- requesters present their next request
    if present0 then presented[0] := true; end;
    if present1 then presented[1] := true; end;

    phase := (phase + 1) % 4;
  end;
end;

invariant "idle table equals the reference"
  (read_valid | write_valid) |
  forall i : Index do
    same_entry(sram[sram_of(i)][row_of(i)], reference[i])
  endforall;

-- ===========================================================================
-- Reset state
-- ===========================================================================

startstate "table cleared"
begin
  undefine sram;
  undefine reference;
  for i : Index do
    sram[sram_of(i)][row_of(i)].valid := false;
    reference[i].valid := false;
  end;
  phase := 0;
  last := 1;
  for s : StreamId do presented[s] := false; end;
  read_valid := false;
  undefine read_req;
  undefine read_data;
  write_valid := false;
  undefine write_req;
  undefine write_data;
  undefine write_grant;
end;
