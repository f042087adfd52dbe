`timescale 1ps/1fs

module xcheck_top_tb;

  import osux_pkg::*;

  localparam int PORTS = NUM_PORTS;

  localparam real CORE_HALF_PS = 370.35;
  localparam real OTU4_HALF_PS = 572.4;
  localparam real OTU2_HALF_PS = 5976.5;
  localparam real PCLK_HALF_PS = 5000.0;
  localparam real SCAN_HALF_PS = 4000.0;
  localparam real CORE_RESET_PS = 40000.0;
  localparam real LINE_RESET_PS = 40000.0;
  localparam real APB_RESET_PS = 30000.0;

  // the settle time runs past the 256-cycle queue initialization
  localparam int SETTLE_CYCLES = 256 + 344;
  localparam int IDLE_CYCLES = 400;
  localparam int WINDOW_CYCLES = 3000;
  localparam int CORE_MIN_SAMPLES = WINDOW_CYCLES - 2;
  localparam int OTU4_MIN_SAMPLES = int'(WINDOW_CYCLES * 740.7 / 1144.8) - 2;
  localparam int PCLK_MIN_SAMPLES = int'(WINDOW_CYCLES * 740.7 / 10000.0) - 2;

  // an access takes about five pclk cycles, and one that takes far longer is abandoned
  localparam int APB_WAIT_LIMIT = 64;

  localparam logic [15:0] ID_ADDRESS = 16'h0000;
  localparam logic [15:0] INFO_ADDRESS = 16'h0004;
  localparam logic [15:0] UNMAPPED_ADDRESS = 16'h3000;

  function automatic logic [15:0] port_register(int port, logic [7:0] offset);
    return 16'h0100 + 16'(port) * 16'h0040 + 16'(offset);
  endfunction

  function automatic logic [15:0] conn_entry(int port, logic [7:0] tpn);
    return 16'h4000 + 16'(port) * 16'h0400 + 16'(tpn) * 16'h0004;
  endfunction

  function automatic logic [15:0] calendar_entry(int egress, logic [7:0] position);
    return 16'h6000 + 16'(egress) * 16'h0400 + 16'(position) * 16'h0004;
  endfunction

  int seed;
  int core_cycle;
  int apb_timeouts;
  logic window;
  real window_start_ns;
  real window_end_ns;

  logic core_clk;
  logic pclk;
  logic scan_clk;
  logic [PORTS-1:0] otu4_clk;
  logic [PORTS-1:0] otu2_clk;

  logic core_rst_n;
  logic presetn;
  logic [PORTS-1:0] line_rst_n;

  logic        apb_psel;
  logic        apb_penable;
  logic        apb_pwrite;
  logic [15:0] apb_paddr;
  logic [2:0]  apb_pprot;
  logic [3:0]  apb_pstrb;
  logic [31:0] apb_pwdata;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic        apb_read_access;

  logic [PORTS-1:0][127:0] rx_data;
  logic [PORTS-1:0]        rx_valid;
  logic [PORTS-1:0]        rx_sof;
  logic [PORTS-1:0][127:0] tx_data;
  logic [PORTS-1:0]        tx_valid;
  logic [PORTS-1:0]        tx_sof;
  logic [PORTS-1:0]        tx_ready;

  logic        scan_mode;
  logic        scan_en;
  logic [39:0] scan_in;
  logic [39:0] scan_out;

  osux_top dut (
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .pclk        (pclk),
    .presetn     (presetn),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pprot   (apb_pprot),
    .apb_pstrb   (apb_pstrb),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .otu4_clk_0  (otu4_clk[0]),
    .otu4_clk_1  (otu4_clk[1]),
    .otu4_clk_2  (otu4_clk[2]),
    .otu4_clk_3  (otu4_clk[3]),
    .otu4_clk_4  (otu4_clk[4]),
    .otu4_clk_5  (otu4_clk[5]),
    .otu4_clk_6  (otu4_clk[6]),
    .otu4_clk_7  (otu4_clk[7]),
    .otu2_clk_0  (otu2_clk[0]),
    .otu2_clk_1  (otu2_clk[1]),
    .otu2_clk_2  (otu2_clk[2]),
    .otu2_clk_3  (otu2_clk[3]),
    .otu2_clk_4  (otu2_clk[4]),
    .otu2_clk_5  (otu2_clk[5]),
    .otu2_clk_6  (otu2_clk[6]),
    .otu2_clk_7  (otu2_clk[7]),
    .line_rst_n_0(line_rst_n[0]),
    .line_rst_n_1(line_rst_n[1]),
    .line_rst_n_2(line_rst_n[2]),
    .line_rst_n_3(line_rst_n[3]),
    .line_rst_n_4(line_rst_n[4]),
    .line_rst_n_5(line_rst_n[5]),
    .line_rst_n_6(line_rst_n[6]),
    .line_rst_n_7(line_rst_n[7]),
    .rx0_data    (rx_data[0]),
    .rx1_data    (rx_data[1]),
    .rx2_data    (rx_data[2]),
    .rx3_data    (rx_data[3]),
    .rx4_data    (rx_data[4]),
    .rx5_data    (rx_data[5]),
    .rx6_data    (rx_data[6]),
    .rx7_data    (rx_data[7]),
    .rx0_valid   (rx_valid[0]),
    .rx1_valid   (rx_valid[1]),
    .rx2_valid   (rx_valid[2]),
    .rx3_valid   (rx_valid[3]),
    .rx4_valid   (rx_valid[4]),
    .rx5_valid   (rx_valid[5]),
    .rx6_valid   (rx_valid[6]),
    .rx7_valid   (rx_valid[7]),
    .rx0_sof     (rx_sof[0]),
    .rx1_sof     (rx_sof[1]),
    .rx2_sof     (rx_sof[2]),
    .rx3_sof     (rx_sof[3]),
    .rx4_sof     (rx_sof[4]),
    .rx5_sof     (rx_sof[5]),
    .rx6_sof     (rx_sof[6]),
    .rx7_sof     (rx_sof[7]),
    .tx0_data    (tx_data[0]),
    .tx1_data    (tx_data[1]),
    .tx2_data    (tx_data[2]),
    .tx3_data    (tx_data[3]),
    .tx4_data    (tx_data[4]),
    .tx5_data    (tx_data[5]),
    .tx6_data    (tx_data[6]),
    .tx7_data    (tx_data[7]),
    .tx0_valid   (tx_valid[0]),
    .tx1_valid   (tx_valid[1]),
    .tx2_valid   (tx_valid[2]),
    .tx3_valid   (tx_valid[3]),
    .tx4_valid   (tx_valid[4]),
    .tx5_valid   (tx_valid[5]),
    .tx6_valid   (tx_valid[6]),
    .tx7_valid   (tx_valid[7]),
    .tx0_sof     (tx_sof[0]),
    .tx1_sof     (tx_sof[1]),
    .tx2_sof     (tx_sof[2]),
    .tx3_sof     (tx_sof[3]),
    .tx4_sof     (tx_sof[4]),
    .tx5_sof     (tx_sof[5]),
    .tx6_sof     (tx_sof[6]),
    .tx7_sof     (tx_sof[7]),
    .tx0_ready   (tx_ready[0]),
    .tx1_ready   (tx_ready[1]),
    .tx2_ready   (tx_ready[2]),
    .tx3_ready   (tx_ready[3]),
    .tx4_ready   (tx_ready[4]),
    .tx5_ready   (tx_ready[5]),
    .tx6_ready   (tx_ready[6]),
    .tx7_ready   (tx_ready[7]),
    .scan_clk    (scan_clk),
    .scan_mode   (scan_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // probes
  assign apb_read_access = apb_psel & apb_penable & ~apb_pwrite;

  xcheck_probe #(.NAME("apb_pready"), .MIN_SAMPLES(PCLK_MIN_SAMPLES)) u_apb_pready (pclk, window, 1'b1, apb_pready);
  xcheck_probe #(.NAME("apb_pslverr"), .MIN_SAMPLES(PCLK_MIN_SAMPLES))
    u_apb_pslverr (pclk, window, 1'b1, apb_pslverr);
  xcheck_probe #(.WIDTH(40), .NAME("scan_out"), .MIN_SAMPLES(CORE_MIN_SAMPLES))
    u_scan_out (core_clk, window, 1'b1, scan_out);
  xcheck_probe #(.WIDTH(32), .NAME("apb_prdata with pready"), .MIN_SAMPLES(1))
    u_apb_prdata (pclk, window, apb_read_access & apb_pready, apb_prdata);
  xcheck_probe #(.WIDTH(32), .NAME("apb_prdata any cycle"), .STRICT(0))
    u_apb_prdata_any (pclk, window, 1'b1, apb_prdata);

  // each line is read on its own 100G clock, which the rate selects give after reset
  for (genvar n = 0; n < PORTS; n++) begin : g_line_probe
    xcheck_probe #(.NAME("tx#_valid"), .INDEX(n), .MIN_SAMPLES(OTU4_MIN_SAMPLES))
      u_tx_valid (otu4_clk[n], window, 1'b1, tx_valid[n]);
    xcheck_probe #(.NAME("tx#_sof"), .INDEX(n), .MIN_SAMPLES(OTU4_MIN_SAMPLES))
      u_tx_sof (otu4_clk[n], window, 1'b1, tx_sof[n]);
    xcheck_probe #(.WIDTH(128), .NAME("tx#_data with valid"), .INDEX(n), .MIN_SAMPLES(OTU4_MIN_SAMPLES))
      u_tx_data (otu4_clk[n], window, tx_valid[n], tx_data[n]);
  end

  // both sides of each partition boundary, reached through the partition
  // pins because those names hold in the rtl and in a netlist
  xcheck_boundary #(.INDEX(0), .MIN_SAMPLES(CORE_MIN_SAMPLES)) u_boundary0 (
    .core_clk      (dut.u_port0.core_clk),
    .window        (window),
    .ig_valid      (dut.u_port0.ig_valid),
    .ig_sof        (dut.u_port0.ig_sof),
    .ig_abort      (dut.u_port0.ig_abort),
    .ig_ready      (dut.u_port0.ig_ready),
    .eg_valid      (dut.u_port0.eg_valid),
    .eg_sof        (dut.u_port0.eg_sof),
    .eg_idle       (dut.u_port0.eg_idle),
    .eg_credit     (dut.u_port0.eg_credit),
    .cfg_enable    (dut.u_port0.cfg_enable),
    .st_line_reset (dut.u_port0.st_line_reset),
    .ev_crc_error  (dut.u_port0.ev_crc_error),
    .ev_full_drop  (dut.u_port0.ev_full_drop),
    .ev_underrun   (dut.u_port0.ev_underrun)
  );

  xcheck_boundary #(.INDEX(1), .MIN_SAMPLES(CORE_MIN_SAMPLES)) u_boundary1 (
    .core_clk      (dut.u_port1.core_clk),
    .window        (window),
    .ig_valid      (dut.u_port1.ig_valid),
    .ig_sof        (dut.u_port1.ig_sof),
    .ig_abort      (dut.u_port1.ig_abort),
    .ig_ready      (dut.u_port1.ig_ready),
    .eg_valid      (dut.u_port1.eg_valid),
    .eg_sof        (dut.u_port1.eg_sof),
    .eg_idle       (dut.u_port1.eg_idle),
    .eg_credit     (dut.u_port1.eg_credit),
    .cfg_enable    (dut.u_port1.cfg_enable),
    .st_line_reset (dut.u_port1.st_line_reset),
    .ev_crc_error  (dut.u_port1.ev_crc_error),
    .ev_full_drop  (dut.u_port1.ev_full_drop),
    .ev_underrun   (dut.u_port1.ev_underrun)
  );

  xcheck_boundary #(.INDEX(2), .MIN_SAMPLES(CORE_MIN_SAMPLES)) u_boundary2 (
    .core_clk      (dut.u_port2.core_clk),
    .window        (window),
    .ig_valid      (dut.u_port2.ig_valid),
    .ig_sof        (dut.u_port2.ig_sof),
    .ig_abort      (dut.u_port2.ig_abort),
    .ig_ready      (dut.u_port2.ig_ready),
    .eg_valid      (dut.u_port2.eg_valid),
    .eg_sof        (dut.u_port2.eg_sof),
    .eg_idle       (dut.u_port2.eg_idle),
    .eg_credit     (dut.u_port2.eg_credit),
    .cfg_enable    (dut.u_port2.cfg_enable),
    .st_line_reset (dut.u_port2.st_line_reset),
    .ev_crc_error  (dut.u_port2.ev_crc_error),
    .ev_full_drop  (dut.u_port2.ev_full_drop),
    .ev_underrun   (dut.u_port2.ev_underrun)
  );

  xcheck_boundary #(.INDEX(3), .MIN_SAMPLES(CORE_MIN_SAMPLES)) u_boundary3 (
    .core_clk      (dut.u_port3.core_clk),
    .window        (window),
    .ig_valid      (dut.u_port3.ig_valid),
    .ig_sof        (dut.u_port3.ig_sof),
    .ig_abort      (dut.u_port3.ig_abort),
    .ig_ready      (dut.u_port3.ig_ready),
    .eg_valid      (dut.u_port3.eg_valid),
    .eg_sof        (dut.u_port3.eg_sof),
    .eg_idle       (dut.u_port3.eg_idle),
    .eg_credit     (dut.u_port3.eg_credit),
    .cfg_enable    (dut.u_port3.cfg_enable),
    .st_line_reset (dut.u_port3.st_line_reset),
    .ev_crc_error  (dut.u_port3.ev_crc_error),
    .ev_full_drop  (dut.u_port3.ev_full_drop),
    .ev_underrun   (dut.u_port3.ev_underrun)
  );

  xcheck_boundary #(.INDEX(4), .MIN_SAMPLES(CORE_MIN_SAMPLES)) u_boundary4 (
    .core_clk      (dut.u_port4.core_clk),
    .window        (window),
    .ig_valid      (dut.u_port4.ig_valid),
    .ig_sof        (dut.u_port4.ig_sof),
    .ig_abort      (dut.u_port4.ig_abort),
    .ig_ready      (dut.u_port4.ig_ready),
    .eg_valid      (dut.u_port4.eg_valid),
    .eg_sof        (dut.u_port4.eg_sof),
    .eg_idle       (dut.u_port4.eg_idle),
    .eg_credit     (dut.u_port4.eg_credit),
    .cfg_enable    (dut.u_port4.cfg_enable),
    .st_line_reset (dut.u_port4.st_line_reset),
    .ev_crc_error  (dut.u_port4.ev_crc_error),
    .ev_full_drop  (dut.u_port4.ev_full_drop),
    .ev_underrun   (dut.u_port4.ev_underrun)
  );

  xcheck_boundary #(.INDEX(5), .MIN_SAMPLES(CORE_MIN_SAMPLES)) u_boundary5 (
    .core_clk      (dut.u_port5.core_clk),
    .window        (window),
    .ig_valid      (dut.u_port5.ig_valid),
    .ig_sof        (dut.u_port5.ig_sof),
    .ig_abort      (dut.u_port5.ig_abort),
    .ig_ready      (dut.u_port5.ig_ready),
    .eg_valid      (dut.u_port5.eg_valid),
    .eg_sof        (dut.u_port5.eg_sof),
    .eg_idle       (dut.u_port5.eg_idle),
    .eg_credit     (dut.u_port5.eg_credit),
    .cfg_enable    (dut.u_port5.cfg_enable),
    .st_line_reset (dut.u_port5.st_line_reset),
    .ev_crc_error  (dut.u_port5.ev_crc_error),
    .ev_full_drop  (dut.u_port5.ev_full_drop),
    .ev_underrun   (dut.u_port5.ev_underrun)
  );

  xcheck_boundary #(.INDEX(6), .MIN_SAMPLES(CORE_MIN_SAMPLES)) u_boundary6 (
    .core_clk      (dut.u_port6.core_clk),
    .window        (window),
    .ig_valid      (dut.u_port6.ig_valid),
    .ig_sof        (dut.u_port6.ig_sof),
    .ig_abort      (dut.u_port6.ig_abort),
    .ig_ready      (dut.u_port6.ig_ready),
    .eg_valid      (dut.u_port6.eg_valid),
    .eg_sof        (dut.u_port6.eg_sof),
    .eg_idle       (dut.u_port6.eg_idle),
    .eg_credit     (dut.u_port6.eg_credit),
    .cfg_enable    (dut.u_port6.cfg_enable),
    .st_line_reset (dut.u_port6.st_line_reset),
    .ev_crc_error  (dut.u_port6.ev_crc_error),
    .ev_full_drop  (dut.u_port6.ev_full_drop),
    .ev_underrun   (dut.u_port6.ev_underrun)
  );

  xcheck_boundary #(.INDEX(7), .MIN_SAMPLES(CORE_MIN_SAMPLES)) u_boundary7 (
    .core_clk      (dut.u_port7.core_clk),
    .window        (window),
    .ig_valid      (dut.u_port7.ig_valid),
    .ig_sof        (dut.u_port7.ig_sof),
    .ig_abort      (dut.u_port7.ig_abort),
    .ig_ready      (dut.u_port7.ig_ready),
    .eg_valid      (dut.u_port7.eg_valid),
    .eg_sof        (dut.u_port7.eg_sof),
    .eg_idle       (dut.u_port7.eg_idle),
    .eg_credit     (dut.u_port7.eg_credit),
    .cfg_enable    (dut.u_port7.cfg_enable),
    .st_line_reset (dut.u_port7.st_line_reset),
    .ev_crc_error  (dut.u_port7.ev_crc_error),
    .ev_full_drop  (dut.u_port7.ev_full_drop),
    .ev_underrun   (dut.u_port7.ev_underrun)
  );

  // clocks, each with its own phase
  initial begin
    real core_phase_ps;
    real pclk_phase_ps;
    real scan_phase_ps;
    real otu4_phase_ps[PORTS];
    real otu2_phase_ps[PORTS];
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    core_phase_ps = $urandom_range(740, 1);
    pclk_phase_ps = $urandom_range(9999, 1);
    scan_phase_ps = $urandom_range(7999, 1);
    foreach (otu4_phase_ps[n]) begin
      otu4_phase_ps[n] = $urandom_range(1144, 1);
      otu2_phase_ps[n] = $urandom_range(11952, 1);
    end
    $display("xcheck: seed %0d, core_clk phase %0.0f ps, pclk phase %0.0f ps", seed, core_phase_ps,
             pclk_phase_ps);
    core_clk = 1'b0;
    pclk = 1'b0;
    scan_clk = 1'b0;
    otu4_clk = '0;
    otu2_clk = '0;
    fork
      begin
        #(core_phase_ps);
        forever begin
          core_clk = ~core_clk;
          #(CORE_HALF_PS);
        end
      end
      begin
        #(pclk_phase_ps);
        forever begin
          pclk = ~pclk;
          #(PCLK_HALF_PS);
        end
      end
      begin
        #(scan_phase_ps);
        forever begin
          scan_clk = ~scan_clk;
          #(SCAN_HALF_PS);
        end
      end
    join_none
    for (int n = 0; n < PORTS; n++) begin
      automatic int port = n;
      automatic real otu4_phase = otu4_phase_ps[n];
      automatic real otu2_phase = otu2_phase_ps[n];
      fork
        begin
          #(otu4_phase);
          forever begin
            otu4_clk[port] = ~otu4_clk[port];
            #(OTU4_HALF_PS);
          end
        end
        begin
          #(otu2_phase);
          forever begin
            otu2_clk[port] = ~otu2_clk[port];
            #(OTU2_HALF_PS);
          end
        end
      join_none
    end
  end

  always @(posedge core_clk) begin
    core_cycle <= core_cycle + 1;
  end

  // every reset is low from time 0 for exactly its minimum. a gap before
  // they assert would only show the unknown state to assertions whose
  // disable condition is itself unknown.
  initial begin
    core_rst_n = 1'b0;
    presetn = 1'b0;
    line_rst_n = '0;
    fork
      #(CORE_RESET_PS) core_rst_n = 1'b1;
      #(APB_RESET_PS) presetn = 1'b1;
      #(LINE_RESET_PS) line_rst_n = '1;
    join
  end

  // known inputs from the start
  initial begin
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = '0;
    apb_pprot = '0;
    apb_pstrb = '0;
    apb_pwdata = '0;
    rx_data = '0;
    rx_valid = '0;
    rx_sof = '0;
    tx_ready = '1;
    scan_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    window = 1'b0;
    core_cycle = 0;
    apb_timeouts = 0;
  end

  // apb master, driven on the falling edge of pclk
  task automatic apb_access(bit write, logic [15:0] address, logic [31:0] wdata, output logic [31:0] rdata,
                            output logic error);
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
    error = apb_pslverr;
    if (apb_pready !== 1'b1) begin
      apb_timeouts++;
      $error("xcheck: apb access to %h had no pready in %0d cycles (pready %b)", address, APB_WAIT_LIMIT, apb_pready);
    end
    @(negedge pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = '0;
    apb_pstrb = '0;
    apb_pwdata = '0;
  endtask

  task automatic apb_write(logic [15:0] address, logic [31:0] wdata);
    logic [31:0] rdata;
    logic error;
    apb_access(1'b1, address, wdata, rdata, error);
    $display("xcheck: apb write %h = %h, pslverr %b", address, wdata, error);
  endtask

  task automatic apb_read(logic [15:0] address);
    logic [31:0] rdata;
    logic error;
    apb_access(1'b0, address, 32'h0, rdata, error);
    $display("xcheck: apb read %h = %h, pslverr %b", address, rdata, error);
  endtask

  function automatic logic [127:0] frame_word(logic [7:0] tpn, int index);
    logic [127:0] word;
    if (index != 0) begin
      return {4{8'(index), tpn, 16'h5a00 + 16'(index)}};
    end
    word = '0;
    word[HDR_TYPE_MSB:HDR_TYPE_LSB] = TYPE_DATA;
    word[HDR_TPN_MSB:HDR_TPN_LSB] = tpn;
    word[111:80] = 32'h1357_9bdf;
    word[63:0] = {8{tpn}};
    word[HDR_CRC_MSB:HDR_CRC_LSB] = header_crc(word);
    return word;
  endfunction

  task automatic send_rx_frame(int port, logic [7:0] tpn);
    for (int index = 0; index < 12; index++) begin
      @(negedge otu4_clk[port]);
      rx_valid[port] = 1'b1;
      rx_sof[port] = index == 0;
      rx_data[port] = frame_word(tpn, index);
    end
    @(negedge otu4_clk[port]);
    rx_valid[port] = 1'b0;
    rx_sof[port] = 1'b0;
    rx_data[port] = '0;
  endtask

  // data frames seen on each line, for the record
  int data_frames [PORTS];

  for (genvar n = 0; n < PORTS; n++) begin : g_line_count
    always @(negedge otu4_clk[n]) begin
      if (window === 1'b1 && tx_valid[n] === 1'b1 && tx_sof[n] === 1'b1 && tx_ready[n] === 1'b1 &&
          tx_data[n][HDR_TYPE_MSB:HDR_TYPE_LSB] === TYPE_DATA) begin
        data_frames[n]++;
        $display("xcheck: tx%0d data frame, tpn %h, at %0.2f ns", n, tx_data[n][HDR_TPN_MSB:HDR_TPN_LSB],
                 $realtime / 1000.0);
      end
    end
  end

  // window
  initial begin
    int window_open_cycle;
    wait (core_rst_n === 1'b1 && presetn === 1'b1 && line_rst_n === '1);
    repeat (SETTLE_CYCLES) @(posedge core_clk);
    @(posedge core_clk);
    window = 1'b1;
    window_open_cycle = core_cycle;
    window_start_ns = $realtime / 1000.0;

    repeat (IDLE_CYCLES) @(negedge core_clk);

    // the tables are unknown after power-up, so the calendar positions up to
    // CAL_LAST and the connection entry in use are written before any enable
    apb_read(ID_ADDRESS);
    apb_read(INFO_ADDRESS);
    apb_read(port_register(0, 8'h0c));
    apb_write(port_register(0, 8'h08), 32'h0000_0000);
    apb_write(calendar_entry(0, 8'h00), 32'h0000_0000);
    apb_write(port_register(1, 8'h08), 32'h0000_0000);
    apb_write(calendar_entry(1, 8'h00), 32'h0000_0103);
    apb_write(conn_entry(0, 8'h21), 32'h8001_0355);
    apb_write(port_register(0, 8'h00), 32'h0000_0001);
    apb_write(port_register(1, 8'h00), 32'h0000_0001);
    repeat (50) @(negedge core_clk);

    send_rx_frame(0, 8'h21);
    send_rx_frame(0, 8'h21);
    repeat (400) @(negedge core_clk);

    apb_read(port_register(0, 8'h10));
    apb_read(port_register(1, 8'h28));
    apb_read(port_register(1, 8'h2c));
    apb_read(port_register(1, 8'h34));
    apb_read(UNMAPPED_ADDRESS);

    wait (core_cycle >= window_open_cycle + WINDOW_CYCLES);
    @(posedge core_clk);
    window = 1'b0;
    window_end_ns = $realtime / 1000.0;
    #1;
    finish_check();
  end

  task automatic finish_check();
    string problems;
    xcheck_pkg::report("osux_top", window_start_ns, window_end_ns);
    foreach (data_frames[n]) begin
      $display("xcheck: tx%0d sent %0d data frames in the window", n, data_frames[n]);
    end
    problems = xcheck_pkg::problems();
    if (apb_timeouts != 0) begin
      problems = {problems, $sformatf(" %0d apb accesses abandoned;", apb_timeouts)};
    end
    if (problems == "") begin
      $display("XCHECK PASS osux_top seed %0d", seed);
    end else begin
      $error("XCHECK FAIL osux_top seed %0d:%s", seed, problems);
    end
    $finish;
  endtask

  // the sequence needs a fraction of this. a clock that never starts ends
  // here, with the table of what was seen so far.
  initial begin
    #(30_000_000.0);
    xcheck_pkg::report("osux_top", window_start_ns, $realtime / 1000.0);
    $error("XCHECK FAIL osux_top seed %0d: watchdog at %0.1f ns, the sequence did not end", seed, $realtime / 1000.0);
    $fatal(1, "xcheck: watchdog");
  end

endmodule
