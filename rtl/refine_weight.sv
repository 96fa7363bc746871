// =============================================================================
// refine_weight.sv : GPM blend weights of one 4x4 quadrant
// =============================================================================

module refine_weight #(
  parameter int ORDERS = 1
) (
  input  logic                         clk,
  input  logic [5:0]                   mode,
  input  logic [1:0]                   wlog,
  input  logic [1:0]                   hlog,
  input  logic [3:0]                   qx,
  input  logic [3:0]                   qy,
  input  logic                         order,
  output logic [ORDERS-1:0][15:0][3:0] weight
);

  import gpm_pkg::*;

  // ---------------------------------------------------------------------------
  // Stage 1: mode geometry
  // ---------------------------------------------------------------------------

  logic [4:0]        angle;
  logic [1:0]        distance;
  logic signed [4:0] normal_x;
  logic signed [4:0] normal_y;
  logic              flip;
  logic              vertical;
  logic signed [3:0] shift_unit;
  logic signed [3:0] unit_x;
  logic signed [3:0] unit_y;

  always_comb begin
    angle      = MODE_ANGLE[mode];
    distance   = MODE_DISTANCE[mode];
    normal_x   = DISPLACEMENT[angle];
    normal_y   = DISPLACEMENT[angle + 5'd8];
    flip       = (angle >= 5'd13) && (angle <= 5'd27);
    vertical   = (angle[3:0] == 4'd8) || ((angle[3:0] != 4'd0) && (hlog >= wlog));
    shift_unit = angle[4] ? -4'sd4 - $signed({2'b0, distance}) : -4'sd4 + $signed({2'b0, distance});
    unit_x     = vertical ? -4'sd4 : shift_unit;
    unit_y     = vertical ? shift_unit : -4'sd4;
  end

  logic signed [4:0] s1_normal_x;
  logic signed [4:0] s1_normal_y;
  logic signed [6:0] s1_offset_x;
  logic signed [6:0] s1_offset_y;
  logic [3:0]        s1_qx;
  logic [3:0]        s1_qy;
  logic              s1_order;

  always_ff @(posedge clk) begin
    s1_normal_x <= flip ? -normal_x : normal_x;
    s1_normal_y <= flip ? -normal_y : normal_y;
    s1_offset_x <= 7'(unit_x) <<< wlog;
    s1_offset_y <= 7'(unit_y) <<< hlog;
    s1_qx       <= qx;
    s1_qy       <= qy;
    s1_order    <= order;
  end

  // ---------------------------------------------------------------------------
  // Stage 2: quadrant origin (2*(x + off) + 1 at the quadrant corner)
  // ---------------------------------------------------------------------------

  logic signed [8:0] s2_origin_x;
  logic signed [8:0] s2_origin_y;
  logic signed [4:0] s2_normal_x;
  logic signed [4:0] s2_normal_y;
  logic              s2_order;

  always_ff @(posedge clk) begin
    s2_origin_x <= $signed({1'b0, s1_qx, 3'b0}) + 9'($signed({s1_offset_x, 1'b1}));
    s2_origin_y <= $signed({1'b0, s1_qy, 3'b0}) + 9'($signed({s1_offset_y, 1'b1}));
    s2_normal_x <= s1_normal_x;
    s2_normal_y <= s1_normal_y;
    s2_order    <= s1_order;
  end

  // ---------------------------------------------------------------------------
  // Stage 3: scaled origin terms, negation carried as a constant
  // ---------------------------------------------------------------------------

  function automatic logic signed [12:0] scaled(input logic signed [8:0] origin,
                                                input logic signed [4:0] normal);
    logic signed [12:0] magnitude;
    case (normal)
      5'sd2, -5'sd2: magnitude = 13'(origin) <<< 1;
      5'sd4, -5'sd4: magnitude = 13'(origin) <<< 2;
      5'sd8, -5'sd8: magnitude = 13'(origin) <<< 3;
      default:       magnitude = 13'sd0;
    endcase
    scaled = normal[4] ? ~magnitude : magnitude;
  endfunction

  logic signed [12:0] s3_term_x;
  logic signed [12:0] s3_term_y;
  logic signed [7:0]  s3_row_constant [4];
  logic signed [6:0]  s3_column_step  [4];
  logic               s3_order;

  always_ff @(posedge clk) begin
    s3_term_x <= scaled(s2_origin_x, s2_normal_x);
    s3_term_y <= scaled(s2_origin_y, s2_normal_y);
    for (int r = 0; r < 4; r++)
      s3_row_constant[r] <= 8'sd36 + $signed({7'd0, s2_normal_x[4]}) + $signed({7'd0, s2_normal_y[4]})
                          + 8'(s2_normal_y) * 8'sd2 * 8'(r);
    for (int c = 0; c < 4; c++)
      s3_column_step[c] <= 7'(s2_normal_x) * 7'sd2 * 7'(c);
    s3_order <= s2_order;
  end

  // ---------------------------------------------------------------------------
  // Stage 4: row bases
  // ---------------------------------------------------------------------------

  logic signed [12:0] s4_row_base    [4];
  logic signed [6:0]  s4_column_step [4];
  logic               s4_order;

  always_ff @(posedge clk) begin
    for (int r = 0; r < 4; r++)
      s4_row_base[r] <= s3_term_x + s3_term_y + 13'(s3_row_constant[r]);
    s4_column_step <= s3_column_step;
    s4_order       <= s3_order;
  end

  // ---------------------------------------------------------------------------
  // Stage 5: per-sample weight, clamped to 0..8
  // ---------------------------------------------------------------------------

  logic signed [12:0] level   [16];
  logic [3:0]         clamped [16];

  always_comb begin
    for (int s = 0; s < 16; s++) begin
      level[s] = s4_row_base[s / 4] + 13'(s4_column_step[s % 4]);
      if (level[s] < 0)
        clamped[s] = 4'd0;
      else if (level[s] >= 13'sd64)
        clamped[s] = 4'd8;
      else
        clamped[s] = {1'b0, level[s][5:3]};
    end
  end

  always_ff @(posedge clk) begin
    for (int o = 0; o < ORDERS; o++)
      for (int s = 0; s < 16; s++)
        weight[o][s] <= ((ORDERS == 2) ? (o == 1) : s4_order) ? 4'd8 - clamped[s] : clamped[s];
  end

endmodule
