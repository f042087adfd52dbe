module queue_mgr
  import osux_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,

  input  logic [NUM_PORTS-1:0]       enq_req,
  input  logic [NUM_PORTS-1:0]       enq_discard,
  input  logic [NUM_PORTS-1:0][2:0]  enq_egress,
  input  logic [NUM_PORTS-1:0][7:0]  enq_queue,
  input  logic [NUM_PORTS-1:0][8:0]  enq_slot,
  input  logic [NUM_PORTS-1:0][7:0]  enq_tpn,
  output logic [NUM_PORTS-1:0]       enq_ack,

  input  logic [NUM_PORTS-1:0]       deq_req,
  input  logic [NUM_PORTS-1:0]       deq_soon,
  input  logic [NUM_PORTS-1:0][7:0]  deq_queue,
  output logic [NUM_PORTS-1:0]       deq_ack,
  output logic [NUM_PORTS-1:0]       deq_empty,
  output logic [NUM_PORTS-1:0][8:0]  deq_slot,
  output logic [NUM_PORTS-1:0][10:0] deq_base,
  output logic [NUM_PORTS-1:0][7:0]  deq_tpn,
  output logic [NUM_PORTS-1:0]       deq_done,

  output logic [NUM_PORTS-1:0]       free_req,
  output logic [NUM_PORTS-1:0][8:0]  free_slot,
  input  logic [NUM_PORTS-1:0]       free_ack,

  input  logic [NUM_PORTS-1:0]       line_reset,
  output logic [NUM_PORTS-1:0]       egress_open,
  output logic                       init_done
);

  localparam int NUM_LINKS = 4;

  logic [NUM_PORTS-1:0][NUM_PORTS-1:0] engine_enq_req;
  logic [NUM_PORTS-1:0][NUM_PORTS-1:0] engine_enq_ack;
  logic [NUM_PORTS-1:0]                engine_init_done;

  logic [NUM_PORTS-1:0]                link_req;
  logic [NUM_PORTS-1:0]                link_write;
  logic [NUM_PORTS-1:0][8:0]           link_slot;
  logic [NUM_PORTS-1:0][21:0]          link_wdata;
  logic [NUM_PORTS-1:0]                link_gnt;
  logic [NUM_PORTS-1:0][21:0]          link_rdata;
  logic [NUM_PORTS-1:0][1:0]           link_macro;
  logic [NUM_PORTS-1:0][6:0]           link_index;

  logic [NUM_LINKS-1:0][NUM_PORTS-1:0] macro_req;
  logic [NUM_LINKS-1:0][NUM_PORTS-1:0] macro_gnt;
  logic [NUM_LINKS-1:0]                macro_ce;
  logic [NUM_LINKS-1:0]                macro_we;
  logic [NUM_LINKS-1:0][7:0]           macro_addr;
  logic [NUM_LINKS-1:0][31:0]          macro_wdata;
  logic [NUM_LINKS-1:0][31:0]          macro_rdata;

  // enqueue requests by egress
  always_comb begin
    enq_ack = '0;
    for (int e = 0; e < NUM_PORTS; e++) begin
      for (int p = 0; p < NUM_PORTS; p++) begin
        engine_enq_req[e][p] = enq_req[p] & (enq_egress[p] == 3'(e));
      end
      enq_ack = enq_ack | engine_enq_ack[e];
    end
  end

  // one flop drives the ports' ready enables and the register bridge, far
  // from the engines
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      init_done <= 1'b0;
    end else begin
      init_done <= &engine_init_done;
    end
  end

  // slot link requests by macro
  // A link sits in macro slot mod 4. Its read data is taken from the macro
  // that granted the engine in the cycle before.
  always_comb begin
    link_gnt = '0;
    for (int m = 0; m < NUM_LINKS; m++) begin
      for (int e = 0; e < NUM_PORTS; e++) begin
        macro_req[m][e] = link_req[e] & (link_slot[e][1:0] == 2'(m));
      end
      link_gnt = link_gnt | macro_gnt[m];
    end
    for (int e = 0; e < NUM_PORTS; e++) begin
      link_index[e] = link_slot[e][8:2];
      link_rdata[e] = macro_rdata[link_macro[e]][21:0];
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < NUM_PORTS; e++) begin
      if (link_req[e]) begin
        link_macro[e] <= link_slot[e][1:0];
      end
    end
  end

  // engines
  queue_engine u_engine0 (
    .clk         (clk),
    .rst_n       (rst_n),
    .enq_req     (engine_enq_req[0]),
    .enq_discard (enq_discard),
    .enq_queue   (enq_queue),
    .enq_slot    (enq_slot),
    .enq_tpn     (enq_tpn),
    .enq_ack     (engine_enq_ack[0]),
    .deq_req     (deq_req[0]),
    .deq_soon    (deq_soon[0]),
    .deq_queue   (deq_queue[0]),
    .deq_ack     (deq_ack[0]),
    .deq_empty   (deq_empty[0]),
    .deq_slot    (deq_slot[0]),
    .deq_base    (deq_base[0]),
    .deq_tpn     (deq_tpn[0]),
    .deq_done    (deq_done[0]),
    .link_req    (link_req[0]),
    .link_write  (link_write[0]),
    .link_slot   (link_slot[0]),
    .link_wdata  (link_wdata[0]),
    .link_gnt    (link_gnt[0]),
    .link_rdata  (link_rdata[0]),
    .free_req    (free_req[0]),
    .free_slot   (free_slot[0]),
    .free_ack    (free_ack[0]),
    .line_reset  (line_reset[0]),
    .egress_open (egress_open[0]),
    .init_done   (engine_init_done[0])
  );

  queue_engine u_engine1 (
    .clk         (clk),
    .rst_n       (rst_n),
    .enq_req     (engine_enq_req[1]),
    .enq_discard (enq_discard),
    .enq_queue   (enq_queue),
    .enq_slot    (enq_slot),
    .enq_tpn     (enq_tpn),
    .enq_ack     (engine_enq_ack[1]),
    .deq_req     (deq_req[1]),
    .deq_soon    (deq_soon[1]),
    .deq_queue   (deq_queue[1]),
    .deq_ack     (deq_ack[1]),
    .deq_empty   (deq_empty[1]),
    .deq_slot    (deq_slot[1]),
    .deq_base    (deq_base[1]),
    .deq_tpn     (deq_tpn[1]),
    .deq_done    (deq_done[1]),
    .link_req    (link_req[1]),
    .link_write  (link_write[1]),
    .link_slot   (link_slot[1]),
    .link_wdata  (link_wdata[1]),
    .link_gnt    (link_gnt[1]),
    .link_rdata  (link_rdata[1]),
    .free_req    (free_req[1]),
    .free_slot   (free_slot[1]),
    .free_ack    (free_ack[1]),
    .line_reset  (line_reset[1]),
    .egress_open (egress_open[1]),
    .init_done   (engine_init_done[1])
  );

  queue_engine u_engine2 (
    .clk         (clk),
    .rst_n       (rst_n),
    .enq_req     (engine_enq_req[2]),
    .enq_discard (enq_discard),
    .enq_queue   (enq_queue),
    .enq_slot    (enq_slot),
    .enq_tpn     (enq_tpn),
    .enq_ack     (engine_enq_ack[2]),
    .deq_req     (deq_req[2]),
    .deq_soon    (deq_soon[2]),
    .deq_queue   (deq_queue[2]),
    .deq_ack     (deq_ack[2]),
    .deq_empty   (deq_empty[2]),
    .deq_slot    (deq_slot[2]),
    .deq_base    (deq_base[2]),
    .deq_tpn     (deq_tpn[2]),
    .deq_done    (deq_done[2]),
    .link_req    (link_req[2]),
    .link_write  (link_write[2]),
    .link_slot   (link_slot[2]),
    .link_wdata  (link_wdata[2]),
    .link_gnt    (link_gnt[2]),
    .link_rdata  (link_rdata[2]),
    .free_req    (free_req[2]),
    .free_slot   (free_slot[2]),
    .free_ack    (free_ack[2]),
    .line_reset  (line_reset[2]),
    .egress_open (egress_open[2]),
    .init_done   (engine_init_done[2])
  );

  queue_engine u_engine3 (
    .clk         (clk),
    .rst_n       (rst_n),
    .enq_req     (engine_enq_req[3]),
    .enq_discard (enq_discard),
    .enq_queue   (enq_queue),
    .enq_slot    (enq_slot),
    .enq_tpn     (enq_tpn),
    .enq_ack     (engine_enq_ack[3]),
    .deq_req     (deq_req[3]),
    .deq_soon    (deq_soon[3]),
    .deq_queue   (deq_queue[3]),
    .deq_ack     (deq_ack[3]),
    .deq_empty   (deq_empty[3]),
    .deq_slot    (deq_slot[3]),
    .deq_base    (deq_base[3]),
    .deq_tpn     (deq_tpn[3]),
    .deq_done    (deq_done[3]),
    .link_req    (link_req[3]),
    .link_write  (link_write[3]),
    .link_slot   (link_slot[3]),
    .link_wdata  (link_wdata[3]),
    .link_gnt    (link_gnt[3]),
    .link_rdata  (link_rdata[3]),
    .free_req    (free_req[3]),
    .free_slot   (free_slot[3]),
    .free_ack    (free_ack[3]),
    .line_reset  (line_reset[3]),
    .egress_open (egress_open[3]),
    .init_done   (engine_init_done[3])
  );

  queue_engine u_engine4 (
    .clk         (clk),
    .rst_n       (rst_n),
    .enq_req     (engine_enq_req[4]),
    .enq_discard (enq_discard),
    .enq_queue   (enq_queue),
    .enq_slot    (enq_slot),
    .enq_tpn     (enq_tpn),
    .enq_ack     (engine_enq_ack[4]),
    .deq_req     (deq_req[4]),
    .deq_soon    (deq_soon[4]),
    .deq_queue   (deq_queue[4]),
    .deq_ack     (deq_ack[4]),
    .deq_empty   (deq_empty[4]),
    .deq_slot    (deq_slot[4]),
    .deq_base    (deq_base[4]),
    .deq_tpn     (deq_tpn[4]),
    .deq_done    (deq_done[4]),
    .link_req    (link_req[4]),
    .link_write  (link_write[4]),
    .link_slot   (link_slot[4]),
    .link_wdata  (link_wdata[4]),
    .link_gnt    (link_gnt[4]),
    .link_rdata  (link_rdata[4]),
    .free_req    (free_req[4]),
    .free_slot   (free_slot[4]),
    .free_ack    (free_ack[4]),
    .line_reset  (line_reset[4]),
    .egress_open (egress_open[4]),
    .init_done   (engine_init_done[4])
  );

  queue_engine u_engine5 (
    .clk         (clk),
    .rst_n       (rst_n),
    .enq_req     (engine_enq_req[5]),
    .enq_discard (enq_discard),
    .enq_queue   (enq_queue),
    .enq_slot    (enq_slot),
    .enq_tpn     (enq_tpn),
    .enq_ack     (engine_enq_ack[5]),
    .deq_req     (deq_req[5]),
    .deq_soon    (deq_soon[5]),
    .deq_queue   (deq_queue[5]),
    .deq_ack     (deq_ack[5]),
    .deq_empty   (deq_empty[5]),
    .deq_slot    (deq_slot[5]),
    .deq_base    (deq_base[5]),
    .deq_tpn     (deq_tpn[5]),
    .deq_done    (deq_done[5]),
    .link_req    (link_req[5]),
    .link_write  (link_write[5]),
    .link_slot   (link_slot[5]),
    .link_wdata  (link_wdata[5]),
    .link_gnt    (link_gnt[5]),
    .link_rdata  (link_rdata[5]),
    .free_req    (free_req[5]),
    .free_slot   (free_slot[5]),
    .free_ack    (free_ack[5]),
    .line_reset  (line_reset[5]),
    .egress_open (egress_open[5]),
    .init_done   (engine_init_done[5])
  );

  queue_engine u_engine6 (
    .clk         (clk),
    .rst_n       (rst_n),
    .enq_req     (engine_enq_req[6]),
    .enq_discard (enq_discard),
    .enq_queue   (enq_queue),
    .enq_slot    (enq_slot),
    .enq_tpn     (enq_tpn),
    .enq_ack     (engine_enq_ack[6]),
    .deq_req     (deq_req[6]),
    .deq_soon    (deq_soon[6]),
    .deq_queue   (deq_queue[6]),
    .deq_ack     (deq_ack[6]),
    .deq_empty   (deq_empty[6]),
    .deq_slot    (deq_slot[6]),
    .deq_base    (deq_base[6]),
    .deq_tpn     (deq_tpn[6]),
    .deq_done    (deq_done[6]),
    .link_req    (link_req[6]),
    .link_write  (link_write[6]),
    .link_slot   (link_slot[6]),
    .link_wdata  (link_wdata[6]),
    .link_gnt    (link_gnt[6]),
    .link_rdata  (link_rdata[6]),
    .free_req    (free_req[6]),
    .free_slot   (free_slot[6]),
    .free_ack    (free_ack[6]),
    .line_reset  (line_reset[6]),
    .egress_open (egress_open[6]),
    .init_done   (engine_init_done[6])
  );

  queue_engine u_engine7 (
    .clk         (clk),
    .rst_n       (rst_n),
    .enq_req     (engine_enq_req[7]),
    .enq_discard (enq_discard),
    .enq_queue   (enq_queue),
    .enq_slot    (enq_slot),
    .enq_tpn     (enq_tpn),
    .enq_ack     (engine_enq_ack[7]),
    .deq_req     (deq_req[7]),
    .deq_soon    (deq_soon[7]),
    .deq_queue   (deq_queue[7]),
    .deq_ack     (deq_ack[7]),
    .deq_empty   (deq_empty[7]),
    .deq_slot    (deq_slot[7]),
    .deq_base    (deq_base[7]),
    .deq_tpn     (deq_tpn[7]),
    .deq_done    (deq_done[7]),
    .link_req    (link_req[7]),
    .link_write  (link_write[7]),
    .link_slot   (link_slot[7]),
    .link_wdata  (link_wdata[7]),
    .link_gnt    (link_gnt[7]),
    .link_rdata  (link_rdata[7]),
    .free_req    (free_req[7]),
    .free_slot   (free_slot[7]),
    .free_ack    (free_ack[7]),
    .line_reset  (line_reset[7]),
    .egress_open (egress_open[7]),
    .init_done   (engine_init_done[7])
  );

  // slot links
  link_arb u_link_arb0 (
    .clk       (clk),
    .rst_n     (rst_n),
    .req       (macro_req[0]),
    .write     (link_write),
    .index     (link_index),
    .wdata     (link_wdata),
    .gnt       (macro_gnt[0]),
    .ram_ce    (macro_ce[0]),
    .ram_we    (macro_we[0]),
    .ram_addr  (macro_addr[0]),
    .ram_wdata (macro_wdata[0])
  );

  sram_1p_256x32 u_slot_link0 (
    .clk   (clk),
    .ce    (macro_ce[0]),
    .we    (macro_we[0]),
    .addr  (macro_addr[0]),
    .wdata (macro_wdata[0]),
    .rdata (macro_rdata[0])
  );

  link_arb u_link_arb1 (
    .clk       (clk),
    .rst_n     (rst_n),
    .req       (macro_req[1]),
    .write     (link_write),
    .index     (link_index),
    .wdata     (link_wdata),
    .gnt       (macro_gnt[1]),
    .ram_ce    (macro_ce[1]),
    .ram_we    (macro_we[1]),
    .ram_addr  (macro_addr[1]),
    .ram_wdata (macro_wdata[1])
  );

  sram_1p_256x32 u_slot_link1 (
    .clk   (clk),
    .ce    (macro_ce[1]),
    .we    (macro_we[1]),
    .addr  (macro_addr[1]),
    .wdata (macro_wdata[1]),
    .rdata (macro_rdata[1])
  );

  link_arb u_link_arb2 (
    .clk       (clk),
    .rst_n     (rst_n),
    .req       (macro_req[2]),
    .write     (link_write),
    .index     (link_index),
    .wdata     (link_wdata),
    .gnt       (macro_gnt[2]),
    .ram_ce    (macro_ce[2]),
    .ram_we    (macro_we[2]),
    .ram_addr  (macro_addr[2]),
    .ram_wdata (macro_wdata[2])
  );

  sram_1p_256x32 u_slot_link2 (
    .clk   (clk),
    .ce    (macro_ce[2]),
    .we    (macro_we[2]),
    .addr  (macro_addr[2]),
    .wdata (macro_wdata[2]),
    .rdata (macro_rdata[2])
  );

  link_arb u_link_arb3 (
    .clk       (clk),
    .rst_n     (rst_n),
    .req       (macro_req[3]),
    .write     (link_write),
    .index     (link_index),
    .wdata     (link_wdata),
    .gnt       (macro_gnt[3]),
    .ram_ce    (macro_ce[3]),
    .ram_we    (macro_we[3]),
    .ram_addr  (macro_addr[3]),
    .ram_wdata (macro_wdata[3])
  );

  sram_1p_256x32 u_slot_link3 (
    .clk   (clk),
    .ce    (macro_ce[3]),
    .we    (macro_we[3]),
    .addr  (macro_addr[3]),
    .wdata (macro_wdata[3]),
    .rdata (macro_rdata[3])
  );

endmodule
