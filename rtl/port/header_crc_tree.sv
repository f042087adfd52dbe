module header_crc_tree
  import osux_pkg::*;
(
  input  logic [55:0] header,
  output logic [7:0]  crc
);

  // The header CRC starts at zero and has no final inversion, so each of
  // its bits is the parity of a fixed set of header bits. The sets are taken
  // from header_crc() of one-bit words, which gives balanced XOR trees where
  // the serial loop of the function synthesizes as a chain of 18 gates.
  function automatic logic [7:0][55:0] crc_masks();
    logic [7:0][55:0] masks;
    logic [7:0]       column;
    masks = '0;
    for (int i = 0; i < 56; i++) begin
      column = header_crc({56'd1 << i, 72'd0});
      for (int j = 0; j < 8; j++) begin
        masks[j][i] = column[j];
      end
    end
    return masks;
  endfunction

  localparam logic [7:0][55:0] MASKS = crc_masks();

  for (genvar j = 0; j < 8; j++) begin : g_bit
    assign crc[j] = ^(header & MASKS[j]);
  end

endmodule
