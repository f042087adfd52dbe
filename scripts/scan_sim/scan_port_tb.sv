`timescale 1ps/1fs

module scan_port_tb;

  logic         scan_clk;
  logic         scan_mode;
  logic         scan_en;
  logic [3:0]   scan_in;
  logic [3:0]   scan_out;

  logic         eg_credit;
  logic         ev_crc_error;
  logic         ev_full_drop;
  logic         ev_underrun;
  logic         ig_abort;
  logic         ig_sof;
  logic         ig_valid;
  logic         st_line_reset;
  logic         tx_sof;
  logic         tx_valid;
  logic [255:0] ig_data;
  logic [7:0]   ig_tpn;
  logic [127:0] tx_data;

  scan_shift #(.CHAINS(4)) u_shift (
    .scan_clk  (scan_clk),
    .scan_mode (scan_mode),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // in scan mode the top drives both clock pins from scan_clk
  osux_port dut (
    .cfg_enable    (1'b0),
    .core_clk      (scan_clk),
    .core_rst_n    (1'b1),
    .eg_credit     (eg_credit),
    .eg_idle       (1'b0),
    .eg_sof        (1'b0),
    .eg_valid      (1'b0),
    .ev_crc_error  (ev_crc_error),
    .ev_full_drop  (ev_full_drop),
    .ev_underrun   (ev_underrun),
    .ig_abort      (ig_abort),
    .ig_ready      (1'b0),
    .ig_sof        (ig_sof),
    .ig_valid      (ig_valid),
    .line_rst_n    (1'b1),
    .port_clk      (scan_clk),
    .rx_sof        (1'b0),
    .rx_valid      (1'b0),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .st_line_reset (st_line_reset),
    .tx_ready      (1'b0),
    .tx_sof        (tx_sof),
    .tx_valid      (tx_valid),
    .eg_data       (256'd0),
    .eg_tpn        (8'd0),
    .ig_data       (ig_data),
    .ig_tpn        (ig_tpn),
    .rx_data       (128'd0),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .tx_data       (tx_data)
  );

endmodule
