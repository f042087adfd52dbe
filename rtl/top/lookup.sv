module lookup
  import osux_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        lk_req,
  input  logic [7:0]  lk_tpn,
  output logic        dec_valid,
  output logic        dec_accept,
  output logic [8:0]  dec_slot,
  output logic [2:0]  dec_egress,
  output logic [7:0]  dec_queue,
  output logic [7:0]  dec_tpn,

  output logic        alloc_req,
  output logic [NUM_PORTS-1:0] alloc_egress,
  input  logic        alloc_done,
  input  logic        alloc_ok,
  input  logic [8:0]  alloc_slot,

  input  logic        tbl_start,
  input  logic        tbl_write,
  input  logic [7:0]  tbl_index,
  input  logic [31:0] tbl_wdata,
  output logic        tbl_ack,
  output logic [31:0] tbl_rdata,

  output logic        ev_miss,
  output logic        ev_limit_drop
);

  localparam int DEPTH = 4;

  typedef struct packed {
    logic       valid;
    logic [2:0] egress;
    logic [7:0] queue_index;
    logic [7:0] tpn;
  } entry_t;

  logic        ram_ce;
  logic        ram_we;
  logic [7:0]  ram_addr;
  logic [31:0] ram_rdata;

  logic        tbl_pending;
  logic        tbl_go;
  logic        tbl_go_q;
  logic        lookup_q;

  entry_t      fifo [DEPTH];
  logic [1:0]  wr_ptr;
  logic [1:0]  rd_ptr;
  logic [2:0]  count;
  logic [2:0]  count_next;
  entry_t      fresh;
  entry_t      head;
  logic        head_present;
  logic        head_single;
  logic        take_fresh;
  entry_t      head_next;
  logic        miss;
  logic        push;
  logic        pop;

  // connection table
  // A lookup owns the macro in its lk_req cycle. The table window takes any
  // other cycle.
  assign tbl_go = tbl_pending & ~lk_req;
  assign ram_ce = lk_req | tbl_go;
  assign ram_we = tbl_go & tbl_write;
  assign ram_addr = lk_req ? lk_tpn : tbl_index;

  sram_1p_256x32 u_conn_table (
    .clk   (clk),
    .ce    (ram_ce),
    .we    (ram_we),
    .addr  (ram_addr),
    .wdata (tbl_wdata),
    .rdata (ram_rdata)
  );

  // table window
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

  // entries waiting for a slot
  // The head is a register of its own beside the queue, loaded with the
  // entry behind it or with the new one, so that the slot request and its
  // one-hot egress leave from flops. The request stays up in the cycle of its
  // answer, in which the allocator ignores it.
  assign push = lookup_q;
  assign miss = head_present & ~head.valid;
  assign pop = miss | alloc_done;
  assign count_next = count + 3'(push) - 3'(pop);
  assign fresh = '{valid:       ram_rdata[31],
                   egress:      ram_rdata[18:16],
                   queue_index: ram_rdata[15:8],
                   tpn:         ram_rdata[7:0]};
  assign take_fresh = pop ? head_single : ~head_present;
  assign head_next = take_fresh ? fresh : pop ? fifo[rd_ptr + 2'd1] : head;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup_q <= 1'b0;
      wr_ptr <= 2'd0;
      rd_ptr <= 2'd0;
      count <= 3'd0;
      head_present <= 1'b0;
      head_single <= 1'b0;
      alloc_req <= 1'b0;
    end else begin
      lookup_q <= lk_req;
      wr_ptr <= wr_ptr + 2'(push);
      rd_ptr <= rd_ptr + 2'(pop);
      count <= count_next;
      head_present <= count_next != 3'd0;
      head_single <= count_next == 3'd1;
      alloc_req <= (push | ~take_fresh) & head_next.valid;
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      fifo[wr_ptr] <= fresh;
    end
  end

  always_ff @(posedge clk) begin
    if (push | ~take_fresh) begin
      head <= head_next;
      alloc_egress <= NUM_PORTS'(1) << head_next.egress;
    end
  end

  // decision
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dec_valid <= 1'b0;
      ev_miss <= 1'b0;
      ev_limit_drop <= 1'b0;
    end else begin
      dec_valid <= pop;
      ev_miss <= miss;
      ev_limit_drop <= alloc_done & ~alloc_ok;
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      dec_accept <= alloc_done & alloc_ok;
      dec_slot <= alloc_slot;
      dec_egress <= head.egress;
      dec_queue <= head.queue_index;
      dec_tpn <= head.tpn;
    end
  end

  fifo_room: assert property (@(posedge clk) disable iff (!rst_n)
    push |-> count != 3'(DEPTH) || pop);
  answer_for_head: assert property (@(posedge clk) disable iff (!rst_n)
    alloc_done |-> head_present && head.valid);
  one_table_access: assert property (@(posedge clk) disable iff (!rst_n)
    tbl_start |-> !tbl_pending && !tbl_go_q);

endmodule
