// a netlist run resolves the rate clocks to 1 fs, so that a phase at the multiplexer
// is measured against 572.4 ps and not against a rounded edge
`ifdef NETLIST
`timescale 1ns/1fs
`else
`timescale 1ns/1ps
`endif

module osux_tb;

  import osux_ref_pkg::*;
  import osux_tb_pkg::*;

  string test_name;
  int seed;
  real core_period;
  realtime time_limit;

  logic core_clk;
  logic pclk;
  logic scan_clk;
  logic otu4_clk [PORTS];
  logic otu2_clk [PORTS];

  logic core_rst_n;
  logic presetn;
  logic line_rst_n [PORTS];

  logic apb_psel;
  logic apb_penable;
  logic apb_pwrite;
  logic [15:0] apb_paddr;
  logic [2:0] apb_pprot;
  logic [3:0] apb_pstrb;
  logic [31:0] apb_pwdata;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;

  logic [127:0] rx_data [PORTS];
  logic rx_valid [PORTS];
  logic rx_sof [PORTS];
  logic [127:0] tx_data [PORTS];
  logic tx_valid [PORTS];
  logic tx_sof [PORTS];
  logic tx_ready [PORTS];

  logic scan_mode;
  logic scan_en;
  logic [39:0] scan_in;
  logic [39:0] scan_out;

  // clocks

  initial begin
    longint edge_count;
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 0.7407;
    core_clk = 0;
    edge_count = 0;
    #(0.31);
    forever begin
      core_clk = ~core_clk;
      edge_count++;
      #(0.31 + edge_count * core_period / 2.0 - $realtime);
    end
  end

  initial begin
    pclk = 0;
    #(1.7);
    forever begin
      pclk = ~pclk;
      #(5.0);
    end
  end

  // line clocks have their own phase on every port, moved by the seed
  for (genvar n = 0; n < PORTS; n++) begin : g_clock
    initial begin
      int clock_seed;
      real phase;
      longint edge_count;
      int line_ppm;
      real half_period;
      if (!$value$plusargs("seed=%d", clock_seed))
        clock_seed = 1;
      // +line_ppm=N runs port n's line clock n * N ppm slow
      if (!$value$plusargs("line_ppm=%d", line_ppm))
        line_ppm = 0;
      half_period = 0.5724 * (1.0 + n * line_ppm * 1.0e-6);
      otu4_clk[n] = 0;
      phase = 0.3 + ((n * 0.1431 + (clock_seed % 16) * 0.0713) - $floor((n * 0.1431 + (clock_seed % 16) * 0.0713) / 1.1448) * 1.1448);
      edge_count = 0;
      #(phase);
      forever begin
        otu4_clk[n] = ~otu4_clk[n];
        edge_count++;
        #(phase + edge_count * half_period - $realtime);
      end
    end

    initial begin
      int clock_seed;
      real phase;
      longint edge_count;
      if (!$value$plusargs("seed=%d", clock_seed))
        clock_seed = 1;
      otu2_clk[n] = 0;
      phase = 0.4 + ((n * 1.4771 + (clock_seed % 16) * 0.7311) - $floor((n * 1.4771 + (clock_seed % 16) * 0.7311) / 11.953) * 11.953);
      edge_count = 0;
      #(phase);
      forever begin
        otu2_clk[n] = ~otu2_clk[n];
        edge_count++;
        #(phase + edge_count * 5.9765 - $realtime);
      end
    end
  end

  // design

  osux_top dut (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .pclk         (pclk),
    .presetn      (presetn),
    .apb_psel     (apb_psel),
    .apb_penable  (apb_penable),
    .apb_pwrite   (apb_pwrite),
    .apb_paddr    (apb_paddr),
    .apb_pprot    (apb_pprot),
    .apb_pstrb    (apb_pstrb),
    .apb_pwdata   (apb_pwdata),
    .apb_prdata   (apb_prdata),
    .apb_pready   (apb_pready),
    .apb_pslverr  (apb_pslverr),
    .otu4_clk_0   (otu4_clk[0]),
    .otu4_clk_1   (otu4_clk[1]),
    .otu4_clk_2   (otu4_clk[2]),
    .otu4_clk_3   (otu4_clk[3]),
    .otu4_clk_4   (otu4_clk[4]),
    .otu4_clk_5   (otu4_clk[5]),
    .otu4_clk_6   (otu4_clk[6]),
    .otu4_clk_7   (otu4_clk[7]),
    .otu2_clk_0   (otu2_clk[0]),
    .otu2_clk_1   (otu2_clk[1]),
    .otu2_clk_2   (otu2_clk[2]),
    .otu2_clk_3   (otu2_clk[3]),
    .otu2_clk_4   (otu2_clk[4]),
    .otu2_clk_5   (otu2_clk[5]),
    .otu2_clk_6   (otu2_clk[6]),
    .otu2_clk_7   (otu2_clk[7]),
    .line_rst_n_0 (line_rst_n[0]),
    .line_rst_n_1 (line_rst_n[1]),
    .line_rst_n_2 (line_rst_n[2]),
    .line_rst_n_3 (line_rst_n[3]),
    .line_rst_n_4 (line_rst_n[4]),
    .line_rst_n_5 (line_rst_n[5]),
    .line_rst_n_6 (line_rst_n[6]),
    .line_rst_n_7 (line_rst_n[7]),
    .rx0_data     (rx_data[0]),
    .rx1_data     (rx_data[1]),
    .rx2_data     (rx_data[2]),
    .rx3_data     (rx_data[3]),
    .rx4_data     (rx_data[4]),
    .rx5_data     (rx_data[5]),
    .rx6_data     (rx_data[6]),
    .rx7_data     (rx_data[7]),
    .rx0_valid    (rx_valid[0]),
    .rx1_valid    (rx_valid[1]),
    .rx2_valid    (rx_valid[2]),
    .rx3_valid    (rx_valid[3]),
    .rx4_valid    (rx_valid[4]),
    .rx5_valid    (rx_valid[5]),
    .rx6_valid    (rx_valid[6]),
    .rx7_valid    (rx_valid[7]),
    .rx0_sof      (rx_sof[0]),
    .rx1_sof      (rx_sof[1]),
    .rx2_sof      (rx_sof[2]),
    .rx3_sof      (rx_sof[3]),
    .rx4_sof      (rx_sof[4]),
    .rx5_sof      (rx_sof[5]),
    .rx6_sof      (rx_sof[6]),
    .rx7_sof      (rx_sof[7]),
    .tx0_data     (tx_data[0]),
    .tx1_data     (tx_data[1]),
    .tx2_data     (tx_data[2]),
    .tx3_data     (tx_data[3]),
    .tx4_data     (tx_data[4]),
    .tx5_data     (tx_data[5]),
    .tx6_data     (tx_data[6]),
    .tx7_data     (tx_data[7]),
    .tx0_valid    (tx_valid[0]),
    .tx1_valid    (tx_valid[1]),
    .tx2_valid    (tx_valid[2]),
    .tx3_valid    (tx_valid[3]),
    .tx4_valid    (tx_valid[4]),
    .tx5_valid    (tx_valid[5]),
    .tx6_valid    (tx_valid[6]),
    .tx7_valid    (tx_valid[7]),
    .tx0_sof      (tx_sof[0]),
    .tx1_sof      (tx_sof[1]),
    .tx2_sof      (tx_sof[2]),
    .tx3_sof      (tx_sof[3]),
    .tx4_sof      (tx_sof[4]),
    .tx5_sof      (tx_sof[5]),
    .tx6_sof      (tx_sof[6]),
    .tx7_sof      (tx_sof[7]),
    .tx0_ready    (tx_ready[0]),
    .tx1_ready    (tx_ready[1]),
    .tx2_ready    (tx_ready[2]),
    .tx3_ready    (tx_ready[3]),
    .tx4_ready    (tx_ready[4]),
    .tx5_ready    (tx_ready[5]),
    .tx6_ready    (tx_ready[6]),
    .tx7_ready    (tx_ready[7]),
    .scan_clk     (scan_clk),
    .scan_mode    (scan_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // A netlist run times each line from a register leaf of its partition's port clock
  // (LINE_LEAF_CLOCK names the net), because the line constraints count from there.
`ifdef LINE_LEAF_CLOCK
  logic line_clock [PORTS];
  assign line_clock[0] = dut.u_port0.`LINE_LEAF_CLOCK;
  assign line_clock[1] = dut.u_port1.`LINE_LEAF_CLOCK;
  assign line_clock[2] = dut.u_port2.`LINE_LEAF_CLOCK;
  assign line_clock[3] = dut.u_port3.`LINE_LEAF_CLOCK;
  assign line_clock[4] = dut.u_port4.`LINE_LEAF_CLOCK;
  assign line_clock[5] = dut.u_port5.`LINE_LEAF_CLOCK;
  assign line_clock[6] = dut.u_port6.`LINE_LEAF_CLOCK;
  assign line_clock[7] = dut.u_port7.`LINE_LEAF_CLOCK;
`endif

  for (genvar n = 0; n < PORTS; n++) begin : g_line
    osux_line_agent #(.PORT(n)) u_agent (
`ifdef LINE_LEAF_CLOCK
      .otu4_clk   (line_clock[n]),
      .otu2_clk   (line_clock[n]),
`else
      .otu4_clk   (otu4_clk[n]),
      .otu2_clk   (otu2_clk[n]),
`endif
      .line_rst_n (line_rst_n[n]),
      .rx_data    (rx_data[n]),
      .rx_valid   (rx_valid[n]),
      .rx_sof     (rx_sof[n]),
      .tx_data    (tx_data[n]),
      .tx_valid   (tx_valid[n]),
      .tx_sof     (tx_sof[n]),
      .tx_ready   (tx_ready[n])
    );
  end

  // apb master

  semaphore apb_lock;
  osux_rng bench_rng;
  int apb_count;
  realtime apb_time;
  logic [31:0] last_counter [PORTS][16];
  bit counter_read [PORTS][16];

  // the bus is left selected after the completing edge and dropped one cycle later unless another access follows
  bit apb_release_pending;

  task automatic apb_release();
    @(negedge pclk);
    if (apb_release_pending) begin
      apb_psel = 0;
      apb_penable = 0;
      apb_pwrite = 0;
      apb_release_pending = 0;
    end
  endtask

  task automatic apb_access(input bit write, input logic [15:0] addr, input logic [31:0] data, input logic [3:0] strobe,
                            output logic [31:0] read_data, output bit error, output realtime t_begin, output realtime t_end,
                            output bit abandoned);
    int waits;
    apb_lock.get(1);
    abandoned = 0;
    @(negedge pclk);
    apb_release_pending = 0;
    t_begin = $realtime;
    if (write)
      model.write_begin(addr, data, strobe, t_begin);
    apb_psel = 1;
    apb_penable = 0;
    apb_pwrite = write;
    apb_paddr = addr;
    apb_pwdata = write ? data : 32'(bench_rng.next());
    apb_pstrb = write ? strobe : 4'h0;
    apb_pprot = 3'(bench_rng.next());
    @(negedge pclk);
    apb_penable = 1;
    waits = 0;
    forever begin
      @(negedge pclk);
      if (!presetn) begin
        abandoned = 1;
        break;
      end
      if (apb_pready === 1'b1)
        break;
      waits++;
      if (waits > 3000) begin
        model.fail("APB", $sformatf("no pready for %04h after %0d pclk cycles", addr, waits));
        abandoned = 1;
        break;
      end
    end
    read_data = apb_prdata;
    error = apb_pslverr;
    t_end = $realtime;
    if (abandoned) begin
      apb_psel = 0;
      apb_penable = 0;
      apb_pwrite = 0;
    end else begin
      apb_release_pending = 1;
      fork
        apb_release();
      join_none
    end
    if (write)
      model.write_end(addr, t_end);
    apb_count++;
    apb_time += t_end - t_begin;
    apb_lock.put(1);
  endtask

  task automatic apb_write(input logic [15:0] addr, input logic [31:0] data, input logic [3:0] strobe = 4'hF);
    logic [31:0] read_data;
    bit error;
    bit abandoned;
    realtime t_begin;
    realtime t_end;
    apb_access(1, addr, data, strobe, read_data, error, t_begin, t_end, abandoned);
    if (!abandoned && error !== model.expect_error(addr, 1, strobe))
      model.fail("APB", $sformatf("write of %08h to %04h with strobes %b gave pslverr %b", data, addr, strobe, error));
  endtask

  task automatic apb_read(input logic [15:0] addr, output logic [31:0] data, output bit abandoned);
    bit error;
    realtime t_begin;
    realtime t_end;
    apb_access(0, addr, 32'd0, 4'h0, data, error, t_begin, t_end, abandoned);
    if (abandoned)
      return;
    if (error !== model.expect_error(addr, 0, 4'h0)) begin
      model.fail("APB", $sformatf("read of %04h gave pslverr %b", addr, error));
      return;
    end
    if (error)
      return;
    model.check_read(addr, data);
    check_counter(addr, data, t_begin, t_end);
  endtask

  task automatic read_reg(input logic [15:0] addr, output logic [31:0] data);
    bit abandoned;
    apb_read(addr, data, abandoned);
    if (abandoned)
      model.fail("APB", $sformatf("read of %04h abandoned", addr));
  endtask

  function automatic void check_counter(logic [15:0] addr, logic [31:0] value, realtime t_begin, realtime t_end);
    int port;
    int offset;
    int slot;
    int lo [PORTS][16];
    int hi [PORTS][16];
    if (addr < 16'h0100 || addr >= 16'h0300)
      return;
    port = int'(addr - 16'h0100) / 'h40;
    offset = int'({addr[15:2], 2'b00} - 16'h0100) % 'h40;
    if (offset < RX_FRAMES || offset > QUEUED)
      return;
    slot = offset / 4 - 4;
    if (offset == QUEUED) begin
      if (value[8:0] > model.slot_limit[port][8:0])
        model.fail("DR-3", $sformatf("QUEUED %0d reads %0d, over its slot limit %0d", port, value[8:0], model.slot_limit[port]));
      return;
    end
    if (counter_read[port][slot] && value < last_counter[port][slot])
      model.fail("APB", $sformatf("counter %02h of port %0d went back from %0d to %0d", offset, port, last_counter[port][slot], value));
    counter_read[port][slot] = 1;
    last_counter[port][slot] = value;
    if (offset == TX_IDLES || offset == TX_UNDERRUNS)
      return;
    model.counter_bounds(t_begin - 1.0, t_end, lo, hi);
    if (int'(value) < lo[port][slot] || int'(value) > hi[port][slot])
      model.fail("COUNT", $sformatf("%s of port %0d reads %0d, the bench counts %0d to %0d", counter_name(offset), port, value, lo[port][slot], hi[port][slot]));
  endfunction

  function automatic string counter_name(int offset);
    case (offset)
      RX_FRAMES: return "RX_FRAMES";
      RX_CRC_ERRORS: return "RX_CRC_ERRORS";
      RX_FULL_DROPS: return "RX_FULL_DROPS";
      LOOKUP_MISSES: return "LOOKUP_MISSES";
      LIMIT_DROPS: return "LIMIT_DROPS";
      ABORTS: return "ABORTS";
      TX_FRAMES: return "TX_FRAMES";
      TX_IDLES: return "TX_IDLES";
      TX_UNDERRUNS: return "TX_UNDERRUNS";
      default: return $sformatf("counter %02h", offset);
    endcase
  endfunction

  function automatic void forget_counters();
    for (int port = 0; port < PORTS; port++)
      for (int slot = 0; slot < 16; slot++)
        counter_read[port][slot] = 0;
  endfunction

  // configuration

  task automatic set_conn(int port, int tpn, bit valid, int egress, int queue, int new_tpn);
    apb_write(conn_addr(port, tpn), conn_entry(valid, egress, queue, new_tpn));
  endtask

  // queue -1 is an invalid position
  task automatic set_calendar(int egress, int queues[$]);
    foreach (queues[position]) begin
      if (queues[position] < 0)
        apb_write(cal_addr(egress, position), cal_entry(0, bench_rng.below(256)));
      else
        apb_write(cal_addr(egress, position), cal_entry(1, queues[position]));
    end
    apb_write(port_addr(egress, CAL_LAST), queues.size() - 1);
  endtask

  task automatic wait_clock_status(int port, bit rate);
    logic [31:0] status;
    realtime give_up;
    give_up = $realtime + 3000.0;
    forever begin
      read_reg(port_addr(port, PORT_STATUS), status);
      if (status[2] == rate)
        break;
      if ($realtime > give_up) begin
        model.fail("RATE", $sformatf("PORT_STATUS %0d never showed the %s clock running", port, rate ? "10G" : "100G"));
        break;
      end
    end
  endtask

  task automatic wait_port_cycles(int port, int count);
    repeat (count) begin
      if (rate_10g[port])
        @(negedge otu2_clk[port]);
      else
        @(negedge otu4_clk[port]);
    end
  endtask

  // a 10G port gets its rate before it is enabled, so the walk starts where the bench sees it
  task automatic enable_port(int port, bit rate);
    if (rate) begin
      line_checks[port] = 0;
      model.rate_switch_begin(port, $realtime);
      rate_10g[port] = 1;
      apb_write(port_addr(port, PORT_CTRL), 32'h2);
      wait_clock_status(port, 1);
      wait_port_cycles(port, 4);
      line_checks[port] = 1;
      model.rate_switch_end(port, $realtime);
      apb_write(port_addr(port, PORT_CTRL), 32'h3);
    end else begin
      rate_10g[port] = 0;
      line_checks[port] = 1;
      apb_write(port_addr(port, PORT_CTRL), 32'h1);
    end
  endtask

  task automatic pause_line(int port);
    traffic[port].active = 0;
    wait (!rx_busy[port]);
  endtask

  // rate switch of an enabled port whose line is paused
  task automatic switch_rate(int port, bit rate);
    switch_rate_begin(port, rate);
    switch_rate_end(port, rate);
  endtask

  task automatic switch_rate_begin(int port, bit rate);
    line_checks[port] = 0;
    model.rate_switch_begin(port, $realtime);
    rate_10g[port] = rate;
    apb_write(port_addr(port, PORT_CTRL), {30'd0, rate, 1'b1});
  endtask

  task automatic switch_rate_end(int port, bit rate);
    wait_clock_status(port, rate);
    wait_port_cycles(port, 4);
    line_checks[port] = 1;
    model.rate_switch_end(port, $realtime + 36.0 * port_period(port));
  endtask

  // resets

  task automatic power_on(realtime core_length, realtime apb_length, realtime line_length);
    #(0.2);
    core_rst_n = 0;
    presetn = 0;
    for (int port = 0; port < PORTS; port++)
      line_rst_n[port] = 0;
    fork
      begin
        #(core_length);
        core_rst_n = 1;
      end
      begin
        #(apb_length);
        presetn = 1;
      end
      begin
        #(line_length);
        for (int port = 0; port < PORTS; port++)
          line_rst_n[port] = 1;
      end
    join
    model.core_reset_release($realtime, 0.0);
    for (int port = 0; port < PORTS; port++)
      line_checks[port] = 1;
    #(20.0);
    bench_live = 1;
  endtask

  task automatic line_reset(int port, realtime length, bit frame_after, bit apb_after, bit wait_open = 1);
    realtime released;
    logic [31:0] status;
    model.line_reset_assert(port, $realtime);
    line_rst_n[port] = 0;
    #(length);
    line_rst_n[port] = 1;
    released = $realtime;
    model.line_reset_release(port, released, 36.0 * port_period(port), released + 2000.0);
    if (frame_after)
      start_now[port] = 1;
    if (apb_after)
      read_reg(port_addr(port, PORT_CTRL), status);
    if (wait_open)
      wait_egress_open(port, released);
  endtask

  task automatic wait_egress_open(int port, realtime released);
    logic [31:0] status;
    forever begin
      read_reg(port_addr(port, PORT_STATUS), status);
      if (status[0])
        model.fail("RESET", $sformatf("PORT_STATUS %0d shows the line reset held after release", port));
      if (status[1]) begin
        model.egress_reopened(port, $realtime);
        $display("bench: egress %0d open again %0.1f ns after its line reset ended", port, $realtime - released);
        break;
      end
      if ($realtime - released > 3000.0) begin
        model.fail("DR-15", $sformatf("egress %0d still closed 3 us after its line reset", port));
        break;
      end
    end
  endtask

  task automatic core_reset_assert();
    model.core_reset_assert($realtime);
    core_rst_n = 0;
    for (int port = 0; port < PORTS; port++) begin
      if (rate_10g[port]) begin
        line_checks[port] = 0;
        rate_10g[port] = 0;
      end
    end
  endtask

  task automatic core_reset_release(bit frame_after, int frame_port, bit apb_after);
    logic [31:0] value;
    core_rst_n = 1;
    model.core_reset_release($realtime, 0.0);
    forget_counters();
    if (frame_after)
      start_now[frame_port] = 1;
    if (apb_after) begin
      read_reg(port_addr(5, PORT_CTRL), value);
      read_reg(port_addr(0, RX_FRAMES), value);
    end
  endtask

  // after a core reset the traffic configuration is back at its reset values
  task automatic restore_ports(int cal_last_values[PORTS], bit rates[PORTS], int limits[PORTS]);
    for (int port = 0; port < PORTS; port++) begin
      apb_write(port_addr(port, CAL_LAST), cal_last_values[port]);
      if (limits[port] != SLOT_LIMIT_DEFAULT)
        apb_write(port_addr(port, SLOT_LIMIT), limits[port]);
    end
    for (int port = 0; port < PORTS; port++) begin
      if (rates[port]) begin
        pause_line(port);
        enable_port(port, 1);
        traffic[port].active = 1;
      end else begin
        enable_port(port, 0);
      end
    end
    model.core_window_end($realtime + 200.0);
  endtask

  // waits for word w of a frame on the port, then a fraction of a port cycle
  task automatic wait_word_offset(int port, int word, int eighths);
    realtime give_up;
    give_up = $realtime + 2000.0;
    forever begin
      wait_port_cycles(port, 1);
      if (word_index[port] == word && rx_busy[port])
        break;
      if ($realtime > give_up)
        break;
    end
    #(port_period(port) * eighths / 8.0);
  endtask

  // traffic

  task automatic stop_all_traffic();
    for (int port = 0; port < PORTS; port++)
      traffic[port].active = 0;
    for (int port = 0; port < PORTS; port++)
      wait (!rx_busy[port]);
  endtask

  // waits until every frame that has to leave has left and the lines are quiet
  task automatic drain(realtime limit);
    realtime give_up;
    int delivered_before;
    int quiet_since;
    stop_all_traffic();
    for (int port = 0; port < PORTS; port++)
      traffic[port].ready_hold_low = 0;
    give_up = $realtime + limit;
    delivered_before = total_delivered();
    while ($realtime < give_up) begin
      #(200.0);
      if (model.outstanding() == 0 && total_delivered() == delivered_before)
        break;
      delivered_before = total_delivered();
    end
    #(400.0);
  endtask

  function automatic int total_delivered();
    int count;
    count = 0;
    for (int port = 0; port < PORTS; port++)
      count += model.data_seen[port];
    return count;
  endfunction

  function automatic void reset_traffic();
    for (int port = 0; port < PORTS; port++) begin
      traffic[port] = new();
    end
  endfunction

  // a further part of the same run starts from power-on, after a core reset
  // that drops whatever the last part left held
  task automatic next_part();
    drain(4000.0);
    core_reset_assert();
    reset_traffic();
    for (int port = 0; port < PORTS; port++)
      start_now[port] = 0;
    forget_counters();
  endtask

  // checks at the end of a run

  task automatic check_identity();
    logic [31:0] value;
    read_reg(ADDR_ID, value);
    read_reg(ADDR_INFO, value);
    $display("bench: INFO %08h, crossing depth %0d, %0d credits per port", value, value[7:0], value[15:8]);
  endtask

  // every idle OSU on a line is a calendar idle or an underrun
  task automatic read_idle_counters(int port, output int total, output int seen_before, output int seen_after);
    logic [31:0] idles;
    logic [31:0] underruns;
    seen_before = model.idles_seen[port];
    read_reg(port_addr(port, TX_IDLES), idles);
    read_reg(port_addr(port, TX_UNDERRUNS), underruns);
    seen_after = model.idles_seen[port];
    total = int'(idles + underruns);
  endtask

  // every counter in runs that drop frames on purpose, otherwise the frame and idle counts and QUEUED
  task automatic check_all_counters(bit every_counter);
    logic [31:0] value;
    int total [PORTS];
    int start_count [PORTS];
    int end_count [PORTS];
    int total_end;
    int seen_before_end;
    int seen_after_end;
    int slack;

    // a run that has failed already reads everything, for the diagnosis
    if (model.error_count > 0)
      every_counter = 1;
    $display("bench: lines drained at %0.1f ns, reading the counters", $realtime);
    for (int port = 0; port < PORTS; port++)
      read_idle_counters(port, total[port], start_count[port], end_count[port]);

    for (int port = 0; port < PORTS; port++) begin
      for (int offset = RX_FRAMES; offset <= TX_FRAMES; offset += 4) begin
        if (every_counter || offset == RX_FRAMES || offset == TX_FRAMES)
          read_reg(port_addr(port, offset), value);
      end
      read_reg(port_addr(port, QUEUED), value);
      if (value[8:0] != 0)
        model.fail("COUNT", $sformatf("QUEUED %0d reads %0d after the lines drained", port, value[8:0]));
      if (every_counter) begin
        read_reg(port_addr(port, PORT_STATUS), value);
        if (value[0] || !value[1] || value[2] != rate_10g[port])
          model.fail("APB", $sformatf("PORT_STATUS %0d reads %0h at the end, expected open at %s", port, value[2:0], rate_10g[port] ? "10G" : "100G"));
      end
    end

    // a port whose line went unwatched (rate change) is compared over the end of the run only
    for (int port = 0; port < PORTS; port++) begin
      slack = 4 + 3 * model.egress_resets[port] + model.cuts_seen[port];
      if (!model.blind[port]) begin
        if (total[port] < start_count[port] - 2 || total[port] > end_count[port] + slack)
          model.fail("COUNT", $sformatf("port %0d: TX_IDLES + TX_UNDERRUNS is %0d against %0d to %0d idle OSUs seen", port, total[port], start_count[port], end_count[port]));
        continue;
      end
      read_idle_counters(port, total_end, seen_before_end, seen_after_end);
      if (total_end - total[port] < seen_before_end - end_count[port] - 2 || total_end - total[port] > seen_after_end - start_count[port] + 4)
        model.fail("COUNT", $sformatf("port %0d: TX_IDLES + TX_UNDERRUNS rose by %0d while %0d to %0d idle OSUs were seen", port, total_end - total[port], seen_before_end - end_count[port], seen_after_end - start_count[port]));
    end
  endtask

  task automatic finish_run();
    model.final_frame_checks();
    $display("bench: %0d APB accesses taking %0.1f us, %0d frames offered, %0d data frames seen leaving", apb_count, apb_time / 1000.0, model.frames.size(), total_delivered());
    if (model.error_count > 0) begin
      foreach (model.errors_by_tag[tag])
        $display("bench: %0d failures of check %s", model.errors_by_tag[tag], tag);
      $display("BENCH FAIL %s: %0d errors", test_name, model.error_count);
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  endtask

  function automatic void check_crc_vectors();
    logic [127:0] word;
    word = '0;
    word[127:72] = 56'h31_3233_3435_3637;
    if (hcrc(word) != 8'h78)
      model.fail("BENCH", $sformatf("header CRC of 31323334353637 is %02h, expected 78", hcrc(word)));
    word[127:72] = 56'h10_00A5_1234_5678;
    if (hcrc(word) != 8'hD1)
      model.fail("BENCH", $sformatf("header CRC of 1000A512345678 is %02h, expected D1", hcrc(word)));
  endfunction

  // runs
  function automatic void set_tpns(int port, int tpns[$]);
    traffic[port].tpns = tpns;
    traffic[port].tpn_index = 0;
  endfunction

  task automatic wait_queued(int port, int target, realtime limit, output int reached);
    logic [31:0] value;
    realtime give_up;
    give_up = $realtime + limit;
    reached = 0;
    while ($realtime < give_up) begin
      read_reg(port_addr(port, QUEUED), value);
      reached = int'(value[8:0]);
      if (reached >= target)
        break;
    end
  endtask

  task automatic read_underruns(output int values[PORTS]);
    logic [31:0] value;
    for (int port = 0; port < PORTS; port++) begin
      read_reg(port_addr(port, TX_UNDERRUNS), value);
      values[port] = int'(value);
    end
  endtask

  task automatic read_ingress_counts(output int frames[PORTS], output int drops[PORTS], output int aborts[PORTS]);
    logic [31:0] value;
    for (int port = 0; port < PORTS; port++) begin
      read_reg(port_addr(port, RX_FRAMES), value);
      frames[port] = int'(value);
      read_reg(port_addr(port, RX_FULL_DROPS), value);
      drops[port] = int'(value);
      read_reg(port_addr(port, ABORTS), value);
      aborts[port] = int'(value);
    end
  endtask

  task automatic wait_scripts();
    realtime give_up;
    bit busy;
    give_up = $realtime + 5000.0;
    do begin
      #(10.0);
      busy = 0;
      for (int port = 0; port < PORTS; port++) begin
        if (traffic[port].script_kinds.size() > 0 || rx_busy[port])
          busy = 1;
      end
    end while (busy && $realtime < give_up);
    if (busy)
      model.fail("BENCH", "the lines did not finish their frame scripts within 5 us");
  endtask

  // line resets of minimum length on several ports at once, each waiting for its egress to open
  int resets_done;

  task automatic line_reset_ports(int first, int last);
    resets_done = 0;
    for (int port = first; port <= last; port++) begin
      fork
        automatic int index = port;
        begin
          line_reset(index, 40.0, 0, 0);
          resets_done++;
        end
      join_none
    end
    while (resets_done < last - first + 1)
      #(10.0);
  endtask

  // sustained load, the figure and the activity for power
  task automatic run_workload();
    int queues[$];
    int start_count[PORTS];
    int end_count[PORTS];
    int worst_port;
    int measured_frames;
    real figure;
    realtime warm_end;

    if (!$value$plusargs("frames=%d", measured_frames))
      measured_frames = 240;
    model.findings = "DR-1 DR-2 DR-4";
    power_on(60.0, 60.0, 60.0);
    check_identity();

    for (int port = 0; port < PORTS; port++) begin
      int egress;
      egress = (port + 3) % PORTS;
      set_conn(port, 16 + port, 1, egress, port, 100 + port);
      set_conn(port, 32 + port, 1, egress, 8 + port, 120 + port);
      queues = '{port, 8 + port};
      set_calendar(egress, queues);
    end
    for (int port = 0; port < PORTS; port++)
      enable_port(port, 0);

    warm_end = $realtime + 40 * 13.74;
    model.measure_from = warm_end;
    model.measure_to = warm_end + measured_frames * 13.74;
    for (int port = 0; port < PORTS; port++) begin
      set_tpns(port, '{16 + port, 32 + port});
      traffic[port].active = 1;
    end

    #(warm_end - $realtime);
    read_underruns(start_count);
    for (int port = 0; port < PORTS; port++)
      model.strict_from[port] = $realtime;

    // counters read while they count
    for (int port = 0; $realtime < model.measure_to - 300.0; port = (port + 1) % PORTS) begin
      logic [31:0] value;
      read_reg(port_addr(port, RX_FRAMES), value);
      read_reg(port_addr((port + 3) % PORTS, TX_FRAMES), value);
    end
    if ($realtime < model.measure_to)
      #(model.measure_to - $realtime);
    for (int port = 0; port < PORTS; port++)
      model.strict_to[port] = $realtime;
    read_underruns(end_count);
    for (int port = 0; port < PORTS; port++) begin
      if (end_count[port] != start_count[port])
        model.fail("DR-2", $sformatf("TX_UNDERRUNS of port %0d rose from %0d to %0d after warm-up", port, start_count[port], end_count[port]));
    end

    drain(4000.0);
    figure = model.port_cycles_per_frame(worst_port);
    $display("FIGURE port_cycles_per_frame %0.3f", figure);
    $display("FIGURE workload_from_ns %0.1f", model.measure_from);
    $display("FIGURE workload_to_ns %0.1f", model.measure_to);
    $display("bench: worst ingress port %0d", worst_port);
    if (figure > 12.0)
      model.fail("DR-2", $sformatf("%0.3f port cycles per frame on port %0d, more than 12", figure, worst_port));
    check_all_counters(0);
  endtask

  // every calendar names ingress i's queue at position i and every ingress sends frame k to egress k mod 8
  task automatic run_align();
    int queues[$];
    int start_count[PORTS];
    int end_count[PORTS];
    int run_frames;
    realtime warm_end;
    realtime run_end;

    if (!$value$plusargs("frames=%d", run_frames))
      run_frames = 120;
    model.findings = "DR-4 DR-12";
    power_on(60.0, 60.0, 60.0);
    check_identity();

    for (int port = 0; port < PORTS; port++)
      for (int egress = 0; egress < PORTS; egress++)
        set_conn(port, 64 + egress, 1, egress, port, 8 * port + egress);
    queues = '{0, 1, 2, 3, 4, 5, 6, 7};
    for (int egress = 0; egress < PORTS; egress++)
      set_calendar(egress, queues);
    for (int port = 0; port < PORTS; port++)
      enable_port(port, 0);

    for (int port = 0; port < PORTS; port++)
      set_tpns(port, '{64, 65, 66, 67, 68, 69, 70, 71});
    for (int port = 0; port < PORTS; port++)
      traffic[port].active = 1;
    warm_end = $realtime + 64 * 13.74;
    run_end = warm_end + run_frames * 13.74;

    #(warm_end - $realtime);
    read_underruns(start_count);
    for (int port = 0; port < PORTS; port++)
      model.strict_from[port] = $realtime;
    #(run_end - $realtime);
    for (int port = 0; port < PORTS; port++)
      model.strict_to[port] = $realtime;
    read_underruns(end_count);
    for (int port = 0; port < PORTS; port++) begin
      if (end_count[port] != start_count[port])
        model.fail("DR-12", $sformatf("TX_UNDERRUNS of port %0d rose from %0d to %0d after warm-up", port, start_count[port], end_count[port]));
    end
    fill_and_sweep();
    drain(4000.0);
    check_all_counters(0);
  endtask

  // The eight default slot limits fit in the buffer together, so every egress
  // must reach its limit while all are held. The upper four are then swept by
  // line resets of minimum length, with frames in nine queues each (queue 255
  // among them) and slots spread over the whole buffer, while the lower four
  // drain and compete with the sweeps for the link memories.
  task automatic fill_and_sweep();
    int reached;
    logic [31:0] value;
    for (int port = 0; port < PORTS; port++) begin
      model.may_fill[port] = 1;
      traffic[port].ready_hold_low = 1;
    end
    for (int egress = 4; egress < PORTS; egress++)
      set_conn(egress, 64 + egress, 1, egress, 255, 8 * egress + egress);
    for (int port = 0; port < PORTS; port++) begin
      wait_queued(port, SLOT_LIMIT_DEFAULT, 3000.0, reached);
      if (reached < SLOT_LIMIT_DEFAULT)
        model.fail("DR-3", $sformatf("egress %0d reached only %0d of its %0d slots while every egress was held", port, reached, SLOT_LIMIT_DEFAULT));
    end
    $display("bench: every egress holds its slot limit at %0.1f ns", $realtime);
    stop_all_traffic();
    #(200.0);

    for (int port = 0; port < 4; port++)
      traffic[port].ready_hold_low = 0;
    line_reset_ports(4, PORTS - 1);
    for (int port = 4; port < PORTS; port++) begin
      read_reg(port_addr(port, QUEUED), value);
      if (value[8:0] != 0)
        model.fail("DR-15", $sformatf("egress %0d holds %0d frames after its sweep, with no traffic", port, value[8:0]));
    end
    for (int port = 0; port < PORTS; port++) begin
      model.may_fill[port] = 0;
      traffic[port].ready_hold_low = 0;
    end
  endtask

  task automatic apb_register_checks();
    logic [31:0] value;
    logic [31:0] entry;
    bit abandoned;

    // address bits [1:0] are ignored
    read_reg(16'h0003, value);

    // unmapped, read-only and strobed table writes end with an error and change nothing
    apb_read(16'h0008, value, abandoned);
    apb_read(port_addr(2, 'h38), value, abandoned);
    apb_read(16'h3FFC, value, abandoned);
    apb_read(16'h8000, value, abandoned);
    apb_write(16'h0008, 32'hFFFF_FFFF);
    apb_write(16'h8004, 32'h1234_5678);
    apb_write(ADDR_ID, 32'h0);
    apb_write(ADDR_INFO, 32'h0);
    apb_write(port_addr(1, RX_FRAMES), 32'h0);
    apb_write(port_addr(3, PORT_STATUS), 32'hF);
    apb_write(port_addr(6, QUEUED), 32'h1FF);
    read_reg(ADDR_ID, value);

    entry = conn_entry(1, 3, 77, 201) | 32'h4AB0_0000;
    apb_write(conn_addr(6, 250), entry);
    apb_write(conn_addr(6, 250), 32'h0, 4'b0111);
    read_reg(conn_addr(6, 250), value);
    apb_write(cal_addr(5, 200), 32'hFFFF_FE12);
    apb_write(cal_addr(5, 200), 32'h0, 4'b1110);
    read_reg(cal_addr(5, 200), value);

    // every bit of a table entry is kept
    for (int port = 1; port < PORTS; port += 2) begin
      apb_write(conn_addr(port, 240 + port), 32'(bench_rng.next()));
      apb_write(cal_addr(port - 1, 100 + port), 32'(bench_rng.next()));
    end
    for (int port = 1; port < PORTS; port += 2) begin
      read_reg(conn_addr(port, 240 + port), value);
      read_reg(cal_addr(port - 1, 100 + port), value);
    end

    // byte strobes on registers
    apb_write(port_addr(6, SLOT_LIMIT), 32'h0000_01FF, 4'b0001);
    read_reg(port_addr(6, SLOT_LIMIT), value);
    apb_write(port_addr(6, SLOT_LIMIT), 32'h0000_0100, 4'b0010);
    read_reg(port_addr(6, SLOT_LIMIT), value);
    apb_write(port_addr(6, SLOT_LIMIT), SLOT_LIMIT_DEFAULT);
    apb_write(port_addr(2, PORT_CTRL), 32'h0, 4'b1110);
    read_reg(port_addr(2, PORT_CTRL), value);
    apb_write(port_addr(1, CAL_LAST), 32'h0, 4'b0000);
    read_reg(port_addr(1, CAL_LAST), value);
  endtask

  // rates, errors, misses, idles, calendar and table changes under traffic, counters, latency
  task automatic run_mixed();
    int queues[$];
    int burst_start;
    real latency_min;
    real latency_max;
    real latency_bound;

    power_on(60.0, 60.0, 60.0);
    check_identity();

    for (int port = 0; port < PORTS; port++) begin
      set_conn(port, 10 + port, 1, (port + 1) % PORTS, 1, 200 + port);
      set_conn(port, 20 + port, 1, (port + 5) % PORTS, 2, 210 + port);
      apb_write(conn_addr(port, 30 + port), 32'(bench_rng.next()) & 32'h7FFF_FFFF);
    end
    queues = '{1, -1, 2, 7};
    for (int egress = 0; egress < PORTS; egress++)
      set_calendar(egress, queues);
    for (int port = 0; port < PORTS; port++)
      enable_port(port, port >= 4);

    for (int port = 0; port < PORTS; port++) begin
      set_tpns(port, '{10 + port, 20 + port});
      traffic[port].tpn_random = 1;
      traffic[port].miss_tpns = '{30 + port};
      traffic[port].valid_per_mille = 850;
      traffic[port].crc_error_per_mille = 80;
      traffic[port].idle_per_mille = 60;
      traffic[port].odd_type_per_mille = 40;
      traffic[port].miss_per_mille = 70;
      traffic[port].truncate_per_mille = 50;
      traffic[port].stray_per_mille = 50;
      if (port < 4)
        traffic[port].set_load(6, 100);
      else
        traffic[port].set_load(40, 10);
      traffic[port].active = 1;
    end
    #(600.0);

    apb_register_checks();

    // port 0 sends a burst on one TPN while its entry moves from egress 1 to egress 2
    begin
      osux_traffic saved;
      saved = traffic[0];
      traffic[0] = new();
      set_tpns(0, '{10});
      traffic[0].frames_left = 40;
      traffic[0].active = 1;
      burst_start = frames_started[0];
      wait (frames_started[0] >= burst_start + 15);
      apb_write(conn_addr(0, 10), conn_entry(1, 2, 1, 222));
      while (traffic[0].frames_left != 0 || rx_busy[0])
        #(10.0);
      traffic[0] = saved;
    end

    // calendar entries and CAL_LAST change while the walk runs
    apb_write(cal_addr(3, 1), cal_entry(1, 2));
    apb_write(cal_addr(5, 3), cal_entry(1, 1));
    #(300.0);
    apb_write(cal_addr(3, 4), cal_entry(1, 1));
    apb_write(cal_addr(3, 5), cal_entry(0, 0));
    apb_write(port_addr(3, CAL_LAST), 5);
    #(500.0);
    apb_write(port_addr(3, CAL_LAST), 3);

    // counters while they count
    for (int round = 0; round < 1; round++) begin
      for (int index = 0; index < 2; index++) begin
        logic [31:0] value;
        int port;
        port = index == 0 ? 0 : 6;
        read_reg(port_addr(port, RX_FRAMES), value);
        read_reg(port_addr(port, RX_CRC_ERRORS), value);
        read_reg(port_addr(port, LOOKUP_MISSES), value);
        read_reg(port_addr(port, TX_FRAMES), value);
      end
      #(300.0);
    end

    drain(6000.0);

    // first-word latency of single frames through an idle switch, egress 2 serving queue 1 at every position
    queues = '{1};
    set_calendar(2, queues);
    reset_traffic();
    set_tpns(1, '{11});
    latency_min = 1.0e9;
    latency_max = 0.0;
    for (int trial = 0; trial < 4; trial++) begin
      osux_frame frame;
      int started;
      realtime give_up;
      started = frames_started[1];
      traffic[1].frames_left = 1;
      traffic[1].active = 1;
      wait (frames_started[1] > started);
      frame = model.frames[model.frames.size() - 1];
      give_up = $realtime + 2000.0;
      while (!frame.delivered && $realtime < give_up)
        #(5.0);
      traffic[1].active = 0;
      if (!frame.delivered) begin
        model.fail("LATENCY", "a single frame through an idle switch did not leave within 2 us");
        break;
      end
      if (frame.tx_time - frame.sof_time < latency_min)
        latency_min = frame.tx_time - frame.sof_time;
      if (frame.tx_time - frame.sof_time > latency_max)
        latency_max = frame.tx_time - frame.sof_time;
      #(40.0 + bench_rng.below(400) * 0.37);
    end
    // the frame on the line, at most three OSUs committed ahead of it, and the ingress and egress pipelines
    latency_bound = 12 * 1.1448 + 3 * 13.74 + 40 * core_period;
    $display("FIGURE isolated_latency_min_ns %0.2f", latency_min);
    $display("FIGURE isolated_latency_max_ns %0.2f", latency_max);
    if (latency_max > latency_bound)
      model.fail("LATENCY", $sformatf("sof to sof latency %0.2f ns through an idle switch, bound %0.2f ns", latency_max, latency_bound));

    drain(2000.0);
    cut_checks();
    drain(2000.0);
    check_all_counters(1);
  endtask

  // Every frame accepted at word 0 reaches the top and a cut one ends with an
  // abort, also when it is cut right after word 0 or by a frame that is not
  // accepted. The short frames are not counted per frame elsewhere, because a
  // run of them at 100G may be dropped at word 0, so they are counted here by
  // totals.
  task automatic cut_checks();
    int frames_before[PORTS];
    int drops_before[PORTS];
    int aborts_before[PORTS];
    int frames_after[PORTS];
    int drops_after[PORTS];
    int aborts_after[PORTS];
    int gap;
    int data_frames;
    logic [31:0] value;

    reset_traffic();
    for (int port = 0; port < PORTS; port++)
      set_tpns(port, '{10 + port});
    read_ingress_counts(frames_before, drops_before, aborts_before);
    data_frames = 15;
    for (int port = 0; port < PORTS; port++) begin
      gap = rate_10g[port] ? 16 : 150;
      traffic[port].add_frame(KIND_DATA, 1, 0);
      traffic[port].add_frame(KIND_IDLE, FRAME_WORDS, gap);
      for (int index = 0; index < 12; index++)
        traffic[port].add_frame(KIND_DATA, 1, index == 11 ? gap : 0);
      traffic[port].add_frame(KIND_DATA, FRAME_WORDS, gap);
      traffic[port].add_frame(KIND_DATA, 5, 0);
      traffic[port].add_frame(KIND_CRC_ERROR, FRAME_WORDS, gap);
    end
    wait_scripts();
    #(300.0);
    read_ingress_counts(frames_after, drops_after, aborts_after);
    for (int port = 0; port < PORTS; port++) begin
      int accepted;
      accepted = frames_after[port] - frames_before[port];
      $display("bench: port %0d: %0d of %0d data frames reached the top, %0d dropped at word 0, %0d aborts", port, accepted, data_frames, drops_after[port] - drops_before[port], aborts_after[port] - aborts_before[port]);
      if (accepted + drops_after[port] - drops_before[port] != data_frames)
        model.fail("CUT", $sformatf("port %0d: RX_FRAMES rose by %0d and RX_FULL_DROPS by %0d for %0d data frames", port, accepted, drops_after[port] - drops_before[port], data_frames));
      if (aborts_after[port] - aborts_before[port] != accepted - 1)
        model.fail("CUT", $sformatf("port %0d: ABORTS rose by %0d for %0d cut frames that reached the top", port, aborts_after[port] - aborts_before[port], accepted - 1));
    end

    // a whole frame last, so that the line reset finds no frame open
    for (int port = 0; port < PORTS; port++)
      traffic[port].add_frame(KIND_DATA, FRAME_WORDS, rate_10g[port] ? 16 : 150);
    wait_scripts();
    #(300.0);
    for (int port = 0; port < PORTS; port++) begin
      read_reg(port_addr(port, ABORTS), value);
      aborts_before[port] = int'(value);
    end
    line_reset_ports(0, PORTS - 1);
    for (int port = 0; port < PORTS; port++) begin
      read_reg(port_addr(port, ABORTS), value);
      if (int'(value) != aborts_before[port])
        model.fail("CUT", $sformatf("port %0d: ABORTS went from %0d to %0d over a line reset of a quiet line", port, aborts_before[port], value));
    end
  endtask

  // oversubscribed egress, egress held in line reset, slow egress ports at their limits
  task automatic run_oversub();
    int queues[$];
    int reached;
    int slow_limit;

    if (!$value$plusargs("slow_limit=%d", slow_limit))
      slow_limit = 24;
    model.findings = "DR-3 DR-14";
    power_on(60.0, 60.0, 60.0);
    check_identity();

    set_conn(0, 1, 1, 2, 0, 50);
    set_conn(1, 1, 1, 2, 0, 51);
    set_conn(2, 1, 1, 3, 0, 52);
    set_conn(3, 1, 1, 1, 0, 53);
    for (int port = 4; port < PORTS; port++)
      set_conn(port, 1, 1, 4 + (port - 3) % 4, 0, 50 + port);
    for (int port = 0; port < 4; port++) begin
      set_conn(port, 2, 1, 4 + port, 0, 60 + port);
      set_conn(port, 3, 1, (port + 1) % 4, 0, 70 + port);
    end
    for (int port = 4; port < PORTS; port++)
      set_conn(port, 2, 1, port - 4, 0, 80 + port);
    queues = '{0};
    for (int egress = 0; egress < PORTS; egress++)
      set_calendar(egress, queues);
    for (int port = 0; port < PORTS; port++)
      enable_port(port, port >= 4);

    // ports 0 and 1 at 100G into egress 2
    model.may_fill[2] = 1;
    for (int port = 0; port < PORTS; port++) begin
      set_tpns(port, '{1});
      traffic[port].active = 1;
    end
    wait_queued(2, SLOT_LIMIT_DEFAULT, 3000.0, reached);
    $display("bench: egress 2 holds %0d frames under two 100G ports", reached);
    if (reached < SLOT_LIMIT_DEFAULT)
      model.fail("DR-3", $sformatf("egress 2 reached only %0d of its %0d slots under two 100G ports", reached, SLOT_LIMIT_DEFAULT));
    #(300.0);
    pause_line(0);
    pause_line(1);
    model.may_fill[2] = 0;

    // egress 3 held in line reset while port 2 keeps sending to it
    line_reset(3, 800.0, 1, 1);
    #(600.0);

    // four 10G egress ports at their slot limits while the others run
    for (int port = 4; port < PORTS; port++) begin
      model.may_fill[port] = 1;
      if (slow_limit != SLOT_LIMIT_DEFAULT)
        apb_write(port_addr(port, SLOT_LIMIT), slow_limit);
    end
    for (int port = 0; port < 4; port++) begin
      set_tpns(port, '{2, 3});
      traffic[port].active = 1;
    end
    for (int port = 4; port < PORTS; port++)
      set_tpns(port, '{2});
    for (int port = 4; port < PORTS; port++) begin
      wait_queued(port, slow_limit, 4000.0, reached);
      if (reached < slow_limit)
        model.fail("DR-14", $sformatf("egress %0d reached only %0d of its %0d slots", port, reached, slow_limit));
    end
    #(800.0);
    stop_all_traffic();
    for (int port = 4; port < PORTS; port++)
      model.may_fill[port] = 0;
    drain(12000.0);
    check_all_counters(1);
  endtask

  // tx_ready low in a pseudo-random pattern on every egress port under eight-port load
  task automatic run_throttle();
    int queues[$];
    int run_ns;
    if (!$value$plusargs("run_ns=%d", run_ns))
      run_ns = 4000;
    model.findings = "DR-1";
    power_on(60.0, 60.0, 60.0);
    check_identity();
    queues = '{3};
    for (int port = 0; port < PORTS; port++) begin
      set_conn(port, 5, 1, (port + 2) % PORTS, 3, 90 + port);
      set_calendar(port, queues);
    end
    for (int port = 0; port < PORTS; port++)
      enable_port(port, 0);
    for (int port = 0; port < PORTS; port++) begin
      set_tpns(port, '{5});
      traffic[port].set_load(70, 4);
      traffic[port].ready_low_start_per_mille = port < 4 ? 20 : 8;
      traffic[port].ready_low_max = port < 4 ? 24 : 40;
      traffic[port].active = 1;
    end
    for (int round = 0; round < run_ns / 1000; round++) begin
      #(1000.0);
      for (int port = 0; port < PORTS; port++) begin
        logic [31:0] value;
        read_reg(port_addr(port, QUEUED), value);
      end
    end
    drain(4000.0);
    check_all_counters(0);
  endtask

  // one queue dequeued while a frame is enqueued, two ports feeding one queue, a sweep under load
  task automatic run_queue();
    int queues[$];
    int run_ns;
    if (!$value$plusargs("run_ns=%d", run_ns))
      run_ns = 3000;
    model.findings = "DR-7 DR-15";
    power_on(60.0, 60.0, 60.0);
    check_identity();

    // one port into a queue that the calendar serves at every position, gaps swept over a frame time
    set_conn(0, 7, 1, 2, 9, 33);
    queues = '{9};
    set_calendar(2, queues);

    // two ports into one queue, each frame with its own new TPN
    set_conn(3, 7, 1, 5, 20, 34);
    set_conn(4, 7, 1, 5, 20, 35);
    set_conn(4, 8, 1, 5, 20, 39);
    queues = '{20};
    set_calendar(5, queues);

    // two queues that hold several frames while their egress is throttled
    set_conn(6, 7, 1, 7, 30, 36);
    set_conn(6, 8, 1, 7, 30, 37);
    set_conn(1, 7, 1, 7, 31, 38);
    queues = '{30, 30, 30, 30, 31};
    set_calendar(7, queues);
    set_conn(7, 7, 1, 0, 40, 41);
    queues = '{40};
    set_calendar(0, queues);

    for (int port = 0; port < PORTS; port++)
      enable_port(port, 0);
    set_tpns(0, '{7});
    traffic[0].gap_sweep = 31;
    set_tpns(3, '{7});
    traffic[3].set_load(45, 8);
    set_tpns(4, '{7, 8});
    traffic[4].set_load(45, 8);
    set_tpns(6, '{7, 8, 8});
    traffic[6].set_load(50, 6);
    set_tpns(1, '{7});
    traffic[1].set_load(8, 60);
    set_tpns(7, '{7});
    traffic[7].set_load(20, 10);
    traffic[7].ready_low_start_per_mille = 20;
    traffic[7].ready_low_max = 24;
    for (int port = 0; port < PORTS; port++)
      traffic[port].active = traffic[port].tpns.size() > 0;
    #(run_ns * 1.0);

    // the sweep frees frames in two queues, and a second reset lands during the sweep
    line_reset(7, 40.0, 0, 0, 0);
    #(200.0);
    line_reset(7, 40.0, 1, 1);
    #(1000.0);
    drain(4000.0);
    check_all_counters(0);
    if ($value$plusargs("scan_ns=%f", scan_period)) begin
      scan_clock_check();
      scan_exit();
    end
  endtask

  // scan mode

  real scan_period;
  bit scan_watch;
  realtime scan_rise_time;
  int scan_moves [PORTS];

  // In scan mode every flop is on scan_clk, so a line output may move only at
  // a rising edge of scan_clk, never at an edge of the line clocks, which keep
  // running. The switch to scan mode is made at the end of the run.
  task automatic scan_clock_check();
    bench_live = 0;
    scan_en = 0;
    scan_mode = 1;
    for (int port = 0; port < PORTS; port++)
      scan_moves[port] = 0;
    for (int cycle = 0; cycle < 40; cycle++) begin
      #(scan_period / 2.0);
      scan_clk = 1;
      scan_rise_time = $realtime;
      if (cycle == 4)
        scan_watch = 1;
      #(scan_period / 2.0);
      scan_clk = 0;
    end
    scan_watch = 0;
    for (int port = 0; port < PORTS; port++) begin
      if (scan_moves[port] == 0)
        model.fail("SCAN", $sformatf("tx%0d did not move in 36 scan_clk cycles, so its clock was not seen", port));
    end
  endtask

  // Every reset is asserted in scan mode, and scan_mode and scan_en fall 20 ns
  // later while the rate clocks, core_clk and pclk run. The fall comes 188 ps
  // after a rise of scan_clk, so every port whose rate clock is low then sees
  // a short high phase, and the multiplexers' assertions must let it pass.
  task automatic scan_exit();
    fork
      while (scan_mode) begin
        #(scan_period / 2.0);
        scan_clk = ~scan_clk;
        if (scan_clk)
          scan_rise_time = $realtime;
      end
    join_none
    @(posedge scan_clk);
    #($ceil(20.0 / scan_period) * scan_period - 20.0 + 0.188);

    model.core_reset_assert($realtime);
    core_rst_n = 0;
    presetn = 0;
    for (int port = 0; port < PORTS; port++)
      line_rst_n[port] = 0;
    scan_en = 1;
    #(20.0);
    $display("bench: scan_mode and scan_en fall at %0.3f ns, %0.3f ns after the last rise of scan_clk", $realtime, $realtime - scan_rise_time);
    scan_mode = 0;
    scan_en = 0;

    #(60.0);
    core_rst_n = 1;
    presetn = 1;
    for (int port = 0; port < PORTS; port++)
      line_rst_n[port] = 1;
    model.core_reset_release($realtime, 0.0);
    forget_counters();
    #(200.0);
    check_identity();
  endtask

  for (genvar n = 0; n < PORTS; n++) begin : g_scan_watch
    always @(tx_data[n] or tx_sof[n] or tx_valid[n]) begin
      if (scan_watch) begin
        scan_moves[n]++;
        if ($realtime - scan_rise_time > 0.05)
          model.fail("SCAN", $sformatf("tx%0d moved %0.3f ns after the last scan_clk rise, in scan mode", n, $realtime - scan_rise_time));
      end
    end
  end

  // rings inside each rate group, the last slow_ports ports at 10G, and a little traffic across them
  task automatic setup_rings(input int slow_ports, output int cal_last_values[PORTS], output bit rates[PORTS], output int limits[PORTS]);
    int queues[$];
    int cross_list[$];
    int fast_ports;
    int cross_every;
    fast_ports = PORTS - slow_ports;
    for (int port = 0; port < PORTS; port++) begin
      if (port < fast_ports) begin
        set_conn(port, 9, 1, (port + 1) % fast_ports, 4, 160 + port);
        set_conn(port, 12, 1, fast_ports + port % slow_ports, 5, 170 + port);
      end else begin
        set_conn(port, 9, 1, fast_ports + (port - fast_ports + 1) % slow_ports, 4, 160 + port);
        set_conn(port, 12, 1, (port - fast_ports) % fast_ports, 5, 170 + port);
      end
    end
    queues = '{4, 4, 4, 5};
    for (int egress = 0; egress < PORTS; egress++)
      set_calendar(egress, queues);
    for (int port = 0; port < PORTS; port++) begin
      cal_last_values[port] = 3;
      rates[port] = port >= fast_ports;
      limits[port] = SLOT_LIMIT_DEFAULT;
      enable_port(port, rates[port]);
    end

    // a 10G egress gives its cross queue a quarter of its positions, so each 100G port sends it one frame in so many
    cross_every = 40 * fast_ports / slow_ports;
    for (int port = 0; port < PORTS; port++) begin
      cross_list.delete();
      for (int index = 0; index < (port < fast_ports ? cross_every - 1 : 3); index++)
        cross_list.push_back(9);
      cross_list.push_back(12);
      set_tpns(port, cross_list);
      traffic[port].set_load(60, 4);
      traffic[port].active = 1;
    end
  endtask

  // each reset alone in mid-traffic at both rates
  task automatic run_reset_alone();
    int cal_last_values[PORTS];
    bit rates[PORTS];
    int limits[PORTS];
    logic [31:0] value;
    int reached;

    model.findings = "DR-5 DR-6 DR-15";
    power_on(60.0, 60.0, 60.0);
    check_identity();
    setup_rings(4, cal_last_values, rates, limits);
    #(600.0);

    // presetn alone, with a read abandoned by it and a read in the first pclk cycle after
    fork
      begin
        logic [31:0] dropped;
        bit abandoned;
        apb_read(port_addr(5, PORT_CTRL), dropped, abandoned);
      end
    join_none
    wait (apb_penable === 1'b1);
    #(2.0);
    presetn = 0;
    #(100.0);
    presetn = 1;
    start_now[5] = 1;
    read_reg(port_addr(5, PORT_CTRL), value);
    read_reg(port_addr(5, PORT_STATUS), value);
    if (!value[2])
      model.fail("DR-6", "port 5 left 10G after presetn alone");
    #(600.0);

    // line reset alone at 100G and at 10G
    line_reset(1, 200.0, 1, 1);
    #(600.0);
    line_reset(6, 300.0, 1, 1);
    #(800.0);

    // 42 frames queued for egress 2, then a line reset of minimum length
    model.may_fill[2] = 1;
    traffic[2].ready_hold_low = 1;
    wait_queued(2, SLOT_LIMIT_DEFAULT, 4000.0, reached);
    if (reached < SLOT_LIMIT_DEFAULT)
      model.fail("DR-15", $sformatf("egress 2 held only %0d frames before its line reset", reached));
    traffic[2].ready_hold_low = 0;
    line_reset(2, 40.0, 1, 1);
    read_reg(port_addr(2, QUEUED), value);
    if (value[8:0] > 4)
      model.fail("DR-15", $sformatf("egress 2 holds %0d frames right after it opened again", value[8:0]));
    model.may_fill[2] = 0;
    #(800.0);

    // core reset alone, with an access in progress when it asserts
    fork
      read_reg(port_addr(5, PORT_CTRL), value);
    join_none
    wait (apb_penable === 1'b1);
    #(2.0);
    core_reset_assert();
    #(100.0);
    core_reset_release(1, 0, 0);
    wait (apb_psel === 1'b0);
    restore_ports(cal_last_values, rates, limits);
    #(800.0);

    drain(4000.0);
    check_all_counters(1);
  endtask

  // resets at their minimum lengths, alone and together, swept over a port cycle
  task automatic run_reset_min();
    int cal_last_values[PORTS];
    bit rates[PORTS];
    int limits[PORTS];
    logic [31:0] value;
    int fast_port;
    int slow_port;

    model.findings = "DR-5";
    power_on(40.0, 30.0, 40.0);
    check_identity();
    setup_rings(2, cal_last_values, rates, limits);
    fast_port = seed % 6;
    slow_port = 6 + seed % 2;
    #(500.0);

    for (int event_index = 0; event_index < 5; event_index++) begin
      int word;
      int eighths;
      int reference_port;
      word = (4 * seed + 2 * event_index + seed % 2) % FRAME_WORDS;
      eighths = (3 * seed + event_index) % 8;
      reference_port = event_index == 3 ? slow_port : fast_port;
      wait_word_offset(reference_port, word, eighths);
      $display("bench: reset event %0d at word %0d plus %0d/8 of a port %0d cycle", event_index, word, eighths, reference_port);
      case (event_index)
        0: begin
          core_reset_assert();
          #(40.0);
          core_reset_release(1, fast_port, 1);
          restore_ports(cal_last_values, rates, limits);
        end
        1: begin
          presetn = 0;
          #(30.0);
          presetn = 1;
          read_reg(port_addr(slow_port, PORT_CTRL), value);
        end
        2: line_reset(fast_port, 40.0, 1, 1);
        3: line_reset(slow_port, 40.0, 1, 1);
        4: begin
          core_reset_assert();
          for (int port = 0; port < PORTS; port++) begin
            model.line_reset_assert(port, $realtime);
            line_rst_n[port] = 0;
          end
          presetn = 0;
          #(30.0);
          presetn = 1;
          #(10.0);
          core_rst_n = 1;
          for (int port = 0; port < PORTS; port++) begin
            line_rst_n[port] = 1;
            model.line_reset_release(port, $realtime, 36.0 * 11.953, $realtime + 2000.0);
          end
          model.core_reset_release($realtime, 0.0);
          forget_counters();
          start_now[fast_port] = 1;
          read_reg(port_addr(0, PORT_CTRL), value);
          restore_ports(cal_last_values, rates, limits);
        end
      endcase
      #(500.0);
    end
    drain(4000.0);
    check_all_counters(1);
  endtask

  // every port 100G to 10G and back while the others carry traffic, and all eight together if asked,
  // with core resets while all eight run at 10G
  task automatic run_rate_switch();
    int queues[$];
    int dwell_ns;
    int single_ports;
    int together_ns;
    int core_resets;
    if (!$value$plusargs("dwell_ns=%d", dwell_ns))
      dwell_ns = 600;
    if (!$value$plusargs("single=%h", single_ports))
      single_ports = 'hFF;
    if (!$value$plusargs("together_ns=%d", together_ns))
      together_ns = 0;
    if (!$value$plusargs("core_resets=%d", core_resets))
      core_resets = 0;
    model.findings = "DR-13";
    power_on(60.0, 60.0, 60.0);
    check_identity();
    queues = '{6};
    for (int port = 0; port < PORTS; port++) begin
      set_conn(port, 40, 1, (port + 1) % PORTS, 6, 140 + port);
      set_conn(port, 41, 1, (port + 4) % PORTS, 6, 150 + port);
      set_calendar(port, queues);
    end
    for (int port = 0; port < PORTS; port++)
      enable_port(port, 0);
    for (int port = 0; port < PORTS; port++) begin
      set_tpns(port, '{40, 41});
      traffic[port].set_load(50, 4);
      traffic[port].active = 1;
    end
    #(500.0);

    for (int port = 0; port < PORTS; port++) begin
      int feeder_a;
      int feeder_b;
      if (!single_ports[port])
        continue;
      feeder_a = (port + 7) % PORTS;
      feeder_b = (port + 4) % PORTS;
      set_tpns(feeder_a, '{41});
      set_tpns(feeder_b, '{40});
      pause_line(port);
      switch_rate(port, 1);
      traffic[port].active = 1;
      set_tpns(feeder_a, '{41, 41, 41, 41, 41, 41, 41, 41, 41, 40});
      #(dwell_ns * 1.0);
      set_tpns(feeder_a, '{41});
      pause_line(port);
      switch_rate(port, 0);
      traffic[port].active = 1;
      set_tpns(feeder_a, '{40, 41});
      set_tpns(feeder_b, '{40, 41});
      #(200.0);
    end

    // all eight at once, every write before the first status poll; each egress takes half the
    // frames of two lines at either rate, so the traffic is the same at 10G
    if (together_ns > 0) begin
      for (int port = 0; port < PORTS; port++)
        pause_line(port);
      for (int port = 0; port < PORTS; port++)
        switch_rate_begin(port, 1);
      for (int port = 0; port < PORTS; port++)
        switch_rate_end(port, 1);
      for (int port = 0; port < PORTS; port++)
        traffic[port].active = 1;
      #(together_ns * 1.0);
      for (int index = 0; index < core_resets; index++) begin
        int cal_last_values[PORTS];
        bit rates[PORTS];
        int limits[PORTS];
        for (int port = 0; port < PORTS; port++) begin
          cal_last_values[port] = 0;
          rates[port] = 1;
          limits[port] = SLOT_LIMIT_DEFAULT;
        end
        @(negedge otu2_clk[0]);
        #(1.7 * index);
        $display("bench: core reset %0d at 10G, %0.1f ns after a fall of otu2_clk_0", index, 1.7 * index);
        core_reset_assert();
        #(40.0);
        core_reset_release(0, 0, 0);
        restore_ports(cal_last_values, rates, limits);
        #(500.0);
      end
      for (int port = 0; port < PORTS; port++)
        pause_line(port);
      for (int port = 0; port < PORTS; port++)
        switch_rate_begin(port, 0);
      for (int port = 0; port < PORTS; port++)
        switch_rate_end(port, 0);
      for (int port = 0; port < PORTS; port++)
        traffic[port].active = 1;
      #(500.0);
    end
    drain(4000.0);
    check_all_counters(0);
  endtask

  // slots held by one egress

  // Egress 7 keeps every frame that port 6 sends it until it holds its slot
  // limit, because its calendar is one invalid position. Ports 0 to 5 then
  // stream one to one at 100G, each starting the given number of port cycles
  // late, while every free slot is in slot group 3.
  task automatic run_held_slots();
    int queues[$];
    int tpns[$];
    int held;
    int held_queues;
    int stream_ns;
    logic [23:0] starts;
    int reached;
    int losses;

    if (!$value$plusargs("held=%d", held))
      held = 300;
    if (!$value$plusargs("held_queues=%d", held_queues))
      held_queues = 4;
    if (!$value$plusargs("stream_ns=%d", stream_ns))
      stream_ns = 1000;
    if (!$value$plusargs("starts=%h", starts))
      starts = 24'h76a8b7;
    model.findings = "DR-3";
    power_on(60.0, 60.0, 60.0);
    check_identity();

    for (int queue = 0; queue < held_queues; queue++) begin
      set_conn(6, queue, 1, 7, queue * QUEUES / held_queues, queue);
      tpns.push_back(queue);
    end
    queues = '{-1};
    set_calendar(7, queues);
    apb_write(port_addr(7, SLOT_LIMIT), held);
    queues = '{5};
    for (int port = 0; port < 6; port++) begin
      set_conn(port, 1, 1, (port + 1) % 6, 5, 40 + port);
      set_calendar((port + 1) % 6, queues);
    end
    for (int port = 0; port < PORTS; port++)
      enable_port(port, 0);

    // held frames
    set_tpns(6, tpns);
    traffic[6].frames_left = held;
    traffic[6].active = 1;
    wait_queued(7, held, held * 14.0 + 2000.0, reached);
    $display("bench: egress 7 holds %0d frames at %0.1f ns", reached, $realtime);
    if (reached < held)
      model.fail("DR-3", $sformatf("egress 7 reached only %0d of %0d held frames", reached, held));

    // streams
    for (int port = 0; port < 6; port++) begin
      set_tpns(port, '{1});
      fork
        automatic int index = port;
        begin
          wait_port_cycles(index, starts[4 * index +: 4]);
          traffic[index].active = 1;
        end
      join_none
    end
    #(stream_ns * 1.0);
    stop_all_traffic();
    #(300.0);
    losses = 0;
    for (int port = 0; port < 6; port++) begin
      logic [31:0] drops;
      logic [31:0] aborts;
      read_reg(port_addr(port, RX_FULL_DROPS), drops);
      read_reg(port_addr(port, ABORTS), aborts);
      losses += int'(drops + aborts);
      if (drops != 0 || aborts != 0)
        model.fail("DR-3", $sformatf("port %0d lost %0d frames at ingress (RX_FULL_DROPS %0d, ABORTS %0d) while egress 7 held %0d slots",
                   port, drops + aborts, drops, aborts, held));
    end
    $display("FIGURE held_slots_ingress_losses %0d", losses);

    line_reset(7, 40.0, 0, 0);
    drain(4000.0);
    check_all_counters(0);
  endtask

  // eight senders into eight queues of one egress that sends
  // Every port at 100G sends frames back to back to egress FAN_IN_EGRESS,
  // each into a queue of its own, and the egress sends from the eight queues
  // meanwhile, so fewer frames are held than the egress's slot limit at any
  // time. Every frame must leave, and no port may count a loss at ingress.
  // The reference model checks each frame's order and data as it leaves, so
  // the part reads only the egress's frame count and the loss counters.
  localparam int FAN_IN_EGRESS = 6;

  task automatic run_fan_in();
    int egress;
    int frames;
    int queues[$];
    int sent_before;
    int sent;
    int counts[3];
    logic [31:0] value;

    if (!$value$plusargs("fan_in_egress=%d", egress))
      egress = FAN_IN_EGRESS;
    if (!$value$plusargs("fan_in_frames=%d", frames))
      frames = 42;
    model.findings = "DR-3";
    power_on(60.0, 60.0, 60.0);
    check_identity();

    for (int port = 0; port < PORTS; port++) begin
      queues = '{-1};
      if (port != egress)
        set_calendar(port, queues);
    end
    queues = {};
    for (int port = 0; port < PORTS; port++) begin
      set_conn(port, 50, 1, egress, 200 + 3 * port, 60 + port);
      queues.push_back(200 + 3 * port);
    end
    set_calendar(egress, queues);
    apb_write(port_addr(egress, SLOT_LIMIT), 340);
    for (int port = 0; port < PORTS; port++)
      enable_port(port, 0);
    read_reg(port_addr(egress, TX_FRAMES), value);
    sent_before = int'(value);

    // the burst, each port starting up to a frame time after the first
    for (int port = 0; port < PORTS; port++) begin
      set_tpns(port, '{50});
      traffic[port].frames_left = frames;
      fork
        automatic int index = port;
        automatic int offset = bench_rng.below(12);
        begin
          wait_port_cycles(index, offset);
          traffic[index].active = 1;
        end
      join_none
    end
    #(20.0);
    for (int port = 0; port < PORTS; port++) begin
      while (!traffic[port].active || traffic[port].frames_left != 0 || rx_busy[port])
        #(10.0);
      traffic[port].active = 0;
    end
    drain(8000.0);
    read_reg(port_addr(egress, TX_FRAMES), value);
    sent = int'(value) - sent_before;

    counts = '{0, 0, 0};
    for (int port = 0; port < PORTS; port++) begin
      read_reg(port_addr(port, RX_FULL_DROPS), value);
      counts[0] += int'(value);
      read_reg(port_addr(port, ABORTS), value);
      counts[1] += int'(value);
      read_reg(port_addr(port, LIMIT_DROPS), value);
      counts[2] += int'(value);
    end
    $display("FIGURE fan_in_sent %0d", sent);
    $display("FIGURE fan_in_full_drops %0d", counts[0]);
    $display("FIGURE fan_in_aborts %0d", counts[1]);
    $display("FIGURE fan_in_limit_drops %0d", counts[2]);
    if (sent != PORTS * frames || counts[0] != 0 || counts[1] != 0 || counts[2] != 0)
      model.fail("DR-3", $sformatf("8 senders into 8 queues of egress %0d: %0d of %0d frames sent, %0d dropped at word 0, %0d cut, %0d refused",
                                   egress, sent, PORTS * frames, counts[0], counts[1], counts[2]));
  endtask

  // core resets mid-access and at 10G

  realtime access_margin;

  // A core reset of minimum length falls fall_after into the access, counted
  // from its setup phase. Unless pready was already high when it fell, the
  // access must end after the queue initialization, and a write then lands.
  task automatic access_across_core_reset(input bit write, input logic [15:0] addr, input logic [31:0] data,
                                          input realtime fall_after, output logic [31:0] read_data,
                                          output bit landed);
    string kind;
    bit error;
    bit abandoned;
    realtime t_begin;
    realtime t_end;
    realtime released;
    realtime init_end;

    kind = write ? "write" : "read";
    @(negedge pclk);
    @(negedge pclk);
    fork
      apb_access(write, addr, data, 4'hF, read_data, error, t_begin, t_end, abandoned);
      begin
        @(negedge pclk);
        #(fall_after);
        core_reset_assert();
        #(40.0);
        core_reset_release(0, 0, 0);
        released = $realtime;
      end
    join

    init_end = released + 256 * core_period;
    landed = 0;
    if (abandoned) begin
      model.fail("APB", $sformatf("%s of %04h across a core reset did not end", kind, addr));
      return;
    end
    if (t_end - t_begin - fall_after <= 5.0) begin
      $display("bench: %s of %04h, core reset %0.1f ns into it, had ended", kind, addr, fall_after);
      return;
    end
    landed = 1;
    $display("bench: %s of %04h, core reset %0.1f ns into it, ended %0.1f ns after the initialization", kind, addr,
             fall_after, t_end - init_end);
    if (t_end - init_end < access_margin)
      access_margin = t_end - init_end;
    if (t_end < init_end)
      model.fail("APB", $sformatf("%s of %04h ended %0.1f ns after core_rst_n fell, before the queue initialization", kind,
                                  addr, t_end - t_begin - fall_after));
    if (error)
      model.fail("APB", $sformatf("%s of %04h across a core reset gave pslverr", kind, addr));
    if (write) begin
      model.write_begin(addr, data, 4'hF, t_end);
      model.write_end(addr, t_end);
    end else begin
      model.check_read(addr, read_data);
    end
  endtask

  // Each core reset meets ports at 10G at other phases of their clocks. The
  // sweep writes a port to 10G just before each reset, so that some resets
  // land while that port's 10G enable is rising. Longer sweeps than the
  // default six trials are for runs outside the list.
  task automatic run_core_reset();
    logic [31:0] value;
    bit landed;
    int trials;
    real first_ns;
    real step_ns;

    if (!$value$plusargs("trials=%d", trials))
      trials = 6;
    if (!$value$plusargs("first_ns=%f", first_ns))
      first_ns = 12.0;
    if (!$value$plusargs("step_ns=%f", step_ns))
      step_ns = 4.0;
    access_margin = 1.0e9;
    power_on(40.0, 30.0, 40.0);
    check_identity();
    for (int port = 0; port < PORTS; port++)
      line_checks[port] = 0;

    // a read caught by the reset, with every port at 10G
    apb_write(port_addr(3, SLOT_LIMIT), 9);
    for (int port = 0; port < PORTS; port++) begin
      rate_10g[port] = 1;
      apb_write(port_addr(port, PORT_CTRL), 32'h2);
    end
    for (int port = 0; port < PORTS; port++)
      wait_clock_status(port, 1);
    access_across_core_reset(0, port_addr(3, SLOT_LIMIT), 0, 27.0, value, landed);
    if (!landed)
      model.fail("BENCH", "the read ended before the core reset fell, so it tested nothing");
    for (int port = 0; port < PORTS; port++)
      wait_clock_status(port, 0);

    // a write caught by the reset
    access_across_core_reset(1, port_addr(1, SLOT_LIMIT), 17, 27.0, value, landed);
    if (!landed)
      model.fail("BENCH", "the write ended before the core reset fell, so it tested nothing");
    read_reg(port_addr(1, SLOT_LIMIT), value);

    // rate writes caught by the reset
    for (int trial = 0; trial < trials; trial++) begin
      int port;
      port = trial % PORTS;
      access_across_core_reset(1, port_addr(port, PORT_CTRL), 32'h2, first_ns + step_ns * trial, value, landed);
      rate_10g[port] = landed;
      wait_clock_status(port, landed);
    end

    $display("FIGURE core_reset_access_margin_ns %0.1f", access_margin);
  endtask

  // many 100G senders into one egress
  // Egress 2 holds every frame (disabled with seven senders, an invalid
  // calendar position with eight), or with +dequeue=1 sends at line rate
  // from the queues used. Sender 3 sends every fourth frame to egress 6, and
  // the frames still held are swept by a line reset after each burst.
  localparam int RATE_EGRESS = 2;
  localparam int RATE_OTHER = 6;
  localparam int RATE_MIXED = 3;

  // drop counters after the last burst
  int rate_totals[3];

  task automatic enqueue_burst(int senders, int spread, int dequeue, int frames);
    int queues[$];
    int expected;
    int reached;
    int started;
    int sent_before;
    int counts[3];
    logic [31:0] value;

    for (int port = 0; port < PORTS; port++)
      set_conn(port, 40, 1, RATE_EGRESS, spread ? 10 + port : 10, 100 + port);
    queues = '{-1};
    if (dequeue)
      queues = spread ? '{10, 11, 12, 13, 14, 15, 16, 17} : '{10};
    set_calendar(RATE_EGRESS, queues);
    if (senders == 8 || dequeue)
      enable_port(RATE_EGRESS, 0);

    read_reg(port_addr(RATE_EGRESS, TX_FRAMES), value);
    sent_before = int'(value);

    // the burst
    model.may_fill[RATE_EGRESS] = 1;
    expected = 0;
    started = 0;
    for (int port = 0; port < PORTS; port++) begin
      if ((port == RATE_EGRESS && senders != 8) || started == senders)
        continue;
      started++;
      set_tpns(port, port == RATE_MIXED ? '{40, 40, 40, 41} : '{40});
      traffic[port].frames_left = frames;
      traffic[port].active = 1;
      expected += port == RATE_MIXED ? frames - frames / 4 : frames;
    end
    for (int port = 0; port < PORTS; port++) begin
      while (traffic[port].active && (traffic[port].frames_left != 0 || rx_busy[port]))
        #(10.0);
      traffic[port].active = 0;
    end
    if (dequeue) begin
      do begin
        #(200.0);
        read_reg(port_addr(RATE_EGRESS, QUEUED), value);
      end while (value[8:0] != 0 && $realtime < time_limit - 3000.0);
      read_reg(port_addr(RATE_EGRESS, TX_FRAMES), value);
      reached = int'(value) - sent_before;
    end else begin
      wait_queued(RATE_EGRESS, expected, 600.0, reached);
    end

    counts = '{0, 0, 0};
    for (int port = 0; port < PORTS; port++) begin
      read_reg(port_addr(port, RX_FULL_DROPS), value);
      counts[0] += int'(value);
      read_reg(port_addr(port, ABORTS), value);
      counts[1] += int'(value);
      read_reg(port_addr(port, LIMIT_DROPS), value);
      counts[2] += int'(value);
    end
    for (int kind = 0; kind < 3; kind++) begin
      counts[kind] -= rate_totals[kind];
      rate_totals[kind] += counts[kind];
    end
    $display("FIGURE enqueue_rate_sent %0d", expected);
    $display("FIGURE enqueue_rate_held %0d", reached);
    $display("FIGURE enqueue_rate_full_drops %0d", counts[0]);
    $display("FIGURE enqueue_rate_aborts %0d", counts[1]);
    $display("FIGURE enqueue_rate_limit_drops %0d", counts[2]);
    if (reached != expected || counts[0] != 0 || counts[1] != 0 || counts[2] != 0)
      model.fail("DR-3", $sformatf("%0d senders into %0d queues of egress %0d: %0d of %0d frames held, %0d dropped at word 0, %0d cut, %0d refused",
                                   senders, spread ? senders : 1, RATE_EGRESS, reached, expected,
                                   counts[0], counts[1], counts[2]));

    // the sweep
    line_reset(RATE_EGRESS, 40.0, 0, 0);
    read_reg(port_addr(RATE_EGRESS, QUEUED), value);
    if (value[8:0] != 0)
      model.fail("DR-15", $sformatf("egress %0d holds %0d frames after its sweep", RATE_EGRESS, value[8:0]));
    model.may_fill[RATE_EGRESS] = 0;
  endtask

  // without +senders, seven senders into one queue of a held egress, then eight
  // into different queues of an egress that sends
  task automatic run_enqueue_rate();
    int senders;
    int spread;
    int dequeue;
    int frames;
    int queues[$];

    if (!$value$plusargs("spread=%d", spread))
      spread = 0;
    if (!$value$plusargs("dequeue=%d", dequeue))
      dequeue = 0;
    if (!$value$plusargs("frames=%d", frames))
      frames = 16;
    model.findings = "DR-3";
    rate_totals = '{0, 0, 0};
    power_on(60.0, 60.0, 60.0);
    check_identity();

    for (int port = 0; port < PORTS; port++)
      set_conn(port, 41, 1, RATE_OTHER, 5, 120 + port);
    apb_write(port_addr(RATE_EGRESS, SLOT_LIMIT), 511);
    queues = '{5};
    set_calendar(RATE_OTHER, queues);
    for (int port = 0; port < PORTS; port++) begin
      if (port != RATE_EGRESS)
        enable_port(port, 0);
    end

    if ($value$plusargs("senders=%d", senders)) begin
      enqueue_burst(senders, spread, dequeue, frames);
    end else begin
      enqueue_burst(7, 0, 0, frames);
      enqueue_burst(8, 1, 1, frames);
    end
    drain(2000.0);
    check_all_counters(0);
  endtask

  // sixths behind taken enqueue entries
  // Every port at 100G sends rounds to one egress port (HEAD_LAST_EGRESS):
  // one to twelve one-word data frames, each cut by the next after two idle
  // port cycles, then a whole frame right behind them. The eight ports' cut
  // frames are discarded through that egress's one queue engine, so its
  // acknowledges fall behind, both enqueue entries of a port stay taken, and
  // the whole frame's sixths move to the head meanwhile. A frame may then be
  // dropped at word 0, so the reference model takes every frame of the burst
  // as one that may be lost, and the run counts at the pins instead: every
  // data frame once (RX_FRAMES or RX_FULL_DROPS), an abort for every cut frame
  // that reached the top, and every whole frame that reached it leaving the
  // egress. Outside the sign-off list; scripts/head_last binds a probe that
  // checks that such a sixth is asked for at once (specification, Enqueue).
  localparam int HEAD_LAST_EGRESS = 1;

  task automatic run_head_last();
    int queues[$];
    int frames_before[PORTS];
    int drops_before[PORTS];
    int aborts_before[PORTS];
    int frames_after[PORTS];
    int drops_after[PORTS];
    int aborts_after[PORTS];
    int sent_before;
    int data_frames;
    int accepted_total;
    int cut_total;
    int left;
    logic [31:0] value;

    power_on(60.0, 60.0, 60.0);
    check_identity();
    for (int port = 0; port < PORTS; port++)
      set_conn(port, 10 + port, 1, HEAD_LAST_EGRESS, 1, 200 + port);
    apb_write(port_addr(HEAD_LAST_EGRESS, SLOT_LIMIT), 300);
    queues = '{1};
    set_calendar(HEAD_LAST_EGRESS, queues);
    for (int port = 0; port < PORTS; port++)
      enable_port(port, 0);

    reset_traffic();
    for (int port = 0; port < PORTS; port++)
      set_tpns(port, '{10 + port});
    read_ingress_counts(frames_before, drops_before, aborts_before);
    read_reg(port_addr(HEAD_LAST_EGRESS, TX_FRAMES), value);
    sent_before = int'(value);
    data_frames = 0;
    for (int round = 0; round < 24; round++) begin
      for (int port = 0; port < PORTS; port++) begin
        for (int index = 0; index <= round % 12; index++)
          traffic[port].add_frame(KIND_DATA, 1, 2);
        traffic[port].add_frame(KIND_DATA, FRAME_WORDS, 90);
      end
      data_frames += round % 12 + 2;
    end
    for (int port = 0; port < PORTS; port++)
      model.ingress_window(port, $realtime, 0);
    wait_scripts();
    #(300.0);
    for (int port = 0; port < PORTS; port++)
      model.ingress_window_end(port, $realtime);
    drain(4000.0);

    read_ingress_counts(frames_after, drops_after, aborts_after);
    read_reg(port_addr(HEAD_LAST_EGRESS, TX_FRAMES), value);
    left = int'(value) - sent_before;
    accepted_total = 0;
    cut_total = 0;
    for (int port = 0; port < PORTS; port++) begin
      int accepted;
      int aborts;
      accepted = frames_after[port] - frames_before[port];
      aborts = aborts_after[port] - aborts_before[port];
      accepted_total += accepted;
      cut_total += aborts;
      $display("bench: port %0d: %0d of %0d data frames reached the top, %0d dropped at word 0, %0d aborts",
               port, accepted, data_frames, drops_after[port] - drops_before[port], aborts);
      if (accepted + drops_after[port] - drops_before[port] != data_frames)
        model.fail("HEAD_LAST", $sformatf("port %0d: RX_FRAMES rose by %0d and RX_FULL_DROPS by %0d for %0d data frames", port, accepted, drops_after[port] - drops_before[port], data_frames));
    end
    $display("bench: %0d frames reached the top, %0d ended with an abort, %0d whole frames left egress %0d", accepted_total, cut_total, left, HEAD_LAST_EGRESS);
    if (left != accepted_total - cut_total || left > 24 * PORTS)
      model.fail("HEAD_LAST", $sformatf("%0d frames reached the top and %0d ended with an abort, but %0d left egress %0d", accepted_total, cut_total, left, HEAD_LAST_EGRESS));
    read_reg(port_addr(HEAD_LAST_EGRESS, QUEUED), value);
    if (value[8:0] != 0)
      model.fail("HEAD_LAST", $sformatf("egress %0d still holds %0d frames after the drain", HEAD_LAST_EGRESS, value[8:0]));
    check_all_counters(0);
  endtask

  // reopen after a line reset
  // Ports other than egress 2 fill it with +frames frames spread over +queues
  // queues (the last of them queue 255), and with +traffic=1 they carry 100G
  // traffic among themselves while egress 2 is reset for 40 ns. The reopen
  // time is bracketed by the PORT_STATUS reads on either side of it; the
  // cycle-exact figures come from scripts/reopen, which binds a probe.
  localparam int REOPEN_EGRESS = 2;
  localparam int REOPEN_FIRST_TPN = 64;
  localparam int REOPEN_RING_TPN = 50;

  task automatic run_reopen();
    int frames;
    int queue_count;
    int traffic_on;
    int per_sender;
    int spacing;
    int reached;
    int senders[$];
    int queues[$];
    logic [31:0] status;
    realtime released;
    realtime read_begin;
    realtime last_closed;
    realtime first_open;

    if (!$value$plusargs("frames=%d", frames))
      frames = 340;
    if (!$value$plusargs("queues=%d", queue_count))
      queue_count = 256;
    if (!$value$plusargs("traffic=%d", traffic_on))
      traffic_on = 0;
    model.findings = "DR-15";
    power_on(60.0, 60.0, 60.0);
    check_identity();

    // fill and ring connections
    for (int port = 0; port < PORTS; port++) begin
      if (port != REOPEN_EGRESS)
        senders.push_back(port);
    end
    per_sender = (queue_count + senders.size() - 1) / senders.size();
    spacing = 256 / queue_count;
    foreach (senders[s]) begin
      int tpns[$];
      for (int t = 0; t < per_sender; t++) begin
        int queue;
        queue = ((s * per_sender + t) % queue_count) * spacing + spacing - 1;
        set_conn(senders[s], REOPEN_FIRST_TPN + t, 1, REOPEN_EGRESS, queue, t);
        tpns.push_back(REOPEN_FIRST_TPN + t);
      end
      set_tpns(senders[s], tpns);
      traffic[senders[s]].frames_left = frames / senders.size() + (s < frames % senders.size() ? 1 : 0);
      set_conn(senders[s], REOPEN_RING_TPN, 1, senders[(s + 1) % senders.size()], 5, 90 + s);
    end
    apb_write(port_addr(REOPEN_EGRESS, SLOT_LIMIT), 511);
    queues = '{-1};
    set_calendar(REOPEN_EGRESS, queues);
    queues = '{5};
    foreach (senders[s]) begin
      set_calendar(senders[s], queues);
      enable_port(senders[s], 0);
    end

    // fill
    model.may_fill[REOPEN_EGRESS] = 1;
    foreach (senders[s])
      traffic[senders[s]].active = 1;
    foreach (senders[s]) begin
      while (traffic[senders[s]].frames_left != 0 || rx_busy[senders[s]])
        #(10.0);
      traffic[senders[s]].active = 0;
    end
    wait_queued(REOPEN_EGRESS, frames, 2000.0, reached);
    $display("FIGURE reopen_queued %0d", reached);
    if (reached != frames)
      model.fail("DR-15", $sformatf("egress %0d holds %0d of %0d frames before its line reset", REOPEN_EGRESS, reached, frames));

    // The ring egresses may refuse frames while egress 2 holds the buffer.
    if (traffic_on) begin
      foreach (senders[s]) begin
        model.may_fill[senders[s]] = 1;
        set_tpns(senders[s], '{REOPEN_RING_TPN});
        traffic[senders[s]].frames_left = -1;
        traffic[senders[s]].active = 1;
      end
      #(1000.0);
    end

    // reset and poll
    line_reset(REOPEN_EGRESS, 40.0, 0, 0, 0);
    released = $realtime;
    last_closed = released;
    forever begin
      read_begin = $realtime;
      read_reg(port_addr(REOPEN_EGRESS, PORT_STATUS), status);
      if (status[1]) begin
        first_open = $realtime;
        model.egress_reopened(REOPEN_EGRESS, first_open);
        break;
      end
      last_closed = read_begin;
      if ($realtime - released > 10000.0) begin
        model.fail("DR-15", $sformatf("egress %0d still closed 10 us after its line reset", REOPEN_EGRESS));
        break;
      end
    end
    $display("FIGURE reopen_closed_at_cycles %0d", int'((last_closed - released) / core_period));
    $display("FIGURE reopen_open_by_cycles %0d", int'((first_open - released) / core_period));
    $display("FIGURE reopen_read_ns %0.1f", first_open - read_begin);

    read_reg(port_addr(REOPEN_EGRESS, QUEUED), status);
    if (status[8:0] != 0)
      model.fail("DR-15", $sformatf("egress %0d holds %0d frames after its sweep", REOPEN_EGRESS, status[8:0]));
    stop_all_traffic();
    drain(4000.0);
    for (int port = 0; port < PORTS; port++)
      model.may_fill[port] = 0;
    check_all_counters(0);
  endtask

  // egress read rate

  // Ports 0 to senders - 1 send back-to-back frames at 100G with tx_ready
  // high. In the pattern "shift" port p sends all its frames to egress
  // (p + shift) mod 8, whose calendar names that one queue at its only
  // position. In "same" frame k of every port goes to egress k mod 8, and in
  // "spread" frame k of port p goes to egress (k + p) mod 8, with calendar
  // position i naming ingress i's queue. After the warm-up no egress may
  // underrun and no frame may be lost.
  task automatic run_read_rate();
    string pattern;
    int shift;
    int warm_ns;
    int measure_ns;
    int line_ppm;
    int senders;
    int queues[$];
    int frames_before[PORTS];
    int idles_before[PORTS];
    int underruns_before[PORTS];
    int calendar_idles_before[PORTS];
    int frames_after[PORTS];
    int idles_after[PORTS];
    int underruns_after[PORTS];
    int calendar_idles_after[PORTS];
    int underrun_total;
    int calendar_idle_total;
    int limit_drop_total;
    int full_drop_total;
    real worst_cycles;
    realtime window_start;
    realtime window_end;
    logic [31:0] value;

    if (!$value$plusargs("pattern=%s", pattern))
      pattern = "shift";
    if (!$value$plusargs("shift=%d", shift))
      shift = 1;
    if (!$value$plusargs("warm_ns=%d", warm_ns))
      warm_ns = 1000;
    if (!$value$plusargs("measure_ns=%d", measure_ns))
      measure_ns = 1000;
    if (!$value$plusargs("line_ppm=%d", line_ppm))
      line_ppm = 0;
    if (!$value$plusargs("senders=%d", senders))
      senders = PORTS;
    model.findings = "DR-2";
    power_on(60.0, 60.0, 60.0);
    check_identity();

    if (pattern == "shift") begin
      for (int port = 0; port < PORTS; port++) begin
        int egress;
        egress = (port + shift) % PORTS;
        set_conn(port, 1, 1, egress, port, 100 + port);
        queues = '{port};
        set_calendar(egress, queues);
        set_tpns(port, '{1});
      end
    end else begin
      for (int port = 0; port < PORTS; port++)
        for (int egress = 0; egress < PORTS; egress++)
          set_conn(port, 64 + egress, 1, egress, port, 8 * port + egress);
      queues = '{0, 1, 2, 3, 4, 5, 6, 7};
      for (int egress = 0; egress < PORTS; egress++)
        set_calendar(egress, queues);
      for (int port = 0; port < PORTS; port++) begin
        int tpns[$];
        for (int index = 0; index < PORTS; index++)
          tpns.push_back(64 + (index + (pattern == "spread" ? port : 0)) % PORTS);
        set_tpns(port, tpns);
      end
    end
    for (int port = 0; port < PORTS; port++)
      enable_port(port, 0);
    for (int port = 0; port < senders; port++)
      traffic[port].active = 1;

    // the counters are read around the window that the lines are counted in
    #(warm_ns * 1.0);
    for (int port = 0; port < PORTS; port++) begin
      read_reg(port_addr(port, TX_UNDERRUNS), value);
      underruns_before[port] = int'(value);
      read_reg(port_addr(port, TX_IDLES), value);
      calendar_idles_before[port] = int'(value);
    end
    window_start = $realtime;
    for (int port = 0; port < PORTS; port++) begin
      frames_before[port] = model.data_seen[port];
      idles_before[port] = model.idles_seen[port];
    end
    #(measure_ns * 1.0);
    window_end = $realtime;
    for (int port = 0; port < PORTS; port++) begin
      frames_after[port] = model.data_seen[port];
      idles_after[port] = model.idles_seen[port];
    end
    for (int port = 0; port < PORTS; port++) begin
      read_reg(port_addr(port, TX_UNDERRUNS), value);
      underruns_after[port] = int'(value);
      read_reg(port_addr(port, TX_IDLES), value);
      calendar_idles_after[port] = int'(value);
    end

    underrun_total = 0;
    calendar_idle_total = 0;
    worst_cycles = 0.0;
    for (int port = 0; port < PORTS; port++) begin
      int frames;
      int underruns;
      int calendar_idles;
      real cycles;
      frames = frames_after[port] - frames_before[port];
      underruns = underruns_after[port] - underruns_before[port];
      calendar_idles = calendar_idles_after[port] - calendar_idles_before[port];
      cycles = (window_end - window_start) / (1.1448 * (1.0 + port * line_ppm * 1.0e-6));
      $display("bench: egress %0d sent %0d data frames and %0d idle OSUs in %0.0f port cycles (%0.2f a frame), TX_UNDERRUNS +%0d, TX_IDLES +%0d",
               port, frames, idles_after[port] - idles_before[port], cycles, frames == 0 ? 0.0 : cycles / frames, underruns, calendar_idles);
      underrun_total += underruns;
      calendar_idle_total += calendar_idles;
      if (frames > 0 && cycles / frames > worst_cycles)
        worst_cycles = cycles / frames;
      if (underruns > 0)
        model.fail("DR-2", $sformatf("egress %0d underran %0d times after the warm-up", port, underruns));
    end

    limit_drop_total = 0;
    full_drop_total = 0;
    for (int port = 0; port < PORTS; port++) begin
      logic [31:0] full_drops;
      read_reg(port_addr(port, LIMIT_DROPS), value);
      read_reg(port_addr(port, RX_FULL_DROPS), full_drops);
      if (value != 0 || full_drops != 0)
        model.fail("DR-2", $sformatf("ingress %0d dropped frames: LIMIT_DROPS %0d, RX_FULL_DROPS %0d", port, value, full_drops));
      limit_drop_total += int'(value);
      full_drop_total += int'(full_drops);
    end
    $display("bench: read rate %0.3f port cycles a frame at worst, %0d underruns, %0d calendar idles, %0d LIMIT_DROPS, %0d RX_FULL_DROPS",
             worst_cycles, underrun_total, calendar_idle_total, limit_drop_total, full_drop_total);
    drain(4000.0);
  endtask

  initial begin
    int limit_us;
    core_rst_n = 1;
    presetn = 1;
    for (int port = 0; port < PORTS; port++)
      line_rst_n[port] = 1;
    apb_psel = 0;
    apb_penable = 0;
    apb_pwrite = 0;
    apb_paddr = '0;
    apb_pprot = '0;
    apb_pstrb = '0;
    apb_pwdata = '0;
    scan_clk = 0;
    scan_mode = 0;
    scan_watch = 0;
    scan_rise_time = 0.0;
    scan_en = 0;
    scan_in = '0;
    apb_count = 0;
    apb_time = 0.0;
    apb_release_pending = 0;
    bench_live = 0;

    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("limit_us=%d", limit_us))
      limit_us = 60;
    run_seed = 64'(seed) * 64'h0000_0100_0000_01B3 ^ 64'hC0DE;
    time_limit = limit_us * 1000.0;

    model = new();
    if (!$value$plusargs("trace=%d", model.trace_port))
      model.trace_port = -1;
    if (!$value$plusargs("errors=%d", model.error_limit))
      model.error_limit = 20;
    for (int port = 0; port < PORTS; port++) begin
      traffic[port] = new();
      rate_10g[port] = 0;
      line_checks[port] = 0;
      start_now[port] = 0;
      frames_started[port] = 0;
      word_index[port] = 0;
      rx_busy[port] = 0;
    end
    forget_counters();
    apb_lock = new(1);
    bench_rng = new(run_seed ^ 64'h5EED);
    $display("bench: test %s, seed %0d, core period %0.4f ns", test_name, seed, core_period);

    check_crc_vectors();

    fork
      begin
        #(time_limit);
        model.fail("WATCHDOG", $sformatf("run %s still going after %0d us", test_name, limit_us));
        $display("BENCH FAIL %s: watchdog", test_name);
        $finish;
      end
    join_none

    case (test_name)
      "workload": run_workload();
      "align": run_align();
      "mixed": run_mixed();
      "oversub": run_oversub();
      "throttle": run_throttle();
      "queue": run_queue();
      "reset_alone": begin
        run_reset_alone();
        next_part();
        run_core_reset();
      end
      "reset_min": run_reset_min();
      "rate_switch": run_rate_switch();
      "held_slots": run_held_slots();
      "core_reset": run_core_reset();
      "enqueue_rate": run_enqueue_rate();
      "reopen": run_reopen();
      "head_last": run_head_last();
      "ingress_rate": begin
        run_enqueue_rate();
        next_part();
        run_held_slots();
        next_part();
        run_fan_in();
      end
      "fan_in": run_fan_in();
      "read_rate": run_read_rate();
      default: model.fail("BENCH", $sformatf("no run named %s", test_name));
    endcase
    finish_run();
  end

endmodule
