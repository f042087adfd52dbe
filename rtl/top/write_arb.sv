module write_arb
  import osux_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic [NUM_PORTS-1:0]           wr_req,
  input  logic [NUM_PORTS-1:0][10:0]     wr_addr,
  output logic [NUM_PORTS-1:0]           wr_gnt,
  output logic [3:0]                     bank_sel_valid,
  output logic [3:0][3:0][NUM_PORTS-1:0] bank_sel
);

  localparam int NUM_BANKS = 4;

  logic [NUM_BANKS-1:0][NUM_PORTS-1:0] turn;
  logic [NUM_BANKS-1:0][NUM_PORTS-1:0] turn_kept;
  logic [NUM_BANKS-1:0][NUM_PORTS-1:0] last_choice;
  logic [NUM_BANKS-1:0][NUM_PORTS-1:0] request;
  logic [NUM_BANKS-1:0][NUM_PORTS-1:0] ahead;
  logic [NUM_BANKS-1:0][NUM_PORTS-1:0] first_ahead;
  logic [NUM_BANKS-1:0][NUM_PORTS-1:0] first_any;
  logic [NUM_BANKS-1:0][NUM_PORTS-1:0] choice;
  logic [NUM_BANKS-1:0]                pick_valid;
  logic [NUM_PORTS-1:0]                grant;

  // round-robin turn
  // The winner is registered as it is and the turn mask formed from it in the
  // next cycle, to keep the mask logic off the grant path. turn marks the
  // ports at or after the pointer.
  always_comb begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      for (int p = 0; p < NUM_PORTS; p++) begin
        turn[b][p] = (last_choice[b] != '0)
                   ? ((last_choice[b] & (((NUM_PORTS)'(1) << p) - (NUM_PORTS)'(1))) != '0)
                   : turn_kept[b][p];
      end
    end
  end

  // round robin per bank
  // A port still requests in its grant cycle, so it is masked there. The
  // lowest request whose turn bit is set wins, else the lowest of all.
  always_comb begin
    grant = '0;
    for (int b = 0; b < NUM_BANKS; b++) begin
      for (int p = 0; p < NUM_PORTS; p++) begin
        request[b][p] = wr_req[p] & ~wr_gnt[p] & (wr_addr[p][1:0] == 2'(b));
        ahead[b][p] = request[b][p] & turn[b][p];
      end
      first_ahead[b] = ahead[b] & (~ahead[b] + 1'b1);
      first_any[b] = request[b] & (~request[b] + 1'b1);
      choice[b] = (ahead[b] != '0) ? first_ahead[b] : first_any[b];
      pick_valid[b] = request[b] != '0;
      grant = grant | choice[b];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wr_gnt <= '0;
      bank_sel_valid <= '0;
      turn_kept <= '1;
      last_choice <= '0;
    end else begin
      wr_gnt <= grant;
      bank_sel_valid <= pick_valid;
      turn_kept <= turn;
      last_choice <= choice;
    end
  end

  // The crossbar selects with the one-hot choice itself, one copy for each
  // quarter of the sixth, so that no decode or wide fan-out follows this flop.
  always_ff @(posedge clk) begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      bank_sel[b] <= {4{choice[b]}};
    end
  end

  // a port holds its request through its grant cycle
  request_held: assert property (@(posedge clk) disable iff (!rst_n)
    (wr_gnt & ~wr_req) == '0);

endmodule
