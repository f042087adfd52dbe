`timescale 1ps/1fs

module mux_top_tb;

  localparam int PORTS = 8;
  localparam realtime CORE_HALF = 370.35ps;
  localparam realtime PCLK_HALF = 5000ps;
  localparam realtime OTU4_HALF = 572.4ps;
  localparam realtime OTU2_HALF = 5976.5ps;
  localparam int OTU4_HALF_PS = 572;
  localparam int OTU2_HALF_PS = 5977;
  localparam int APB_WAIT_LIMIT = 200;

  // settle time after a round of writes: hold-off, both synchronizers and a few 10G periods
  localparam realtime SETTLE = 400ns;

  // a switch window runs from a port's write or a core reset until its clock has surely changed over
  localparam realtime SWITCH_WINDOW = 300ns;

  logic        core_clk = 1'b0;
  logic        pclk = 1'b0;
  logic        scan_clk = 1'b0;
  logic        scan_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [39:0] scan_in = '0;
  logic [39:0] scan_out;
  logic        core_rst_n = 1'b0;
  logic        presetn = 1'b0;

  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [15:0] apb_paddr = '0;
  logic [2:0]  apb_pprot = '0;
  logic [3:0]  apb_pstrb = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;

  logic [PORTS-1:0] otu4_clk = '0;
  logic [PORTS-1:0] otu2_clk = '0;
  logic [PORTS-1:0] line_rst_n = '0;
  logic otu4_clk_0, otu4_clk_1, otu4_clk_2, otu4_clk_3, otu4_clk_4, otu4_clk_5, otu4_clk_6, otu4_clk_7;
  logic otu2_clk_0, otu2_clk_1, otu2_clk_2, otu2_clk_3, otu2_clk_4, otu2_clk_5, otu2_clk_6, otu2_clk_7;
  logic line_rst_n_0, line_rst_n_1, line_rst_n_2, line_rst_n_3, line_rst_n_4, line_rst_n_5, line_rst_n_6, line_rst_n_7;

  logic [127:0] rx0_data = '0, rx1_data = '0, rx2_data = '0, rx3_data = '0;
  logic [127:0] rx4_data = '0, rx5_data = '0, rx6_data = '0, rx7_data = '0;
  logic rx0_valid = 1'b0, rx1_valid = 1'b0, rx2_valid = 1'b0, rx3_valid = 1'b0;
  logic rx4_valid = 1'b0, rx5_valid = 1'b0, rx6_valid = 1'b0, rx7_valid = 1'b0;
  logic rx0_sof = 1'b0, rx1_sof = 1'b0, rx2_sof = 1'b0, rx3_sof = 1'b0;
  logic rx4_sof = 1'b0, rx5_sof = 1'b0, rx6_sof = 1'b0, rx7_sof = 1'b0;
  logic tx0_ready = 1'b1, tx1_ready = 1'b1, tx2_ready = 1'b1, tx3_ready = 1'b1;
  logic tx4_ready = 1'b1, tx5_ready = 1'b1, tx6_ready = 1'b1, tx7_ready = 1'b1;
  logic [127:0] tx0_data, tx1_data, tx2_data, tx3_data, tx4_data, tx5_data, tx6_data, tx7_data;
  logic tx0_valid, tx1_valid, tx2_valid, tx3_valid, tx4_valid, tx5_valid, tx6_valid, tx7_valid;
  logic tx0_sof, tx1_sof, tx2_sof, tx3_sof, tx4_sof, tx5_sof, tx6_sof, tx7_sof;

  assign {otu4_clk_7, otu4_clk_6, otu4_clk_5, otu4_clk_4, otu4_clk_3, otu4_clk_2, otu4_clk_1, otu4_clk_0} = otu4_clk;
  assign {otu2_clk_7, otu2_clk_6, otu2_clk_5, otu2_clk_4, otu2_clk_3, otu2_clk_2, otu2_clk_1, otu2_clk_0} = otu2_clk;
  assign {line_rst_n_7, line_rst_n_6, line_rst_n_5, line_rst_n_4, line_rst_n_3, line_rst_n_2, line_rst_n_1,
          line_rst_n_0} = line_rst_n;

  osux_top dut (.*);

  // clocks
  always #(CORE_HALF) core_clk = ~core_clk;
  always #(PCLK_HALF) pclk = ~pclk;

  // each port's two rate clocks start at their own phase, so every port meets another alignment
  for (genvar n = 0; n < PORTS; n++) begin : g_rate_clock
    initial begin
      #(n * 137.3ps + 41.0ps);
      forever #(OTU4_HALF) otu4_clk[n] = ~otu4_clk[n];
    end
    initial begin
      #(n * 1493.7ps + 2711.0ps);
      forever #(OTU2_HALF) otu2_clk[n] = ~otu2_clk[n];
    end
  end

  // one monitor on each partition's port_clk pin
  logic armed = 1'b0;
  logic check = 1'b0;
  int expected_half [PORTS];
  int switch_windows [PORTS] = '{default: 0};

  phase_monitor #(.INDEX(0)) u_monitor0 (dut.u_port0.port_clk, armed, check, switch_windows[0] != 0,
    expected_half[0]);
  phase_monitor #(.INDEX(1)) u_monitor1 (dut.u_port1.port_clk, armed, check, switch_windows[1] != 0,
    expected_half[1]);
  phase_monitor #(.INDEX(2)) u_monitor2 (dut.u_port2.port_clk, armed, check, switch_windows[2] != 0,
    expected_half[2]);
  phase_monitor #(.INDEX(3)) u_monitor3 (dut.u_port3.port_clk, armed, check, switch_windows[3] != 0,
    expected_half[3]);
  phase_monitor #(.INDEX(4)) u_monitor4 (dut.u_port4.port_clk, armed, check, switch_windows[4] != 0,
    expected_half[4]);
  phase_monitor #(.INDEX(5)) u_monitor5 (dut.u_port5.port_clk, armed, check, switch_windows[5] != 0,
    expected_half[5]);
  phase_monitor #(.INDEX(6)) u_monitor6 (dut.u_port6.port_clk, armed, check, switch_windows[6] != 0,
    expected_half[6]);
  phase_monitor #(.INDEX(7)) u_monitor7 (dut.u_port7.port_clk, armed, check, switch_windows[7] != 0,
    expected_half[7]);

  // apb
  int apb_timeouts = 0;

  task automatic apb_access(bit write, logic [15:0] address, logic [31:0] wdata, output logic [31:0] rdata);
    int wait_cycles;
    @(negedge pclk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pstrb = write ? 4'hf : 4'h0;
    apb_pwdata = write ? wdata : 32'h0;
    @(negedge pclk);
    apb_penable = 1'b1;
    wait_cycles = 0;
    do begin
      @(negedge pclk);
      wait_cycles++;
    end while (apb_pready !== 1'b1 && wait_cycles < APB_WAIT_LIMIT);
    rdata = apb_prdata;
    if (apb_pready !== 1'b1 || apb_pslverr !== 1'b0) begin
      apb_timeouts++;
      $display("muxsim: apb access to %h failed (pready %b, pslverr %b)", address, apb_pready, apb_pslverr);
    end
    @(negedge pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = '0;
    apb_pstrb = '0;
    apb_pwdata = '0;
  endtask

  task automatic open_window(int port, realtime length);
    fork
      begin
        switch_windows[port]++;
        #(length);
        switch_windows[port]--;
      end
    join_none
  endtask

  task automatic set_rate(int port, bit slow);
    logic [31:0] rdata;
    open_window(port, SWITCH_WINDOW);
    apb_access(1'b1, 16'h0100 + 16'(port) * 16'h0040, {30'd0, slow, 1'b0}, rdata);
    expected_half[port] = slow ? OTU2_HALF_PS : OTU4_HALF_PS;
    $display("muxsim: port %0d set to %s at %.1f ns", port, slow ? "10G" : "100G", $realtime / 1000.0);
  endtask

  task automatic check_rates(string label);
    $display("muxsim: rate check %s", label);
    check = 1'b1;
    #1ps;
    check = 1'b0;
  endtask

  // sequence
  initial begin
    for (int n = 0; n < PORTS; n++) begin
      expected_half[n] = OTU4_HALF_PS;
    end

    // core, apb and line resets together, the core reset longest
    #40ns;
    presetn = 1'b1;
    #60ns;
    core_rst_n = 1'b1;
    line_rst_n = '1;
    armed = 1'b1;
    #(SETTLE);
    check_rates("after reset, 100G");

    // every port to 10G and back, in opposite orders
    for (int n = 0; n < PORTS; n++) begin
      set_rate(n, 1'b1);
    end
    #(SETTLE);
    check_rates("all 10G");
    for (int n = PORTS - 1; n >= 0; n--) begin
      set_rate(n, 1'b0);
    end
    #(SETTLE);
    check_rates("all back at 100G");

    // a core reset at 10G hands every port back to 100G
    for (int n = 0; n < PORTS; n++) begin
      set_rate(n, 1'b1);
    end
    #(SETTLE);
    check_rates("all 10G again");
    for (int n = 0; n < PORTS; n++) begin
      open_window(n, 60ns + SWITCH_WINDOW);
    end
    core_rst_n = 1'b0;
    #60ns;
    core_rst_n = 1'b1;
    for (int n = 0; n < PORTS; n++) begin
      expected_half[n] = OTU4_HALF_PS;
    end
    #(SETTLE);
    check_rates("100G after a core reset");

    // more core resets with every port at 10G, at other phases of the 10G clocks
    for (int round = 0; round < 4; round++) begin
      for (int n = 0; n < PORTS; n++) begin
        set_rate(n, 1'b1);
      end
      #(SETTLE);
      check_rates($sformatf("10G before core reset %0d", round));
      #(round * 2988ps);
      for (int n = 0; n < PORTS; n++) begin
        open_window(n, 40ns + SWITCH_WINDOW);
      end
      core_rst_n = 1'b0;
      #40ns;
      core_rst_n = 1'b1;
      for (int n = 0; n < PORTS; n++) begin
        expected_half[n] = OTU4_HALF_PS;
      end
      #(SETTLE);
      check_rates($sformatf("100G after core reset %0d", round));
    end

    // the even ports end at 10G, the odd ones at 100G
    for (int n = 0; n < PORTS; n += 2) begin
      set_rate(n, 1'b1);
    end
    #(SETTLE);
    check_rates("final rates");

    u_monitor0.summary();
    u_monitor1.summary();
    u_monitor2.summary();
    u_monitor3.summary();
    u_monitor4.summary();
    u_monitor5.summary();
    u_monitor6.summary();
    u_monitor7.summary();
    if (apb_timeouts == 0 && u_monitor0.passed() && u_monitor1.passed() && u_monitor2.passed() && u_monitor3.passed()
        && u_monitor4.passed() && u_monitor5.passed() && u_monitor6.passed() && u_monitor7.passed()) begin
      $display("MUXSIM PASS");
    end else begin
      $display("MUXSIM FAIL");
    end
    $finish;
  end

  initial begin
    #40us;
    $display("muxsim: watchdog at 40 us");
    $display("MUXSIM FAIL");
    $finish;
  end

endmodule
