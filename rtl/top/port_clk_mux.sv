module port_clk_mux (
  input  logic otu4_clk,
  input  logic otu2_clk,
  input  logic scan_clk,
  input  logic rst_n,
  input  logic rate_sel,
  input  logic scan_mode,
  input  logic scan_en,
  output logic port_clk,
  output logic otu2_running
);

  logic otu2_rst_n;
  logic otu4_request;
  logic otu2_request;
  logic otu4_enable;
  logic otu2_enable;
  logic otu4_stopped;
  logic otu2_stopped;
  logic otu4_gated;
  logic otu2_gated;
  logic rate_clk;

  // enable requests
  assign otu4_request = ~rate_sel & otu2_stopped;
  assign otu2_request = rate_sel & otu4_stopped;

  // A core reset clears only the 10G side, at the next rising edge of
  // otu2_clk. The 100G side is not held, because the partition's port side
  // must keep its clock through a core reset. It takes over once the 10G
  // gate has stopped, as after a rate switch, since rate_sel also returns
  // to 0.
  reset_sync u_otu2_rst_sync (
    .clk       (otu2_clk),
    .rst_in_n  (rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (otu2_rst_n)
  );

  sync_2ff #(.WIDTH(1)) u_otu4_sync (
    .clk   (otu4_clk),
    .rst_n (1'b1),
    .d     (otu4_request),
    .q     (otu4_enable)
  );

  mux_enable_sync u_otu2_sync (
    .clk   (otu2_clk),
    .rst_n (otu2_rst_n),
    .d     (otu2_request),
    .q     (otu2_enable)
  );

  // stop status
  // Sampled on the falling edge, the status rises exactly when the gate's
  // latch has taken the low enable and the gated clock has ended low. It has
  // no reset, so that it never claims a stop before the gate has closed.
  always_ff @(negedge otu4_clk) begin
    otu4_stopped <= ~otu4_enable;
  end

  always_ff @(negedge otu2_clk) begin
    otu2_stopped <= ~otu2_enable;
  end

  assign otu2_running = otu2_enable;

  // gates, join and scan select
  clock_gate u_gate_otu4 (
    .clk         (otu4_clk),
    .enable      (otu4_enable),
    .test_enable (scan_en),
    .gated_clk   (otu4_gated)
  );

  clock_gate u_gate_otu2 (
    .clk         (otu2_clk),
    .enable      (otu2_enable),
    .test_enable (scan_en),
    .gated_clk   (otu2_gated)
  );

  clock_or2 u_or (
    .clk_a   (otu4_gated),
    .clk_b   (otu2_gated),
    .clk_out (rate_clk)
  );

  clock_mux2 u_scan_mux (
    .clk0    (rate_clk),
    .clk1    (scan_clk),
    .sel     (scan_mode),
    .clk_out (port_clk)
  );

  // checks
  // The phase check is off in scan mode, and in a core reset within the
  // first 100 ns: at power-up the multiplexer's registers start unknown and
  // are flushed within two otu2 cycles and three otu4 cycles of the clocks
  // starting. Time is taken in whole picoseconds, so the simulation's
  // precision must be 1 ps or finer.
  // A phase is not measured if, at its first edge, scan_mode was still high
  // or a gate was passing a pulse that only scan_en had opened (output high
  // with the stop status set). Those are the phases that leaving scan mode
  // can cut, and every reset is held then. The sampled values count, so a
  // phase that starts at the fall of scan_mode is skipped too.
  phase_min: assert property (@(port_clk) disable iff (scan_mode || !rst_n && $realtime < 100ns)
    $past(longint'($realtime / 1ps)) == 0
    || $past(scan_mode || otu4_gated && otu4_stopped || otu2_gated && otu2_stopped)
    || longint'($realtime / 1ps) - $past(longint'($realtime / 1ps)) >= 572);

  // the 10G enable holds from each falling edge of otu2_clk to the next rising edge
  otu2_enable_held: assert property (@(otu2_clk) disable iff (scan_mode)
    !otu2_clk && $past(otu2_clk) |-> otu2_enable == $past(otu2_enable));

endmodule
