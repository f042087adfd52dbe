module osux_port
  import osux_pkg::*;
(
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         port_clk,
  input  logic         line_rst_n,
  input  logic [127:0] rx_data,
  input  logic         rx_valid,
  input  logic         rx_sof,
  output logic [127:0] tx_data,
  output logic         tx_valid,
  output logic         tx_sof,
  input  logic         tx_ready,
  output logic         ig_valid,
  output logic         ig_sof,
  output logic         ig_abort,
  output logic [7:0]   ig_tpn,
  output logic [255:0] ig_data,
  input  logic         ig_ready,
  input  logic         eg_valid,
  input  logic         eg_sof,
  input  logic         eg_idle,
  input  logic [7:0]   eg_tpn,
  input  logic [255:0] eg_data,
  output logic         eg_credit,
  input  logic         cfg_enable,
  output logic         st_line_reset,
  output logic         ev_crc_error,
  output logic         ev_full_drop,
  output logic         ev_underrun,
  input  logic         scan_mode,
  input  logic         scan_en,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out
);

  localparam int COUNT_WIDTH = $clog2(CROSSING_DEPTH + 2);

  logic core_rst_sync_n;
  logic line_rst_sync_n;
  logic line_reset_seen;
  logic buffer_core_rst_n;
  logic buffer_port_rst_n;
  logic buffer_core_live;
  logic buffer_port_live;

  logic enable_q;
  logic port_enable;

  logic                   ig_wr_en;
  logic [129:0]           ig_wr_data;
  logic                   ig_wr_full;
  logic                   ig_wr_room;
  logic                   ig_rd_valid;
  logic [129:0]           ig_rd_data;
  logic                   ig_rd_take;
  logic                   crc_error;
  logic                   full_drop;

  logic                   eg_wr_en;
  logic [128:0]           eg_wr_data;
  logic                   eg_wr_full;
  logic [COUNT_WIDTH-1:0] eg_wr_read_count;
  logic                   eg_rd_valid;
  logic [128:0]           eg_rd_data;
  logic [COUNT_WIDTH-1:0] eg_rd_level;
  logic                   eg_rd_take;
  logic                   underrun;

  // chains are stitched after placement
  assign scan_out = 4'b0000;

  port_resets u_resets (
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n),
    .port_clk         (port_clk),
    .line_rst_n       (line_rst_n),
    .scan_mode        (scan_mode),
    .core_rst_sync_n  (core_rst_sync_n),
    .line_rst_sync_n  (line_rst_sync_n),
    .line_reset_seen  (line_reset_seen),
    .buffer_core_rst_n(buffer_core_rst_n),
    .buffer_port_rst_n(buffer_port_rst_n),
    .buffer_core_live (buffer_core_live),
    .buffer_port_live (buffer_port_live)
  );

  // configuration and status
  always_ff @(posedge core_clk) begin
    if (!core_rst_sync_n) begin
      enable_q <= 1'b0;
    end else begin
      enable_q <= cfg_enable;
    end
  end

  assign st_line_reset = line_reset_seen;

  sync_2ff #(
    .WIDTH(1)
  ) u_enable_sync (
    .clk  (port_clk),
    .rst_n(line_rst_sync_n),
    .d    (enable_q),
    .q    (port_enable)
  );

  // ingress
  ig_frame u_ig_frame (
    .clk        (port_clk),
    .rst_n      (line_rst_sync_n),
    .port_enable(port_enable),
    .buffer_live(buffer_port_live),
    .rx_data    (rx_data),
    .rx_valid   (rx_valid),
    .rx_sof     (rx_sof),
    .wr_en      (ig_wr_en),
    .wr_data    (ig_wr_data),
    .wr_full    (ig_wr_full),
    .wr_room    (ig_wr_room),
    .crc_error  (crc_error),
    .full_drop  (full_drop)
  );

  cdc_fifo #(
    .WIDTH(130),
    .DEPTH(CROSSING_DEPTH),
    .ROOM (WORD_FREE_MIN)
  ) u_ig_fifo (
    .wr_clk       (port_clk),
    .wr_rst_n     (buffer_port_rst_n),
    .scan_en      (scan_en),
    .wr_en        (ig_wr_en),
    .wr_data      (ig_wr_data),
    .wr_full      (ig_wr_full),
    .wr_room      (ig_wr_room),
    .wr_read_count(),
    .rd_clk       (core_clk),
    .rd_rst_n     (buffer_core_rst_n),
    .rd_take      (ig_rd_take),
    .rd_valid     (ig_rd_valid),
    .rd_data      (ig_rd_data),
    .rd_level     ()
  );

  ig_pack u_ig_pack (
    .clk        (core_clk),
    .rst_n      (core_rst_sync_n),
    .buffer_live(buffer_core_live),
    .rd_valid   (ig_rd_valid),
    .rd_data    (ig_rd_data),
    .rd_take    (ig_rd_take),
    .ig_valid   (ig_valid),
    .ig_sof     (ig_sof),
    .ig_abort   (ig_abort),
    .ig_tpn     (ig_tpn),
    .ig_data    (ig_data),
    .ig_ready   (ig_ready)
  );

  // egress
  eg_unpack u_eg_unpack (
    .clk          (core_clk),
    .rst_n        (core_rst_sync_n),
    .buffer_live  (buffer_core_live),
    .scan_en      (scan_en),
    .eg_valid     (eg_valid),
    .eg_sof       (eg_sof),
    .eg_idle      (eg_idle),
    .eg_tpn       (eg_tpn),
    .eg_data      (eg_data),
    .eg_credit    (eg_credit),
    .wr_en        (eg_wr_en),
    .wr_data      (eg_wr_data),
    .wr_full      (eg_wr_full),
    .wr_read_count(eg_wr_read_count)
  );

  cdc_fifo #(
    .WIDTH(129),
    .DEPTH(CROSSING_DEPTH)
  ) u_eg_fifo (
    .wr_clk       (core_clk),
    .wr_rst_n     (buffer_core_rst_n),
    .scan_en      (scan_en),
    .wr_en        (eg_wr_en),
    .wr_data      (eg_wr_data),
    .wr_full      (eg_wr_full),
    .wr_room      (),
    .wr_read_count(eg_wr_read_count),
    .rd_clk       (port_clk),
    .rd_rst_n     (buffer_port_rst_n),
    .rd_take      (eg_rd_take),
    .rd_valid     (eg_rd_valid),
    .rd_data      (eg_rd_data),
    .rd_level     (eg_rd_level)
  );

  eg_frame u_eg_frame (
    .clk     (port_clk),
    .rst_n   (line_rst_sync_n),
    .rd_valid(eg_rd_valid),
    .rd_data (eg_rd_data),
    .rd_level(eg_rd_level),
    .rd_take (eg_rd_take),
    .tx_data (tx_data),
    .tx_valid(tx_valid),
    .tx_sof  (tx_sof),
    .tx_ready(tx_ready),
    .underrun(underrun)
  );

  // events
  event_sync #(
    .WIDTH(3)
  ) u_crc_error_sync (
    .src_clk  (port_clk),
    .src_rst_n(buffer_port_rst_n),
    .src_event(crc_error),
    .dst_clk  (core_clk),
    .dst_rst_n(buffer_core_rst_n),
    .dst_event(ev_crc_error)
  );

  event_sync #(
    .WIDTH(3)
  ) u_full_drop_sync (
    .src_clk  (port_clk),
    .src_rst_n(buffer_port_rst_n),
    .src_event(full_drop),
    .dst_clk  (core_clk),
    .dst_rst_n(buffer_core_rst_n),
    .dst_event(ev_full_drop)
  );

  pulse_sync u_underrun_sync (
    .src_clk  (port_clk),
    .src_rst_n(buffer_port_rst_n),
    .src_pulse(underrun),
    .dst_clk  (core_clk),
    .dst_rst_n(buffer_core_rst_n),
    .dst_pulse(ev_underrun)
  );

endmodule
