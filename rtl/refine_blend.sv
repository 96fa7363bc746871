// =============================================================================
// refine_blend.sv : blend and residual of one 4x4 quadrant
// =============================================================================

module refine_blend #(
  parameter int ORDERS = 1
) (
  input  logic                          clk,
  input  logic [159:0]                  src_rdata,
  input  logic [159:0]                  pred0_rdata,
  input  logic [159:0]                  pred1_rdata,
  input  logic [ORDERS-1:0][15:0][3:0]  weight,
  output logic [ORDERS-1:0][15:0][10:0] residual
);

  // ---------------------------------------------------------------------------
  // Input registers
  // ---------------------------------------------------------------------------

  logic [159:0] source;
  logic [159:0] first;
  logic [159:0] second;

  always_ff @(posedge clk) begin
    source <= src_rdata;
    first  <= pred0_rdata;
    second <= pred1_rdata;
  end

  // ---------------------------------------------------------------------------
  // Differences against candidate 1
  // ---------------------------------------------------------------------------

  logic signed [10:0] difference [16];
  logic signed [10:0] base       [16];

  always_ff @(posedge clk) begin
    for (int s = 0; s < 16; s++) begin
      difference[s] <= $signed({1'b0, first[10*s +: 10]}) - $signed({1'b0, second[10*s +: 10]});
      base[s]       <= $signed({1'b0, source[10*s +: 10]}) - $signed({1'b0, second[10*s +: 10]});
    end
  end

  // ---------------------------------------------------------------------------
  // Residual
  // ---------------------------------------------------------------------------

  // r = src - ((P0*w + P1*(8-w) + 4) >> 3) is taken as (8*(src-P1) - (P0-P1)*w + 3) >> 3.
  // The sum always lies in -8184..8191, so 14-bit wrapping arithmetic is exact.
  logic signed [13:0] term_1 [ORDERS][16];
  logic signed [13:0] term_2 [ORDERS][16];
  logic signed [13:0] term_4 [ORDERS][16];
  logic signed [13:0] total  [ORDERS][16];

  always_comb begin
    for (int o = 0; o < ORDERS; o++) begin
      for (int s = 0; s < 16; s++) begin
        term_1[o][s] = weight[o][s][0] ? 14'(difference[s]) : 14'sd0;
        term_2[o][s] = weight[o][s][1] ? 14'(difference[s]) <<< 1 : 14'sd0;
        if (weight[o][s][3])
          term_4[o][s] = 14'(difference[s]) <<< 3;
        else if (weight[o][s][2])
          term_4[o][s] = 14'(difference[s]) <<< 2;
        else
          term_4[o][s] = 14'sd0;
        total[o][s] = (14'(base[s]) <<< 3) + 14'sd3 - term_1[o][s] - term_2[o][s] - term_4[o][s];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int o = 0; o < ORDERS; o++)
      for (int s = 0; s < 16; s++)
        residual[o][s] <= total[o][s][13:3];
  end

endmodule
