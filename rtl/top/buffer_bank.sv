module buffer_bank (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              wr_en,
  input  logic [8:0]        wr_row,
  input  logic [255:0]      wr_data,
  input  logic              rd_en,
  input  logic [8:0]        rd_row,
  output logic [1:0][255:0] rd_data
);

  localparam int NUM_GROUPS = 4;
  localparam int NUM_SLICES = 4;

  logic [NUM_GROUPS-1:0][255:0]            group_data;
  logic [NUM_SLICES-1:0][NUM_GROUPS-1:0]    rd_group;
  logic [NUM_SLICES-1:0][63:0]              slice_data;

  // row groups by column slices
  for (genvar g = 0; g < NUM_GROUPS; g++) begin : g_group
    for (genvar c = 0; c < NUM_SLICES; c++) begin : g_slice
      sram_2p_128x64 u_ram (
        .clk     (clk),
        .wr_en   (wr_en & (wr_row[8:7] == 2'(g))),
        .wr_addr (wr_row[6:0]),
        .wr_data (wr_data[64*c +: 64]),
        .rd_en   (rd_en & (rd_row[8:7] == 2'(g))),
        .rd_addr (rd_row[6:0]),
        .rd_data (group_data[g][64*c +: 64])
      );
    end
  end

  // row-group select, one-hot, one copy per column slice to split its load
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_group <= '0;
    end else if (rd_en) begin
      for (int c = 0; c < NUM_SLICES; c++) begin
        for (int g = 0; g < NUM_GROUPS; g++) begin
          rd_group[c][g] <= rd_row[8:7] == 2'(g);
        end
      end
    end
  end

  // The macros' output arrives about 240 ps into the cycle at the slow
  // corner, so only the row-group multiplexer may sit before this register.
  always_comb begin
    for (int c = 0; c < NUM_SLICES; c++) begin
      slice_data[c] = '0;
      for (int g = 0; g < NUM_GROUPS; g++) begin
        slice_data[c] = slice_data[c] | (group_data[g][64*c +: 64] & {64{rd_group[c][g]}});
      end
    end
  end

  // Two copies of the read data, one for the ports on the west side (0 to 3)
  // and one for the east side (4 to 7). The macro path has slack to spare, so
  // each copy can sit toward its own side of the die and shorten the long
  // wire to port_out.
  always_ff @(posedge clk) begin
    rd_data[0] <= slice_data;
    rd_data[1] <= slice_data;
  end

endmodule
