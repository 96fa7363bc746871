// =============================================================================
// refine_read.sv : quadrant read sequencer of the refine
// =============================================================================

module refine_read #(
  parameter int LANES = 16
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        start,
  input  logic [3:0]  x4,
  input  logic [3:0]  y4,
  input  logic [1:0]  wlog,
  input  logic [1:0]  hlog,
  input  logic        slot,
  input  logic [23:0] modes,
  output logic        reading,

  output logic        src_re,
  output logic        src_rslot,
  output logic [7:0]  src_raddr,
  output logic        pred_re,
  output logic [7:0]  pred_raddr,
  output logic        last_read,

  output logic [5:0]  mode,
  output logic [1:0]  mode_wlog,
  output logic [1:0]  mode_hlog,
  output logic [3:0]  qx,
  output logic [3:0]  qy,
  output logic        order,
  output logic [1:0]  rank,
  output logic        first_block
);

  // Both orders come from one read at 32 lanes, so the order loop is dropped.
  localparam bit ORDER_LOOP = (LANES != 32);

  // ---------------------------------------------------------------------------
  // CU parameters
  // ---------------------------------------------------------------------------

  logic [3:0]  x4_q;
  logic [3:0]  y4_q;
  logic [23:0] modes_q;

  logic [3:0]  x4_next;
  logic [3:0]  y4_next;
  logic [1:0]  wlog_next;
  logic [1:0]  hlog_next;
  logic [23:0] modes_next;

  assign x4_next    = start ? x4    : x4_q;
  assign y4_next    = start ? y4    : y4_q;
  assign wlog_next  = start ? wlog  : mode_wlog;
  assign hlog_next  = start ? hlog  : mode_hlog;
  assign modes_next = start ? modes : modes_q;

  always_ff @(posedge clk) begin
    if (start) begin
      x4_q      <= x4;
      y4_q      <= y4;
      mode_wlog <= wlog;
      mode_hlog <= hlog;
      modes_q   <= modes;
      src_rslot <= slot;
    end
  end

  // ---------------------------------------------------------------------------
  // Read counters
  // ---------------------------------------------------------------------------

  logic [1:0] quad;
  logic [2:0] block_x;
  logic [2:0] block_y;
  logic [2:0] block_x_max;
  logic [2:0] block_y_max;
  logic       row_end;
  logic       block_end;
  logic       last;

  logic [1:0] quad_next;
  logic [2:0] block_x_next;
  logic [2:0] block_y_next;
  logic       order_next;
  logic [1:0] rank_next;
  logic       busy_next;
  logic       last_next;

  assign block_x_max = {mode_wlog == 2'd3, mode_wlog[1], mode_wlog != 2'd0};
  assign block_y_max = {mode_hlog == 2'd3, mode_hlog[1], mode_hlog != 2'd0};
  assign row_end     = (quad == 2'd3) & (block_x == block_x_max);
  assign block_end   = row_end & (block_y == block_y_max);
  assign last        = block_end & (order | ~ORDER_LOOP) & (rank == 2'd3);

  always_comb begin
    quad_next    = quad;
    block_x_next = block_x;
    block_y_next = block_y;
    order_next   = order;
    rank_next    = rank;
    busy_next    = reading;
    if (start) begin
      quad_next    = 2'd0;
      block_x_next = 3'd0;
      block_y_next = 3'd0;
      order_next   = 1'b0;
      rank_next    = 2'd0;
      busy_next    = 1'b1;
    end else if (reading) begin
      quad_next = quad + 2'd1;
      if (quad == 2'd3)
        block_x_next = row_end ? 3'd0 : block_x + 3'd1;
      if (row_end)
        block_y_next = block_end ? 3'd0 : block_y + 3'd1;
      if (block_end && ORDER_LOOP)
        order_next = ~order;
      if (block_end && (order || !ORDER_LOOP))
        rank_next = rank + 2'd1;
      if (last)
        busy_next = 1'b0;
    end
  end

  assign last_next = (quad_next == 2'd3)
                   & (block_x_next == {wlog_next == 2'd3, wlog_next[1], wlog_next != 2'd0})
                   & (block_y_next == {hlog_next == 2'd3, hlog_next[1], hlog_next != 2'd0})
                   & (order_next | ~ORDER_LOOP)
                   & (rank_next == 2'd3);

  always_ff @(posedge clk) begin
    quad    <= quad_next;
    block_x <= block_x_next;
    block_y <= block_y_next;
    order   <= order_next;
    rank    <= rank_next;
    mode    <= modes_next[6*rank_next +: 6];
    if (!rst_n) begin
      reading   <= 1'b0;
      last_read <= 1'b0;
    end else begin
      reading   <= busy_next;
      last_read <= busy_next & last_next;
    end
  end

  assign src_re  = reading;
  assign pred_re = reading;

  // ---------------------------------------------------------------------------
  // Addresses
  // ---------------------------------------------------------------------------

  logic [3:0] qx_next;
  logic [3:0] qy_next;
  logic [7:0] pred_row;

  assign qx_next = {block_x_next, quad_next[0]};
  assign qy_next = {block_y_next, quad_next[1]};

  always_comb begin
    case (wlog_next)
      2'd0:    pred_row = {3'd0, qy_next, 1'b0};
      2'd1:    pred_row = {2'd0, qy_next, 2'b0};
      2'd2:    pred_row = {1'd0, qy_next, 3'b0};
      default: pred_row = {qy_next, 4'b0};
    endcase
  end

  always_ff @(posedge clk) begin
    src_raddr  <= {y4_next + qy_next, x4_next + qx_next};
    pred_raddr <= pred_row | {4'd0, qx_next};
  end

  // ---------------------------------------------------------------------------
  // Quadrant tag
  // ---------------------------------------------------------------------------

  assign qx          = {block_x, quad[0]};
  assign qy          = {block_y, quad[1]};
  assign first_block = (block_x == 3'd0) & (block_y == 3'd0);

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------

  start_when_idle : assert property (@(posedge clk) disable iff (!rst_n) !(start && reading));

endmodule
