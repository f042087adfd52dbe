-- One port is enough, because the stage takes requests between cycles, any
-- number in one. Two pending link writes, not four, are the least with which
-- the reservation lets two enqueues be in flight.
const
  NUM_PORTS: 1;
  NUM_QUEUES: 2;
  NUM_SLOTS: 4;
  NUM_TPNS: 2;
  STAGE_DEPTH: 4;
  LINK_DEPTH: 2;
  LINE_RESETS: true;
  OTHER_ENGINE: true;

type
  port_t: 0..NUM_PORTS - 1;
  queue_t: 0..NUM_QUEUES - 1;
  slot_t: scalarset(NUM_SLOTS);
  tpn_t: 0..NUM_TPNS - 1;
  count_t: 0..NUM_SLOTS;
  position_t: 0..NUM_SLOTS - 1;
  stage_count_t: 0..STAGE_DEPTH;
  stage_index_t: 0..STAGE_DEPTH - 1;
  pending_count_t: 0..LINK_DEPTH;
  pending_index_t: 0..LINK_DEPTH - 1;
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

  request_kind_t: enum { REQUEST_NONE, REQUEST_ENQUEUE, REQUEST_DISCARD };
  request_t: record
    kind: request_kind_t;
    frame: frame_t;
    queue: queue_t;
  end;

  stage_entry_t: record
    discard: boolean;
    queue: queue_t;
    frame: frame_t;
  end;

  mode_t: enum {
    RUN,
    SWEEP_READ, SWEEP_DATA, SWEEP_CHECK, SWEEP_LINK, SWEEP_FREE, SWEEP_CLEAR
  };

  dequeue_state_t: enum {
    DEQUEUE_IDLE, DEQUEUE_READ, DEQUEUE_DATA, DEQUEUE_CHECK,
    DEQUEUE_LINK, DEQUEUE_LINK_DATA, DEQUEUE_WRITE
  };

  pending_t: record
    slot: slot_t;
    data: link_t;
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

  order_t: record
    count: count_t;
    frame: array [position_t] of frame_t;
    condemned: array [position_t] of boolean;
  end;

  -- the frame that a dequeue has read, and that queue_state still holds as
  -- head until the dequeue's write
  held_t: record
    valid: boolean;
    queue: queue_t;
    frame: frame_t;
  end;

var
  free: array [slot_t] of boolean;

  port_request: array [port_t] of request_t;

  -- request stage, oldest first, the in-flight entries in front
  stage_entry: array [stage_index_t] of stage_entry_t;
  stage_count: stage_count_t;
  in_flight: stage_count_t;

  -- queue_state macro, its registered pins and its read data
  queue_state: array [queue_t] of entry_t;
  qs_ce: boolean;
  qs_we: boolean;
  qs_addr: queue_t;
  qs_wdata: entry_t;
  read_deq_addr: boolean;
  write_link: boolean;
  qs_rdata: entry_t;
  entry: entry_t;

  -- enqueue pipeline
  read_now: boolean;
  data_now: boolean;
  deferred: boolean;
  late: boolean;
  read_forward: boolean;
  data_forward: boolean;

  -- dequeue
  dequeue: dequeue_state_t;
  dequeue_queue: queue_t;
  tail: slot_t;
  dequeue_head: slot_t;
  dequeue_clear: boolean;
  tail_moved: boolean;
  moved_tail: slot_t;
  next_link: link_t;

  -- slot_link macro, the request register and the pending link writes
  slot_link: array [slot_t] of link_t;
  link_req: boolean;
  link_write: boolean;
  link_slot: slot_t;
  link_wdata: link_t;
  link_rdata: link_t;
  link_data_valid: boolean;
  pending: array [pending_index_t] of pending_t;
  pending_count: pending_count_t;
  read_ahead: pending_count_t;

  -- slot frees, acknowledged no earlier than the cycle after the request
  free_req: boolean;
  free_slot: slot_t;
  free_ready: boolean;

  -- sweep
  mode: mode_t;
  line_reset: boolean;
  sweep_pending: boolean;
  sweeping: boolean;
  sweep_index: queue_t;
  op_slot: slot_t;

  scheduler: scheduler_t;
  dequeue_request: dequeue_request_t;

  other: array [slot_t] of boolean;

  -- reference copy of the queues, the frame between a dequeue's read and its
  -- answer, and the held head
  order: array [queue_t] of order_t;
  taken_valid: boolean;
  taken: frame_t;
  held: held_t;
  dequeue_write_due: boolean;

function egress_open(): boolean;
begin
  return !line_reset & !sweep_pending & !sweeping;
end;

function pending_write(s: slot_t): boolean;
begin
  for i: pending_index_t do
    if i < pending_count then
      if pending[i].slot = s then
        return true;
      end;
    end;
  end;
  return false;
end;

-- reference queue as queue_state should show it: the held head first
function holds_view(q: queue_t): boolean;
begin
  return held.valid & held.queue = q;
end;

function view_count(q: queue_t): count_t;
begin
  if holds_view(q) then
    return order[q].count + 1;
  end;
  return order[q].count;
end;

function view_frame(q: queue_t; i: position_t): frame_t;
begin
  if holds_view(q) then
    if i = 0 then
      return held.frame;
    end;
    return order[q].frame[i - 1];
  end;
  return order[q].frame[i];
end;

function view_tail(q: queue_t): slot_t;
var
  last: frame_t;
begin
  last := view_frame(q, view_count(q) - 1);
  return last.slot;
end;

function entry_matches(e: entry_t; q: queue_t): boolean;
var
  first: frame_t;
  last: frame_t;
begin
  if e.nonempty != (view_count(q) > 0) then
    return false;
  end;
  if !e.nonempty then
    return true;
  end;
  first := view_frame(q, 0);
  last := view_frame(q, view_count(q) - 1);
  return e.head = first.slot & e.head_tpn = first.tpn & e.tail = last.slot;
end;

procedure release_slot(s: slot_t);
begin
  if free[s] then
    error "slot freed twice";
  end;
  if !isundefined(slot_link[s].next) then
    error "slot freed with a live link";
  end;
  if pending_write(s) | (link_req & link_write & link_slot = s) then
    error "slot freed with a link write pending";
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
  order[q].condemned[order[q].count] := !egress_open();
  order[q].count := order[q].count + 1;
end;

procedure pop_order(q: queue_t; s: slot_t; sweeping_now: boolean);
begin
  if order[q].count = 0 then
    error "frame leaves an empty queue";
  end;
  if order[q].frame[0].slot != s then
    error "frame leaves its queue out of order";
  end;
  if sweeping_now & !order[q].condemned[0] then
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

procedure free_frame();
begin
  release_slot(scheduler.slot);
  scheduler.holding := false;
  undefine scheduler.slot;
  undefine scheduler.reads_granted;
  undefine scheduler.engine_done;
end;

-- the scheduler takes the answer and the done pulse in the cycle they are driven
procedure answer(e: entry_t);
begin
  if !scheduler.asked | scheduler.holding then
    error "answer that the scheduler does not expect";
  end;
  scheduler.asked := false;
  if !e.nonempty then
    if taken_valid then
      error "dequeue answers empty for a queue that holds a frame";
    end;
  else
    if !taken_valid then
      error "dequeue answers a frame of an empty queue";
    end;
    if e.head != taken.slot | e.head_tpn != taken.tpn then
      error "dequeue answers the wrong slot or TPN";
    end;
    scheduler.holding := true;
    scheduler.slot := e.head;
    scheduler.reads_granted := false;
    scheduler.engine_done := false;
  end;
  taken_valid := false;
  undefine taken;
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

-- queue_state macro, at the clock edge that ends the cycle
procedure queue_state_edge();
var
  q: queue_t;
  data: entry_t;
begin
  if !qs_ce then
    undefine qs_rdata;
    return;
  end;

  if read_deq_addr then
    q := dequeue_queue;
  else
    q := qs_addr;
  end;

  if qs_we then
    if write_link then
      data.nonempty := true;
      data.head := next_link.next;
      data.head_tpn := next_link.next_tpn;
      data.tail := tail;
    else
      data := qs_wdata;
    end;
    if dequeue_write_due then
      held.valid := false;
      undefine held.queue;
      undefine held.frame;
      dequeue_write_due := false;
      undefine tail;
      undefine next_link;
    end;
    if !entry_matches(data, q) then
      error "queue_state write does not hold the queue";
    end;
    queue_state[q] := data;
    undefine qs_rdata;
    return;
  end;

  qs_rdata := queue_state[q];

  -- a dequeue takes its frame at its read
  if read_deq_addr then
    if held.valid then
      error "dequeue reads before the last dequeue has written";
    end;
    if !entry_matches(qs_rdata, q) then
      error "queue_state read by a dequeue is stale";
    end;
    if order[q].count > 0 then
      taken_valid := true;
      taken := order[q].frame[0];
      pop_order(q, taken.slot, false);
      held.valid := true;
      held.queue := q;
      held.frame := taken;
    else
      taken_valid := false;
    end;
  end;
end;

-- slot_link macro, the granted access of this engine
procedure slot_link_edge(granted: boolean);
var
  q: queue_t;
begin
  undefine link_rdata;
  if !(link_req & granted) then
    return;
  end;

  if link_write then
    if !isundefined(slot_link[link_slot].next) then
      error "link written over a live link";
    end;
    slot_link[link_slot] := link_wdata;
    return;
  end;

  if isundefined(slot_link[link_slot].next) then
    error "slot_link read gives a link that was never written";
  end;
  if pending_write(link_slot) then
    error "dequeue link read goes ahead of a pending write to its link";
  end;
  link_rdata := slot_link[link_slot];

  if mode = RUN then
    q := dequeue_queue;
    if !(scheduler.holding & scheduler.slot = link_slot) then
      error "the engine reads links only of slots that it may hold";
    end;
    if order[q].count = 0 then
      error "slot_link read past the tail";
    end;
    if link_rdata.next != order[q].frame[0].slot | link_rdata.next_tpn != order[q].frame[0].tpn then
      error "slot_link read gives a stale link";
    end;
  else
    q := sweep_index;
    if order[q].count < 2 | order[q].frame[0].slot != link_slot then
      error "the engine reads links only of slots that it may hold";
    end;
    if link_rdata.next != order[q].frame[1].slot | link_rdata.next_tpn != order[q].frame[1].tpn then
      error "slot_link read gives a stale link";
    end;
  end;
  undefine slot_link[link_slot];
end;

procedure pop_stage();
begin
  for i: 1..STAGE_DEPTH - 1 do
    stage_entry[i - 1] := stage_entry[i];
  end;
  undefine stage_entry[STAGE_DEPTH - 1];
  stage_count := stage_count - 1;
end;

procedure clear_link_request();
begin
  link_req := false;
  link_write := false;
  undefine link_slot;
  undefine link_wdata;
end;

procedure empty_wdata();
begin
  qs_wdata.nonempty := false;
  undefine qs_wdata.head;
  undefine qs_wdata.head_tpn;
  undefine qs_wdata.tail;
end;

procedure finish_queue();
begin
  if sweep_index = NUM_QUEUES - 1 then
    sweeping := false;
    undefine sweep_index;
  else
    sweep_index := sweep_index + 1;
  end;
end;

-- one core cycle while the engine runs enqueues and dequeues
procedure run_cycle(granted: boolean; freed: boolean);
var
  now: dequeue_state_t;
  read_entry: entry_t;
  oldest: stage_entry_t;
  following: stage_entry_t;
  source: entry_t;
  commit_entry: entry_t;
  fresh: link_t;
  check_tail: slot_t;
  absorb_tail: slot_t;
  link_add_slot: slot_t;
  dequeue_start, link_full, data_ready, defer, late_next, commit, joins: boolean;
  dequeue_holds, dequeue_write, commit_link, absorb_open, absorb, absorb_empty: boolean;
  link_add, dequeue_holds_queue, read_start, discard_ready, discard_done: boolean;
  link_reading, link_free, load_read, load_pending, load_fresh: boolean;
  pending_pop, pending_push, sweep_step, forward_next, retire, advance: boolean;
  pending_count_next: 0..LINK_DEPTH + 1;
  q: queue_t;
  link_data: link_t;
  link_data_now: boolean;
begin
  now := dequeue;
  read_entry := qs_rdata;
  link_data := link_rdata;
  link_data_now := link_data_valid;
  oldest := stage_entry[0];
  if in_flight < stage_count then
    following := stage_entry[in_flight];
  else
    undefine following;
  end;

  -- enqueue write and dequeue read
  dequeue_start := now = DEQUEUE_IDLE & dequeue_request.valid;
  link_full := pending_count = LINK_DEPTH;
  data_ready := (data_now & !deferred) | late;
  defer := data_now & dequeue_start;
  late_next := deferred & data_now;
  commit := data_ready & !dequeue_start;
  joins := (commit | deferred) & (now = DEQUEUE_READ | now = DEQUEUE_DATA)
           & oldest.queue = dequeue_queue;

  undefine check_tail;
  if now = DEQUEUE_CHECK then
    if tail_moved then
      check_tail := moved_tail;
    elsif entry.nonempty then
      check_tail := entry.tail;
    end;
  end;
  dequeue_holds := now = DEQUEUE_LINK_DATA | now = DEQUEUE_WRITE;
  dequeue_write := dequeue_holds & !data_now;

  undefine source;
  undefine commit_entry;
  if data_ready then
    if data_forward then
      source := qs_wdata;
    elsif late then
      source := entry;
    else
      source := read_entry;
    end;
    if !entry_matches(source, oldest.queue) then
      error "enqueue works on a stale queue_state entry";
    end;
    if source.nonempty then
      commit_entry := source;
      commit_entry.tail := oldest.frame.slot;
    else
      commit_entry.nonempty := true;
      commit_entry.head := oldest.frame.slot;
      commit_entry.head_tpn := oldest.frame.tpn;
      commit_entry.tail := oldest.frame.slot;
    end;
  end;
  commit_link := data_ready & source.nonempty;

  -- absorb at the dequeue's tail
  absorb_open := (now = DEQUEUE_CHECK & entry.nonempty) | now = DEQUEUE_LINK | dequeue_holds;
  absorb := absorb_open & stage_count > 0 & in_flight = 0 & !oldest.discard
            & egress_open() & !free_req & !link_full & oldest.queue = dequeue_queue;
  absorb_empty := false;
  undefine absorb_tail;
  if absorb then
    if now = DEQUEUE_CHECK then
      absorb_empty := entry.head = check_tail;
      absorb_tail := check_tail;
    else
      absorb_empty := dequeue_clear;
      absorb_tail := tail;
    end;
  end;
  link_add := commit_link | (absorb & !absorb_empty);
  undefine link_add_slot;
  if absorb then
    link_add_slot := absorb_tail;
  elsif link_add then
    link_add_slot := source.tail;
  end;
  undefine fresh;
  if stage_count > 0 & !oldest.discard then
    fresh.next := oldest.frame.slot;
    fresh.next_tpn := oldest.frame.tpn;
  end;

  -- enqueue read
  dequeue_holds_queue := now != DEQUEUE_IDLE & !(now = DEQUEUE_CHECK & !entry.nonempty);
  read_start := !data_now & !deferred & !late & in_flight < stage_count
                & !following.discard & egress_open() & !free_req & !dequeue_start
                & !dequeue_holds
                & !(dequeue_holds_queue & following.queue = dequeue_queue)
                & pending_count + in_flight < LINK_DEPTH;

  discard_ready := stage_count > 0 & in_flight = 0 & !free_req
                   & (oldest.discard | !egress_open());
  discard_done := free_req & freed;

  -- link request register
  link_reading := link_req & !link_write;
  link_free := !link_req | granted;
  load_read := now = DEQUEUE_LINK & !link_reading & read_ahead = 0;
  load_pending := !load_read & pending_count != 0;
  load_fresh := !load_read & pending_count = 0 & link_add;
  pending_pop := link_free & load_pending;
  pending_push := link_add & !(link_free & load_fresh);
  if pending_push & link_full & !pending_pop then
    error "pending link queue overflows";
  end;
  pending_count_next := pending_count;
  if pending_pop then
    pending_count_next := pending_count_next - 1;
  end;
  if pending_push then
    pending_count_next := pending_count_next + 1;
  end;
  if load_read & link_free then
    if pending_write(dequeue_head) then
      error "dequeue link read goes ahead of a pending write to its link";
    end;
  end;

  sweep_step := !dequeue_start & !data_now & !dequeue_write & !read_start
                & stage_count = 0 & !read_now & !deferred & !late
                & now = DEQUEUE_IDLE & !dequeue_request.valid & !link_req
                & pending_count = 0 & !free_req;

  -- links go only to the tail of the queue that they extend
  if link_add then
    q := oldest.queue;
    if absorb then
      if order[q].count = 0 then
        error "link written at a slot that is not its queue's tail";
      elsif link_add_slot != order[q].frame[order[q].count - 1].slot then
        error "link written at a slot that is not its queue's tail";
      end;
    else
      if view_count(q) = 0 then
        error "link written at a slot that is not its queue's tail";
      elsif link_add_slot != view_tail(q) then
        error "link written at a slot that is not its queue's tail";
      end;
    end;
  end;
  if absorb then
    if absorb_empty != (order[oldest.queue].count = 0) then
      error "absorb misjudges whether the dequeue empties the queue";
    end;
  end;
  forward_next := read_start & read_now & oldest.queue = following.queue;

  -- clock edge
  queue_state_edge();
  slot_link_edge(granted);
  link_data_valid := link_req & granted & !link_write;
  if !link_data_valid then
    undefine link_rdata;
  end;

  -- queue_state pins
  qs_ce := dequeue_start | commit | deferred | dequeue_write | read_start;
  qs_we := commit | deferred | dequeue_write;
  read_deq_addr := dequeue_start;
  write_link := dequeue_write & (!dequeue_clear | absorb);
  if data_ready then
    qs_wdata := commit_entry;
    qs_addr := oldest.queue;
  elsif !deferred then
    empty_wdata();
    if dequeue_holds then
      qs_addr := dequeue_queue;
    elsif read_start then
      qs_addr := following.queue;
    else
      undefine qs_addr;
    end;
  end;
  if dequeue_write then
    dequeue_write_due := true;
  end;

  -- dequeue
  switch now
  case DEQUEUE_IDLE:
    if dequeue_start then
      dequeue_queue := dequeue_request.queue;
      dequeue_request.valid := false;
      undefine dequeue_request.queue;
      dequeue := DEQUEUE_READ;
    end;

  case DEQUEUE_READ:
    dequeue := DEQUEUE_DATA;

  case DEQUEUE_DATA:
    answer(read_entry);
    dequeue := DEQUEUE_CHECK;

  case DEQUEUE_CHECK:
    if !entry.nonempty then
      signal_done();
      dequeue := DEQUEUE_IDLE;
    else
      tail := check_tail;
      dequeue_head := entry.head;
      dequeue_clear := entry.head = check_tail & !absorb;
      if entry.head = check_tail then
        dequeue := DEQUEUE_WRITE;
      else
        dequeue := DEQUEUE_LINK;
      end;
    end;

  case DEQUEUE_LINK:
    if link_reading & granted then
      dequeue := DEQUEUE_LINK_DATA;
    end;

  case DEQUEUE_LINK_DATA, DEQUEUE_WRITE:
    if dequeue_write then
      signal_done();
      dequeue := DEQUEUE_IDLE;
    else
      dequeue := DEQUEUE_WRITE;
    end;
  end;

  if absorb then
    tail := oldest.frame.slot;
    dequeue_clear := false;
  end;
  if joins then
    tail_moved := true;
    moved_tail := oldest.frame.slot;
  elsif now = DEQUEUE_CHECK then
    tail_moved := false;
    undefine moved_tail;
  end;
  if dequeue = DEQUEUE_IDLE then
    undefine dequeue_queue;
    undefine dequeue_head;
    undefine dequeue_clear;
    if !dequeue_write_due then
      undefine tail;
    end;
  end;

  -- link request register and pending writes
  if link_free then
    if load_read then
      link_req := true;
      link_write := false;
      link_slot := dequeue_head;
      undefine link_wdata;
    elsif load_pending then
      link_req := true;
      link_write := true;
      link_slot := pending[0].slot;
      link_wdata := pending[0].data;
    elsif load_fresh then
      link_req := true;
      link_write := true;
      link_slot := link_add_slot;
      link_wdata := fresh;
    else
      clear_link_request();
    end;
  end;
  if pending_pop then
    for i: 1..LINK_DEPTH - 1 do
      pending[i - 1] := pending[i];
    end;
    undefine pending[LINK_DEPTH - 1];
    pending_count := pending_count - 1;
  end;
  if pending_push then
    pending[pending_count].slot := link_add_slot;
    pending[pending_count].data := fresh;
    pending_count := pending_count + 1;
  end;
  if now = DEQUEUE_CHECK & entry.nonempty & entry.head != check_tail then
    read_ahead := pending_count_next;
  elsif pending_pop & read_ahead != 0 then
    read_ahead := read_ahead - 1;
  end;

  -- discards
  if discard_ready then
    free_req := true;
    free_slot := oldest.frame.slot;
  elsif discard_done then
    release_slot(free_slot);
    free_req := false;
    undefine free_slot;
  end;

  -- stage
  if commit | deferred | absorb then
    push_order(oldest.queue, oldest.frame);
  end;
  retire := commit | deferred | discard_done | absorb;
  advance := read_start | discard_done | absorb;
  if retire then
    pop_stage();
  end;
  if advance & !retire then
    in_flight := in_flight + 1;
  elsif retire & !advance then
    in_flight := in_flight - 1;
  end;

  data_now := read_now;
  read_now := read_start;
  deferred := defer;
  late := late_next;
  if !late_next then
    data_forward := read_forward;
  end;
  read_forward := forward_next;
  if link_data_now then
    next_link := link_data;
  elsif absorb & absorb_empty then
    next_link := fresh;
  end;
  if now = DEQUEUE_DATA | late_next then
    entry := read_entry;
  else
    undefine entry;
  end;

  -- sweep, one queue at a time
  if sweep_step then
    if sweep_pending & !line_reset then
      sweep_pending := false;
      sweeping := true;
      sweep_index := 0;
    elsif sweeping then
      qs_ce := true;
      qs_we := false;
      qs_addr := sweep_index;
      mode := SWEEP_READ;
    end;
  end;
end;

procedure sweep_cycle(granted: boolean; freed: boolean);
var
  checked: entry_t;
  q: queue_t;
  link_data: link_t;
  link_data_now: boolean;
begin
  checked := entry;
  link_data := link_rdata;
  link_data_now := link_data_valid;
  if mode = SWEEP_DATA then
    entry := qs_rdata;
  else
    undefine entry;
  end;
  q := sweep_index;

  queue_state_edge();
  slot_link_edge(granted);
  link_data_valid := link_req & granted & !link_write;
  if !link_data_valid then
    undefine link_rdata;
  end;

  qs_ce := false;
  qs_we := false;
  read_deq_addr := false;
  write_link := false;
  undefine qs_addr;
  empty_wdata();

  switch mode
  case SWEEP_READ:
    mode := SWEEP_DATA;

  case SWEEP_DATA:
    mode := SWEEP_CHECK;

  case SWEEP_CHECK:
    if checked.nonempty then
      op_slot := checked.head;
      tail := checked.tail;
      if checked.head = checked.tail then
        free_req := true;
        free_slot := checked.head;
        mode := SWEEP_FREE;
      else
        link_req := true;
        link_write := false;
        link_slot := checked.head;
        mode := SWEEP_LINK;
      end;
    else
      finish_queue();
      mode := RUN;
    end;

  case SWEEP_LINK:
    if granted then
      clear_link_request();
      free_req := true;
      free_slot := op_slot;
      mode := SWEEP_FREE;
    end;

  -- a slot is freed only after its link has been read
  case SWEEP_FREE:
    if freed then
      pop_order(q, free_slot, true);
      release_slot(free_slot);
      if op_slot = tail then
        free_req := false;
        undefine free_slot;
        undefine op_slot;
        undefine tail;
        undefine next_link;
        qs_ce := true;
        qs_we := true;
        qs_addr := q;
        mode := SWEEP_CLEAR;
      else
        op_slot := next_link.next;
        free_slot := next_link.next;
        if op_slot != tail then
          free_req := false;
          link_req := true;
          link_write := false;
          link_slot := op_slot;
          mode := SWEEP_LINK;
        end;
      end;
    end;

  case SWEEP_CLEAR:
    finish_queue();
    mode := RUN;
  end;

  if link_data_now then
    next_link := link_data;
  end;
end;

procedure engine_cycle(granted: boolean; freed: boolean);
var
  ready_next: boolean;
begin
  ready_next := free_req & !freed;
  if mode = RUN then
    run_cycle(granted, freed);
  else
    sweep_cycle(granted, freed);
  end;
  free_ready := ready_next & free_req;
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
    if port_request[p].kind != REQUEST_NONE & port_request[p].frame.slot = s then
      found := found + 1;
    end;
  end;
  for i: stage_index_t do
    if i < stage_count then
      if stage_entry[i].frame.slot = s then
        found := found + 1;
      end;
    end;
  end;
  for q: queue_t do
    found := found + in_order(q, s);
  end;
  if taken_valid & taken.slot = s then
    found := found + 1;
  end;
  if scheduler.holding & scheduler.slot = s then
    found := found + 1;
  end;
  if other[s] then
    found := found + 1;
  end;
  return found;
end;

-- the link a reader would find once the pending writes have gone
function linked(s: slot_t): link_t;
var
  found: link_t;
begin
  found := slot_link[s];
  if link_req & link_write & link_slot = s then
    found := link_wdata;
  end;
  for i: pending_index_t do
    if i < pending_count then
      if pending[i].slot = s then
        found := pending[i].data;
      end;
    end;
  end;
  return found;
end;

-- a queue is settled when no enqueue, dequeue, write or sweep is on it
function settled(q: queue_t): boolean;
begin
  if holds_view(q) | (dequeue != DEQUEUE_IDLE & dequeue_queue = q) then
    return false;
  end;
  if qs_ce & qs_we & !isundefined(qs_addr) then
    if qs_addr = q then
      return false;
    end;
  end;
  for i: stage_index_t do
    if i < in_flight then
      if stage_entry[i].queue = q then
        return false;
      end;
    end;
  end;
  if mode != RUN & !isundefined(sweep_index) then
    if sweep_index = q then
      return false;
    end;
  end;
  return true;
end;

function table_matches(q: queue_t): boolean;
var
  current: slot_t;
  link: link_t;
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
    link := linked(current);
    if i + 1 >= order[q].count | isundefined(link.next) then
      return false;
    end;
    if link.next_tpn != order[q].frame[i + 1].tpn then
      return false;
    end;
    current := link.next;
  end;
  return false;
end;

function drained(): boolean;
begin
  return (forall s: slot_t do free[s] endforall)
         & (forall p: port_t do port_request[p].kind = REQUEST_NONE endforall)
         & stage_count = 0 & mode = RUN & dequeue = DEQUEUE_IDLE & !qs_we
         & !link_req & pending_count = 0 & !scheduler.holding & egress_open();
end;

startstate "queues initialized"
begin
  for s: slot_t do
    free[s] := true;
    other[s] := false;
  end;
  undefine slot_link;

  for p: port_t do
    port_request[p].kind := REQUEST_NONE;
    undefine port_request[p].frame;
    undefine port_request[p].queue;
  end;
  undefine stage_entry;
  stage_count := 0;
  in_flight := 0;

  for q: queue_t do
    queue_state[q].nonempty := false;
    undefine queue_state[q].head;
    undefine queue_state[q].head_tpn;
    undefine queue_state[q].tail;
    order[q].count := 0;
    undefine order[q].frame;
    undefine order[q].condemned;
  end;
  qs_ce := false;
  qs_we := false;
  undefine qs_addr;
  empty_wdata();
  read_deq_addr := false;
  write_link := false;
  undefine qs_rdata;
  undefine entry;

  read_now := false;
  data_now := false;
  deferred := false;
  late := false;
  read_forward := false;
  data_forward := false;

  dequeue := DEQUEUE_IDLE;
  undefine dequeue_queue;
  undefine tail;
  undefine dequeue_head;
  undefine dequeue_clear;
  tail_moved := false;
  undefine moved_tail;
  undefine next_link;

  clear_link_request();
  undefine link_rdata;
  link_data_valid := false;
  undefine pending;
  pending_count := 0;
  read_ahead := 0;

  free_req := false;
  undefine free_slot;
  free_ready := false;

  mode := RUN;
  line_reset := false;
  sweep_pending := false;
  sweeping := false;
  undefine sweep_index;
  undefine op_slot;

  scheduler.asked := false;
  scheduler.holding := false;
  undefine scheduler.slot;
  undefine scheduler.reads_granted;
  undefine scheduler.engine_done;
  dequeue_request.valid := false;
  undefine dequeue_request.queue;

  taken_valid := false;
  undefine taken;
  held.valid := false;
  undefine held.queue;
  undefine held.frame;
  dequeue_write_due := false;
end;

-- one core cycle; a grant or a free acknowledge only while one is asked
ruleset granted: boolean; freed: boolean do
  rule "clock"
    (!granted | link_req) & (!freed | (free_req & free_ready))
  ==>
  begin
    engine_cycle(granted, freed);
  end;
end;

-- ports: a slot is allocated, written and its enqueue or discard requested
ruleset p: port_t; s: slot_t; q: queue_t; t: tpn_t do
  rule "frame written"
    port_request[p].kind = REQUEST_NONE & free[s] & egress_open()
  ==>
  begin
    free[s] := false;
    port_request[p].kind := REQUEST_ENQUEUE;
    port_request[p].frame.slot := s;
    port_request[p].frame.tpn := t;
    port_request[p].queue := q;
  end;
end;

ruleset p: port_t; s: slot_t do
  rule "frame aborted"
    port_request[p].kind = REQUEST_NONE & free[s] & egress_open()
  ==>
  begin
    free[s] := false;
    port_request[p].kind := REQUEST_DISCARD;
    port_request[p].frame.slot := s;
  end;
end;

ruleset p: port_t do
  rule "stage takes request"
    stage_count < STAGE_DEPTH & port_request[p].kind != REQUEST_NONE
  ==>
  begin
    stage_entry[stage_count].discard := port_request[p].kind = REQUEST_DISCARD;
    stage_entry[stage_count].frame := port_request[p].frame;
    if port_request[p].kind = REQUEST_ENQUEUE then
      stage_entry[stage_count].queue := port_request[p].queue;
    end;
    stage_count := stage_count + 1;
    port_request[p].kind := REQUEST_NONE;
    undefine port_request[p].frame;
    undefine port_request[p].queue;
  end;
end;

-- calendar scheduler
ruleset q: queue_t do
  rule "position taken"
    egress_open() & !scheduler.asked & (!scheduler.holding | scheduler.reads_granted)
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
-- a foreign link is written as a self link, which no enqueue here can produce
ruleset s: slot_t do
  rule "other egress queues a slot"
    OTHER_ENGINE & free[s] & forall other_slot: slot_t do !other[other_slot] endforall
  ==>
  begin
    free[s] := false;
    slot_link[s].next := s;
    slot_link[s].next_tpn := 0;
    other[s] := true;
  end;

  rule "other egress frees slot"
    other[s]
  ==>
  begin
    undefine slot_link[s];
    other[s] := false;
    release_slot(s);
  end;
end;

-- line reset of the egress port
rule "line reset asserted"
  LINE_RESETS & !line_reset
==>
begin
  line_reset := true;
  sweep_pending := true;
  for q: queue_t do
    for i: position_t do
      if i < order[q].count then
        order[q].condemned[i] := true;
      end;
    end;
  end;
end;

rule "line reset released"
  line_reset
==>
begin
  line_reset := false;
end;

invariant "every slot has exactly one owner"
  forall s: slot_t do owners(s) = 1 endforall;

invariant "tables hold the queues when no operation is on them"
  forall q: queue_t do
    settled(q) -> table_matches(q)
  endforall;

invariant "at most two enqueues are in flight"
  in_flight <= stage_count & in_flight <= 2;

liveness "every frame can drain"
  drained();
