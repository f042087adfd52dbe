const
  NUM_PORTS: 2;
  NUM_QUEUES: 2;
  NUM_SLOTS: 3;
  SLOT_LIMIT: 3;

type
  port_t: 0..NUM_PORTS - 1;
  queue_t: 0..NUM_QUEUES - 1;
  slot_t: scalarset(NUM_SLOTS);
  count_t: 0..NUM_SLOTS;
  position_t: 0..NUM_SLOTS - 1;
  sweep_t: 0..NUM_QUEUES;
  owner_count_t: 0..16;

  writer_state_t: enum { WRITER_IDLE, WRITER_WAIT_SLOT, WRITER_WRITE };
  writer_t: record
    state: writer_state_t;
    queue: queue_t;
    slot: slot_t;
  end;

  reply_kind_t: enum { REPLY_NONE, REPLY_GRANT, REPLY_REFUSE };
  reply_t: record
    kind: reply_kind_t;
    slot: slot_t;
  end;

  request_kind_t: enum { REQUEST_NONE, REQUEST_ENQUEUE, REQUEST_DISCARD };
  request_t: record
    kind: request_kind_t;
    slot: slot_t;
    queue: queue_t;
  end;

  dequeue_request_t: record
    valid: boolean;
    queue: queue_t;
  end;

  answer_kind_t: enum { ANSWER_EMPTY, ANSWER_HEAD, ANSWER_DONE };
  answer_t: record
    kind: answer_kind_t;
    slot: slot_t;
  end;
  answer_fifo_t: record
    count: 0..2;
    entry: array [0..1] of answer_t;
  end;

  entry_t: record
    nonempty: boolean;
    head: slot_t;
    tail: slot_t;
  end;

  operation_t: enum { OP_IDLE, OP_DEQUEUE_LINK, OP_SWEEP };
  engine_t: record
    operation: operation_t;
    queue: queue_t;
    slot: slot_t;
  end;

  scheduler_t: record
    asked: boolean;
    awaiting_done: boolean;
    holding: boolean;
    slot: slot_t;
    reads_granted: boolean;
    engine_done: boolean;
  end;

  order_t: record
    count: count_t;
    slot: array [position_t] of slot_t;
    condemned: array [position_t] of boolean;
  end;

var
  free: array [slot_t] of boolean;
  frame_count: count_t;

  writer: array [port_t] of writer_t;
  slot_request: array [port_t] of boolean;
  slot_reply: array [port_t] of reply_t;
  port_request: array [port_t] of request_t;

  engine: engine_t;
  queue_state: array [queue_t] of entry_t;
  slot_link: array [slot_t] of slot_t;

  scheduler: scheduler_t;
  dequeue_request: dequeue_request_t;
  answers: answer_fifo_t;

  line_held: boolean;
  egress_open: boolean;
  sweep_next: sweep_t;

  -- enqueue order of every queue, kept beside the lists
  order: array [queue_t] of order_t;

procedure release_slot(s: slot_t);
begin
  if free[s] then
    error "slot freed twice";
  end;
  free[s] := true;
  frame_count := frame_count - 1;
end;

procedure clear_entry(q: queue_t);
begin
  queue_state[q].nonempty := false;
  undefine queue_state[q].head;
  undefine queue_state[q].tail;
end;

procedure push_order(q: queue_t; s: slot_t);
begin
  if order[q].count = NUM_SLOTS then
    error "queue holds more frames than slots";
  end;
  order[q].slot[order[q].count] := s;
  order[q].condemned[order[q].count] := false;
  order[q].count := order[q].count + 1;
end;

procedure pop_order(q: queue_t; s: slot_t; sweeping: boolean);
begin
  if order[q].count = 0 then
    error "frame leaves an empty queue";
  end;
  if order[q].slot[0] != s then
    error "frame leaves its queue out of order";
  end;
  if sweeping & !order[q].condemned[0] then
    error "sweep frees a frame queued after the line reset";
  end;
  for i: 1..NUM_SLOTS - 1 do
    if i < order[q].count then
      order[q].slot[i - 1] := order[q].slot[i];
      order[q].condemned[i - 1] := order[q].condemned[i];
    end;
  end;
  order[q].count := order[q].count - 1;
  undefine order[q].slot[order[q].count];
  undefine order[q].condemned[order[q].count];
end;

procedure push_answer(kind: answer_kind_t);
begin
  if answers.count = 2 then
    error "answer path overflows";
  end;
  answers.entry[answers.count].kind := kind;
  answers.count := answers.count + 1;
end;

procedure push_head(s: slot_t);
begin
  push_answer(ANSWER_HEAD);
  answers.entry[answers.count - 1].slot := s;
end;

procedure free_frame();
begin
  release_slot(scheduler.slot);
  scheduler.holding := false;
  undefine scheduler.slot;
  undefine scheduler.reads_granted;
  undefine scheduler.engine_done;
end;

function in_order(q: queue_t; s: slot_t): owner_count_t;
var
  found: owner_count_t;
begin
  found := 0;
  for i: position_t do
    if i < order[q].count then
      if order[q].slot[i] = s then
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
    if writer[p].state = WRITER_WRITE & writer[p].slot = s then
      found := found + 1;
    end;
    if slot_reply[p].kind = REPLY_GRANT & slot_reply[p].slot = s then
      found := found + 1;
    end;
    if port_request[p].kind != REQUEST_NONE & port_request[p].slot = s then
      found := found + 1;
    end;
  end;
  for q: queue_t do
    found := found + in_order(q, s);
  end;
  if scheduler.holding & scheduler.slot = s then
    found := found + 1;
  end;
  for i: 0..1 do
    if i < answers.count & answers.entry[i].kind = ANSWER_HEAD & answers.entry[i].slot = s then
      found := found + 1;
    end;
  end;
  return found;
end;

function free_slots(): count_t;
var
  found: count_t;
begin
  found := 0;
  for s: slot_t do
    if free[s] then
      found := found + 1;
    end;
  end;
  return found;
end;

function scheduler_has(s: slot_t): boolean;
begin
  if scheduler.holding & scheduler.slot = s then
    return true;
  end;
  for i: 0..1 do
    if i < answers.count & answers.entry[i].kind = ANSWER_HEAD & answers.entry[i].slot = s then
      return true;
    end;
  end;
  return false;
end;

-- the head of a queue in the middle of a dequeue has already been answered
function list_matches(q: queue_t): boolean;
var
  current: slot_t;
begin
  if !queue_state[q].nonempty then
    return order[q].count = 0;
  end;
  current := queue_state[q].head;
  if engine.operation = OP_DEQUEUE_LINK & engine.queue = q then
    if current = queue_state[q].tail | isundefined(slot_link[current]) then
      return false;
    end;
    current := slot_link[current];
  end;
  for i: position_t do
    if i >= order[q].count then
      return false;
    end;
    if order[q].slot[i] != current then
      return false;
    end;
    if current = queue_state[q].tail then
      return i + 1 = order[q].count;
    end;
    if isundefined(slot_link[current]) then
      return false;
    end;
    current := slot_link[current];
  end;
  return false;
end;

startstate "queues initialized"
begin
  for s: slot_t do
    free[s] := true;
  end;
  frame_count := 0;

  for p: port_t do
    writer[p].state := WRITER_IDLE;
    undefine writer[p].queue;
    undefine writer[p].slot;
    slot_request[p] := false;
    slot_reply[p].kind := REPLY_NONE;
    undefine slot_reply[p].slot;
    port_request[p].kind := REQUEST_NONE;
    undefine port_request[p].slot;
    undefine port_request[p].queue;
  end;

  engine.operation := OP_IDLE;
  undefine engine.queue;
  undefine engine.slot;
  for q: queue_t do
    clear_entry(q);
    order[q].count := 0;
    undefine order[q].slot;
    undefine order[q].condemned;
  end;
  undefine slot_link;

  scheduler.asked := false;
  scheduler.awaiting_done := false;
  scheduler.holding := false;
  undefine scheduler.slot;
  undefine scheduler.reads_granted;
  undefine scheduler.engine_done;
  dequeue_request.valid := false;
  undefine dequeue_request.queue;
  answers.count := 0;
  undefine answers.entry;

  line_held := false;
  egress_open := true;
  sweep_next := NUM_QUEUES;
end;

-- writers
ruleset p: port_t do

  ruleset q: queue_t do
    rule "frame starts"
      writer[p].state = WRITER_IDLE
    ==>
    begin
      writer[p].state := WRITER_WAIT_SLOT;
      writer[p].queue := q;
      slot_request[p] := true;
    end;
  end;

  rule "slot reply arrives"
    slot_reply[p].kind != REPLY_NONE
  ==>
  begin
    if writer[p].state != WRITER_WAIT_SLOT then
      error "slot reply to a writer that did not ask";
    end;
    if slot_reply[p].kind = REPLY_GRANT then
      writer[p].state := WRITER_WRITE;
      writer[p].slot := slot_reply[p].slot;
    else
      writer[p].state := WRITER_IDLE;
      undefine writer[p].queue;
    end;
    slot_reply[p].kind := REPLY_NONE;
    undefine slot_reply[p].slot;
  end;

  rule "last sixth granted"
    writer[p].state = WRITER_WRITE & port_request[p].kind = REQUEST_NONE
  ==>
  begin
    port_request[p].kind := REQUEST_ENQUEUE;
    port_request[p].slot := writer[p].slot;
    port_request[p].queue := writer[p].queue;
    writer[p].state := WRITER_IDLE;
    undefine writer[p].queue;
    undefine writer[p].slot;
  end;

  rule "frame aborted"
    writer[p].state = WRITER_WRITE & port_request[p].kind = REQUEST_NONE
  ==>
  begin
    port_request[p].kind := REQUEST_DISCARD;
    port_request[p].slot := writer[p].slot;
    writer[p].state := WRITER_IDLE;
    undefine writer[p].queue;
    undefine writer[p].slot;
  end;

end;

-- slot allocator
ruleset p: port_t; s: slot_t do
  rule "slot granted"
    slot_request[p] & slot_reply[p].kind = REPLY_NONE & egress_open & frame_count < SLOT_LIMIT & free[s]
  ==>
  begin
    slot_request[p] := false;
    free[s] := false;
    frame_count := frame_count + 1;
    slot_reply[p].kind := REPLY_GRANT;
    slot_reply[p].slot := s;
  end;
end;

-- a request also finds no slot when the limits add up to more than the buffer
ruleset p: port_t do
  rule "slot refused"
    slot_request[p] & slot_reply[p].kind = REPLY_NONE
    & !(egress_open & frame_count < SLOT_LIMIT & exists s: slot_t do free[s] endexists)
  ==>
  begin
    slot_request[p] := false;
    slot_reply[p].kind := REPLY_REFUSE;
  end;
end;

-- queue engine
rule "dequeue"
  engine.operation = OP_IDLE & dequeue_request.valid & answers.count = 0
==>
var
  q: queue_t;
  head: slot_t;
begin
  q := dequeue_request.queue;
  dequeue_request.valid := false;
  undefine dequeue_request.queue;

  if !queue_state[q].nonempty then
    push_answer(ANSWER_EMPTY);
    push_answer(ANSWER_DONE);
  else
    head := queue_state[q].head;
    pop_order(q, head, false);
    push_head(head);
    if head = queue_state[q].tail then
      clear_entry(q);
      push_answer(ANSWER_DONE);
    else
      engine.operation := OP_DEQUEUE_LINK;
      engine.queue := q;
      engine.slot := head;
    end;
  end;
end;

rule "dequeue follows link"
  engine.operation = OP_DEQUEUE_LINK & answers.count < 2
==>
var
  head: slot_t;
begin
  head := engine.slot;
  queue_state[engine.queue].head := slot_link[head];
  undefine slot_link[head];
  push_answer(ANSWER_DONE);
  engine.operation := OP_IDLE;
  undefine engine.queue;
  undefine engine.slot;
end;

ruleset p: port_t do
  rule "port request"
    engine.operation = OP_IDLE & !dequeue_request.valid & port_request[p].kind != REQUEST_NONE
  ==>
  var
    q: queue_t;
    s: slot_t;
  begin
    s := port_request[p].slot;
    if port_request[p].kind = REQUEST_DISCARD | !egress_open then
      release_slot(s);
    else
      q := port_request[p].queue;
      if queue_state[q].nonempty then
        slot_link[queue_state[q].tail] := s;
        queue_state[q].tail := s;
      else
        queue_state[q].nonempty := true;
        queue_state[q].head := s;
        queue_state[q].tail := s;
      end;
      push_order(q, s);
    end;
    port_request[p].kind := REQUEST_NONE;
    undefine port_request[p].slot;
    undefine port_request[p].queue;
  end;
end;

rule "sweep starts"
  engine.operation = OP_IDLE & !dequeue_request.valid & sweep_next < NUM_QUEUES
==>
begin
  engine.operation := OP_SWEEP;
  engine.queue := sweep_next;
  sweep_next := sweep_next + 1;
end;

rule "sweep frees head"
  engine.operation = OP_SWEEP & queue_state[engine.queue].nonempty
==>
var
  q: queue_t;
  head: slot_t;
begin
  q := engine.queue;
  head := queue_state[q].head;
  pop_order(q, head, true);
  if head = queue_state[q].tail then
    clear_entry(q);
  else
    queue_state[q].head := slot_link[head];
    undefine slot_link[head];
  end;
  release_slot(head);
end;

rule "sweep ends"
  engine.operation = OP_SWEEP & !queue_state[engine.queue].nonempty
==>
begin
  engine.operation := OP_IDLE;
  undefine engine.queue;
end;

-- calendar scheduler
ruleset q: queue_t do
  rule "position taken"
    egress_open & !scheduler.asked & (!scheduler.holding | scheduler.reads_granted)
  ==>
  begin
    if dequeue_request.valid then
      error "dequeue request overwritten";
    end;
    dequeue_request.valid := true;
    dequeue_request.queue := q;
    scheduler.asked := true;
  end;
end;

rule "engine answer arrives"
  answers.count > 0
==>
var
  message: answer_t;
begin
  message := answers.entry[0];
  answers.entry[0] := answers.entry[1];
  undefine answers.entry[1];
  answers.count := answers.count - 1;

  switch message.kind
  case ANSWER_EMPTY:
    if !scheduler.asked | scheduler.awaiting_done then
      error "empty answer that the scheduler does not expect";
    end;
    scheduler.asked := false;
    scheduler.awaiting_done := true;
  case ANSWER_HEAD:
    if !scheduler.asked | scheduler.awaiting_done | scheduler.holding then
      error "head answer that the scheduler does not expect";
    end;
    scheduler.asked := false;
    scheduler.awaiting_done := true;
    scheduler.holding := true;
    scheduler.slot := message.slot;
    scheduler.reads_granted := false;
    scheduler.engine_done := false;
  case ANSWER_DONE:
    if !scheduler.awaiting_done then
      error "done that the scheduler does not expect";
    end;
    scheduler.awaiting_done := false;
    if scheduler.holding & !scheduler.engine_done then
      scheduler.engine_done := true;
      if scheduler.reads_granted then
        free_frame();
      end;
    end;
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
  !egress_open & !line_held & sweep_next = NUM_QUEUES & engine.operation != OP_SWEEP
==>
begin
  egress_open := true;
end;

invariant "every slot has exactly one owner"
  forall s: slot_t do owners(s) = 1 endforall;

invariant "frame count matches the slots in use"
  frame_count + free_slots() = NUM_SLOTS;

invariant "every list holds its queue in enqueue order"
  forall q: queue_t do list_matches(q) endforall;

invariant "an engine holds only a slot that the scheduler holds"
  engine.operation = OP_DEQUEUE_LINK -> scheduler_has(engine.slot);

liveness "every frame can drain"
  (forall s: slot_t do free[s] endforall)
  & (forall p: port_t do writer[p].state = WRITER_IDLE & port_request[p].kind = REQUEST_NONE endforall)
  & engine.operation = OP_IDLE & answers.count = 0 & !scheduler.holding & egress_open;
