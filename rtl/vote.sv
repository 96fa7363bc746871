// =============================================================================
// vote.sv : gradient vote into 64 mode bins
// =============================================================================

module vote
  import gpm_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        start,
  input  logic [3:0]  x4,
  input  logic [3:0]  y4,
  input  logic [1:0]  wlog,
  input  logic [1:0]  hlog,
  input  logic        slot,
  output logic        busy,

  output logic        grad_re,
  output logic        grad_rslot,
  output logic [7:0]  grad_raddr,
  input  logic [63:0] grad_rdata,

  output logic        rank_valid,
  output logic [23:0] rank_modes
);

  localparam int READ_LATENCY = 3;

  // ---------------------------------------------------------------------------
  // CU and read sequence
  // ---------------------------------------------------------------------------

  typedef struct packed {
    logic       valid;
    logic       first;
    logic       last;
    logic [3:0] column;
    logic [3:0] row;
  } block_tag_t;

  logic       accept;
  logic [3:0] cu_x4;
  logic [3:0] cu_y4;
  logic [1:0] cu_wlog;
  logic [1:0] cu_hlog;
  logic       reading;
  logic       read_gap;
  logic [3:0] column;
  logic [3:0] row;
  logic [3:0] last_column;
  logic [3:0] last_row;
  logic [3:0] next_column;
  logic [3:0] next_row;
  logic       next_last;
  block_tag_t read_tag;

  assign accept = start && !busy;

  // One gradient word every other cycle gives two points a cycle
  always_comb begin
    last_column = 4'((5'd2 << cu_wlog) - 5'd1);
    last_row    = 4'((5'd2 << cu_hlog) - 5'd1);
    next_column = (column == last_column) ? 4'd0 : column + 4'd1;
    next_row    = (column == last_column) ? row + 4'd1 : row;
    next_last   = (next_column == last_column) && (next_row == last_row);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reading  <= 1'b0;
      read_gap <= 1'b0;
      grad_re  <= 1'b0;
      read_tag <= '0;
    end else if (accept) begin
      reading  <= 1'b1;
      read_gap <= 1'b1;
      grad_re  <= 1'b1;
      read_tag <= '{valid: 1'b1, first: 1'b1, last: 1'b0, column: 4'd0, row: 4'd0};
    end else if (reading && read_gap) begin
      read_gap <= 1'b0;
      grad_re  <= 1'b0;
      read_tag <= '0;
    end else if (reading) begin
      reading  <= !next_last;
      read_gap <= 1'b1;
      grad_re  <= 1'b1;
      read_tag <= '{valid: 1'b1, first: 1'b0, last: next_last, column: next_column, row: next_row};
    end else begin
      grad_re  <= 1'b0;
      read_tag <= '0;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      cu_x4      <= x4;
      cu_y4      <= y4;
      cu_wlog    <= wlog;
      cu_hlog    <= hlog;
      column     <= 4'd0;
      row        <= 4'd0;
      grad_rslot <= slot;
      grad_raddr <= {y4, x4};
    end else if (reading && !read_gap) begin
      column     <= next_column;
      row        <= next_row;
      grad_raddr <= {cu_y4 + next_row, cu_x4 + next_column};
    end
  end

  // ---------------------------------------------------------------------------
  // Gradient word
  // ---------------------------------------------------------------------------

  block_tag_t tag_delay [READ_LATENCY];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int i = 0; i < READ_LATENCY; i++) begin
        tag_delay[i] <= '0;
      end
    end else begin
      tag_delay[0] <= read_tag;
      for (int i = 1; i < READ_LATENCY; i++) begin
        tag_delay[i] <= tag_delay[i-1];
      end
    end
  end

  block_tag_t  word_tag;
  logic [63:0] word;
  logic        word_half;
  logic        point_valid;

  // The last tag stage lines up with grad_rdata
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      point_valid <= 1'b0;
      word_half   <= 1'b0;
    end else if (tag_delay[READ_LATENCY-1].valid) begin
      point_valid <= 1'b1;
      word_half   <= 1'b0;
    end else if (!word_half) begin
      word_half   <= 1'b1;
    end else begin
      point_valid <= 1'b0;
    end
  end

  // Points 2 and 3 move down after the first half, so that the point inputs
  // need no select
  always_ff @(posedge clk) begin
    if (tag_delay[READ_LATENCY-1].valid) begin
      word     <= grad_rdata;
      word_tag <= tag_delay[READ_LATENCY-1];
    end else if (point_valid && !word_half) begin
      word[31:0] <= word[63:32];
    end
  end

  // ---------------------------------------------------------------------------
  // Points
  // ---------------------------------------------------------------------------

  // Half 0 holds points 0 and 1 (sub-block row 0), half 1 points 2 and 3
  logic [15:0]       point_a;
  logic [15:0]       point_b;
  logic signed [5:0] x_a;
  logic signed [5:0] x_b;
  logic signed [5:0] y_ab;
  logic              point_first;
  logic              point_last;

  always_comb begin
    point_a     = word[15:0];
    point_b     = word[31:16];
    x_a         = 6'({word_tag.column, 2'b01}) - (6'd4 << cu_wlog);
    x_b         = 6'({word_tag.column, 2'b11}) - (6'd4 << cu_wlog);
    y_ab        = 6'({word_tag.row, word_half, 1'b1}) - (6'd4 << cu_hlog);
    point_first = word_tag.first && !word_half;
    point_last  = word_tag.last && word_half;
  end

  logic [7:0] best_upper_a;
  logic [7:0] best_lower_a;
  logic [7:0] runner_upper_a;
  logic [7:0] runner_lower_a;
  logic [7:0] best_upper_b;
  logic [7:0] best_lower_b;
  logic [7:0] runner_upper_b;
  logic [7:0] runner_lower_b;

  vote_point u_point_a (
    .clk          (clk),
    .angle        (point_a[15:11]),
    .side         (point_a[10]),
    .x            (x_a),
    .y            (y_ab),
    .wlog         (cu_wlog),
    .hlog         (cu_hlog),
    .best_upper   (best_upper_a),
    .best_lower   (best_lower_a),
    .runner_upper (runner_upper_a),
    .runner_lower (runner_lower_a)
  );

  vote_point u_point_b (
    .clk          (clk),
    .angle        (point_b[15:11]),
    .side         (point_b[10]),
    .x            (x_b),
    .y            (y_ab),
    .wlog         (cu_wlog),
    .hlog         (cu_hlog),
    .best_upper   (best_upper_b),
    .best_lower   (best_lower_b),
    .runner_upper (runner_upper_b),
    .runner_lower (runner_lower_b)
  );

  // ---------------------------------------------------------------------------
  // Credits, aligned with the modes
  // ---------------------------------------------------------------------------

  logic [9:0]  amplitude_a_s1;
  logic [9:0]  amplitude_b_s1;
  logic [9:0]  amplitude_a_s2;
  logic [9:0]  amplitude_b_s2;
  logic [9:0]  credit_a;
  logic [9:0]  credit_b;
  logic [10:0] sum_best;
  logic [10:0] sum_best_a;
  logic [10:0] sum_best_b;
  logic [10:0] sum_runner;

  always_ff @(posedge clk) begin
    amplitude_a_s1 <= point_a[9:0];
    amplitude_b_s1 <= point_b[9:0];
    amplitude_a_s2 <= amplitude_a_s1;
    amplitude_b_s2 <= amplitude_b_s1;
    credit_a       <= amplitude_a_s2;
    credit_b       <= amplitude_b_s2;
    sum_best       <= 11'(amplitude_a_s2) + 11'(amplitude_b_s2);
    sum_best_a     <= 11'(amplitude_a_s2) + 11'(amplitude_b_s2[9:1]);
    sum_best_b     <= 11'(amplitude_a_s2[9:1]) + 11'(amplitude_b_s2);
    sum_runner     <= 11'(amplitude_a_s2[9:1]) + 11'(amplitude_b_s2[9:1]);
  end

  // ---------------------------------------------------------------------------
  // Stage flags
  // ---------------------------------------------------------------------------

  // Stages 1 to 3 are inside vote_point, stage 4 holds the addends
  logic [4:1] stage_valid;
  logic [4:1] stage_first;
  logic [4:1] stage_last;
  logic       bins_final;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= '0;
      stage_first <= '0;
      stage_last  <= '0;
      bins_final  <= 1'b0;
      busy        <= 1'b0;
    end else begin
      stage_valid <= {stage_valid[3:1], point_valid};
      stage_first <= {stage_first[3:1], point_valid && point_first};
      stage_last  <= {stage_last[3:1], point_valid && point_last};
      bins_final  <= stage_valid[4] && stage_last[4];
      // The next CU's first vote reaches the bins 9 cycles after its start,
      // which is after the rank has read the bins for the last time.
      if (accept) begin
        busy <= 1'b1;
      end else if (stage_valid[2] && stage_last[2]) begin
        busy <= 1'b0;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Bins
  // ---------------------------------------------------------------------------

  logic addend_clk;
  logic bin_clk;

  clock_gate u_addend_gate (
    .clk     (clk),
    .enable  (stage_valid[3]),
    .scan_en (scan_en),
    .gclk    (addend_clk)
  );

  clock_gate u_bin_gate (
    .clk     (clk),
    .enable  (stage_valid[4]),
    .scan_en (scan_en),
    .gclk    (bin_clk)
  );

  logic [63:0][19:0] bin_values;

  for (genvar m = 0; m < MODES; m++) begin : g_bin
    vote_bin #(
      .MODE (mode_t'(m))
    ) u_bin (
      .addend_clk     (addend_clk),
      .bin_clk        (bin_clk),
      .best_upper_a   (best_upper_a),
      .best_lower_a   (best_lower_a),
      .runner_upper_a (runner_upper_a),
      .runner_lower_a (runner_lower_a),
      .best_upper_b   (best_upper_b),
      .best_lower_b   (best_lower_b),
      .runner_upper_b (runner_upper_b),
      .runner_lower_b (runner_lower_b),
      .credit_a       (credit_a),
      .credit_b       (credit_b),
      .sum_best       (sum_best),
      .sum_best_a     (sum_best_a),
      .sum_best_b     (sum_best_b),
      .sum_runner     (sum_runner),
      .first          (stage_first[4]),
      .value          (bin_values[m])
    );
  end

  // ---------------------------------------------------------------------------
  // Rank
  // ---------------------------------------------------------------------------

  logic rank_hold;

  rank u_rank (
    .clk   (clk),
    .rst_n (rst_n),
    .start (bins_final),
    .bin_values  (bin_values),
    .hold  (rank_hold),
    .valid (rank_valid),
    .modes (rank_modes)
  );

  assert property (@(posedge clk) disable iff (!rst_n) rank_hold |-> !$past(stage_valid[4]));

endmodule
