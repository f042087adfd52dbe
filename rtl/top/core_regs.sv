module core_regs
  import osux_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,

  input  logic                       acc_start,
  input  logic                       acc_write,
  input  logic [15:2]                acc_addr,
  input  logic [31:0]                acc_wdata,
  input  logic [3:0]                 acc_strb,
  output logic                       acc_done,
  output logic [31:0]                acc_rdata,
  output logic                       acc_err,

  output logic [NUM_PORTS-1:0]       port_enable,
  output logic [NUM_PORTS-1:0]       rate_sel,
  output logic [NUM_PORTS-1:0][8:0]  slot_limit,
  output logic [NUM_PORTS-1:0][7:0]  cal_last,

  input  logic [NUM_PORTS-1:0]       line_reset,
  input  logic [NUM_PORTS-1:0]       egress_open,
  input  logic [NUM_PORTS-1:0]       otu2_running,
  input  logic [NUM_PORTS-1:0][8:0]  frame_count,

  input  logic [NUM_PORTS-1:0]       ev_rx_frame,
  input  logic [NUM_PORTS-1:0]       ev_crc_error,
  input  logic [NUM_PORTS-1:0]       ev_full_drop,
  input  logic [NUM_PORTS-1:0]       ev_lookup_miss,
  input  logic [NUM_PORTS-1:0]       ev_limit_drop,
  input  logic [NUM_PORTS-1:0]       ev_abort,
  input  logic [NUM_PORTS-1:0]       ev_tx_frame,
  input  logic [NUM_PORTS-1:0]       ev_tx_idle,
  input  logic [NUM_PORTS-1:0]       ev_underrun,

  output logic [NUM_PORTS-1:0]       conn_start,
  output logic [NUM_PORTS-1:0]       cal_start,
  output logic                       tbl_write,
  output logic [7:0]                 tbl_index,
  output logic [31:0]                tbl_wdata,
  input  logic [NUM_PORTS-1:0]       conn_ack,
  input  logic [NUM_PORTS-1:0][31:0] conn_rdata,
  input  logic [NUM_PORTS-1:0]       cal_ack,
  input  logic [NUM_PORTS-1:0][31:0] cal_rdata
);

  localparam int NUM_COUNTERS = 9;
  localparam int RATE_HOLD = 96;

  // word offsets in a port's block
  localparam logic [3:0] W_PORT_CTRL = 4'h0;
  localparam logic [3:0] W_SLOT_LIMIT = 4'h1;
  localparam logic [3:0] W_CAL_LAST = 4'h2;
  localparam logic [3:0] W_PORT_STATUS = 4'h3;
  localparam logic [3:0] W_FIRST_COUNTER = 4'h4;
  localparam logic [3:0] W_QUEUED = 4'hD;

  localparam int NUM_WORDS = 14;

  typedef enum logic [1:0] {
    IDLE,
    READ,
    READ_PORT,
    TABLE
  } state_t;

  state_t                                    state;
  logic [2:0]                                unit;
  logic [3:0]                                word;
  logic                                      is_port;
  logic                                      is_conn;
  logic                                      is_cal;
  logic                                      port_write_ok;
  logic                                      port_read_ok;
  logic                                      table_ok;

  logic [NUM_PORTS-1:0]                      ctrl_enable;
  logic [NUM_PORTS-1:0]                      ctrl_rate;
  logic [NUM_PORTS-1:0]                      rate_wanted;
  logic [NUM_PORTS-1:0][6:0]                 rate_hold;
  logic [NUM_PORTS-1:0][NUM_COUNTERS-1:0]    events;
  logic [NUM_PORTS-1:0][NUM_COUNTERS-1:0]    events_seen;
  logic [NUM_PORTS-1:0][NUM_COUNTERS-1:0][31:0] counter;
  logic [NUM_PORTS-1:0][NUM_COUNTERS-1:0][3:0]  byte_full;

  logic [NUM_WORDS-1:0]                      word_select;
  logic [NUM_PORTS-1:0]                      port_select;
  logic [NUM_PORTS-1:0][NUM_WORDS-1:0][31:0] word_value;
  logic [NUM_PORTS-1:0][31:0]                word_pick;
  logic [NUM_PORTS-1:0][31:0]                port_value;
  logic [31:0]                               read_value;
  logic [NUM_PORTS-1:0]                      table_conn;
  logic [NUM_PORTS-1:0]                      table_cal;
  logic                                      table_ack;
  logic [31:0]                               table_rdata;
  logic                                      table_seen;
  logic [31:0]                               table_value;

  // decode
  assign unit = acc_addr[12:10];
  assign is_port = (acc_addr[15:10] == 6'd0) & (acc_addr[9] ^ acc_addr[8]);
  assign is_conn = acc_addr[15:13] == 3'b010;
  assign is_cal = acc_addr[15:13] == 3'b011;
  assign word = acc_addr[5:2];
  assign port_write_ok = is_port & (word <= W_CAL_LAST);
  assign port_read_ok = is_port & (word <= W_QUEUED);
  assign table_ok = (is_conn | is_cal) & (~acc_write | (acc_strb == 4'hF));

  assign tbl_write = acc_write;
  assign tbl_index = acc_addr[9:2];
  assign tbl_wdata = acc_wdata;

  // access sequence
  // A register read takes two cycles after the start, one for the word of
  // each port and one for the port, and a table read one cycle after the
  // table's acknowledge. Every select is registered at the start.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      acc_done <= 1'b0;
      conn_start <= '0;
      cal_start <= '0;
    end else begin
      acc_done <= 1'b0;
      conn_start <= '0;
      cal_start <= '0;
      case (state)
        IDLE: begin
          if (acc_start) begin
            if (table_ok) begin
              conn_start[unit] <= is_conn;
              cal_start[unit] <= is_cal;
              state <= TABLE;
            end else if (port_read_ok & ~acc_write) begin
              state <= READ;
            end else begin
              acc_done <= 1'b1;
            end
          end
        end
        READ: begin
          state <= READ_PORT;
        end
        READ_PORT: begin
          acc_done <= 1'b1;
          state <= IDLE;
        end
        default: begin
          if (table_seen) begin
            acc_done <= 1'b1;
            state <= IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if ((state == IDLE) & acc_start) begin
      acc_err <= ~(table_ok | port_read_ok & ~acc_write | port_write_ok & acc_write);
      for (int w = 0; w < NUM_WORDS; w++) begin
        word_select[w] <= word == 4'(w);
      end
      for (int n = 0; n < NUM_PORTS; n++) begin
        port_select[n] <= {acc_addr[9], acc_addr[7:6]} == 3'(n);
        table_conn[n] <= is_conn & (unit == 3'(n));
        table_cal[n] <= is_cal & (unit == 3'(n));
      end
    end
  end

  // table read data, registered beside the register block
  always_comb begin
    table_ack = 1'b0;
    table_rdata = '0;
    for (int n = 0; n < NUM_PORTS; n++) begin
      table_ack = table_ack | (conn_ack[n] & table_conn[n]) | (cal_ack[n] & table_cal[n]);
      table_rdata = table_rdata | (conn_rdata[n] & {32{table_conn[n]}}) | (cal_rdata[n] & {32{table_cal[n]}});
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      table_seen <= 1'b0;
    end else begin
      table_seen <= (state == TABLE) & table_ack;
    end
  end

  always_ff @(posedge clk) begin
    table_value <= table_rdata;
  end

  always_ff @(posedge clk) begin
    if (state == READ_PORT) begin
      acc_rdata <= read_value;
    end else if ((state == TABLE) & table_seen) begin
      acc_rdata <= table_value;
    end else if ((state == IDLE) & acc_start) begin
      acc_rdata <= 32'd0;
    end
  end

  // traffic configuration
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ctrl_enable <= '0;
      ctrl_rate <= '0;
      for (int n = 0; n < NUM_PORTS; n++) begin
        slot_limit[n] <= 9'(SLOT_LIMIT_RESET);
        cal_last[n] <= 8'hFF;
      end
    end else if ((state == IDLE) & acc_start & acc_write & port_write_ok) begin
      case (word)
        W_PORT_CTRL: begin
          if (acc_strb[0]) begin
            ctrl_enable[{acc_addr[9], acc_addr[7:6]}] <= acc_wdata[0];
            ctrl_rate[{acc_addr[9], acc_addr[7:6]}] <= acc_wdata[1];
          end
        end
        W_SLOT_LIMIT: begin
          if (acc_strb[0]) begin
            slot_limit[{acc_addr[9], acc_addr[7:6]}][7:0] <= acc_wdata[7:0];
          end
          if (acc_strb[1]) begin
            slot_limit[{acc_addr[9], acc_addr[7:6]}][8] <= acc_wdata[8];
          end
        end
        default: begin
          if (acc_strb[0]) begin
            cal_last[{acc_addr[9], acc_addr[7:6]}] <= acc_wdata[7:0];
          end
        end
      endcase
    end
  end

  assign port_enable = ctrl_enable;

  // The rate select reaches a port clock multiplexer at most once every
  // RATE_HOLD cycles (71 ns). A change back within the multiplexer's own
  // handover, about 46 ns at 10G, could enable both clock gates.
  // rate_wanted is a copy of ctrl_rate for this logic, so that ctrl_rate
  // can stay beside the APB decode and its own hold path stays short.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rate_wanted <= '0;
      rate_sel <= '0;
      rate_hold <= '0;
    end else begin
      rate_wanted <= ctrl_rate;
      for (int n = 0; n < NUM_PORTS; n++) begin
        if (rate_hold[n] != 7'd0) begin
          rate_hold[n] <= rate_hold[n] - 7'd1;
        end else if (rate_sel[n] != rate_wanted[n]) begin
          rate_sel[n] <= rate_wanted[n];
          rate_hold[n] <= 7'(RATE_HOLD - 1);
        end
      end
    end
  end

  // counters
  // Events are registered here first, since they come from all over the die.
  // Each counter counts in four bytes, and byte_full flags a byte of all
  // ones, kept with the count. A byte's carry is the event and the flags
  // below it, so no carry chain is longer than one byte.
  always_comb begin
    for (int n = 0; n < NUM_PORTS; n++) begin
      events[n] = {ev_underrun[n], ev_tx_idle[n], ev_tx_frame[n], ev_abort[n],
                   ev_limit_drop[n], ev_lookup_miss[n], ev_full_drop[n],
                   ev_crc_error[n], ev_rx_frame[n]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      events_seen <= '0;
    end else begin
      events_seen <= events;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      counter <= '0;
      byte_full <= '0;
    end else begin
      for (int n = 0; n < NUM_PORTS; n++) begin
        for (int c = 0; c < NUM_COUNTERS; c++) begin
          for (int j = 0; j < 4; j++) begin
            logic carry;
            carry = events_seen[n][c];
            for (int k = 0; k < j; k++) begin
              carry = carry & byte_full[n][c][k];
            end
            if (carry) begin
              counter[n][c][8*j +: 8] <= counter[n][c][8*j +: 8] + 8'd1;
              byte_full[n][c][j] <= counter[n][c][8*j +: 8] == 8'hFE;
            end
          end
        end
      end
    end
  end

  full_flags: assert property (@(posedge clk) disable iff (!rst_n)
    byte_full[0][0] == {counter[0][0][31:24] == 8'hFF, counter[0][0][23:16] == 8'hFF,
                        counter[0][0][15:8] == 8'hFF, counter[0][0][7:0] == 8'hFF});

  // read data
  always_comb begin
    for (int n = 0; n < NUM_PORTS; n++) begin
      word_value[n] = '0;
      word_value[n][W_PORT_CTRL] = {30'd0, ctrl_rate[n], ctrl_enable[n]};
      word_value[n][W_SLOT_LIMIT] = {23'd0, slot_limit[n]};
      word_value[n][W_CAL_LAST] = {24'd0, cal_last[n]};
      word_value[n][W_PORT_STATUS] = {29'd0, otu2_running[n], egress_open[n], line_reset[n]};
      for (int c = 0; c < NUM_COUNTERS; c++) begin
        word_value[n][W_FIRST_COUNTER + 4'(c)] = counter[n][c];
      end
      word_value[n][W_QUEUED] = {23'd0, frame_count[n]};
    end
  end

  always_comb begin
    for (int n = 0; n < NUM_PORTS; n++) begin
      word_pick[n] = '0;
      for (int w = 0; w < NUM_WORDS; w++) begin
        word_pick[n] = word_pick[n] | (word_value[n][w] & {32{word_select[w]}});
      end
    end
  end

  always_ff @(posedge clk) begin
    if (state == READ) begin
      port_value <= word_pick;
    end
  end

  always_comb begin
    read_value = '0;
    for (int n = 0; n < NUM_PORTS; n++) begin
      read_value = read_value | (port_value[n] & {32{port_select[n]}});
    end
  end

  one_access: assert property (@(posedge clk) disable iff (!rst_n)
    acc_start |-> state == IDLE);

endmodule
