// =============================================================================
// gradient_point.sv : 2x2 gradient, slope class and angle of one point
// =============================================================================

module gradient_point (
  input  logic        clk,
  input  logic [9:0]  p00,
  input  logic [9:0]  p01,
  input  logic [9:0]  p10,
  input  logic [9:0]  p11,
  output logic [15:0] point
);

  // ---------------------------------------------------------------------------
  // Stage 1 : signed gradients
  // ---------------------------------------------------------------------------

  logic signed [11:0] gx;
  logic signed [11:0] gy;

  always_ff @(posedge clk) begin
    gx <= $signed({2'b00, p01}) + $signed({2'b00, p11}) - $signed({2'b00, p00}) - $signed({2'b00, p10});
    gy <= $signed({2'b00, p10}) + $signed({2'b00, p11}) - $signed({2'b00, p00}) - $signed({2'b00, p01});
  end

  // ---------------------------------------------------------------------------
  // Stage 2 : magnitudes and quadrant
  // ---------------------------------------------------------------------------

  logic [10:0] ax;
  logic [10:0] ay;
  logic        gx_negative;
  logic        gy_positive;

  always_ff @(posedge clk) begin
    ax          <= gx[11] ? 11'(-gx) : 11'(gx);
    ay          <= gy[11] ? 11'(-gy) : 11'(gy);
    gx_negative <= gx[11];
    gy_positive <= !gy[11] && (gy != 12'sd0);
  end

  // ---------------------------------------------------------------------------
  // Stage 3 : slope tests, side tests and amplitude
  // ---------------------------------------------------------------------------

  // The sign of c reduces to one compare of ax against ay, each scaled by the
  // normal of the class, and the quadrant sets the sense of the compare. When
  // c is 0 the angles of the second and fourth quadrants take side 1, so
  // their compare includes equality.
  logic [14:0] ax_wide;
  logic [14:0] ay_wide;
  logic        odd_quadrant;
  logic [4:0]  slope_test;
  logic [5:0]  side_test;

  always_comb begin
    ax_wide      = {4'd0, ax};
    ay_wide      = {4'd0, ay};
    odd_quadrant = !gx_negative ^ gy_positive;

    slope_test[0] = (ay_wide << 3) <= ax_wide;
    slope_test[1] = (ay_wide << 3) <= ax_wide + (ax_wide << 1);
    slope_test[2] = (ay_wide << 2) <= ax_wide + (ax_wide << 1);
    slope_test[3] = ay_wide + (ay_wide << 1) <= (ax_wide << 2);
    slope_test[4] = ay_wide <= (ax_wide << 2);

    side_test[0] = odd_quadrant && (ay != 11'd0);
    side_test[1] = odd_quadrant ? (ax_wide < (ay_wide << 2)) : ((ay_wide << 2) <= ax_wide);
    side_test[2] = odd_quadrant ? (ax_wide < (ay_wide << 1)) : ((ay_wide << 1) <= ax_wide);
    side_test[3] = odd_quadrant ? (ax_wide < ay_wide)        : (ay_wide <= ax_wide);
    side_test[4] = odd_quadrant ? ((ax_wide << 1) < ay_wide) : (ay_wide <= (ax_wide << 1));
    side_test[5] = !odd_quadrant && (ax != 11'd0);
  end

  logic [4:0]  slope_q;
  logic [5:0]  side_q;
  logic [9:0]  amplitude_q;
  logic [1:0]  quadrant_q;

  always_ff @(posedge clk) begin
    slope_q     <= slope_test;
    side_q      <= side_test;
    amplitude_q <= 10'((ax + ay) >> 1);
    quadrant_q  <= {gx_negative, gy_positive};
  end

  // ---------------------------------------------------------------------------
  // Stage 4 : angle and runner-up side
  // ---------------------------------------------------------------------------

  logic [2:0] slope_class;
  logic [4:0] angle;
  logic       side;

  always_comb begin
    if      (slope_q[0]) slope_class = 3'd0;
    else if (slope_q[1]) slope_class = 3'd1;
    else if (slope_q[2]) slope_class = 3'd2;
    else if (slope_q[3]) slope_class = 3'd3;
    else if (slope_q[4]) slope_class = 3'd4;
    else                 slope_class = 3'd5;

    side = side_q[slope_class];

    case ({quadrant_q, slope_class})
      5'b00_000: angle = 5'd0;
      5'b00_001: angle = 5'd2;
      5'b00_010: angle = 5'd3;
      5'b00_011: angle = 5'd4;
      5'b00_100: angle = 5'd5;
      5'b00_101: angle = 5'd8;
      5'b10_000: angle = 5'd16;
      5'b10_001: angle = 5'd14;
      5'b10_010: angle = 5'd13;
      5'b10_011: angle = 5'd12;
      5'b10_100: angle = 5'd11;
      5'b10_101: angle = 5'd8;
      5'b11_000: angle = 5'd16;
      5'b11_001: angle = 5'd18;
      5'b11_010: angle = 5'd19;
      5'b11_011: angle = 5'd20;
      5'b11_100: angle = 5'd21;
      5'b11_101: angle = 5'd24;
      5'b01_000: angle = 5'd0;
      5'b01_001: angle = 5'd30;
      5'b01_010: angle = 5'd29;
      5'b01_011: angle = 5'd28;
      5'b01_100: angle = 5'd27;
      5'b01_101: angle = 5'd24;
      default:   angle = 5'd0;
    endcase
  end

  always_ff @(posedge clk) begin
    point <= {angle, side, amplitude_q};
  end

endmodule
