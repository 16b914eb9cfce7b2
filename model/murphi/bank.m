-- ===========================================================================
-- bank.m : one table bank with its departure buffer, edge by edge
-- ===========================================================================

const
  SEQ_MOD     : 8;
  HALF        : 4;

  -- Values of direction 0 come from WINDOW consecutive values starting at
  -- SEQ_FIRST. The buffer composes departures with the later-of compare,
  -- which equals applying them in turn only while they lie within half the
  -- sequence space, so WINDOW must not exceed HALF.
  SEQ_FIRST   : 7;
  WINDOW      : 3;

  SIGS        : 2;
  SLOTS       : 2;

  -- 1: direction 1 departures, of one value and without SYN
  DEPART1     : 0;

  -- Replacements the counter takes in one cycle, 1 for the present counter
  REPL_PORT   : 3;

  -- Seeded faults: 0 none, 1 no forwarding select, 2 forwarding compare
  -- on the row bits only, 3 a SYN-ACK's kept flag taken from the SRAM
  -- output instead of the merged entry, 4 a request's RMW does not merge
  -- the buffered entry of its index, 5 the merge keeps the SRAM entry as
  -- base after a signature change, 6 the buffered entry leaves the buffer
  -- at the W-edge after its lookup, 7 a departure accepted at an R-edge
  -- with no entry free, 8 insertion without the search for the index's
  -- entry, 9 a signature change at insertion not counted, 10 a buffered
  -- departure answered one edge late.
  FAULT       : 0;

type
  Seq         : 0..SEQ_MOD-1;
  Offset      : 0..WINDOW-1;
  Dir         : 0..1;
  Index       : 0..2;
  SramId      : 0..1;
  Row         : 0..1;
  Sig         : 0..SIGS-1;
  SlotId      : 0..SLOTS-1;
  Stage       : 0..1;
  Pending     : 0..8;
  Count       : 0..3;
  Kind        : enum { REQ_CHECK, REQ_DEPART };

  -- Departures write direction 0 and checks of direction 1 read it, so
  -- every request kind meets every other on one entry.
  Operation   : enum { OP_NONE, OP_DEPART, OP_DEPART_SYN, OP_DEPART1,
                       OP_CHECK, OP_CHECK_SYN, OP_CHECK_SYN_ACK };

  Entry : record
    valid     : boolean;
    sig       : Sig;
    dep       : array [Dir] of boolean;
    next      : array [Dir] of Seq;
  end;

  Request : record
    kind      : Kind;
    syn       : boolean;
    ackflag   : boolean;
    dir       : Dir;
    index     : Index;
    sig       : Sig;
    value     : Seq;
  end;

  Slot : record
    valid     : boolean;
    index     : Index;
    sig       : Sig;
    first_sig : Sig;
    changed   : boolean;
    has       : array [Dir] of boolean;
    val       : array [Dir] of Seq;
    syn       : array [Dir] of boolean;
  end;

  Response : record
    valid     : boolean;
    kind      : Kind;
    grant     : boolean;
  end;

var
  -- bank
  sram          : array [SramId] of array [Row] of Entry;
  buffer        : array [SlotId] of Slot;
  write_cycle   : boolean;

  -- request register, W-edge to R-edge
  rmw_valid     : boolean;
  rmw_flush     : boolean;
  rmw_req       : Request;

  -- update formed at the R-edge
  update_valid  : boolean;
  update_index  : Index;
  update_data   : Entry;
  update_reply  : Response;
  update_count  : Count;

  -- write data register
  write_valid   : boolean;
  write_index   : Index;
  write_data    : Entry;

  -- departure register and its response
  depart_valid  : boolean;
  depart_req    : Request;
  depart_reply  : Response;
  late_reply    : Response;

  -- entry captured at the R-edge but left in the buffer (fault 6)
  leaving_valid : boolean;
  leaving_index : Index;

  -- reference
  reference     : array [Index] of Entry;
  completed     : array [Index] of Entry;
  rmw_expect    : Entry;
  update_expect : Entry;
  write_expect  : Entry;
  due           : array [Stage] of Response;
  uncounted     : Pending;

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

function window(k : Offset) : Seq;
begin
  return (SEQ_FIRST + k) % SEQ_MOD;
end;

function later_or_equal(a : Seq; b : Seq) : boolean;
begin
  return (a + SEQ_MOD - b) % SEQ_MOD < HALF;
end;

function later(a : Seq; b : Seq) : Seq;
begin
  return later_or_equal(a, b) ? a : b;
end;

function same_entry(a : Entry; b : Entry) : boolean;
begin
  if a.valid != b.valid then return false; end;
  if !a.valid then return true; end;
  if a.sig != b.sig then return false; end;
  for d : Dir do
    if a.dep[d] != b.dep[d] then return false; end;
    if a.dep[d] then
      if a.next[d] != b.next[d] then return false; end;
    end;
  end;
  return true;
end;

function same_response(a : Response; b : Response) : boolean;
begin
  if a.valid != b.valid then return false; end;
  if !a.valid then return true; end;
  return a.kind = b.kind & a.grant = b.grant;
end;

procedure clear_response(var r : Response);
begin
  undefine r;
  r.valid := false;
end;

procedure make_empty(var e : Entry; s : Sig);
begin
  e.valid := true;
  e.sig := s;
  for d : Dir do
    e.dep[d] := false;
    undefine e.next[d];
  end;
end;

-- Table rules of the specification, on one entry. Whether a SYN-ACK keeps
-- the other direction's flag is decided on source, which is e except in
-- fault 3. It is decided first because source may be e itself.
procedure apply(var e : Entry; r : Request; var grant : boolean;
                var replaced : boolean; source : Entry);
var o : Dir;
    keep : boolean;
begin
  o := 1 - r.dir;

  keep := false;
  if r.kind = REQ_CHECK & r.syn & r.ackflag & source.valid then
    if source.sig = r.sig & source.dep[o] then
      keep := source.next[o] = r.value;
    end;
  end;

  replaced := !e.valid;
  if e.valid then replaced := e.sig != r.sig; end;
  if replaced then make_empty(e, r.sig); end;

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

function make_request(operation : Operation; index : Index; sig : Sig;
                      offset : Offset) : Request;
var r : Request;
begin
  r.kind := (operation = OP_DEPART | operation = OP_DEPART_SYN |
             operation = OP_DEPART1) ? REQ_DEPART : REQ_CHECK;
  r.syn := operation = OP_DEPART_SYN | operation = OP_CHECK_SYN |
           operation = OP_CHECK_SYN_ACK;
  r.ackflag := operation = OP_CHECK | operation = OP_CHECK_SYN_ACK;
  r.dir := (operation = OP_DEPART1 | operation = OP_CHECK |
            operation = OP_CHECK_SYN_ACK) ? 1 : 0;
  r.index := index;
  r.sig := sig;
  r.value := window(offset);
  return r;
end;

-- One rule instance for each distinct request. Index 0 takes every kind.
-- Indices 1 and 2 take plain direction 0 departures of one value and
-- signature, enough to fill the buffer and to meet index 0 at the
-- forwarding select.
function canonical(operation : Operation; index : Index; sig : Sig;
                   offset : Offset) : boolean;
begin
  if operation = OP_NONE then
    return index = 0 & sig = 0 & offset = 0;
  elsif index != 0 then
    return operation = OP_DEPART & sig = 0 & offset = 0;
  elsif operation = OP_DEPART1 then
    return DEPART1 = 1 & offset = 0;
  elsif operation = OP_CHECK_SYN then
    return offset = 0;
  end;
  return true;
end;

function is_departure(operation : Operation) : boolean;
begin
  return operation = OP_DEPART | operation = OP_DEPART_SYN |
         operation = OP_DEPART1;
end;

function forward_hit(i : Index) : boolean;
begin
  if !write_valid | FAULT = 1 then return false; end;
  if FAULT = 2 then return row_of(write_index) = row_of(i); end;
  return write_index = i;
end;

-- ===========================================================================
-- Departure buffer
-- ===========================================================================

function buffer_free() : boolean;
begin
  return exists k : SlotId do !buffer[k].valid endexists;
end;

function buffer_empty() : boolean;
begin
  return forall k : SlotId do !buffer[k].valid endforall;
end;

procedure clear_slot(var s : Slot);
begin
  undefine s;
  s.valid := false;
end;

-- Entries are kept sorted, valid ones first and by index. No rule of the
-- design depends on where an entry sits, and the order saves states.
procedure sort_buffer();
var swap : Slot;
begin
  for pass : SlotId do
    for k : SlotId do
      if k < SLOTS - 1 then
        if (!buffer[k].valid & buffer[k + 1].valid) |
           (buffer[k].valid & buffer[k + 1].valid &
            buffer[k].index > buffer[k + 1].index) then
          swap := buffer[k];
          buffer[k] := buffer[k + 1];
          buffer[k + 1] := swap;
        end;
      end;
    end;
  end;
end;

procedure take_departure(var s : Slot; d : Request);
begin
  s.has[d.dir] := true;
  s.val[d.dir] := d.value;
  s.syn[d.dir] := d.syn;
end;

procedure insert(d : Request; var replaced : boolean);
var found : boolean;
    target : SlotId;
begin
  replaced := false;
  found := false;
  target := 0;

  -- entry of the index
  if FAULT != 8 then
    for k : SlotId do
      if buffer[k].valid & buffer[k].index = d.index then
        assert !found "two buffer entries of one index";
        found := true;
        target := k;
      end;
    end;
  end;

  -- new entry
  if !found then
    for k : SlotId do
      if !found & !buffer[k].valid then
        found := true;
        target := k;
      end;
    end;
    assert found "departure inserted into a full buffer";
    clear_slot(buffer[target]);
    buffer[target].valid := true;
    buffer[target].index := d.index;
    buffer[target].sig := d.sig;
    buffer[target].first_sig := d.sig;
    buffer[target].changed := false;
    for x : Dir do buffer[target].has[x] := false; end;
    take_departure(buffer[target], d);

  -- same signature
  elsif buffer[target].sig = d.sig then
    if !buffer[target].has[d.dir] then
      take_departure(buffer[target], d);
    elsif d.syn then
      buffer[target].val[d.dir] := d.value;
      buffer[target].syn[d.dir] := true;
    else
      buffer[target].val[d.dir] := later(buffer[target].val[d.dir], d.value);
    end;

  -- signature change
  else
    buffer[target].sig := d.sig;
    buffer[target].changed := true;
    for x : Dir do
      buffer[target].has[x] := false;
      undefine buffer[target].val[x];
      undefine buffer[target].syn[x];
    end;
    take_departure(buffer[target], d);
    replaced := FAULT != 9;
  end;

  sort_buffer();
end;

-- Merge steps 1 and 2, the buffered departures on the entry as read
procedure merge(var e : Entry; b : Slot; var replaced : boolean);
var base : boolean;
begin
  replaced := !e.valid;
  if e.valid then replaced := e.sig != b.first_sig; end;
  base := !replaced & !b.changed;
  if FAULT = 5 then base := !replaced; end;
  if !base then make_empty(e, b.sig); end;

  for x : Dir do
    if b.has[x] then
      if b.syn[x] | !e.dep[x] then
        e.next[x] := b.val[x];
      elsif !later_or_equal(e.next[x], b.val[x]) then
        e.next[x] := b.val[x];
      end;
      e.dep[x] := true;
    end;
  end;
  e.sig := b.sig;
end;

-- ===========================================================================
-- Reference
-- ===========================================================================

-- The reference takes every request at its acceptance. Its response is due
-- two edges later, and its replacement is owed until the bank counts it.
procedure accept_reference(r : Request);
var grant : boolean;
    replaced : boolean;
begin
  apply(reference[r.index], r, grant, replaced, reference[r.index]);
  if replaced then uncounted := uncounted + 1; end;
  due[0].valid := true;
  due[0].kind := r.kind;
  due[0].grant := grant;
end;

procedure count_replaced(n : Count);
begin
  assert n <= REPL_PORT "more replacements in one cycle than the counter takes";
  assert uncounted >= n "replacement counted that the reference did not make";
  uncounted := uncounted - n;
end;

procedure check_response(r : Response);
begin
  assert r.valid | !due[1].valid "request not answered at its latency";
  assert due[1].valid | !r.valid "response without a request";
  assert same_response(r, due[1]) "response differs from the reference";
  due[1] := due[0];
  clear_response(due[0]);
end;

-- The RMW's snapshot of the reference is the entry after every request
-- of its index accepted up to it.
procedure complete();
begin
  assert same_entry(write_data, write_expect)
    "written entry differs from the reference";
  completed[write_index] := write_expect;
  for i : Index do
    assert same_entry(sram[sram_of(i)][row_of(i)], completed[i])
      "table differs from the reference after a completed write";
  end;
end;

-- ===========================================================================
-- W-edge
-- ===========================================================================

-- Ends a write cycle. The SRAM writes the write data register, which then
-- takes the update formed at the R-edge, the departure register goes into
-- the buffer, and a request is accepted. Without a request, a buffered
-- entry valid in the cycle is taken as a flush.
ruleset operation : Operation; index : Index; sig : Sig; offset : Offset;
        slot : SlotId do
  rule "W-edge"
    write_cycle &
    canonical(operation, index, sig, offset) &
    (operation != OP_NONE ?
       slot = 0 :
       (buffer_empty() ? slot = 0 : buffer[slot].valid))
  ==>
  var response : Response;
      port     : array [SramId] of 0..2;
      flush    : boolean;
      flush_index : Index;
      replaced : boolean;
      count    : Count;
  begin
    for s : SramId do port[s] := 0; end;

    -- response of the request read at the R-edge
    clear_response(response);
    if update_valid then response := update_reply; end;
    if FAULT = 10 & late_reply.valid then response := late_reply; end;
    clear_response(late_reply);
    check_response(response);

    -- flush choice, before the insertion
    flush := operation = OP_NONE & !buffer_empty();
    undefine flush_index;
    if flush then flush_index := buffer[slot].index; end;

    -- SRAM write
    if write_valid then
      sram[sram_of(write_index)][row_of(write_index)] := write_data;
      port[sram_of(write_index)] := port[sram_of(write_index)] + 1;
      complete();
    end;

    -- write data register
    count := 0;
    if update_valid then
      count := update_count;
      write_valid := true;
      write_index := update_index;
      write_data := update_data;
      write_expect := update_expect;
    else
      write_valid := false;
      undefine write_index;
      undefine write_data;
      undefine write_expect;
    end;
    update_valid := false;
    undefine update_index;
    undefine update_data;
    clear_response(update_reply);
    undefine update_count;
    undefine update_expect;

    -- insertion
    if depart_valid then
      insert(depart_req, replaced);
      if replaced then count := count + 1; end;
      depart_reply.valid := true;
      depart_reply.kind := REQ_DEPART;
      depart_reply.grant := true;
      depart_valid := false;
      undefine depart_req;
    end;
    count_replaced(count);

    -- removal after the lookup (fault 6)
    if leaving_valid then
      for k : SlotId do
        if buffer[k].valid & buffer[k].index = leaving_index then
          clear_slot(buffer[k]);
        end;
      end;
      sort_buffer();
      leaving_valid := false;
      undefine leaving_index;
    end;

    -- acceptance
    if operation != OP_NONE then
      rmw_valid := true;
      rmw_flush := false;
      rmw_req := make_request(operation, index, sig, offset);
      accept_reference(rmw_req);
      rmw_expect := reference[index];
    elsif flush then
      rmw_valid := true;
      rmw_flush := true;
      undefine rmw_req;
      rmw_req.index := flush_index;
      rmw_expect := reference[flush_index];
    end;

    for s : SramId do
      assert port[s] <= 1 "two accesses to one SRAM port at one edge";
    end;

    write_cycle := false;
  end;
end;

-- ===========================================================================
-- R-edge
-- ===========================================================================

-- Ends a read cycle. The SRAM reads the entry of the request accepted at
-- the W-edge and the buffered entry of its index leaves the buffer. The
-- update is formed here, because nothing it depends on changes before the
-- W-edge. A departure is accepted while an entry is free.
ruleset operation : Operation; index : Index; sig : Sig; offset : Offset do
  rule "R-edge"
    !write_cycle &
    canonical(operation, index, sig, offset) &
    (operation = OP_NONE |
     (is_departure(operation) & (buffer_free() | FAULT = 7)))
  ==>
  var response : Response;
      port     : array [SramId] of 0..2;
      raw      : Entry;
      entry    : Entry;
      slot     : Slot;
      found    : boolean;
      grant    : boolean;
      replaced : boolean;
      i        : Index;
  begin
    for s : SramId do port[s] := 0; end;

    -- response of the departure inserted at the W-edge
    clear_response(response);
    if FAULT = 10 then
      late_reply := depart_reply;
    else
      response := depart_reply;
    end;
    clear_response(depart_reply);
    check_response(response);

    -- SRAM read and buffer lookup
    if rmw_valid then
      i := rmw_req.index;
      raw := sram[sram_of(i)][row_of(i)];
      port[sram_of(i)] := port[sram_of(i)] + 1;
      if forward_hit(i) then entry := write_data; else entry := raw; end;

      found := false;
      undefine slot;
      if FAULT != 4 | rmw_flush then
        for k : SlotId do
          if buffer[k].valid & buffer[k].index = i then
            found := true;
            slot := buffer[k];
            if FAULT = 6 then
              leaving_valid := true;
              leaving_index := i;
            else
              clear_slot(buffer[k]);
            end;
          end;
        end;
        sort_buffer();
      end;

      -- merge and request
      update_count := 0;
      if found then
        merge(entry, slot, replaced);
        if replaced then update_count := 1; end;
      end;

      clear_response(update_reply);
      if !rmw_flush then
        if FAULT = 3 then
          apply(entry, rmw_req, grant, replaced, raw);
        else
          apply(entry, rmw_req, grant, replaced, entry);
        end;
        if replaced then update_count := update_count + 1; end;
        update_reply.valid := true;
        update_reply.kind := rmw_req.kind;
        update_reply.grant := grant;
      end;

      update_valid := true;
      update_index := i;
      update_data := entry;
      update_expect := rmw_expect;

      rmw_valid := false;
      undefine rmw_flush;
      undefine rmw_req;
      undefine rmw_expect;
    end;

    -- departure acceptance
    if operation != OP_NONE then
      depart_valid := true;
      depart_req := make_request(operation, index, sig, offset);
      accept_reference(depart_req);
    end;

    for s : SramId do
      assert port[s] <= 1 "two accesses to one SRAM port at one edge";
    end;

    write_cycle := true;
  end;
end;

-- ===========================================================================
-- Invariants
-- ===========================================================================

invariant "two buffer entries of one index"
  forall k : SlotId do forall m : SlotId do
    k = m | !buffer[k].valid | !buffer[m].valid |
    buffer[k].index != buffer[m].index
  endforall endforall;

invariant "idle table differs from the reference"
  rmw_valid | update_valid | write_valid | depart_valid | !buffer_empty() |
  forall i : Index do
    same_entry(sram[sram_of(i)][row_of(i)], reference[i])
  endforall;

invariant "idle replacement count differs from the reference"
  rmw_valid | update_valid | write_valid | depart_valid | !buffer_empty() |
  uncounted = 0;

-- ===========================================================================
-- Reset state
-- ===========================================================================

startstate "table cleared"
begin
  undefine sram;
  undefine reference;
  undefine completed;
  for i : Index do
    sram[sram_of(i)][row_of(i)].valid := false;
    reference[i].valid := false;
    completed[i].valid := false;
  end;
  for k : SlotId do clear_slot(buffer[k]); end;
  write_cycle := true;

  rmw_valid := false;
  undefine rmw_flush;
  undefine rmw_req;
  undefine rmw_expect;
  update_valid := false;
  undefine update_index;
  undefine update_data;
  clear_response(update_reply);
  undefine update_count;
  undefine update_expect;
  write_valid := false;
  undefine write_index;
  undefine write_data;
  undefine write_expect;
  depart_valid := false;
  undefine depart_req;
  clear_response(depart_reply);
  clear_response(late_reply);
  leaving_valid := false;
  undefine leaving_index;

  for s : Stage do clear_response(due[s]); end;
  uncounted := 0;
end;
