module slot_alloc
  import osux_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,

  input  logic [NUM_PORTS-1:0]      alloc_req,
  input  logic [NUM_PORTS-1:0][2:0] alloc_egress,
  output logic [NUM_PORTS-1:0]      alloc_done,
  output logic                      alloc_ok,
  output logic [8:0]                alloc_slot,

  input  logic [NUM_PORTS-1:0]      cal_free_req,
  input  logic [NUM_PORTS-1:0][8:0] cal_free_slot,
  output logic [NUM_PORTS-1:0]      cal_free_ack,
  input  logic [NUM_PORTS-1:0]      eng_free_req,
  input  logic [NUM_PORTS-1:0][8:0] eng_free_slot,
  output logic [NUM_PORTS-1:0]      eng_free_ack,

  input  logic [NUM_PORTS-1:0]      egress_open,
  input  logic [NUM_PORTS-1:0][8:0] slot_limit,
  output logic [NUM_PORTS-1:0][8:0] frame_count
);

  localparam int NUM_GROUPS = 4;
  localparam int GROUP_SIZE = NUM_SLOTS / NUM_GROUPS;

  // round robin from the pointer
  function automatic logic [2:0] pick(input logic [NUM_PORTS-1:0] request,
                                      input logic [2:0] pointer);
    logic [NUM_PORTS-1:0] ahead;
    logic [NUM_PORTS-1:0] eligible;
    logic [2:0] index;
    for (int p = 0; p < NUM_PORTS; p++) begin
      ahead[p] = request[p] & (3'(p) >= pointer);
    end
    eligible = (ahead != '0) ? ahead : request;
    index = 3'd0;
    for (int p = NUM_PORTS - 1; p >= 0; p--) begin
      if (eligible[p]) begin
        index = 3'(p);
      end
    end
    return index;
  endfunction

  logic [NUM_GROUPS-1:0][GROUP_SIZE-1:0] free_map;
  logic [NUM_GROUPS-1:0][GROUP_SIZE-1:0] lowest;
  logic [NUM_GROUPS-1:0][6:0]            lowest_index;
  logic [NUM_GROUPS-1:0][GROUP_SIZE-1:0] cand_onehot;
  logic [NUM_GROUPS-1:0][6:0]            cand_index;
  logic [NUM_GROUPS-1:0]                 cand_valid;
  logic [NUM_GROUPS-1:0]                 usable;
  logic                                  any_usable;
  logic [1:0]                            group;
  logic                                  taken_q;
  logic [1:0]                            taken_group_q;
  logic                                  none_free_q;

  logic [NUM_PORTS-1:0] alloc_eligible;
  logic [2:0]           alloc_pointer;
  logic [2:0]           winner;
  logic [2:0]           winner_egress;
  logic                 requested;
  logic                 refuse;
  logic                 grant;

  logic [NUM_PORTS-1:0] cal_eligible;
  logic [2:0]           cal_pointer;
  logic [2:0]           cal_winner;
  logic                 cal_apply;
  logic [8:0]           cal_apply_slot;
  logic [2:0]           cal_apply_egress;
  logic [NUM_PORTS-1:0] eng_eligible;
  logic [2:0]           eng_pointer;
  logic [2:0]           eng_winner;
  logic                 eng_apply;
  logic [8:0]           eng_apply_slot;
  logic [2:0]           eng_apply_egress;

  logic [NUM_PORTS-1:0][8:0] count_next;
  logic [NUM_PORTS-1:0]      at_limit;

  // lowest free slot of each group, registered
  always_comb begin
    for (int g = 0; g < NUM_GROUPS; g++) begin
      lowest[g] = free_map[g] & (~free_map[g] + 1'b1);
    end
  end

  always_comb begin
    for (int g = 0; g < NUM_GROUPS; g++) begin
      lowest_index[g] = '0;
      for (int k = 0; k < GROUP_SIZE; k++) begin
        lowest_index[g] = lowest_index[g] | ({7{lowest[g][k]}} & 7'(k));
      end
    end
  end

  always_ff @(posedge clk) begin
    cand_onehot <= lowest;
    cand_index <= lowest_index;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cand_valid <= '0;
      none_free_q <= 1'b0;
    end else begin
      for (int g = 0; g < NUM_GROUPS; g++) begin
        cand_valid[g] <= free_map[g] != '0;
      end
      none_free_q <= free_map == '0;
    end
  end

  // A group served in the last cycle still shows the slot it gave, so it
  // sits out one cycle while its candidate is recomputed.
  always_comb begin
    for (int g = 0; g < NUM_GROUPS; g++) begin
      usable[g] = cand_valid[g] & ~(taken_q & (taken_group_q == 2'(g)));
    end
    any_usable = usable != '0;
    group = 2'd0;
    for (int g = NUM_GROUPS - 1; g >= 0; g--) begin
      if (usable[g]) begin
        group = 2'(g);
      end
    end
  end

  // allocation
  assign alloc_eligible = alloc_req & ~alloc_done;
  assign requested = alloc_eligible != '0;
  assign winner = pick(alloc_eligible, alloc_pointer);
  assign winner_egress = alloc_egress[winner];
  assign refuse = ~egress_open[winner_egress] | at_limit[winner_egress] | none_free_q;
  assign grant = requested & ~refuse & any_usable;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      alloc_done <= '0;
      alloc_pointer <= 3'd0;
      taken_q <= 1'b0;
    end else begin
      alloc_done <= '0;
      if (requested & (refuse | grant)) begin
        alloc_done[winner] <= 1'b1;
        alloc_pointer <= winner + 3'd1;
      end
      taken_q <= grant;
    end
  end

  always_ff @(posedge clk) begin
    alloc_ok <= grant;
    alloc_slot <= {cand_index[group], group};
    taken_group_q <= group;
  end

  // frees, one from the schedulers and one from the engines each cycle
  assign cal_eligible = cal_free_req & ~cal_free_ack;
  assign cal_winner = pick(cal_eligible, cal_pointer);
  assign eng_eligible = eng_free_req & ~eng_free_ack;
  assign eng_winner = pick(eng_eligible, eng_pointer);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cal_free_ack <= '0;
      cal_pointer <= 3'd0;
      cal_apply <= 1'b0;
      eng_free_ack <= '0;
      eng_pointer <= 3'd0;
      eng_apply <= 1'b0;
    end else begin
      cal_free_ack <= '0;
      cal_apply <= cal_eligible != '0;
      if (cal_eligible != '0) begin
        cal_free_ack[cal_winner] <= 1'b1;
        cal_pointer <= cal_winner + 3'd1;
      end
      eng_free_ack <= '0;
      eng_apply <= eng_eligible != '0;
      if (eng_eligible != '0) begin
        eng_free_ack[eng_winner] <= 1'b1;
        eng_pointer <= eng_winner + 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    cal_apply_slot <= cal_free_slot[cal_winner];
    cal_apply_egress <= cal_winner;
    eng_apply_slot <= eng_free_slot[eng_winner];
    eng_apply_egress <= eng_winner;
  end

  // free map
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_map <= '1;
    end else begin
      for (int g = 0; g < NUM_GROUPS; g++) begin
        for (int k = 0; k < GROUP_SIZE; k++) begin
          if ((cal_apply & (cal_apply_slot == 9'(NUM_GROUPS * k + g)))
              | (eng_apply & (eng_apply_slot == 9'(NUM_GROUPS * k + g)))) begin
            free_map[g][k] <= 1'b1;
          end else if (grant & (group == 2'(g)) & cand_onehot[g][k]) begin
            free_map[g][k] <= 1'b0;
          end
        end
      end
    end
  end

  // frame counts per egress
  always_comb begin
    for (int e = 0; e < NUM_PORTS; e++) begin
      count_next[e] = frame_count[e]
                    + 9'(grant & (winner_egress == 3'(e)))
                    - 9'(cal_apply & (cal_apply_egress == 3'(e)))
                    - 9'(eng_apply & (eng_apply_egress == 3'(e)));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_count <= '0;
      at_limit <= '0;
    end else begin
      for (int e = 0; e < NUM_PORTS; e++) begin
        frame_count[e] <= count_next[e];
        at_limit[e] <= count_next[e] >= slot_limit[e];
      end
    end
  end

  cal_free_of_used_slot: assert property (@(posedge clk) disable iff (!rst_n)
    cal_apply |-> !free_map[cal_apply_slot[1:0]][cal_apply_slot[8:2]]);
  eng_free_of_used_slot: assert property (@(posedge clk) disable iff (!rst_n)
    eng_apply |-> !free_map[eng_apply_slot[1:0]][eng_apply_slot[8:2]]);
  two_frees_apart: assert property (@(posedge clk) disable iff (!rst_n)
    cal_apply && eng_apply |-> cal_apply_slot != eng_apply_slot);
  granted_slot_free: assert property (@(posedge clk) disable iff (!rst_n)
    grant |-> cand_onehot[group] != '0 && (free_map[group] & cand_onehot[group]) != '0);

endmodule
