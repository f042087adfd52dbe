module apb_regs
  import osux_pkg::*;
(
  input  logic                       pclk,
  input  logic                       prst_n,
  input  logic                       apb_core_rst_n,
  input  logic                       psel,
  input  logic                       pwrite,
  input  logic [15:2]                paddr,
  input  logic [3:0]                 pstrb,
  input  logic [31:0]                pwdata,
  output logic [31:0]                prdata,
  output logic                       pready,
  output logic                       pslverr,

  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       core_ready,

  output logic [NUM_PORTS-1:0]       port_enable,
  output logic [NUM_PORTS-1:0]       rate_sel,
  output logic [NUM_PORTS-1:0][8:0]  slot_limit,
  output logic [NUM_PORTS-1:0][7:0]  cal_last,

  input  logic [NUM_PORTS-1:0]       line_reset,
  input  logic [NUM_PORTS-1:0]       egress_open,
  input  logic [NUM_PORTS-1:0]       otu2_running,
  input  logic [NUM_PORTS-1:0][8:0]  frame_count,

  input  logic [NUM_PORTS-1:0]       ev_rx_frame,
  input  logic [NUM_PORTS-1:0]       ev_crc_error,
  input  logic [NUM_PORTS-1:0]       ev_full_drop,
  input  logic [NUM_PORTS-1:0]       ev_lookup_miss,
  input  logic [NUM_PORTS-1:0]       ev_limit_drop,
  input  logic [NUM_PORTS-1:0]       ev_abort,
  input  logic [NUM_PORTS-1:0]       ev_tx_frame,
  input  logic [NUM_PORTS-1:0]       ev_tx_idle,
  input  logic [NUM_PORTS-1:0]       ev_underrun,

  output logic [NUM_PORTS-1:0]       conn_start,
  output logic [NUM_PORTS-1:0]       cal_start,
  output logic                       tbl_write,
  output logic [7:0]                 tbl_index,
  output logic [31:0]                tbl_wdata,
  input  logic [NUM_PORTS-1:0]       conn_ack,
  input  logic [NUM_PORTS-1:0][31:0] conn_rdata,
  input  logic [NUM_PORTS-1:0]       cal_ack,
  input  logic [NUM_PORTS-1:0][31:0] cal_rdata
);

  logic        acc_start;
  logic        acc_write;
  logic [15:2] acc_addr;
  logic [31:0] acc_wdata;
  logic [3:0]  acc_strb;
  logic        acc_done;
  logic [31:0] acc_rdata;
  logic        acc_err;

  apb_bridge u_bridge (
    .pclk           (pclk),
    .prst_n         (prst_n),
    .apb_core_rst_n (apb_core_rst_n),
    .psel           (psel),
    .pwrite         (pwrite),
    .paddr          (paddr),
    .pstrb          (pstrb),
    .pwdata         (pwdata),
    .prdata         (prdata),
    .pready         (pready),
    .pslverr        (pslverr),
    .clk            (clk),
    .rst_n          (rst_n),
    .core_ready     (core_ready),
    .acc_start      (acc_start),
    .acc_write      (acc_write),
    .acc_addr       (acc_addr),
    .acc_wdata      (acc_wdata),
    .acc_strb       (acc_strb),
    .acc_done       (acc_done),
    .acc_rdata      (acc_rdata),
    .acc_err        (acc_err)
  );

  core_regs u_core_regs (
    .clk            (clk),
    .rst_n          (rst_n),
    .acc_start      (acc_start),
    .acc_write      (acc_write),
    .acc_addr       (acc_addr),
    .acc_wdata      (acc_wdata),
    .acc_strb       (acc_strb),
    .acc_done       (acc_done),
    .acc_rdata      (acc_rdata),
    .acc_err        (acc_err),
    .port_enable    (port_enable),
    .rate_sel       (rate_sel),
    .slot_limit     (slot_limit),
    .cal_last       (cal_last),
    .line_reset     (line_reset),
    .egress_open    (egress_open),
    .otu2_running   (otu2_running),
    .frame_count    (frame_count),
    .ev_rx_frame    (ev_rx_frame),
    .ev_crc_error   (ev_crc_error),
    .ev_full_drop   (ev_full_drop),
    .ev_lookup_miss (ev_lookup_miss),
    .ev_limit_drop  (ev_limit_drop),
    .ev_abort       (ev_abort),
    .ev_tx_frame    (ev_tx_frame),
    .ev_tx_idle     (ev_tx_idle),
    .ev_underrun    (ev_underrun),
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
