// =============================================================================
// gpm_pkg.sv : GPM partition tables and geometry helpers
// =============================================================================

package gpm_pkg;

  // ---------------------------------------------------------------------------
  // Sizes
  // ---------------------------------------------------------------------------

  localparam int MODES  = 64;
  localparam int ANGLES = 20;

  typedef logic [5:0]        mode_t;
  typedef logic [4:0]        angle_t;
  typedef logic signed [4:0] normal_t;
  typedef logic signed [7:0] offset_t;

  // ---------------------------------------------------------------------------
  // Partition tables, in mode order
  // ---------------------------------------------------------------------------

  localparam angle_t MODE_ANGLE [MODES] = '{
    5'd0,  5'd0,  5'd2,  5'd2,  5'd2,  5'd2,  5'd3,  5'd3,
    5'd3,  5'd3,  5'd4,  5'd4,  5'd4,  5'd4,  5'd5,  5'd5,
    5'd5,  5'd5,  5'd8,  5'd8,  5'd11, 5'd11, 5'd11, 5'd11,
    5'd12, 5'd12, 5'd12, 5'd12, 5'd13, 5'd13, 5'd13, 5'd13,
    5'd14, 5'd14, 5'd14, 5'd14, 5'd16, 5'd16, 5'd18, 5'd18,
    5'd18, 5'd19, 5'd19, 5'd19, 5'd20, 5'd20, 5'd20, 5'd21,
    5'd21, 5'd21, 5'd24, 5'd24, 5'd27, 5'd27, 5'd27, 5'd28,
    5'd28, 5'd28, 5'd29, 5'd29, 5'd29, 5'd30, 5'd30, 5'd30
  };

  localparam logic [1:0] MODE_DISTANCE [MODES] = '{
    2'd1, 2'd3, 2'd0, 2'd1, 2'd2, 2'd3, 2'd0, 2'd1,
    2'd2, 2'd3, 2'd0, 2'd1, 2'd2, 2'd3, 2'd0, 2'd1,
    2'd2, 2'd3, 2'd1, 2'd3, 2'd0, 2'd1, 2'd2, 2'd3,
    2'd0, 2'd1, 2'd2, 2'd3, 2'd0, 2'd1, 2'd2, 2'd3,
    2'd0, 2'd1, 2'd2, 2'd3, 2'd1, 2'd3, 2'd1, 2'd2,
    2'd3, 2'd1, 2'd2, 2'd3, 2'd1, 2'd2, 2'd3, 2'd1,
    2'd2, 2'd3, 2'd1, 2'd3, 2'd1, 2'd2, 2'd3, 2'd1,
    2'd2, 2'd3, 2'd1, 2'd2, 2'd3, 2'd1, 2'd2, 2'd3
  };

  // Displacement table of the standard, all 32 angle indices
  localparam normal_t DISPLACEMENT [32] = '{
     5'sd8,  5'sd8,  5'sd8,  5'sd8,  5'sd4,  5'sd4,  5'sd2,  5'sd1,
     5'sd0, -5'sd1, -5'sd2, -5'sd4, -5'sd4, -5'sd8, -5'sd8, -5'sd8,
    -5'sd8, -5'sd8, -5'sd8, -5'sd8, -5'sd4, -5'sd4, -5'sd2, -5'sd1,
     5'sd0,  5'sd1,  5'sd2,  5'sd4,  5'sd4,  5'sd8,  5'sd8,  5'sd8
  };

  localparam angle_t RING [ANGLES] = '{
    5'd0,  5'd2,  5'd3,  5'd4,  5'd5,  5'd8,  5'd11, 5'd12, 5'd13, 5'd14,
    5'd16, 5'd18, 5'd19, 5'd20, 5'd21, 5'd24, 5'd27, 5'd28, 5'd29, 5'd30
  };

  // ---------------------------------------------------------------------------
  // Ring order
  // ---------------------------------------------------------------------------

  typedef angle_t angle_table_t [32];

  // An index outside the 20 GPM angles stands for the next lower GPM angle, so
  // that its ring neighbours are still two distinct orientations.
  function automatic int ring_position(input int angle);
    int position;
    position = 0;
    for (int i = 0; i < ANGLES; i++) begin
      if (int'(RING[i]) <= angle) begin
        position = i;
      end
    end
    return position;
  endfunction

  function automatic angle_table_t build_ring_table(input int step);
    angle_table_t table_out;
    for (int a = 0; a < 32; a++) begin
      table_out[a] = RING[(ring_position(a) + step + ANGLES) % ANGLES];
    end
    return table_out;
  endfunction

  localparam angle_table_t RING_SELF     = build_ring_table(0);
  localparam angle_table_t RING_NEXT     = build_ring_table(1);
  localparam angle_table_t RING_PREVIOUS = build_ring_table(-1);

  function automatic angle_t ring_angle(input angle_t angle);
    return RING_SELF[angle];
  endfunction

  function automatic angle_t ring_next(input angle_t angle);
    return RING_NEXT[angle];
  endfunction

  function automatic angle_t ring_previous(input angle_t angle);
    return RING_PREVIOUS[angle];
  endfunction

  // ---------------------------------------------------------------------------
  // Geometry
  // ---------------------------------------------------------------------------

  function automatic normal_t normal_x(input angle_t angle);
    return DISPLACEMENT[angle];
  endfunction

  function automatic normal_t normal_y(input angle_t angle);
    return DISPLACEMENT[5'(angle + 5'd8)];
  endfunction

  // wlog and hlog are log2(side) - 3
  function automatic logic shift_vertical(input angle_t angle, input logic [1:0] wlog,
                                          input logic [1:0] hlog);
    return (angle[3:0] == 4'd8) || ((angle[3:0] != 4'd0) && (hlog >= wlog));
  endfunction

  // s * ((d * side) >> 3)
  function automatic offset_t line_shift(input mode_t mode, input logic [1:0] side_log);
    offset_t magnitude;
    magnitude = offset_t'(MODE_DISTANCE[mode]) <<< side_log;
    return (MODE_ANGLE[mode] < 5'd16) ? magnitude : -magnitude;
  endfunction

  function automatic offset_t offset_x(input mode_t mode, input logic [1:0] wlog,
                                       input logic [1:0] hlog);
    offset_t half;
    half = -(offset_t'(4) <<< wlog);
    if (shift_vertical(MODE_ANGLE[mode], wlog, hlog)) begin
      return half;
    end
    return half + line_shift(mode, wlog);
  endfunction

  function automatic offset_t offset_y(input mode_t mode, input logic [1:0] wlog,
                                       input logic [1:0] hlog);
    offset_t half;
    half = -(offset_t'(4) <<< hlog);
    if (shift_vertical(MODE_ANGLE[mode], wlog, hlog)) begin
      return half + line_shift(mode, hlog);
    end
    return half;
  endfunction

  // ---------------------------------------------------------------------------
  // Mode of a split line
  // ---------------------------------------------------------------------------

  // Indexed by {angle, distance}, with 0 for pairs that are not GPM modes
  typedef mode_t line_table_t [128];

  function automatic line_table_t build_line_table();
    line_table_t table_out;
    for (int i = 0; i < 128; i++) begin
      table_out[i] = '0;
    end
    for (int m = 0; m < MODES; m++) begin
      table_out[{MODE_ANGLE[m], MODE_DISTANCE[m]}] = 6'(m);
    end
    return table_out;
  endfunction

  localparam line_table_t LINE_MODE = build_line_table();

  function automatic mode_t mode_index(input angle_t angle, input logic [1:0] distance);
    return LINE_MODE[{angle, distance}];
  endfunction

endpackage
