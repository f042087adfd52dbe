module event_sync #(
  parameter int WIDTH = 3
) (
  input  logic src_clk,
  input  logic src_rst_n,
  input  logic src_event,
  input  logic dst_clk,
  input  logic dst_rst_n,
  output logic dst_event
);

  // Events cross as a Gray-coded count, so a source may report one in every
  // cycle. The destination sends at most one pulse a cycle and must run at
  // least as fast as the source. Both halves must enter reset together.
  logic [WIDTH-1:0] src_count_q;
  logic [WIDTH-1:0] src_count_next;
  logic [WIDTH-1:0] src_code_q;
  logic [WIDTH-1:0] code_sync;
  logic [WIDTH-1:0] count_seen;
  logic [WIDTH-1:0] dst_count_q;
  logic             pulse_q;

  assign src_count_next = src_count_q + 1'b1;

  always_ff @(posedge src_clk) begin
    if (!src_rst_n) begin
      src_count_q <= '0;
      src_code_q <= '0;
    end else if (src_event) begin
      src_count_q <= src_count_next;
      src_code_q <= src_count_next ^ (src_count_next >> 1);
    end
  end

  sync_2ff #(
    .WIDTH(WIDTH)
  ) u_sync (
    .clk  (dst_clk),
    .rst_n(dst_rst_n),
    .d    (src_code_q),
    .q    (code_sync)
  );

  always_comb begin
    count_seen[WIDTH-1] = code_sync[WIDTH-1];
    for (int i = WIDTH - 2; i >= 0; i--) begin
      count_seen[i] = count_seen[i+1] ^ code_sync[i];
    end
  end

  always_ff @(posedge dst_clk) begin
    if (!dst_rst_n) begin
      dst_count_q <= '0;
      pulse_q <= 1'b0;
    end else begin
      pulse_q <= count_seen != dst_count_q;
      if (count_seen != dst_count_q) begin
        dst_count_q <= dst_count_q + 1'b1;
      end
    end
  end

  assign dst_event = pulse_q;

endmodule
