module apb_bridge
  import osux_pkg::*;
(
  input  logic        pclk,
  input  logic        prst_n,
  input  logic        apb_core_rst_n,
  input  logic        psel,
  input  logic        pwrite,
  input  logic [15:2] paddr,
  input  logic [3:0]  pstrb,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,

  input  logic        clk,
  input  logic        rst_n,
  input  logic        core_ready,
  output logic        acc_start,
  output logic        acc_write,
  output logic [15:2] acc_addr,
  output logic [31:0] acc_wdata,
  output logic [3:0]  acc_strb,
  input  logic        acc_done,
  input  logic [31:0] acc_rdata,
  input  logic        acc_err
);

  localparam logic [31:0] ID_VALUE = 32'h4F53_5558;
  localparam logic [31:0] INFO_VALUE = {16'd0, 8'(CREDITS), 8'(CROSSING_DEPTH)};

  typedef enum logic [1:0] {
    P_SETTLE,
    P_IDLE,
    P_WAIT,
    P_RESPOND
  } pclk_state_t;

  typedef enum logic [1:0] {
    C_IDLE,
    C_BUSY,
    C_ACK
  } core_state_t;

  pclk_state_t p_state;
  logic [1:0]  settle;
  logic        req;
  logic        ack_pclk;
  logic        local_access;
  logic        p_write;
  logic [15:2] p_addr;
  logic [31:0] p_wdata;
  logic [3:0]  p_strb;

  core_state_t c_state;
  logic        req_core;
  logic        ack;
  logic [31:0] resp_rdata;
  logic        resp_err;

  // pclk half
  // After presetn the acknowledge synchronizer is given three cycles to show
  // the core's real acknowledge, and a request starts only once it is low.
  assign local_access = paddr[15:3] == 13'd0;

  sync_2ff #(.WIDTH(1)) u_ack_sync (
    .clk   (pclk),
    .rst_n (prst_n),
    .d     (ack),
    .q     (ack_pclk)
  );

  always_ff @(posedge pclk) begin
    if (!prst_n) begin
      p_state <= P_SETTLE;
      settle <= 2'd0;
      req <= 1'b0;
      pready <= 1'b0;
      pslverr <= 1'b0;
    end else begin
      pready <= 1'b0;
      case (p_state)
        P_SETTLE: begin
          settle <= settle + 2'd1;
          if (settle == 2'd2) begin
            p_state <= P_IDLE;
          end
        end
        P_IDLE: begin
          if (psel & local_access) begin
            pready <= 1'b1;
            pslverr <= pwrite;
            p_state <= P_RESPOND;
          end else if (psel & ~ack_pclk) begin
            req <= 1'b1;
            p_state <= P_WAIT;
          end
        end
        // An acknowledge that arrives while the core reset is asserted ends
        // the handshake without pready. The master still holds the access,
        // so P_IDLE requests it again and the core carries it out after the
        // queue initialization. Only pready samples the reset, which asserts
        // asynchronously, so no other flop can take a different decision.
        P_WAIT: begin
          if (ack_pclk) begin
            req <= 1'b0;
            pready <= apb_core_rst_n;
            pslverr <= resp_err;
            p_state <= P_RESPOND;
          end
        end
        default: begin
          p_state <= P_IDLE;
        end
      endcase
    end
  end

  // The payload and read data have no reset. Each is held from its request
  // or acknowledge until the other side has taken it, also across presetn.
  always_ff @(posedge pclk) begin
    if ((p_state == P_IDLE) & psel & ~local_access & ~ack_pclk) begin
      p_write <= pwrite;
      p_addr <= paddr;
      p_wdata <= pwdata;
      p_strb <= pstrb;
    end
  end

  always_ff @(posedge pclk) begin
    if ((p_state == P_IDLE) & psel & local_access) begin
      prdata <= paddr[2] ? INFO_VALUE : ID_VALUE;
    end else if ((p_state == P_WAIT) & ack_pclk) begin
      prdata <= resp_rdata;
    end
  end

  // core half
  sync_2ff #(.WIDTH(1)) u_req_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (req),
    .q     (req_core)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      c_state <= C_IDLE;
      acc_start <= 1'b0;
      ack <= 1'b0;
    end else begin
      acc_start <= 1'b0;
      case (c_state)
        C_IDLE: begin
          if (req_core & core_ready) begin
            acc_start <= 1'b1;
            c_state <= C_BUSY;
          end
        end
        C_BUSY: begin
          if (acc_done) begin
            ack <= 1'b1;
            c_state <= C_ACK;
          end
        end
        default: begin
          if (!req_core) begin
            ack <= 1'b0;
            c_state <= C_IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if ((c_state == C_IDLE) & req_core & core_ready) begin
      acc_write <= p_write;
      acc_addr <= p_addr;
      acc_wdata <= p_wdata;
      acc_strb <= p_strb;
    end
  end

  always_ff @(posedge clk) begin
    if ((c_state == C_BUSY) & acc_done) begin
      resp_rdata <= acc_rdata;
      resp_err <= acc_err;
    end
  end

endmodule
