const
  NUM_PORTS: 2;
  NUM_QUEUES: 2;
  NUM_SLOTS: 4;
  NUM_TPNS: 2;

type
  port_t: 0..NUM_PORTS - 1;
  queue_t: 0..NUM_QUEUES - 1;
  slot_t: scalarset(NUM_SLOTS);
  tpn_t: 0..NUM_TPNS - 1;
  count_t: 0..NUM_SLOTS;
  position_t: 0..NUM_SLOTS - 1;
  sweep_t: 0..NUM_QUEUES;
  owner_count_t: 0..20;

  entry_t: record
    nonempty: boolean;
    head: slot_t;
    head_tpn: tpn_t;
    tail: slot_t;
  end;

  link_t: record
    next: slot_t;
    next_tpn: tpn_t;
  end;

  frame_t: record
    slot: slot_t;
    tpn: tpn_t;
  end;

  writer_t: record
    writing: boolean;
    frame: frame_t;
    queue: queue_t;
  end;

  request_kind_t: enum { REQUEST_NONE, REQUEST_ENQUEUE, REQUEST_DISCARD };
  request_t: record
    kind: request_kind_t;
    frame: frame_t;
    queue: queue_t;
  end;

  engine_state_t: enum {
    ENGINE_IDLE,
    DEQUEUE_READ, DEQUEUE_LINK_WAIT, DEQUEUE_WRITE,
    ENQUEUE_READ, ENQUEUE_LINK_WAIT,
    SWEEP_READ, SWEEP_LINK_WAIT, SWEEP_FREE
  };
  engine_t: record
    state: engine_state_t;
    queue: queue_t;
    frame: frame_t;
    entry: entry_t;
    link: link_t;
  end;

  dequeue_request_t: record
    valid: boolean;
    queue: queue_t;
  end;

  scheduler_t: record
    asked: boolean;
    holding: boolean;
    slot: slot_t;
    reads_granted: boolean;
    engine_done: boolean;
  end;

  other_t: enum { OTHER_NONE, OTHER_HELD, OTHER_LINKED };

  order_t: record
    count: count_t;
    frame: array [position_t] of frame_t;
    condemned: array [position_t] of boolean;
  end;

var
  free: array [slot_t] of boolean;

  writer: array [port_t] of writer_t;
  port_request: array [port_t] of request_t;

  -- the engine's one-entry stage; a port is acknowledged when its request
  -- moves there
  stage: request_t;

  engine: engine_t;
  queue_state: array [queue_t] of entry_t;
  slot_link: array [slot_t] of link_t;

  scheduler: scheduler_t;
  dequeue_request: dequeue_request_t;

  other: array [slot_t] of other_t;

  line_held: boolean;
  egress_open: boolean;
  sweep_next: sweep_t;

  -- enqueue order of every queue, kept beside the tables
  order: array [queue_t] of order_t;

procedure release_slot(s: slot_t);
begin
  if free[s] then
    error "slot freed twice";
  end;
  if !isundefined(slot_link[s].next) then
    error "slot freed with a live link";
  end;
  free[s] := true;
end;

-- an enqueue accepted before the line reset commits while the egress is closed
procedure push_order(q: queue_t; f: frame_t);
begin
  if order[q].count = NUM_SLOTS then
    error "queue holds more frames than slots";
  end;
  order[q].frame[order[q].count] := f;
  order[q].condemned[order[q].count] := !egress_open;
  order[q].count := order[q].count + 1;
end;

procedure pop_order(q: queue_t; s: slot_t; sweeping: boolean);
begin
  if order[q].count = 0 then
    error "frame leaves an empty queue";
  end;
  if order[q].frame[0].slot != s then
    error "frame leaves its queue out of order";
  end;
  if sweeping & !order[q].condemned[0] then
    error "sweep frees a frame queued after the line reset";
  end;
  for i: 1..NUM_SLOTS - 1 do
    if i < order[q].count then
      order[q].frame[i - 1] := order[q].frame[i];
      order[q].condemned[i - 1] := order[q].condemned[i];
    end;
  end;
  order[q].count := order[q].count - 1;
  undefine order[q].frame[order[q].count];
  undefine order[q].condemned[order[q].count];
end;

procedure write_empty(q: queue_t);
begin
  queue_state[q].nonempty := false;
  undefine queue_state[q].head;
  undefine queue_state[q].head_tpn;
  undefine queue_state[q].tail;
end;

procedure write_entry(q: queue_t; head: slot_t; head_tpn: tpn_t; tail: slot_t);
begin
  queue_state[q].nonempty := true;
  queue_state[q].head := head;
  queue_state[q].head_tpn := head_tpn;
  queue_state[q].tail := tail;
end;

procedure end_operation();
begin
  engine.state := ENGINE_IDLE;
  undefine engine.queue;
  undefine engine.frame;
  undefine engine.entry;
  undefine engine.link;
end;

procedure free_frame();
begin
  release_slot(scheduler.slot);
  scheduler.holding := false;
  undefine scheduler.slot;
  undefine scheduler.reads_granted;
  undefine scheduler.engine_done;
end;

-- values that the engine reads against the queues they stand for
procedure check_entry(q: queue_t);
var
  last: position_t;
begin
  if engine.entry.nonempty != (order[q].count > 0) then
    error "queue_state read gives a stale nonempty bit";
  end;
  if engine.entry.nonempty then
    last := order[q].count - 1;
    if engine.entry.head != order[q].frame[0].slot
       | engine.entry.head_tpn != order[q].frame[0].tpn
       | engine.entry.tail != order[q].frame[last].slot then
      error "queue_state read gives a stale head, head TPN or tail";
    end;
  end;
end;

procedure check_link(q: queue_t; position: position_t);
begin
  if isundefined(engine.link.next) then
    error "slot_link read gives a link that was never written";
  end;
  if position >= order[q].count then
    error "slot_link read past the tail";
  end;
  if engine.link.next != order[q].frame[position].slot
     | engine.link.next_tpn != order[q].frame[position].tpn then
    error "slot_link read gives a stale link";
  end;
end;

-- the scheduler takes the answer and the done pulse in the cycle they are driven
procedure answer_empty();
begin
  if !scheduler.asked then
    error "empty answer that the scheduler does not expect";
  end;
  scheduler.asked := false;
end;

procedure answer_head(q: queue_t; head: slot_t; head_tpn: tpn_t);
begin
  if !scheduler.asked | scheduler.holding then
    error "head answer that the scheduler does not expect";
  end;
  if order[q].count > 0 then
    if order[q].frame[0].tpn != head_tpn then
      error "dequeue answers the wrong TPN";
    end;
  end;
  pop_order(q, head, false);
  scheduler.asked := false;
  scheduler.holding := true;
  scheduler.slot := head;
  scheduler.reads_granted := false;
  scheduler.engine_done := false;
end;

procedure signal_done();
begin
  if scheduler.holding & !scheduler.engine_done then
    scheduler.engine_done := true;
    if scheduler.reads_granted then
      free_frame();
    end;
  end;
end;

function link_wait(): boolean;
begin
  return engine.state = DEQUEUE_LINK_WAIT
       | engine.state = ENQUEUE_LINK_WAIT
       | engine.state = SWEEP_LINK_WAIT;
end;

-- only a choice that changes the cycle is offered, to keep duplicate edges out
function choice_allowed(granted: boolean; pick: port_t): boolean;
begin
  if granted & !link_wait() then
    return false;
  end;
  return pick = 0;
end;

procedure start_operation(pick: port_t);
var
  f: frame_t;
begin
  if dequeue_request.valid then
    engine.queue := dequeue_request.queue;
    dequeue_request.valid := false;
    undefine dequeue_request.queue;
    engine.state := DEQUEUE_READ;

  elsif stage.kind != REQUEST_NONE then
    f := stage.frame;
    if stage.kind = REQUEST_DISCARD | !egress_open then
      release_slot(f.slot);
    else
      engine.queue := stage.queue;
      engine.frame := f;
      engine.state := ENQUEUE_READ;
    end;
    stage.kind := REQUEST_NONE;
    undefine stage.frame;
    undefine stage.queue;

  elsif sweep_next < NUM_QUEUES then
    engine.queue := sweep_next;
    sweep_next := sweep_next + 1;
    engine.state := SWEEP_READ;
  end;
end;

procedure engine_cycle(granted: boolean; pick: port_t);
var
  q: queue_t;
begin
  if engine.state != ENGINE_IDLE then
    q := engine.queue;
  end;

  switch engine.state

  case ENGINE_IDLE:
    start_operation(pick);

  -- dequeue
  case DEQUEUE_READ:
    engine.entry := queue_state[q];
    check_entry(q);
    if !engine.entry.nonempty then
      answer_empty();
      signal_done();
      end_operation();
    else
      answer_head(q, engine.entry.head, engine.entry.head_tpn);
      if engine.entry.head = engine.entry.tail then
        write_empty(q);
        signal_done();
        end_operation();
      else
        engine.frame.slot := engine.entry.head;
        engine.state := DEQUEUE_LINK_WAIT;
      end;
    end;

  case DEQUEUE_LINK_WAIT:
    if granted then
      engine.link := slot_link[engine.frame.slot];
      check_link(q, 0);
      undefine slot_link[engine.frame.slot];
      engine.state := DEQUEUE_WRITE;
    end;

  case DEQUEUE_WRITE:
    write_entry(q, engine.link.next, engine.link.next_tpn, engine.entry.tail);
    signal_done();
    end_operation();

  -- enqueue
  case ENQUEUE_READ:
    engine.entry := queue_state[q];
    check_entry(q);
    if !engine.entry.nonempty then
      write_entry(q, engine.frame.slot, engine.frame.tpn, engine.frame.slot);
      push_order(q, engine.frame);
      end_operation();
    else
      engine.state := ENQUEUE_LINK_WAIT;
    end;

  case ENQUEUE_LINK_WAIT:
    if granted then
      slot_link[engine.entry.tail].next := engine.frame.slot;
      slot_link[engine.entry.tail].next_tpn := engine.frame.tpn;
      write_entry(q, engine.entry.head, engine.entry.head_tpn, engine.frame.slot);
      push_order(q, engine.frame);
      end_operation();
    end;

  -- sweep of one queue, head to tail
  case SWEEP_READ:
    engine.entry := queue_state[q];
    check_entry(q);
    if !engine.entry.nonempty then
      end_operation();
    elsif engine.entry.head = engine.entry.tail then
      pop_order(q, engine.entry.head, true);
      release_slot(engine.entry.head);
      write_empty(q);
      end_operation();
    else
      engine.frame.slot := engine.entry.head;
      engine.state := SWEEP_LINK_WAIT;
    end;

  case SWEEP_LINK_WAIT:
    if granted then
      engine.link := slot_link[engine.frame.slot];
      check_link(q, 1);
      undefine slot_link[engine.frame.slot];
      engine.state := SWEEP_FREE;
    end;

  -- a slot is freed only after its link has been read
  case SWEEP_FREE:
    pop_order(q, engine.frame.slot, true);
    release_slot(engine.frame.slot);
    engine.frame.slot := engine.link.next;
    undefine engine.link;
    if engine.frame.slot = engine.entry.tail then
      pop_order(q, engine.frame.slot, true);
      release_slot(engine.frame.slot);
      write_empty(q);
      end_operation();
    else
      engine.state := SWEEP_LINK_WAIT;
    end;

  end;
end;

function in_order(q: queue_t; s: slot_t): owner_count_t;
var
  found: owner_count_t;
begin
  found := 0;
  for i: position_t do
    if i < order[q].count then
      if order[q].frame[i].slot = s then
        found := found + 1;
      end;
    end;
  end;
  return found;
end;

function owners(s: slot_t): owner_count_t;
var
  found: owner_count_t;
begin
  found := 0;
  if free[s] then
    found := found + 1;
  end;
  for p: port_t do
    if writer[p].writing & writer[p].frame.slot = s then
      found := found + 1;
    end;
    if port_request[p].kind != REQUEST_NONE & port_request[p].frame.slot = s then
      found := found + 1;
    end;
  end;
  if stage.kind != REQUEST_NONE & stage.frame.slot = s then
    found := found + 1;
  end;
  if (engine.state = ENQUEUE_READ | engine.state = ENQUEUE_LINK_WAIT) & engine.frame.slot = s then
    found := found + 1;
  end;
  for q: queue_t do
    found := found + in_order(q, s);
  end;
  if scheduler.holding & scheduler.slot = s then
    found := found + 1;
  end;
  if other[s] != OTHER_NONE then
    found := found + 1;
  end;
  return found;
end;

function engine_holds_legally(): boolean;
begin
  switch engine.state
  case DEQUEUE_LINK_WAIT, DEQUEUE_WRITE:
    return scheduler.holding & scheduler.slot = engine.frame.slot;
  case SWEEP_LINK_WAIT, SWEEP_FREE:
    return order[engine.queue].count > 0 & order[engine.queue].frame[0].slot = engine.frame.slot;
  else
    return true;
  end;
end;

function table_matches(q: queue_t): boolean;
var
  current: slot_t;
begin
  if queue_state[q].nonempty != (order[q].count > 0) then
    return false;
  end;
  if !queue_state[q].nonempty then
    return true;
  end;
  if queue_state[q].head_tpn != order[q].frame[0].tpn then
    return false;
  end;
  current := queue_state[q].head;
  for i: position_t do
    if i >= order[q].count then
      return false;
    end;
    if order[q].frame[i].slot != current then
      return false;
    end;
    if current = queue_state[q].tail then
      return i + 1 = order[q].count;
    end;
    if i + 1 >= order[q].count | isundefined(slot_link[current].next) then
      return false;
    end;
    if slot_link[current].next_tpn != order[q].frame[i + 1].tpn then
      return false;
    end;
    current := slot_link[current].next;
  end;
  return false;
end;

startstate "queues initialized"
begin
  for s: slot_t do
    free[s] := true;
    other[s] := OTHER_NONE;
  end;
  undefine slot_link;

  for p: port_t do
    writer[p].writing := false;
    undefine writer[p].frame;
    undefine writer[p].queue;
    port_request[p].kind := REQUEST_NONE;
    undefine port_request[p].frame;
    undefine port_request[p].queue;
  end;
  stage.kind := REQUEST_NONE;
  undefine stage.frame;
  undefine stage.queue;

  engine.state := ENGINE_IDLE;
  undefine engine.queue;
  undefine engine.frame;
  undefine engine.entry;
  undefine engine.link;
  for q: queue_t do
    write_empty(q);
    order[q].count := 0;
    undefine order[q].frame;
    undefine order[q].condemned;
  end;

  scheduler.asked := false;
  scheduler.holding := false;
  undefine scheduler.slot;
  undefine scheduler.reads_granted;
  undefine scheduler.engine_done;
  dequeue_request.valid := false;
  undefine dequeue_request.queue;

  line_held := false;
  egress_open := true;
  sweep_next := NUM_QUEUES;
end;

-- one core cycle of the engine
ruleset granted: boolean; pick: port_t do
  rule "clock"
    choice_allowed(granted, pick)
  ==>
  begin
    engine_cycle(granted, pick);
  end;
end;

-- writers
ruleset p: port_t; s: slot_t; q: queue_t; t: tpn_t do
  rule "slot allocated"
    !writer[p].writing & free[s] & egress_open
  ==>
  begin
    free[s] := false;
    writer[p].writing := true;
    writer[p].frame.slot := s;
    writer[p].frame.tpn := t;
    writer[p].queue := q;
  end;
end;

ruleset p: port_t do
  rule "last sixth granted"
    writer[p].writing & port_request[p].kind = REQUEST_NONE
  ==>
  begin
    port_request[p].kind := REQUEST_ENQUEUE;
    port_request[p].frame := writer[p].frame;
    port_request[p].queue := writer[p].queue;
    writer[p].writing := false;
    undefine writer[p].frame;
    undefine writer[p].queue;
  end;

  rule "frame aborted"
    writer[p].writing & port_request[p].kind = REQUEST_NONE
  ==>
  begin
    port_request[p].kind := REQUEST_DISCARD;
    port_request[p].frame.slot := writer[p].frame.slot;
    writer[p].writing := false;
    undefine writer[p].frame;
    undefine writer[p].queue;
  end;
end;

ruleset p: port_t do
  rule "stage takes request"
    stage.kind = REQUEST_NONE & port_request[p].kind != REQUEST_NONE
  ==>
  begin
    stage := port_request[p];
    port_request[p].kind := REQUEST_NONE;
    undefine port_request[p].frame;
    undefine port_request[p].queue;
  end;
end;

-- calendar scheduler
ruleset q: queue_t do
  rule "position taken"
    egress_open & !scheduler.asked & (!scheduler.holding | scheduler.reads_granted)
  ==>
  begin
    dequeue_request.valid := true;
    dequeue_request.queue := q;
    scheduler.asked := true;
  end;
end;

rule "last read granted"
  scheduler.holding & !scheduler.reads_granted
==>
begin
  scheduler.reads_granted := true;
  if scheduler.engine_done then
    free_frame();
  end;
end;

-- another egress engine, as far as it shares the slots and the link macros
ruleset s: slot_t do
  rule "other egress takes slot"
    free[s]
  ==>
  begin
    free[s] := false;
    other[s] := OTHER_HELD;
  end;

  -- a foreign link is written as a self link, which no enqueue here can produce
  rule "other engine writes link"
    other[s] = OTHER_HELD
  ==>
  begin
    slot_link[s].next := s;
    slot_link[s].next_tpn := 0;
    other[s] := OTHER_LINKED;
  end;

  rule "other egress frees slot"
    other[s] != OTHER_NONE
  ==>
  begin
    if other[s] = OTHER_LINKED then
      undefine slot_link[s];
    end;
    other[s] := OTHER_NONE;
    release_slot(s);
  end;
end;

-- line reset of the egress port
rule "line reset asserted"
  !line_held
==>
begin
  line_held := true;
  egress_open := false;
  for q: queue_t do
    for i: position_t do
      if i < order[q].count then
        order[q].condemned[i] := true;
      end;
    end;
  end;
end;

rule "line reset released"
  line_held
==>
begin
  line_held := false;
  sweep_next := 0;
end;

rule "egress reopens"
  !egress_open & !line_held & sweep_next = NUM_QUEUES
  & engine.state != SWEEP_READ & engine.state != SWEEP_LINK_WAIT & engine.state != SWEEP_FREE
==>
begin
  egress_open := true;
end;

invariant "every slot has exactly one owner"
  forall s: slot_t do owners(s) = 1 endforall;

invariant "the engine reads links only of slots that it may hold"
  engine_holds_legally();

invariant "tables hold the queues when no operation is on them"
  forall q: queue_t do
    (engine.state = ENGINE_IDLE | engine.queue != q) -> table_matches(q)
  endforall;

liveness "every frame can drain"
  (forall s: slot_t do free[s] endforall)
  & (forall p: port_t do !writer[p].writing & port_request[p].kind = REQUEST_NONE endforall)
  & stage.kind = REQUEST_NONE
  & engine.state = ENGINE_IDLE & !scheduler.holding & egress_open;
