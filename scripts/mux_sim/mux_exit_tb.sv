`timescale 1ns/1ps

module mux_exit_tb;

  logic otu4_clk = 1'b0;
  logic otu2_clk = 1'b0;
  logic scan_clk = 1'b0;
  logic rst_n = 1'b0;
  logic rate_sel = 1'b0;
  logic scan_mode = 1'b0;
  logic scan_en = 1'b0;
  logic port_clk;
  logic otu2_running;

  int trials;
  bit force_in_reset;
  bit in_exit;
  int short_phases;
  int short_after_fall;
  int skipped_in_exits;
  int skipped_elsewhere;
  int skipped_this_exit;
  int most_in_one_exit;

  port_clk_mux u_mux (.*);

  // clocks
  initial begin
    #0.3;
    forever begin
      otu4_clk = ~otu4_clk;
      #0.5724;
    end
  end

  initial begin
    #1.1;
    forever begin
      otu2_clk = ~otu2_clk;
      #5.9765;
    end
  end

  initial begin
    #0.7;
    forever begin
      scan_clk = ~scan_clk;
      #4.0;
    end
  end

  // counts beside the multiplexer's own phase_min, which stops the run if it fails
  // The gate terms go through a local wire, because with the hierarchical
  // references inside $past Verilator gave wrong counts.
  wire scan_en_pulse = u_mux.otu4_gated && u_mux.otu4_stopped || u_mux.otu2_gated && u_mux.otu2_stopped;

  short_phase: assert property (@(port_clk) disable iff (scan_mode || !rst_n && $realtime < 100ns)
    $past(longint'($realtime / 1ps)) == 0
    || longint'($realtime / 1ps) - $past(longint'($realtime / 1ps)) >= 572)
  else short_phases++;

  short_after_fall_phase: assert property (@(port_clk) disable iff (scan_mode || !rst_n && $realtime < 100ns)
    $past(longint'($realtime / 1ps)) == 0 || $past(scan_mode)
    || longint'($realtime / 1ps) - $past(longint'($realtime / 1ps)) >= 572)
  else short_after_fall++;

  skipped_phase: assert property (@(port_clk) disable iff (scan_mode || !rst_n && $realtime < 100ns)
    $past(longint'($realtime / 1ps)) == 0 || !$past(scan_mode || scan_en_pulse))
  else begin
    if (in_exit) begin
      skipped_in_exits++;
      skipped_this_exit++;
    end else begin
      skipped_elsewhere++;
    end
  end

  // trials
  // Each trial enters scan mode in reset, runs a scan test with the reset
  // released (at 10G in every third trial), and leaves scan mode with the
  // reset held and scan_en falling together with scan_mode. The fall moves by
  // 61.3 ps a trial against the clocks. Rate switches and a core reset follow
  // outside scan mode, where nothing may be skipped.
  initial begin
    if (!$value$plusargs("trials=%d", trials))
      trials = 1000;
    // a bad input: both gates open in a core reset, moved just after rising
    // edges of otu2_clk so that only phase_min can catch it
    force_in_reset = $test$plusargs("force_in_reset");
    #50.0;
    for (int trial = 0; trial < trials; trial++) begin
      rst_n = 0;
      rate_sel = 0;
      #5.0;
      scan_mode = 1;
      #30.0;
      rst_n = 1;
      rate_sel = trial % 3 == 1;
      #(200.0 + (trial % 7) * 0.377);

      rst_n = 0;
      scan_en = 1;
      #(20.0 + trial * 0.0613);
      in_exit = 1;
      skipped_this_exit = 0;
      scan_mode = 0;
      scan_en = 0;
      #1.0;
      rate_sel = 0;
      #60.0;
      rst_n = 1;
      #20.0;
      in_exit = 0;
      if (skipped_this_exit > most_in_one_exit)
        most_in_one_exit = skipped_this_exit;

      #100.0;
      rate_sel = 1;
      #150.0;
      rate_sel = 0;
      #100.0;
      rate_sel = 1;
      #150.0;
      rst_n = 0;
      rate_sel = 0;
      if (force_in_reset) begin
        @(posedge otu2_clk);
        #0.01;
        force u_mux.otu4_enable = 1'b1;
        force u_mux.otu2_enable = 1'b1;
      end
      #(40.0 + trial * 0.0311);
      if (force_in_reset) begin
        @(posedge otu2_clk);
        #0.01;
        release u_mux.otu4_enable;
        release u_mux.otu2_enable;
      end
      rst_n = 1;
      #100.0;
    end

    $display("mux exit: %0d exits, %0d phases under 572 ps (%0d of them start after the fall of scan_mode), %0d phases skipped in exits, at most %0d in one, %0d skipped elsewhere",
             trials, short_phases, short_after_fall, skipped_in_exits, most_in_one_exit, skipped_elsewhere);
    if (short_phases == 0 || short_after_fall == 0)
      $display("MUX EXIT FAIL: the sweep cut no phase of some kind, so it shows nothing");
    else if (skipped_elsewhere != 0 || most_in_one_exit > 3)
      $display("MUX EXIT FAIL: phase_min skips more than leaving scan mode can cut");
    else
      $display("MUX EXIT PASS");
    $finish;
  end

endmodule
