module port_in (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ready_enable,
  input  logic         ig_valid,
  input  logic         ig_sof,
  input  logic         ig_abort,
  input  logic [7:0]   ig_tpn,
  input  logic [255:0] ig_data,
  output logic         ig_ready,
  output logic         lk_req,
  output logic [7:0]   lk_tpn,
  input  logic         dec_valid,
  input  logic         dec_accept,
  input  logic [8:0]   dec_slot,
  input  logic [2:0]   dec_egress,
  input  logic [7:0]   dec_queue,
  input  logic [7:0]   dec_tpn,
  output logic         wr_req,
  output logic [10:0]  wr_addr,
  output logic [255:0] wr_data,
  input  logic         wr_gnt,
  output logic         enq_req,
  output logic         enq_discard,
  output logic [2:0]   enq_egress,
  output logic [7:0]   enq_queue,
  output logic [8:0]   enq_slot,
  output logic [7:0]   enq_tpn,
  input  logic         enq_ack,
  output logic         ev_abort
);

  // three queued sixths and the head make the four-entry buffer
  localparam int QUEUE_DEPTH = 3;
  localparam int DECISION_DEPTH = 4;
  localparam int QUARTERS = 4;
  localparam logic [2:0] LAST_SIXTH = 3'd5;

  logic         capture_valid;
  logic         capture_sof;
  logic         capture_abort;
  logic [7:0]   capture_tpn;
  logic [255:0] capture_data;
  logic         ready_seen;

  logic       take;
  logic       push;
  logic       push_first;
  logic       push_last;
  logic       in_frame;
  logic [2:0] in_index;

  logic [255:0]                         queue_data [QUEUE_DEPTH];
  logic [QUEUE_DEPTH-1:0]               queue_abort;
  logic [QUEUE_DEPTH-1:0]               queue_first;
  logic [QUEUE_DEPTH-1:0]               queue_last;
  logic [QUEUE_DEPTH-1:0]               queue_write;
  logic [QUEUE_DEPTH-1:0]               queue_write_next;
  logic [QUEUE_DEPTH-1:0]               queue_open;
  logic [QUARTERS-1:0][QUEUE_DEPTH-1:0] queue_read;
  logic [1:0]                           queue_count;
  logic [1:0]                           queue_next;
  logic [255:0]                         queue_head_data;
  logic                                 queue_head_abort;
  logic                                 queue_head_first;
  logic                                 queue_head_last;

  logic         head_valid;
  logic [255:0] head_data;
  logic         head_abort;
  logic         head_first;
  logic         head_last;

  logic        decision_accept [DECISION_DEPTH];
  logic [8:0]  decision_slot [DECISION_DEPTH];
  logic [10:0] decision_base [DECISION_DEPTH];
  logic [2:0]  decision_egress [DECISION_DEPTH];
  logic [7:0]  decision_queue [DECISION_DEPTH];
  logic [7:0]  decision_tpn [DECISION_DEPTH];
  logic [1:0]  decision_write;
  logic [DECISION_DEPTH-1:0] decision_now;
  logic [DECISION_DEPTH-1:0] decision_following;
  logic [DECISION_DEPTH-1:0] field_now;
  logic [DECISION_DEPTH-1:0] field_following;
  logic [2:0]  decision_count;
  logic [2:0]  decision_kept;

  logic        accept_now;
  logic        accept_following;
  logic [10:0] base_now;
  logic [10:0] base_following;
  logic [8:0]  slot_now;
  logic [2:0]  egress_now;
  logic [7:0]  queue_now;
  logic [7:0]  tpn_now;

  logic head_decided;
  logic head_end;
  logic drop;
  logic pop;
  logic move;
  logic head_load;
  logic frame_done;
  logic enq_load;
  logic enq_pending;
  logic enq_waiting;
  logic       wait_discard;
  logic [2:0] wait_egress;
  logic [7:0] wait_queue;
  logic [8:0] wait_slot;
  logic [7:0] wait_tpn;

  logic        next_present;
  logic        next_decided;
  logic        next_accept;
  logic        next_abort;
  logic        next_last;
  logic        request;
  logic        hold;
  logic [10:0] first_base;
  logic [10:0] address_step;
  logic [10:0] address_moved;
  logic [10:0] address_held;

  function automatic logic [QUEUE_DEPTH-1:0] queue_step(logic [QUEUE_DEPTH-1:0] position);
    return {position[QUEUE_DEPTH-2:0], position[QUEUE_DEPTH-1]};
  endfunction

  // partition outputs
  // Every ig_ pin goes straight into a flop with no enable, so that the wire
  // from the partition has the whole top budget. A transfer is then handled
  // one cycle later, from ready_seen, the ig_ready of the cycle captured.
  always_ff @(posedge clk) begin
    capture_valid <= ig_valid;
    capture_sof <= ig_sof;
    capture_abort <= ig_abort;
    capture_tpn <= ig_tpn;
    capture_data <= ig_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_seen <= 1'b0;
    end else begin
      ready_seen <= ig_ready;
    end
  end

  // ingress transfers
  assign take = capture_valid & ready_seen;
  assign push = take & (in_frame | (capture_sof & ~capture_abort));
  assign push_first = capture_sof;
  assign push_last = ~capture_sof & (in_index == LAST_SIXTH);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_frame <= 1'b0;
      in_index <= 3'd0;
    end else if (take) begin
      if (capture_abort) begin
        in_frame <= 1'b0;
      end else if (capture_sof) begin
        in_frame <= 1'b1;
        in_index <= 3'd1;
      end else if (in_frame) begin
        in_frame <= in_index != LAST_SIXTH;
        in_index <= in_index + 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lk_req <= 1'b0;
      ev_abort <= 1'b0;
    end else begin
      lk_req <= take & capture_sof & ~capture_abort;
      ev_abort <= take & capture_abort;
    end
  end

  always_ff @(posedge clk) begin
    if (take & capture_sof) begin
      lk_tpn <= capture_tpn;
    end
  end

  // sixth queue
  // The free entry takes the captured sixth in every cycle, and only a push
  // makes it count. queue_open marks that entry a cycle ahead, and the read
  // pointer has one copy for each quarter of the data, to keep the decode and
  // the fan-out off the data paths.
  for (genvar k = 0; k < QUEUE_DEPTH; k++) begin : g_queue
    always_ff @(posedge clk) begin
      if (queue_open[k]) begin
        queue_data[k] <= capture_data;
        queue_abort[k] <= capture_abort;
        queue_first[k] <= push_first;
        queue_last[k] <= push_last;
      end
    end
  end

  always_comb begin
    queue_head_data = '0;
    for (int q = 0; q < QUARTERS; q++) begin
      for (int k = 0; k < QUEUE_DEPTH; k++) begin
        queue_head_data[64*q +: 64] = queue_head_data[64*q +: 64]
                                    | (queue_data[k][64*q +: 64] & {64{queue_read[q][k]}});
      end
    end
  end

  assign queue_head_abort = (queue_abort & queue_read[0]) != '0;
  assign queue_head_first = (queue_first & queue_read[0]) != '0;
  assign queue_head_last = (queue_last & queue_read[0]) != '0;

  // decisions, one per frame in lookup order
  always_ff @(posedge clk) begin
    if (dec_valid) begin
      decision_accept[decision_write] <= dec_accept;
      decision_slot[decision_write] <= dec_slot;
      decision_base[decision_write] <= {dec_slot, 2'b00} + {1'b0, dec_slot, 1'b0};
      decision_egress[decision_write] <= dec_egress;
      decision_queue[decision_write] <= dec_queue;
      decision_tpn[decision_write] <= dec_tpn;
    end
  end

  // decision_now picks the accept bits on the request path and field_now,
  // a copy of it, the wide fields, so that neither flop drives both loads
  assign decision_following = {decision_now[DECISION_DEPTH-2:0], decision_now[DECISION_DEPTH-1]};
  assign field_following = {field_now[DECISION_DEPTH-2:0], field_now[DECISION_DEPTH-1]};

  always_comb begin
    accept_now = 1'b0;
    accept_following = 1'b0;
    base_now = '0;
    base_following = '0;
    slot_now = '0;
    egress_now = '0;
    queue_now = '0;
    tpn_now = '0;
    for (int d = 0; d < DECISION_DEPTH; d++) begin
      accept_now = accept_now | (decision_accept[d] & decision_now[d]);
      accept_following = accept_following | (decision_accept[d] & decision_following[d]);
      base_now = base_now | (decision_base[d] & {11{field_now[d]}});
      base_following = base_following | (decision_base[d] & {11{field_following[d]}});
      slot_now = slot_now | (decision_slot[d] & {9{field_now[d]}});
      egress_now = egress_now | (decision_egress[d] & {3{field_now[d]}});
      queue_now = queue_now | (decision_queue[d] & {8{field_now[d]}});
      tpn_now = tpn_now | (decision_tpn[d] & {8{field_now[d]}});
    end
  end

  // head of the buffer
  assign head_decided = decision_count != 3'd0;
  assign head_end = head_abort | head_last;

  // Only registered state decides a drop, to keep enq_ack off the head's
  // enables. An abort therefore waits one cycle more when both enqueue
  // entries are taken.
  assign drop = ~wr_req & head_valid & head_decided
              & (~accept_now | (head_abort & ~enq_waiting));
  assign pop = wr_gnt | drop;
  assign move = (queue_count != 2'd0) & (~head_valid | pop);

  // The head's sixth loads whenever the head is free, also from an empty
  // queue, when head_valid stays low. Its enable then has a net of its own,
  // and the wide fan-out stays off move, which the request path uses.
  assign head_load = ~head_valid | pop;
  assign frame_done = pop & head_end;
  assign enq_load = frame_done & accept_now;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
    end else if (move) begin
      head_valid <= 1'b1;
    end else if (pop) begin
      head_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (head_load) begin
      head_data <= queue_head_data;
    end
  end

  always_ff @(posedge clk) begin
    if (move) begin
      head_abort <= queue_head_abort;
      head_first <= queue_head_first;
      head_last <= queue_head_last;
    end
  end

  assign wr_data = head_data;

  // pointers and counts
  assign decision_kept = decision_count - {2'b00, frame_done};
  assign queue_next = queue_count - {1'b0, move} + {1'b0, push};
  assign queue_write_next = push ? queue_step(queue_write) : queue_write;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_write <= QUEUE_DEPTH'(1);
      queue_open <= QUEUE_DEPTH'(1);
      queue_read <= {QUARTERS{QUEUE_DEPTH'(1)}};
      queue_count <= 2'd0;
      decision_write <= 2'd0;
      decision_now <= DECISION_DEPTH'(1);
      field_now <= DECISION_DEPTH'(1);
      decision_count <= 3'd0;
      ig_ready <= 1'b0;
    end else begin
      queue_write <= queue_write_next;
      queue_open <= queue_write_next & {QUEUE_DEPTH{queue_next != 2'(QUEUE_DEPTH)}};
      if (move) begin
        for (int q = 0; q < QUARTERS; q++) begin
          queue_read[q] <= queue_step(queue_read[q]);
        end
      end
      queue_count <= queue_next;
      if (dec_valid) begin
        decision_write <= decision_write + 2'd1;
      end
      if (frame_done) begin
        decision_now <= decision_following;
        field_now <= field_following;
      end
      decision_count <= decision_kept + {2'b00, dec_valid};
      // Transfers are never in consecutive cycles, so the transfer still in
      // the capture flops cannot meet the one that this ig_ready admits.
      ig_ready <= ready_enable & (queue_next != 2'(QUEUE_DEPTH));
    end
  end

  // write request
  // The request stays up until the grant is seen, and write_arb ignores a
  // port in the cycle it grants it, so a port that loses a bank asks again
  // in the next cycle. The next head is the queue's oldest sixth (move) or
  // the held head.
  assign next_present = move | (head_valid & ~pop);
  assign next_abort = move ? queue_head_abort : head_abort;
  assign next_last = move ? queue_head_last : head_last;
  assign next_decided = decision_kept != 3'd0;
  assign next_accept = frame_done ? accept_following : accept_now;

  // The last sixth waits while an enqueue waits behind the requested one,
  // so that its grant can always load the frame's enqueue. A frame's end is
  // never followed at once by a last sixth, so enq_load need not be looked
  // at here.
  assign request = next_present & next_decided & next_accept & ~next_abort
                 & (~next_last | ~enq_waiting);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wr_req <= 1'b0;
    end else begin
      wr_req <= request;
    end
  end

  // write address
  // The sixths of an accepted frame are written in order, so wr_addr is the
  // frame's base 6s for sixth 0 and the last address plus one after it. Both
  // candidates are formed from flops, and the late grant only selects. A
  // first sixth behind a head that is not itself a first sixth belongs to the
  // next decision. A requested head that stays (hold) keeps its address.
  assign first_base = (head_valid & ~head_first) ? base_following : base_now;
  assign address_step = wr_addr + 11'd1;
  assign address_moved = queue_head_first ? first_base : address_step;
  assign address_held = head_first ? base_now : address_step;
  assign hold = wr_req & ~pop;

  always_ff @(posedge clk) begin
    if (request & ~hold) begin
      wr_addr <= move ? address_moved : address_held;
    end
  end

  // enqueue, one requested and one waiting behind it
  // A frame that ends while its port's enqueue is still unacknowledged waits
  // in a second entry, so that the port keeps writing while the engine
  // works through eight ports that ended frames together. enq_pending is a
  // copy of enq_req for the loads inside port_in, so that enq_req drives
  // only the engines. The waiting entry is requested in the second cycle
  // after the acknowledge, as early as a new frame's enqueue could be.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enq_req <= 1'b0;
      enq_pending <= 1'b0;
      enq_waiting <= 1'b0;
    end else if (~enq_pending) begin
      enq_req <= enq_load | enq_waiting;
      enq_pending <= enq_load | enq_waiting;
      enq_waiting <= 1'b0;
    end else begin
      if (enq_ack) begin
        enq_req <= 1'b0;
        enq_pending <= 1'b0;
      end
      if (enq_load) begin
        enq_waiting <= 1'b1;
      end
    end
  end

  // Each entry follows the head's decision while it is free, so neither the
  // late frame_done nor enq_ack is an enable. A frame's end never meets two
  // taken entries (enqueue_free), and the engines read the fields only with
  // enq_req.
  always_ff @(posedge clk) begin
    if (~enq_waiting) begin
      wait_discard <= head_abort;
      wait_egress <= egress_now;
      wait_queue <= queue_now;
      wait_slot <= slot_now;
      wait_tpn <= tpn_now;
    end
  end

  always_ff @(posedge clk) begin
    if (~enq_pending) begin
      enq_discard <= enq_waiting ? wait_discard : head_abort;
      enq_egress <= enq_waiting ? wait_egress : egress_now;
      enq_queue <= enq_waiting ? wait_queue : queue_now;
      enq_slot <= enq_waiting ? wait_slot : slot_now;
      enq_tpn <= enq_waiting ? wait_tpn : tpn_now;
    end
  end

  // interface checks
  transfer_spacing: assert property (@(posedge clk) disable iff (!rst_n)
    ig_valid && ig_ready |=> !(ig_valid && ig_ready));
  sof_without_abort: assert property (@(posedge clk) disable iff (!rst_n)
    take |-> !(capture_sof && capture_abort));
  sof_outside_frame: assert property (@(posedge clk) disable iff (!rst_n)
    take && capture_sof |-> !in_frame);
  push_room: assert property (@(posedge clk) disable iff (!rst_n)
    push |-> (queue_open & queue_write) != '0);
  decision_room: assert property (@(posedge clk) disable iff (!rst_n)
    dec_valid |-> decision_kept != 3'(DECISION_DEPTH));
  grant_after_request: assert property (@(posedge clk) disable iff (!rst_n)
    wr_gnt |-> $past(wr_req));
  ack_while_requested: assert property (@(posedge clk) disable iff (!rst_n)
    enq_ack |-> enq_req);
  enqueue_free: assert property (@(posedge clk) disable iff (!rst_n)
    enq_load |-> !enq_waiting);

endmodule
