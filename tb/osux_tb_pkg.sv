package osux_tb_pkg;

  import osux_ref_pkg::*;

  class osux_rng;
    logic [63:0] state;

    function new(logic [63:0] seed);
      state = mix64(seed);
    endfunction

    function logic [63:0] next();
      state = mix64(state);
      return state;
    endfunction

    function int below(int limit);
      if (limit <= 1)
        return 0;
      return int'(next() % 64'(limit));
    endfunction

    function int range(int low, int high);
      return low + below(high - low + 1);
    endfunction

    function bit chance_per_mille(int per_mille);
      return below(1000) < per_mille;
    endfunction
  endclass

  // kinds of a frame that a line is told to send
  localparam int KIND_RANDOM = -1;
  localparam int KIND_DATA = 0;
  localparam int KIND_CRC_ERROR = 1;
  localparam int KIND_IDLE = 2;

  // what one line offers and how its egress is drained
  class osux_traffic;
    bit active;
    int valid_per_mille;
    int gap_min;
    int gap_max;
    int tpns[$];
    int tpn_index;
    bit tpn_random;
    int crc_error_per_mille;
    int idle_per_mille;
    int odd_type_per_mille;
    int miss_tpns[$];
    int miss_per_mille;
    int truncate_per_mille;
    int stray_per_mille;
    int frames_left;
    int gap_sweep;
    int ready_low_start_per_mille;
    int ready_low_max;
    bit ready_hold_low;

    // frames sent ahead of all other traffic, each followed by its gap in port cycles
    int script_kinds[$];
    int script_lengths[$];
    int script_gaps[$];

    function new();
      active = 0;
      valid_per_mille = 1000;
      gap_min = 0;
      gap_max = 0;
      tpn_index = 0;
      tpn_random = 0;
      crc_error_per_mille = 0;
      idle_per_mille = 0;
      odd_type_per_mille = 0;
      miss_per_mille = 0;
      truncate_per_mille = 0;
      stray_per_mille = 0;
      frames_left = -1;
      gap_sweep = 0;
      ready_low_start_per_mille = 0;
      ready_low_max = 0;
      ready_hold_low = 0;
    endfunction

    function void add_frame(int kind, int length, int gap);
      script_kinds.push_back(kind);
      script_lengths.push_back(length);
      script_gaps.push_back(gap);
    endfunction

    // gap of g idle cycles between frames so that the line carries the given share
    function void set_load(int percent, int spread);
      int mean_gap;
      mean_gap = percent >= 100 ? 0 : (1200 / percent) - 12;
      gap_min = mean_gap > spread ? mean_gap - spread : 0;
      gap_max = mean_gap + spread;
    endfunction
  endclass

  osux_ref_model model;
  osux_traffic traffic[PORTS];
  bit rate_10g[PORTS];
  bit line_checks[PORTS];
  bit start_now[PORTS];
  bit bench_live = 1'b0;
  int frames_started[PORTS];
  int word_index[PORTS];
  bit rx_busy[PORTS];
  logic [63:0] run_seed;

  function automatic realtime port_period(int port);
    return rate_10g[port] ? 11.953 : 1.1448;
  endfunction

endpackage
