// =============================================================================
// refine.sv : blended 8x8 SATD of the ranked GPM modes
// =============================================================================

module refine #(
  parameter int LANES = 16
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         start,
  input  logic [3:0]   x4,
  input  logic [3:0]   y4,
  input  logic [1:0]   wlog,
  input  logic [1:0]   hlog,
  input  logic         slot,
  input  logic [23:0]  modes,
  output logic         reading,

  output logic         src_re,
  output logic         src_rslot,
  output logic [7:0]   src_raddr,
  input  logic [159:0] src_rdata,
  output logic         pred_re,
  output logic [7:0]   pred_raddr,
  input  logic [159:0] pred0_rdata,
  input  logic [159:0] pred1_rdata,
  output logic         last_read,

  output logic         cost_valid,
  output logic [255:0] cost
);

  localparam int ORDERS = (LANES == 32) ? 2 : 1;

  if (LANES != 16 && LANES != 32) begin : g_lanes_check
    $error("refine: LANES = %0d is not supported, use 16 or 32", LANES);
  end

  // Stage numbers count cycles after the read. Data reaches the input
  // registers at stage 4, the weights and differences meet at stage 5, and the
  // quadrant transform is ready at stage 8.
  localparam int ACCUMULATE = 8;
  localparam int TREE       = ($clog2(LANES) + 1) / 2;
  localparam int TAIL       = 15 + TREE;

  // ---------------------------------------------------------------------------
  // Read sequencer
  // ---------------------------------------------------------------------------

  logic [5:0] mode;
  logic [1:0] mode_wlog;
  logic [1:0] mode_hlog;
  logic [3:0] qx;
  logic [3:0] qy;
  logic       order;
  logic [1:0] rank;
  logic       first_block;

  refine_read #(
    .LANES (LANES)
  ) u_read (
    .clk         (clk),
    .rst_n       (rst_n),
    .start       (start),
    .x4          (x4),
    .y4          (y4),
    .wlog        (wlog),
    .hlog        (hlog),
    .slot        (slot),
    .modes       (modes),
    .reading     (reading),
    .src_re      (src_re),
    .src_rslot   (src_rslot),
    .src_raddr   (src_raddr),
    .pred_re     (pred_re),
    .pred_raddr  (pred_raddr),
    .last_read   (last_read),
    .mode        (mode),
    .mode_wlog   (mode_wlog),
    .mode_hlog   (mode_hlog),
    .qx          (qx),
    .qy          (qy),
    .order       (order),
    .rank        (rank),
    .first_block (first_block)
  );

  // ---------------------------------------------------------------------------
  // Datapath clock gate
  // ---------------------------------------------------------------------------

  // The gate stays open for the pipeline tail after the last read, and during
  // reset so that the gated valid flags are cleared.
  logic [4:0] drain;
  logic       gate_enable;
  logic       data_clk;

  always_ff @(posedge clk) begin
    if (!rst_n)
      drain <= 5'd0;
    else if (reading)
      drain <= 5'(TAIL);
    else if (drain != 5'd0)
      drain <= drain - 5'd1;
  end

  assign gate_enable = reading | (drain != 5'd0) | ~rst_n;

  clock_gate u_clock_gate (
    .clk     (clk),
    .enable  (gate_enable),
    .scan_en (scan_en),
    .gclk    (data_clk)
  );

  // ---------------------------------------------------------------------------
  // Quadrant tags
  // ---------------------------------------------------------------------------

  logic       tag_valid [ACCUMULATE+2];
  logic [1:0] tag_quad  [ACCUMULATE+2];
  logic [1:0] tag_rank  [ACCUMULATE+2];
  logic       tag_order [ACCUMULATE+2];
  logic       tag_first [ACCUMULATE+2];
  logic       tag_final [ACCUMULATE+2];

  always_comb begin
    tag_valid[0] = reading;
    tag_quad[0]  = {qy[0], qx[0]};
    tag_rank[0]  = rank;
    tag_order[0] = order;
    tag_first[0] = first_block;
    tag_final[0] = last_read;
  end

  always_ff @(posedge data_clk) begin
    for (int s = 1; s <= ACCUMULATE + 1; s++) begin
      tag_quad[s]  <= tag_quad[s - 1];
      tag_rank[s]  <= tag_rank[s - 1];
      tag_order[s] <= tag_order[s - 1];
      tag_first[s] <= tag_first[s - 1];
      tag_final[s] <= tag_final[s - 1];
    end
    for (int s = 1; s <= ACCUMULATE + 1; s++)
      tag_valid[s] <= rst_n & tag_valid[s - 1];
  end

  // ---------------------------------------------------------------------------
  // Weights, blend and residual
  // ---------------------------------------------------------------------------

  logic [ORDERS-1:0][15:0][3:0]  weight;
  logic [ORDERS-1:0][15:0][10:0] residual;

  refine_weight #(
    .ORDERS (ORDERS)
  ) u_weight (
    .clk    (data_clk),
    .mode   (mode),
    .wlog   (mode_wlog),
    .hlog   (mode_hlog),
    .qx     (qx),
    .qy     (qy),
    .order  (order),
    .weight (weight)
  );

  refine_blend #(
    .ORDERS (ORDERS)
  ) u_blend (
    .clk         (data_clk),
    .src_rdata   (src_rdata),
    .pred0_rdata (pred0_rdata),
    .pred1_rdata (pred1_rdata),
    .weight      (weight),
    .residual    (residual)
  );

  // ---------------------------------------------------------------------------
  // Transform and butterfly, one set per order
  // ---------------------------------------------------------------------------

  logic [ORDERS-1:0][3:0][15:0][16:0] block;

  for (genvar o = 0; o < ORDERS; o++) begin : g_order
    logic [15:0][14:0] coefficient;

    hadamard4 u_hadamard (
      .clk         (data_clk),
      .residual    (residual[o]),
      .coefficient (coefficient)
    );

    refine_accum u_accum (
      .clk         (data_clk),
      .valid       (tag_valid[ACCUMULATE]),
      .quad        (tag_quad[ACCUMULATE]),
      .coefficient (coefficient),
      .block       (block[o])
    );
  end

  // ---------------------------------------------------------------------------
  // Absolute sum and cost
  // ---------------------------------------------------------------------------

  logic        sum_valid;
  logic [18:0] sum;
  logic [2:0]  sum_index;
  logic        sum_first;
  logic        sum_final;

  refine_satd #(
    .LANES (LANES)
  ) u_satd (
    .clk        (data_clk),
    .rst_n      (rst_n),
    .load       (tag_valid[ACCUMULATE+1] & (tag_quad[ACCUMULATE+1] == 2'd3)),
    .load_rank  (tag_rank[ACCUMULATE+1]),
    .load_order (tag_order[ACCUMULATE+1]),
    .load_first (tag_first[ACCUMULATE+1]),
    .load_final (tag_final[ACCUMULATE+1]),
    .block      (block),
    .sum_valid  (sum_valid),
    .sum        (sum),
    .sum_index  (sum_index),
    .sum_first  (sum_first),
    .sum_final  (sum_final)
  );

  refine_cost u_cost (
    .clk        (data_clk),
    .rst_n      (rst_n),
    .sum_valid  (sum_valid),
    .sum        (sum),
    .sum_index  (sum_index),
    .sum_first  (sum_first),
    .sum_final  (sum_final),
    .cost_valid (cost_valid),
    .cost       (cost)
  );

endmodule
