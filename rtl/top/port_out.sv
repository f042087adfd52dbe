module port_out (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         idle_req,
  input  logic         sixth_valid,
  input  logic         sixth_sof,
  input  logic [7:0]   sixth_tpn,
  input  logic [255:0] sixth_data,
  output logic         eg_valid,
  output logic         eg_sof,
  output logic         eg_idle,
  output logic [7:0]   eg_tpn,
  output logic [255:0] eg_data
);

  // An idle request waits two cycles here, so that it leaves as late after
  // idle_req as a sixth does after its read grant.
  logic [1:0] idle_delay;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      idle_delay <= 2'b00;
      eg_valid <= 1'b0;
      eg_sof <= 1'b0;
      eg_idle <= 1'b0;
    end else begin
      idle_delay <= {idle_delay[0], idle_req};
      eg_valid <= sixth_valid | idle_delay[1];
      eg_sof <= (sixth_valid & sixth_sof) | idle_delay[1];
      eg_idle <= idle_delay[1];
    end
  end

  always_ff @(posedge clk) begin
    eg_tpn <= sixth_tpn;
    eg_data <= sixth_data;
  end

  idle_apart_from_data: assert property (@(posedge clk) disable iff (!rst_n)
    !(sixth_valid && idle_delay[1]));

endmodule
