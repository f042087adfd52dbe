module ig_pack
  import osux_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         buffer_live,
  input  logic         rd_valid,
  input  logic [129:0] rd_data,
  output logic         rd_take,
  output logic         ig_valid,
  output logic         ig_sof,
  output logic         ig_abort,
  output logic [7:0]   ig_tpn,
  output logic [255:0] ig_data,
  input  logic         ig_ready
);

  localparam logic [2:0] LAST_SIXTH = 3'd5;

  logic         entry_abort;
  logic         entry_sof;
  logic [127:0] entry_word;
  logic         entry_ready;

  logic         half_q;
  logic         low_sof_q;
  logic [127:0] low_q;
  logic         open_q;
  logic [2:0]   sixth_q;

  logic         ready_q;
  logic         offered_q;
  logic         busy_q;
  logic         valid_q;
  logic         sof_q;
  logic         abort_q;
  logic [7:0]   tpn_q;
  logic [255:0] data_q;

  logic         taken;
  logic         out_free;
  logic         flush_first;
  logic         send_abort;
  logic         send_sixth;
  logic         load;

  assign entry_abort = rd_data[129];
  assign entry_sof = rd_data[128];
  assign entry_word = rd_data[127:0];

  // The buffer shows no entry while buffer_live is low, as its core half
  // leaves reset two cycles sooner and the first word takes longer to cross,
  // so buffer_live stays off the rd_take path.
  assign entry_ready = rd_valid;

  // ig_ready is only read through ready_q, a cycle late. An offer therefore
  // lasts one cycle, the next cycle shows whether it was taken, and an offer
  // not taken is made again. Sixths come at most every other cycle, which is
  // the rate of one word a cycle from the buffer.
  assign taken = offered_q & ready_q;
  assign out_free = ~busy_q | taken;

  // A frame cut after its word 0 still sends sixth 0 before the abort, so
  // that every cut frame reaches the top and is counted there.
  assign flush_first = entry_ready & entry_abort & half_q & low_sof_q;
  assign send_sixth = flush_first | (entry_ready & ~entry_abort & ~entry_sof & half_q);
  assign send_abort = open_q & ((entry_ready & entry_abort & ~flush_first) | ~buffer_live);
  assign load = (send_sixth | send_abort) & out_free;
  assign rd_take = entry_ready & ~flush_first & (out_free | ~(send_sixth | send_abort));

  // word pairing
  always_ff @(posedge clk) begin
    if (!rst_n || !buffer_live) begin
      half_q <= 1'b0;
    end else if (flush_first) begin
      half_q <= half_q & ~load;
    end else if (rd_take) begin
      half_q <= entry_sof | (~entry_abort & ~half_q & open_q);
    end
  end

  always_ff @(posedge clk) begin
    if (rd_take) begin
      low_q <= entry_word;
      low_sof_q <= entry_sof;
    end
  end

  // frame state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      open_q <= 1'b0;
      sixth_q <= 3'd0;
    end else if (load) begin
      if (send_abort) begin
        open_q <= 1'b0;
      end else if (low_sof_q) begin
        open_q <= 1'b1;
        sixth_q <= 3'd1;
      end else begin
        open_q <= sixth_q != LAST_SIXTH;
        sixth_q <= sixth_q + 3'd1;
      end
    end
  end

  // transfer register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
      offered_q <= 1'b0;
      busy_q <= 1'b0;
      valid_q <= 1'b0;
      sof_q <= 1'b0;
      abort_q <= 1'b0;
    end else begin
      ready_q <= ig_ready;
      offered_q <= valid_q;
      busy_q <= load | (busy_q & ~taken);
      valid_q <= load | (busy_q & offered_q & ~ready_q);
      if (load) begin
        sof_q <= ~send_abort & low_sof_q;
        abort_q <= send_abort;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      tpn_q <= low_q[HDR_TPN_MSB:HDR_TPN_LSB];
      data_q <= {entry_word, low_q};
    end
  end

  assign ig_valid = valid_q;
  assign ig_sof = sof_q;
  assign ig_abort = abort_q;
  assign ig_tpn = tpn_q;
  assign ig_data = data_q;

  sof_inside_frame: assert property (@(posedge clk) disable iff (!rst_n)
    !(entry_ready && entry_sof && !entry_abort && (open_q || half_q)));

endmodule
