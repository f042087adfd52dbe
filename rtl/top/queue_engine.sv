module queue_engine
  import osux_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,

  input  logic [NUM_PORTS-1:0]      enq_req,
  input  logic [NUM_PORTS-1:0]      enq_discard,
  input  logic [NUM_PORTS-1:0][7:0] enq_queue,
  input  logic [NUM_PORTS-1:0][8:0] enq_slot,
  input  logic [NUM_PORTS-1:0][7:0] enq_tpn,
  output logic [NUM_PORTS-1:0]      enq_ack,

  input  logic                      deq_req,
  input  logic                      deq_soon,
  input  logic [7:0]                deq_queue,
  output logic                      deq_ack,
  output logic                      deq_empty,
  output logic [8:0]                deq_slot,
  output logic [10:0]               deq_base,
  output logic [7:0]                deq_tpn,
  output logic                      deq_done,

  output logic                      link_req,
  output logic                      link_write,
  output logic [8:0]                link_slot,
  output logic [21:0]               link_wdata,
  input  logic                      link_gnt,
  input  logic [21:0]               link_rdata,

  output logic                      free_req,
  output logic [8:0]                free_slot,
  input  logic                      free_ack,

  input  logic                      line_reset,
  output logic                      egress_open,
  output logic                      init_done
);

  localparam int STAGE_DEPTH = 4;

  typedef enum logic [2:0] {
    INIT,
    RUN,
    SW_READ,
    SW_DATA,
    SW_CHECK,
    SW_LINK,
    SW_FREE,
    SW_CLEAR
  } state_t;

  typedef enum logic [2:0] {
    DQ_IDLE,
    DQ_READ,
    DQ_DATA,
    DQ_CHECK,
    DQ_LINK,
    DQ_LINK_DATA,
    DQ_WRITE
  } dequeue_t;

  // base_high holds bits [10:6] of the slot's base address 6s
  typedef struct packed {
    logic [4:0] base_high;
    logic       nonempty;
    logic [8:0] head;
    logic [7:0] head_tpn;
    logic [8:0] tail;
  } entry_t;

  typedef struct packed {
    logic [4:0] base_high;
    logic [8:0] next;
    logic [7:0] next_tpn;
  } link_t;

  typedef struct packed {
    logic       discard;
    logic [7:0] queue;
    logic [8:0] slot;
    logic [7:0] tpn;
  } request_t;

  function automatic logic [4:0] base_high_of(logic [8:0] slot);
    return 5'((11'(slot) * 11'd6) >> 6);
  endfunction

  state_t      state;
  dequeue_t    dequeue;
  logic [7:0]  index;
  logic        index_last;
  logic [8:0]  op_slot;
  logic [8:0]  tail;
  entry_t      entry;
  link_t       next_link;
  logic        link_data_valid;
  logic        sweep_pending;
  logic        sweeping;
  logic        busy_elsewhere;
  entry_t      read_entry;
  link_t       read_link;

  logic                 choosing;
  logic [NUM_PORTS-1:0] chosen;
  request_t             chosen_request;
  logic [NUM_PORTS-1:0] requested;
  logic [NUM_PORTS-1:0] ack_before;
  logic [NUM_PORTS-1:0] eligible;
  logic [NUM_PORTS-1:0] ahead;
  logic [NUM_PORTS-1:0] first;
  logic [NUM_PORTS-1:0] after_last;
  logic [NUM_PORTS-1:0] after_winner;
  logic [NUM_PORTS-1:0] winner;
  logic                 found;
  logic                 choose;
  logic                 enq_waiting;

  request_t    stage [STAGE_DEPTH];
  logic [2:0]  write_pointer;
  logic [2:0]  read_pointer;
  logic [2:0]  next_pointer;
  logic [2:0]  stage_fill;
  request_t    oldest;
  request_t    following;
  logic        stage_empty;

  logic        read_now;
  logic        data_now;
  logic        read_forward;
  logic        data_forward;
  logic        run;
  logic        dequeue_start;
  logic        dequeue_busy;
  logic        dequeue_write;
  logic        dequeue_holds;
  logic        dequeue_clear;
  logic [7:0]  dequeue_queue;
  logic [7:0]  dequeue_queue_now;
  logic [8:0]  dequeue_head;
  logic        link_full;
  logic [2:0]  in_flight;
  logic        absorb_empty;
  logic        dequeue_holds_queue;
  logic        joins_dequeue;
  logic        tail_moved;
  logic [8:0]  moved_tail;
  logic [8:0]  check_tail;
  logic        link_reading;
  logic        dequeue_link_want;
  logic        commit;
  logic        defer;
  logic        deferred;
  logic        deferred_commit;
  logic        late;
  logic        late_next;
  logic        data_ready;
  logic        commit_link;
  logic        absorb;
  logic        absorb_open;
  logic [8:0]  absorb_tail;
  logic        link_add;
  logic [8:0]  link_add_slot;
  entry_t      source;
  entry_t      commit_entry;
  logic [4:0]  oldest_base_high;
  logic [4:0]  read_base_high;
  logic [4:0]  data_base_high;
  logic [4:0]  link_base_high;
  logic [21:0] commit_link_data;
  logic        read_start;
  logic        discard_ready;
  logic        discard_done;
  logic        quiet;

  localparam int LINK_DEPTH = 4;

  logic [8:0]  pending_slot [LINK_DEPTH];
  logic [21:0] pending_data [LINK_DEPTH];
  logic [2:0]  pending_count;
  logic [1:0]  pending_first;
  logic [1:0]  pending_next;
  logic [2:0]  read_ahead;
  logic        link_free;
  logic        load_read;
  logic        load_pending;
  logic        load_fresh;
  logic        pending_pop;
  logic        pending_push;
  logic [2:0]  pending_count_next;

  logic        qs_ce;
  logic        qs_we;
  logic [7:0]  qs_addr;
  logic [7:0]  deq_addr;
  logic        read_deq_addr;
  entry_t      qs_wdata;
  logic        write_link;
  entry_t      qs_wd_pin;
  logic [31:0] qs_rdata;

  // queue state
  // The pins come from flops. Only the dequeue's write of the next head takes
  // its data straight from the link flops, through a select that is itself a
  // flop.
  assign qs_wd_pin = write_link
                   ? '{base_high: next_link.base_high, nonempty: 1'b1, head: next_link.next,
                       head_tpn: next_link.next_tpn, tail: tail}
                   : qs_wdata;

  // The scheduler's queue number is taken into a flop of its own in every
  // cycle, because it comes from the calendar macro late in the cycle.
  always_ff @(posedge clk) begin
    deq_addr <= deq_queue;
  end

  sram_1p_256x32 u_queue_state (
    .clk   (clk),
    .ce    (qs_ce),
    .we    (qs_we),
    .addr  (read_deq_addr ? deq_addr : qs_addr),
    .wdata (qs_wd_pin),
    .rdata (qs_rdata)
  );

  assign read_entry = qs_rdata;
  assign read_link = link_rdata;

  // The read data goes into flops as it is, and every decision on it is
  // taken a cycle later.
  always_ff @(posedge clk) begin
    entry <= read_entry;
  end

  always_ff @(posedge clk) begin
    if (link_data_valid) begin
      next_link <= read_link;
    end else if (absorb & absorb_empty) begin
      next_link <= '{base_high: oldest_base_high, next: oldest.slot, next_tpn: oldest.tpn};
    end
  end

  // enqueue requests, registered, then round robin into the stage
  // The port is acknowledged when it is chosen, and its data is taken a cycle
  // later through a one-hot select. A port drops its request the cycle after
  // the acknowledge, so the registered requests of two cycles are masked. A
  // request can be chosen in every cycle while the stage has room.
  always_comb begin
    eligible = requested & ~enq_ack & ~ack_before;
    ahead = eligible & after_last;
    first = (ahead != '0) ? ahead : eligible;
    found = 1'b0;
    for (int p = 0; p < NUM_PORTS; p++) begin
      winner[p] = first[p] & ~found;
      after_winner[p] = found;
      found = found | first[p];
    end
  end

  assign stage_fill = write_pointer - read_pointer;
  assign stage_empty = write_pointer == read_pointer;
  assign choose = (eligible != '0) & ((4'(stage_fill) + 4'(choosing)) < 4'(STAGE_DEPTH));
  assign enq_waiting = ~stage_empty | choosing | (eligible != '0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      requested <= '0;
      ack_before <= '0;
      enq_ack <= '0;
      choosing <= 1'b0;
      chosen <= '0;
      after_last <= '1;
    end else begin
      requested <= enq_req;
      ack_before <= enq_ack;
      enq_ack <= '0;
      choosing <= choose;
      if (choose) begin
        enq_ack <= winner;
        chosen <= winner;
        after_last <= after_winner;
      end
    end
  end

  always_comb begin
    chosen_request = '0;
    for (int p = 0; p < NUM_PORTS; p++) begin
      chosen_request.queue = chosen_request.queue | (enq_queue[p] & {8{chosen[p]}});
      chosen_request.slot = chosen_request.slot | (enq_slot[p] & {9{chosen[p]}});
      chosen_request.tpn = chosen_request.tpn | (enq_tpn[p] & {8{chosen[p]}});
    end
    chosen_request.discard = (enq_discard & chosen) != '0;
  end

  always_ff @(posedge clk) begin
    if (choosing) begin
      stage[write_pointer[1:0]] <= chosen_request;
    end
  end

  assign oldest = stage[read_pointer[1:0]];
  assign following = stage[next_pointer[1:0]];

  // pipeline
  // An enqueue reads its entry and writes it two cycles later, so two
  // enqueues overlap (read, read, write, write). The second reads before the
  // first has written, so when both name one queue the second takes the
  // first's write data in place of the macro's. read_pointer is the oldest
  // request not yet written and next_pointer the next to read.
  assign run = state == RUN;
  assign dequeue_busy = dequeue != DQ_IDLE;
  assign in_flight = next_pointer - read_pointer;
  assign dequeue_start = run & ~dequeue_busy & deq_req;
  assign dequeue_queue_now = (dequeue == DQ_READ) ? deq_addr : dequeue_queue;
  assign link_full = pending_count == 3'(LINK_DEPTH);

  // A dequeue reads at once. An enqueue whose write the dequeue's read
  // displaces keeps its address and data on the pins and writes in the next
  // cycle, and the enqueue read after it then writes a cycle late from the
  // registered read data.
  // An enqueue of the dequeue's queue that writes after the dequeue's read
  // writes as usual, and the dequeue takes its slot as the queue's tail, so
  // that the dequeue's own later write holds it.
  assign data_ready = (data_now & ~deferred) | late;
  assign defer = data_now & dequeue_start;
  assign deferred_commit = deferred;
  assign late_next = deferred & data_now;
  assign commit = data_ready & ~dequeue_start;
  assign joins_dequeue = (commit | deferred_commit) & ((dequeue == DQ_READ) | (dequeue == DQ_DATA))
                       & (oldest.queue == dequeue_queue_now);
  assign check_tail = tail_moved ? moved_tail : entry.tail;
  assign dequeue_holds = (dequeue == DQ_LINK_DATA) | (dequeue == DQ_WRITE);
  assign dequeue_write = dequeue_holds & ~data_now;

  assign source = data_forward ? qs_wdata : late ? entry : read_entry;
  assign oldest_base_high = base_high_of(oldest.slot);
  assign commit_entry = source.nonempty
                      ? '{base_high: source.base_high, nonempty: 1'b1, head: source.head,
                          head_tpn: source.head_tpn, tail: oldest.slot}
                      : '{base_high: data_base_high, nonempty: 1'b1, head: oldest.slot,
                          head_tpn: oldest.tpn, tail: oldest.slot};
  assign commit_link = data_ready & source.nonempty;
  assign link_base_high = absorb ? oldest_base_high : data_base_high;
  assign commit_link_data = {link_base_high, oldest.slot, oldest.tpn};

  // A dequeue keeps its queue's tail in the tail register until its write.
  // An enqueue of that queue then writes only the link at the tail and
  // becomes the tail, and the dequeue writes it with the next head. When the
  // dequeue empties the queue, the enqueue becomes its only frame with no link
  // write, and the dequeue writes it as head and tail. Such an enqueue waits
  // for the oldest place.
  assign absorb_open = ((dequeue == DQ_CHECK) & entry.nonempty)
                     | (dequeue == DQ_LINK) | (dequeue == DQ_LINK_DATA) | (dequeue == DQ_WRITE);
  assign absorb_empty = (dequeue == DQ_CHECK) ? entry.head == check_tail : dequeue_clear;
  assign absorb_tail = (dequeue == DQ_CHECK) ? check_tail : tail;
  assign absorb = run & absorb_open & ~stage_empty & (next_pointer == read_pointer) & ~oldest.discard
                & egress_open & ~free_req & ~link_full & (oldest.queue == dequeue_queue);
  assign link_add = commit_link | (absorb & ~absorb_empty);
  assign link_add_slot = absorb ? absorb_tail : source.tail;

  // a queue that a dequeue holds is not read
  // A dequeue that finds its queue empty writes nothing and holds it no
  // longer than its read. An enqueue reads only while the pending link writes
  // leave room for its own and those of the enqueues in flight, so that none
  // has to wait at its write.
  assign dequeue_holds_queue = dequeue_busy & ~((dequeue == DQ_CHECK) & ~entry.nonempty);
  assign read_start = run & ~data_now & ~deferred & ~late & (next_pointer != write_pointer)
               & ~following.discard & egress_open & ~free_req & ~dequeue_start
               & ~dequeue_holds
               & ~(dequeue_holds_queue & (following.queue == dequeue_queue_now))
               & ((pending_count + in_flight) < 3'(LINK_DEPTH));

  // discards and closed-egress requests wait for the oldest place
  assign discard_ready = run & ~stage_empty & (next_pointer == read_pointer) & ~free_req
                       & (oldest.discard | ~egress_open);
  assign discard_done = run & free_req & free_ack;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      next_pointer <= '0;
      read_now <= 1'b0;
      data_now <= 1'b0;
      deferred <= 1'b0;
      late <= 1'b0;
      read_forward <= 1'b0;
      data_forward <= 1'b0;
    end else begin
      if (choosing) begin
        write_pointer <= write_pointer + 3'd1;
      end
      if (commit | deferred_commit | discard_done | absorb) begin
        read_pointer <= read_pointer + 3'd1;
      end
      if (read_start | discard_done | absorb) begin
        next_pointer <= next_pointer + 3'd1;
      end
      read_now <= read_start;
      data_now <= read_now;
      deferred <= defer;
      late <= late_next;
      read_forward <= read_start & read_now & (oldest.queue == following.queue);
      data_forward <= late_next ? data_forward : read_forward;
    end
  end

  // upper base bits of the enqueue being read, ready at its write
  always_ff @(posedge clk) begin
    read_base_high <= base_high_of(following.slot);
    data_base_high <= late_next ? data_base_high : read_base_high;
  end

  assign link_reading = link_req & ~link_write;
  assign dequeue_link_want = (dequeue == DQ_LINK) & ~link_reading;

  // slot link requests
  // The request register is loaded again in the cycle of its grant, so an
  // engine can have a link access granted in every cycle. The dequeue's link
  // read goes once the writes that were waiting when it read its entry have
  // gone, ahead of any written later. Other link writes wait in order in the
  // pending queue.
  assign link_free = ~link_req | link_gnt;
  assign load_read = dequeue_link_want & (read_ahead == 3'd0);
  assign load_pending = ~load_read & (pending_count != 3'd0);
  assign load_fresh = ~load_read & (pending_count == 3'd0) & link_add;
  assign pending_pop = link_free & load_pending;
  assign pending_push = link_add & ~(link_free & load_fresh);
  assign pending_count_next = pending_count - 3'(pending_pop) + 3'(pending_push);

  assign quiet = stage_empty & ~choosing & ~read_now & ~data_now & ~deferred & ~late & ~dequeue_busy & ~deq_req
               & ~link_req & (pending_count == 3'd0) & ~free_req;

  assign busy_elsewhere = deq_req | (enq_waiting & ~deq_soon) | (sweep_pending & ~line_reset);

  // egress state
  // A line reset leaves a sweep pending, and each release starts the sweep
  // again at queue 0. The egress opens only after a whole sweep.
  assign egress_open = init_done & ~line_reset & ~sweep_pending & ~sweeping;

  // operations
  // The queue state pins and the slot link request are set a cycle ahead.
  // While the engine runs, a dequeue read comes first, then an enqueue write,
  // then a dequeue write, then an enqueue read. The sweep and the
  // initialization run alone.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= INIT;
      dequeue <= DQ_IDLE;
      index <= 8'd0;
      index_last <= 1'b0;
      init_done <= 1'b0;
      sweep_pending <= 1'b0;
      sweeping <= 1'b0;
      deq_ack <= 1'b0;
      deq_done <= 1'b0;
      link_req <= 1'b0;
      link_write <= 1'b0;
      link_data_valid <= 1'b0;
      pending_count <= 3'd0;
      pending_first <= 2'd0;
      pending_next <= 2'd0;
      read_ahead <= 3'd0;
      tail_moved <= 1'b0;
      free_req <= 1'b0;
      qs_ce <= 1'b0;
      qs_we <= 1'b0;
      write_link <= 1'b0;
      read_deq_addr <= 1'b0;
    end else begin
      deq_ack <= 1'b0;
      deq_done <= 1'b0;
      link_data_valid <= link_req & link_gnt & ~link_write;
      qs_ce <= 1'b0;
      qs_we <= 1'b0;
      write_link <= 1'b0;
      read_deq_addr <= 1'b0;
      if (line_reset) begin
        sweep_pending <= 1'b1;
      end

      case (state)
        INIT: begin
          qs_ce <= 1'b1;
          qs_we <= 1'b1;
          qs_addr <= index;
          qs_wdata <= '0;
          index <= index + 8'd1;
          index_last <= index == 8'hFE;
          if (index_last) begin
            init_done <= 1'b1;
            state <= RUN;
          end
        end

        RUN: begin
          // queue state pins
          // The address and data select on flops alone, and only the enables
          // wait for the late decisions.
          qs_ce <= dequeue_start | commit | deferred_commit | dequeue_write | read_start;
          qs_we <= commit | deferred_commit | dequeue_write;
          read_deq_addr <= dequeue_start;
          write_link <= dequeue_write & (~dequeue_clear | absorb);
          qs_wdata <= (data_ready ? commit_entry : '0) | (deferred ? qs_wdata : '0);
          if (data_ready) begin
            qs_addr <= oldest.queue;
          end else if (deferred) begin
            qs_addr <= qs_addr;
          end else if (dequeue_holds) begin
            qs_addr <= dequeue_queue;
          end else if (~stage_empty) begin
            qs_addr <= following.queue;
          end else begin
            qs_addr <= index;
          end
          if (dequeue_write) begin
            deq_done <= 1'b1;
          end
          if (~dequeue_start & ~data_now & ~dequeue_write & ~read_start & quiet) begin
            if (sweep_pending & ~line_reset) begin
              sweep_pending <= 1'b0;
              sweeping <= 1'b1;
              index <= 8'd0;
              index_last <= 1'b0;
            end else if (sweeping) begin
              qs_ce <= 1'b1;
              state <= SW_READ;
            end
          end

          // dequeue
          // The answer is loaded straight from the read data.
          case (dequeue)
            DQ_IDLE: begin
              if (dequeue_start) begin
                dequeue <= DQ_READ;
              end
            end
            DQ_READ: begin
              dequeue_queue <= deq_addr;
              dequeue <= DQ_DATA;
            end
            DQ_DATA: begin
              deq_ack <= 1'b1;
              deq_empty <= ~read_entry.nonempty;
              deq_slot <= read_entry.head;
              deq_base <= {read_entry.base_high, 6'(read_entry.head[4:0] * 6'd6)};
              deq_tpn <= read_entry.head_tpn;
              dequeue <= DQ_CHECK;
            end
            DQ_CHECK: begin
              tail <= check_tail;
              dequeue_head <= entry.head;
              dequeue_clear <= (entry.head == check_tail) & ~absorb;
              if (!entry.nonempty) begin
                deq_done <= 1'b1;
                dequeue <= DQ_IDLE;
              end else if (entry.head == check_tail) begin
                dequeue <= DQ_WRITE;
              end else begin
                dequeue <= DQ_LINK;
              end
            end
            DQ_LINK: begin
              if (link_reading & link_gnt) begin
                dequeue <= DQ_LINK_DATA;
              end
            end
            DQ_LINK_DATA, DQ_WRITE: begin
              dequeue <= dequeue_write ? DQ_IDLE : DQ_WRITE;
            end
            default: begin
              dequeue <= DQ_IDLE;
            end
          endcase
          if (absorb) begin
            tail <= oldest.slot;
            dequeue_clear <= 1'b0;
          end
          if (joins_dequeue) begin
            tail_moved <= 1'b1;
            moved_tail <= oldest.slot;
          end else if (dequeue == DQ_CHECK) begin
            tail_moved <= 1'b0;
          end

          // slot links
          // One of the writes ahead of the dequeue's read may be the link it
          // reads, so the read waits for them.
          if (link_free) begin
            link_req <= load_read | load_pending | load_fresh;
            link_write <= ~load_read;
            link_slot <= load_read ? dequeue_head : load_pending ? pending_slot[pending_first] : link_add_slot;
            link_wdata <= load_pending ? pending_data[pending_first] : commit_link_data;
          end
          if (pending_push) begin
            pending_slot[pending_next] <= link_add_slot;
            pending_data[pending_next] <= commit_link_data;
          end
          if (pending_pop) begin
            pending_first <= pending_first + 2'd1;
          end
          if (pending_push) begin
            pending_next <= pending_next + 2'd1;
          end
          pending_count <= pending_count_next;
          if ((dequeue == DQ_CHECK) & entry.nonempty & (entry.head != check_tail)) begin
            read_ahead <= pending_count_next;
          end else if (pending_pop & (read_ahead != 3'd0)) begin
            read_ahead <= read_ahead - 3'd1;
          end

          // discard
          if (discard_ready) begin
            free_req <= 1'b1;
            free_slot <= oldest.slot;
          end else if (discard_done) begin
            free_req <= 1'b0;
          end
        end

        // sweep, one queue per operation
        // Reads run two queues ahead of the check, so that an empty queue costs
        // one cycle while no request waits. A read past the one needed is
        // harmless.
        SW_READ: begin
          qs_ce <= 1'b1;
          qs_addr <= qs_addr + 8'd1;
          state <= SW_DATA;
        end
        SW_DATA: begin
          qs_ce <= 1'b1;
          qs_addr <= qs_addr + 8'd1;
          state <= SW_CHECK;
        end
        SW_CHECK: begin
          op_slot <= entry.head;
          tail <= entry.tail;
          free_slot <= entry.head;
          link_slot <= entry.head;
          if (entry.nonempty) begin
            if (entry.head == entry.tail) begin
              free_req <= 1'b1;
              state <= SW_FREE;
            end else begin
              link_req <= 1'b1;
              link_write <= 1'b0;
              state <= SW_LINK;
            end
          end else begin
            index <= index + 8'd1;
            index_last <= index == 8'hFE;
            if (index_last) begin
              sweeping <= 1'b0;
              state <= RUN;
            end else if (busy_elsewhere) begin
              state <= RUN;
            end else begin
              qs_ce <= 1'b1;
              qs_addr <= qs_addr + 8'd1;
            end
          end
        end
        SW_LINK: begin
          if (link_gnt) begin
            link_req <= 1'b0;
            free_req <= 1'b1;
            free_slot <= op_slot;
            state <= SW_FREE;
          end
        end
        SW_FREE: begin
          if (free_ack) begin
            if (op_slot == tail) begin
              free_req <= 1'b0;
              qs_ce <= 1'b1;
              qs_we <= 1'b1;
              qs_addr <= index;
              qs_wdata <= '0;
              state <= SW_CLEAR;
            end else begin
              op_slot <= next_link.next;
              free_slot <= next_link.next;
              link_slot <= next_link.next;
              if (next_link.next != tail) begin
                free_req <= 1'b0;
                link_req <= 1'b1;
                link_write <= 1'b0;
                state <= SW_LINK;
              end
            end
          end
        end
        SW_CLEAR: begin
          index <= index + 8'd1;
          index_last <= index == 8'hFE;
          if (index_last) begin
            sweeping <= 1'b0;
          end
          state <= RUN;
        end

        default: begin
          state <= RUN;
        end
      endcase
    end
  end

  // checks
  function automatic logic write_waits(logic [8:0] slot);
    logic found_slot;
    found_slot = 1'b0;
    for (int i = 0; i < LINK_DEPTH; i++) begin
      if (3'(i) < pending_count && pending_slot[2'(pending_first + 2'(i))] == slot) begin
        found_slot = 1'b1;
      end
    end
    return found_slot;
  endfunction

  answer_in_range: assert property (@(posedge clk) disable iff (!rst_n)
    deq_ack && !deq_empty |-> deq_slot < 9'(NUM_SLOTS));
  answer_base: assert property (@(posedge clk) disable iff (!rst_n)
    deq_ack && !deq_empty |-> deq_base == 11'(deq_slot) * 11'd6);
  enqueue_in_range: assert property (@(posedge clk) disable iff (!rst_n)
    commit || deferred_commit |-> oldest.slot < 9'(NUM_SLOTS));
  deferred_alone: assert property (@(posedge clk) disable iff (!rst_n)
    deferred |-> !read_now && !late && dequeue == DQ_READ && qs_addr == oldest.queue);
  late_alone: assert property (@(posedge clk) disable iff (!rst_n)
    late |-> !read_now && !data_now && !deferred && dequeue == DQ_DATA);
  stage_kept: assert property (@(posedge clk) disable iff (!rst_n)
    choosing |-> stage_fill < 3'(STAGE_DEPTH));
  link_room: assert property (@(posedge clk) disable iff (!rst_n)
    pending_push |-> pending_count < 3'(LINK_DEPTH) || pending_pop);
  link_read_after_writes: assert property (@(posedge clk) disable iff (!rst_n)
    load_read && link_free |-> !write_waits(dequeue_head));
  absorb_in_range: assert property (@(posedge clk) disable iff (!rst_n)
    absorb |-> oldest.slot < 9'(NUM_SLOTS) && (dequeue == DQ_CHECK || absorb_empty || absorb_tail != dequeue_head));
  joins_in_flight: assert property (@(posedge clk) disable iff (!rst_n)
    joins_dequeue |-> in_flight != 3'd0);
  enqueue_link_room: assert property (@(posedge clk) disable iff (!rst_n)
    commit_link |-> !link_full);
  link_held: assert property (@(posedge clk) disable iff (!rst_n)
    link_req && !link_gnt |=> link_req && $stable(link_slot) && $stable(link_write));
  grant_when_asked: assert property (@(posedge clk) disable iff (!rst_n)
    link_gnt |-> link_req);
  free_ack_when_asked: assert property (@(posedge clk) disable iff (!rst_n)
    free_ack |-> free_req);

endmodule
