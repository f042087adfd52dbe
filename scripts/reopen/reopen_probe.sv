// cycle-exact reopen of egress 2, for scripts/reopen/run_reopen.sh only; the
// bench itself never looks inside the design
module reopen_probe;
  localparam int EGRESS = 2;
  realtime released;
  realtime sweep_started;

  always @(posedge osux_tb.line_rst_n[EGRESS])
    released = $realtime;
  always @(negedge osux_tb.dut.line_reset[EGRESS])
    sweep_started = $realtime;
  always @(posedge osux_tb.dut.egress_open[EGRESS]) begin
    if (sweep_started > 0.0) begin
      $display("FIGURE reopen_sweep_cycles %0d", int'(($realtime - sweep_started) / osux_tb.core_period));
      $display("FIGURE reopen_release_cycles %0d", int'(($realtime - released) / osux_tb.core_period));
    end
  end
endmodule

bind osux_tb reopen_probe u_reopen_probe ();
