-- Slice input buffer model

const
  SLOTS: 4;
  VCS: 2;
  PRIVATE: 1;
  POOL: 2;
  DEPTH: 3;
  READ_NEW_FLIT: false;

type
  slot_t: 0..SLOTS-1;
  vc_t: 0..VCS-1;
  count_t: 0..DEPTH;
  counts_t: array [vc_t] of count_t;
  rank_t: 0..DEPTH-1;

  -- Macro word as far as the checks need it
  word_t: record
    written: boolean;
    vc: vc_t;
    rank: rank_t;
  end;

  list_t: record
    count: count_t;
    head: slot_t;
    second: slot_t;
    tail: slot_t;
  end;

  stage_t: record
    valid: boolean;
    discard: boolean;
    vc: vc_t;
  end;

  request_t: record
    valid: boolean;
    vc: vc_t;
    slot: slot_t;
    data: word_t;
  end;

var
  -- Link side
  arrival: stage_t;
  closed: boolean;
  occupancy: counts_t;
  credits: counts_t;

  -- Buffer tables
  free: array [slot_t] of boolean;
  next: array [slot_t] of slot_t;
  list: array [vc_t] of list_t;
  macro: array [slot_t] of word_t;

  -- Request register with the word read for it
  request: request_t;

  quiet: boolean;

-- Private and pool rule

function pool_used(c: counts_t): 0..VCS*DEPTH;
var
  sum: 0..VCS*DEPTH;
begin
  sum := 0;
  for v: vc_t do
    if c[v] > PRIVATE then
      sum := sum + c[v] - PRIVATE;
    end;
  end;
  return sum;
end;

function may_take(c: counts_t; v: vc_t): boolean;
begin
  return c[v] < PRIVATE | pool_used(c) < POOL;
end;

function stored(): counts_t;
var
  c: counts_t;
begin
  for v: vc_t do
    c[v] := list[v].count;
  end;
  return c;
end;

-- Head slot that vc_select may read at the end of this cycle
-- The granted VC offers its second entry, and a VC whose request is denied
-- offers nothing, since its second entry was read. A flit written in this
-- cycle is offered only when READ_NEW_FLIT is set.

function offered(v: vc_t; grant: boolean; write: boolean; write_vc: vc_t): boolean;
var
  left: 0..DEPTH;
begin
  left := list[v].count;
  if request.valid & !grant & request.vc = v then
    return false;
  end;
  if grant & request.vc = v then
    left := left - 1;
  end;
  if left > 0 then
    return true;
  end;
  return READ_NEW_FLIT & write & write_vc = v;
end;

function offered_slot(v: vc_t; grant: boolean; new_slot: slot_t): slot_t;
var
  left: 0..DEPTH;
begin
  left := list[v].count;
  if grant & request.vc = v then
    if left > 1 then
      return list[v].second;
    end;
    return new_slot;
  end;
  if left > 0 then
    return list[v].head;
  end;
  return new_slot;
end;

function writing(): boolean;
begin
  return arrival.valid & !arrival.discard & !closed;
end;

function any_free(): boolean;
begin
  return exists s: slot_t do free[s] end;
end;

startstate "reset"
begin
  undefine arrival;
  arrival.valid := false;
  closed := false;
  undefine request;
  request.valid := false;
  undefine next;
  undefine list;
  for v: vc_t do
    occupancy[v] := 0;
    credits[v] := 0;
    list[v].count := 0;
  end;
  for s: slot_t do
    free[s] := true;
    undefine macro[s];
    macro[s].written := false;
  end;
  quiet := false;
end;

-- One core clock cycle
-- The inputs of the cycle are the arrival from the link, the grant from the
-- top, the VC that vc_select prefers, the credit that link_tx returns, the
-- free slot taken by a write and a link restart.
--   incoming: 0 none, 1..VCS stored on VC incoming-1, above VCS discarded
--   give: the VC of the returned credit, VCS for none
--   restart: 1 closes the receiver, 2 opens it again

ruleset incoming: 0..2*VCS; grant: boolean; pick: vc_t; give: 0..VCS;
        chosen: slot_t; restart: 0..2; lapse: boolean do
  rule "cycle"
    -- Upstream sends only within its credit while the receiver is open
    (incoming = 0
     | !closed & restart != 2
       & may_take(occupancy, (incoming - 1) % VCS))
    & (!grant | request.valid)
    & (give = VCS | give < VCS & credits[give] > 0)

    -- A write takes a slot that is free at the start of the cycle
    & (writing() & (free[chosen] | !any_free())
       | !writing() & chosen = 0)

    -- vc_select asks for a VC that has a head to offer, if any
    -- A denied request may instead lapse for a cycle, when the flit read for
    -- the next one was its own VC's second entry.
    & (offered(pick, grant, writing(), arrival.vc) & !lapse
       | !exists v: vc_t do offered(v, grant, writing(), arrival.vc) end
         & pick = 0 & !lapse
       | lapse & request.valid & !grant & pick = 0)

    -- Restart only while restarts go on
    & (restart = 0
       | restart = 1 & !closed & !quiet
       | restart = 2 & closed)
  ==>
  var
    write: boolean;
    wrote: slot_t;
    granted: slot_t;
    left: count_t;
    snapshot: array [slot_t] of word_t;
    select: boolean;
    choice: slot_t;
  begin
    write := writing();
    wrote := chosen;

    -- Decide the next request before the tables move
    select := !lapse & offered(pick, grant, write, arrival.vc);
    if select then
      choice := offered_slot(pick, grant, chosen);
    end;

    -- Send the granted flit and free its slot
    if grant then
      assert request.data.written "granted flit read from a free slot";
      assert request.data.vc = request.vc "granted flit from another VC";
      assert request.data.rank = 0 "granted flit is not the head of its VC";
      assert request.slot = list[request.vc].head "request is not the head";
      granted := request.slot;
      alias l: list[request.vc] do
        l.count := l.count - 1;
        if l.count > 0 then
          l.head := l.second;
        else
          undefine l.head;
          undefine l.tail;
        end;
        if l.count > 1 then
          l.second := next[l.second];
        else
          undefine l.second;
        end;
      end;
      undefine next[granted];
      free[granted] := true;
      undefine macro[granted];
      macro[granted].written := false;
      for s: slot_t do
        if macro[s].written then
          if macro[s].vc = request.vc then
            macro[s].rank := macro[s].rank - 1;
          end;
        end;
      end;
      credits[request.vc] := credits[request.vc] + 1;
    end;

    -- Read at the clock edge, before the write of this cycle lands
    snapshot := macro;

    -- Write or discard the flit in stage 3
    if arrival.valid & !closed then
      if arrival.discard then
        credits[arrival.vc] := credits[arrival.vc] + 1;
      else
        assert may_take(stored(), arrival.vc) "buffer overflow";
        assert free[wrote] "write to a slot in use";
        free[wrote] := false;
        undefine next[wrote];
        macro[wrote].written := true;
        macro[wrote].vc := arrival.vc;
        alias l: list[arrival.vc] do
          macro[wrote].rank := l.count;
          if l.count = 0 then
            l.head := wrote;
          else
            next[l.tail] := wrote;
          end;
          if l.count = 1 then
            l.second := wrote;
          end;
          l.tail := wrote;
          l.count := l.count + 1;
        end;
      end;
    end;

    -- Load the request register and the read word
    if select then
      request.valid := true;
      request.vc := pick;
      request.slot := choice;
      request.data := snapshot[choice];
    else
      undefine request;
      request.valid := false;
    end;

    -- Take the next flit from the link
    undefine arrival;
    arrival.valid := false;
    if incoming > 0 then
      arrival.valid := true;
      arrival.vc := (incoming - 1) % VCS;
      arrival.discard := incoming > VCS;
      occupancy[arrival.vc] := occupancy[arrival.vc] + 1;
    end;

    -- Return one credit upstream
    if give < VCS then
      credits[give] := credits[give] - 1;
      occupancy[give] := occupancy[give] - 1;
    end;

    -- Flush on a link restart
    -- Upstream sets its count to zero when it sees the ready low.
    if restart = 1 then
      closed := true;
      undefine arrival;
      arrival.valid := false;
      undefine request;
      request.valid := false;
      undefine next;
      for v: vc_t do
        undefine list[v];
        list[v].count := 0;
        credits[v] := 0;
        occupancy[v] := 0;
      end;
      for s: slot_t do
        free[s] := true;
        undefine macro[s];
        macro[s].written := false;
      end;
    elsif restart = 2 then
      closed := false;
    end;
  end;
end;

rule "stop restarts"
  !quiet
==>
begin
  quiet := true;
end;

-- Ownership
-- Every slot is on exactly one list or free, each list ends at its tail,
-- and the second entry register follows the head.

function slots_sound(): boolean;
var
  owners: array [slot_t] of 0..VCS+1;
  s: slot_t;
begin
  for t: slot_t do
    owners[t] := 0;
    if free[t] then
      owners[t] := 1;
    end;
  end;
  for v: vc_t do
    if list[v].count > 0 then
      s := list[v].head;
      for i := 1 to DEPTH do
        if i <= list[v].count then
          owners[s] := owners[s] + 1;
          if !macro[s].written then
            return false;
          end;
          if macro[s].vc != v | macro[s].rank != i - 1 then
            return false;
          end;
          if i = 2 & s != list[v].second then
            return false;
          end;
          if i = list[v].count then
            if s != list[v].tail then
              return false;
            end;
          else
            s := next[s];
          end;
        end;
      end;
    end;
  end;
  for t: slot_t do
    if owners[t] != 1 then
      return false;
    end;
  end;
  return true;
end;

invariant "every slot has one owner"
  slots_sound();

invariant "sender occupancy is receiver occupancy plus in flight"
  forall v: vc_t do
    occupancy[v] = list[v].count + credits[v]
                   + (arrival.valid & arrival.vc = v ? 1 : 0)
  end;

invariant "credits within the buffer"
  pool_used(occupancy) <= POOL;

invariant "request names the head of its VC"
  !request.valid | request.slot = list[request.vc].head;

-- Deadlock
-- Once restarts stop, every stored flit leaves when the output grants.

liveness "every stored flit leaves"
  !arrival.valid & forall v: vc_t do list[v].count = 0 end;
