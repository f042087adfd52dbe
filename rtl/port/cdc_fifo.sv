module cdc_fifo #(
  parameter int WIDTH = 130,
  parameter int DEPTH = 12,
  parameter int ROOM = 1,
  localparam int COUNT_WIDTH = $clog2(DEPTH + 2)
) (
  input  logic                   wr_clk,
  input  logic                   wr_rst_n,
  input  logic                   scan_en,
  input  logic                   wr_en,
  input  logic [WIDTH-1:0]       wr_data,
  output logic                   wr_full,
  output logic                   wr_room,
  output logic [COUNT_WIDTH-1:0] wr_read_count,
  input  logic                   rd_clk,
  input  logic                   rd_rst_n,
  input  logic                   rd_take,
  output logic                   rd_valid,
  output logic [WIDTH-1:0]       rd_data,
  output logic [COUNT_WIDTH-1:0] rd_level
);

  // Pointers run over 2 x DEPTH values placed in the middle of the binary
  // range, where the reflected Gray code also changes one bit at the wrap.
  // The code is sent XORed with the code of the first value, so that a
  // pointer and a synchronizer in reset both read as the first value.
  localparam int POINTER_WIDTH = $clog2(2 * DEPTH);
  localparam int SPAN = 2 * DEPTH;
  localparam int FIRST = ((1 << POINTER_WIDTH) - SPAN) / 2;
  localparam int LAST = FIRST + SPAN - 1;
  localparam logic [POINTER_WIDTH-1:0] FIRST_POINTER = POINTER_WIDTH'(FIRST);
  localparam logic [POINTER_WIDTH-1:0] LAST_POINTER = POINTER_WIDTH'(LAST);
  localparam logic [POINTER_WIDTH-1:0] FIRST_GRAY = FIRST_POINTER ^ (FIRST_POINTER >> 1);
  localparam int ROOM_USED = DEPTH - ROOM;

  function automatic logic [POINTER_WIDTH-1:0] next_pointer(input logic [POINTER_WIDTH-1:0] pointer);
    if (pointer == LAST_POINTER) begin
      return FIRST_POINTER;
    end
    return pointer + 1'b1;
  endfunction

  function automatic logic [POINTER_WIDTH-1:0] opposite_pointer(input logic [POINTER_WIDTH-1:0] pointer);
    if (pointer >= POINTER_WIDTH'(FIRST + DEPTH)) begin
      return pointer - POINTER_WIDTH'(DEPTH);
    end
    return pointer + POINTER_WIDTH'(DEPTH);
  endfunction

  function automatic logic [POINTER_WIDTH-1:0] to_code(input logic [POINTER_WIDTH-1:0] pointer);
    return pointer ^ (pointer >> 1) ^ FIRST_GRAY;
  endfunction

  function automatic logic [POINTER_WIDTH-1:0] from_code(input logic [POINTER_WIDTH-1:0] code);
    logic [POINTER_WIDTH-1:0] gray;
    logic [POINTER_WIDTH-1:0] pointer;
    gray = code ^ FIRST_GRAY;
    pointer[POINTER_WIDTH-1] = gray[POINTER_WIDTH-1];
    for (int i = POINTER_WIDTH - 2; i >= 0; i--) begin
      pointer[i] = pointer[i+1] ^ gray[i];
    end
    return pointer;
  endfunction

  function automatic logic [SPAN-1:0] first_window();
    logic [SPAN-1:0] window;
    for (int i = 0; i < SPAN; i++) begin
      window[i] = i == 0 || i >= SPAN - ROOM_USED;
    end
    return window;
  endfunction

  function automatic logic [COUNT_WIDTH-1:0] distance(input logic [POINTER_WIDTH-1:0] ahead,
                                                      input logic [POINTER_WIDTH-1:0] behind);
    logic [POINTER_WIDTH:0] difference;
    difference = {1'b0, ahead} - {1'b0, behind};
    if (ahead < behind) begin
      difference = difference + (POINTER_WIDTH + 1)'(SPAN);
    end
    return difference[COUNT_WIDTH-1:0];
  endfunction

  logic [POINTER_WIDTH-1:0] wr_pointer_q;
  logic [POINTER_WIDTH-1:0] wr_code_q;
  logic [POINTER_WIDTH-1:0] full_code_q;
  logic [DEPTH-1:0]         wr_select_q;
  logic [SPAN-1:0]          room_window_q;
  logic [(1 << POINTER_WIDTH)-1:0] room_by_code;
  logic [POINTER_WIDTH-1:0] rd_code_sync;
  logic [POINTER_WIDTH-1:0] rd_pointer_seen;
  logic [POINTER_WIDTH-1:0] rd_pointer_seen_q;
  logic [POINTER_WIDTH-1:0] rd_pointer_last_q;
  logic [COUNT_WIDTH-1:0]   read_count_q;
  logic [POINTER_WIDTH-1:0] wr_pointer_next;

  logic [POINTER_WIDTH-1:0] rd_pointer_q;
  logic [POINTER_WIDTH-1:0] rd_code_q;
  logic [DEPTH-1:0]         rd_select_q;
  logic [POINTER_WIDTH-1:0] wr_code_sync;
  logic [POINTER_WIDTH-1:0] rd_pointer_next;
  logic                     rd_empty;
  logic                     rd_load;
  logic                     rd_valid_q;
  logic [WIDTH-1:0]         rd_data_q;
  logic [WIDTH-1:0]         rd_word;

  logic [DEPTH-1:0]         word_clk;
  logic [WIDTH-1:0]         storage [DEPTH];

  // write side
  assign wr_pointer_next = next_pointer(wr_pointer_q);

  always_ff @(posedge wr_clk) begin
    if (!wr_rst_n) begin
      wr_pointer_q <= FIRST_POINTER;
      wr_code_q <= '0;
      full_code_q <= to_code(opposite_pointer(FIRST_POINTER));
      wr_select_q <= DEPTH'(1);
      room_window_q <= first_window();
    end else if (wr_en) begin
      wr_pointer_q <= wr_pointer_next;
      wr_code_q <= to_code(wr_pointer_next);
      full_code_q <= to_code(opposite_pointer(wr_pointer_next));
      wr_select_q <= {wr_select_q[DEPTH-2:0], wr_select_q[DEPTH-1]};
      room_window_q <= {room_window_q[SPAN-2:0], room_window_q[SPAN-1]};
    end
  end

  sync_2ff #(
    .WIDTH(POINTER_WIDTH)
  ) u_rd_code_sync (
    .clk  (wr_clk),
    .rst_n(wr_rst_n),
    .d    (rd_code_q),
    .q    (rd_code_sync)
  );

  assign rd_pointer_seen = from_code(rd_code_sync);
  assign wr_full = rd_code_sync == full_code_q;

  // room_window_q marks the read pointers, counted from the first value, at
  // which at least ROOM words are free. It turns with the write pointer and
  // is looked up by the synchronized code itself, so that the threshold
  // costs no decode or subtraction after the synchronizer.
  always_comb begin
    room_by_code = '0;
    for (int i = 0; i < SPAN; i++) begin
      room_by_code[to_code(POINTER_WIDTH'(FIRST + i))] = room_window_q[i];
    end
  end

  assign wr_room = room_by_code[rd_code_sync];

  // reads seen, two cycles late
  always_ff @(posedge wr_clk) begin
    if (!wr_rst_n) begin
      rd_pointer_seen_q <= FIRST_POINTER;
      rd_pointer_last_q <= FIRST_POINTER;
      read_count_q <= '0;
    end else begin
      rd_pointer_seen_q <= rd_pointer_seen;
      rd_pointer_last_q <= rd_pointer_seen_q;
      read_count_q <= distance(rd_pointer_seen_q, rd_pointer_last_q);
    end
  end

  assign wr_read_count = read_count_q;

  // storage, one clock gate a word
  for (genvar i = 0; i < DEPTH; i++) begin : g_word
    logic [WIDTH-1:0] word_q;

    clock_gate u_gate (
      .clk        (wr_clk),
      .enable     (wr_en & wr_select_q[i]),
      .test_enable(scan_en),
      .gated_clk  (word_clk[i])
    );

    always_ff @(posedge word_clk[i]) begin
      word_q <= wr_data;
    end

    assign storage[i] = word_q;
  end

  // read side
  sync_2ff #(
    .WIDTH(POINTER_WIDTH)
  ) u_wr_code_sync (
    .clk  (rd_clk),
    .rst_n(rd_rst_n),
    .d    (wr_code_q),
    .q    (wr_code_sync)
  );

  assign rd_empty = wr_code_sync == rd_code_q;
  assign rd_load = ~rd_empty & (~rd_valid_q | rd_take);
  assign rd_pointer_next = next_pointer(rd_pointer_q);

  always_ff @(posedge rd_clk) begin
    if (!rd_rst_n) begin
      rd_pointer_q <= FIRST_POINTER;
      rd_code_q <= '0;
      rd_select_q <= DEPTH'(1);
      rd_valid_q <= 1'b0;
    end else begin
      if (rd_load) begin
        rd_pointer_q <= rd_pointer_next;
        rd_code_q <= to_code(rd_pointer_next);
        rd_select_q <= {rd_select_q[DEPTH-2:0], rd_select_q[DEPTH-1]};
      end
      rd_valid_q <= rd_load | (rd_valid_q & ~rd_take);
    end
  end

  // The select is one-hot from a flop, so the crossing path from a word to
  // rd_data_q is one AND and an OR tree.
  always_comb begin
    rd_word = '0;
    for (int i = 0; i < DEPTH; i++) begin
      rd_word = rd_word | (storage[i] & {WIDTH{rd_select_q[i]}});
    end
  end

  always_ff @(posedge rd_clk) begin
    if (rd_load) begin
      rd_data_q <= rd_word;
    end
  end

  assign rd_valid = rd_valid_q;
  assign rd_data = rd_data_q;
  assign rd_level = distance(from_code(wr_code_sync), rd_pointer_q) + COUNT_WIDTH'(rd_valid_q);

  write_when_full: assert property (@(posedge wr_clk) disable iff (!wr_rst_n)
    !(wr_en && wr_full));

endmodule
