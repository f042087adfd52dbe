module mux_enable_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic d,
  output logic q
);

  logic stage1;

  // The clear is synchronous, so that a core reset moves the clock gate's
  // enable only just after a rising edge, while the gate's latch is closed.
  // An asynchronous clear could land in the latch's setup and hold window
  // and cut a runt pulse.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage1 <= 1'b0;
      q <= 1'b0;
    end else begin
      stage1 <= d;
      q <= stage1;
    end
  end

endmodule
