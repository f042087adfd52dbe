module eg_unpack
  import osux_pkg::*;
#(
  localparam int COUNT_WIDTH = $clog2(CROSSING_DEPTH + 2)
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   buffer_live,
  input  logic                   scan_en,
  input  logic                   eg_valid,
  input  logic                   eg_sof,
  input  logic                   eg_idle,
  input  logic [7:0]             eg_tpn,
  input  logic [255:0]           eg_data,
  output logic                   eg_credit,
  output logic                   wr_en,
  output logic [128:0]           wr_data,
  input  logic                   wr_full,
  input  logic [COUNT_WIDTH-1:0] wr_read_count
);

  localparam int ENTRIES = 12;
  localparam int CREDIT_WIDTH = $clog2(CREDITS + 1);
  localparam logic [3:0] LAST_ENTRY_COUNT = 4'(ENTRIES);
  localparam logic [3:0] FRAME_ENTRIES = 4'd6;
  localparam logic [3:0] LAST_WORD = 4'd11;
  localparam logic [2:0] LAST_SIXTH = 3'd5;
  localparam logic [CREDIT_WIDTH-1:0] IDLE_CREDITS = CREDIT_WIDTH'(6);

  logic         in_valid_q;
  logic         in_sof_q;
  logic         in_idle_q;
  logic [7:0]   in_tpn_q;
  logic [255:0] in_data_q;

  logic         in_frame_q;
  logic [2:0]   in_sixth_q;
  logic         keep;
  logic         stage;
  logic [255:0] stage_data;
  logic [CREDIT_WIDTH-1:0] arrival_credits;

  logic [ENTRIES-1:0] write_select_q;
  logic [ENTRIES-1:0] read_select_q;
  logic [3:0]         entry_count_q;
  logic [ENTRIES-1:0] entry_clk;
  logic [255:0]       entry_data [ENTRIES];
  logic [ENTRIES-1:0] entry_idle;

  logic         moving_q;
  logic         move_idle_q;
  logic [3:0]   word_q;
  logic         head_idle;
  logic [255:0] head_data;
  logic         start;
  logic         current_idle;
  logic         send;
  logic         release_entry;
  logic [127:0] send_word;

  logic                    arrival_q;
  logic                    arrival_staged_q;
  logic [CREDIT_WIDTH-1:0] arrival_credits_q;
  logic [CREDIT_WIDTH-1:0] staged_credits;
  logic [CREDIT_WIDTH-1:0] discarded_credits;
  logic [CREDIT_WIDTH-1:0] held_q;
  logic [CREDIT_WIDTH-1:0] owed_q;
  logic                    odd_word_q;
  logic [COUNT_WIDTH:0]    words_seen;
  logic [CREDIT_WIDTH-1:0] pairs;
  logic                    credit_q;
  logic                    credit_out;

  // fabric registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid_q <= 1'b0;
      in_sof_q <= 1'b0;
      in_idle_q <= 1'b0;
    end else begin
      in_valid_q <= eg_valid;
      in_sof_q <= eg_sof;
      in_idle_q <= eg_idle;
    end
  end

  always_ff @(posedge clk) begin
    in_tpn_q <= eg_tpn;
    in_data_q <= eg_data;
  end

  // Sixths that arrive after a buffer reset ends, for a frame whose start
  // was discarded, are discarded too until the next eg_sof.
  assign keep = buffer_live & (in_sof_q | in_idle_q | in_frame_q);
  assign stage = in_valid_q & keep;
  assign arrival_credits = in_idle_q ? IDLE_CREDITS : CREDIT_WIDTH'(1);

  always_ff @(posedge clk) begin
    if (!rst_n || !buffer_live) begin
      in_frame_q <= 1'b0;
      in_sixth_q <= 3'd0;
    end else if (in_valid_q) begin
      if (in_idle_q) begin
        in_frame_q <= 1'b0;
      end else if (in_sof_q) begin
        in_frame_q <= 1'b1;
        in_sixth_q <= 3'd1;
      end else if (in_frame_q) begin
        in_frame_q <= in_sixth_q != LAST_SIXTH;
        in_sixth_q <= in_sixth_q + 3'd1;
      end
    end
  end

  // staging, one clock gate an entry
  assign stage_data = in_sof_q ? {in_data_q[255:HDR_TPN_MSB+1], in_tpn_q, in_data_q[HDR_TPN_LSB-1:0]}
                               : in_data_q;

  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
    logic [255:0] data_q;
    logic         idle_q;

    clock_gate u_gate (
      .clk        (clk),
      .enable     (stage & write_select_q[i]),
      .test_enable(scan_en),
      .gated_clk  (entry_clk[i])
    );

    always_ff @(posedge entry_clk[i]) begin
      data_q <= stage_data;
      idle_q <= in_idle_q;
    end

    assign entry_data[i] = data_q;
    assign entry_idle[i] = idle_q;
  end

  // move to the crossing buffer
  always_comb begin
    head_data = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      head_data = head_data | (entry_data[i] & {256{read_select_q[i]}});
    end
  end

  assign head_idle = |(entry_idle & read_select_q);
  assign start = ~moving_q & (entry_count_q >= FRAME_ENTRIES | (entry_count_q != 4'd0 & head_idle));
  assign current_idle = moving_q ? move_idle_q : head_idle;
  assign send = (moving_q | start) & ~wr_full & buffer_live;
  assign release_entry = send & (current_idle ? word_q == LAST_WORD : word_q[0]);
  assign send_word = current_idle ? 128'd0 : word_q[0] ? head_data[255:128] : head_data[127:0];

  assign wr_en = send;
  assign wr_data = {word_q == 4'd0, send_word};

  always_ff @(posedge clk) begin
    if (!rst_n || !buffer_live) begin
      write_select_q <= ENTRIES'(1);
      read_select_q <= ENTRIES'(1);
      entry_count_q <= 4'd0;
      moving_q <= 1'b0;
      move_idle_q <= 1'b0;
      word_q <= 4'd0;
    end else begin
      if (stage) begin
        write_select_q <= {write_select_q[ENTRIES-2:0], write_select_q[ENTRIES-1]};
      end
      if (release_entry) begin
        read_select_q <= {read_select_q[ENTRIES-2:0], read_select_q[ENTRIES-1]};
      end
      entry_count_q <= entry_count_q + 4'(stage) - 4'(release_entry);
      if (send) begin
        moving_q <= word_q != LAST_WORD;
        move_idle_q <= current_idle;
        word_q <= (word_q == LAST_WORD) ? 4'd0 : word_q + 4'd1;
      end
    end
  end

  // Credits held here return as their words leave the crossing buffer, one
  // for every two words read. A buffer reset returns all that are held, and
  // the credits of every transfer that it discards. Arrivals are counted a
  // cycle late, each exactly once, in held_q or in owed_q.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arrival_q <= 1'b0;
      arrival_staged_q <= 1'b0;
    end else begin
      arrival_q <= in_valid_q;
      arrival_staged_q <= stage;
    end
  end

  always_ff @(posedge clk) begin
    arrival_credits_q <= arrival_credits;
  end

  assign staged_credits = arrival_staged_q ? arrival_credits_q : '0;
  assign discarded_credits = (arrival_q & ~arrival_staged_q) ? arrival_credits_q : '0;
  assign words_seen = {1'b0, wr_read_count} + (COUNT_WIDTH + 1)'(odd_word_q);
  assign pairs = CREDIT_WIDTH'(words_seen >> 1);
  assign credit_out = owed_q != '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_q <= '0;
      owed_q <= '0;
      odd_word_q <= 1'b0;
      credit_q <= 1'b0;
    end else begin
      credit_q <= credit_out;
      if (!buffer_live) begin
        held_q <= '0;
        odd_word_q <= 1'b0;
        owed_q <= owed_q - CREDIT_WIDTH'(credit_out) + held_q + staged_credits + discarded_credits;
      end else begin
        held_q <= held_q + staged_credits - pairs;
        odd_word_q <= words_seen[0];
        owed_q <= owed_q - CREDIT_WIDTH'(credit_out) + pairs + discarded_credits;
      end
    end
  end

  assign eg_credit = credit_q;

  staging_overflow: assert property (@(posedge clk) disable iff (!rst_n)
    !(stage && entry_count_q == LAST_ENTRY_COUNT));

  start_inside_frame: assert property (@(posedge clk) disable iff (!rst_n)
    !(in_valid_q && (in_idle_q || in_sof_q) && in_frame_q));

  credits_bounded: assert property (@(posedge clk) disable iff (!rst_n)
    {1'b0, held_q} + {1'b0, owed_q} <= (CREDIT_WIDTH + 1)'(CREDITS));

endmodule
