`timescale 1ps/1fs

module xcheck_probe #(
  parameter int    WIDTH = 1,
  parameter string NAME = "signal",
  parameter bit    STRICT = 1'b1,
  parameter int    INDEX = -1,
  parameter int    MIN_SAMPLES = 0
) (
  input logic             clk,
  input logic             window,
  input logic             qualify,
  input logic [WIDTH-1:0] value
);

  int index;
  int reported;

  initial begin
    index = xcheck_pkg::add_probe(xcheck_pkg::numbered(NAME, INDEX), STRICT, WIDTH, MIN_SAMPLES);
  end

  // outputs move on the rising edge and are read on the falling one. the
  // clock's first step from x to 0 is not a cycle, and an unknown qualifier
  // counts as asserted.
  always @(negedge clk) begin
    if ($realtime > 0 && qualify !== 1'b0) begin
      xcheck_pkg::sample(index, window === 1'b1, $isunknown(value), value === WIDTH'(1), $realtime / 1000.0);
      if (STRICT && window === 1'b1 && $isunknown(value) && reported < 4) begin
        reported++;
        $error("xcheck: %s is %b at %0.2f ns", xcheck_pkg::probes[index].name, value, $realtime / 1000.0);
      end
    end
  end

endmodule
