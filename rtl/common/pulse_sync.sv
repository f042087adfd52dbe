module pulse_sync (
  input  logic src_clk,
  input  logic src_rst_n,
  input  logic src_pulse,
  input  logic dst_clk,
  input  logic dst_rst_n,
  output logic dst_pulse
);

  logic toggle_q;
  logic toggle_sync;
  logic toggle_seen_q;
  logic pulse_q;

  // Both halves must enter reset together. A toggle cleared on one side
  // alone reads as one more pulse on the other.
  always_ff @(posedge src_clk) begin
    if (!src_rst_n) begin
      toggle_q <= 1'b0;
    end else if (src_pulse) begin
      toggle_q <= ~toggle_q;
    end
  end

  sync_2ff #(
    .WIDTH(1)
  ) u_sync (
    .clk  (dst_clk),
    .rst_n(dst_rst_n),
    .d    (toggle_q),
    .q    (toggle_sync)
  );

  always_ff @(posedge dst_clk) begin
    if (!dst_rst_n) begin
      toggle_seen_q <= 1'b0;
      pulse_q <= 1'b0;
    end else begin
      toggle_seen_q <= toggle_sync;
      pulse_q <= toggle_sync ^ toggle_seen_q;
    end
  end

  assign dst_pulse = pulse_q;

endmodule
