// =============================================================================
// refine_accum.sv : cross-quadrant butterfly into 64 coefficients
// =============================================================================

module refine_accum (
  input  logic                  clk,
  input  logic                  valid,
  input  logic [1:0]            quad,
  input  logic [15:0][14:0]     coefficient,
  output logic [3:0][15:0][16:0] block
);

  // Group g = 2*i + j of the 8x8 result takes quadrant (k, l) = quad with the
  // sign of H8 at (i, k) times the sign at (j, l).
  logic signed [16:0] partial [4][16];
  logic signed [16:0] sum     [4][16];
  logic [3:0]         negate;

  always_comb begin
    for (int g = 0; g < 4; g++) begin
      negate[g] = (g[1] & quad[1]) ^ (g[0] & quad[0]);
      for (int s = 0; s < 16; s++)
        sum[g][s] = ((quad == 2'd0) ? 17'sd0 : partial[g][s])
                  + (17'($signed(coefficient[s])) ^ {17{negate[g]}})
                  + $signed({16'd0, negate[g]});
    end
  end

  // The last quadrant goes to the block register, so the partial sums are free
  // for the next block while the absolute sum reads this one.
  always_ff @(posedge clk) begin
    for (int g = 0; g < 4; g++) begin
      for (int s = 0; s < 16; s++) begin
        if (valid && quad != 2'd3)
          partial[g][s] <= sum[g][s];
        if (valid && quad == 2'd3)
          block[g][s] <= sum[g][s];
      end
    end
  end

endmodule
