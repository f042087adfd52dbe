module cal_sched
  import osux_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        egress_open,
  input  logic        port_enable,
  input  logic [7:0]  cal_last,
  input  logic        eg_credit,

  output logic        deq_req,
  output logic        deq_soon,
  output logic [7:0]  deq_queue,
  input  logic        deq_ack,
  input  logic        deq_empty,
  input  logic [8:0]  deq_slot,
  input  logic [10:0] deq_base,
  input  logic [7:0]  deq_tpn,
  input  logic        deq_done,

  output logic        rd_req,
  output logic [10:0] rd_addr,
  output logic [4:0]  rd_urgency,
  output logic        rd_sof,
  output logic [7:0]  rd_tpn,
  input  logic        rd_gnt,

  output logic        idle_req,
  input  logic        eg_first,

  output logic        free_req,
  output logic [8:0]  free_slot,
  input  logic        free_ack,

  input  logic        tbl_start,
  input  logic        tbl_write,
  input  logic [7:0]  tbl_index,
  input  logic [31:0] tbl_wdata,
  output logic        tbl_ack,
  output logic [31:0] tbl_rdata,

  output logic        ev_tx_frame,
  output logic        ev_tx_idle
);

  localparam logic [2:0] LAST_SIXTH = 3'd5;
  localparam logic [4:0] FRAME_CREDITS = 5'd6;
  localparam int FIRST_WORD_LIMIT = 11;

  typedef enum logic [1:0] {
    TAKE,
    ENTRY,
    DEQUEUE,
    READ
  } state_t;

  state_t      state;
  logic        credit_in;
  logic [4:0]  credits;
  logic [7:0]  position;
  logic [7:0]  take_position;
  logic        last_grant;
  logic        take;
  logic        idle;
  logic        frame;

  logic        ram_ce;
  logic        ram_we;
  logic [7:0]  ram_addr;
  logic [31:0] ram_rdata;
  logic        tbl_pending;
  logic        tbl_go;
  logic        tbl_go_q;

  logic [7:0]  entry_queue;
  logic [2:0]  sixth;
  logic [10:0] read_addr;
  logic [7:0]  read_tpn;
  logic [8:0]  slot;
  logic        done_seen;
  logic        empty_done_due;
  logic        frame_done;
  logic        retire_valid;
  logic        retire_done;
  logic        hold_last;

  logic [3:0]  latency;
  logic        latency_armed;
  logic        latency_waited;

  // position
  // A position past a lowered CAL_LAST wraps to 0 at once.
  assign take_position = (position > cal_last) ? 8'd0 : position;
  assign last_grant = (state == READ) & rd_gnt & (sixth == LAST_SIXTH);
  assign take = ((state == TAKE) | last_grant) & egress_open & port_enable
              & (credits >= FRAME_CREDITS);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      position <= 8'd0;
    end else if (!egress_open) begin
      position <= 8'd0;
    end else if (take) begin
      position <= (take_position == cal_last) ? 8'd0 : take_position + 8'd1;
    end
  end

  // credits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_in <= 1'b0;
      credits <= 5'(CREDITS);
    end else begin
      credit_in <= eg_credit;
      credits <= credits - (take ? FRAME_CREDITS : 5'd0) + 5'(credit_in);
    end
  end

  assign rd_urgency = credits;

  // calendar
  assign tbl_go = tbl_pending & ~take;
  assign ram_ce = take | tbl_go;
  assign ram_we = tbl_go & tbl_write;
  assign ram_addr = take ? take_position : tbl_index;

  sram_1p_256x32 u_calendar (
    .clk   (clk),
    .ce    (ram_ce),
    .we    (ram_we),
    .addr  (ram_addr),
    .wdata (tbl_wdata),
    .rdata (ram_rdata)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tbl_pending <= 1'b0;
      tbl_go_q <= 1'b0;
      tbl_ack <= 1'b0;
    end else begin
      tbl_pending <= tbl_start | (tbl_pending & ~tbl_go);
      tbl_go_q <= tbl_go;
      tbl_ack <= tbl_go_q;
    end
  end

  always_ff @(posedge clk) begin
    if (tbl_go_q) begin
      tbl_rdata <= ram_rdata;
    end
  end

  // dequeue
  // deq_soon keeps the engine from starting an enqueue just before a
  // dequeue arrives, so that the dequeue rarely waits behind one.
  assign deq_soon = take | ((state == READ) & (sixth == LAST_SIXTH) & rd_req);
  assign deq_req = ((state == ENTRY) & ram_rdata[8]) | (state == DEQUEUE);
  assign deq_queue = (state == ENTRY) ? ram_rdata[7:0] : entry_queue;
  assign idle = ((state == ENTRY) & ~ram_rdata[8]) | ((state == DEQUEUE) & deq_ack & deq_empty);
  assign frame = (state == DEQUEUE) & deq_ack & ~deq_empty;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= TAKE;
    end else begin
      case (state)
        TAKE: begin
          if (take) begin
            state <= ENTRY;
          end
        end
        ENTRY: begin
          state <= ram_rdata[8] ? DEQUEUE : TAKE;
        end
        DEQUEUE: begin
          if (deq_ack) begin
            state <= deq_empty ? TAKE : READ;
          end
        end
        default: begin
          if (take) begin
            state <= ENTRY;
          end else if (last_grant) begin
            state <= TAKE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (state == ENTRY) begin
      entry_queue <= ram_rdata[7:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      idle_req <= 1'b0;
      ev_tx_idle <= 1'b0;
      ev_tx_frame <= 1'b0;
    end else begin
      idle_req <= idle;
      ev_tx_idle <= idle;
      ev_tx_frame <= frame;
    end
  end

  // reads, one outstanding, in order
  // The first read is asked in the cycle of the engine's answer, from the
  // address 6s that the engine registers with it, one cycle ahead of the
  // nominal pipeline. A frame then takes 15 cycles without contention, which
  // leaves room for bank waits within the 18.55 cycles of a 100G frame.
  // The last read waits while the previous frame's slot is still being
  // freed, so that one retire register is enough.
  assign hold_last = (sixth == LAST_SIXTH) & retire_valid;
  assign rd_req = frame | ((state == READ) & ~rd_gnt & ~hold_last);
  assign rd_addr = frame ? deq_base : read_addr;
  assign rd_sof = frame | (sixth == 3'd0);
  assign rd_tpn = frame ? deq_tpn : read_tpn;

  always_ff @(posedge clk) begin
    if (frame) begin
      read_addr <= deq_base;
      read_tpn <= deq_tpn;
      slot <= deq_slot;
      sixth <= 3'd0;
    end else if ((state == READ) & rd_gnt) begin
      read_addr <= read_addr + 11'd1;
      sixth <= sixth + 3'd1;
    end
  end

  // slot free after the last grant and the engine's done
  // The engine also signals done after an empty answer, and that done
  // belongs to no frame. Each done comes before the engine's next answer.
  assign frame_done = deq_done & ~empty_done_due;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      empty_done_due <= 1'b0;
    end else if ((state == DEQUEUE) & deq_ack) begin
      empty_done_due <= deq_empty;
    end else if (deq_done) begin
      empty_done_due <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_seen <= 1'b0;
      retire_valid <= 1'b0;
      retire_done <= 1'b0;
    end else if (last_grant) begin
      retire_valid <= 1'b1;
      retire_done <= done_seen | frame_done;
      done_seen <= 1'b0;
    end else begin
      if (frame_done) begin
        if (retire_valid & ~retire_done) begin
          retire_done <= 1'b1;
        end else begin
          done_seen <= 1'b1;
        end
      end
      if (free_ack) begin
        retire_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (last_grant) begin
      free_slot <= slot;
    end
  end

  assign free_req = retire_valid & retire_done;

  // first-word latency
  // Counted from the calendar read in cycle P, and judged only for positions
  // whose dequeue answered in P+4 and whose first read was granted in P+5.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      latency <= 4'd0;
      latency_armed <= 1'b0;
      latency_waited <= 1'b0;
    end else if (take) begin
      latency <= 4'd1;
      latency_armed <= 1'b1;
      latency_waited <= 1'b0;
    end else begin
      if (latency != 4'hF) begin
        latency <= latency + 4'd1;
      end
      if (idle | eg_first) begin
        latency_armed <= 1'b0;
      end
      if (((state == DEQUEUE) & ~deq_ack & (latency >= 4'd4))
          | ((state == READ) & rd_req & (sixth == 3'd0) & (latency >= 4'd5))) begin
        latency_waited <= 1'b1;
      end
    end
  end

  first_word_latency: assert property (@(posedge clk) disable iff (!rst_n)
    eg_first && latency_armed && !latency_waited |-> latency <= 4'(FIRST_WORD_LIMIT));
  credits_bounded: assert property (@(posedge clk) disable iff (!rst_n)
    credits <= 5'(CREDITS));
  done_in_order: assert property (@(posedge clk) disable iff (!rst_n)
    frame_done |-> !done_seen);
  done_after_answer: assert property (@(posedge clk) disable iff (!rst_n)
    deq_ack |-> !empty_done_due);
  answer_when_asked: assert property (@(posedge clk) disable iff (!rst_n)
    deq_ack |-> state == DEQUEUE);

endmodule
