// =============================================================================
// gpm_preselector.sv : top level of the GPM preselector
// =============================================================================

module gpm_preselector #(
  parameter int LANES = 16
) (
  input  logic         clk_core,
  input  logic         clk_ring,
  input  logic         rst_core_n,
  input  logic         rst_ring_n,

  input  logic         src_valid,
  output logic         src_ready,
  input  logic [159:0] src_data,
  input  logic         src_tag,

  input  logic         cu_valid,
  output logic         cu_ready,
  input  logic [23:0]  cu_data,

  input  logic         pred_valid,
  output logic         pred_ready,
  input  logic [159:0] pred_data,
  input  logic [8:0]   pred_tag,

  output logic         res_valid,
  input  logic         res_ready,
  output logic [63:0]  res_data,

  input  logic         ring_in_valid,
  output logic         ring_in_ready,
  input  logic [7:0]   ring_in_data,
  output logic         ring_out_valid,
  input  logic         ring_out_ready,
  output logic [7:0]   ring_out_data,
  input  logic [3:0]   ring_node_id,

  input  logic         scan_en,
  input  logic         test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]  scan_out
);

  // Chains are stitched by the implementation flow.
  assign scan_out = 16'd0;

  // ===========================================================================
  // Resets
  // ===========================================================================

  logic rst_core;
  logic rst_ring;

  reset_sync u_core_reset (
    .clk       (clk_core),
    .rst_in_n  (rst_core_n),
    .test_mode (test_mode),
    .rst_n     (rst_core)
  );

  reset_sync u_ring_reset (
    .clk       (clk_ring),
    .rst_in_n  (rst_ring_n),
    .test_mode (test_mode),
    .rst_n     (rst_ring)
  );

  // ===========================================================================
  // Nets
  // ===========================================================================

  // slots and BIST
  logic         ctu_done;
  logic         ctu_done_slot;
  logic         ctu_partial;
  logic         slot_release;
  logic         slot_release_id;
  logic         bist_pending;
  logic         bist_active;
  logic         ingest_pending;
  logic         drained;
  logic         err_illegal_cu;
  logic         err_pred_tag;
  logic         err_src_frame;

  // vote
  logic         vote_start;
  logic [3:0]   vote_x4;
  logic [3:0]   vote_y4;
  logic [1:0]   vote_wlog;
  logic [1:0]   vote_hlog;
  logic         vote_slot;
  logic         vote_busy;
  logic         rank_valid;
  logic [23:0]  rank_modes;

  // pair load
  logic         load_start;
  logic [6:0]   load_id;
  logic [1:0]   load_wlog;
  logic [1:0]   load_hlog;
  logic         load_illegal;
  logic         load_done;
  logic         load_tag_error;
  logic         pred_window;

  // refine
  logic         refine_start;
  logic [3:0]   refine_x4;
  logic [3:0]   refine_y4;
  logic [1:0]   refine_wlog;
  logic [1:0]   refine_hlog;
  logic         refine_slot;
  logic [23:0]  refine_modes;
  logic         refine_last_read;
  logic         cost_valid;
  logic [255:0] cost;

  // result
  logic         res_push;
  logic         res_push_ready;
  logic [6:0]   res_id;
  logic [23:0]  res_modes;
  logic [255:0] res_costs;
  logic         res_error;
  logic         result_empty;

  // memories
  logic         src_we;
  logic         src_wslot;
  logic [7:0]   src_waddr;
  logic [159:0] src_wdata;
  logic         src_re;
  logic         src_rslot;
  logic [7:0]   src_raddr;
  logic [159:0] src_rdata;
  logic         pred_we;
  logic         pred_wcand;
  logic [7:0]   pred_waddr;
  logic [159:0] pred_wdata;
  logic         pred_re;
  logic [7:0]   pred_raddr;
  logic [159:0] pred0_rdata;
  logic [159:0] pred1_rdata;
  logic         grad_we;
  logic         grad_wslot;
  logic [7:0]   grad_waddr;
  logic [63:0]  grad_wdata;
  logic         grad_re;
  logic         grad_rslot;
  logic [7:0]   grad_raddr;
  logic [63:0]  grad_rdata;

  // memory BIST
  logic         mbist_run;
  logic         mbist_busy;
  logic         mbist_done;
  logic         mbist_pass;
  logic         mbist_fail;
  logic [4:0]   mbist_first_fail;
  logic [23:0]  mbist_fail_map;
  logic         bist_sel;
  logic         bist_ce;
  logic         bist_we;
  logic [7:0]   bist_addr;
  logic         bist_wdata;
  logic         bist_cmp;
  logic         bist_cmp_low;
  logic         bist_expect;
  logic [23:0]  bist_fail;

  // register ring handshake
  logic         hs_req;
  logic         hs_write;
  logic [3:0]   hs_addr;
  logic [31:0]  hs_wdata;
  logic         hs_ack;
  logic [31:0]  hs_rdata;
  logic         hs_err;
  logic         core_active;

  // ===========================================================================
  // Ingest
  // ===========================================================================

  ingest u_ingest (
    .clk             (clk_core),
    .rst_n           (rst_core),
    .rst_n_async     (rst_core),
    .src_valid       (src_valid),
    .src_ready       (src_ready),
    .src_data        (src_data),
    .src_tag         (src_tag),
    .bist_pending    (ingest_pending),
    .bist_active     (bist_active),
    .slot_release    (slot_release),
    .slot_release_id (slot_release_id),
    .ctu_done        (ctu_done),
    .ctu_done_slot   (ctu_done_slot),
    .ctu_partial     (ctu_partial),
    .src_we          (src_we),
    .src_wslot       (src_wslot),
    .src_waddr       (src_waddr),
    .src_wdata       (src_wdata),
    .grad_we         (grad_we),
    .grad_wslot      (grad_wslot),
    .grad_waddr      (grad_waddr),
    .grad_wdata      (grad_wdata),
    .err_src_frame   (err_src_frame)
  );

  // ===========================================================================
  // Scheduler and pair load
  // ===========================================================================

  scheduler #(
    .LANES (LANES)
  ) u_scheduler (
    .clk              (clk_core),
    .rst_n            (rst_core),
    .rst_n_async      (rst_core),
    .cu_valid         (cu_valid),
    .cu_ready         (cu_ready),
    .cu_data          (cu_data),
    .ctu_done         (ctu_done),
    .ctu_done_slot    (ctu_done_slot),
    .ctu_partial      (ctu_partial),
    .slot_release     (slot_release),
    .slot_release_id  (slot_release_id),
    .bist_pending     (bist_pending),
    .bist_active      (bist_active),
    .result_empty     (result_empty),
    .ingest_pending   (ingest_pending),
    .drained          (drained),
    .err_illegal_cu   (err_illegal_cu),
    .vote_start       (vote_start),
    .vote_x4          (vote_x4),
    .vote_y4          (vote_y4),
    .vote_wlog        (vote_wlog),
    .vote_hlog        (vote_hlog),
    .vote_slot        (vote_slot),
    .vote_busy        (vote_busy),
    .rank_valid       (rank_valid),
    .rank_modes       (rank_modes),
    .load_start       (load_start),
    .load_id          (load_id),
    .load_wlog        (load_wlog),
    .load_hlog        (load_hlog),
    .load_illegal     (load_illegal),
    .load_done        (load_done),
    .load_tag_error   (load_tag_error),
    .pred_window      (pred_window),
    .refine_start     (refine_start),
    .refine_x4        (refine_x4),
    .refine_y4        (refine_y4),
    .refine_wlog      (refine_wlog),
    .refine_hlog      (refine_hlog),
    .refine_slot      (refine_slot),
    .refine_modes     (refine_modes),
    .refine_last_read (refine_last_read),
    .cost_valid       (cost_valid),
    .cost             (cost),
    .res_push         (res_push),
    .res_push_ready   (res_push_ready),
    .res_id           (res_id),
    .res_modes        (res_modes),
    .res_costs        (res_costs),
    .res_error        (res_error)
  );

  pair_load u_pair_load (
    .clk            (clk_core),
    .rst_n          (rst_core),
    .rst_n_async    (rst_core),
    .pred_valid     (pred_valid),
    .pred_ready     (pred_ready),
    .pred_data      (pred_data),
    .pred_tag       (pred_tag),
    .bist_active    (bist_active),
    .load_start     (load_start),
    .load_id        (load_id),
    .load_wlog      (load_wlog),
    .load_hlog      (load_hlog),
    .load_illegal   (load_illegal),
    .pred_window    (pred_window),
    .load_done      (load_done),
    .load_tag_error (load_tag_error),
    .err_pred_tag   (err_pred_tag),
    .pred_we        (pred_we),
    .pred_wcand     (pred_wcand),
    .pred_waddr     (pred_waddr),
    .pred_wdata     (pred_wdata)
  );

  // ===========================================================================
  // Vote and rank
  // ===========================================================================

  vote u_vote (
    .clk        (clk_core),
    .rst_n      (rst_core),
    .scan_en    (scan_en),
    .start      (vote_start),
    .x4         (vote_x4),
    .y4         (vote_y4),
    .wlog       (vote_wlog),
    .hlog       (vote_hlog),
    .slot       (vote_slot),
    .busy       (vote_busy),
    .grad_re    (grad_re),
    .grad_rslot (grad_rslot),
    .grad_raddr (grad_raddr),
    .grad_rdata (grad_rdata),
    .rank_valid (rank_valid),
    .rank_modes (rank_modes)
  );

  // ===========================================================================
  // Refine
  // ===========================================================================

  refine #(
    .LANES (LANES)
  ) u_refine (
    .clk         (clk_core),
    .rst_n       (rst_core),
    .scan_en     (scan_en),
    .start       (refine_start),
    .x4          (refine_x4),
    .y4          (refine_y4),
    .wlog        (refine_wlog),
    .hlog        (refine_hlog),
    .slot        (refine_slot),
    .modes       (refine_modes),
    /* verilator lint_off PINCONNECTEMPTY */
    .reading     (),
    /* verilator lint_on PINCONNECTEMPTY */
    .src_re      (src_re),
    .src_rslot   (src_rslot),
    .src_raddr   (src_raddr),
    .src_rdata   (src_rdata),
    .pred_re     (pred_re),
    .pred_raddr  (pred_raddr),
    .pred0_rdata (pred0_rdata),
    .pred1_rdata (pred1_rdata),
    .last_read   (refine_last_read),
    .cost_valid  (cost_valid),
    .cost        (cost)
  );

  // ===========================================================================
  // Result
  // ===========================================================================

  result u_result (
    .clk         (clk_core),
    .rst_n       (rst_core),
    .rst_n_async (rst_core),
    .push        (res_push),
    .push_ready  (res_push_ready),
    .id          (res_id),
    .modes       (res_modes),
    .costs       (res_costs),
    .error       (res_error),
    .res_valid   (res_valid),
    .res_ready   (res_ready),
    .res_data    (res_data),
    .empty       (result_empty)
  );

  // ===========================================================================
  // Memories and BIST
  // ===========================================================================

  mem_array u_mem_array (
    .clk          (clk_core),
    .rst_n        (rst_core),
    .src_we       (src_we),
    .src_wslot    (src_wslot),
    .src_waddr    (src_waddr),
    .src_wdata    (src_wdata),
    .src_re       (src_re),
    .src_rslot    (src_rslot),
    .src_raddr    (src_raddr),
    .src_rdata    (src_rdata),
    .pred_we      (pred_we),
    .pred_wcand   (pred_wcand),
    .pred_waddr   (pred_waddr),
    .pred_wdata   (pred_wdata),
    .pred_re      (pred_re),
    .pred_raddr   (pred_raddr),
    .pred0_rdata  (pred0_rdata),
    .pred1_rdata  (pred1_rdata),
    .grad_we      (grad_we),
    .grad_wslot   (grad_wslot),
    .grad_waddr   (grad_waddr),
    .grad_wdata   (grad_wdata),
    .grad_re      (grad_re),
    .grad_rslot   (grad_rslot),
    .grad_raddr   (grad_raddr),
    .grad_rdata   (grad_rdata),
    .bist_sel     (bist_sel),
    .bist_ce      (bist_ce),
    .bist_we      (bist_we),
    .bist_addr    (bist_addr),
    .bist_wdata   (bist_wdata),
    .bist_cmp     (bist_cmp),
    .bist_cmp_low (bist_cmp_low),
    .bist_expect  (bist_expect),
    .bist_fail    (bist_fail)
  );

  mbist_ctrl u_mbist_ctrl (
    .clk          (clk_core),
    .rst_n        (rst_core),
    .run          (mbist_run),
    .busy         (mbist_busy),
    .done         (mbist_done),
    .pass         (mbist_pass),
    .fail         (mbist_fail),
    .first_fail   (mbist_first_fail),
    .fail_map     (mbist_fail_map),
    .bist_sel     (bist_sel),
    .bist_ce      (bist_ce),
    .bist_we      (bist_we),
    .bist_addr    (bist_addr),
    .bist_wdata   (bist_wdata),
    .bist_cmp     (bist_cmp),
    .bist_cmp_low (bist_cmp_low),
    .bist_expect  (bist_expect),
    .bist_fail    (bist_fail)
  );

  // ===========================================================================
  // Registers and ring
  // ===========================================================================

  core_regs u_core_regs (
    .clk              (clk_core),
    .rst_n            (rst_core),
    .hs_req           (hs_req),
    .hs_write         (hs_write),
    .hs_addr          (hs_addr),
    .hs_wdata         (hs_wdata),
    .hs_ack           (hs_ack),
    .hs_rdata         (hs_rdata),
    .hs_err           (hs_err),
    .core_active      (core_active),
    .err_illegal_cu   (err_illegal_cu),
    .err_pred_tag     (err_pred_tag),
    .err_src_frame    (err_src_frame),
    .drained          (drained),
    .bist_pending     (bist_pending),
    .bist_active      (bist_active),
    .mbist_run        (mbist_run),
    .mbist_busy       (mbist_busy),
    .mbist_done       (mbist_done),
    .mbist_pass       (mbist_pass),
    .mbist_fail       (mbist_fail),
    .mbist_first_fail (mbist_first_fail),
    .mbist_fail_map   (mbist_fail_map)
  );

  ring_node u_ring_node (
    .clk            (clk_ring),
    .rst_n          (rst_ring),
    .ring_node_id   (ring_node_id),
    .ring_in_valid  (ring_in_valid),
    .ring_in_ready  (ring_in_ready),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_ready (ring_out_ready),
    .ring_out_data  (ring_out_data),
    .hs_req         (hs_req),
    .hs_write       (hs_write),
    .hs_addr        (hs_addr),
    .hs_wdata       (hs_wdata),
    .hs_ack         (hs_ack),
    .hs_rdata       (hs_rdata),
    .hs_err         (hs_err),
    .core_active    (core_active)
  );

endmodule
