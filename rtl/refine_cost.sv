// =============================================================================
// refine_cost.sv : CU costs of the eight (rank, order) pairs
// =============================================================================

module refine_cost (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         sum_valid,
  input  logic [18:0]  sum,
  input  logic [2:0]   sum_index,
  input  logic         sum_first,
  input  logic         sum_final,
  output logic         cost_valid,
  output logic [255:0] cost
);

  // A CU has at most 64 blocks of at most 130,944, which fits in 23 bits.
  logic [22:0] total [8];
  logic [22:0] held  [8];
  logic [22:0] next;

  // (sum + 2) >> 2 as a carry into the cost add
  assign next = (sum_first ? 23'd0 : total[sum_index]) + {6'd0, sum[18:2]} + {22'd0, sum[1]};

  always_ff @(posedge clk) begin
    if (sum_valid)
      total[sum_index] <= next;
    if (sum_valid && sum_final) begin
      for (int k = 0; k < 8; k++)
        held[k] <= (k == int'(sum_index)) ? next : total[k];
    end
    if (!rst_n)
      cost_valid <= 1'b0;
    else
      cost_valid <= sum_valid & sum_final;
  end

  always_comb begin
    for (int k = 0; k < 8; k++)
      cost[32*k +: 32] = {9'd0, held[k]};
  end

endmodule
