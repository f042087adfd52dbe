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
  output logic [16:0]               link_wdata,
  input  logic                      link_gnt,
  input  logic [16:0]               link_rdata,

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
    DQ_EMPTY,
    DQ_CLEAR,
    DQ_LINK,
    DQ_LINK_DATA,
    DQ_WRITE,
    EQ_READ,
    EQ_DATA,
    EQ_LINK,
    DISCARD,
    SW_READ,
    SW_DATA,
    SW_LINK,
    SW_FREE,
    SW_CLEAR
  } state_t;

  typedef struct packed {
    logic       nonempty;
    logic [8:0] head;
    logic [7:0] head_tpn;
    logic [8:0] tail;
  } entry_t;

  state_t      state;
  logic [7:0]  index;
  logic [7:0]  op_queue;
  logic [8:0]  op_slot;
  logic [7:0]  op_tpn;
  logic [8:0]  tail;
  entry_t      read_entry;
  logic [8:0]  next_slot;
  logic [7:0]  next_tpn;
  logic        link_data_valid;
  logic        sweep_pending;
  logic        sweeping;
  logic        last_queue;

  logic [NUM_PORTS-1:0] eligible;
  logic [NUM_PORTS-1:0] ahead;
  logic [2:0]           pointer;
  logic [2:0]           winner;
  logic                 enq_any;
  logic                 busy_elsewhere;

  logic        qs_ce;
  logic        qs_we;
  logic [7:0]  qs_addr;
  entry_t      qs_wdata;
  logic [31:0] qs_rdata;

  // queue state
  always_comb begin
    qs_ce = 1'b0;
    qs_we = 1'b0;
    qs_addr = op_queue;
    qs_wdata = '0;
    case (state)
      INIT: begin
        qs_ce = 1'b1;
        qs_we = 1'b1;
        qs_addr = index;
      end
      DQ_READ, EQ_READ: begin
        qs_ce = 1'b1;
      end
      DQ_CLEAR: begin
        qs_ce = 1'b1;
        qs_we = 1'b1;
      end
      DQ_WRITE: begin
        qs_ce = 1'b1;
        qs_we = 1'b1;
        qs_wdata = '{nonempty: 1'b1, head: next_slot, head_tpn: next_tpn, tail: tail};
      end
      EQ_DATA: begin
        qs_ce = 1'b1;
        qs_we = 1'b1;
        qs_wdata = read_entry.nonempty
                 ? '{nonempty: 1'b1, head: read_entry.head, head_tpn: read_entry.head_tpn, tail: op_slot}
                 : '{nonempty: 1'b1, head: op_slot, head_tpn: op_tpn, tail: op_slot};
      end
      SW_READ: begin
        qs_ce = 1'b1;
        qs_addr = index;
      end
      SW_DATA: begin
        qs_ce = ~last_queue;
        qs_addr = index + 8'd1;
      end
      SW_CLEAR: begin
        qs_ce = 1'b1;
        qs_we = 1'b1;
        qs_addr = index;
      end
      default: begin
      end
    endcase
  end

  sram_1p_256x32 u_queue_state (
    .clk   (clk),
    .ce    (qs_ce),
    .we    (qs_we),
    .addr  (qs_addr),
    .wdata ({5'd0, qs_wdata}),
    .rdata (qs_rdata)
  );

  assign read_entry = qs_rdata[26:0];

  // slot links and frees
  // An enqueue writes the queue state and asks for the tail's link in the
  // cycle its read returns, so that a dequeue waits at most three cycles
  // behind it.
  assign link_req = (state == DQ_LINK) | (state == SW_LINK) | (state == EQ_LINK)
                  | ((state == EQ_DATA) & read_entry.nonempty);
  assign link_write = (state == EQ_DATA) | (state == EQ_LINK);
  assign link_slot = (state == EQ_DATA) ? read_entry.tail
                   : (state == EQ_LINK) ? tail
                   : op_slot;
  assign link_wdata = {op_slot, op_tpn};

  assign free_req = (state == DISCARD) | (state == SW_FREE);
  assign free_slot = op_slot;

  // enqueue requests, round robin over the ports
  always_comb begin
    eligible = enq_req & ~enq_ack;
    for (int p = 0; p < NUM_PORTS; p++) begin
      ahead[p] = eligible[p] & (3'(p) >= pointer);
    end
    if (ahead != '0) begin
      eligible = ahead;
    end
    winner = 3'd0;
    for (int p = NUM_PORTS - 1; p >= 0; p--) begin
      if (eligible[p]) begin
        winner = 3'(p);
      end
    end
  end

  assign enq_any = (enq_req & ~enq_ack) != '0;
  assign busy_elsewhere = deq_req | (enq_any & ~deq_soon) | (sweep_pending & ~line_reset);
  assign last_queue = index == 8'hFF;

  // egress state
  // A line reset leaves a sweep pending, and each release starts the sweep
  // again at queue 0. The egress opens only after a whole sweep.
  assign egress_open = init_done & ~line_reset & ~sweep_pending & ~sweeping;

  // operations, one at a time
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= INIT;
      index <= 8'd0;
      init_done <= 1'b0;
      sweep_pending <= 1'b0;
      sweeping <= 1'b0;
      pointer <= 3'd0;
      enq_ack <= '0;
      deq_ack <= 1'b0;
      deq_done <= 1'b0;
      link_data_valid <= 1'b0;
    end else begin
      enq_ack <= '0;
      deq_ack <= 1'b0;
      deq_done <= 1'b0;
      link_data_valid <= link_req & link_gnt & ~link_write;
      if (line_reset) begin
        sweep_pending <= 1'b1;
      end

      case (state)
        INIT: begin
          index <= index + 8'd1;
          if (last_queue) begin
            init_done <= 1'b1;
            state <= IDLE;
          end
        end

        IDLE: begin
          if (deq_req) begin
            op_queue <= deq_queue;
            state <= DQ_READ;
          end else if (enq_any & ~deq_soon) begin
            enq_ack[winner] <= 1'b1;
            pointer <= winner + 3'd1;
            op_queue <= enq_queue[winner];
            op_slot <= enq_slot[winner];
            op_tpn <= enq_tpn[winner];
            state <= (enq_discard[winner] | ~egress_open) ? DISCARD : EQ_READ;
          end else if (sweep_pending & ~line_reset) begin
            sweep_pending <= 1'b0;
            sweeping <= 1'b1;
            index <= 8'd0;
          end else if (sweeping) begin
            state <= SW_READ;
          end
        end

        // dequeue
        DQ_READ: begin
          state <= DQ_DATA;
        end
        DQ_DATA: begin
          tail <= read_entry.tail;
          deq_ack <= 1'b1;
          deq_empty <= ~read_entry.nonempty;
          deq_slot <= read_entry.head;
          deq_base <= {read_entry.head, 2'b00} + {1'b0, read_entry.head, 1'b0};
          deq_tpn <= read_entry.head_tpn;
          op_slot <= read_entry.head;
          if (!read_entry.nonempty) begin
            state <= DQ_EMPTY;
          end else if (read_entry.head == read_entry.tail) begin
            state <= DQ_CLEAR;
          end else begin
            state <= DQ_LINK;
          end
        end
        DQ_EMPTY: begin
          deq_done <= 1'b1;
          state <= IDLE;
        end
        DQ_CLEAR: begin
          deq_done <= 1'b1;
          state <= IDLE;
        end
        DQ_LINK: begin
          if (link_gnt) begin
            state <= DQ_LINK_DATA;
          end
        end
        DQ_LINK_DATA: begin
          state <= DQ_WRITE;
        end
        DQ_WRITE: begin
          deq_done <= 1'b1;
          state <= IDLE;
        end

        // enqueue
        EQ_READ: begin
          state <= EQ_DATA;
        end
        EQ_DATA: begin
          tail <= read_entry.tail;
          if (!read_entry.nonempty || link_gnt) begin
            state <= IDLE;
          end else begin
            state <= EQ_LINK;
          end
        end
        EQ_LINK: begin
          if (link_gnt) begin
            state <= IDLE;
          end
        end

        DISCARD: begin
          if (free_ack) begin
            state <= IDLE;
          end
        end

        // sweep, one queue per operation
        // While no request waits, the next queue's entry is read beside the
        // check of this one, so an empty queue costs one cycle.
        SW_READ: begin
          state <= SW_DATA;
        end
        SW_DATA: begin
          tail <= read_entry.tail;
          op_slot <= read_entry.head;
          if (read_entry.nonempty) begin
            state <= (read_entry.head == read_entry.tail) ? SW_FREE : SW_LINK;
          end else begin
            index <= index + 8'd1;
            if (last_queue) begin
              sweeping <= 1'b0;
              state <= IDLE;
            end else if (busy_elsewhere) begin
              state <= IDLE;
            end
          end
        end
        SW_LINK: begin
          if (link_gnt) begin
            state <= SW_FREE;
          end
        end
        SW_FREE: begin
          if (free_ack) begin
            if (op_slot == tail) begin
              state <= SW_CLEAR;
            end else begin
              op_slot <= next_slot;
              state <= (next_slot == tail) ? SW_FREE : SW_LINK;
            end
          end
        end
        SW_CLEAR: begin
          index <= index + 8'd1;
          if (last_queue) begin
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

  always_ff @(posedge clk) begin
    if (link_data_valid) begin
      next_slot <= link_rdata[16:8];
      next_tpn <= link_rdata[7:0];
    end
  end

  answer_in_range: assert property (@(posedge clk) disable iff (!rst_n)
    deq_ack && !deq_empty |-> deq_slot < 9'(NUM_SLOTS));
  enqueue_in_range: assert property (@(posedge clk) disable iff (!rst_n)
    state == EQ_DATA |-> op_slot < 9'(NUM_SLOTS));
  grant_when_asked: assert property (@(posedge clk) disable iff (!rst_n)
    link_gnt |-> link_req);
  free_ack_when_asked: assert property (@(posedge clk) disable iff (!rst_n)
    free_ack |-> free_req);

endmodule
