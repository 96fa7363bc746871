// =============================================================================
// ingest.sv : source port, CTU slot fill and gradient map write
// =============================================================================

module ingest (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         rst_n_async,

  input  logic         src_valid,
  output logic         src_ready,
  input  logic [159:0] src_data,
  input  logic         src_tag,

  input  logic         bist_pending,
  input  logic         bist_active,
  input  logic         slot_release,
  input  logic         slot_release_id,
  output logic         ctu_done,
  output logic         ctu_done_slot,
  output logic         ctu_partial,

  output logic         src_we,
  output logic         src_wslot,
  output logic [7:0]   src_waddr,
  output logic [159:0] src_wdata,

  output logic         grad_we,
  output logic         grad_wslot,
  output logic [7:0]   grad_waddr,
  output logic [63:0]  grad_wdata,

  output logic         err_src_frame
);

  // ---------------------------------------------------------------------------
  // Port register
  // ---------------------------------------------------------------------------

  logic         ready_q;
  logic         accept;
  logic         port_valid;
  logic         port_tag;
  logic [159:0] port_data;

  assign src_ready = ready_q & rst_n_async;
  assign accept    = src_valid & src_ready;

  always_ff @(posedge clk) begin
    port_data <= src_data;
    port_tag  <= src_tag;
    if (!rst_n)
      port_valid <= 1'b0;
    else
      port_valid <= accept;
  end

  // ---------------------------------------------------------------------------
  // CTU framing and slots
  // ---------------------------------------------------------------------------

  logic       fill_slot;
  logic [7:0] beat;
  logic [1:0] slot_free;

  logic       take;
  logic       restart;
  logic       complete;
  logic [7:0] block;
  logic       fill_next;
  logic [7:0] beat_next;
  logic [1:0] free_next;

  // A beat without tag where a CTU must begin is dropped, after reset and
  // otherwise, so the slot never starts in the middle of a CTU.
  always_comb begin
    take        = port_valid & (port_tag | (beat != 8'd0));
    restart     = port_valid & port_tag & (beat != 8'd0);
    complete    = take & ~port_tag & (beat == 8'd255);
    block       = port_tag ? 8'd0 : beat;
    fill_next   = fill_slot ^ complete;
    beat_next   = take ? block + 8'd1 : beat;

    free_next = slot_free;
    if (complete)
      free_next[fill_slot] = 1'b0;
    if (slot_release)
      free_next[slot_release_id] = 1'b1;
  end

  // ---------------------------------------------------------------------------
  // Ready and BIST hold
  // ---------------------------------------------------------------------------

  // Ready is registered, so the beat taken at the port in this cycle is not yet
  // counted. When it can be the last beat of the CTU, ready also needs the
  // following slot to be free. Both outcomes are formed ahead and the port
  // valid only selects between them, to keep the input path short. A CTU that
  // has begun is finished under a BIST start, and ctu_partial stays high while
  // any beat can still be taken or written, so that BIST never starts over a
  // write.
  logic       filling;
  logic       closing;
  logic       hold_idle;
  logic       hold_taken;
  logic       ready_idle;
  logic       ready_taken;
  logic       ready_next;
  logic       stage2_valid;
  logic       stage3_valid;
  logic       partial_next;

  always_comb begin
    filling      = beat_next != 8'd0;
    closing      = beat_next == 8'd255;
    hold_idle    = bist_active | (bist_pending & ~filling);
    hold_taken   = bist_active | (bist_pending & (~filling | closing));
    ready_idle   = ~hold_idle & free_next[fill_next];
    ready_taken  = ~hold_taken & free_next[fill_next ^ closing];
    ready_next   = accept ? ready_taken : ready_idle;
    partial_next = ready_next | accept | take | filling | src_we | stage2_valid | stage3_valid;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_slot     <= 1'b0;
      beat          <= 8'd0;
      slot_free     <= 2'b11;
      ready_q       <= 1'b0;
      ctu_partial   <= 1'b0;
      err_src_frame <= 1'b0;
    end else begin
      fill_slot     <= fill_next;
      beat          <= beat_next;
      slot_free     <= free_next;
      ready_q       <= ready_next;
      ctu_partial   <= partial_next;
      err_src_frame <= restart;
    end
  end

  // ---------------------------------------------------------------------------
  // Source write
  // ---------------------------------------------------------------------------

  logic src_last;

  always_ff @(posedge clk) begin
    src_wslot <= fill_slot;
    src_waddr <= block;
    src_wdata <= port_data;
    src_last  <= complete;
    if (!rst_n)
      src_we <= 1'b0;
    else
      src_we <= take;
  end

  // ---------------------------------------------------------------------------
  // Gradient points
  // ---------------------------------------------------------------------------

  for (genvar p = 0; p < 4; p++) begin : g_point
    localparam int Row    = 2 * (p / 2);
    localparam int Column = 2 * (p % 2);

    gradient_point u_point (
      .clk   (clk),
      .p00   (port_data[10 * (4 * Row + Column)           +: 10]),
      .p01   (port_data[10 * (4 * Row + Column + 1)       +: 10]),
      .p10   (port_data[10 * (4 * (Row + 1) + Column)     +: 10]),
      .p11   (port_data[10 * (4 * (Row + 1) + Column + 1) +: 10]),
      .point (grad_wdata[16 * p +: 16])
    );
  end

  // ---------------------------------------------------------------------------
  // Gradient write and CTU done
  // ---------------------------------------------------------------------------

  logic       stage2_slot;
  logic [7:0] stage2_block;
  logic       stage2_last;
  logic       stage3_slot;
  logic [7:0] stage3_block;
  logic       stage3_last;

  always_ff @(posedge clk) begin
    stage2_slot   <= src_wslot;
    stage2_block  <= src_waddr;
    stage2_last   <= src_last;
    stage3_slot   <= stage2_slot;
    stage3_block  <= stage2_block;
    stage3_last   <= stage2_last;
    grad_wslot    <= stage3_slot;
    grad_waddr    <= stage3_block;
    ctu_done_slot <= stage3_slot;
    if (!rst_n) begin
      stage2_valid <= 1'b0;
      stage3_valid <= 1'b0;
      grad_we      <= 1'b0;
      ctu_done     <= 1'b0;
    end else begin
      stage2_valid <= src_we;
      stage3_valid <= stage2_valid;
      grad_we      <= stage3_valid;
      ctu_done     <= stage3_valid & stage3_last;
    end
  end

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------

  slot_written_free : assert property (@(posedge clk) disable iff (!rst_n)
    take |-> slot_free[fill_slot]);

  slot_released_full : assert property (@(posedge clk) disable iff (!rst_n)
    slot_release |-> !slot_free[slot_release_id]);

endmodule
