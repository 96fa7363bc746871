// =============================================================================
// refine_satd.sv : absolute sum of the 8x8 Hadamard coefficients
// =============================================================================

module refine_satd #(
  parameter int LANES = 16
) (
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  load,
  input  logic [1:0]                            load_rank,
  input  logic                                  load_order,
  input  logic                                  load_first,
  input  logic                                  load_final,
  input  logic [((LANES == 32) ? 2 : 1)-1:0][3:0][15:0][16:0] block,
  output logic                                  sum_valid,
  output logic [18:0]                           sum,
  output logic [2:0]                            sum_index,
  output logic                                  sum_first,
  output logic                                  sum_final
);

  // A block set is read out over four phases of LANES coefficients, and one
  // order's 64 coefficients take BLOCK_PHASES of them. The sum of |C| over an
  // 8x8 block is at most 64 * 8 * 1023 = 523,776, so 19 bits hold every node.
  localparam int ORDERS       = (LANES == 32) ? 2 : 1;
  localparam int BLOCK_PHASES = 64 / LANES;
  localparam int LEVELS       = $clog2(LANES);
  localparam int STAGES       = (LEVELS + 1) / 2;

  // ---------------------------------------------------------------------------
  // Phase sequence
  // ---------------------------------------------------------------------------

  logic       running;
  logic [1:0] phase_q;
  logic [1:0] rank_q;
  logic       order_q;
  logic       first_q;
  logic       final_q;

  logic       active;
  logic [1:0] phase;
  logic [2:0] index;
  logic       first;
  logic       final_block;

  always_ff @(posedge clk) begin
    if (load) begin
      rank_q  <= load_rank;
      order_q <= load_order;
      first_q <= load_first;
      final_q <= load_final;
    end
    if (!rst_n) begin
      running <= 1'b0;
      phase_q <= 2'd0;
    end else if (load) begin
      running <= 1'b1;
      phase_q <= 2'd1;
    end else if (running) begin
      running <= (phase_q != 2'd3);
      phase_q <= phase_q + 2'd1;
    end
  end

  always_comb begin
    active      = load | running;
    phase       = load ? 2'd0 : phase_q;
    index[2:1]  = load ? load_rank : rank_q;
    index[0]    = (ORDERS == 2) ? phase[1] : (load ? load_order : order_q);
    first       = load ? load_first : first_q;
    final_block = (load ? load_final : final_q) & (phase == 2'd3);
  end

  // ---------------------------------------------------------------------------
  // Select and absolute value
  // ---------------------------------------------------------------------------

  logic [ORDERS*64-1:0][16:0] flat;
  logic [15:0]                magnitude [LANES];

  assign flat = block;

  always_ff @(posedge clk) begin
    for (int i = 0; i < LANES; i++) begin
      if (flat[phase*LANES + i][16])
        magnitude[i] <= 16'(-flat[phase*LANES + i]);
      else
        magnitude[i] <= flat[phase*LANES + i][15:0];
    end
  end

  // ---------------------------------------------------------------------------
  // Adder tree, two levels a stage
  // ---------------------------------------------------------------------------

  logic [18:0] node [STAGES+1][LANES];

  always_comb begin
    for (int i = 0; i < LANES; i++)
      node[0][i] = {3'd0, magnitude[i]};
  end

  for (genvar st = 0; st < STAGES; st++) begin : g_stage
    localparam int INPUTS = LANES >> (2 * st);
    localparam int PAIRS  = INPUTS / 2;
    logic [18:0] pair [PAIRS];

    always_comb begin
      for (int i = 0; i < PAIRS; i++)
        pair[i] = node[st][2*i] + node[st][2*i + 1];
    end

    if (PAIRS == 1) begin : g_single
      always_ff @(posedge clk)
        node[st + 1][0] <= pair[0];
    end else begin : g_double
      always_ff @(posedge clk) begin
        for (int i = 0; i < PAIRS / 2; i++)
          node[st + 1][i] <= pair[2*i] + pair[2*i + 1];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Tag pipeline
  // ---------------------------------------------------------------------------

  logic       tag_valid [STAGES+1];
  logic [1:0] tag_phase [STAGES+1];
  logic [2:0] tag_index [STAGES+1];
  logic       tag_first [STAGES+1];
  logic       tag_final [STAGES+1];

  always_ff @(posedge clk) begin
    tag_phase[0] <= phase;
    tag_index[0] <= index;
    tag_first[0] <= first;
    tag_final[0] <= final_block;
    for (int st = 0; st < STAGES; st++) begin
      tag_phase[st + 1] <= tag_phase[st];
      tag_index[st + 1] <= tag_index[st];
      tag_first[st + 1] <= tag_first[st];
      tag_final[st + 1] <= tag_final[st];
    end
    if (!rst_n) begin
      for (int st = 0; st <= STAGES; st++)
        tag_valid[st] <= 1'b0;
    end else begin
      tag_valid[0] <= active;
      for (int st = 0; st < STAGES; st++)
        tag_valid[st + 1] <= tag_valid[st];
    end
  end

  // ---------------------------------------------------------------------------
  // Block sum
  // ---------------------------------------------------------------------------

  logic        block_start;
  logic        block_end;
  logic [18:0] total;

  assign block_start = (int'(tag_phase[STAGES]) % BLOCK_PHASES) == 0;
  assign block_end   = (int'(tag_phase[STAGES]) % BLOCK_PHASES) == BLOCK_PHASES - 1;
  assign total       = (block_start ? 19'd0 : sum) + node[STAGES][0];

  always_ff @(posedge clk) begin
    if (tag_valid[STAGES])
      sum <= total;
    sum_index <= tag_index[STAGES];
    sum_first <= tag_first[STAGES];
    sum_final <= tag_final[STAGES];
    if (!rst_n)
      sum_valid <= 1'b0;
    else
      sum_valid <= tag_valid[STAGES] & block_end;
  end

endmodule
