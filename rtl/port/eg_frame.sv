module eg_frame
  import osux_pkg::*;
#(
  localparam int COUNT_WIDTH = $clog2(CROSSING_DEPTH + 2)
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   rd_valid,
  input  logic [128:0]           rd_data,
  input  logic [COUNT_WIDTH-1:0] rd_level,
  output logic                   rd_take,
  output logic [127:0]           tx_data,
  output logic                   tx_valid,
  output logic                   tx_sof,
  input  logic                   tx_ready,
  output logic                   underrun
);

  localparam logic [3:0] LAST_WORD = 4'd11;

  // A frame starts only with four of its words seen. The pointer of word 0
  // can cross up to two port cycles sooner than that of word 1, and four
  // words cover that at 100G with a core cycle to spare.
  localparam logic [COUNT_WIDTH-1:0] START_LEVEL = COUNT_WIDTH'(4);

  logic         valid_q;
  logic         sof_q;
  logic [127:0] data_q;
  logic [3:0]   word_q;
  logic         from_buffer_q;
  logic         underrun_q;

  logic         head_sof;
  logic         advance;
  logic         boundary;
  logic         start;
  logic         follow;
  logic         stray;
  logic         use_head;
  logic [127:0] head_word;
  logic [7:0]   head_crc;
  logic [127:0] next_data;

  assign head_word = rd_data[127:0];
  assign head_sof = rd_valid & rd_data[128];

  header_crc_tree u_crc (
    .header(head_word[127:72]),
    .crc   (head_crc)
  );

  // tx_ready acts in its own cycle, as the framer takes the word then
  assign advance = ~valid_q | tx_ready;
  assign boundary = ~valid_q | (word_q == LAST_WORD);
  assign start = boundary & head_sof & (rd_level >= START_LEVEL);
  assign follow = ~boundary & from_buffer_q & rd_valid & ~rd_data[128];
  assign stray = rd_valid & ~rd_data[128] & (boundary | ~from_buffer_q);
  assign use_head = start | follow;
  assign rd_take = (advance & use_head) | stray;

  always_comb begin
    next_data = head_word & {128{use_head}};
    if (boundary) begin
      next_data[HDR_CRC_MSB:HDR_CRC_LSB] = head_crc & {8{use_head}};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
      sof_q <= 1'b0;
      word_q <= 4'd0;
      from_buffer_q <= 1'b0;
      underrun_q <= 1'b0;
    end else begin
      underrun_q <= advance & boundary & ~start;
      if (advance) begin
        valid_q <= 1'b1;
        sof_q <= boundary;
        word_q <= boundary ? 4'd0 : word_q + 4'd1;
        from_buffer_q <= use_head;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      data_q <= next_data;
    end
  end

  assign tx_data = data_q;
  assign tx_valid = valid_q;
  assign tx_sof = sof_q;
  assign underrun = underrun_q;

endmodule
