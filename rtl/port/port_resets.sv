module port_resets (
  input  logic core_clk,
  input  logic core_rst_n,
  input  logic port_clk,
  input  logic line_rst_n,
  input  logic scan_mode,
  output logic core_rst_sync_n,
  output logic line_rst_sync_n,
  output logic line_reset_seen,
  output logic buffer_core_rst_n,
  output logic buffer_port_rst_n,
  output logic buffer_core_live,
  output logic buffer_port_live
);

  logic buffer_rst_n;
  logic line_rst_core_n;

  // either reset clears both halves of the crossing buffers
  assign buffer_rst_n = core_rst_n & line_rst_n;

  reset_sync u_core_rst_sync (
    .clk      (core_clk),
    .rst_in_n (core_rst_n),
    .scan_mode(scan_mode),
    .rst_out_n(core_rst_sync_n)
  );

  reset_sync u_line_rst_sync (
    .clk      (port_clk),
    .rst_in_n (line_rst_n),
    .scan_mode(scan_mode),
    .rst_out_n(line_rst_sync_n)
  );

  reset_sync u_line_rst_core_sync (
    .clk      (core_clk),
    .rst_in_n (line_rst_n),
    .scan_mode(scan_mode),
    .rst_out_n(line_rst_core_n)
  );

  reset_sync u_buffer_core_rst_sync (
    .clk      (core_clk),
    .rst_in_n (buffer_rst_n),
    .scan_mode(scan_mode),
    .rst_out_n(buffer_core_rst_n)
  );

  reset_sync u_buffer_port_rst_sync (
    .clk      (port_clk),
    .rst_in_n (buffer_rst_n),
    .scan_mode(scan_mode),
    .rst_out_n(buffer_port_rst_n)
  );

  // The synchronized resets assert between clock edges. Logic that keeps
  // state across them (credits, frame state, the line reset status) reads
  // them two flops later, so that the first edge of a reset cannot leave it
  // half updated.
  sync_2ff #(
    .WIDTH(1)
  ) u_buffer_core_live (
    .clk  (core_clk),
    .rst_n(core_rst_sync_n),
    .d    (buffer_core_rst_n),
    .q    (buffer_core_live)
  );

  sync_2ff #(
    .WIDTH(1)
  ) u_line_reset_seen (
    .clk  (core_clk),
    .rst_n(core_rst_sync_n),
    .d    (~line_rst_core_n),
    .q    (line_reset_seen)
  );

  sync_2ff #(
    .WIDTH(1)
  ) u_buffer_port_live (
    .clk  (port_clk),
    .rst_n(line_rst_sync_n),
    .d    (buffer_port_rst_n),
    .q    (buffer_port_live)
  );

endmodule
