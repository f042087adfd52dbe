module read_xbar
  import osux_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic [3:0][1:0][255:0]      bank_rd_data,
  input  logic [NUM_PORTS-1:0]        tag_valid,
  input  logic [NUM_PORTS-1:0][1:0]   tag_bank,
  input  logic [NUM_PORTS-1:0]        tag_sof,
  input  logic [NUM_PORTS-1:0][7:0]   tag_tpn,
  output logic [NUM_PORTS-1:0]        sixth_valid,
  output logic [NUM_PORTS-1:0]        sixth_sof,
  output logic [NUM_PORTS-1:0][7:0]   sixth_tpn,
  output logic [NUM_PORTS-1:0][255:0] sixth_data
);

  localparam int NUM_BANKS = 4;

  logic [NUM_PORTS-1:0][NUM_BANKS-1:0] source;

  // tags meet the banks' registered read data
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sixth_valid <= '0;
    end else begin
      sixth_valid <= tag_valid;
    end
  end

  // The source bank is kept one-hot and zero for no sixth, so that the
  // crossbar is one AND-OR level and port_out can load eg_data without an
  // enable on the far side of the wire.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      source <= '0;
    end else begin
      for (int e = 0; e < NUM_PORTS; e++) begin
        for (int b = 0; b < NUM_BANKS; b++) begin
          source[e][b] <= tag_valid[e] & (tag_bank[e] == 2'(b));
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    sixth_sof <= tag_sof;
    sixth_tpn <= tag_tpn;
  end

  always_comb begin
    for (int e = 0; e < NUM_PORTS; e++) begin
      sixth_data[e] = '0;
      for (int b = 0; b < NUM_BANKS; b++) begin
        sixth_data[e] = sixth_data[e] | (bank_rd_data[b][e / 4] & {256{source[e][b]}});
      end
    end
  end

endmodule
