module read_arb
  import osux_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic [NUM_PORTS-1:0]       rd_req,
  input  logic [NUM_PORTS-1:0][10:0] rd_addr,
  input  logic [NUM_PORTS-1:0]       rd_sof,
  input  logic [NUM_PORTS-1:0][7:0]  rd_tpn,
  output logic [NUM_PORTS-1:0]       rd_gnt,
  output logic [3:0]                 bank_rd_en,
  output logic [3:0][8:0]            bank_rd_row,
  output logic [NUM_PORTS-1:0]       tag_valid,
  output logic [NUM_PORTS-1:0][1:0]  tag_bank,
  output logic [NUM_PORTS-1:0]       tag_sof,
  output logic [NUM_PORTS-1:0][7:0]  tag_tpn
);

  localparam int NUM_BANKS = 4;

  // ports from the lower to below the higher of two numbers
  function automatic logic [NUM_PORTS-1:0] span(int first, int second);
    int low;
    int high;
    low = (first < second) ? first : second;
    high = (first < second) ? second : first;
    return (((NUM_PORTS)'(1) << high) - (NUM_PORTS)'(1)) & ~(((NUM_PORTS)'(1) << low) - (NUM_PORTS)'(1));
  endfunction

  logic [NUM_BANKS-1:0][NUM_PORTS-1:0] last_winner;
  logic [NUM_BANKS-1:0][NUM_PORTS-1:0] kept_winner;
  logic [NUM_BANKS-1:0][NUM_PORTS-1:0] new_winner;
  logic [NUM_BANKS-1:0][NUM_PORTS-1:0][NUM_PORTS-1:0] goes_first;
  logic [NUM_BANKS-1:0][NUM_PORTS-1:0] candidate;
  logic [NUM_BANKS-1:0][NUM_PORTS-1:0] win;
  logic [NUM_BANKS-1:0]                pick_valid;
  logic [NUM_PORTS-1:0]                grant;

  logic [NUM_BANKS-1:0]                sel_valid;
  logic [NUM_BANKS-1:0][NUM_PORTS-1:0] selected;

  logic [NUM_PORTS-1:0][8:0] request_row;

  logic [NUM_PORTS-1:0][1:0] grant_bank;
  logic [NUM_PORTS-1:0]      grant_sof;
  logic [NUM_PORTS-1:0][7:0] grant_tpn;

  // round-robin order
  // A win is registered as it is and taken into kept_winner a cycle later,
  // so that no enable waits for the winner. It has its own register beside
  // selected, which drives the bank rows alone. The pointer is the port after
  // last_winner, so of two ports i < j, i goes first unless that winner lies
  // in [i, j).
  always_comb begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      last_winner[b] = (new_winner[b] != '0) ? new_winner[b] : kept_winner[b];
      for (int i = 0; i < NUM_PORTS; i++) begin
        for (int j = 0; j < NUM_PORTS; j++) begin
          goes_first[b][i][j] = ((last_winner[b] & span(i, j)) != '0) ^ (i < j);
        end
      end
    end
  end

  // one winner per bank, round robin
  // Every pair is weighed at once and each row is reduced by an AND tree. A
  // scheduler asks for its next sixth in the grant cycle of the one before,
  // so a granted egress is not masked.
  always_comb begin
    grant = '0;
    for (int b = 0; b < NUM_BANKS; b++) begin
      for (int i = 0; i < NUM_PORTS; i++) begin
        candidate[b][i] = rd_req[i] & (rd_addr[i][1:0] == 2'(b));
      end
      for (int i = 0; i < NUM_PORTS; i++) begin
        win[b][i] = candidate[b][i];
        for (int j = 0; j < NUM_PORTS; j++) begin
          if (j != i) begin
            win[b][i] = win[b][i] & (~candidate[b][j] | goes_first[b][i][j]);
          end
        end
      end
      pick_valid[b] = candidate[b] != '0;
      grant = grant | win[b];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_gnt <= '0;
      sel_valid <= '0;
      for (int b = 0; b < NUM_BANKS; b++) begin
        kept_winner[b] <= (NUM_PORTS)'(1) << (NUM_PORTS - 1);
      end
      new_winner <= '0;
    end else begin
      rd_gnt <= grant;
      sel_valid <= pick_valid;
      kept_winner <= last_winner;
      new_winner <= win;
    end
  end

  always_ff @(posedge clk) begin
    selected <= win;
  end

  // bank read pins in the grant cycle
  // The row is taken from the request cycle's registered address, so that
  // the macros see only flops and a one-hot select.
  always_ff @(posedge clk) begin
    for (int e = 0; e < NUM_PORTS; e++) begin
      request_row[e] <= rd_addr[e][10:2];
    end
  end

  always_comb begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      bank_rd_en[b] = sel_valid[b];
      bank_rd_row[b] = '0;
      for (int e = 0; e < NUM_PORTS; e++) begin
        bank_rd_row[b] = bank_rd_row[b] | (request_row[e] & {9{selected[b][e]}});
      end
    end
  end

  // tags follow the grant to the read crossbar
  always_ff @(posedge clk) begin
    for (int e = 0; e < NUM_PORTS; e++) begin
      grant_bank[e] <= rd_addr[e][1:0];
    end
    grant_sof <= rd_sof;
    grant_tpn <= rd_tpn;
    tag_bank <= grant_bank;
    tag_sof <= grant_sof;
    tag_tpn <= grant_tpn;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag_valid <= '0;
    end else begin
      tag_valid <= rd_gnt;
    end
  end

  grant_after_request: assert property (@(posedge clk) disable iff (!rst_n)
    (rd_gnt & ~$past(rd_req)) == '0);

endmodule
