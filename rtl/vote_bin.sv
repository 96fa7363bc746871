// =============================================================================
// vote_bin.sv : addend and accumulator of one mode bin
// =============================================================================

module vote_bin
  import gpm_pkg::*;
#(
  parameter mode_t MODE = '0
) (
  input  logic        addend_clk,
  input  logic        bin_clk,
  input  logic [7:0]  best_upper_a,
  input  logic [7:0]  best_lower_a,
  input  logic [7:0]  runner_upper_a,
  input  logic [7:0]  runner_lower_a,
  input  logic [7:0]  best_upper_b,
  input  logic [7:0]  best_lower_b,
  input  logic [7:0]  runner_upper_b,
  input  logic [7:0]  runner_lower_b,
  input  logic [9:0]  credit_a,         // amplitude of point a
  input  logic [9:0]  credit_b,
  input  logic [10:0] sum_best,         // credit_a + credit_b
  input  logic [10:0] sum_best_a,       // credit_a + credit_b / 2
  input  logic [10:0] sum_best_b,       // credit_a / 2 + credit_b
  input  logic [10:0] sum_runner,       // credit_a / 2 + credit_b / 2
  input  logic        first,          // the addends hold the CU's first votes
  output logic [19:0] value
);

  // ---------------------------------------------------------------------------
  // Addend
  // ---------------------------------------------------------------------------

  // The best and runner-up angles of a point are ring neighbours of different
  // orientation, so at most one of a point's two votes can name this bin and
  // the addend is one of nine values. The sums are shared by all bins.
  logic        best_a;
  logic        runner_a;
  logic        best_b;
  logic        runner_b;
  logic        only_a;
  logic        only_b;
  logic [10:0] addend_d;
  logic [10:0] addend;

  always_comb begin
    best_a   = best_upper_a[MODE[5:3]] && best_lower_a[MODE[2:0]];
    runner_a = runner_upper_a[MODE[5:3]] && runner_lower_a[MODE[2:0]];
    best_b   = best_upper_b[MODE[5:3]] && best_lower_b[MODE[2:0]];
    runner_b = runner_upper_b[MODE[5:3]] && runner_lower_b[MODE[2:0]];
    only_a   = !best_b && !runner_b;
    only_b   = !best_a && !runner_a;
    addend_d = ({11{best_a && only_a}}     & {1'b0, credit_a})
             | ({11{runner_a && only_a}}   & {2'b0, credit_a[9:1]})
             | ({11{best_b && only_b}}     & {1'b0, credit_b})
             | ({11{runner_b && only_b}}   & {2'b0, credit_b[9:1]})
             | ({11{best_a && best_b}}     & sum_best)
             | ({11{best_a && runner_b}}   & sum_best_a)
             | ({11{runner_a && best_b}}   & sum_best_b)
             | ({11{runner_a && runner_b}} & sum_runner);
  end

  always_ff @(posedge addend_clk) begin
    addend <= addend_d;
  end

  // ---------------------------------------------------------------------------
  // Accumulator
  // ---------------------------------------------------------------------------

  always_ff @(posedge bin_clk) begin
    value <= first ? 20'(addend) : value + 20'(addend);
  end

endmodule
