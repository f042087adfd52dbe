`timescale 1ps/1fs

module xcheck_boundary #(
  parameter int INDEX = 0,
  parameter int MIN_SAMPLES = 0
) (
  input logic core_clk,
  input logic window,
  input logic ig_valid,
  input logic ig_sof,
  input logic ig_abort,
  input logic ig_ready,
  input logic eg_valid,
  input logic eg_sof,
  input logic eg_idle,
  input logic eg_credit,
  input logic cfg_enable,
  input logic st_line_reset,
  input logic ev_crc_error,
  input logic ev_full_drop,
  input logic ev_underrun
);

  // partition outputs
  xcheck_probe #(.NAME("u_port#.ig_valid"), .INDEX(INDEX), .MIN_SAMPLES(MIN_SAMPLES))
    u_ig_valid (core_clk, window, 1'b1, ig_valid);
  xcheck_probe #(.NAME("u_port#.ig_sof"), .INDEX(INDEX), .MIN_SAMPLES(MIN_SAMPLES))
    u_ig_sof (core_clk, window, 1'b1, ig_sof);
  xcheck_probe #(.NAME("u_port#.ig_abort"), .INDEX(INDEX), .MIN_SAMPLES(MIN_SAMPLES))
    u_ig_abort (core_clk, window, 1'b1, ig_abort);
  xcheck_probe #(.NAME("u_port#.eg_credit"), .INDEX(INDEX), .MIN_SAMPLES(MIN_SAMPLES))
    u_eg_credit (core_clk, window, 1'b1, eg_credit);
  xcheck_probe #(.NAME("u_port#.st_line_reset"), .INDEX(INDEX), .MIN_SAMPLES(MIN_SAMPLES))
    u_st_line_reset (core_clk, window, 1'b1, st_line_reset);
  xcheck_probe #(.NAME("u_port#.ev_crc_error"), .INDEX(INDEX), .MIN_SAMPLES(MIN_SAMPLES))
    u_ev_crc_error (core_clk, window, 1'b1, ev_crc_error);
  xcheck_probe #(.NAME("u_port#.ev_full_drop"), .INDEX(INDEX), .MIN_SAMPLES(MIN_SAMPLES))
    u_ev_full_drop (core_clk, window, 1'b1, ev_full_drop);
  xcheck_probe #(.NAME("u_port#.ev_underrun"), .INDEX(INDEX), .MIN_SAMPLES(MIN_SAMPLES))
    u_ev_underrun (core_clk, window, 1'b1, ev_underrun);

  // top outputs into the partition
  xcheck_probe #(.NAME("u_port#.ig_ready"), .INDEX(INDEX), .MIN_SAMPLES(MIN_SAMPLES))
    u_ig_ready (core_clk, window, 1'b1, ig_ready);
  xcheck_probe #(.NAME("u_port#.eg_valid"), .INDEX(INDEX), .MIN_SAMPLES(MIN_SAMPLES))
    u_eg_valid (core_clk, window, 1'b1, eg_valid);
  xcheck_probe #(.NAME("u_port#.eg_sof"), .INDEX(INDEX), .MIN_SAMPLES(MIN_SAMPLES))
    u_eg_sof (core_clk, window, 1'b1, eg_sof);
  xcheck_probe #(.NAME("u_port#.eg_idle"), .INDEX(INDEX), .MIN_SAMPLES(MIN_SAMPLES))
    u_eg_idle (core_clk, window, 1'b1, eg_idle);
  xcheck_probe #(.NAME("u_port#.cfg_enable"), .INDEX(INDEX), .MIN_SAMPLES(MIN_SAMPLES))
    u_cfg_enable (core_clk, window, 1'b1, cfg_enable);

endmodule
