module ig_frame
  import osux_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   port_enable,
  input  logic                   buffer_live,
  input  logic [127:0]           rx_data,
  input  logic                   rx_valid,
  input  logic                   rx_sof,
  output logic                   wr_en,
  output logic [129:0]           wr_data,
  input  logic                   wr_full,
  input  logic                   wr_room,
  output logic                   crc_error,
  output logic                   full_drop
);

  localparam logic [3:0] LAST_WORD = 4'd11;

  logic [127:0] rx_data_q;
  logic         rx_valid_q;
  logic         rx_sof_q;

  logic [127:0] word_q;
  logic         word_valid_q;
  logic         word_sof_q;
  logic         header_good_q;
  logic         header_data_q;
  logic [7:0]   rx_crc;

  logic         in_frame_q;
  logic [3:0]   word_index_q;
  logic         writing_q;
  logic         abort_pending_q;

  logic         start;
  logic         follow;
  logic         room;
  logic         accept;
  logic         cut;
  logic         overflow;
  logic         abort_owed;
  logic         write_word;
  logic         write_abort;

  // line registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rx_valid_q <= 1'b0;
      rx_sof_q <= 1'b0;
    end else begin
      rx_valid_q <= rx_valid;
      rx_sof_q <= rx_sof;
    end
  end

  always_ff @(posedge clk) begin
    rx_data_q <= rx_data;
  end

  // header check
  header_crc_tree u_crc (
    .header(rx_data_q[127:72]),
    .crc   (rx_crc)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_valid_q <= 1'b0;
      word_sof_q <= 1'b0;
    end else begin
      word_valid_q <= rx_valid_q;
      word_sof_q <= rx_sof_q;
    end
  end

  always_ff @(posedge clk) begin
    word_q <= rx_data_q;
    header_good_q <= rx_crc == rx_data_q[HDR_CRC_MSB:HDR_CRC_LSB];
    header_data_q <= rx_data_q[HDR_TYPE_MSB:HDR_TYPE_LSB] == TYPE_DATA;
  end

  // frame decisions
  assign start = word_valid_q & word_sof_q;
  assign follow = word_valid_q & ~word_sof_q & in_frame_q;
  assign room = buffer_live & ~wr_full & wr_room;
  assign accept = start & header_good_q & header_data_q & port_enable & room;
  assign crc_error = start & ~header_good_q;
  assign full_drop = start & header_good_q & header_data_q & ~accept;

  assign cut = start & in_frame_q & writing_q;
  assign overflow = follow & writing_q & wr_full;
  assign abort_owed = buffer_live & (abort_pending_q | cut | overflow);

  assign write_word = accept | (follow & writing_q & ~wr_full & buffer_live);
  assign write_abort = abort_owed & ~write_word & ~wr_full;

  // An abort that is owed when a new frame is accepted rides on its word 0
  // (abort and sof both set), so the abort never costs the new frame.
  assign wr_en = write_word | write_abort;
  assign wr_data = {abort_owed, accept, word_q};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_frame_q <= 1'b0;
      word_index_q <= 4'd0;
      writing_q <= 1'b0;
      abort_pending_q <= 1'b0;
    end else begin
      if (start) begin
        in_frame_q <= 1'b1;
        word_index_q <= 4'd1;
      end else if (follow) begin
        in_frame_q <= word_index_q != LAST_WORD;
        word_index_q <= word_index_q + 4'd1;
      end

      if (!buffer_live) begin
        writing_q <= 1'b0;
      end else if (start) begin
        writing_q <= accept;
      end else if (follow) begin
        writing_q <= writing_q & ~wr_full;
      end

      abort_pending_q <= abort_owed & ~wr_en;
    end
  end

endmodule
