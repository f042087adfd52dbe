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

  typedef enum logic [4:0] {
    INIT,
    IDLE,
    DQ_READ,
    DQ_DATA,
    DQ_CHECK,
    DQ_LINK,
    DQ_LINK_DATA,
    EQ_READ,
    EQ_DATA,
    EQ_LINK,
    DISCARD,
    SW_READ,
    SW_DATA,
    SW_CHECK,
    SW_LINK,
    SW_FREE,
    SW_CLEAR
  } state_t;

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

  function automatic logic [4:0] base_high_of(logic [8:0] slot);
    return 5'((11'(slot) * 11'd6) >> 6);
  endfunction

  state_t      state;
  logic [7:0]  index;
  logic        index_last;
  logic [8:0]  op_slot;
  logic [7:0]  op_tpn;
  logic [4:0]  op_base_high;
  logic [8:0]  tail;
  entry_t      entry;
  link_t       next_link;
  logic        link_data_valid;
  logic        sweep_pending;
  logic        sweeping;
  logic        busy_elsewhere;
  entry_t      read_entry;
  link_t       read_link;

  logic                 stage_valid;
  logic                 stage_discard;
  logic [7:0]           stage_queue;
  logic [8:0]           stage_slot;
  logic [7:0]           stage_tpn;
  logic                 choosing;
  logic [NUM_PORTS-1:0] chosen;
  logic                 chosen_discard;
  logic [7:0]           chosen_queue;
  logic [8:0]           chosen_slot;
  logic [7:0]           chosen_tpn;
  logic                 offer_valid;
  logic                 offer_discard;
  logic [7:0]           offer_queue;
  logic [8:0]           offer_slot;
  logic [7:0]           offer_tpn;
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

  // slot link data
  assign link_wdata = {op_base_high, op_slot, op_tpn};

  always_ff @(posedge clk) begin
    if (link_data_valid) begin
      next_link <= read_link;
    end
  end

  // enqueue requests, registered, then round robin into a one-entry stage
  // The port is acknowledged when it is chosen, and its data is taken a cycle
  // later through a one-hot select. A port drops its request the cycle after
  // the acknowledge, so the registered requests of two cycles are masked. The stage holds the request until the
  // enqueue commits or the discard starts, so that an enqueue that has only
  // read can give way to a dequeue and start again. The next request is
  // chosen in the commit cycle, so that enqueues follow each other every
  // three cycles.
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

  assign choose = (eligible != '0) & (~stage_valid | (state == EQ_DATA)) & ~choosing;
  assign enq_waiting = stage_valid | choosing | (eligible != '0);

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
    chosen_queue = '0;
    chosen_slot = '0;
    chosen_tpn = '0;
    for (int p = 0; p < NUM_PORTS; p++) begin
      chosen_queue = chosen_queue | (enq_queue[p] & {8{chosen[p]}});
      chosen_slot = chosen_slot | (enq_slot[p] & {9{chosen[p]}});
      chosen_tpn = chosen_tpn | (enq_tpn[p] & {8{chosen[p]}});
    end
    chosen_discard = (enq_discard & chosen) != '0;
  end

  always_ff @(posedge clk) begin
    if (choosing) begin
      stage_discard <= chosen_discard;
      stage_queue <= chosen_queue;
      stage_slot <= chosen_slot;
      stage_tpn <= chosen_tpn;
    end
  end

  // the stage, or the request being taken into it
  assign offer_valid = stage_valid | choosing;
  assign offer_discard = choosing ? chosen_discard : stage_discard;
  assign offer_queue = choosing ? chosen_queue : stage_queue;
  assign offer_slot = choosing ? chosen_slot : stage_slot;
  assign offer_tpn = choosing ? chosen_tpn : stage_tpn;

  assign busy_elsewhere = deq_req | (enq_waiting & ~deq_soon) | (sweep_pending & ~line_reset);

  // egress state
  // A line reset leaves a sweep pending, and each release starts the sweep
  // again at queue 0. The egress opens only after a whole sweep.
  assign egress_open = init_done & ~line_reset & ~sweep_pending & ~sweeping;

  // operations, one at a time
  // The queue state pins and the slot link request are set a cycle ahead. A
  // last write goes out in the cycle after the operation, while the next one
  // can only read, and done is signalled with it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= INIT;
      index <= 8'd0;
      index_last <= 1'b0;
      init_done <= 1'b0;
      sweep_pending <= 1'b0;
      sweeping <= 1'b0;
      stage_valid <= 1'b0;
      deq_ack <= 1'b0;
      deq_done <= 1'b0;
      link_req <= 1'b0;
      link_write <= 1'b0;
      link_data_valid <= 1'b0;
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
      if (choosing) begin
        stage_valid <= 1'b1;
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
            state <= IDLE;
          end
        end

        IDLE: begin
          qs_addr <= (offer_valid & ~deq_soon) ? offer_queue : index;
          op_slot <= offer_slot;
          op_tpn <= offer_tpn;
          free_slot <= offer_slot;
          if (deq_req) begin
            qs_ce <= 1'b1;
            read_deq_addr <= 1'b1;
            state <= DQ_READ;
          end else if (offer_valid & ~deq_soon) begin
            if (offer_discard | ~egress_open) begin
              stage_valid <= 1'b0;
              free_req <= 1'b1;
              state <= DISCARD;
            end else begin
              qs_ce <= 1'b1;
              state <= EQ_READ;
            end
          end else if (sweep_pending & ~line_reset) begin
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
        DQ_READ: begin
          qs_addr <= deq_addr;
          state <= DQ_DATA;
        end
        DQ_DATA: begin
          deq_ack <= 1'b1;
          deq_empty <= ~read_entry.nonempty;
          deq_slot <= read_entry.head;
          deq_base <= {read_entry.base_high, 6'(read_entry.head[4:0] * 6'd6)};
          deq_tpn <= read_entry.head_tpn;
          state <= DQ_CHECK;
        end
        DQ_CHECK: begin
          tail <= entry.tail;
          if (!entry.nonempty) begin
            deq_done <= 1'b1;
            state <= IDLE;
          end else if (entry.head == entry.tail) begin
            qs_ce <= 1'b1;
            qs_we <= 1'b1;
            qs_wdata <= '0;
            deq_done <= 1'b1;
            state <= IDLE;
          end else begin
            link_req <= 1'b1;
            link_write <= 1'b0;
            link_slot <= entry.head;
            state <= DQ_LINK;
          end
        end
        DQ_LINK: begin
          if (link_gnt) begin
            link_req <= 1'b0;
            state <= DQ_LINK_DATA;
          end
        end
        DQ_LINK_DATA: begin
          qs_ce <= 1'b1;
          qs_we <= 1'b1;
          write_link <= 1'b1;
          deq_done <= 1'b1;
          state <= IDLE;
        end

        // enqueue
        // An enqueue that has only read gives way to a dequeue about to
        // arrive, and starts again from the stage.
        EQ_READ: begin
          op_base_high <= base_high_of(op_slot);
          state <= deq_soon ? IDLE : EQ_DATA;
        end
        EQ_DATA: begin
          stage_valid <= 1'b0;
          qs_ce <= 1'b1;
          qs_we <= 1'b1;
          qs_wdata <= read_entry.nonempty
                    ? '{base_high: read_entry.base_high, nonempty: 1'b1, head: read_entry.head,
                        head_tpn: read_entry.head_tpn, tail: op_slot}
                    : '{base_high: op_base_high, nonempty: 1'b1, head: op_slot, head_tpn: op_tpn,
                        tail: op_slot};
          link_req <= read_entry.nonempty;
          link_write <= 1'b1;
          link_slot <= read_entry.tail;
          state <= read_entry.nonempty ? EQ_LINK : IDLE;
        end
        EQ_LINK: begin
          if (link_gnt) begin
            link_req <= 1'b0;
            link_write <= 1'b0;
            state <= IDLE;
          end
        end

        DISCARD: begin
          if (free_ack) begin
            free_req <= 1'b0;
            state <= IDLE;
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
              state <= IDLE;
            end else if (busy_elsewhere) begin
              state <= IDLE;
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
          state <= IDLE;
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  answer_in_range: assert property (@(posedge clk) disable iff (!rst_n)
    deq_ack && !deq_empty |-> deq_slot < 9'(NUM_SLOTS));
  answer_base: assert property (@(posedge clk) disable iff (!rst_n)
    deq_ack && !deq_empty |-> deq_base == 11'(deq_slot) * 11'd6);
  enqueue_in_range: assert property (@(posedge clk) disable iff (!rst_n)
    state == EQ_DATA |-> op_slot < 9'(NUM_SLOTS));
  stage_kept: assert property (@(posedge clk) disable iff (!rst_n)
    choosing |-> !stage_valid);
  link_held: assert property (@(posedge clk) disable iff (!rst_n)
    link_req && !link_gnt |=> link_req && $stable(link_slot) && $stable(link_write));
  grant_when_asked: assert property (@(posedge clk) disable iff (!rst_n)
    link_gnt |-> link_req);
  free_ack_when_asked: assert property (@(posedge clk) disable iff (!rst_n)
    free_ack |-> free_req);

endmodule
