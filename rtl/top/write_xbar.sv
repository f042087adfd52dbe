module write_xbar
  import osux_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic [3:0]                  bank_sel_valid,
  input  logic [3:0][2:0]             bank_sel_port,
  input  logic [NUM_PORTS-1:0][10:0]  wr_addr,
  input  logic [NUM_PORTS-1:0][255:0] wr_data,
  output logic [3:0]                  bank_wr_en,
  output logic [3:0][8:0]             bank_wr_row,
  output logic [3:0][255:0]           bank_wr_data
);

  localparam int NUM_BANKS = 4;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_wr_en <= '0;
    end else begin
      bank_wr_en <= bank_sel_valid;
    end
  end

  for (genvar b = 0; b < NUM_BANKS; b++) begin : g_bank
    always_ff @(posedge clk) begin
      if (bank_sel_valid[b]) begin
        bank_wr_row[b] <= wr_addr[bank_sel_port[b]][10:2];
        bank_wr_data[b] <= wr_data[bank_sel_port[b]];
      end
    end

    selected_bank: assert property (@(posedge clk) disable iff (!rst_n)
      bank_sel_valid[b] |-> wr_addr[bank_sel_port[b]][1:0] == 2'(b));
  end

endmodule
