package osux_ref_pkg;

  localparam int PORTS = 8;
  localparam int QUEUES = 256;
  localparam int POSITIONS = 256;
  localparam int FRAME_WORDS = 12;
  localparam int SLOT_LIMIT_DEFAULT = 42;
  localparam int CAL_LAST_DEFAULT = 255;
  localparam logic [31:0] ID_VALUE = 32'h4F53_5558;

  // register map
  localparam logic [15:0] ADDR_ID = 16'h0000;
  localparam logic [15:0] ADDR_INFO = 16'h0004;
  localparam int PORT_CTRL = 'h00;
  localparam int SLOT_LIMIT = 'h04;
  localparam int CAL_LAST = 'h08;
  localparam int PORT_STATUS = 'h0C;
  localparam int RX_FRAMES = 'h10;
  localparam int RX_CRC_ERRORS = 'h14;
  localparam int RX_FULL_DROPS = 'h18;
  localparam int LOOKUP_MISSES = 'h1C;
  localparam int LIMIT_DROPS = 'h20;
  localparam int ABORTS = 'h24;
  localparam int TX_FRAMES = 'h28;
  localparam int TX_IDLES = 'h2C;
  localparam int TX_UNDERRUNS = 'h30;
  localparam int QUEUED = 'h34;

  // allowances in ns for what the pins cannot show
  localparam realtime INF = 1.0e30;
  localparam realtime TOP_LATENCY = 150.0;
  localparam realtime ENQUEUE_LATENCY = 150.0;
  localparam realtime EVENT_LATENCY = 60.0;
  localparam realtime CFG_SYNC = 60.0;
  localparam realtime INGRESS_FLUSH = 80.0;
  localparam realtime DEQUEUE_LEAD = 800.0;
  localparam realtime ORDER_SLACK = 40.0;
  localparam realtime CAL_READ_SLACK = 50.0;

  // causes of an allowed loss
  localparam int CAUSE_LIMIT = 1;
  localparam int CAUSE_CLOSED = 2;
  localparam int CAUSE_INGRESS = 4;
  localparam int CAUSE_EGRESS = 8;
  localparam int CAUSE_CORE = 16;

  function automatic logic [15:0] port_addr(int port, int offset);
    return 16'(32'h0100 + 32'h40 * port + offset);
  endfunction

  function automatic logic [15:0] conn_addr(int port, int tpn);
    return 16'(32'h4000 + 32'h400 * port + 4 * tpn);
  endfunction

  function automatic logic [15:0] cal_addr(int egress, int position);
    return 16'(32'h6000 + 32'h400 * egress + 4 * position);
  endfunction

  function automatic logic [31:0] conn_entry(bit valid, int egress, int queue, int new_tpn);
    return {valid, 12'd0, 3'(egress), 8'(queue), 8'(new_tpn)};
  endfunction

  function automatic logic [31:0] cal_entry(bit valid, int queue);
    return {23'd0, valid, 8'(queue)};
  endfunction

  // header crc, x^8 + x^2 + x + 1 over bits [127:72], msb first
  function automatic logic [7:0] hcrc(logic [127:0] word);
    logic [7:0] crc;
    crc = 8'h00;
    for (int bit_index = 127; bit_index >= 72; bit_index--) begin
      if (crc[7] ^ word[bit_index])
        crc = {crc[6:0], 1'b0} ^ 8'h07;
      else
        crc = {crc[6:0], 1'b0};
    end
    return crc;
  endfunction

  function automatic logic [127:0] with_hcrc(logic [127:0] word);
    logic [127:0] result;
    result = word;
    result[71:64] = hcrc(word);
    return result;
  endfunction

  function automatic logic [63:0] mix64(logic [63:0] value);
    logic [63:0] x;
    x = value + 64'h9E37_79B9_7F4A_7C15;
    x = (x ^ (x >> 30)) * 64'hBF58_476D_1CE4_E5B9;
    x = (x ^ (x >> 27)) * 64'h94D0_49BB_1331_11EB;
    return x ^ (x >> 31);
  endfunction

  // payload words are a function of the frame id, so a sixth of another frame shows
  function automatic logic [127:0] body_word(int port, int seq, int index);
    logic [63:0] key;
    key = {8'(port), 24'(seq), 8'(index), 24'h5A17C3};
    return {mix64(key), mix64(~key)};
  endfunction

  function automatic logic [31:0] frame_id(int port, int seq);
    return {8'(port), 24'(seq)};
  endfunction

  function automatic bit is_idle_osu(logic [127:0] words[FRAME_WORDS]);
    if (words[0][127:64] != 64'd0)
      return 0;
    for (int index = 1; index < FRAME_WORDS; index++) begin
      if (words[index] != 128'd0)
        return 0;
    end
    return 1;
  endfunction

  function automatic string hex128(logic [127:0] word);
    return $sformatf("%032h", word);
  endfunction

  class osux_timeline;
    logic [31:0] values[$];
    realtime starts[$];
    realtime dones[$];

    function void set_now(realtime t, logic [31:0] value);
      values.push_back(value);
      starts.push_back(t);
      dones.push_back(t);
    endfunction

    function void begin_change(realtime t, logic [31:0] value);
      values.push_back(value);
      starts.push_back(t);
      dones.push_back(INF);
    endfunction

    function void end_change(realtime t);
      if (dones.size() > 0 && dones[$] == INF)
        dones[dones.size() - 1] = t;
    endfunction

    function bit known();
      return values.size() > 0;
    endfunction

    function logic [31:0] current();
      return values[$];
    endfunction

    // every value in force at some time in [a, b]
    function void possible(realtime a, realtime b, ref logic [31:0] found[$]);
      int base[1];
      found.delete();
      base[0] = -1;
      for (int index = 0; index < values.size(); index++) begin
        if (starts[index] <= a)
          base[0] = index;
      end
      if (base[0] >= 0) begin
        if (dones[base[0]] > a && base[0] > 0)
          add_value(found, values[base[0] - 1]);
        add_value(found, values[base[0]]);
      end
      for (int index = base[0] + 1; index < values.size(); index++) begin
        if (starts[index] <= b)
          add_value(found, values[index]);
      end
    endfunction

    static function void add_value(ref logic [31:0] found[$], input logic [31:0] value);
      foreach (found[index]) begin
        if (found[index] == value)
          return;
      end
      found.push_back(value);
    endfunction
  endclass

  class osux_frame;
    int port;
    int seq;
    int epoch;
    logic [127:0] words[FRAME_WORDS];
    int length;
    realtime sof_time;
    realtime end_time;
    bit ended;
    int causes;
    bit may_drop;
    bit counts_unsure;
    bit gone;
    realtime gone_time;
    bit delivered;
    int tx_egress;
    realtime tx_time;
    bit measured;
    int option_count;
    int option_egress[4];
    int option_queue[4];
    int option_tpn[4];
    int invalid_options;
  endclass

  class osux_ref_model;

    // configuration shadow
    osux_timeline conn[PORTS][256];
    osux_timeline cal[PORTS][POSITIONS];
    osux_timeline cal_last[PORTS];
    osux_timeline enable[PORTS];
    logic [31:0] port_ctrl[PORTS];
    logic [31:0] slot_limit[PORTS];
    logic [31:0] cal_last_value[PORTS];
    int depth;

    // frames
    osux_frame frames[$];
    osux_frame by_id[int];
    osux_frame pending[PORTS][$];
    int next_seq[PORTS];
    int epoch;
    realtime epoch_from;
    realtime core_reset_at;

    // order per egress, queue and ingress port
    realtime last_arrival[PORTS][QUEUES][PORTS];

    // calendar walk
    bit [POSITIONS-1:0] walk_set[PORTS];
    bit walk_on[PORTS];
    realtime walk_origin[PORTS];
    realtime osu_times[PORTS][$];

    // disturbance windows
    bit ingress_open[PORTS];
    realtime ingress_until[PORTS];
    int ingress_cause[PORTS];
    bit egress_open[PORTS];
    realtime egress_until[PORTS];
    int egress_cause[PORTS];
    bit may_fill[PORTS];
    realtime closed_until[PORTS];
    bit closed_open[PORTS];
    int egress_resets[PORTS];
    realtime line_reset_at[PORTS];

    // what the lines showed
    int idles_seen[PORTS];
    int data_seen[PORTS];
    int cuts_seen[PORTS];
    bit blind[PORTS];
    realtime strict_from[PORTS];
    realtime strict_to[PORTS];

    // figure
    realtime measure_from;
    realtime measure_to;
    longint offered_cycles[PORTS];

    int trace_port;
    string findings;
    int error_count;
    int errors_by_tag[string];
    int errors_shown;
    int error_limit;

    function new();
      depth = 0;
      epoch = 0;
      epoch_from = 0.0;
      core_reset_at = -INF;
      error_count = 0;
      errors_shown = 0;
      error_limit = 20;
      trace_port = -1;
      findings = "";
      measure_from = INF;
      measure_to = INF;
      for (int port = 0; port < PORTS; port++) begin
        cal_last[port] = new();
        enable[port] = new();
        enable[port].set_now(0.0, 0);
        cal_last[port].set_now(0.0, CAL_LAST_DEFAULT);
        port_ctrl[port] = 0;
        slot_limit[port] = SLOT_LIMIT_DEFAULT;
        cal_last_value[port] = CAL_LAST_DEFAULT;
        next_seq[port] = 0;
        walk_on[port] = 0;
        walk_set[port] = '0;
        walk_origin[port] = 0.0;
        ingress_open[port] = 0;
        ingress_until[port] = -INF;
        ingress_cause[port] = 0;
        egress_open[port] = 0;
        egress_until[port] = -INF;
        egress_cause[port] = 0;
        may_fill[port] = 0;
        closed_open[port] = 0;
        closed_until[port] = -INF;
        egress_resets[port] = 0;
        line_reset_at[port] = -INF;
        idles_seen[port] = 0;
        data_seen[port] = 0;
        cuts_seen[port] = 0;
        blind[port] = 0;
        strict_from[port] = INF;
        strict_to[port] = INF;
        offered_cycles[port] = 0;
      end
      clear_order();
    endfunction

    function void fail(string tag, string message);
      error_count++;
      if (errors_by_tag.exists(tag))
        errors_by_tag[tag]++;
      else
        errors_by_tag[tag] = 1;
      if (errors_shown < error_limit) begin
        errors_shown++;
        $display("BENCH FAIL %s%s at %0.3f ns: %s", tag, findings == "" ? "" : {" [", findings, "]"}, $realtime, message);
      end
    endfunction

    function void clear_order();
      for (int egress = 0; egress < PORTS; egress++)
        clear_order_egress(egress);
    endfunction

    function void clear_order_egress(int egress);
      for (int queue = 0; queue < QUEUES; queue++)
        for (int port = 0; port < PORTS; port++)
          last_arrival[egress][queue][port] = -INF;
    endfunction

    // apb side

    function bit address_mapped(logic [15:0] addr);
      logic [15:0] word_addr;
      int offset;
      word_addr = {addr[15:2], 2'b00};
      if (word_addr == ADDR_ID || word_addr == ADDR_INFO)
        return 1;
      if (word_addr >= 16'h0100 && word_addr < 16'h0300) begin
        offset = int'(word_addr - 16'h0100) % 'h40;
        return offset <= QUEUED;
      end
      return word_addr >= 16'h4000 && word_addr < 16'h8000;
    endfunction

    function bit address_writable(logic [15:0] addr);
      logic [15:0] word_addr;
      int offset;
      word_addr = {addr[15:2], 2'b00};
      if (word_addr >= 16'h4000 && word_addr < 16'h8000)
        return 1;
      if (word_addr >= 16'h0100 && word_addr < 16'h0300) begin
        offset = int'(word_addr - 16'h0100) % 'h40;
        return offset == PORT_CTRL || offset == SLOT_LIMIT || offset == CAL_LAST;
      end
      return 0;
    endfunction

    function bit expect_error(logic [15:0] addr, bit write, logic [3:0] strobe);
      if (!address_mapped(addr))
        return 1;
      if (!write)
        return 0;
      if (!address_writable(addr))
        return 1;
      if (addr >= 16'h4000 && strobe != 4'hF)
        return 1;
      return 0;
    endfunction

    function osux_timeline table_line(logic [15:0] addr);
      int index;
      int unit_index;
      index = int'(addr[9:2]);
      unit_index = int'(addr[12:10]);
      if (addr < 16'h6000) begin
        if (conn[unit_index][index] == null)
          conn[unit_index][index] = new();
        return conn[unit_index][index];
      end
      if (cal[unit_index][index] == null)
        cal[unit_index][index] = new();
      return cal[unit_index][index];
    endfunction

    static function logic [31:0] apply_strobe(logic [31:0] old_value, logic [31:0] data, logic [3:0] strobe);
      logic [31:0] result;
      result = old_value;
      for (int lane = 0; lane < 4; lane++) begin
        if (strobe[lane])
          result[lane*8 +: 8] = data[lane*8 +: 8];
      end
      return result;
    endfunction

    function void write_begin(logic [15:0] addr, logic [31:0] data, logic [3:0] strobe, realtime t);
      logic [15:0] word_addr;
      int port;
      int offset;
      logic [31:0] value;
      if (expect_error(addr, 1, strobe))
        return;
      word_addr = {addr[15:2], 2'b00};
      if (word_addr >= 16'h4000) begin
        osux_timeline line;
        line = table_line(word_addr);
        line.begin_change(t, data);
        return;
      end
      port = int'(word_addr - 16'h0100) / 'h40;
      offset = int'(word_addr - 16'h0100) % 'h40;
      if (offset == PORT_CTRL) begin
        value = apply_strobe(port_ctrl[port], data, strobe) & 32'h3;
        if (value[0] != port_ctrl[port][0])
          enable[port].begin_change(t, value[0]);
        if (value[0] && !port_ctrl[port][0])
          walk_start(port, t);
        port_ctrl[port] = value;
      end else if (offset == SLOT_LIMIT) begin
        slot_limit[port] = apply_strobe(slot_limit[port], data, strobe) & 32'h1FF;
      end else if (offset == CAL_LAST) begin
        value = apply_strobe(cal_last_value[port], data, strobe) & 32'hFF;
        cal_last[port].begin_change(t, value);
        cal_last_value[port] = value;
      end
    endfunction

    function void write_end(logic [15:0] addr, realtime t);
      logic [15:0] word_addr;
      int port;
      int offset;
      word_addr = {addr[15:2], 2'b00};
      if (word_addr >= 16'h4000 && word_addr < 16'h8000) begin
        osux_timeline line;
        line = table_line(word_addr);
        line.end_change(t);
        return;
      end
      if (word_addr < 16'h0100 || word_addr >= 16'h0300)
        return;
      port = int'(word_addr - 16'h0100) / 'h40;
      offset = int'(word_addr - 16'h0100) % 'h40;
      if (offset == PORT_CTRL)
        enable[port].end_change(t + CFG_SYNC);
      else if (offset == CAL_LAST)
        cal_last[port].end_change(t);
    endfunction

    // checks the read data of everything but the counters and status
    function void check_read(logic [15:0] addr, logic [31:0] data);
      logic [15:0] word_addr;
      int port;
      int offset;
      word_addr = {addr[15:2], 2'b00};
      if (word_addr == ADDR_ID) begin
        if (data != ID_VALUE)
          fail("APB", $sformatf("ID reads %08h", data));
        return;
      end
      if (word_addr == ADDR_INFO) begin
        if (data[7:0] < 7 || data[7:0] > 13 || int'(data[15:8]) != 12 + int'(data[7:0]) / 2)
          fail("APB", $sformatf("INFO reads %08h: depth out of 7 to 13 or credits not 12 + depth/2", data));
        depth = int'(data[7:0]);
        return;
      end
      if (word_addr >= 16'h4000 && word_addr < 16'h8000) begin
        osux_timeline line;
        line = table_line(word_addr);
        if (line.known() && data != line.current())
          fail("APB", $sformatf("table entry %04h reads %08h, written %08h", word_addr, data, line.current()));
        return;
      end
      if (word_addr < 16'h0100 || word_addr >= 16'h0300)
        return;
      port = int'(word_addr - 16'h0100) / 'h40;
      offset = int'(word_addr - 16'h0100) % 'h40;
      if (offset == PORT_CTRL && data[1:0] != port_ctrl[port][1:0])
        fail("APB", $sformatf("PORT_CTRL %0d reads %08h, expected %0h in bits [1:0]", port, data, port_ctrl[port]));
      if (offset == SLOT_LIMIT && data[8:0] != slot_limit[port][8:0])
        fail("APB", $sformatf("SLOT_LIMIT %0d reads %08h, expected %0d", port, data, slot_limit[port]));
      if (offset == CAL_LAST && data[7:0] != cal_last_value[port][7:0])
        fail("APB", $sformatf("CAL_LAST %0d reads %08h, expected %0d", port, data, cal_last_value[port]));
    endfunction

    // line side

    function osux_frame new_frame(int port, realtime t);
      osux_frame frame;
      frame = new();
      frame.port = port;
      frame.seq = next_seq[port];
      next_seq[port]++;
      frame.epoch = epoch;
      frame.length = 0;
      frame.sof_time = t;
      frame.end_time = INF;
      frame.ended = 0;
      frame.causes = 0;
      frame.may_drop = 0;
      frame.counts_unsure = 0;
      frame.gone = 0;
      frame.delivered = 0;
      frame.tx_egress = -1;
      frame.measured = t >= measure_from && t < measure_to;
      return frame;
    endfunction

    // called when word 0 has been driven
    function void rx_start(osux_frame frame);
      frames.push_back(frame);
      by_id[int'(frame_id(frame.port, frame.seq))] = frame;
      if (ingress_disturbed(frame.port, frame.sof_time))
        mark_drop(frame, ingress_cause[frame.port] | CAUSE_INGRESS);
      if (frame.sof_time < epoch_from)
        mark_drop(frame, CAUSE_CORE);
      resolve_options(frame);
      for (int index = 0; index < frame.option_count; index++) begin
        int egress;
        egress = frame.option_egress[index];
        pending[egress].push_back(frame);
        if (egress_disturbed(egress, frame.sof_time))
          mark_drop(frame, egress_cause[egress]);
        if (closed_open[egress] || frame.sof_time < closed_until[egress])
          mark_drop(frame, CAUSE_CLOSED);
        if (may_fill[egress])
          mark_drop(frame, CAUSE_LIMIT);
      end
    endfunction

    function void rx_end(osux_frame frame, realtime t);
      frame.ended = 1;
      frame.end_time = t;
      if (ingress_disturbed(frame.port, t))
        mark_drop(frame, ingress_cause[frame.port] | CAUSE_INGRESS);
    endfunction

    function void mark_drop(osux_frame frame, int cause);
      frame.may_drop = 1;
      frame.causes |= cause;
      if (cause & (CAUSE_INGRESS | CAUSE_CORE))
        frame.counts_unsure = 1;
    endfunction

    function bit ingress_disturbed(int port, realtime t);
      return ingress_open[port] || t < ingress_until[port];
    endfunction

    function bit egress_disturbed(int egress, realtime t);
      return egress_open[egress] || t < egress_until[egress];
    endfunction

    function bit crc_good(osux_frame frame);
      return hcrc(frame.words[0]) == frame.words[0][71:64];
    endfunction

    function bit is_data(osux_frame frame);
      return crc_good(frame) && frame.words[0][127:124] == 4'h1;
    endfunction

    // enable values the port side may have used at word 0
    function void enable_values(osux_frame frame, ref logic [31:0] found[$]);
      enable[frame.port].possible(frame.sof_time, frame.sof_time, found);
    endfunction

    // connection entries the frame may have used
    function void resolve_options(osux_frame frame);
      logic [31:0] entries[$];
      osux_timeline line;
      int tpn;
      frame.option_count = 0;
      frame.invalid_options = 0;
      if (!is_data(frame))
        return;
      tpn = int'(frame.words[0][119:112]);
      line = conn[frame.port][tpn];
      if (line == null || !line.known()) begin
        fail("BENCH", $sformatf("port %0d sent TPN %0d whose connection entry was never written", frame.port, tpn));
        return;
      end
      line.possible(frame.sof_time, frame.sof_time + TOP_LATENCY, entries);
      foreach (entries[index]) begin
        if (!entries[index][31]) begin
          frame.invalid_options++;
        end else if (frame.option_count < 4) begin
          frame.option_egress[frame.option_count] = int'(entries[index][18:16]);
          frame.option_queue[frame.option_count] = int'(entries[index][15:8]);
          frame.option_tpn[frame.option_count] = int'(entries[index][7:0]);
          frame.option_count++;
        end
      end
    endfunction

    function logic [127:0] egress_word0(osux_frame frame, int new_tpn);
      logic [127:0] word;
      word = frame.words[0];
      word[119:112] = 8'(new_tpn);
      return with_hcrc(word);
    endfunction

    // egress side

    function void note_osu_time(int egress, realtime t);
      osu_times[egress].push_back(t);
      if (osu_times[egress].size() > 8)
        void'(osu_times[egress].pop_front());
    endfunction

    function void tx_osu(int egress, logic [127:0] words[FRAME_WORDS], realtime t);
      osux_frame frame;
      int id;
      int match[1];
      int match_index;
      int queue_a;
      int queue_b;
      bit content_good;
      bit cut_by_reset;
      logic [31:0] enables[$];

      note_osu_time(egress, t);

      if (is_idle_osu(words)) begin
        if (t >= epoch_from)
          idles_seen[egress]++;
        if (t >= strict_from[egress] && t < strict_to[egress])
          fail("DR-2", $sformatf("egress %0d sent an idle OSU after warm-up", egress));
        walk_step(egress, 1, -1, -1, t);
        return;
      end

      if (words[0][127:124] != 4'h1) begin
        fail("DATA", $sformatf("egress %0d sent an OSU that is neither idle nor data: word 0 %s", egress, hex128(words[0])));
        walk_lost(egress);
        return;
      end
      if (hcrc(words[0]) != words[0][71:64]) begin
        fail("DATA", $sformatf("egress %0d sent a header CRC of %02h, expected %02h", egress, words[0][71:64], hcrc(words[0])));
      end

      id = int'(words[0][63:32]);
      if (!by_id.exists(id)) begin
        fail("DATA", $sformatf("egress %0d sent a frame that no port sent: word 0 %s", egress, hex128(words[0])));
        walk_lost(egress);
        return;
      end
      frame = by_id[id];
      resolve_options(frame);

      match[0] = -1;
      for (int index = 0; index < frame.option_count; index++) begin
        if (frame.option_egress[index] == egress && match[0] < 0 && egress_word0(frame, frame.option_tpn[index]) == words[0])
          match[0] = index;
      end
      if (match[0] < 0) begin
        for (int index = 0; index < frame.option_count; index++) begin
          if (frame.option_egress[index] == egress && match[0] < 0)
            match[0] = index;
        end
        if (match[0] < 0) begin
          fail("DATA", $sformatf("frame %0d.%0d left at egress %0d, which its connection entry does not name", frame.port, frame.seq, egress));
          walk_lost(egress);
          return;
        end
      end
      match_index = match[0];

      content_good = egress_word0(frame, frame.option_tpn[match_index]) == words[0];
      for (int index = 1; index < FRAME_WORDS; index++) begin
        if (words[index] != frame.words[index])
          content_good = 0;
      end
      if (!content_good) begin
        cut_by_reset = (egress_cause[egress] & CAUSE_CORE) != 0 && egress_disturbed(egress, t) && zero_tail(frame, words);
        if (cut_by_reset) begin
          cuts_seen[egress]++;
          frame.gone = 1;
          frame.gone_time = t;
          walk_lost(egress);
          return;
        end
        for (int index = 0; index < FRAME_WORDS; index++) begin
          logic [127:0] expected;
          expected = index == 0 ? egress_word0(frame, frame.option_tpn[match_index]) : frame.words[index];
          if (words[index] != expected) begin
            fail("DATA", $sformatf("frame %0d.%0d at egress %0d, word %0d is %s, expected %s", frame.port, frame.seq, egress, index, hex128(words[index]), hex128(expected)));
            break;
          end
        end
      end

      if (frame.length < FRAME_WORDS)
        fail("DATA", $sformatf("frame %0d.%0d was cut at word %0d on ingress and still left at egress %0d", frame.port, frame.seq, frame.length, egress));
      enable_values(frame, enables);
      if (enables.size() == 1 && enables[0] == 0)
        fail("DATA", $sformatf("frame %0d.%0d arrived while port %0d was disabled and still left", frame.port, frame.seq, frame.port));
      if (frame.delivered)
        fail("DATA", $sformatf("frame %0d.%0d left twice (egress %0d at %0.3f ns and egress %0d)", frame.port, frame.seq, frame.tx_egress, frame.tx_time, egress));
      if (frame.gone && t >= frame.gone_time)
        fail("RESET", $sformatf("frame %0d.%0d left at egress %0d after a reset had to discard it", frame.port, frame.seq, egress));

      check_order(frame, egress, match_index);

      queue_a = frame.option_queue[match_index];
      queue_b = queue_a;
      for (int index = 0; index < frame.option_count; index++) begin
        if (frame.option_egress[index] == egress && frame.option_queue[index] != queue_a)
          queue_b = frame.option_queue[index];
      end
      walk_step(egress, 0, queue_a, queue_b, t);

      frame.delivered = 1;
      frame.tx_egress = egress;
      frame.tx_time = t;
      if (t >= epoch_from)
        data_seen[egress]++;
    endfunction

    function bit zero_tail(osux_frame frame, logic [127:0] words[FRAME_WORDS]);
      int first_zero;
      first_zero = FRAME_WORDS;
      for (int index = FRAME_WORDS - 1; index >= 1; index--) begin
        if (words[index] == 128'd0)
          first_zero = index;
        else
          break;
      end
      if (first_zero == FRAME_WORDS)
        return 0;
      for (int index = 1; index < first_zero; index++) begin
        if (words[index] != frame.words[index])
          return 0;
      end
      return 1;
    endfunction

    // a frame seen at the pins with fewer than twelve words
    function void tx_cut(int egress, logic [127:0] word0, int count, realtime t, bit allowed);
      int id;
      if (!allowed) begin
        fail("LINE", $sformatf("egress %0d cut an OSU after %0d words", egress, count));
      end
      cuts_seen[egress]++;
      id = int'(word0[63:32]);
      if (word0[127:124] == 4'h1 && by_id.exists(id)) begin
        osux_frame frame;
        frame = by_id[id];
        if (!frame.delivered && !frame.gone) begin
          frame.gone = 1;
          frame.gone_time = t;
        end
      end
      walk_lost(egress);
    endfunction

    function void check_order(osux_frame frame, int egress, int match_index);
      int queue;
      realtime arrival;
      realtime window;
      queue = frame.option_queue[match_index];
      arrival = frame.end_time;
      for (int port = 0; port < PORTS; port++) begin
        realtime later;
        later = last_arrival[egress][queue][port];
        if (later == -INF)
          continue;
        if (port == frame.port) begin
          if (later > arrival)
            fail("DR-7", $sformatf("frame %0d.%0d left queue %0d of egress %0d after a later frame of the same port", frame.port, frame.seq, queue, egress));
        end else begin
          window = frame_time(port) > frame_time(frame.port) ? frame_time(port) : frame_time(frame.port);
          if (later - arrival > window + ORDER_SLACK)
            fail("DR-7", $sformatf("frame %0d.%0d left queue %0d of egress %0d after a frame of port %0d that arrived %0.1f ns later", frame.port, frame.seq, queue, egress, port, later - arrival));
        end
      end
      if (arrival > last_arrival[egress][queue][frame.port])
        last_arrival[egress][queue][frame.port] = arrival;
    endfunction

    function realtime frame_time(int port);
      return port_ctrl[port][1] ? 143.4 : 13.74;
    endfunction

    // calendar walk

    function void walk_start(int egress, realtime t);
      walk_on[egress] = 1;
      walk_set[egress] = '0;
      walk_set[egress][0] = 1;
      walk_origin[egress] = t;
      osu_times[egress].delete();
    endfunction

    // position unknown after frames were lost
    function void walk_lost(int egress);
      if (walk_on[egress])
        walk_set[egress] = '1;
    endfunction

    function void walk_stop(int egress);
      walk_on[egress] = 0;
    endfunction

    // a frame that must be in the queue when the position is read
    string busy_frame;
    string pruned[PORTS];

    function bit queue_surely_busy(int egress, int queue, realtime t_read);
      osux_frame keep[$];
      bit busy[1];
      busy[0] = 0;
      foreach (pending[egress][index]) begin
        osux_frame frame;
        frame = pending[egress][index];
        if (frame.delivered || frame.gone)
          continue;
        keep.push_back(frame);
        if (busy[0] || frame.may_drop || !frame.ended || frame.epoch != epoch || frame.length < FRAME_WORDS)
          continue;
        if (frame.option_count != 1 || frame.invalid_options != 0)
          continue;
        if (frame.option_egress[0] != egress || frame.option_queue[0] != queue)
          continue;
        if (frame.end_time + ENQUEUE_LATENCY < t_read && must_leave(frame)) begin
          busy[0] = 1;
          busy_frame = $sformatf("frame %0d.%0d, in since %0.1f ns", frame.port, frame.seq, frame.end_time);
        end
      end
      pending[egress] = keep;
      return busy[0];
    endfunction

    function void walk_step(int egress, bit idle, int queue_a, int queue_b, realtime t);
      bit [POSITIONS-1:0] next_set[1];
      bit ok[1];
      logic [31:0] lasts[$];
      logic [31:0] entries[$];
      realtime t_read;
      string reason[1];

      if (!walk_on[egress])
        return;
      t_read = walk_origin[egress];
      if (osu_times[egress].size() >= 6 && osu_times[egress][osu_times[egress].size() - 6] > t_read)
        t_read = osu_times[egress][osu_times[egress].size() - 6];
      t_read = t_read - CAL_READ_SLACK;
      cal_last[egress].possible(t_read, t, lasts);
      next_set[0] = '0;
      reason[0] = "";

      for (int position = 0; position < POSITIONS; position++) begin
        if (!walk_set[egress][position])
          continue;
        if (cal[egress][position] == null || !cal[egress][position].known()) begin
          entries.delete();
          entries.push_back(32'hFFFF_FFFF);
        end else begin
          cal[egress][position].possible(t_read, t, entries);
        end
        ok[0] = 0;
        if (idle) begin
          next_set[0][position] = 1;
          foreach (entries[index]) begin
            if (entries[index] == 32'hFFFF_FFFF || !entries[index][8])
              ok[0] = 1;
            else if (!queue_surely_busy(egress, int'(entries[index][7:0]), t_read))
              ok[0] = 1;
            else
              reason[0] = $sformatf("position %0d names queue %0d, which held %s", position, entries[index][7:0], busy_frame);
          end
        end else begin
          foreach (entries[index]) begin
            if (entries[index] == 32'hFFFF_FFFF)
              ok[0] = 1;
            else if (entries[index][8] && (int'(entries[index][7:0]) == queue_a || int'(entries[index][7:0]) == queue_b))
              ok[0] = 1;
          end
        end
        if (ok[0]) begin
          foreach (lasts[index]) begin
            if (position >= int'(lasts[index][7:0]))
              next_set[0][0] = 1;
            else
              next_set[0][position + 1] = 1;
          end
        end
      end

      if (egress == trace_port)
        $display("trace: %0.3f egress %0d %s queue %0d/%0d, read from %0.3f, set %h -> %h", t, egress, idle ? "idle" : "data", queue_a, queue_b, t_read, walk_set[egress], next_set[0]);
      if (idle && reason[0] != "")
        pruned[egress] = reason[0];
      if (next_set[0] == '0) begin
        if (idle)
          fail("CAL", $sformatf("egress %0d sent an idle OSU where the calendar names a queue with a frame (%s)", egress, reason[0]));
        else
          fail("CAL", $sformatf("egress %0d sent a frame of queue %0d where the calendar walk names no such position%s", egress, queue_a,
                                pruned[egress] == "" ? "" : {" (an earlier idle OSU could only be an underrun: ", pruned[egress], ")"}));
        walk_set[egress] = '1;
      end else begin
        walk_set[egress] = next_set[0];
        if (!idle)
          pruned[egress] = "";
      end
    endfunction

    // events

    function void ingress_window(int port, realtime t, int cause);
      ingress_open[port] = 1;
      ingress_cause[port] = cause;
      foreach (frames[index]) begin
        osux_frame frame;
        frame = frames[index];
        if (frame.port == port && !frame.delivered && (!frame.ended || frame.end_time > t - INGRESS_FLUSH))
          mark_drop(frame, cause | CAUSE_INGRESS);
      end
    endfunction

    function void ingress_window_end(int port, realtime settled);
      ingress_open[port] = 0;
      ingress_until[port] = settled;
    endfunction

    function void egress_window(int egress, realtime t, int cause, bit discard);
      egress_open[egress] = 1;
      egress_cause[egress] = cause;
      foreach (pending[egress][index]) begin
        osux_frame frame;
        frame = pending[egress][index];
        if (frame.delivered || frame.gone)
          continue;
        mark_drop(frame, cause);
        if (discard && only_egress(frame, egress)) begin
          frame.gone = 1;
          frame.gone_time = t;
        end
      end
      walk_lost(egress);
    endfunction

    function void egress_window_end(int egress, realtime settled);
      egress_open[egress] = 0;
      egress_until[egress] = settled;
    endfunction

    function bit only_egress(osux_frame frame, int egress);
      for (int index = 0; index < frame.option_count; index++) begin
        if (frame.option_egress[index] != egress)
          return 0;
      end
      return 1;
    endfunction

    function void line_reset_assert(int port, realtime t);
      ingress_window(port, t, CAUSE_INGRESS);
      egress_window(port, t, CAUSE_CLOSED, 1);
      closed_open[port] = 1;
      egress_resets[port]++;
      line_reset_at[port] = t;
      walk_start(port, t);
      clear_order_egress(port);
    endfunction

    function void line_reset_release(int port, realtime t, realtime settle, realtime reopen_by);
      // a frame sent wholly inside the reset must never appear
      foreach (frames[index]) begin
        osux_frame frame;
        frame = frames[index];
        if (frame.port == port && frame.ended && frame.sof_time > line_reset_at[port] + 5.0 && frame.end_time < t && !frame.delivered) begin
          frame.gone = 1;
          frame.gone_time = frame.sof_time;
        end
      end
      ingress_window_end(port, t + settle);
      egress_window_end(port, reopen_by);
      closed_open[port] = 0;
      closed_until[port] = reopen_by;
      walk_start(port, t);
    endfunction

    function void egress_reopened(int port, realtime t);
      closed_until[port] = t + TOP_LATENCY;
      if (egress_until[port] > t + TOP_LATENCY)
        egress_until[port] = t + TOP_LATENCY;
    endfunction

    function void rate_switch_begin(int port, realtime t);
      ingress_window(port, t, CAUSE_INGRESS);
      egress_window(port, t, CAUSE_EGRESS, 0);
    endfunction

    function void rate_switch_end(int port, realtime settled);
      ingress_window_end(port, settled);
      egress_window_end(port, settled);
    endfunction

    function void core_reset_assert(realtime t);
      core_reset_at = t;
      foreach (frames[index]) begin
        osux_frame frame;
        frame = frames[index];
        if (frame.delivered || frame.gone)
          continue;
        mark_drop(frame, CAUSE_CORE);
        frame.gone = 1;
        frame.gone_time = t;
      end
      for (int port = 0; port < PORTS; port++) begin
        ingress_open[port] = 1;
        ingress_cause[port] = CAUSE_CORE;
        egress_open[port] = 1;
        egress_cause[port] = CAUSE_CORE;
        walk_on[port] = 0;
        pending[port].delete();
        if (port_ctrl[port][0]) begin
          enable[port].begin_change(t, 0);
          enable[port].end_change(t + CFG_SYNC);
        end
        port_ctrl[port] = 0;
        slot_limit[port] = SLOT_LIMIT_DEFAULT;
        cal_last_value[port] = CAL_LAST_DEFAULT;
        cal_last[port].set_now(t, CAL_LAST_DEFAULT);
      end
      clear_order();
    endfunction

    function void core_reset_release(realtime t, realtime settle);
      epoch++;
      epoch_from = t + settle;
      for (int port = 0; port < PORTS; port++) begin
        idles_seen[port] = 0;
        data_seen[port] = 0;
        cuts_seen[port] = 0;
        egress_resets[port] = 0;
        blind[port] = 0;
      end
    endfunction

    // the bench calls this once the ports are enabled again
    function void core_window_end(realtime settled);
      for (int port = 0; port < PORTS; port++) begin
        if (ingress_cause[port] == CAUSE_CORE)
          ingress_window_end(port, settled);
        if (egress_cause[port] == CAUSE_CORE)
          egress_window_end(port, settled);
      end
    endfunction

    // counters

    function void add_effect(ref int lo[PORTS][16], ref int hi[PORTS][16], input int port, input int offset,
                             input bit unsure, input realtime t0, input realtime t1,
                             input realtime t_begin, input realtime t_end);
      int slot;
      slot = offset / 4 - 4;
      if (!unsure && t1 <= t_begin) begin
        lo[port][slot]++;
        hi[port][slot]++;
      end else if (t0 <= t_end) begin
        hi[port][slot]++;
      end
    endfunction

    // bounds on every counter for a read that ran from t_begin to t_end
    function void counter_bounds(realtime t_begin, realtime t_end, ref int lo[PORTS][16], ref int hi[PORTS][16]);
      logic [31:0] enables[$];
      for (int port = 0; port < PORTS; port++) begin
        for (int slot = 0; slot < 16; slot++) begin
          lo[port][slot] = 0;
          hi[port][slot] = 0;
        end
      end
      foreach (frames[index]) begin
        osux_frame frame;
        int p;
        realtime s;
        frame = frames[index];
        if (frame.epoch != epoch && frame.sof_time < core_reset_at)
          continue;
        p = frame.port;
        s = frame.sof_time;
        if (frame.sof_time < epoch_from) begin
          unsure_all(lo, hi, frame, t_begin, t_end);
          continue;
        end
        resolve_options(frame);
        enable_values(frame, enables);
        if (frame.counts_unsure || enables.size() != 1) begin
          unsure_all(lo, hi, frame, t_begin, t_end);
          continue;
        end
        if (!crc_good(frame)) begin
          if (enables[0] == 1)
            add_effect(lo, hi, p, RX_CRC_ERRORS, 0, s, s + EVENT_LATENCY, t_begin, t_end);
          else
            unsure_all(lo, hi, frame, t_begin, t_end);
          continue;
        end
        if (frame.words[0][127:124] != 4'h1) begin
          if (enables[0] == 0)
            add_effect(lo, hi, p, RX_FULL_DROPS, 1, s, s + EVENT_LATENCY, t_begin, t_end);
          continue;
        end
        if (enables[0] == 0) begin
          add_effect(lo, hi, p, RX_FULL_DROPS, 0, s, s + EVENT_LATENCY, t_begin, t_end);
          continue;
        end
        if (frame.length < 3) begin
          unsure_all(lo, hi, frame, t_begin, t_end);
          continue;
        end
        add_effect(lo, hi, p, RX_FRAMES, 0, s, s + TOP_LATENCY, t_begin, t_end);
        if (frame.option_count == 0) begin
          add_effect(lo, hi, p, LOOKUP_MISSES, 0, s, s + TOP_LATENCY, t_begin, t_end);
          if (frame.length < FRAME_WORDS)
            add_effect(lo, hi, p, ABORTS, 1, s, INF, t_begin, t_end);
          continue;
        end
        if (frame.invalid_options != 0) begin
          add_effect(lo, hi, p, LOOKUP_MISSES, 1, s, INF, t_begin, t_end);
          add_effect(lo, hi, p, ABORTS, 1, s, INF, t_begin, t_end);
          add_effect(lo, hi, p, LIMIT_DROPS, 1, s, INF, t_begin, t_end);
          unsure_tx(lo, hi, frame, t_begin, t_end);
          continue;
        end
        if (frame.length < FRAME_WORDS) begin
          if (frame.causes != 0) begin
            add_effect(lo, hi, p, ABORTS, 1, s, INF, t_begin, t_end);
            add_effect(lo, hi, p, LIMIT_DROPS, 1, s, INF, t_begin, t_end);
          end else begin
            add_effect(lo, hi, p, ABORTS, 0, frame.end_time, frame.end_time + TOP_LATENCY, t_begin, t_end);
          end
          continue;
        end
        if (frame.delivered) begin
          add_effect(lo, hi, frame.tx_egress, TX_FRAMES, 0, frame.tx_time - DEQUEUE_LEAD, frame.tx_time, t_begin, t_end);
          continue;
        end
        if (frame.causes == CAUSE_LIMIT) begin
          add_effect(lo, hi, p, LIMIT_DROPS, 0, s, INF, t_begin, t_end);
        end else begin
          add_effect(lo, hi, p, LIMIT_DROPS, 1, s, INF, t_begin, t_end);
          unsure_tx(lo, hi, frame, t_begin, t_end);
        end
      end
    endfunction

    function void unsure_all(ref int lo[PORTS][16], ref int hi[PORTS][16], input osux_frame frame, input realtime t_begin, input realtime t_end);
      add_effect(lo, hi, frame.port, RX_FRAMES, 1, frame.sof_time, INF, t_begin, t_end);
      add_effect(lo, hi, frame.port, RX_CRC_ERRORS, 1, frame.sof_time, INF, t_begin, t_end);
      add_effect(lo, hi, frame.port, RX_FULL_DROPS, 1, frame.sof_time, INF, t_begin, t_end);
      add_effect(lo, hi, frame.port, LOOKUP_MISSES, 1, frame.sof_time, INF, t_begin, t_end);
      add_effect(lo, hi, frame.port, LIMIT_DROPS, 1, frame.sof_time, INF, t_begin, t_end);
      add_effect(lo, hi, frame.port, ABORTS, 1, frame.sof_time, INF, t_begin, t_end);
      if (frame.delivered)
        add_effect(lo, hi, frame.tx_egress, TX_FRAMES, 0, frame.tx_time - DEQUEUE_LEAD, frame.tx_time, t_begin, t_end);
      else
        unsure_tx(lo, hi, frame, t_begin, t_end);
    endfunction

    function void unsure_tx(ref int lo[PORTS][16], ref int hi[PORTS][16], input osux_frame frame, input realtime t_begin, input realtime t_end);
      bit seen[PORTS];
      for (int port = 0; port < PORTS; port++)
        seen[port] = 0;
      for (int index = 0; index < frame.option_count; index++) begin
        if (!seen[frame.option_egress[index]])
          add_effect(lo, hi, frame.option_egress[index], TX_FRAMES, 1, frame.sof_time, INF, t_begin, t_end);
        seen[frame.option_egress[index]] = 1;
      end
    endfunction

    // end of run

    // a frame that nothing allows to be lost
    function bit must_leave(osux_frame frame);
      logic [31:0] enables[$];
      if (frame.delivered || frame.gone || frame.may_drop)
        return 0;
      resolve_options(frame);
      if (!is_data(frame) || frame.length < FRAME_WORDS || frame.option_count == 0 || frame.invalid_options != 0)
        return 0;
      enable_values(frame, enables);
      return enables.size() == 1 && enables[0] == 1;
    endfunction

    function void final_frame_checks();
      int lost[PORTS];
      int allowed[PORTS];
      int tally[3];
      for (int port = 0; port < PORTS; port++) begin
        lost[port] = 0;
        allowed[port] = 0;
      end
      tally = '{0, 0, 0};
      foreach (frames[index]) begin
        osux_frame frame;
        frame = frames[index];
        if (frame.delivered)
          tally[0]++;
        else if (frame.gone)
          tally[1]++;
        if (frame.delivered || frame.gone)
          continue;
        if (!must_leave(frame) && !(frame.may_drop && frame.option_count > 0))
          tally[2]++;
        if (!must_leave(frame)) begin
          if (frame.may_drop && frame.option_count > 0)
            allowed[frame.port]++;
          continue;
        end
        lost[frame.port]++;
        if (lost[frame.port] <= 3)
          fail(loss_tag(frame), $sformatf("frame %0d.%0d (sent at %0.3f ns, TPN %0d, egress %0d queue %0d) never left", frame.port, frame.seq, frame.sof_time, frame.words[0][119:112], frame.option_egress[0], frame.option_queue[0]));
      end
      $display("bench: %0d frames left, %0d were discarded by resets, %0d were not to be switched (errors, idles, misses, cut, disabled port)", tally[0], tally[1], tally[2]);
      for (int port = 0; port < PORTS; port++) begin
        if (lost[port] > 0)
          $display("bench: port %0d lost %0d frames that had to leave, and %0d where loss is allowed", port, lost[port], allowed[port]);
        else if (allowed[port] > 0)
          $display("bench: port %0d lost %0d frames where loss is allowed", port, allowed[port]);
      end
    endfunction

    function string loss_tag(osux_frame frame);
      for (int index = 0; index < frame.option_count; index++) begin
        if (may_fill[frame.option_egress[index]] || egress_resets[frame.option_egress[index]] > 0)
          return "DR-3";
      end
      return "LOSS";
    endfunction

    // workload figure: port cycles per frame that left intact
    function real port_cycles_per_frame(ref int worst_port);
      real worst;
      worst = 0.0;
      worst_port = -1;
      for (int port = 0; port < PORTS; port++) begin
        int delivered;
        real figure;
        delivered = 0;
        foreach (frames[index]) begin
          if (frames[index].port == port && frames[index].measured && frames[index].delivered)
            delivered++;
        end
        if (offered_cycles[port] == 0)
          continue;
        figure = delivered == 0 ? 1.0e9 : real'(offered_cycles[port]) / real'(delivered);
        if (figure > worst) begin
          worst = figure;
          worst_port = port;
        end
      end
      return worst;
    endfunction

    function int outstanding();
      int count[1];
      count[0] = 0;
      foreach (frames[index]) begin
        if (must_leave(frames[index]))
          count[0]++;
      end
      return count[0];
    endfunction

  endclass

endpackage
