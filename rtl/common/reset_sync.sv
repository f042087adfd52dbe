module reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic scan_mode,
  output logic rst_out_n
);

  logic clear_n;
  logic stage1_q;
  logic stage2_q;

  // scan mode holds the clear off so that both flops can shift
  assign clear_n = rst_in_n | scan_mode;

  always_ff @(posedge clk or negedge clear_n) begin
    if (!clear_n) begin
      stage1_q <= 1'b0;
      stage2_q <= 1'b0;
    end else begin
      stage1_q <= 1'b1;
      stage2_q <= stage1_q;
    end
  end

  assign rst_out_n = stage2_q | scan_mode;

endmodule
