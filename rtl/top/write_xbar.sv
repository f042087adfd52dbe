module write_xbar
  import osux_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic [3:0]                     bank_sel_valid,
  input  logic [3:0][3:0][NUM_PORTS-1:0] bank_sel,
  input  logic [NUM_PORTS-1:0][10:0]     wr_addr,
  input  logic [NUM_PORTS-1:0][255:0]    wr_data,
  output logic [3:0]                     bank_wr_en,
  output logic [3:0][8:0]                bank_wr_row,
  output logic [3:0][255:0]              bank_wr_data
);

  localparam int NUM_BANKS = 4;
  localparam int QUARTERS = 4;

  logic [NUM_BANKS-1:0][8:0]   row;
  logic [NUM_BANKS-1:0][255:0] sixth;

  // one-hot select, a copy for each quarter of the sixth
  always_comb begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      row[b] = '0;
      sixth[b] = '0;
      for (int p = 0; p < NUM_PORTS; p++) begin
        row[b] = row[b] | (wr_addr[p][10:2] & {9{bank_sel[b][0][p]}});
        for (int q = 0; q < QUARTERS; q++) begin
          sixth[b][64*q +: 64] = sixth[b][64*q +: 64] | (wr_data[p][64*q +: 64] & {64{bank_sel[b][q][p]}});
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_wr_en <= '0;
    end else begin
      bank_wr_en <= bank_sel_valid;
    end
  end

  // Row and sixth load in every cycle, zero when no port is selected, so that
  // no enable waits for the select. Only bank_wr_en makes the bank write.
  always_ff @(posedge clk) begin
    bank_wr_row <= row;
    bank_wr_data <= sixth;
  end

  for (genvar b = 0; b < NUM_BANKS; b++) begin : g_bank
    one_port: assert property (@(posedge clk) disable iff (!rst_n)
      $onehot0(bank_sel[b][0]) && ((bank_sel[b][0] != '0) == bank_sel_valid[b]));

    for (genvar p = 0; p < NUM_PORTS; p++) begin : g_port
      selected_bank: assert property (@(posedge clk) disable iff (!rst_n)
        bank_sel[b][0][p] |-> wr_addr[p][1:0] == 2'(b));
    end
  end

endmodule
