// =============================================================================
// vote_line.sv : nearest split line of one angle at one point
// =============================================================================

module vote_line
  import gpm_pkg::*;
(
  input  logic              clk,
  input  logic [3:0]        orientation,   // angle % 16
  input  logic signed [5:0] x,             // xp + 1 - W/2
  input  logic signed [5:0] y,             // yp + 1 - H/2
  input  logic [1:0]        wlog,
  input  logic [1:0]        hlog,
  output logic [7:0]        mode_upper,    // one-hot of mode[5:3]
  output logic [7:0]        mode_lower     // one-hot of mode[2:0]
);

  // ---------------------------------------------------------------------------
  // Line geometry of the orientation
  // ---------------------------------------------------------------------------

  // Both angles of an orientation share one normal up to sign, so the distance
  // to every line of the orientation is |v + d*g| (angle o) or |v - d*g|
  // (angle o + 16), with v the folded distance to the centre and g = 2^k the
  // line spacing along the normal.
  normal_t     across_x;
  normal_t     across_y;
  normal_t     shifted;
  logic        vertical;
  logic [1:0]  normal_log;

  always_comb begin
    vertical    = shift_vertical({1'b0, orientation}, wlog, hlog);
    across_x    = normal_x({1'b0, orientation});
    across_y    = normal_y({1'b0, orientation});
    shifted     = vertical ? across_y : across_x;
    case (shifted)
      5'sd2,  -5'sd2: normal_log = 2'd1;
      5'sd4,  -5'sd4: normal_log = 2'd2;
      default:        normal_log = 2'd3;
    endcase
  end

  logic [3:0] s1_orientation;
  logic       s1_four_lines;
  logic [2:0] s1_spacing_log;
  logic [1:0] s1_x_shift;
  logic [1:0] s1_y_shift;
  logic       s1_x_negate;
  logic       s1_y_negate;
  logic signed [5:0] s1_x;
  logic signed [5:0] s1_y;

  // Normal components are 0, 2, 4 or 8 in magnitude, and shift 0 stands for 0
  function automatic logic [1:0] component_shift(input normal_t component);
    case (component)
      5'sd2,  -5'sd2: return 2'd1;
      5'sd4,  -5'sd4: return 2'd2;
      5'sd8,  -5'sd8: return 2'd3;
      default:        return 2'd0;
    endcase
  endfunction

  always_ff @(posedge clk) begin
    s1_orientation <= orientation;
    s1_four_lines  <= (orientation == 4'd0) || (orientation == 4'd8);
    s1_spacing_log <= 3'(normal_log) + 3'(vertical ? hlog : wlog);
    s1_x_shift     <= component_shift(across_x);
    s1_y_shift     <= component_shift(across_y);
    s1_x_negate    <= across_x[4] ^ shifted[4];
    s1_y_negate    <= across_y[4] ^ shifted[4];
    s1_x           <= x;
    s1_y           <= y;
  end

  // ---------------------------------------------------------------------------
  // Folded distance and its magnitude
  // ---------------------------------------------------------------------------

  function automatic logic signed [9:0] scaled(input logic signed [5:0] coordinate,
                                               input logic [1:0] shift);
    logic signed [9:0] wide;
    wide = 10'(coordinate);
    case (shift)
      2'd1:    return wide <<< 1;
      2'd2:    return wide <<< 2;
      2'd3:    return wide <<< 3;
      default: return '0;
    endcase
  endfunction

  logic signed [9:0] term_x;
  logic signed [9:0] term_y;
  logic signed [9:0] folded;
  logic signed [9:0] folded_negated;

  always_comb begin
    term_x         = scaled(s1_x, s1_x_shift);
    term_y         = scaled(s1_y, s1_y_shift);
    folded         = (s1_x_negate ? -term_x : term_x) + (s1_y_negate ? -term_y : term_y);
    folded_negated = (s1_x_negate ? term_x : -term_x) + (s1_y_negate ? term_y : -term_y);
  end

  logic [3:0] s2_orientation;
  logic       s2_four_lines;
  logic [2:0] s2_spacing_log;
  logic [8:0] s2_magnitude;
  logic       s2_positive;

  always_ff @(posedge clk) begin
    s2_orientation <= s1_orientation;
    s2_four_lines  <= s1_four_lines;
    s2_spacing_log <= s1_spacing_log;
    s2_magnitude   <= folded[9] ? folded_negated[8:0] : folded[8:0];
    s2_positive    <= !folded[9] && (folded != '0);
  end

  // ---------------------------------------------------------------------------
  // Nearest line
  // ---------------------------------------------------------------------------

  // Thresholds sit halfway between lines. A point exactly halfway keeps the
  // line nearer the centre, which has the lower mode index. The mode of each
  // distance is looked up while the compares resolve.
  logic [8:0] half_spacing;
  logic       beyond_1;
  logic       beyond_3;
  logic       beyond_4;
  logic       beyond_5;
  logic [3:0] nearest;
  mode_t      candidate;
  logic [7:0] upper_d;
  logic [7:0] lower_d;

  always_comb begin
    half_spacing = 9'd1 << (s2_spacing_log - 3'd1);
    beyond_1     = s2_magnitude > half_spacing;
    beyond_3     = s2_magnitude > 9'(3 * half_spacing);
    beyond_4     = s2_magnitude > 9'(4 * half_spacing);
    beyond_5     = s2_magnitude > 9'(5 * half_spacing);
    if (s2_four_lines) begin
      nearest = beyond_4 ? 4'b1000 : 4'b0010;
    end else if (beyond_5) begin
      nearest = 4'b1000;
    end else if (beyond_3) begin
      nearest = 4'b0100;
    end else if (beyond_1) begin
      nearest = 4'b0010;
    end else begin
      nearest = 4'b0001;
    end
    upper_d = '0;
    lower_d = '0;
    for (int d = 0; d < 4; d++) begin
      candidate = mode_index({s2_positive && (d != 0), s2_orientation}, 2'(d));
      upper_d   = upper_d | ({8{nearest[d]}} & (8'd1 << candidate[5:3]));
      lower_d   = lower_d | ({8{nearest[d]}} & (8'd1 << candidate[2:0]));
    end
  end

  // Each bin matches one line of each one-hot half, which keeps the decode
  // out of the addend stage.
  always_ff @(posedge clk) begin
    mode_upper <= upper_d;
    mode_lower <= lower_d;
  end

endmodule
