`timescale 1ps/1fs

module xcheck_port_tb;

  import osux_pkg::*;

  localparam real CORE_HALF_PS = 370.35;
  localparam real PORT_HALF_PS = 572.4;
  localparam real CORE_RESET_PS = 40000.0;
  localparam real LINE_RESET_PS = 40000.0;

  localparam int SETTLE_CYCLES = 300;
  localparam int IDLE_CYCLES = 400;
  localparam int WINDOW_CYCLES = 1500;
  localparam int CORE_MIN_SAMPLES = WINDOW_CYCLES - 2;
  localparam int PORT_MIN_SAMPLES = int'(WINDOW_CYCLES * 740.7 / 1144.8) - 2;

  localparam logic [3:0] TYPE_IDLE = 4'h0;

  int seed;
  int core_cycle;
  logic window;
  real window_start_ns;
  real window_end_ns;

  logic core_clk;
  logic port_clk;
  logic core_rst_n;
  logic line_rst_n;

  logic [127:0] rx_data;
  logic         rx_valid;
  logic         rx_sof;
  logic [127:0] tx_data;
  logic         tx_valid;
  logic         tx_sof;
  logic         tx_ready;
  logic         ig_valid;
  logic         ig_sof;
  logic         ig_abort;
  logic [7:0]   ig_tpn;
  logic [255:0] ig_data;
  logic         ig_ready;
  logic         eg_valid;
  logic         eg_sof;
  logic         eg_idle;
  logic [7:0]   eg_tpn;
  logic [255:0] eg_data;
  logic         eg_credit;
  logic         cfg_enable;
  logic         st_line_reset;
  logic         ev_crc_error;
  logic         ev_full_drop;
  logic         ev_underrun;
  logic         scan_mode;
  logic         scan_en;
  logic [3:0]   scan_in;
  logic [3:0]   scan_out;

  osux_port dut (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .port_clk     (port_clk),
    .line_rst_n   (line_rst_n),
    .rx_data      (rx_data),
    .rx_valid     (rx_valid),
    .rx_sof       (rx_sof),
    .tx_data      (tx_data),
    .tx_valid     (tx_valid),
    .tx_sof       (tx_sof),
    .tx_ready     (tx_ready),
    .ig_valid     (ig_valid),
    .ig_sof       (ig_sof),
    .ig_abort     (ig_abort),
    .ig_tpn       (ig_tpn),
    .ig_data      (ig_data),
    .ig_ready     (ig_ready),
    .eg_valid     (eg_valid),
    .eg_sof       (eg_sof),
    .eg_idle      (eg_idle),
    .eg_tpn       (eg_tpn),
    .eg_data      (eg_data),
    .eg_credit    (eg_credit),
    .cfg_enable   (cfg_enable),
    .st_line_reset(st_line_reset),
    .ev_crc_error (ev_crc_error),
    .ev_full_drop (ev_full_drop),
    .ev_underrun  (ev_underrun),
    .scan_mode    (scan_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // probes
  xcheck_probe #(.NAME("ig_valid"), .MIN_SAMPLES(CORE_MIN_SAMPLES)) u_ig_valid (core_clk, window, 1'b1, ig_valid);
  xcheck_probe #(.NAME("ig_sof"), .MIN_SAMPLES(CORE_MIN_SAMPLES)) u_ig_sof (core_clk, window, 1'b1, ig_sof);
  xcheck_probe #(.NAME("ig_abort"), .MIN_SAMPLES(CORE_MIN_SAMPLES)) u_ig_abort (core_clk, window, 1'b1, ig_abort);
  xcheck_probe #(.NAME("eg_credit"), .MIN_SAMPLES(CORE_MIN_SAMPLES)) u_eg_credit (core_clk, window, 1'b1, eg_credit);
  xcheck_probe #(.NAME("st_line_reset"), .MIN_SAMPLES(CORE_MIN_SAMPLES))
    u_st_line_reset (core_clk, window, 1'b1, st_line_reset);
  xcheck_probe #(.NAME("ev_crc_error"), .MIN_SAMPLES(CORE_MIN_SAMPLES))
    u_ev_crc_error (core_clk, window, 1'b1, ev_crc_error);
  xcheck_probe #(.NAME("ev_full_drop"), .MIN_SAMPLES(CORE_MIN_SAMPLES))
    u_ev_full_drop (core_clk, window, 1'b1, ev_full_drop);
  xcheck_probe #(.NAME("ev_underrun"), .MIN_SAMPLES(CORE_MIN_SAMPLES))
    u_ev_underrun (core_clk, window, 1'b1, ev_underrun);
  xcheck_probe #(.NAME("tx_valid"), .MIN_SAMPLES(PORT_MIN_SAMPLES)) u_tx_valid (port_clk, window, 1'b1, tx_valid);
  xcheck_probe #(.NAME("tx_sof"), .MIN_SAMPLES(PORT_MIN_SAMPLES)) u_tx_sof (port_clk, window, 1'b1, tx_sof);
  xcheck_probe #(.WIDTH(4), .NAME("scan_out"), .MIN_SAMPLES(CORE_MIN_SAMPLES))
    u_scan_out (core_clk, window, 1'b1, scan_out);

  // data buses where the interface defines them
  xcheck_probe #(.WIDTH(8), .NAME("ig_tpn with ig_sof"), .MIN_SAMPLES(1))
    u_ig_tpn (core_clk, window, ig_sof, ig_tpn);
  xcheck_probe #(.WIDTH(256), .NAME("ig_data with data"), .MIN_SAMPLES(1))
    u_ig_data (core_clk, window, ig_valid & ~ig_abort, ig_data);
  xcheck_probe #(.WIDTH(128), .NAME("tx_data with tx_valid"), .MIN_SAMPLES(PORT_MIN_SAMPLES))
    u_tx_data (port_clk, window, tx_valid, tx_data);

  // and in every cycle, for the record only
  xcheck_probe #(.WIDTH(8), .NAME("ig_tpn any cycle"), .STRICT(0)) u_ig_tpn_any (core_clk, window, 1'b1, ig_tpn);
  xcheck_probe #(.WIDTH(256), .NAME("ig_data any cycle"), .STRICT(0)) u_ig_data_any (core_clk, window, 1'b1, ig_data);

  // clocks, each with its own phase
  initial begin
    real core_phase_ps;
    real port_phase_ps;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    core_phase_ps = $urandom_range(740, 1);
    port_phase_ps = $urandom_range(1144, 1);
    $display("xcheck: seed %0d, core_clk phase %0.0f ps, port_clk phase %0.0f ps", seed, core_phase_ps,
             port_phase_ps);
    core_clk = 1'b0;
    port_clk = 1'b0;
    fork
      begin
        #(core_phase_ps);
        forever begin
          core_clk = ~core_clk;
          #(CORE_HALF_PS);
        end
      end
      begin
        #(port_phase_ps);
        forever begin
          port_clk = ~port_clk;
          #(PORT_HALF_PS);
        end
      end
    join_none
  end

  always @(posedge core_clk) begin
    core_cycle <= core_cycle + 1;
  end

  // both resets are low from time 0 for exactly their minimum. a gap before
  // they assert would only show the unknown state to assertions whose
  // disable condition is itself unknown.
  initial begin
    core_rst_n = 1'b0;
    line_rst_n = 1'b0;
    fork
      #(CORE_RESET_PS) core_rst_n = 1'b1;
      #(LINE_RESET_PS) line_rst_n = 1'b1;
    join
  end

  // known inputs from the start
  initial begin
    rx_data = '0;
    rx_valid = 1'b0;
    rx_sof = 1'b0;
    tx_ready = 1'b1;
    ig_ready = 1'b1;
    eg_valid = 1'b0;
    eg_sof = 1'b0;
    eg_idle = 1'b0;
    eg_tpn = '0;
    eg_data = '0;
    cfg_enable = 1'b0;
    scan_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    window = 1'b0;
    core_cycle = 0;
  end

  function automatic logic [127:0] frame_word(logic [3:0] kind, logic [7:0] tpn, bit good_crc, int index);
    logic [127:0] word;
    if (index != 0) begin
      return {4{8'(index), tpn, 16'h5a00 + 16'(index)}};
    end
    if (kind == TYPE_IDLE) begin
      return '0;
    end
    word = '0;
    word[HDR_TYPE_MSB:HDR_TYPE_LSB] = kind;
    word[HDR_TPN_MSB:HDR_TPN_LSB] = tpn;
    word[111:80] = 32'h1357_9bdf;
    word[63:0] = {8{tpn}};
    word[HDR_CRC_MSB:HDR_CRC_LSB] = header_crc(word) ^ (good_crc ? 8'h00 : 8'h5a);
    return word;
  endfunction

  // words are driven on the falling edge, with a gap after word 3
  task automatic send_rx_frame(logic [3:0] kind, logic [7:0] tpn, bit good_crc, int words);
    for (int index = 0; index < words; index++) begin
      @(negedge port_clk);
      rx_valid = 1'b1;
      rx_sof = index == 0;
      rx_data = frame_word(kind, tpn, good_crc, index);
      if (index == 3) begin
        @(negedge port_clk);
        rx_valid = 1'b0;
        rx_sof = 1'b0;
        rx_data = '0;
      end
    end
    @(negedge port_clk);
    rx_valid = 1'b0;
    rx_sof = 1'b0;
    rx_data = '0;
  endtask

  task automatic send_eg_idle();
    @(negedge core_clk);
    eg_valid = 1'b1;
    eg_sof = 1'b1;
    eg_idle = 1'b1;
    @(negedge core_clk);
    eg_valid = 1'b0;
    eg_sof = 1'b0;
    eg_idle = 1'b0;
  endtask

  // one sixth every other cycle, as the read path delivers them
  task automatic send_eg_frame(logic [7:0] tpn);
    for (int sixth = 0; sixth < 6; sixth++) begin
      @(negedge core_clk);
      eg_valid = 1'b1;
      eg_sof = sixth == 0;
      eg_tpn = sixth == 0 ? tpn : 8'h00;
      eg_data = {frame_word(TYPE_DATA, 8'h77, 1'b1, 2 * sixth + 1), frame_word(TYPE_DATA, 8'h77, 1'b1, 2 * sixth)};
      @(negedge core_clk);
      eg_valid = 1'b0;
      eg_sof = 1'b0;
      eg_tpn = '0;
      eg_data = '0;
    end
  endtask

  // window
  initial begin
    int window_open_cycle;
    wait (core_rst_n === 1'b1 && line_rst_n === 1'b1);
    repeat (SETTLE_CYCLES) @(posedge core_clk);
    @(posedge core_clk);
    window = 1'b1;
    window_open_cycle = core_cycle;
    window_start_ns = $realtime / 1000.0;

    repeat (IDLE_CYCLES) @(negedge core_clk);

    // traffic, with the port disabled first
    send_rx_frame(TYPE_DATA, 8'h21, 1'b1, 12);
    repeat (4) @(negedge core_clk);
    cfg_enable = 1'b1;
    repeat (20) @(negedge core_clk);
    fork
      begin
        send_rx_frame(TYPE_DATA, 8'h22, 1'b1, 12);
        send_rx_frame(TYPE_DATA, 8'h23, 1'b0, 12);
        send_rx_frame(TYPE_IDLE, 8'h00, 1'b1, 12);
        send_rx_frame(TYPE_DATA, 8'h24, 1'b1, 5);
        send_rx_frame(TYPE_DATA, 8'h25, 1'b1, 12);
      end
      begin
        repeat (10) @(negedge core_clk);
        send_eg_idle();
        repeat (3) @(negedge core_clk);
        send_eg_frame(8'h42);
        repeat (30) @(negedge core_clk);
        send_eg_frame(8'h43);
      end
      begin
        // ig_ready and tx_ready drop now and then, so that offers repeat and the line stalls
        repeat (200) begin
          @(negedge core_clk);
          ig_ready = (core_cycle % 3) != 0;
        end
        ig_ready = 1'b1;
      end
      begin
        repeat (150) begin
          @(negedge port_clk);
          tx_ready = ($urandom_range(4, 0)) != 0;
        end
        tx_ready = 1'b1;
      end
    join

    wait (core_cycle >= window_open_cycle + WINDOW_CYCLES);
    @(posedge core_clk);
    window = 1'b0;
    window_end_ns = $realtime / 1000.0;
    #1;
    finish_check();
  end

  task automatic finish_check();
    string problems;
    xcheck_pkg::report("osux_port", window_start_ns, window_end_ns);
    problems = xcheck_pkg::problems();
    if (problems == "") begin
      $display("XCHECK PASS osux_port seed %0d", seed);
    end else begin
      $error("XCHECK FAIL osux_port seed %0d:%s", seed, problems);
    end
    $finish;
  endtask

  // the sequence needs a fraction of this. a clock that never starts ends
  // here, with the table of what was seen so far.
  initial begin
    #(5_000_000.0);
    xcheck_pkg::report("osux_port", window_start_ns, $realtime / 1000.0);
    $error("XCHECK FAIL osux_port seed %0d: watchdog at %0.1f ns, the sequence did not end", seed, $realtime / 1000.0);
    $fatal(1, "xcheck: watchdog");
  end

endmodule
