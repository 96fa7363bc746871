// =============================================================================
// hadamard4.sv : 4x4 Hadamard transform, two stages
// =============================================================================

module hadamard4 (
  input  logic             clk,
  input  logic [15:0][10:0] residual,
  output logic [15:0][14:0] coefficient
);

  // ---------------------------------------------------------------------------
  // Rows
  // ---------------------------------------------------------------------------

  logic signed [11:0] row_sum [16];

  always_comb begin
    for (int r = 0; r < 4; r++) begin
      row_sum[4*r + 0] = 12'($signed(residual[4*r + 0])) + 12'($signed(residual[4*r + 1]));
      row_sum[4*r + 1] = 12'($signed(residual[4*r + 0])) - 12'($signed(residual[4*r + 1]));
      row_sum[4*r + 2] = 12'($signed(residual[4*r + 2])) + 12'($signed(residual[4*r + 3]));
      row_sum[4*r + 3] = 12'($signed(residual[4*r + 2])) - 12'($signed(residual[4*r + 3]));
    end
  end

  logic signed [12:0] row_q [16];

  always_ff @(posedge clk) begin
    for (int r = 0; r < 4; r++) begin
      row_q[4*r + 0] <= 13'(row_sum[4*r + 0]) + 13'(row_sum[4*r + 2]);
      row_q[4*r + 1] <= 13'(row_sum[4*r + 1]) + 13'(row_sum[4*r + 3]);
      row_q[4*r + 2] <= 13'(row_sum[4*r + 0]) - 13'(row_sum[4*r + 2]);
      row_q[4*r + 3] <= 13'(row_sum[4*r + 1]) - 13'(row_sum[4*r + 3]);
    end
  end

  // ---------------------------------------------------------------------------
  // Columns
  // ---------------------------------------------------------------------------

  logic signed [13:0] column_sum [16];

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      column_sum[c + 0]  = 14'(row_q[c + 0]) + 14'(row_q[c + 4]);
      column_sum[c + 4]  = 14'(row_q[c + 0]) - 14'(row_q[c + 4]);
      column_sum[c + 8]  = 14'(row_q[c + 8]) + 14'(row_q[c + 12]);
      column_sum[c + 12] = 14'(row_q[c + 8]) - 14'(row_q[c + 12]);
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < 4; c++) begin
      coefficient[c + 0]  <= 15'(column_sum[c + 0]) + 15'(column_sum[c + 8]);
      coefficient[c + 4]  <= 15'(column_sum[c + 4]) + 15'(column_sum[c + 12]);
      coefficient[c + 8]  <= 15'(column_sum[c + 0]) - 15'(column_sum[c + 8]);
      coefficient[c + 12] <= 15'(column_sum[c + 4]) - 15'(column_sum[c + 12]);
    end
  end

endmodule
