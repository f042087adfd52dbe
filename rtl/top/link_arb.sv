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

  logic [2:0]           pointer;
  logic [NUM_PORTS-1:0] ahead;
  logic [NUM_PORTS-1:0] eligible;
  logic [2:0]           winner;

  // round robin over the engines, granted in the request cycle
  always_comb begin
    for (int e = 0; e < NUM_PORTS; e++) begin
      ahead[e] = req[e] & (3'(e) >= pointer);
    end
    eligible = (ahead != '0) ? ahead : req;
    winner = 3'd0;
    for (int e = NUM_PORTS - 1; e >= 0; e--) begin
      if (eligible[e]) begin
        winner = 3'(e);
      end
    end
  end

  always_comb begin
    gnt = '0;
    gnt[winner] = req != '0;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pointer <= 3'd0;
    end else if (req != '0) begin
      pointer <= winner + 3'd1;
    end
  end

  assign ram_ce = req != '0;
  assign ram_we = write[winner];
  assign ram_addr = {1'b0, index[winner]};
  assign ram_wdata = {10'd0, wdata[winner]};

endmodule
