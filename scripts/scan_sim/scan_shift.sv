`timescale 1ps/1fs

module scan_shift #(
  parameter int CHAINS = 4
) (
  output logic              scan_clk,
  output logic              scan_mode,
  output logic              scan_en,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out
);

  localparam realtime HALF_PERIOD = 4000ps;

  int cycles;
  int seed;
  logic [31:0] state [CHAINS];

  // one xorshift generator per chain, so that no two chains carry the same sequence
  function automatic logic [31:0] next_state(logic [31:0] value);
    value = value ^ (value << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    return value;
  endfunction

  initial begin
    if (!$value$plusargs("cycles=%d", cycles)) begin
      cycles = 4000;
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      state[chain] = 32'h9e3779b9 * (chain + 1) + 32'(seed);
    end

    scan_clk = 1'b0;
    scan_mode = 1'b1;
    scan_en = 1'b1;
    scan_in = '0;
    #(4 * HALF_PERIOD);

    // the input changes a quarter period before the rising edge, and the output
    // of that edge is read with it, three quarters of a period after the edge
    for (int chain = 0; chain < CHAINS; chain++) begin
      state[chain] = next_state(state[chain]);
      scan_in[chain] = state[chain][0];
    end
    #(HALF_PERIOD / 2);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      scan_clk = 1'b1;
      #(HALF_PERIOD);
      scan_clk = 1'b0;
      #(HALF_PERIOD / 2);
      $display("shift %0d %b %b", cycle, scan_in, scan_out);
      for (int chain = 0; chain < CHAINS; chain++) begin
        state[chain] = next_state(state[chain]);
        scan_in[chain] = state[chain][0];
      end
      #(HALF_PERIOD / 2);
    end
    $display("SCANSIM DONE %0d cycles", cycles);
    $finish;
  end

endmodule
