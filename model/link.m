-- Link protocol model

const
  -- Ring and input buffer
  ROUTERS: 3;
  VCS: 4;
  PRIVATE: 1;
  POOL: 1;
  DEPTH: 2;

  -- Flits in flight each way, on the link with faults and on the others
  CHANNEL: 2;
  RING_CHANNEL: 1;

  -- Traffic
  -- Routers below SOURCES inject BUDGET flits each, NEAREST to FARTHEST hops
  -- away. Routers below MIXED_SOURCES may start a flit in class 0.
  BUDGET: 3;
  SOURCES: 1;
  NEAREST: 1;
  FARTHEST: 1;
  MIXED_SOURCES: 1;

  -- Faults and the ack guard
  FAULTS: true;
  FAULT_LINK: 0;
  ACK_GUARD: true;

  -- Routes
  DATELINE_ROUTER: 2;
  DESCEND_ROUTER: 1;
  DESCEND_TARGET: 2;

type
  router_t: 0..ROUTERS-1;
  vc_t: 0..VCS-1;
  class_t: 0..1;
  sequence_t: 0..BUDGET-1;
  count_t: 0..DEPTH;
  counts_t: array [vc_t] of count_t;
  side_t: enum { SENDER, RECEIVER };
  kind_t: enum { NULLFLIT, DATA };

  flit_t: record
    source: router_t;
    target: router_t;
    sequence: sequence_t;
    class: class_t;
    live: boolean;
  end;

  -- Every field of a flit on the wire, flat to keep the verifier small
  message_t: record
    kind: kind_t;
    vc: vc_t;
    source: router_t;
    target: router_t;
    sequence: sequence_t;
    class: class_t;
    live: boolean;
    credit_valid: boolean;
    credit_vc: vc_t;
    credit_live: boolean;
    ready: boolean;
    ack: boolean;

    -- Ghost marks: the ack answers the latest close of the other end, and
    -- the flit was sent after the latest close of its own end
    fresh: boolean;
    current: boolean;
  end;

  end_t: record
    open: boolean;
    in_reset: boolean;
    fatal: boolean;
    got_ack: boolean;
    ack_pending: boolean;
    peer_ready: boolean;
    sent_ready: boolean;

    -- Ghost mark: acks from this end do not yet answer the peer's close
    stale_acks: boolean;
  end;

-- Link l runs from router l (SENDER) to the next router (RECEIVER)

var
  ends: array [router_t] of array [side_t] of end_t;
  channel: array [router_t] of array [side_t] of array [0..CHANNEL-1] of message_t;
  channel_count: array [router_t] of array [side_t] of 0..CHANNEL;
  buffer: array [router_t] of array [vc_t] of array [0..DEPTH-1] of flit_t;
  buffer_count: array [router_t] of counts_t;
  occupancy: array [router_t] of counts_t;
  credits: array [router_t] of counts_t;
  stale_credits: array [router_t] of counts_t;
  lost: array [router_t] of counts_t;
  injected: array [router_t] of 0..BUDGET;
  quiet: boolean;

-- Ring neighbours and link ends

function previous(r: router_t): router_t;
begin
  return (r + ROUTERS - 1) % ROUTERS;
end;

function other(s: side_t): side_t;
begin
  if s = SENDER then
    return RECEIVER;
  end;
  return SENDER;
end;

function up(e: end_t): boolean;
begin
  return e.open & e.peer_ready & !e.in_reset;
end;

function ack_bit(e: end_t): boolean;
begin
  return e.ack_pending & !e.peer_ready;
end;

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

function stored_may_take(l: router_t; v: vc_t): boolean;
var
  c: counts_t;
begin
  for u: vc_t do
    c[u] := buffer_count[l][u];
  end;
  return may_take(c, v);
end;

function stored_pool_used(l: router_t): 0..VCS*DEPTH;
var
  c: counts_t;
begin
  for u: vc_t do
    c[u] := buffer_count[l][u];
  end;
  return pool_used(c);
end;

-- Route on the ring
-- The class rises on the table hop of DESCEND_ROUTER toward DESCEND_TARGET
-- and the dateline bit is set on the hop out of DATELINE_ROUTER.

function route_vc(r: router_t; in_vc: vc_t; target: router_t; from_source: boolean): vc_t;
var
  class: class_t;
  dateline: 0..1;
begin
  class := in_vc / 2;
  dateline := in_vc % 2;
  if from_source then
    dateline := 0;
  end;
  if r = DESCEND_ROUTER & target = DESCEND_TARGET then
    class := 1;
  end;
  if r = DATELINE_ROUTER then
    dateline := 1;
  end;
  assert class >= in_vc / 2 "class lowered";
  return class * 2 + dateline;
end;

-- Channel queues
-- Only the link with faults gets the deeper channel.

function room(l: router_t; s: side_t): boolean;
begin
  if l = FAULT_LINK then
    return channel_count[l][s] < CHANNEL;
  end;
  return channel_count[l][s] < RING_CHANNEL;
end;

procedure push(l: router_t; s: side_t; m: message_t);
begin
  channel[l][s][channel_count[l][s]] := m;
  channel_count[l][s] := channel_count[l][s] + 1;
end;

procedure pop(l: router_t; s: side_t);
begin
  for i := 0 to CHANNEL - 1 do
    if i + 1 < CHANNEL then
      channel[l][s][i] := channel[l][s][i + 1];
    end;
  end;
  undefine channel[l][s][CHANNEL - 1];
  channel_count[l][s] := channel_count[l][s] - 1;
end;

function flit_of(m: message_t): flit_t;
var
  f: flit_t;
begin
  f.source := m.source;
  f.target := m.target;
  f.sequence := m.sequence;
  f.class := m.class;
  f.live := m.live;
  return f;
end;

function null_message(e: end_t): message_t;
var
  m: message_t;
begin
  undefine m;
  m.kind := NULLFLIT;
  m.credit_valid := false;
  m.ready := e.open;
  m.ack := ack_bit(e);
  m.fresh := !e.stale_acks;
  m.current := true;
  return m;
end;

-- Close a receiver
-- The sender side forgets its occupancy, so every flit and credit of the
-- old count is marked stale for the ownership check. Acks already sent
-- toward the closing end, and those its peer sends before it sees a flit
-- from after the close, are marked stale for the ack guard.

procedure close_end(l: router_t; s: side_t);
begin
  ends[l][s].open := false;
  ends[l][s].ack_pending := true;
  ends[l][s].got_ack := false;
  for i := 0 to CHANNEL - 1 do
    if i < channel_count[l][s] then
      channel[l][s][i].current := false;
    end;
    if i < channel_count[l][other(s)] then
      channel[l][other(s)][i].fresh := false;
    end;
  end;
  ends[l][other(s)].stale_acks := true;
  if s = RECEIVER then
    for v: vc_t do
      for i := 0 to DEPTH - 1 do
        if i < buffer_count[l][v] then
          if buffer[l][v][i].live then
            lost[l][v] := lost[l][v] + 1;
          end;
        end;
      end;
      lost[l][v] := lost[l][v] + credits[l][v];
      buffer_count[l][v] := 0;
      undefine buffer[l][v];
      credits[l][v] := 0;
      stale_credits[l][v] := 0;
    end;
  else
    for v: vc_t do
      occupancy[l][v] := 0;
      lost[l][v] := 0;
      for i := 0 to DEPTH - 1 do
        if i < buffer_count[l][v] then
          buffer[l][v][i].live := false;
        end;
      end;
      stale_credits[l][v] := stale_credits[l][v] + credits[l][v];
      credits[l][v] := 0;
    end;
    for i := 0 to CHANNEL - 1 do
      if i < channel_count[l][SENDER] then
        if channel[l][SENDER][i].kind = DATA then
          channel[l][SENDER][i].live := false;
        end;
      end;
      if i < channel_count[l][RECEIVER] then
        if channel[l][RECEIVER][i].credit_valid then
          channel[l][RECEIVER][i].credit_live := false;
        end;
      end;
    end;
  end;
end;

-- Count a live flit or credit that is dropped
-- The sender still counts it until its own receiver closes.

procedure drop(l: router_t; m: message_t);
begin
  if m.kind = DATA then
    if m.live then
      lost[l][m.vc] := lost[l][m.vc] + 1;
    end;
  end;
  if m.credit_valid then
    if m.credit_live then
      lost[l][m.credit_vc] := lost[l][m.credit_vc] + 1;
    end;
  end;
end;

-- Clear ack once the link is up

procedure settle(l: router_t);
begin
  for s: side_t do
    if ends[l][s].open & ends[l][s].peer_ready then
      ends[l][s].ack_pending := false;
    end;
  end;
end;

-- Queue a credit return for a freed slot or a discarded flit

procedure queue_credit(l: router_t; v: vc_t; live: boolean);
begin
  if live then
    credits[l][v] := credits[l][v] + 1;
  else
    stale_credits[l][v] := stale_credits[l][v] + 1;
  end;
end;

-- Take one flit at side s
-- A corrected control error yields the same flit, so it takes this path too.

procedure deliver(l: router_t; s: side_t; m: message_t; keep: boolean);
var
  v: vc_t;
begin
  if ends[l][s].in_reset then
    drop(l, m);
    return;
  end;
  if m.kind = DATA then
    assert m.ready "data flit with ready low";
  end;

  -- Close on a falling peer ready
  if ends[l][s].peer_ready & !m.ready then
    close_end(l, s);
  end;
  ends[l][s].peer_ready := m.ready;
  if m.current then
    ends[l][s].stale_acks := false;
  end;

  -- Latch ack while closed
  if m.ack & !ends[l][s].open & (m.fresh | !ACK_GUARD) then
    ends[l][s].got_ack := true;
  end;

  -- Take the credit while up
  if m.credit_valid then
    assert s = SENDER "credit toward the receiving side";
    if !up(ends[l][s]) then
      assert !m.credit_live "live credit dropped";
    else
      assert m.credit_live "stale credit taken";
      assert occupancy[l][m.credit_vc] > 0 "credit for an empty VC";
      occupancy[l][m.credit_vc] := occupancy[l][m.credit_vc] - 1;
    end;
  end;

  -- Store or discard data while open
  if m.kind = DATA then
    assert s = RECEIVER "data toward the sending side";
    if ends[l][s].open then
      v := m.vc;
      assert stored_may_take(l, v) "buffer overflow";
      if keep then
        buffer[l][v][buffer_count[l][v]] := flit_of(m);
        buffer_count[l][v] := buffer_count[l][v] + 1;
      else
        queue_credit(l, v, m.live);
      end;
    else
      drop(l, m);
    end;
  end;

  settle(l);
end;

-- Send a data flit on link l

function may_send(l: router_t; w: vc_t): boolean;
begin
  return up(ends[l][SENDER])
       & may_take(occupancy[l], w)
       & room(l, SENDER);
end;

procedure send_data(l: router_t; w: vc_t; f: flit_t);
var
  m: message_t;
begin
  m := null_message(ends[l][SENDER]);
  m.kind := DATA;
  m.vc := w;
  m.source := f.source;
  m.target := f.target;
  m.sequence := f.sequence;
  m.class := f.class;
  m.live := true;
  push(l, SENDER, m);
  ends[l][SENDER].sent_ready := m.ready;
  occupancy[l][w] := occupancy[l][w] + 1;
end;

-- Remove the head flit of input VC v at router r

procedure pop_input(r: router_t; v: vc_t);
var
  l: router_t;
begin
  l := previous(r);
  queue_credit(l, v, buffer[l][v][0].live);
  for i := 0 to DEPTH - 2 do
    buffer[l][v][i] := buffer[l][v][i + 1];
  end;
  undefine buffer[l][v][DEPTH - 1];
  buffer_count[l][v] := buffer_count[l][v] - 1;
end;

-- Start with the link that has faults at power on and the other links up

startstate "power on"
var
  down: boolean;
begin
  undefine channel;
  undefine buffer;
  for l: router_t do
    down := FAULTS & l = FAULT_LINK;
    for s: side_t do
      ends[l][s].open := !down;
      ends[l][s].in_reset := false;
      ends[l][s].fatal := false;
      ends[l][s].got_ack := false;
      ends[l][s].ack_pending := down;
      ends[l][s].peer_ready := !down;
      ends[l][s].stale_acks := false;
      ends[l][s].sent_ready := !down;
      channel_count[l][s] := 0;
    end;
    for v: vc_t do
      occupancy[l][v] := 0;
      buffer_count[l][v] := 0;
      credits[l][v] := 0;
      stale_credits[l][v] := 0;
      lost[l][v] := 0;
    end;
    injected[l] := 0;
  end;
  quiet := !FAULTS;
end;

-- Traffic

ruleset r: 0..SOURCES-1; hops: NEAREST..FARTHEST; class: class_t do
  rule "inject"
    injected[r] < BUDGET
    & (r < MIXED_SOURCES | class = 1)
    & may_send(r, route_vc(r, class * 2, (r + hops) % ROUTERS, true))
  ==>
  var
    f: flit_t;
  begin
    f.source := r;
    f.target := (r + hops) % ROUTERS;
    f.sequence := injected[r];
    f.class := class;
    f.live := true;
    send_data(r, route_vc(r, class * 2, f.target, true), f);
    injected[r] := injected[r] + 1;
  end;
end;

ruleset r: router_t; v: vc_t do
  rule "eject"
    buffer_count[previous(r)][v] > 0
    & buffer[previous(r)][v][0].target = r
  ==>
  begin
    pop_input(r, v);
  end;

  rule "forward"
    buffer_count[previous(r)][v] > 0
    & buffer[previous(r)][v][0].target != r
    & may_send(r, route_vc(r, v, buffer[previous(r)][v][0].target, false))
  ==>
  var
    f: flit_t;
  begin
    f := buffer[previous(r)][v][0];
    pop_input(r, v);
    send_data(r, route_vc(r, v, f.target, false), f);
  end;
end;

-- Link control flits

function credit_pending(l: router_t): boolean;
begin
  return exists v: vc_t do
    credits[l][v] + stale_credits[l][v] > 0
  end;
end;

-- Send a null flit for a ready change, an ack, or while closed
-- A closed end shows its ready low on every cycle, so a null flit is
-- always in flight from it. An end in reset can only show its ready low.

function null_due(l: router_t; s: side_t): boolean;
var
  m: message_t;
begin
  m := null_message(ends[l][s]);
  if ends[l][s].in_reset then
    return ends[l][s].sent_ready;
  end;
  return !(s = RECEIVER & credit_pending(l))
       & (m.ready != ends[l][s].sent_ready | m.ack
          | !m.ready & channel_count[l][s] = 0);
end;

ruleset l: router_t; s: side_t do
  rule "send null"
    room(l, s) & null_due(l, s)
  ==>
  var
    m: message_t;
  begin
    m := null_message(ends[l][s]);
    if ends[l][s].in_reset then
      m.ack := false;
    end;
    push(l, s, m);
    ends[l][s].sent_ready := m.ready;
  end;
end;

-- Return one credit in a null flit

ruleset l: router_t; v: vc_t; stale: boolean do
  rule "send credit"
    room(l, RECEIVER)
    & !ends[l][RECEIVER].in_reset
    & (stale & stale_credits[l][v] > 0
       | !stale & credits[l][v] > 0)
  ==>
  var
    m: message_t;
  begin
    m := null_message(ends[l][RECEIVER]);
    m.credit_valid := true;
    m.credit_vc := v;
    m.credit_live := !stale;
    if stale then
      stale_credits[l][v] := stale_credits[l][v] - 1;
    else
      credits[l][v] := credits[l][v] - 1;
    end;
    push(l, RECEIVER, m);
    ends[l][RECEIVER].sent_ready := m.ready;
  end;
end;

ruleset l: router_t; s: side_t; keep: boolean do
  rule "receive"
    channel_count[l][s] > 0
    & (keep
       | channel[l][s][0].kind = DATA
         & ends[l][other(s)].open)
  ==>
  var
    m: message_t;
  begin
    m := channel[l][s][0];
    pop(l, s);
    deliver(l, other(s), m, keep);
  end;
end;

ruleset l: router_t; s: side_t do
  rule "open receiver"
    !ends[l][s].open & !ends[l][s].in_reset
    & !ends[l][s].fatal & ends[l][s].got_ack
  ==>
  begin
    ends[l][s].open := true;
    settle(l);
  end;

  rule "release reset"
    ends[l][s].in_reset
  ==>
  begin
    ends[l][s].in_reset := false;
  end;
end;

-- Faults on one link
-- Software re-initialises a failed link even after the faults stop.

ruleset s: side_t do
  rule "uncorrectable control"
    !quiet & channel_count[FAULT_LINK][other(s)] > 0
  ==>
  var
    m: message_t;
  begin
    m := channel[FAULT_LINK][other(s)][0];
    pop(FAULT_LINK, other(s));
    drop(FAULT_LINK, m);
    if !ends[FAULT_LINK][s].in_reset then
      ends[FAULT_LINK][s].fatal := true;
      close_end(FAULT_LINK, s);
    end;
  end;

  rule "assert reset"
    !quiet & !ends[FAULT_LINK][s].in_reset
  ==>
  begin
    close_end(FAULT_LINK, s);
    ends[FAULT_LINK][s].in_reset := true;
    ends[FAULT_LINK][s].fatal := false;
    ends[FAULT_LINK][s].peer_ready := false;
  end;

  rule "link init"
    (!quiet | ends[FAULT_LINK][s].fatal)
    & !ends[FAULT_LINK][s].in_reset
  ==>
  begin
    ends[FAULT_LINK][s].fatal := false;
    close_end(FAULT_LINK, s);
  end;
end;

rule "stop faults"
  !quiet
==>
begin
  quiet := true;
end;

-- Ownership

function live_items(l: router_t; v: vc_t): 0..2*DEPTH + 2*CHANNEL;
var
  n: 0..2*DEPTH + 2*CHANNEL;
begin
  n := credits[l][v];
  for i := 0 to DEPTH - 1 do
    if i < buffer_count[l][v] then
      if buffer[l][v][i].live then
        n := n + 1;
      end;
    end;
  end;
  for i := 0 to CHANNEL - 1 do
    if i < channel_count[l][SENDER] then
      if channel[l][SENDER][i].kind = DATA then
        if channel[l][SENDER][i].vc = v
           & channel[l][SENDER][i].live then
          n := n + 1;
        end;
      end;
    end;
    if i < channel_count[l][RECEIVER] then
      if channel[l][RECEIVER][i].credit_valid then
        if channel[l][RECEIVER][i].credit_vc = v
           & channel[l][RECEIVER][i].credit_live then
          n := n + 1;
        end;
      end;
    end;
  end;
  return n;
end;

invariant "sender occupancy is receiver occupancy plus in flight"
  forall l: router_t do
    forall v: vc_t do
      occupancy[l][v] = live_items(l, v) + lost[l][v]
    end
  end;

invariant "credits within the buffer"
  forall l: router_t do
    pool_used(occupancy[l]) <= POOL
    & stored_pool_used(l) <= POOL
    & (up(ends[l][SENDER])
       | forall v: vc_t do occupancy[l][v] = 0 end)
  end;

-- Data and order
-- A flit keeps its source, target, sequence number and first class from
-- injection to ejection. Flits of one source and first class share every
-- VC on their way, so they stay in sequence order.

function on_path(l: router_t; f: flit_t): boolean;
begin
  return (l + ROUTERS - f.source) % ROUTERS < (f.target + ROUTERS - f.source) % ROUTERS;
end;

function flits_sound(): boolean;
var
  seen: array [router_t] of array [sequence_t] of boolean;
  last: array [router_t] of array [class_t] of -1..BUDGET-1;
  f: flit_t;
begin
  for r: router_t do
    for q: sequence_t do
      seen[r][q] := false;
    end;
  end;
  for l: router_t do
    for v: vc_t do
      for r: router_t do
        for c: class_t do
          last[r][c] := -1;
        end;
      end;

      -- Walk the buffer, then the flits in flight
      for i := 0 to DEPTH + CHANNEL - 1 do
        undefine f;
        if i < DEPTH then
          if i < buffer_count[l][v] then
            f := buffer[l][v][i];
          end;
        elsif i - DEPTH < channel_count[l][SENDER] then
          if channel[l][SENDER][i - DEPTH].kind = DATA then
            if channel[l][SENDER][i - DEPTH].vc = v then
              f := flit_of(channel[l][SENDER][i - DEPTH]);
            end;
          end;
        end;
        if !isundefined(f.source) then
          if seen[f.source][f.sequence]
             | f.sequence <= last[f.source][f.class]
             | !on_path(l, f) then
            return false;
          end;
          seen[f.source][f.sequence] := true;
          last[f.source][f.class] := f.sequence;
        end;
      end;
    end;
  end;
  return true;
end;

invariant "flits held once, in order per VC and source, on their path"
  flits_sound();

-- Deadlock
-- Once the faults stop, every flit leaves and every link comes up.

function drained(l: router_t): boolean;
begin
  return (forall v: vc_t do buffer_count[l][v] = 0 end)
       & (forall i: 0..CHANNEL-1 do
            i >= channel_count[l][SENDER]
            | channel[l][SENDER][i].kind = NULLFLIT
          end);
end;

liveness "every flit leaves and every link comes up"
  forall l: router_t do
    drained(l) & up(ends[l][SENDER]) & up(ends[l][RECEIVER])
    & forall v: vc_t do occupancy[l][v] = 0 end
  end;
