module osux_top
  import osux_pkg::*;
(
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         pclk,
  input  logic         presetn,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [15:0]  apb_paddr,
  input  logic [2:0]   apb_pprot,
  input  logic [3:0]   apb_pstrb,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,
  input  logic         otu4_clk_0,
  input  logic         otu4_clk_1,
  input  logic         otu4_clk_2,
  input  logic         otu4_clk_3,
  input  logic         otu4_clk_4,
  input  logic         otu4_clk_5,
  input  logic         otu4_clk_6,
  input  logic         otu4_clk_7,
  input  logic         otu2_clk_0,
  input  logic         otu2_clk_1,
  input  logic         otu2_clk_2,
  input  logic         otu2_clk_3,
  input  logic         otu2_clk_4,
  input  logic         otu2_clk_5,
  input  logic         otu2_clk_6,
  input  logic         otu2_clk_7,
  input  logic         line_rst_n_0,
  input  logic         line_rst_n_1,
  input  logic         line_rst_n_2,
  input  logic         line_rst_n_3,
  input  logic         line_rst_n_4,
  input  logic         line_rst_n_5,
  input  logic         line_rst_n_6,
  input  logic         line_rst_n_7,
  input  logic [127:0] rx0_data,
  input  logic [127:0] rx1_data,
  input  logic [127:0] rx2_data,
  input  logic [127:0] rx3_data,
  input  logic [127:0] rx4_data,
  input  logic [127:0] rx5_data,
  input  logic [127:0] rx6_data,
  input  logic [127:0] rx7_data,
  input  logic         rx0_valid,
  input  logic         rx1_valid,
  input  logic         rx2_valid,
  input  logic         rx3_valid,
  input  logic         rx4_valid,
  input  logic         rx5_valid,
  input  logic         rx6_valid,
  input  logic         rx7_valid,
  input  logic         rx0_sof,
  input  logic         rx1_sof,
  input  logic         rx2_sof,
  input  logic         rx3_sof,
  input  logic         rx4_sof,
  input  logic         rx5_sof,
  input  logic         rx6_sof,
  input  logic         rx7_sof,
  output logic [127:0] tx0_data,
  output logic [127:0] tx1_data,
  output logic [127:0] tx2_data,
  output logic [127:0] tx3_data,
  output logic [127:0] tx4_data,
  output logic [127:0] tx5_data,
  output logic [127:0] tx6_data,
  output logic [127:0] tx7_data,
  output logic         tx0_valid,
  output logic         tx1_valid,
  output logic         tx2_valid,
  output logic         tx3_valid,
  output logic         tx4_valid,
  output logic         tx5_valid,
  output logic         tx6_valid,
  output logic         tx7_valid,
  output logic         tx0_sof,
  output logic         tx1_sof,
  output logic         tx2_sof,
  output logic         tx3_sof,
  output logic         tx4_sof,
  output logic         tx5_sof,
  output logic         tx6_sof,
  output logic         tx7_sof,
  input  logic         tx0_ready,
  input  logic         tx1_ready,
  input  logic         tx2_ready,
  input  logic         tx3_ready,
  input  logic         tx4_ready,
  input  logic         tx5_ready,
  input  logic         tx6_ready,
  input  logic         tx7_ready,
  input  logic         scan_clk,
  input  logic         scan_mode,
  input  logic         scan_en,
  input  logic [39:0]  scan_in,
  output logic [39:0]  scan_out
);

  logic clk;
  logic rst_n;
  logic apb_clk;
  logic prst_n;
  logic apb_core_rst_n;

  logic [NUM_PORTS-1:0] otu4_clk;
  logic [NUM_PORTS-1:0] otu2_clk;
  logic [NUM_PORTS-1:0] line_rst_n;
  logic [NUM_PORTS-1:0] port_clk;
  logic [NUM_PORTS-1:0] otu2_running;
  logic [NUM_PORTS-1:0] otu2_running_core;

  logic [NUM_PORTS-1:0][127:0] rx_data;
  logic [NUM_PORTS-1:0]        rx_valid;
  logic [NUM_PORTS-1:0]        rx_sof;
  logic [NUM_PORTS-1:0][127:0] tx_data;
  logic [NUM_PORTS-1:0]        tx_valid;
  logic [NUM_PORTS-1:0]        tx_sof;
  logic [NUM_PORTS-1:0]        tx_ready;

  logic [NUM_PORTS-1:0]        ig_valid;
  logic [NUM_PORTS-1:0]        ig_sof;
  logic [NUM_PORTS-1:0]        ig_abort;
  logic [NUM_PORTS-1:0][7:0]   ig_tpn;
  logic [NUM_PORTS-1:0][255:0] ig_data;
  logic [NUM_PORTS-1:0]        ig_ready;
  logic [NUM_PORTS-1:0]        eg_valid;
  logic [NUM_PORTS-1:0]        eg_sof;
  logic [NUM_PORTS-1:0]        eg_idle;
  logic [NUM_PORTS-1:0][7:0]   eg_tpn;
  logic [NUM_PORTS-1:0][255:0] eg_data;
  logic [NUM_PORTS-1:0]        eg_credit;
  logic [NUM_PORTS-1:0]        eg_first;
  logic [NUM_PORTS-1:0]        cfg_enable;
  logic [NUM_PORTS-1:0]        st_line_reset;
  logic [NUM_PORTS-1:0]        ev_crc_error;
  logic [NUM_PORTS-1:0]        ev_full_drop;
  logic [NUM_PORTS-1:0]        ev_underrun;
  logic [NUM_PORTS-1:0]        line_reset;
  logic [NUM_PORTS-1:0]        crc_error;
  logic [NUM_PORTS-1:0]        full_drop;
  logic [NUM_PORTS-1:0]        underrun;

  logic [NUM_PORTS-1:0]        lk_req;
  logic [NUM_PORTS-1:0][7:0]   lk_tpn;
  logic [NUM_PORTS-1:0]        dec_valid;
  logic [NUM_PORTS-1:0]        dec_accept;
  logic [NUM_PORTS-1:0][8:0]   dec_slot;
  logic [NUM_PORTS-1:0][2:0]   dec_egress;
  logic [NUM_PORTS-1:0][7:0]   dec_queue;
  logic [NUM_PORTS-1:0][7:0]   dec_tpn;
  logic [NUM_PORTS-1:0]        ev_miss;
  logic [NUM_PORTS-1:0]        ev_limit_drop;
  logic [NUM_PORTS-1:0]        ev_abort;

  logic [NUM_PORTS-1:0]        alloc_req;
  logic [NUM_PORTS-1:0][NUM_PORTS-1:0] alloc_egress;
  logic [NUM_PORTS-1:0]        alloc_done;
  logic                        alloc_ok;
  logic [8:0]                  alloc_slot;

  logic [NUM_PORTS-1:0]        wr_req;
  logic [NUM_PORTS-1:0][10:0]  wr_addr;
  logic [NUM_PORTS-1:0][255:0] wr_data;
  logic [NUM_PORTS-1:0]        wr_gnt;
  logic [3:0]                  bank_sel_valid;
  logic [3:0][3:0][NUM_PORTS-1:0] bank_sel;
  logic [3:0]                  bank_wr_en;
  logic [3:0][8:0]             bank_wr_row;
  logic [3:0][255:0]           bank_wr_data;
  logic [3:0]                  bank_rd_en;
  logic [3:0][8:0]             bank_rd_row;
  logic [3:0][1:0][255:0]      bank_rd_data;

  logic [NUM_PORTS-1:0]        enq_req;
  logic [NUM_PORTS-1:0]        enq_discard;
  logic [NUM_PORTS-1:0][2:0]   enq_egress;
  logic [NUM_PORTS-1:0][7:0]   enq_queue;
  logic [NUM_PORTS-1:0][8:0]   enq_slot;
  logic [NUM_PORTS-1:0][7:0]   enq_tpn;
  logic [NUM_PORTS-1:0]        enq_ack;

  logic [NUM_PORTS-1:0]        deq_req;
  logic [NUM_PORTS-1:0]        deq_soon;
  logic [NUM_PORTS-1:0][7:0]   deq_queue;
  logic [NUM_PORTS-1:0]        deq_ack;
  logic [NUM_PORTS-1:0]        deq_empty;
  logic [NUM_PORTS-1:0][8:0]   deq_slot;
  logic [NUM_PORTS-1:0][10:0]  deq_base;
  logic [NUM_PORTS-1:0][7:0]   deq_tpn;
  logic [NUM_PORTS-1:0]        deq_done;

  logic [NUM_PORTS-1:0]        rd_req;
  logic [NUM_PORTS-1:0][10:0]  rd_addr;
  logic [NUM_PORTS-1:0]        rd_sof;
  logic [NUM_PORTS-1:0][7:0]   rd_tpn;
  logic [NUM_PORTS-1:0]        rd_gnt;
  logic [NUM_PORTS-1:0]        tag_valid;
  logic [NUM_PORTS-1:0][1:0]   tag_bank;
  logic [NUM_PORTS-1:0]        tag_sof;
  logic [NUM_PORTS-1:0][7:0]   tag_tpn;
  logic [NUM_PORTS-1:0]        sixth_valid;
  logic [NUM_PORTS-1:0]        sixth_sof;
  logic [NUM_PORTS-1:0][7:0]   sixth_tpn;
  logic [NUM_PORTS-1:0][255:0] sixth_data;
  logic [NUM_PORTS-1:0]        idle_req;
  logic [NUM_PORTS-1:0]        ev_tx_frame;
  logic [NUM_PORTS-1:0]        ev_tx_idle;

  logic [NUM_PORTS-1:0]        cal_free_req;
  logic [NUM_PORTS-1:0][8:0]   cal_free_slot;
  logic [NUM_PORTS-1:0]        cal_free_ack;
  logic [NUM_PORTS-1:0]        eng_free_req;
  logic [NUM_PORTS-1:0][8:0]   eng_free_slot;
  logic [NUM_PORTS-1:0]        eng_free_ack;
  logic [NUM_PORTS-1:0]        egress_open;
  logic                        init_done;
  logic [NUM_PORTS-1:0][8:0]   frame_count;

  logic [NUM_PORTS-1:0]        port_enable;
  logic [NUM_PORTS-1:0]        rate_sel;
  logic [NUM_PORTS-1:0][8:0]   slot_limit;
  logic [NUM_PORTS-1:0][7:0]   cal_last;
  logic [NUM_PORTS-1:0]        conn_start;
  logic [NUM_PORTS-1:0]        cal_start;
  logic                        tbl_write;
  logic [7:0]                  tbl_index;
  logic [31:0]                 tbl_wdata;
  logic [NUM_PORTS-1:0]        conn_ack;
  logic [NUM_PORTS-1:0][31:0]  conn_rdata;
  logic [NUM_PORTS-1:0]        cal_ack;
  logic [NUM_PORTS-1:0][31:0]  cal_rdata;

  // line ports
  assign otu4_clk[0] = otu4_clk_0;
  assign otu2_clk[0] = otu2_clk_0;
  assign line_rst_n[0] = line_rst_n_0;
  assign rx_data[0] = rx0_data;
  assign rx_valid[0] = rx0_valid;
  assign rx_sof[0] = rx0_sof;
  assign tx_ready[0] = tx0_ready;
  assign tx0_data = tx_data[0];
  assign tx0_valid = tx_valid[0];
  assign tx0_sof = tx_sof[0];

  assign otu4_clk[1] = otu4_clk_1;
  assign otu2_clk[1] = otu2_clk_1;
  assign line_rst_n[1] = line_rst_n_1;
  assign rx_data[1] = rx1_data;
  assign rx_valid[1] = rx1_valid;
  assign rx_sof[1] = rx1_sof;
  assign tx_ready[1] = tx1_ready;
  assign tx1_data = tx_data[1];
  assign tx1_valid = tx_valid[1];
  assign tx1_sof = tx_sof[1];

  assign otu4_clk[2] = otu4_clk_2;
  assign otu2_clk[2] = otu2_clk_2;
  assign line_rst_n[2] = line_rst_n_2;
  assign rx_data[2] = rx2_data;
  assign rx_valid[2] = rx2_valid;
  assign rx_sof[2] = rx2_sof;
  assign tx_ready[2] = tx2_ready;
  assign tx2_data = tx_data[2];
  assign tx2_valid = tx_valid[2];
  assign tx2_sof = tx_sof[2];

  assign otu4_clk[3] = otu4_clk_3;
  assign otu2_clk[3] = otu2_clk_3;
  assign line_rst_n[3] = line_rst_n_3;
  assign rx_data[3] = rx3_data;
  assign rx_valid[3] = rx3_valid;
  assign rx_sof[3] = rx3_sof;
  assign tx_ready[3] = tx3_ready;
  assign tx3_data = tx_data[3];
  assign tx3_valid = tx_valid[3];
  assign tx3_sof = tx_sof[3];

  assign otu4_clk[4] = otu4_clk_4;
  assign otu2_clk[4] = otu2_clk_4;
  assign line_rst_n[4] = line_rst_n_4;
  assign rx_data[4] = rx4_data;
  assign rx_valid[4] = rx4_valid;
  assign rx_sof[4] = rx4_sof;
  assign tx_ready[4] = tx4_ready;
  assign tx4_data = tx_data[4];
  assign tx4_valid = tx_valid[4];
  assign tx4_sof = tx_sof[4];

  assign otu4_clk[5] = otu4_clk_5;
  assign otu2_clk[5] = otu2_clk_5;
  assign line_rst_n[5] = line_rst_n_5;
  assign rx_data[5] = rx5_data;
  assign rx_valid[5] = rx5_valid;
  assign rx_sof[5] = rx5_sof;
  assign tx_ready[5] = tx5_ready;
  assign tx5_data = tx_data[5];
  assign tx5_valid = tx_valid[5];
  assign tx5_sof = tx_sof[5];

  assign otu4_clk[6] = otu4_clk_6;
  assign otu2_clk[6] = otu2_clk_6;
  assign line_rst_n[6] = line_rst_n_6;
  assign rx_data[6] = rx6_data;
  assign rx_valid[6] = rx6_valid;
  assign rx_sof[6] = rx6_sof;
  assign tx_ready[6] = tx6_ready;
  assign tx6_data = tx_data[6];
  assign tx6_valid = tx_valid[6];
  assign tx6_sof = tx_sof[6];

  assign otu4_clk[7] = otu4_clk_7;
  assign otu2_clk[7] = otu2_clk_7;
  assign line_rst_n[7] = line_rst_n_7;
  assign rx_data[7] = rx7_data;
  assign rx_valid[7] = rx7_valid;
  assign rx_sof[7] = rx7_sof;
  assign tx_ready[7] = tx7_ready;
  assign tx7_data = tx_data[7];
  assign tx7_valid = tx_valid[7];
  assign tx7_sof = tx_sof[7];
  // top chains are stitched after placement
  assign scan_out[7:0] = 8'd0;

  // clock roots and resets
  clock_mux2 u_core_clk_mux (
    .clk0    (core_clk),
    .clk1    (scan_clk),
    .sel     (scan_mode),
    .clk_out (clk)
  );

  clock_mux2 u_pclk_mux (
    .clk0    (pclk),
    .clk1    (scan_clk),
    .sel     (scan_mode),
    .clk_out (apb_clk)
  );

  reset_sync u_core_rst_sync (
    .clk       (clk),
    .rst_in_n  (core_rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (rst_n)
  );

  reset_sync u_apb_rst_sync (
    .clk       (apb_clk),
    .rst_in_n  (presetn),
    .scan_mode (scan_mode),
    .rst_out_n (prst_n)
  );

  reset_sync u_apb_core_rst_sync (
    .clk       (apb_clk),
    .rst_in_n  (core_rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (apb_core_rst_n)
  );

  // port clocks
  port_clk_mux u_clkmux0 (
    .otu4_clk     (otu4_clk[0]),
    .otu2_clk     (otu2_clk[0]),
    .scan_clk     (scan_clk),
    .rst_n        (core_rst_n),
    .rate_sel     (rate_sel[0]),
    .scan_mode    (scan_mode),
    .scan_en      (scan_en),
    .port_clk     (port_clk[0]),
    .otu2_running (otu2_running[0])
  );

  port_clk_mux u_clkmux1 (
    .otu4_clk     (otu4_clk[1]),
    .otu2_clk     (otu2_clk[1]),
    .scan_clk     (scan_clk),
    .rst_n        (core_rst_n),
    .rate_sel     (rate_sel[1]),
    .scan_mode    (scan_mode),
    .scan_en      (scan_en),
    .port_clk     (port_clk[1]),
    .otu2_running (otu2_running[1])
  );

  port_clk_mux u_clkmux2 (
    .otu4_clk     (otu4_clk[2]),
    .otu2_clk     (otu2_clk[2]),
    .scan_clk     (scan_clk),
    .rst_n        (core_rst_n),
    .rate_sel     (rate_sel[2]),
    .scan_mode    (scan_mode),
    .scan_en      (scan_en),
    .port_clk     (port_clk[2]),
    .otu2_running (otu2_running[2])
  );

  port_clk_mux u_clkmux3 (
    .otu4_clk     (otu4_clk[3]),
    .otu2_clk     (otu2_clk[3]),
    .scan_clk     (scan_clk),
    .rst_n        (core_rst_n),
    .rate_sel     (rate_sel[3]),
    .scan_mode    (scan_mode),
    .scan_en      (scan_en),
    .port_clk     (port_clk[3]),
    .otu2_running (otu2_running[3])
  );

  port_clk_mux u_clkmux4 (
    .otu4_clk     (otu4_clk[4]),
    .otu2_clk     (otu2_clk[4]),
    .scan_clk     (scan_clk),
    .rst_n        (core_rst_n),
    .rate_sel     (rate_sel[4]),
    .scan_mode    (scan_mode),
    .scan_en      (scan_en),
    .port_clk     (port_clk[4]),
    .otu2_running (otu2_running[4])
  );

  port_clk_mux u_clkmux5 (
    .otu4_clk     (otu4_clk[5]),
    .otu2_clk     (otu2_clk[5]),
    .scan_clk     (scan_clk),
    .rst_n        (core_rst_n),
    .rate_sel     (rate_sel[5]),
    .scan_mode    (scan_mode),
    .scan_en      (scan_en),
    .port_clk     (port_clk[5]),
    .otu2_running (otu2_running[5])
  );

  port_clk_mux u_clkmux6 (
    .otu4_clk     (otu4_clk[6]),
    .otu2_clk     (otu2_clk[6]),
    .scan_clk     (scan_clk),
    .rst_n        (core_rst_n),
    .rate_sel     (rate_sel[6]),
    .scan_mode    (scan_mode),
    .scan_en      (scan_en),
    .port_clk     (port_clk[6]),
    .otu2_running (otu2_running[6])
  );

  port_clk_mux u_clkmux7 (
    .otu4_clk     (otu4_clk[7]),
    .otu2_clk     (otu2_clk[7]),
    .scan_clk     (scan_clk),
    .rst_n        (core_rst_n),
    .rate_sel     (rate_sel[7]),
    .scan_mode    (scan_mode),
    .scan_en      (scan_en),
    .port_clk     (port_clk[7]),
    .otu2_running (otu2_running[7])
  );
  sync_2ff #(.WIDTH(NUM_PORTS)) u_otu2_running_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (otu2_running),
    .q     (otu2_running_core)
  );

  // partitions
  osux_port u_port0 (
    .core_clk      (clk),
    .core_rst_n    (core_rst_n),
    .port_clk      (port_clk[0]),
    .line_rst_n    (line_rst_n[0]),
    .rx_data       (rx_data[0]),
    .rx_valid      (rx_valid[0]),
    .rx_sof        (rx_sof[0]),
    .tx_data       (tx_data[0]),
    .tx_valid      (tx_valid[0]),
    .tx_sof        (tx_sof[0]),
    .tx_ready      (tx_ready[0]),
    .ig_valid      (ig_valid[0]),
    .ig_sof        (ig_sof[0]),
    .ig_abort      (ig_abort[0]),
    .ig_tpn        (ig_tpn[0]),
    .ig_data       (ig_data[0]),
    .ig_ready      (ig_ready[0]),
    .eg_valid      (eg_valid[0]),
    .eg_sof        (eg_sof[0]),
    .eg_idle       (eg_idle[0]),
    .eg_tpn        (eg_tpn[0]),
    .eg_data       (eg_data[0]),
    .eg_credit     (eg_credit[0]),
    .cfg_enable    (cfg_enable[0]),
    .st_line_reset (st_line_reset[0]),
    .ev_crc_error  (ev_crc_error[0]),
    .ev_full_drop  (ev_full_drop[0]),
    .ev_underrun   (ev_underrun[0]),
    .scan_mode     (scan_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[11:8]),
    .scan_out      (scan_out[11:8])
  );

  osux_port u_port1 (
    .core_clk      (clk),
    .core_rst_n    (core_rst_n),
    .port_clk      (port_clk[1]),
    .line_rst_n    (line_rst_n[1]),
    .rx_data       (rx_data[1]),
    .rx_valid      (rx_valid[1]),
    .rx_sof        (rx_sof[1]),
    .tx_data       (tx_data[1]),
    .tx_valid      (tx_valid[1]),
    .tx_sof        (tx_sof[1]),
    .tx_ready      (tx_ready[1]),
    .ig_valid      (ig_valid[1]),
    .ig_sof        (ig_sof[1]),
    .ig_abort      (ig_abort[1]),
    .ig_tpn        (ig_tpn[1]),
    .ig_data       (ig_data[1]),
    .ig_ready      (ig_ready[1]),
    .eg_valid      (eg_valid[1]),
    .eg_sof        (eg_sof[1]),
    .eg_idle       (eg_idle[1]),
    .eg_tpn        (eg_tpn[1]),
    .eg_data       (eg_data[1]),
    .eg_credit     (eg_credit[1]),
    .cfg_enable    (cfg_enable[1]),
    .st_line_reset (st_line_reset[1]),
    .ev_crc_error  (ev_crc_error[1]),
    .ev_full_drop  (ev_full_drop[1]),
    .ev_underrun   (ev_underrun[1]),
    .scan_mode     (scan_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[15:12]),
    .scan_out      (scan_out[15:12])
  );

  osux_port u_port2 (
    .core_clk      (clk),
    .core_rst_n    (core_rst_n),
    .port_clk      (port_clk[2]),
    .line_rst_n    (line_rst_n[2]),
    .rx_data       (rx_data[2]),
    .rx_valid      (rx_valid[2]),
    .rx_sof        (rx_sof[2]),
    .tx_data       (tx_data[2]),
    .tx_valid      (tx_valid[2]),
    .tx_sof        (tx_sof[2]),
    .tx_ready      (tx_ready[2]),
    .ig_valid      (ig_valid[2]),
    .ig_sof        (ig_sof[2]),
    .ig_abort      (ig_abort[2]),
    .ig_tpn        (ig_tpn[2]),
    .ig_data       (ig_data[2]),
    .ig_ready      (ig_ready[2]),
    .eg_valid      (eg_valid[2]),
    .eg_sof        (eg_sof[2]),
    .eg_idle       (eg_idle[2]),
    .eg_tpn        (eg_tpn[2]),
    .eg_data       (eg_data[2]),
    .eg_credit     (eg_credit[2]),
    .cfg_enable    (cfg_enable[2]),
    .st_line_reset (st_line_reset[2]),
    .ev_crc_error  (ev_crc_error[2]),
    .ev_full_drop  (ev_full_drop[2]),
    .ev_underrun   (ev_underrun[2]),
    .scan_mode     (scan_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[19:16]),
    .scan_out      (scan_out[19:16])
  );

  osux_port u_port3 (
    .core_clk      (clk),
    .core_rst_n    (core_rst_n),
    .port_clk      (port_clk[3]),
    .line_rst_n    (line_rst_n[3]),
    .rx_data       (rx_data[3]),
    .rx_valid      (rx_valid[3]),
    .rx_sof        (rx_sof[3]),
    .tx_data       (tx_data[3]),
    .tx_valid      (tx_valid[3]),
    .tx_sof        (tx_sof[3]),
    .tx_ready      (tx_ready[3]),
    .ig_valid      (ig_valid[3]),
    .ig_sof        (ig_sof[3]),
    .ig_abort      (ig_abort[3]),
    .ig_tpn        (ig_tpn[3]),
    .ig_data       (ig_data[3]),
    .ig_ready      (ig_ready[3]),
    .eg_valid      (eg_valid[3]),
    .eg_sof        (eg_sof[3]),
    .eg_idle       (eg_idle[3]),
    .eg_tpn        (eg_tpn[3]),
    .eg_data       (eg_data[3]),
    .eg_credit     (eg_credit[3]),
    .cfg_enable    (cfg_enable[3]),
    .st_line_reset (st_line_reset[3]),
    .ev_crc_error  (ev_crc_error[3]),
    .ev_full_drop  (ev_full_drop[3]),
    .ev_underrun   (ev_underrun[3]),
    .scan_mode     (scan_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[23:20]),
    .scan_out      (scan_out[23:20])
  );

  osux_port u_port4 (
    .core_clk      (clk),
    .core_rst_n    (core_rst_n),
    .port_clk      (port_clk[4]),
    .line_rst_n    (line_rst_n[4]),
    .rx_data       (rx_data[4]),
    .rx_valid      (rx_valid[4]),
    .rx_sof        (rx_sof[4]),
    .tx_data       (tx_data[4]),
    .tx_valid      (tx_valid[4]),
    .tx_sof        (tx_sof[4]),
    .tx_ready      (tx_ready[4]),
    .ig_valid      (ig_valid[4]),
    .ig_sof        (ig_sof[4]),
    .ig_abort      (ig_abort[4]),
    .ig_tpn        (ig_tpn[4]),
    .ig_data       (ig_data[4]),
    .ig_ready      (ig_ready[4]),
    .eg_valid      (eg_valid[4]),
    .eg_sof        (eg_sof[4]),
    .eg_idle       (eg_idle[4]),
    .eg_tpn        (eg_tpn[4]),
    .eg_data       (eg_data[4]),
    .eg_credit     (eg_credit[4]),
    .cfg_enable    (cfg_enable[4]),
    .st_line_reset (st_line_reset[4]),
    .ev_crc_error  (ev_crc_error[4]),
    .ev_full_drop  (ev_full_drop[4]),
    .ev_underrun   (ev_underrun[4]),
    .scan_mode     (scan_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[27:24]),
    .scan_out      (scan_out[27:24])
  );

  osux_port u_port5 (
    .core_clk      (clk),
    .core_rst_n    (core_rst_n),
    .port_clk      (port_clk[5]),
    .line_rst_n    (line_rst_n[5]),
    .rx_data       (rx_data[5]),
    .rx_valid      (rx_valid[5]),
    .rx_sof        (rx_sof[5]),
    .tx_data       (tx_data[5]),
    .tx_valid      (tx_valid[5]),
    .tx_sof        (tx_sof[5]),
    .tx_ready      (tx_ready[5]),
    .ig_valid      (ig_valid[5]),
    .ig_sof        (ig_sof[5]),
    .ig_abort      (ig_abort[5]),
    .ig_tpn        (ig_tpn[5]),
    .ig_data       (ig_data[5]),
    .ig_ready      (ig_ready[5]),
    .eg_valid      (eg_valid[5]),
    .eg_sof        (eg_sof[5]),
    .eg_idle       (eg_idle[5]),
    .eg_tpn        (eg_tpn[5]),
    .eg_data       (eg_data[5]),
    .eg_credit     (eg_credit[5]),
    .cfg_enable    (cfg_enable[5]),
    .st_line_reset (st_line_reset[5]),
    .ev_crc_error  (ev_crc_error[5]),
    .ev_full_drop  (ev_full_drop[5]),
    .ev_underrun   (ev_underrun[5]),
    .scan_mode     (scan_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[31:28]),
    .scan_out      (scan_out[31:28])
  );

  osux_port u_port6 (
    .core_clk      (clk),
    .core_rst_n    (core_rst_n),
    .port_clk      (port_clk[6]),
    .line_rst_n    (line_rst_n[6]),
    .rx_data       (rx_data[6]),
    .rx_valid      (rx_valid[6]),
    .rx_sof        (rx_sof[6]),
    .tx_data       (tx_data[6]),
    .tx_valid      (tx_valid[6]),
    .tx_sof        (tx_sof[6]),
    .tx_ready      (tx_ready[6]),
    .ig_valid      (ig_valid[6]),
    .ig_sof        (ig_sof[6]),
    .ig_abort      (ig_abort[6]),
    .ig_tpn        (ig_tpn[6]),
    .ig_data       (ig_data[6]),
    .ig_ready      (ig_ready[6]),
    .eg_valid      (eg_valid[6]),
    .eg_sof        (eg_sof[6]),
    .eg_idle       (eg_idle[6]),
    .eg_tpn        (eg_tpn[6]),
    .eg_data       (eg_data[6]),
    .eg_credit     (eg_credit[6]),
    .cfg_enable    (cfg_enable[6]),
    .st_line_reset (st_line_reset[6]),
    .ev_crc_error  (ev_crc_error[6]),
    .ev_full_drop  (ev_full_drop[6]),
    .ev_underrun   (ev_underrun[6]),
    .scan_mode     (scan_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[35:32]),
    .scan_out      (scan_out[35:32])
  );

  osux_port u_port7 (
    .core_clk      (clk),
    .core_rst_n    (core_rst_n),
    .port_clk      (port_clk[7]),
    .line_rst_n    (line_rst_n[7]),
    .rx_data       (rx_data[7]),
    .rx_valid      (rx_valid[7]),
    .rx_sof        (rx_sof[7]),
    .tx_data       (tx_data[7]),
    .tx_valid      (tx_valid[7]),
    .tx_sof        (tx_sof[7]),
    .tx_ready      (tx_ready[7]),
    .ig_valid      (ig_valid[7]),
    .ig_sof        (ig_sof[7]),
    .ig_abort      (ig_abort[7]),
    .ig_tpn        (ig_tpn[7]),
    .ig_data       (ig_data[7]),
    .ig_ready      (ig_ready[7]),
    .eg_valid      (eg_valid[7]),
    .eg_sof        (eg_sof[7]),
    .eg_idle       (eg_idle[7]),
    .eg_tpn        (eg_tpn[7]),
    .eg_data       (eg_data[7]),
    .eg_credit     (eg_credit[7]),
    .cfg_enable    (cfg_enable[7]),
    .st_line_reset (st_line_reset[7]),
    .ev_crc_error  (ev_crc_error[7]),
    .ev_full_drop  (ev_full_drop[7]),
    .ev_underrun   (ev_underrun[7]),
    .scan_mode     (scan_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[39:36]),
    .scan_out      (scan_out[39:36])
  );
  // flops beside each partition's inner edge
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_enable <= '0;
      line_reset <= '0;
      crc_error <= '0;
      full_drop <= '0;
      underrun <= '0;
    end else begin
      cfg_enable <= port_enable;
      line_reset <= st_line_reset;
      crc_error <= ev_crc_error;
      full_drop <= ev_full_drop;
      underrun <= ev_underrun;
    end
  end

  // ingress, lookup and scheduling per port
  port_in u_port_in0 (
    .clk          (clk),
    .rst_n        (rst_n),
    .ready_enable (init_done),
    .ig_valid     (ig_valid[0]),
    .ig_sof       (ig_sof[0]),
    .ig_abort     (ig_abort[0]),
    .ig_tpn       (ig_tpn[0]),
    .ig_data      (ig_data[0]),
    .ig_ready     (ig_ready[0]),
    .lk_req       (lk_req[0]),
    .lk_tpn       (lk_tpn[0]),
    .dec_valid    (dec_valid[0]),
    .dec_accept   (dec_accept[0]),
    .dec_slot     (dec_slot[0]),
    .dec_egress   (dec_egress[0]),
    .dec_queue    (dec_queue[0]),
    .dec_tpn      (dec_tpn[0]),
    .wr_req       (wr_req[0]),
    .wr_addr      (wr_addr[0]),
    .wr_data      (wr_data[0]),
    .wr_gnt       (wr_gnt[0]),
    .enq_req      (enq_req[0]),
    .enq_discard  (enq_discard[0]),
    .enq_egress   (enq_egress[0]),
    .enq_queue    (enq_queue[0]),
    .enq_slot     (enq_slot[0]),
    .enq_tpn      (enq_tpn[0]),
    .enq_ack      (enq_ack[0]),
    .ev_abort     (ev_abort[0])
  );

  lookup u_lookup0 (
    .clk           (clk),
    .rst_n         (rst_n),
    .lk_req        (lk_req[0]),
    .lk_tpn        (lk_tpn[0]),
    .dec_valid     (dec_valid[0]),
    .dec_accept    (dec_accept[0]),
    .dec_slot      (dec_slot[0]),
    .dec_egress    (dec_egress[0]),
    .dec_queue     (dec_queue[0]),
    .dec_tpn       (dec_tpn[0]),
    .alloc_req     (alloc_req[0]),
    .alloc_egress  (alloc_egress[0]),
    .alloc_done    (alloc_done[0]),
    .alloc_ok      (alloc_ok),
    .alloc_slot    (alloc_slot),
    .tbl_start     (conn_start[0]),
    .tbl_write     (tbl_write),
    .tbl_index     (tbl_index),
    .tbl_wdata     (tbl_wdata),
    .tbl_ack       (conn_ack[0]),
    .tbl_rdata     (conn_rdata[0]),
    .ev_miss       (ev_miss[0]),
    .ev_limit_drop (ev_limit_drop[0])
  );

  cal_sched u_cal_sched0 (
    .clk         (clk),
    .rst_n       (rst_n),
    .egress_open (egress_open[0]),
    .port_enable (port_enable[0]),
    .cal_last    (cal_last[0]),
    .eg_credit   (eg_credit[0]),
    .deq_req     (deq_req[0]),
    .deq_soon    (deq_soon[0]),
    .deq_queue   (deq_queue[0]),
    .deq_ack     (deq_ack[0]),
    .deq_empty   (deq_empty[0]),
    .deq_slot    (deq_slot[0]),
    .deq_base    (deq_base[0]),
    .deq_tpn     (deq_tpn[0]),
    .deq_done    (deq_done[0]),
    .rd_req      (rd_req[0]),
    .rd_addr     (rd_addr[0]),
    .rd_sof      (rd_sof[0]),
    .rd_tpn      (rd_tpn[0]),
    .rd_gnt      (rd_gnt[0]),
    .idle_req    (idle_req[0]),
    .eg_first    (eg_first[0]),
    .free_req    (cal_free_req[0]),
    .free_slot   (cal_free_slot[0]),
    .free_ack    (cal_free_ack[0]),
    .tbl_start   (cal_start[0]),
    .tbl_write   (tbl_write),
    .tbl_index   (tbl_index),
    .tbl_wdata   (tbl_wdata),
    .tbl_ack     (cal_ack[0]),
    .tbl_rdata   (cal_rdata[0]),
    .ev_tx_frame (ev_tx_frame[0]),
    .ev_tx_idle  (ev_tx_idle[0])
  );

  port_out u_port_out0 (
    .clk         (clk),
    .rst_n       (rst_n),
    .idle_req    (idle_req[0]),
    .sixth_valid (sixth_valid[0]),
    .sixth_sof   (sixth_sof[0]),
    .sixth_tpn   (sixth_tpn[0]),
    .sixth_data  (sixth_data[0]),
    .eg_valid    (eg_valid[0]),
    .eg_sof      (eg_sof[0]),
    .eg_idle     (eg_idle[0]),
    .eg_tpn      (eg_tpn[0]),
    .eg_data     (eg_data[0])
  );

  port_in u_port_in1 (
    .clk          (clk),
    .rst_n        (rst_n),
    .ready_enable (init_done),
    .ig_valid     (ig_valid[1]),
    .ig_sof       (ig_sof[1]),
    .ig_abort     (ig_abort[1]),
    .ig_tpn       (ig_tpn[1]),
    .ig_data      (ig_data[1]),
    .ig_ready     (ig_ready[1]),
    .lk_req       (lk_req[1]),
    .lk_tpn       (lk_tpn[1]),
    .dec_valid    (dec_valid[1]),
    .dec_accept   (dec_accept[1]),
    .dec_slot     (dec_slot[1]),
    .dec_egress   (dec_egress[1]),
    .dec_queue    (dec_queue[1]),
    .dec_tpn      (dec_tpn[1]),
    .wr_req       (wr_req[1]),
    .wr_addr      (wr_addr[1]),
    .wr_data      (wr_data[1]),
    .wr_gnt       (wr_gnt[1]),
    .enq_req      (enq_req[1]),
    .enq_discard  (enq_discard[1]),
    .enq_egress   (enq_egress[1]),
    .enq_queue    (enq_queue[1]),
    .enq_slot     (enq_slot[1]),
    .enq_tpn      (enq_tpn[1]),
    .enq_ack      (enq_ack[1]),
    .ev_abort     (ev_abort[1])
  );

  lookup u_lookup1 (
    .clk           (clk),
    .rst_n         (rst_n),
    .lk_req        (lk_req[1]),
    .lk_tpn        (lk_tpn[1]),
    .dec_valid     (dec_valid[1]),
    .dec_accept    (dec_accept[1]),
    .dec_slot      (dec_slot[1]),
    .dec_egress    (dec_egress[1]),
    .dec_queue     (dec_queue[1]),
    .dec_tpn       (dec_tpn[1]),
    .alloc_req     (alloc_req[1]),
    .alloc_egress  (alloc_egress[1]),
    .alloc_done    (alloc_done[1]),
    .alloc_ok      (alloc_ok),
    .alloc_slot    (alloc_slot),
    .tbl_start     (conn_start[1]),
    .tbl_write     (tbl_write),
    .tbl_index     (tbl_index),
    .tbl_wdata     (tbl_wdata),
    .tbl_ack       (conn_ack[1]),
    .tbl_rdata     (conn_rdata[1]),
    .ev_miss       (ev_miss[1]),
    .ev_limit_drop (ev_limit_drop[1])
  );

  cal_sched u_cal_sched1 (
    .clk         (clk),
    .rst_n       (rst_n),
    .egress_open (egress_open[1]),
    .port_enable (port_enable[1]),
    .cal_last    (cal_last[1]),
    .eg_credit   (eg_credit[1]),
    .deq_req     (deq_req[1]),
    .deq_soon    (deq_soon[1]),
    .deq_queue   (deq_queue[1]),
    .deq_ack     (deq_ack[1]),
    .deq_empty   (deq_empty[1]),
    .deq_slot    (deq_slot[1]),
    .deq_base    (deq_base[1]),
    .deq_tpn     (deq_tpn[1]),
    .deq_done    (deq_done[1]),
    .rd_req      (rd_req[1]),
    .rd_addr     (rd_addr[1]),
    .rd_sof      (rd_sof[1]),
    .rd_tpn      (rd_tpn[1]),
    .rd_gnt      (rd_gnt[1]),
    .idle_req    (idle_req[1]),
    .eg_first    (eg_first[1]),
    .free_req    (cal_free_req[1]),
    .free_slot   (cal_free_slot[1]),
    .free_ack    (cal_free_ack[1]),
    .tbl_start   (cal_start[1]),
    .tbl_write   (tbl_write),
    .tbl_index   (tbl_index),
    .tbl_wdata   (tbl_wdata),
    .tbl_ack     (cal_ack[1]),
    .tbl_rdata   (cal_rdata[1]),
    .ev_tx_frame (ev_tx_frame[1]),
    .ev_tx_idle  (ev_tx_idle[1])
  );

  port_out u_port_out1 (
    .clk         (clk),
    .rst_n       (rst_n),
    .idle_req    (idle_req[1]),
    .sixth_valid (sixth_valid[1]),
    .sixth_sof   (sixth_sof[1]),
    .sixth_tpn   (sixth_tpn[1]),
    .sixth_data  (sixth_data[1]),
    .eg_valid    (eg_valid[1]),
    .eg_sof      (eg_sof[1]),
    .eg_idle     (eg_idle[1]),
    .eg_tpn      (eg_tpn[1]),
    .eg_data     (eg_data[1])
  );

  port_in u_port_in2 (
    .clk          (clk),
    .rst_n        (rst_n),
    .ready_enable (init_done),
    .ig_valid     (ig_valid[2]),
    .ig_sof       (ig_sof[2]),
    .ig_abort     (ig_abort[2]),
    .ig_tpn       (ig_tpn[2]),
    .ig_data      (ig_data[2]),
    .ig_ready     (ig_ready[2]),
    .lk_req       (lk_req[2]),
    .lk_tpn       (lk_tpn[2]),
    .dec_valid    (dec_valid[2]),
    .dec_accept   (dec_accept[2]),
    .dec_slot     (dec_slot[2]),
    .dec_egress   (dec_egress[2]),
    .dec_queue    (dec_queue[2]),
    .dec_tpn      (dec_tpn[2]),
    .wr_req       (wr_req[2]),
    .wr_addr      (wr_addr[2]),
    .wr_data      (wr_data[2]),
    .wr_gnt       (wr_gnt[2]),
    .enq_req      (enq_req[2]),
    .enq_discard  (enq_discard[2]),
    .enq_egress   (enq_egress[2]),
    .enq_queue    (enq_queue[2]),
    .enq_slot     (enq_slot[2]),
    .enq_tpn      (enq_tpn[2]),
    .enq_ack      (enq_ack[2]),
    .ev_abort     (ev_abort[2])
  );

  lookup u_lookup2 (
    .clk           (clk),
    .rst_n         (rst_n),
    .lk_req        (lk_req[2]),
    .lk_tpn        (lk_tpn[2]),
    .dec_valid     (dec_valid[2]),
    .dec_accept    (dec_accept[2]),
    .dec_slot      (dec_slot[2]),
    .dec_egress    (dec_egress[2]),
    .dec_queue     (dec_queue[2]),
    .dec_tpn       (dec_tpn[2]),
    .alloc_req     (alloc_req[2]),
    .alloc_egress  (alloc_egress[2]),
    .alloc_done    (alloc_done[2]),
    .alloc_ok      (alloc_ok),
    .alloc_slot    (alloc_slot),
    .tbl_start     (conn_start[2]),
    .tbl_write     (tbl_write),
    .tbl_index     (tbl_index),
    .tbl_wdata     (tbl_wdata),
    .tbl_ack       (conn_ack[2]),
    .tbl_rdata     (conn_rdata[2]),
    .ev_miss       (ev_miss[2]),
    .ev_limit_drop (ev_limit_drop[2])
  );

  cal_sched u_cal_sched2 (
    .clk         (clk),
    .rst_n       (rst_n),
    .egress_open (egress_open[2]),
    .port_enable (port_enable[2]),
    .cal_last    (cal_last[2]),
    .eg_credit   (eg_credit[2]),
    .deq_req     (deq_req[2]),
    .deq_soon    (deq_soon[2]),
    .deq_queue   (deq_queue[2]),
    .deq_ack     (deq_ack[2]),
    .deq_empty   (deq_empty[2]),
    .deq_slot    (deq_slot[2]),
    .deq_base    (deq_base[2]),
    .deq_tpn     (deq_tpn[2]),
    .deq_done    (deq_done[2]),
    .rd_req      (rd_req[2]),
    .rd_addr     (rd_addr[2]),
    .rd_sof      (rd_sof[2]),
    .rd_tpn      (rd_tpn[2]),
    .rd_gnt      (rd_gnt[2]),
    .idle_req    (idle_req[2]),
    .eg_first    (eg_first[2]),
    .free_req    (cal_free_req[2]),
    .free_slot   (cal_free_slot[2]),
    .free_ack    (cal_free_ack[2]),
    .tbl_start   (cal_start[2]),
    .tbl_write   (tbl_write),
    .tbl_index   (tbl_index),
    .tbl_wdata   (tbl_wdata),
    .tbl_ack     (cal_ack[2]),
    .tbl_rdata   (cal_rdata[2]),
    .ev_tx_frame (ev_tx_frame[2]),
    .ev_tx_idle  (ev_tx_idle[2])
  );

  port_out u_port_out2 (
    .clk         (clk),
    .rst_n       (rst_n),
    .idle_req    (idle_req[2]),
    .sixth_valid (sixth_valid[2]),
    .sixth_sof   (sixth_sof[2]),
    .sixth_tpn   (sixth_tpn[2]),
    .sixth_data  (sixth_data[2]),
    .eg_valid    (eg_valid[2]),
    .eg_sof      (eg_sof[2]),
    .eg_idle     (eg_idle[2]),
    .eg_tpn      (eg_tpn[2]),
    .eg_data     (eg_data[2])
  );

  port_in u_port_in3 (
    .clk          (clk),
    .rst_n        (rst_n),
    .ready_enable (init_done),
    .ig_valid     (ig_valid[3]),
    .ig_sof       (ig_sof[3]),
    .ig_abort     (ig_abort[3]),
    .ig_tpn       (ig_tpn[3]),
    .ig_data      (ig_data[3]),
    .ig_ready     (ig_ready[3]),
    .lk_req       (lk_req[3]),
    .lk_tpn       (lk_tpn[3]),
    .dec_valid    (dec_valid[3]),
    .dec_accept   (dec_accept[3]),
    .dec_slot     (dec_slot[3]),
    .dec_egress   (dec_egress[3]),
    .dec_queue    (dec_queue[3]),
    .dec_tpn      (dec_tpn[3]),
    .wr_req       (wr_req[3]),
    .wr_addr      (wr_addr[3]),
    .wr_data      (wr_data[3]),
    .wr_gnt       (wr_gnt[3]),
    .enq_req      (enq_req[3]),
    .enq_discard  (enq_discard[3]),
    .enq_egress   (enq_egress[3]),
    .enq_queue    (enq_queue[3]),
    .enq_slot     (enq_slot[3]),
    .enq_tpn      (enq_tpn[3]),
    .enq_ack      (enq_ack[3]),
    .ev_abort     (ev_abort[3])
  );

  lookup u_lookup3 (
    .clk           (clk),
    .rst_n         (rst_n),
    .lk_req        (lk_req[3]),
    .lk_tpn        (lk_tpn[3]),
    .dec_valid     (dec_valid[3]),
    .dec_accept    (dec_accept[3]),
    .dec_slot      (dec_slot[3]),
    .dec_egress    (dec_egress[3]),
    .dec_queue     (dec_queue[3]),
    .dec_tpn       (dec_tpn[3]),
    .alloc_req     (alloc_req[3]),
    .alloc_egress  (alloc_egress[3]),
    .alloc_done    (alloc_done[3]),
    .alloc_ok      (alloc_ok),
    .alloc_slot    (alloc_slot),
    .tbl_start     (conn_start[3]),
    .tbl_write     (tbl_write),
    .tbl_index     (tbl_index),
    .tbl_wdata     (tbl_wdata),
    .tbl_ack       (conn_ack[3]),
    .tbl_rdata     (conn_rdata[3]),
    .ev_miss       (ev_miss[3]),
    .ev_limit_drop (ev_limit_drop[3])
  );

  cal_sched u_cal_sched3 (
    .clk         (clk),
    .rst_n       (rst_n),
    .egress_open (egress_open[3]),
    .port_enable (port_enable[3]),
    .cal_last    (cal_last[3]),
    .eg_credit   (eg_credit[3]),
    .deq_req     (deq_req[3]),
    .deq_soon    (deq_soon[3]),
    .deq_queue   (deq_queue[3]),
    .deq_ack     (deq_ack[3]),
    .deq_empty   (deq_empty[3]),
    .deq_slot    (deq_slot[3]),
    .deq_base    (deq_base[3]),
    .deq_tpn     (deq_tpn[3]),
    .deq_done    (deq_done[3]),
    .rd_req      (rd_req[3]),
    .rd_addr     (rd_addr[3]),
    .rd_sof      (rd_sof[3]),
    .rd_tpn      (rd_tpn[3]),
    .rd_gnt      (rd_gnt[3]),
    .idle_req    (idle_req[3]),
    .eg_first    (eg_first[3]),
    .free_req    (cal_free_req[3]),
    .free_slot   (cal_free_slot[3]),
    .free_ack    (cal_free_ack[3]),
    .tbl_start   (cal_start[3]),
    .tbl_write   (tbl_write),
    .tbl_index   (tbl_index),
    .tbl_wdata   (tbl_wdata),
    .tbl_ack     (cal_ack[3]),
    .tbl_rdata   (cal_rdata[3]),
    .ev_tx_frame (ev_tx_frame[3]),
    .ev_tx_idle  (ev_tx_idle[3])
  );

  port_out u_port_out3 (
    .clk         (clk),
    .rst_n       (rst_n),
    .idle_req    (idle_req[3]),
    .sixth_valid (sixth_valid[3]),
    .sixth_sof   (sixth_sof[3]),
    .sixth_tpn   (sixth_tpn[3]),
    .sixth_data  (sixth_data[3]),
    .eg_valid    (eg_valid[3]),
    .eg_sof      (eg_sof[3]),
    .eg_idle     (eg_idle[3]),
    .eg_tpn      (eg_tpn[3]),
    .eg_data     (eg_data[3])
  );

  port_in u_port_in4 (
    .clk          (clk),
    .rst_n        (rst_n),
    .ready_enable (init_done),
    .ig_valid     (ig_valid[4]),
    .ig_sof       (ig_sof[4]),
    .ig_abort     (ig_abort[4]),
    .ig_tpn       (ig_tpn[4]),
    .ig_data      (ig_data[4]),
    .ig_ready     (ig_ready[4]),
    .lk_req       (lk_req[4]),
    .lk_tpn       (lk_tpn[4]),
    .dec_valid    (dec_valid[4]),
    .dec_accept   (dec_accept[4]),
    .dec_slot     (dec_slot[4]),
    .dec_egress   (dec_egress[4]),
    .dec_queue    (dec_queue[4]),
    .dec_tpn      (dec_tpn[4]),
    .wr_req       (wr_req[4]),
    .wr_addr      (wr_addr[4]),
    .wr_data      (wr_data[4]),
    .wr_gnt       (wr_gnt[4]),
    .enq_req      (enq_req[4]),
    .enq_discard  (enq_discard[4]),
    .enq_egress   (enq_egress[4]),
    .enq_queue    (enq_queue[4]),
    .enq_slot     (enq_slot[4]),
    .enq_tpn      (enq_tpn[4]),
    .enq_ack      (enq_ack[4]),
    .ev_abort     (ev_abort[4])
  );

  lookup u_lookup4 (
    .clk           (clk),
    .rst_n         (rst_n),
    .lk_req        (lk_req[4]),
    .lk_tpn        (lk_tpn[4]),
    .dec_valid     (dec_valid[4]),
    .dec_accept    (dec_accept[4]),
    .dec_slot      (dec_slot[4]),
    .dec_egress    (dec_egress[4]),
    .dec_queue     (dec_queue[4]),
    .dec_tpn       (dec_tpn[4]),
    .alloc_req     (alloc_req[4]),
    .alloc_egress  (alloc_egress[4]),
    .alloc_done    (alloc_done[4]),
    .alloc_ok      (alloc_ok),
    .alloc_slot    (alloc_slot),
    .tbl_start     (conn_start[4]),
    .tbl_write     (tbl_write),
    .tbl_index     (tbl_index),
    .tbl_wdata     (tbl_wdata),
    .tbl_ack       (conn_ack[4]),
    .tbl_rdata     (conn_rdata[4]),
    .ev_miss       (ev_miss[4]),
    .ev_limit_drop (ev_limit_drop[4])
  );

  cal_sched u_cal_sched4 (
    .clk         (clk),
    .rst_n       (rst_n),
    .egress_open (egress_open[4]),
    .port_enable (port_enable[4]),
    .cal_last    (cal_last[4]),
    .eg_credit   (eg_credit[4]),
    .deq_req     (deq_req[4]),
    .deq_soon    (deq_soon[4]),
    .deq_queue   (deq_queue[4]),
    .deq_ack     (deq_ack[4]),
    .deq_empty   (deq_empty[4]),
    .deq_slot    (deq_slot[4]),
    .deq_base    (deq_base[4]),
    .deq_tpn     (deq_tpn[4]),
    .deq_done    (deq_done[4]),
    .rd_req      (rd_req[4]),
    .rd_addr     (rd_addr[4]),
    .rd_sof      (rd_sof[4]),
    .rd_tpn      (rd_tpn[4]),
    .rd_gnt      (rd_gnt[4]),
    .idle_req    (idle_req[4]),
    .eg_first    (eg_first[4]),
    .free_req    (cal_free_req[4]),
    .free_slot   (cal_free_slot[4]),
    .free_ack    (cal_free_ack[4]),
    .tbl_start   (cal_start[4]),
    .tbl_write   (tbl_write),
    .tbl_index   (tbl_index),
    .tbl_wdata   (tbl_wdata),
    .tbl_ack     (cal_ack[4]),
    .tbl_rdata   (cal_rdata[4]),
    .ev_tx_frame (ev_tx_frame[4]),
    .ev_tx_idle  (ev_tx_idle[4])
  );

  port_out u_port_out4 (
    .clk         (clk),
    .rst_n       (rst_n),
    .idle_req    (idle_req[4]),
    .sixth_valid (sixth_valid[4]),
    .sixth_sof   (sixth_sof[4]),
    .sixth_tpn   (sixth_tpn[4]),
    .sixth_data  (sixth_data[4]),
    .eg_valid    (eg_valid[4]),
    .eg_sof      (eg_sof[4]),
    .eg_idle     (eg_idle[4]),
    .eg_tpn      (eg_tpn[4]),
    .eg_data     (eg_data[4])
  );

  port_in u_port_in5 (
    .clk          (clk),
    .rst_n        (rst_n),
    .ready_enable (init_done),
    .ig_valid     (ig_valid[5]),
    .ig_sof       (ig_sof[5]),
    .ig_abort     (ig_abort[5]),
    .ig_tpn       (ig_tpn[5]),
    .ig_data      (ig_data[5]),
    .ig_ready     (ig_ready[5]),
    .lk_req       (lk_req[5]),
    .lk_tpn       (lk_tpn[5]),
    .dec_valid    (dec_valid[5]),
    .dec_accept   (dec_accept[5]),
    .dec_slot     (dec_slot[5]),
    .dec_egress   (dec_egress[5]),
    .dec_queue    (dec_queue[5]),
    .dec_tpn      (dec_tpn[5]),
    .wr_req       (wr_req[5]),
    .wr_addr      (wr_addr[5]),
    .wr_data      (wr_data[5]),
    .wr_gnt       (wr_gnt[5]),
    .enq_req      (enq_req[5]),
    .enq_discard  (enq_discard[5]),
    .enq_egress   (enq_egress[5]),
    .enq_queue    (enq_queue[5]),
    .enq_slot     (enq_slot[5]),
    .enq_tpn      (enq_tpn[5]),
    .enq_ack      (enq_ack[5]),
    .ev_abort     (ev_abort[5])
  );

  lookup u_lookup5 (
    .clk           (clk),
    .rst_n         (rst_n),
    .lk_req        (lk_req[5]),
    .lk_tpn        (lk_tpn[5]),
    .dec_valid     (dec_valid[5]),
    .dec_accept    (dec_accept[5]),
    .dec_slot      (dec_slot[5]),
    .dec_egress    (dec_egress[5]),
    .dec_queue     (dec_queue[5]),
    .dec_tpn       (dec_tpn[5]),
    .alloc_req     (alloc_req[5]),
    .alloc_egress  (alloc_egress[5]),
    .alloc_done    (alloc_done[5]),
    .alloc_ok      (alloc_ok),
    .alloc_slot    (alloc_slot),
    .tbl_start     (conn_start[5]),
    .tbl_write     (tbl_write),
    .tbl_index     (tbl_index),
    .tbl_wdata     (tbl_wdata),
    .tbl_ack       (conn_ack[5]),
    .tbl_rdata     (conn_rdata[5]),
    .ev_miss       (ev_miss[5]),
    .ev_limit_drop (ev_limit_drop[5])
  );

  cal_sched u_cal_sched5 (
    .clk         (clk),
    .rst_n       (rst_n),
    .egress_open (egress_open[5]),
    .port_enable (port_enable[5]),
    .cal_last    (cal_last[5]),
    .eg_credit   (eg_credit[5]),
    .deq_req     (deq_req[5]),
    .deq_soon    (deq_soon[5]),
    .deq_queue   (deq_queue[5]),
    .deq_ack     (deq_ack[5]),
    .deq_empty   (deq_empty[5]),
    .deq_slot    (deq_slot[5]),
    .deq_base    (deq_base[5]),
    .deq_tpn     (deq_tpn[5]),
    .deq_done    (deq_done[5]),
    .rd_req      (rd_req[5]),
    .rd_addr     (rd_addr[5]),
    .rd_sof      (rd_sof[5]),
    .rd_tpn      (rd_tpn[5]),
    .rd_gnt      (rd_gnt[5]),
    .idle_req    (idle_req[5]),
    .eg_first    (eg_first[5]),
    .free_req    (cal_free_req[5]),
    .free_slot   (cal_free_slot[5]),
    .free_ack    (cal_free_ack[5]),
    .tbl_start   (cal_start[5]),
    .tbl_write   (tbl_write),
    .tbl_index   (tbl_index),
    .tbl_wdata   (tbl_wdata),
    .tbl_ack     (cal_ack[5]),
    .tbl_rdata   (cal_rdata[5]),
    .ev_tx_frame (ev_tx_frame[5]),
    .ev_tx_idle  (ev_tx_idle[5])
  );

  port_out u_port_out5 (
    .clk         (clk),
    .rst_n       (rst_n),
    .idle_req    (idle_req[5]),
    .sixth_valid (sixth_valid[5]),
    .sixth_sof   (sixth_sof[5]),
    .sixth_tpn   (sixth_tpn[5]),
    .sixth_data  (sixth_data[5]),
    .eg_valid    (eg_valid[5]),
    .eg_sof      (eg_sof[5]),
    .eg_idle     (eg_idle[5]),
    .eg_tpn      (eg_tpn[5]),
    .eg_data     (eg_data[5])
  );

  port_in u_port_in6 (
    .clk          (clk),
    .rst_n        (rst_n),
    .ready_enable (init_done),
    .ig_valid     (ig_valid[6]),
    .ig_sof       (ig_sof[6]),
    .ig_abort     (ig_abort[6]),
    .ig_tpn       (ig_tpn[6]),
    .ig_data      (ig_data[6]),
    .ig_ready     (ig_ready[6]),
    .lk_req       (lk_req[6]),
    .lk_tpn       (lk_tpn[6]),
    .dec_valid    (dec_valid[6]),
    .dec_accept   (dec_accept[6]),
    .dec_slot     (dec_slot[6]),
    .dec_egress   (dec_egress[6]),
    .dec_queue    (dec_queue[6]),
    .dec_tpn      (dec_tpn[6]),
    .wr_req       (wr_req[6]),
    .wr_addr      (wr_addr[6]),
    .wr_data      (wr_data[6]),
    .wr_gnt       (wr_gnt[6]),
    .enq_req      (enq_req[6]),
    .enq_discard  (enq_discard[6]),
    .enq_egress   (enq_egress[6]),
    .enq_queue    (enq_queue[6]),
    .enq_slot     (enq_slot[6]),
    .enq_tpn      (enq_tpn[6]),
    .enq_ack      (enq_ack[6]),
    .ev_abort     (ev_abort[6])
  );

  lookup u_lookup6 (
    .clk           (clk),
    .rst_n         (rst_n),
    .lk_req        (lk_req[6]),
    .lk_tpn        (lk_tpn[6]),
    .dec_valid     (dec_valid[6]),
    .dec_accept    (dec_accept[6]),
    .dec_slot      (dec_slot[6]),
    .dec_egress    (dec_egress[6]),
    .dec_queue     (dec_queue[6]),
    .dec_tpn       (dec_tpn[6]),
    .alloc_req     (alloc_req[6]),
    .alloc_egress  (alloc_egress[6]),
    .alloc_done    (alloc_done[6]),
    .alloc_ok      (alloc_ok),
    .alloc_slot    (alloc_slot),
    .tbl_start     (conn_start[6]),
    .tbl_write     (tbl_write),
    .tbl_index     (tbl_index),
    .tbl_wdata     (tbl_wdata),
    .tbl_ack       (conn_ack[6]),
    .tbl_rdata     (conn_rdata[6]),
    .ev_miss       (ev_miss[6]),
    .ev_limit_drop (ev_limit_drop[6])
  );

  cal_sched u_cal_sched6 (
    .clk         (clk),
    .rst_n       (rst_n),
    .egress_open (egress_open[6]),
    .port_enable (port_enable[6]),
    .cal_last    (cal_last[6]),
    .eg_credit   (eg_credit[6]),
    .deq_req     (deq_req[6]),
    .deq_soon    (deq_soon[6]),
    .deq_queue   (deq_queue[6]),
    .deq_ack     (deq_ack[6]),
    .deq_empty   (deq_empty[6]),
    .deq_slot    (deq_slot[6]),
    .deq_base    (deq_base[6]),
    .deq_tpn     (deq_tpn[6]),
    .deq_done    (deq_done[6]),
    .rd_req      (rd_req[6]),
    .rd_addr     (rd_addr[6]),
    .rd_sof      (rd_sof[6]),
    .rd_tpn      (rd_tpn[6]),
    .rd_gnt      (rd_gnt[6]),
    .idle_req    (idle_req[6]),
    .eg_first    (eg_first[6]),
    .free_req    (cal_free_req[6]),
    .free_slot   (cal_free_slot[6]),
    .free_ack    (cal_free_ack[6]),
    .tbl_start   (cal_start[6]),
    .tbl_write   (tbl_write),
    .tbl_index   (tbl_index),
    .tbl_wdata   (tbl_wdata),
    .tbl_ack     (cal_ack[6]),
    .tbl_rdata   (cal_rdata[6]),
    .ev_tx_frame (ev_tx_frame[6]),
    .ev_tx_idle  (ev_tx_idle[6])
  );

  port_out u_port_out6 (
    .clk         (clk),
    .rst_n       (rst_n),
    .idle_req    (idle_req[6]),
    .sixth_valid (sixth_valid[6]),
    .sixth_sof   (sixth_sof[6]),
    .sixth_tpn   (sixth_tpn[6]),
    .sixth_data  (sixth_data[6]),
    .eg_valid    (eg_valid[6]),
    .eg_sof      (eg_sof[6]),
    .eg_idle     (eg_idle[6]),
    .eg_tpn      (eg_tpn[6]),
    .eg_data     (eg_data[6])
  );

  port_in u_port_in7 (
    .clk          (clk),
    .rst_n        (rst_n),
    .ready_enable (init_done),
    .ig_valid     (ig_valid[7]),
    .ig_sof       (ig_sof[7]),
    .ig_abort     (ig_abort[7]),
    .ig_tpn       (ig_tpn[7]),
    .ig_data      (ig_data[7]),
    .ig_ready     (ig_ready[7]),
    .lk_req       (lk_req[7]),
    .lk_tpn       (lk_tpn[7]),
    .dec_valid    (dec_valid[7]),
    .dec_accept   (dec_accept[7]),
    .dec_slot     (dec_slot[7]),
    .dec_egress   (dec_egress[7]),
    .dec_queue    (dec_queue[7]),
    .dec_tpn      (dec_tpn[7]),
    .wr_req       (wr_req[7]),
    .wr_addr      (wr_addr[7]),
    .wr_data      (wr_data[7]),
    .wr_gnt       (wr_gnt[7]),
    .enq_req      (enq_req[7]),
    .enq_discard  (enq_discard[7]),
    .enq_egress   (enq_egress[7]),
    .enq_queue    (enq_queue[7]),
    .enq_slot     (enq_slot[7]),
    .enq_tpn      (enq_tpn[7]),
    .enq_ack      (enq_ack[7]),
    .ev_abort     (ev_abort[7])
  );

  lookup u_lookup7 (
    .clk           (clk),
    .rst_n         (rst_n),
    .lk_req        (lk_req[7]),
    .lk_tpn        (lk_tpn[7]),
    .dec_valid     (dec_valid[7]),
    .dec_accept    (dec_accept[7]),
    .dec_slot      (dec_slot[7]),
    .dec_egress    (dec_egress[7]),
    .dec_queue     (dec_queue[7]),
    .dec_tpn       (dec_tpn[7]),
    .alloc_req     (alloc_req[7]),
    .alloc_egress  (alloc_egress[7]),
    .alloc_done    (alloc_done[7]),
    .alloc_ok      (alloc_ok),
    .alloc_slot    (alloc_slot),
    .tbl_start     (conn_start[7]),
    .tbl_write     (tbl_write),
    .tbl_index     (tbl_index),
    .tbl_wdata     (tbl_wdata),
    .tbl_ack       (conn_ack[7]),
    .tbl_rdata     (conn_rdata[7]),
    .ev_miss       (ev_miss[7]),
    .ev_limit_drop (ev_limit_drop[7])
  );

  cal_sched u_cal_sched7 (
    .clk         (clk),
    .rst_n       (rst_n),
    .egress_open (egress_open[7]),
    .port_enable (port_enable[7]),
    .cal_last    (cal_last[7]),
    .eg_credit   (eg_credit[7]),
    .deq_req     (deq_req[7]),
    .deq_soon    (deq_soon[7]),
    .deq_queue   (deq_queue[7]),
    .deq_ack     (deq_ack[7]),
    .deq_empty   (deq_empty[7]),
    .deq_slot    (deq_slot[7]),
    .deq_base    (deq_base[7]),
    .deq_tpn     (deq_tpn[7]),
    .deq_done    (deq_done[7]),
    .rd_req      (rd_req[7]),
    .rd_addr     (rd_addr[7]),
    .rd_sof      (rd_sof[7]),
    .rd_tpn      (rd_tpn[7]),
    .rd_gnt      (rd_gnt[7]),
    .idle_req    (idle_req[7]),
    .eg_first    (eg_first[7]),
    .free_req    (cal_free_req[7]),
    .free_slot   (cal_free_slot[7]),
    .free_ack    (cal_free_ack[7]),
    .tbl_start   (cal_start[7]),
    .tbl_write   (tbl_write),
    .tbl_index   (tbl_index),
    .tbl_wdata   (tbl_wdata),
    .tbl_ack     (cal_ack[7]),
    .tbl_rdata   (cal_rdata[7]),
    .ev_tx_frame (ev_tx_frame[7]),
    .ev_tx_idle  (ev_tx_idle[7])
  );

  port_out u_port_out7 (
    .clk         (clk),
    .rst_n       (rst_n),
    .idle_req    (idle_req[7]),
    .sixth_valid (sixth_valid[7]),
    .sixth_sof   (sixth_sof[7]),
    .sixth_tpn   (sixth_tpn[7]),
    .sixth_data  (sixth_data[7]),
    .eg_valid    (eg_valid[7]),
    .eg_sof      (eg_sof[7]),
    .eg_idle     (eg_idle[7]),
    .eg_tpn      (eg_tpn[7]),
    .eg_data     (eg_data[7])
  );
  assign eg_first = eg_valid & eg_sof & ~eg_idle;

  // allocation and queues
  slot_alloc u_slot_alloc (
    .clk           (clk),
    .rst_n         (rst_n),
    .alloc_req     (alloc_req),
    .alloc_egress  (alloc_egress),
    .alloc_done    (alloc_done),
    .alloc_ok      (alloc_ok),
    .alloc_slot    (alloc_slot),
    .cal_free_req  (cal_free_req),
    .cal_free_slot (cal_free_slot),
    .cal_free_ack  (cal_free_ack),
    .eng_free_req  (eng_free_req),
    .eng_free_slot (eng_free_slot),
    .eng_free_ack  (eng_free_ack),
    .egress_open   (egress_open),
    .slot_limit    (slot_limit),
    .frame_count   (frame_count)
  );

  queue_mgr u_queue_mgr (
    .clk         (clk),
    .rst_n       (rst_n),
    .enq_req     (enq_req),
    .enq_discard (enq_discard),
    .enq_egress  (enq_egress),
    .enq_queue   (enq_queue),
    .enq_slot    (enq_slot),
    .enq_tpn     (enq_tpn),
    .enq_ack     (enq_ack),
    .deq_req     (deq_req),
    .deq_soon    (deq_soon),
    .deq_queue   (deq_queue),
    .deq_ack     (deq_ack),
    .deq_empty   (deq_empty),
    .deq_slot    (deq_slot),
    .deq_base    (deq_base),
    .deq_tpn     (deq_tpn),
    .deq_done    (deq_done),
    .free_req    (eng_free_req),
    .free_slot   (eng_free_slot),
    .free_ack    (eng_free_ack),
    .line_reset  (line_reset),
    .egress_open (egress_open),
    .init_done   (init_done)
  );

  // shared buffer
  write_arb u_write_arb (
    .clk            (clk),
    .rst_n          (rst_n),
    .wr_req         (wr_req),
    .wr_addr        (wr_addr),
    .wr_gnt         (wr_gnt),
    .bank_sel_valid (bank_sel_valid),
    .bank_sel       (bank_sel)
  );

  write_xbar u_write_xbar (
    .clk            (clk),
    .rst_n          (rst_n),
    .bank_sel_valid (bank_sel_valid),
    .bank_sel       (bank_sel),
    .wr_addr        (wr_addr),
    .wr_data        (wr_data),
    .bank_wr_en     (bank_wr_en),
    .bank_wr_row    (bank_wr_row),
    .bank_wr_data   (bank_wr_data)
  );

  buffer_bank u_bank0 (
    .clk     (clk),
    .rst_n   (rst_n),
    .wr_en   (bank_wr_en[0]),
    .wr_row  (bank_wr_row[0]),
    .wr_data (bank_wr_data[0]),
    .rd_en   (bank_rd_en[0]),
    .rd_row  (bank_rd_row[0]),
    .rd_data (bank_rd_data[0])
  );

  buffer_bank u_bank1 (
    .clk     (clk),
    .rst_n   (rst_n),
    .wr_en   (bank_wr_en[1]),
    .wr_row  (bank_wr_row[1]),
    .wr_data (bank_wr_data[1]),
    .rd_en   (bank_rd_en[1]),
    .rd_row  (bank_rd_row[1]),
    .rd_data (bank_rd_data[1])
  );

  buffer_bank u_bank2 (
    .clk     (clk),
    .rst_n   (rst_n),
    .wr_en   (bank_wr_en[2]),
    .wr_row  (bank_wr_row[2]),
    .wr_data (bank_wr_data[2]),
    .rd_en   (bank_rd_en[2]),
    .rd_row  (bank_rd_row[2]),
    .rd_data (bank_rd_data[2])
  );

  buffer_bank u_bank3 (
    .clk     (clk),
    .rst_n   (rst_n),
    .wr_en   (bank_wr_en[3]),
    .wr_row  (bank_wr_row[3]),
    .wr_data (bank_wr_data[3]),
    .rd_en   (bank_rd_en[3]),
    .rd_row  (bank_rd_row[3]),
    .rd_data (bank_rd_data[3])
  );
  read_arb u_read_arb (
    .clk         (clk),
    .rst_n       (rst_n),
    .rd_req      (rd_req),
    .rd_addr     (rd_addr),
    .rd_sof      (rd_sof),
    .rd_tpn      (rd_tpn),
    .rd_gnt      (rd_gnt),
    .bank_rd_en  (bank_rd_en),
    .bank_rd_row (bank_rd_row),
    .tag_valid   (tag_valid),
    .tag_bank    (tag_bank),
    .tag_sof     (tag_sof),
    .tag_tpn     (tag_tpn)
  );

  read_xbar u_read_xbar (
    .clk          (clk),
    .rst_n        (rst_n),
    .bank_rd_data (bank_rd_data),
    .tag_valid    (tag_valid),
    .tag_bank     (tag_bank),
    .tag_sof      (tag_sof),
    .tag_tpn      (tag_tpn),
    .sixth_valid  (sixth_valid),
    .sixth_sof    (sixth_sof),
    .sixth_tpn    (sixth_tpn),
    .sixth_data   (sixth_data)
  );

  // registers
  apb_regs u_apb_regs (
    .pclk           (apb_clk),
    .prst_n         (prst_n),
    .apb_core_rst_n (apb_core_rst_n),
    .psel           (apb_psel),
    .pwrite         (apb_pwrite),
    .paddr          (apb_paddr[15:2]),
    .pstrb          (apb_pstrb),
    .pwdata         (apb_pwdata),
    .prdata         (apb_prdata),
    .pready         (apb_pready),
    .pslverr        (apb_pslverr),
    .clk            (clk),
    .rst_n          (rst_n),
    .core_ready     (init_done),
    .port_enable    (port_enable),
    .rate_sel       (rate_sel),
    .slot_limit     (slot_limit),
    .cal_last       (cal_last),
    .line_reset     (line_reset),
    .egress_open    (egress_open),
    .otu2_running   (otu2_running_core),
    .frame_count    (frame_count),
    .ev_rx_frame    (lk_req),
    .ev_crc_error   (crc_error),
    .ev_full_drop   (full_drop),
    .ev_lookup_miss (ev_miss),
    .ev_limit_drop  (ev_limit_drop),
    .ev_abort       (ev_abort),
    .ev_tx_frame    (ev_tx_frame),
    .ev_tx_idle     (ev_tx_idle),
    .ev_underrun    (underrun),
    .conn_start     (conn_start),
    .cal_start      (cal_start),
    .tbl_write      (tbl_write),
    .tbl_index      (tbl_index),
    .tbl_wdata      (tbl_wdata),
    .conn_ack       (conn_ack),
    .conn_rdata     (conn_rdata),
    .cal_ack        (cal_ack),
    .cal_rdata      (cal_rdata)
  );

endmodule
