`timescale 1ps/1fs

// stands in for the partition when only its clock pins are watched
module osux_port (
  input  logic         cfg_enable,
  input  logic         core_clk,
  input  logic         core_rst_n,
  output logic         eg_credit,
  input  logic         eg_idle,
  input  logic         eg_sof,
  input  logic         eg_valid,
  output logic         ev_crc_error,
  output logic         ev_full_drop,
  output logic         ev_underrun,
  output logic         ig_abort,
  input  logic         ig_ready,
  output logic         ig_sof,
  output logic         ig_valid,
  input  logic         line_rst_n,
  input  logic         port_clk,
  input  logic         rx_sof,
  input  logic         rx_valid,
  input  logic         scan_en,
  input  logic         scan_mode,
  output logic         st_line_reset,
  input  logic         tx_ready,
  output logic         tx_sof,
  output logic         tx_valid,
  input  logic [255:0] eg_data,
  input  logic [7:0]   eg_tpn,
  output logic [255:0] ig_data,
  output logic [7:0]   ig_tpn,
  input  logic [127:0] rx_data,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out,
  output logic [127:0] tx_data
);

  assign eg_credit = 1'b0;
  assign ev_crc_error = 1'b0;
  assign ev_full_drop = 1'b0;
  assign ev_underrun = 1'b0;
  assign ig_abort = 1'b0;
  assign ig_sof = 1'b0;
  assign ig_valid = 1'b0;
  assign st_line_reset = 1'b0;
  assign tx_sof = 1'b0;
  assign tx_valid = 1'b0;
  assign ig_data = '0;
  assign ig_tpn = '0;
  assign scan_out = '0;
  assign tx_data = '0;

endmodule
