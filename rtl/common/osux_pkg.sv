package osux_pkg;

  // A loaded 100G egress needs the 18 credits that depths 12 and 13 give, so
  // elaboration stops at any other depth.
  function automatic int allowed_depth(int depth);
    if (depth < 12 || depth > 13)
      $fatal(1, "crossing depth %0d cannot sustain 100G, use 12 or 13", depth);
    return depth;
  endfunction

  // sizes
  localparam int NUM_PORTS = 8;
  localparam int CROSSING_DEPTH = 13;
  localparam int CREDITS = 12 + allowed_depth(CROSSING_DEPTH) / 2;
  localparam int WORD_FREE_MIN = CROSSING_DEPTH - 7;
  localparam int NUM_SLOTS = 340;
  localparam int NUM_ADDRESSES = 6 * NUM_SLOTS;
  localparam int NUM_QUEUES = 256;
  localparam int SLOT_LIMIT_RESET = 42;

  // cycles from a read grant to eg_ valid at port_out
  localparam int RD_LATENCY = 3;

  // header fields of word 0
  localparam int HDR_TYPE_MSB = 127;
  localparam int HDR_TYPE_LSB = 124;
  localparam int HDR_TPN_MSB = 119;
  localparam int HDR_TPN_LSB = 112;
  localparam int HDR_CRC_MSB = 71;
  localparam int HDR_CRC_LSB = 64;
  localparam logic [3:0] TYPE_DATA = 4'h1;

  // crc-8, x^8 + x^2 + x + 1, over word bits [127:72], msb first
  function automatic logic [7:0] hcrc8(input logic [55:0] bits);
    logic [7:0] crc;
    crc = 8'h00;
    for (int i = 55; i >= 0; i--) begin
      logic feedback;
      feedback = crc[7] ^ bits[i];
      crc = {crc[6:0], 1'b0};
      if (feedback) begin
        crc = crc ^ 8'h07;
      end
    end
    return crc;
  endfunction

  function automatic logic [7:0] header_crc(input logic [127:0] word);
    return hcrc8(word[127:72]);
  endfunction

endpackage
