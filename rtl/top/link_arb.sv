module link_arb
  import osux_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic [NUM_PORTS-1:0]       req,
  input  logic [NUM_PORTS-1:0]       write,
  input  logic [NUM_PORTS-1:0][6:0]  index,
  input  logic [NUM_PORTS-1:0][21:0] wdata,
  output logic [NUM_PORTS-1:0]       gnt,
  output logic                       ram_ce,
  output logic                       ram_we,
  output logic [7:0]                 ram_addr,
  output logic [31:0]                ram_wdata
);

  logic [NUM_PORTS-1:0] after_last;
  logic [NUM_PORTS-1:0] ahead;
  logic [NUM_PORTS-1:0] eligible;
  logic [NUM_PORTS-1:0] after_winner;
  logic                 found;

  // round robin over the engines, granted in the request cycle
  // The engines after the last winner are kept as a mask, and the grant is
  // one-hot, so that no index is encoded or decoded between the engines'
  // request flops and the macro pins.
  always_comb begin
    ahead = req & after_last;
    eligible = (ahead != '0) ? ahead : req;
    found = 1'b0;
    for (int e = 0; e < NUM_PORTS; e++) begin
      gnt[e] = eligible[e] & ~found;
      after_winner[e] = found;
      found = found | eligible[e];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      after_last <= '1;
    end else if (req != '0) begin
      after_last <= after_winner & ~gnt;
    end
  end

  always_comb begin
    ram_we = (write & gnt) != '0;
    ram_addr = '0;
    ram_wdata = '0;
    for (int e = 0; e < NUM_PORTS; e++) begin
      ram_addr[6:0] = ram_addr[6:0] | (index[e] & {7{gnt[e]}});
      ram_wdata[21:0] = ram_wdata[21:0] | (wdata[e] & {22{gnt[e]}});
    end
  end

  assign ram_ce = req != '0;

endmodule
