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
  state_t      state_next;
  logic        in_take;
  logic        in_entry;
  logic        in_dequeue;
  logic        in_read;
  logic        credit_in;
  logic [4:0]  credits;
  logic [7:0]  position;
  logic [7:0]  take_position;
  logic [7:0]  position_next;
  logic [7:0]  position_taken;
  logic [7:0]  position_kept;
  logic [7:0]  cal_last_q;
  logic        credits_ready;
  logic        enabled;
  logic [4:0]  credits_kept;
  logic        take_possible;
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
  logic        sixth_last;
  logic        asking_last;
  logic [10:0] read_addr;
  logic [7:0]  read_tpn;
  logic [8:0]  slot;
  logic        done_seen;
  logic        done_seen_next;
  logic        retire_valid_next;
  logic        retire_done_next;
  logic        empty_done_due;
  logic        frame_done;
  logic        retire_valid;
  logic        retire_done;
  logic        hold_last;

  logic [3:0]  latency;
  logic        latency_armed;
  logic        latency_waited;

  // position
  // The credit test, CAL_LAST and the wrapped position come from registers,
  // so that a take is a few gates behind its inputs.
  assign last_grant = in_read & rd_gnt & sixth_last;
  assign take = credits_ready & egress_open & port_enable & (in_take | last_grant) & ~tbl_go;

  // A position past a lowered CAL_LAST wraps to 0 at once. Both outcomes
  // of a take are formed ahead, so that the take only selects.
  assign position_taken = (take_position == cal_last_q) ? 8'd0 : take_position + 8'd1;
  assign position_kept = egress_open ? position : 8'd0;
  assign position_next = take ? position_taken : position_kept;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      position <= 8'd0;
      take_position <= 8'd0;
    end else begin
      position <= position_next;
      if (take) begin
        take_position <= (position_taken > cal_last) ? 8'd0 : position_taken;
      end else begin
        take_position <= (position_kept > cal_last) ? 8'd0 : position_kept;
      end
    end
  end

  always_ff @(posedge clk) begin
    cal_last_q <= cal_last;
  end

  // credits
  assign credits_kept = credits + 5'(credit_in);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_in <= 1'b0;
      credits <= 5'(CREDITS);
      credits_ready <= 1'b0;
      enabled <= 1'b0;
    end else begin
      credit_in <= eg_credit;
      credits <= credits_kept - (take ? FRAME_CREDITS : 5'd0);
      credits_ready <= take ? (credits_kept >= 2 * FRAME_CREDITS) : (credits_kept >= FRAME_CREDITS);
      enabled <= egress_open & port_enable;
    end
  end

  // calendar
  // The table window takes the macro only where the registered state allows
  // no take, so the address select settles early. Just after the port is
  // enabled, a waiting table access wins and the take waits a cycle.
  assign take_possible = credits_ready & enabled & (in_take | (in_read & sixth_last));
  assign tbl_go = tbl_pending & ~take_possible;
  assign ram_ce = take | tbl_go;
  assign ram_we = tbl_go & tbl_write;
  assign ram_addr = tbl_go ? tbl_index : take_position;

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
  // deq_soon is high at a take and while the last sixth's read is asked.
  // The queue engine reads it only in its line-reset sweep: while it is
  // high, a waiting enqueue doesn't stop the sweep; the dequeue request does.
  assign deq_soon = take | (in_read & asking_last & rd_req);
  assign deq_req = (in_entry & ram_rdata[8]) | in_dequeue;
  assign deq_queue = in_entry ? ram_rdata[7:0] : entry_queue;
  assign idle = (in_entry & ~ram_rdata[8]) | (in_dequeue & deq_ack & deq_empty);
  assign frame = in_dequeue & deq_ack & ~deq_empty;

  always_comb begin
    state_next = state;
    case (state)
      TAKE: begin
        if (take) begin
          state_next = ENTRY;
        end
      end
      ENTRY: begin
        state_next = ram_rdata[8] ? DEQUEUE : TAKE;
      end
      DEQUEUE: begin
        if (deq_ack) begin
          state_next = deq_empty ? TAKE : READ;
        end
      end
      default: begin
        if (take) begin
          state_next = ENTRY;
        end else if (last_grant) begin
          state_next = TAKE;
        end
      end
    endcase
  end

  // The state is also kept one-hot, so that the read request and the
  // calendar inputs select on a flop.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= TAKE;
      in_take <= 1'b1;
      in_entry <= 1'b0;
      in_dequeue <= 1'b0;
      in_read <= 1'b0;
    end else begin
      state <= state_next;
      in_take <= state_next == TAKE;
      in_entry <= state_next == ENTRY;
      in_dequeue <= state_next == DEQUEUE;
      in_read <= state_next == READ;
    end
  end

  always_ff @(posedge clk) begin
    if (in_entry) begin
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

  // reads, one a cycle, in order
  // The first read is asked in the cycle of the engine's answer, from the
  // address 6s that the engine registers with it, one cycle ahead of the
  // nominal pipeline. Each later read is asked in the grant cycle of the one
  // before, so a frame takes 10 cycles without contention and leaves more
  // than 8 for bank waits within the 18.55 cycles of a 100G frame. read_addr
  // and sixth stay on the oldest read not yet granted.
  // The last read waits while the previous frame's slot is still being
  // freed, so that one retire register is enough.
  assign asking_last = rd_gnt ? (sixth == LAST_SIXTH - 3'd1) : sixth_last;
  assign hold_last = asking_last & retire_valid;
  assign rd_req = frame | (in_read & ~last_grant & ~hold_last);
  // The data select on the state alone, since no request or grant is out
  // while the answer is awaited.
  assign rd_addr = in_dequeue ? deq_base : read_addr + 11'(rd_gnt);
  assign rd_sof = in_dequeue | ((sixth == 3'd0) & ~rd_gnt);
  assign rd_tpn = in_dequeue ? deq_tpn : read_tpn;

  always_ff @(posedge clk) begin
    if (frame) begin
      read_addr <= deq_base;
      read_tpn <= deq_tpn;
      slot <= deq_slot;
      sixth <= 3'd0;
      sixth_last <= 1'b0;
    end else if (in_read & rd_gnt) begin
      read_addr <= read_addr + 11'd1;
      sixth <= sixth + 3'd1;
      sixth_last <= sixth == LAST_SIXTH - 3'd1;
    end
  end

  // slot free after the last grant and the engine's done
  // The engine also signals done after an empty answer, and that done
  // belongs to no frame. Each done comes before the engine's next answer.
  assign frame_done = deq_done & ~empty_done_due;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      empty_done_due <= 1'b0;
    end else if (in_dequeue & deq_ack) begin
      empty_done_due <= deq_empty;
    end else if (deq_done) begin
      empty_done_due <= 1'b0;
    end
  end

  always_comb begin
    done_seen_next = done_seen;
    retire_valid_next = retire_valid;
    retire_done_next = retire_done;
    if (last_grant) begin
      retire_valid_next = 1'b1;
      retire_done_next = done_seen | frame_done;
      done_seen_next = 1'b0;
    end else begin
      if (frame_done) begin
        if (retire_valid & ~retire_done) begin
          retire_done_next = 1'b1;
        end else begin
          done_seen_next = 1'b1;
        end
      end
      if (free_ack) begin
        retire_valid_next = 1'b0;
      end
    end
  end

  // free_req is a flop of its own, because it crosses to the allocator
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_seen <= 1'b0;
      retire_valid <= 1'b0;
      retire_done <= 1'b0;
      free_req <= 1'b0;
    end else begin
      done_seen <= done_seen_next;
      retire_valid <= retire_valid_next;
      retire_done <= retire_done_next;
      free_req <= retire_valid_next & retire_done_next;
    end
  end

  always_ff @(posedge clk) begin
    if (last_grant) begin
      free_slot <= slot;
    end
  end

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
      if ((in_dequeue & ~deq_ack & (latency >= 4'd4))
          | (in_read & rd_req & rd_sof & (latency >= 4'd5))) begin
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
    deq_ack |-> in_dequeue);

endmodule
