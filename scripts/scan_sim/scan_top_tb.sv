`timescale 1ps/1fs

module scan_top_tb;

  logic        scan_clk;
  logic        scan_mode;
  logic        scan_en;
  logic [39:0] scan_in;
  logic [39:0] scan_out;

  // the core and apb clocks stay low in scan, as the scan constraints hold them
  logic        core_clk = 1'b0;
  logic        pclk = 1'b0;
  logic        core_rst_n = 1'b1;
  logic        presetn = 1'b1;

  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [15:0] apb_paddr = '0;
  logic [2:0]  apb_pprot = '0;
  logic [3:0]  apb_pstrb = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;

  logic otu4_clk_0 = 1'b0, otu4_clk_1 = 1'b0, otu4_clk_2 = 1'b0, otu4_clk_3 = 1'b0;
  logic otu4_clk_4 = 1'b0, otu4_clk_5 = 1'b0, otu4_clk_6 = 1'b0, otu4_clk_7 = 1'b0;
  logic otu2_clk_0 = 1'b0, otu2_clk_1 = 1'b0, otu2_clk_2 = 1'b0, otu2_clk_3 = 1'b0;
  logic otu2_clk_4 = 1'b0, otu2_clk_5 = 1'b0, otu2_clk_6 = 1'b0, otu2_clk_7 = 1'b0;
  logic line_rst_n_0 = 1'b1, line_rst_n_1 = 1'b1, line_rst_n_2 = 1'b1, line_rst_n_3 = 1'b1;
  logic line_rst_n_4 = 1'b1, line_rst_n_5 = 1'b1, line_rst_n_6 = 1'b1, line_rst_n_7 = 1'b1;

  logic [127:0] rx0_data = '0, rx1_data = '0, rx2_data = '0, rx3_data = '0;
  logic [127:0] rx4_data = '0, rx5_data = '0, rx6_data = '0, rx7_data = '0;
  logic rx0_valid = 1'b0, rx1_valid = 1'b0, rx2_valid = 1'b0, rx3_valid = 1'b0;
  logic rx4_valid = 1'b0, rx5_valid = 1'b0, rx6_valid = 1'b0, rx7_valid = 1'b0;
  logic rx0_sof = 1'b0, rx1_sof = 1'b0, rx2_sof = 1'b0, rx3_sof = 1'b0;
  logic rx4_sof = 1'b0, rx5_sof = 1'b0, rx6_sof = 1'b0, rx7_sof = 1'b0;
  logic tx0_ready = 1'b0, tx1_ready = 1'b0, tx2_ready = 1'b0, tx3_ready = 1'b0;
  logic tx4_ready = 1'b0, tx5_ready = 1'b0, tx6_ready = 1'b0, tx7_ready = 1'b0;
  logic [127:0] tx0_data, tx1_data, tx2_data, tx3_data, tx4_data, tx5_data, tx6_data, tx7_data;
  logic tx0_valid, tx1_valid, tx2_valid, tx3_valid, tx4_valid, tx5_valid, tx6_valid, tx7_valid;
  logic tx0_sof, tx1_sof, tx2_sof, tx3_sof, tx4_sof, tx5_sof, tx6_sof, tx7_sof;

  scan_shift #(.CHAINS(40)) u_shift (
    .scan_clk  (scan_clk),
    .scan_mode (scan_mode),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  osux_top dut (.*);

endmodule
