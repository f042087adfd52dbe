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
  localparam logic [2:0] LAST_SIXTH = 3'd5;

  logic       take;
  logic       push;
  logic [2:0] push_index;
  logic       in_frame;
  logic [2:0] in_index;

  logic [255:0] queue_data [QUEUE_DEPTH];
  logic         queue_abort [QUEUE_DEPTH];
  logic [2:0]   queue_index [QUEUE_DEPTH];
  logic [1:0]   queue_write;
  logic [1:0]   queue_read;
  logic [1:0]   queue_count;
  logic [1:0]   queue_next;

  logic         head_valid;
  logic [255:0] head_data;
  logic         head_abort;
  logic [2:0]   head_index;

  logic        decision_accept [DECISION_DEPTH];
  logic [8:0]  decision_slot [DECISION_DEPTH];
  logic [10:0] decision_base [DECISION_DEPTH];
  logic [2:0]  decision_egress [DECISION_DEPTH];
  logic [7:0]  decision_queue [DECISION_DEPTH];
  logic [7:0]  decision_tpn [DECISION_DEPTH];
  logic [1:0]  decision_write;
  logic [1:0]  decision_read;
  logic [1:0]  decision_after;
  logic [2:0]  decision_count;
  logic [2:0]  decision_kept;

  logic head_decided;
  logic head_accept;
  logic head_end;
  logic drop;
  logic pop;
  logic move;
  logic frame_done;
  logic enq_load;

  logic        next_present;
  logic        next_decided;
  logic        next_accept;
  logic        next_abort;
  logic [2:0]  next_index;
  logic [10:0] next_base;
  logic        request;

  function automatic logic [1:0] queue_step(logic [1:0] position);
    return (position == 2'(QUEUE_DEPTH - 1)) ? 2'd0 : position + 2'd1;
  endfunction

  // ingress transfers
  assign take = ig_valid & ig_ready;
  assign push = take & (in_frame | (ig_sof & ~ig_abort));
  assign push_index = ig_sof ? 3'd0 : in_index;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_frame <= 1'b0;
      in_index <= 3'd0;
    end else if (take) begin
      if (ig_abort) begin
        in_frame <= 1'b0;
      end else if (ig_sof) begin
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
      lk_req <= take & ig_sof & ~ig_abort;
      ev_abort <= take & ig_abort;
    end
  end

  always_ff @(posedge clk) begin
    if (take & ig_sof) begin
      lk_tpn <= ig_tpn;
    end
  end

  // sixth queue
  // The free entry at queue_write takes ig_data in every cycle, so that its
  // enable sees no late input. Only a push makes it count.
  for (genvar k = 0; k < QUEUE_DEPTH; k++) begin : g_queue
    always_ff @(posedge clk) begin
      if (queue_write == 2'(k) && queue_count != 2'(QUEUE_DEPTH)) begin
        queue_data[k] <= ig_data;
        queue_abort[k] <= ig_abort;
        queue_index[k] <= push_index;
      end
    end
  end

  // head of the buffer
  assign head_decided = decision_count != 3'd0;
  assign head_accept = decision_accept[decision_read];
  assign head_end = head_abort | (head_index == LAST_SIXTH);

  // Only registered state decides a drop, to keep enq_ack off the head's
  // enables. An abort therefore waits one cycle more after an enqueue.
  assign drop = ~wr_req & head_valid & head_decided
              & (~head_accept | (head_abort & ~enq_req));
  assign pop = wr_gnt | drop;
  assign move = (queue_count != 2'd0) & (~head_valid | pop);
  assign frame_done = pop & head_end;
  assign enq_load = frame_done & head_accept;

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
    if (move) begin
      head_data <= queue_data[queue_read];
      head_abort <= queue_abort[queue_read];
      head_index <= queue_index[queue_read];
    end
  end

  assign wr_data = head_data;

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

  assign decision_after = decision_read + 2'd1;
  assign decision_kept = decision_count - {2'b00, frame_done};
  assign queue_next = queue_count - {1'b0, move} + {1'b0, push};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_write <= 2'd0;
      queue_read <= 2'd0;
      queue_count <= 2'd0;
      decision_write <= 2'd0;
      decision_read <= 2'd0;
      decision_count <= 3'd0;
      ig_ready <= 1'b0;
    end else begin
      if (push) begin
        queue_write <= queue_step(queue_write);
      end
      if (move) begin
        queue_read <= queue_step(queue_read);
      end
      queue_count <= queue_next;
      if (dec_valid) begin
        decision_write <= decision_write + 2'd1;
      end
      if (frame_done) begin
        decision_read <= decision_after;
      end
      decision_count <= decision_kept + {2'b00, dec_valid};
      ig_ready <= ready_enable & (queue_next != 2'(QUEUE_DEPTH));
    end
  end

  // write request
  // The request stays up until the grant is seen, and write_arb ignores a
  // port in the cycle it grants it, so a port that loses a bank asks again
  // in the next cycle. The next head is the queue's oldest sixth (move) or
  // the held head.
  assign next_present = move | (head_valid & ~pop);
  assign next_abort = move ? queue_abort[queue_read] : head_abort;
  assign next_index = move ? queue_index[queue_read] : head_index;
  assign next_decided = decision_kept != 3'd0;
  assign next_accept = frame_done ? decision_accept[decision_after] : head_accept;
  assign next_base = frame_done ? decision_base[decision_after] : decision_base[decision_read];

  // The last sixth waits until no enqueue is pending, so that its grant can
  // always load the frame's enqueue. A frame's end is never followed at once
  // by a last sixth, so enq_load need not be looked at here.
  assign request = next_present & next_decided & next_accept & ~next_abort
                 & ((next_index != LAST_SIXTH) | ~enq_req);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wr_req <= 1'b0;
    end else begin
      wr_req <= request;
    end
  end

  always_ff @(posedge clk) begin
    if (request) begin
      wr_addr <= next_base + {8'd0, next_index};
    end
  end

  // enqueue
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enq_req <= 1'b0;
    end else if (enq_load) begin
      enq_req <= 1'b1;
    end else if (enq_ack) begin
      enq_req <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (enq_load) begin
      enq_discard <= head_abort;
      enq_egress <= decision_egress[decision_read];
      enq_queue <= decision_queue[decision_read];
      enq_slot <= decision_slot[decision_read];
      enq_tpn <= decision_tpn[decision_read];
    end
  end

  // interface checks
  sof_without_abort: assert property (@(posedge clk) disable iff (!rst_n)
    take |-> !(ig_sof && ig_abort));
  sof_outside_frame: assert property (@(posedge clk) disable iff (!rst_n)
    take && ig_sof |-> !in_frame);
  decision_room: assert property (@(posedge clk) disable iff (!rst_n)
    dec_valid |-> decision_kept != 3'(DECISION_DEPTH));
  grant_after_request: assert property (@(posedge clk) disable iff (!rst_n)
    wr_gnt |-> $past(wr_req));
  ack_while_requested: assert property (@(posedge clk) disable iff (!rst_n)
    enq_ack |-> enq_req);
  enqueue_free: assert property (@(posedge clk) disable iff (!rst_n)
    enq_load |-> !enq_req || enq_ack);

endmodule
