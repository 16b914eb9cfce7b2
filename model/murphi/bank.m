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
  WINDOW      : 2;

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
  -- at the W-edge after its lookup, 7 the departure port's ready counts
  -- only the entries in use, 8 insertion without the search for the
  -- index's entry, 9 a signature change at insertion not counted, 10 a
  -- buffered departure answered one edge late, 11 a departure accepted at
  -- a W-edge joins the entry that its RMW takes out, 12 the departure
  -- port's ready falls one entry late, 13 a departure accepted at a W-edge
  -- is inserted before the lookup of its RMW.
  FAULT       : 0;

  -- Requests, numbered for the rulesets
  DEPARTS     : 2 * SIGS * WINDOW + DEPART1 * SIGS + 2;
  CHECKS      : 2 * SIGS * WINDOW + SIGS;
  RMW_PICKS   : SLOTS + DEPARTS + CHECKS;

  RMW_PORT    : 0;
  DEPART_PORT : 1;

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
  PortId      : 0..1;
  Pending     : 0..8;
  Count       : 0..3;
  Occupancy   : 0..SLOTS+2;
  DepartId    : 0..DEPARTS-1;
  CheckId     : 0..CHECKS-1;
  RmwPick     : 0..RMW_PICKS-1;
  DepartPick  : 0..DEPARTS;
  Kind        : enum { REQ_CHECK, REQ_DEPART };

  -- Departures write direction 0 and checks of direction 1 read it, so
  -- every request kind meets every other on one entry.
  Operation   : enum { OP_DEPART, OP_DEPART_SYN, OP_DEPART1,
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

  -- departure port
  depart_ready  : boolean;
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
  due           : array [Stage] of array [PortId] of Response;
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

-- Index 0 takes every kind of request. Indices 1 and 2 take plain
-- direction 0 departures of one value and signature, enough to fill the
-- buffer and to meet index 0 at the forwarding select. The numbering
-- leaves no gaps, so no rule instance is disabled by its number alone.
function departure(p : DepartId) : Request;
var n : 0..DEPARTS;
begin
  n := p;
  if n < SIGS * WINDOW then
    return make_request(OP_DEPART, 0, n / WINDOW, n % WINDOW);
  end;
  n := n - SIGS * WINDOW;
  if n < SIGS * WINDOW then
    return make_request(OP_DEPART_SYN, 0, n / WINDOW, n % WINDOW);
  end;
  n := n - SIGS * WINDOW;
  if n < DEPART1 * SIGS then
    return make_request(OP_DEPART1, 0, n, 0);
  end;
  n := n - DEPART1 * SIGS;
  return make_request(OP_DEPART, n + 1, 0, 0);
end;

function check(p : CheckId) : Request;
var n : 0..CHECKS;
begin
  n := p;
  if n < SIGS * WINDOW then
    return make_request(OP_CHECK, 0, n / WINDOW, n % WINDOW);
  end;
  n := n - SIGS * WINDOW;
  if n < SIGS * WINDOW then
    return make_request(OP_CHECK_SYN_ACK, 0, n / WINDOW, n % WINDOW);
  end;
  n := n - SIGS * WINDOW;
  return make_request(OP_CHECK_SYN, 0, n, 0);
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

function buffer_empty() : boolean;
begin
  return forall k : SlotId do !buffer[k].valid endforall;
end;

function entries_in_use() : Occupancy;
var n : Occupancy;
begin
  n := 0;
  for k : SlotId do
    if buffer[k].valid then n := n + 1; end;
  end;
  return n;
end;

-- The departure port's ready is a register loaded at every edge. It counts
-- the entries in use before the edge, the departure waiting in the input
-- register and the one accepted at the edge, and must leave one entry free
-- for a departure accepted at the next edge. Entries freed at the edge are
-- not counted free until the edge after.
function next_ready(accepted : boolean) : boolean;
var n : 0..SLOTS+3;
begin
  n := entries_in_use();
  if FAULT = 7 then return n < SLOTS; end;
  if depart_valid then n := n + 1; end;
  if accepted then n := n + 1; end;
  if FAULT = 12 then return n <= SLOTS; end;
  return n < SLOTS;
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

procedure remove(i : Index);
begin
  for k : SlotId do
    if buffer[k].valid & buffer[k].index = i then
      clear_slot(buffer[k]);
    end;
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

-- The reference takes every request at its acceptance, the RMW port's
-- ahead of the departure port's at one edge. Each response is due two
-- edges later on its own port, and each replacement is owed until the
-- bank counts it.
procedure accept_reference(r : Request; port : PortId);
var grant : boolean;
    replaced : boolean;
begin
  apply(reference[r.index], r, grant, replaced, reference[r.index]);
  if replaced then uncounted := uncounted + 1; end;
  due[0][port].valid := true;
  due[0][port].kind := r.kind;
  due[0][port].grant := grant;
end;

procedure count_replaced(n : Count);
begin
  assert n <= REPL_PORT "more replacements in one cycle than the counter takes";
  assert uncounted >= n "replacement counted that the reference did not make";
  uncounted := uncounted - n;
end;

-- The RMW port's response is checked first, as the reference took it.
procedure check_responses(rmw : Response; depart : Response);
var r : Response;
begin
  for p : PortId do
    if p = RMW_PORT then r := rmw; else r := depart; end;
    assert r.valid | !due[1][p].valid "request not answered at its latency";
    assert due[1][p].valid | !r.valid "response without a request";
    assert same_response(r, due[1][p]) "response differs from the reference";
  end;
  due[1] := due[0];
  for p : PortId do clear_response(due[0][p]); end;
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

-- The departure port answers one edge after the insertion.
procedure answer_departure(var response : Response);
begin
  clear_response(response);
  if FAULT = 10 then
    response := late_reply;
    late_reply := depart_reply;
  else
    response := depart_reply;
  end;
  clear_response(depart_reply);
end;

procedure insert_departure(var count : Count);
var replaced : boolean;
begin
  if depart_valid then
    insert(depart_req, replaced);
    if replaced then count := count + 1; end;
    depart_reply.valid := true;
    depart_reply.kind := REQ_DEPART;
    depart_reply.grant := true;
    depart_valid := false;
    undefine depart_req;
  end;
end;

procedure accept_departure(pick : DepartPick);
begin
  if pick != 0 then
    depart_valid := true;
    depart_req := departure(pick - 1);
    accept_reference(depart_req, DEPART_PORT);
  end;
end;

-- ===========================================================================
-- W-edge
-- ===========================================================================

-- Ends a write cycle. The SRAM writes the write data register, which then
-- takes the update formed at the R-edge, and the departure accepted at the
-- R-edge goes into the buffer. The RMW port accepts a check, or a
-- departure while the departure port is not ready. Without a request, a
-- buffered entry valid in the cycle is taken as a flush. The departure
-- port accepts a departure while it is ready.
ruleset rmw_pick : RmwPick; depart_pick : DepartPick do
  rule "W-edge"
    write_cycle &
    (rmw_pick < SLOTS ?
       (buffer_empty() ? rmw_pick = 0 : buffer[rmw_pick].valid) :
       (rmw_pick < SLOTS + DEPARTS ? !depart_ready : true)) &
    (depart_pick = 0 | depart_ready)
  ==>
  var rmw_response    : Response;
      depart_response : Response;
      port            : array [SramId] of 0..2;
      flush           : boolean;
      flush_index     : Index;
      count           : Count;
      ready           : boolean;
  begin
    for s : SramId do port[s] := 0; end;
    ready := next_ready(depart_pick != 0);

    -- responses of the requests accepted at the last W-edge
    clear_response(rmw_response);
    if update_valid then rmw_response := update_reply; end;
    answer_departure(depart_response);
    check_responses(rmw_response, depart_response);

    -- flush choice, before the insertion
    flush := rmw_pick < SLOTS & !buffer_empty();
    undefine flush_index;
    if flush then flush_index := buffer[rmw_pick].index; end;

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
    insert_departure(count);
    count_replaced(count);

    -- removal after the lookup (fault 6)
    if leaving_valid then
      remove(leaving_index);
      leaving_valid := false;
      undefine leaving_index;
    end;

    -- RMW port
    if rmw_pick >= SLOTS then
      rmw_valid := true;
      rmw_flush := false;
      if rmw_pick < SLOTS + DEPARTS then
        rmw_req := departure(rmw_pick - SLOTS);
      else
        rmw_req := check(rmw_pick - SLOTS - DEPARTS);
      end;
      accept_reference(rmw_req, RMW_PORT);
      rmw_expect := reference[rmw_req.index];
    elsif flush then
      rmw_valid := true;
      rmw_flush := true;
      undefine rmw_req;
      rmw_req.index := flush_index;
      rmw_expect := reference[flush_index];
    end;

    -- departure port
    accept_departure(depart_pick);
    depart_ready := ready;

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
-- W-edge. The departure accepted at the W-edge is then inserted, and the
-- departure port accepts a departure while it is ready.
ruleset depart_pick : DepartPick do
  rule "R-edge"
    !write_cycle &
    (depart_pick = 0 | depart_ready)
  ==>
  var rmw_response    : Response;
      depart_response : Response;
      port            : array [SramId] of 0..2;
      raw             : Entry;
      entry           : Entry;
      slot            : Slot;
      found           : boolean;
      grant           : boolean;
      replaced        : boolean;
      i               : Index;
      count           : Count;
      ready           : boolean;
      inserted        : boolean;
  begin
    for s : SramId do port[s] := 0; end;
    ready := next_ready(depart_pick != 0);
    count := 0;
    inserted := false;

    -- response of the departure accepted at the last R-edge
    clear_response(rmw_response);
    answer_departure(depart_response);
    check_responses(rmw_response, depart_response);

    -- SRAM read and buffer lookup
    if rmw_valid then
      i := rmw_req.index;
      raw := sram[sram_of(i)][row_of(i)];
      port[sram_of(i)] := port[sram_of(i)] + 1;
      if forward_hit(i) then entry := write_data; else entry := raw; end;

      if FAULT = 13 then
        insert_departure(count);
        inserted := true;
      end;

      found := false;
      undefine slot;
      if FAULT != 4 | rmw_flush then
        for k : SlotId do
          if buffer[k].valid & buffer[k].index = i then
            found := true;
            slot := buffer[k];
          end;
        end;
      end;

      -- removal, with the insertion ahead of it in fault 11
      if FAULT = 11 & found & depart_valid then
        if depart_req.index = i then
          insert_departure(count);
          inserted := true;
        end;
      end;
      if found then
        if FAULT = 6 then
          leaving_valid := true;
          leaving_index := i;
        else
          remove(i);
        end;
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

    -- insertion after the lookup
    if !inserted then insert_departure(count); end;
    count_replaced(count);

    -- departure port
    accept_departure(depart_pick);
    depart_ready := ready;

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
  depart_ready := true;
  depart_valid := false;
  undefine depart_req;
  clear_response(depart_reply);
  clear_response(late_reply);
  leaving_valid := false;
  undefine leaving_index;

  for s : Stage do
    for p : PortId do clear_response(due[s][p]); end;
  end;
  uncounted := 0;
end;
