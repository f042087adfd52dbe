module slot_alloc
  import osux_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,

  input  logic [NUM_PORTS-1:0]      alloc_req,
  input  logic [NUM_PORTS-1:0][NUM_PORTS-1:0] alloc_egress,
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
  localparam int TREE_LEVELS = 7;
  localparam int TREE_LEAVES = 1 << TREE_LEVELS;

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
  logic [NUM_GROUPS-1:0][6:0]            lowest_index;
  logic [NUM_GROUPS-1:0][6:0]            highest_index;
  logic [NUM_GROUPS-1:0]                 lowest_any;
  logic [NUM_GROUPS-1:0]                 several_free;
  logic [NUM_GROUPS-1:0][6:0]            cand_index;
  logic [NUM_GROUPS-1:0][6:0]            cand_highest;
  logic [NUM_GROUPS-1:0]                 cand_valid;
  logic [NUM_GROUPS-1:0]                 cand_several;
  logic [NUM_GROUPS-1:0]                 lowest_taken;
  logic [NUM_GROUPS-1:0][6:0]            offer_index;
  logic [NUM_GROUPS-1:0][7:0]            offer_high;
  logic [NUM_GROUPS-1:0][15:0]           offer_low;
  logic [NUM_GROUPS-1:0]                 usable;
  logic [NUM_GROUPS-1:0]                 other_usable;
  logic                                  any_usable;
  logic [1:0]                            group;
  logic [NUM_GROUPS-1:0]                 take_group;
  logic [NUM_GROUPS-1:0]                 taken_in;
  logic [6:0]                            taken_index;
  logic [7:0]                            taken_high;
  logic [15:0]                           taken_low;
  logic [NUM_GROUPS-1:0][GROUP_SIZE-1:0] clear;

  logic [NUM_PORTS-1:0] alloc_eligible;
  logic [NUM_PORTS-1:0] alloc_mask;
  logic [NUM_PORTS-1:0] alloc_ahead;
  logic [NUM_PORTS-1:0] alloc_search;
  logic [NUM_PORTS-1:0] winner;
  logic [NUM_PORTS-1:0] port_blocked;
  logic [NUM_PORTS-1:0] mask_next;
  logic                 requested;
  logic                 grant;

  logic [NUM_PORTS-1:0] cal_eligible;
  logic [2:0]           cal_pointer;
  logic [2:0]           cal_winner;
  logic                 cal_chosen;
  logic [2:0]           cal_chosen_port;
  logic                 cal_apply;
  logic [8:0]           cal_apply_slot;
  logic [NUM_PORTS-1:0] cal_drop;
  logic [NUM_PORTS-1:0] eng_eligible;
  logic [2:0]           eng_pointer;
  logic [2:0]           eng_winner;
  logic                 eng_chosen;
  logic [2:0]           eng_chosen_port;
  logic                 eng_apply;
  logic [8:0]           eng_apply_slot;
  logic [NUM_PORTS-1:0] eng_drop;

  logic [NUM_PORTS-1:0][2:0] step;
  logic [NUM_PORTS-1:0][10:0] distance;
  logic [NUM_PORTS-1:0][4:0] reach;
  logic [NUM_PORTS-1:0]      limit_kept;
  logic [NUM_PORTS-1:0]      limit_raised;
  logic [NUM_PORTS-1:0]      raise;
  logic [NUM_PORTS-1:0]      raise_q;
  logic [NUM_PORTS-1:0][8:0] count_next;
  logic [NUM_PORTS-1:0]      at_limit;
  logic [NUM_PORTS-1:0]      blocked;
  logic [NUM_PORTS-1:0]      open_q;

  // lowest and highest free slot of each group, registered
  // Balanced trees of pairs, because an 85-bit carry chain does not fit in
  // the cycle. A granted slot leaves the bitmap a cycle after its grant, so
  // the trees leave out the slot that is still to be cleared.
  always_comb begin
    for (int g = 0; g < NUM_GROUPS; g++) begin
      logic [TREE_LEAVES-1:0]      node_any;
      logic [TREE_LEAVES-1:0]      node_several;
      logic [TREE_LEAVES-1:0][6:0] node_index;
      logic [TREE_LEAVES-1:0][6:0] node_highest;
      node_any = '0;
      node_several = '0;
      node_index = '0;
      node_highest = '0;
      for (int k = 0; k < GROUP_SIZE; k++) begin
        node_any[k] = free_map[g][k] & ~clear[g][k];
      end
      for (int level = 0; level < TREE_LEVELS; level++) begin
        for (int n = 0; n < TREE_LEAVES / 2; n++) begin
          if (n < (TREE_LEAVES >> (level + 1))) begin
            node_index[n] = node_any[2 * n] ? node_index[2 * n]
                                             : node_index[2 * n + 1] | (7'd1 << level);
            node_highest[n] = node_any[2 * n + 1] ? node_highest[2 * n + 1] | (7'd1 << level)
                                                   : node_highest[2 * n];
            node_several[n] = node_several[2 * n] | node_several[2 * n + 1]
                            | (node_any[2 * n] & node_any[2 * n + 1]);
            node_any[n] = node_any[2 * n] | node_any[2 * n + 1];
          end
        end
      end
      lowest_index[g] = node_index[0];
      highest_index[g] = node_highest[0];
      lowest_any[g] = node_any[0];
      several_free[g] = node_several[0];
    end
  end

  always_ff @(posedge clk) begin
    cand_index <= lowest_index;
    cand_highest <= highest_index;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cand_valid <= '0;
      cand_several <= '0;
    end else begin
      cand_valid <= lowest_any;
      cand_several <= several_free;
    end
  end

  // offer of each group
  // A group served in the last cycle still shows the slot it gave among its
  // candidates, so it offers its highest free slot if its lowest is the one
  // just given, and is usable only with two or more free slots. Both
  // candidates are decoded beside the compare, which then only selects.
  always_comb begin
    for (int g = 0; g < NUM_GROUPS; g++) begin
      lowest_taken[g] = taken_in[g] & (cand_index[g] == taken_index);
      offer_index[g] = lowest_taken[g] ? cand_highest[g] : cand_index[g];
      offer_high[g] = lowest_taken[g] ? 8'd1 << cand_highest[g][6:4] : 8'd1 << cand_index[g][6:4];
      offer_low[g] = lowest_taken[g] ? 16'd1 << cand_highest[g][3:0] : 16'd1 << cand_index[g][3:0];
      usable[g] = taken_in[g] ? cand_several[g] : cand_valid[g];
    end
    other_usable = usable & ~taken_in;
    any_usable = usable != '0;
  end

  // Slot s starts in bank 2s mod 4, bank 0 for groups 0 and 2 and bank 2 for
  // groups 1 and 3. The group served in the last cycle is taken again only
  // when no other group is usable, so that frames granted in consecutive
  // cycles keep to different groups wherever they can.
  always_comb begin
    group = 2'd0;
    for (int g = NUM_GROUPS - 1; g >= 0; g--) begin
      if (other_usable != '0 ? other_usable[g] : usable[g]) begin
        group = 2'(g);
      end
    end
  end

  // allocation
  // Each port's refusal is looked up beside the round-robin search, from its
  // own one-hot egress, so that the grant is one AND-OR behind the one-hot
  // winner. The pointer is kept as a mask of the ports after the last winner.
  always_comb begin
    for (int p = 0; p < NUM_PORTS; p++) begin
      port_blocked[p] = (alloc_egress[p] & blocked) != '0;
    end
  end

  assign alloc_eligible = alloc_req & ~alloc_done;
  assign requested = alloc_eligible != '0;
  assign alloc_ahead = alloc_eligible & alloc_mask;
  assign alloc_search = (alloc_ahead != '0) ? alloc_ahead : alloc_eligible;
  assign winner = alloc_search & ~(alloc_search - 1'b1);
  assign grant = any_usable & ((winner & ~port_blocked) != '0);

  always_comb begin
    for (int e = 0; e < NUM_PORTS; e++) begin
      raise[e] = 1'b0;
      for (int p = 0; p < NUM_PORTS; p++) begin
        raise[e] = raise[e] | (winner[p] & ~port_blocked[p] & alloc_egress[p][e]);
      end
      raise[e] = raise[e] & any_usable;
    end
    for (int g = 0; g < NUM_GROUPS; g++) begin
      take_group[g] = grant & (group == 2'(g));
    end
    for (int p = 0; p < NUM_PORTS; p++) begin
      mask_next[p] = 1'b0;
      for (int q = 0; q < p; q++) begin
        mask_next[p] = mask_next[p] | winner[q];
      end
    end
  end

  // Every choice is answered in its cycle, with a grant or a refusal, so a
  // waiting request sees each other port answered at most once before it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      alloc_done <= '0;
      alloc_mask <= '1;
    end else begin
      alloc_done <= winner;
      if (requested) begin
        alloc_mask <= mask_next;
      end
    end
  end

  always_ff @(posedge clk) begin
    alloc_ok <= grant;
    alloc_slot <= {offer_index[group], group};
    taken_index <= offer_index[group];
    taken_high <= offer_high[group];
    taken_low <= offer_low[group];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      taken_in <= '0;
    end else begin
      taken_in <= take_group;
    end
  end

  always_comb begin
    for (int g = 0; g < NUM_GROUPS; g++) begin
      for (int k = 0; k < GROUP_SIZE; k++) begin
        clear[g][k] = taken_in[g] & taken_high[k / 16] & taken_low[k % 16];
      end
    end
  end

  // frees, one from the schedulers and one from the engines each cycle
  // The winner is registered with its acknowledge, and its slot is taken in
  // the acknowledge cycle, in which the requester still holds it.
  assign cal_eligible = cal_free_req & ~cal_free_ack;
  assign cal_winner = pick(cal_eligible, cal_pointer);
  assign eng_eligible = eng_free_req & ~eng_free_ack;
  assign eng_winner = pick(eng_eligible, eng_pointer);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cal_free_ack <= '0;
      cal_pointer <= 3'd0;
      cal_chosen <= 1'b0;
      cal_apply <= 1'b0;
      eng_free_ack <= '0;
      eng_pointer <= 3'd0;
      eng_chosen <= 1'b0;
      eng_apply <= 1'b0;
    end else begin
      cal_free_ack <= '0;
      cal_chosen <= cal_eligible != '0;
      cal_apply <= cal_chosen;
      if (cal_eligible != '0) begin
        cal_free_ack[cal_winner] <= 1'b1;
        cal_pointer <= cal_winner + 3'd1;
      end
      eng_free_ack <= '0;
      eng_chosen <= eng_eligible != '0;
      eng_apply <= eng_chosen;
      if (eng_eligible != '0) begin
        eng_free_ack[eng_winner] <= 1'b1;
        eng_pointer <= eng_winner + 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    cal_chosen_port <= cal_winner;
    eng_chosen_port <= eng_winner;
    cal_apply_slot <= cal_free_slot[cal_chosen_port];
    eng_apply_slot <= eng_free_slot[eng_chosen_port];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cal_drop <= '0;
      eng_drop <= '0;
    end else begin
      for (int e = 0; e < NUM_PORTS; e++) begin
        cal_drop[e] <= cal_chosen & (cal_chosen_port == 3'(e));
        eng_drop[e] <= eng_chosen & (eng_chosen_port == 3'(e));
      end
    end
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
          end else if (clear[g][k]) begin
            free_map[g][k] <= 1'b0;
          end
        end
      end
    end
  end

  // frame counts per egress
  // A grant reaches the frame count a cycle late, through raise_q, so that
  // the count's adder starts at registers. The limit flag is exact: its
  // tests against the distance from the limit are formed from registers for
  // every outcome, and this cycle's grant only selects between two of them.
  // The distance to the limit is a register of its own, kept 512 above its
  // true value so that it never falls below zero.
  always_comb begin
    for (int e = 0; e < NUM_PORTS; e++) begin
      step[e] = 3'(raise_q[e]) - 3'(cal_drop[e]) - 3'(eng_drop[e]);
      count_next[e] = frame_count[e] + {{6{step[e][2]}}, step[e]};
      for (int k = 0; k < 5; k++) begin
        reach[e][k] = distance[e] >= 11'(514 - k);
      end
      case (step[e])
        3'b001: begin
          limit_kept[e] = reach[e][3];
          limit_raised[e] = reach[e][4];
        end
        3'b000: begin
          limit_kept[e] = reach[e][2];
          limit_raised[e] = reach[e][3];
        end
        3'b111: begin
          limit_kept[e] = reach[e][1];
          limit_raised[e] = reach[e][2];
        end
        default: begin
          limit_kept[e] = reach[e][0];
          limit_raised[e] = reach[e][1];
        end
      endcase
    end
  end

  assign blocked = ~open_q | at_limit;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_count <= '0;
      raise_q <= '0;
      at_limit <= '0;
      open_q <= '0;
    end else begin
      for (int e = 0; e < NUM_PORTS; e++) begin
        frame_count[e] <= count_next[e];
        at_limit[e] <= raise[e] ? limit_raised[e] : limit_kept[e];
      end
      raise_q <= raise;
      open_q <= egress_open;
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < NUM_PORTS; e++) begin
      distance[e] <= {2'b00, count_next[e]} + 11'd512 - {2'b00, slot_limit[e]};
    end
  end

  cal_free_of_used_slot: assert property (@(posedge clk) disable iff (!rst_n)
    cal_apply |-> !free_map[cal_apply_slot[1:0]][cal_apply_slot[8:2]]);
  eng_free_of_used_slot: assert property (@(posedge clk) disable iff (!rst_n)
    eng_apply |-> !free_map[eng_apply_slot[1:0]][eng_apply_slot[8:2]]);
  two_frees_apart: assert property (@(posedge clk) disable iff (!rst_n)
    cal_apply && eng_apply |-> cal_apply_slot != eng_apply_slot);
  granted_slot_free: assert property (@(posedge clk) disable iff (!rst_n)
    grant |-> free_map[group][offer_index[group]] && !clear[group][offer_index[group]]);
  one_winner: assert property (@(posedge clk) disable iff (!rst_n)
    (winner & (winner - 1'b1)) == '0 && (winner & ~alloc_eligible) == '0);

  for (genvar p = 0; p < NUM_PORTS; p++) begin : g_answer
    answer_within_eight: assert property (@(posedge clk) disable iff (!rst_n)
      !(alloc_eligible[p] && $past(alloc_eligible[p], 1) && $past(alloc_eligible[p], 2)
        && $past(alloc_eligible[p], 3) && $past(alloc_eligible[p], 4) && $past(alloc_eligible[p], 5)
        && $past(alloc_eligible[p], 6) && $past(alloc_eligible[p], 7) && $past(alloc_eligible[p], 8)));
  end

endmodule
