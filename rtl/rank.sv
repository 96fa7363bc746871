// =============================================================================
// rank.sv : best four of the 64 mode bins
// =============================================================================

module rank (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              start,      // first cycle with the CU's last vote in the bins
  input  logic [63:0][19:0] bin_values,
  output logic              hold,       // the bins must not have changed since the last cycle
  output logic              valid,
  output logic [23:0]       modes
);

  localparam int LATENCY = 12;

  // The bins form 16 groups of four and 4 supergroups of four groups. The
  // start cycle orders every group and the next cycle loads each group's
  // head. Each of four rounds then takes the best head of each supergroup
  // (even step) and the best of those (odd step), and moves the winning
  // group's head to its next bin. A lower index always sits on the left of a
  // compare, so a strict compare gives ties to the lower mode.

  // ---------------------------------------------------------------------------
  // Helpers
  // ---------------------------------------------------------------------------

  // One-hot leader of four values, value first, then lower position
  function automatic logic [3:0] leader(input logic [3:0][19:0] value);
    logic [3:0] lead;
    lead[0] = !(value[1] > value[0]) && !(value[2] > value[0]) && !(value[3] > value[0]);
    lead[1] =  (value[1] > value[0]) && !(value[2] > value[1]) && !(value[3] > value[1]);
    lead[2] =  (value[2] > value[0]) &&  (value[2] > value[1]) && !(value[3] > value[2]);
    lead[3] =  (value[3] > value[0]) &&  (value[3] > value[1]) &&  (value[3] > value[2]);
    return lead;
  endfunction

  function automatic logic [1:0] encode(input logic [3:0] one_hot);
    return {one_hot[3] | one_hot[2], one_hot[3] | one_hot[1]};
  endfunction

  // Pair order bits of a group: bit p is set when the later bin of pair p is
  // strictly larger. Pairs (0,1) (0,2) (0,3) (1,2) (1,3) (2,3).
  function automatic logic [5:0] pair_order(input logic [3:0][19:0] value);
    return {value[3] > value[2], value[3] > value[1], value[2] > value[1],
            value[3] > value[0], value[2] > value[0], value[1] > value[0]};
  endfunction

  // One-hot of the bin that holds place "place" within its group
  function automatic logic [3:0] at_place(input logic [5:0] order, input logic [1:0] place);
    logic [1:0] above [4];
    logic [3:0] match;
    above[0] = 2'(order[0]) + 2'(order[1]) + 2'(order[2]);
    above[1] = 2'(!order[0]) + 2'(order[3]) + 2'(order[4]);
    above[2] = 2'(!order[1]) + 2'(!order[3]) + 2'(order[5]);
    above[3] = 2'(!order[2]) + 2'(!order[4]) + 2'(!order[5]);
    for (int i = 0; i < 4; i++) begin
      match[i] = (above[i] == place);
    end
    return match;
  endfunction

  // ---------------------------------------------------------------------------
  // Schedule
  // ---------------------------------------------------------------------------

  logic       active;
  logic [3:0] step;
  logic       load;
  logic       supergroup_step;
  logic       winner_step;
  logic       last_step;

  assign load            = active && (step == 4'd1);
  assign supergroup_step = active && !step[0];
  assign winner_step     = active && step[0] && (step != 4'd1);
  assign last_step       = active && (step == 4'd9);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      step   <= '0;
      valid  <= 1'b0;
    end else begin
      valid <= last_step;
      if (start) begin
        active <= 1'b1;
        step   <= 4'd1;
      end else if (last_step) begin
        active <= 1'b0;
      end else if (active) begin
        step <= step + 4'd1;
      end
    end
  end

  // Bins are read up to step 7, because the head update after the last round
  // is not used
  assign hold = active && (step < 4'd8);

  // ---------------------------------------------------------------------------
  // Group order and heads
  // ---------------------------------------------------------------------------

  logic [15:0][5:0]  order;
  logic [15:0][5:0]  order_d;
  logic [15:0][1:0]  place;
  logic [15:0][19:0] head_value;
  logic [15:0][1:0]  head_position;
  logic [15:0][3:0]  next_head;
  logic [15:0][19:0] next_value;

  always_comb begin
    for (int g = 0; g < 16; g++) begin
      order_d[g]    = pair_order(bin_values[4*g +: 4]);
      next_head[g]  = at_place(order[g], place[g] + 2'd1);
      next_value[g] = '0;
      for (int i = 0; i < 4; i++) begin
        next_value[g] = next_value[g] | ({20{next_head[g][i]}} & bin_values[4*g + i]);
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Supergroup leaders (even steps)
  // ---------------------------------------------------------------------------

  logic [3:0][19:0] leader_value_d;
  logic [3:0][3:0]  leader_index_d;
  logic [3:0][19:0] leader_value;
  logic [3:0][3:0]  leader_index;

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      logic [3:0] lead;
      lead              = leader(head_value[4*s +: 4]);
      leader_value_d[s] = '0;
      leader_index_d[s] = '0;
      for (int t = 0; t < 4; t++) begin
        leader_value_d[s] = leader_value_d[s] | ({20{lead[t]}} & head_value[4*s + t]);
        leader_index_d[s] = leader_index_d[s] | ({4{lead[t]}} & {2'(t), head_position[4*s + t]});
      end
    end
  end

  always_ff @(posedge clk) begin
    if (supergroup_step) begin
      leader_value <= leader_value_d;
      leader_index <= leader_index_d;
    end
  end

  // ---------------------------------------------------------------------------
  // Round winner (odd steps)
  // ---------------------------------------------------------------------------

  logic [3:0]  winner_lead;
  logic [5:0]  winner;
  logic [15:0] winner_group;

  always_comb begin
    winner_lead = leader(leader_value);
    winner      = '0;
    for (int s = 0; s < 4; s++) begin
      winner = winner | ({6{winner_lead[s]}} & {2'(s), leader_index[s]});
    end
    for (int g = 0; g < 16; g++) begin
      winner_group[g] = winner_lead[g / 4] && (leader_index[g / 4][3:2] == 2'(g % 4));
    end
  end

  logic [17:0] found;

  always_ff @(posedge clk) begin
    if (start) begin
      order <= order_d;
      for (int g = 0; g < 16; g++) begin
        place[g] <= 2'd3;
      end
    end else begin
      for (int g = 0; g < 16; g++) begin
        if (load || (winner_step && winner_group[g])) begin
          place[g]         <= place[g] + 2'd1;
          head_value[g]    <= next_value[g];
          head_position[g] <= encode(next_head[g]);
        end
      end
    end
    if (winner_step) begin
      found <= {winner, found[17:6]};
    end
    if (last_step) begin
      modes <= {winner, found};
    end
  end

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------

  // The CU's last vote entered the bins in the cycle before start
  /* verilator lint_off TICKCOUNT */
  assert property (@(posedge clk) disable iff (!rst_n)
    $past(start, LATENCY - 1) |-> valid || $past(valid, 1) || $past(valid, 2) || $past(valid, 3)
                                 || $past(valid, 4) || $past(valid, 5) || $past(valid, 6)
                                 || $past(valid, 7) || $past(valid, 8) || $past(valid, 9)
                                 || $past(valid, LATENCY - 2));
  /* verilator lint_on TICKCOUNT */
  assert property (@(posedge clk) disable iff (!rst_n) start |-> !active);

endmodule
