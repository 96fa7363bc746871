// =============================================================================
// vote_point.sv : best and runner-up modes of one gradient point
// =============================================================================

module vote_point
  import gpm_pkg::*;
(
  input  logic              clk,
  input  angle_t            angle,
  input  logic              side,
  input  logic signed [5:0] x,
  input  logic signed [5:0] y,
  input  logic [1:0]        wlog,
  input  logic [1:0]        hlog,
  output logic [7:0]        best_upper,
  output logic [7:0]        best_lower,
  output logic [7:0]        runner_upper,
  output logic [7:0]        runner_lower
);

  // ---------------------------------------------------------------------------
  // Angles
  // ---------------------------------------------------------------------------

  angle_t best;
  angle_t runner;

  always_comb begin
    best   = ring_angle(angle);
    runner = side ? ring_next(angle) : ring_previous(angle);
  end

  vote_line u_best (
    .clk         (clk),
    .orientation (best[3:0]),
    .x           (x),
    .y           (y),
    .wlog        (wlog),
    .hlog        (hlog),
    .mode_upper  (best_upper),
    .mode_lower  (best_lower)
  );

  vote_line u_runner (
    .clk         (clk),
    .orientation (runner[3:0]),
    .x           (x),
    .y           (y),
    .wlog        (wlog),
    .hlog        (hlog),
    .mode_upper  (runner_upper),
    .mode_lower  (runner_lower)
  );

endmodule
