// =============================================================================
// scheduler.sv : CU request queue and per-CU sequencing
// =============================================================================

module scheduler #(
  parameter int LANES = 16
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         rst_n_async,

  input  logic         cu_valid,
  output logic         cu_ready,
  input  logic [23:0]  cu_data,

  input  logic         ctu_done,
  input  logic         ctu_done_slot,
  input  logic         ctu_partial,
  output logic         slot_release,
  output logic         slot_release_id,

  input  logic         bist_pending,
  input  logic         bist_active,
  input  logic         result_empty,
  output logic         ingest_pending,
  output logic         drained,
  output logic         err_illegal_cu,

  output logic         vote_start,
  output logic [3:0]   vote_x4,
  output logic [3:0]   vote_y4,
  output logic [1:0]   vote_wlog,
  output logic [1:0]   vote_hlog,
  output logic         vote_slot,
  input  logic         vote_busy,
  input  logic         rank_valid,
  input  logic [23:0]  rank_modes,

  output logic         load_start,
  output logic [6:0]   load_id,
  output logic [1:0]   load_wlog,
  output logic [1:0]   load_hlog,
  output logic         load_illegal,
  input  logic         load_done,
  input  logic         load_tag_error,
  output logic         pred_window,

  output logic         refine_start,
  output logic [3:0]   refine_x4,
  output logic [3:0]   refine_y4,
  output logic [1:0]   refine_wlog,
  output logic [1:0]   refine_hlog,
  output logic         refine_slot,
  output logic [23:0]  refine_modes,
  input  logic         refine_last_read,
  input  logic         cost_valid,
  input  logic [255:0] cost,

  output logic         res_push,
  input  logic         res_push_ready,
  output logic [6:0]   res_id,
  output logic [23:0]  res_modes,
  output logic [255:0] res_costs,
  output logic         res_error
);

  localparam int DEPTH = 4;
  localparam int INDEX = 2;

  // A beat reaches mem_array four cycles after pred_window is set (window
  // register, ready register, port register, write register). The window is
  // therefore set with four reads left, counting the current cycle, and the
  // first write follows the last refine read with no idle macro cycle.
  localparam logic [11:0] WINDOW_READS = 12'd4;

  typedef logic [INDEX:0]   pointer_t;
  typedef logic [INDEX-1:0] index_t;

  // ===========================================================================
  // Request port
  // ===========================================================================

  logic        ready_q;
  logic        request_valid;
  logic [23:0] request;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
    end else begin
      request_valid <= cu_valid & ready_q;
    end
  end

  always_ff @(posedge clk) begin
    if (cu_valid & ready_q) begin
      request <= cu_data;
    end
  end

  assign cu_ready = ready_q & rst_n_async;

  // ===========================================================================
  // Legality
  // ===========================================================================

  function automatic logic side_legal(input logic [3:0] size4m1);
    return (size4m1 == 4'd1) | (size4m1 == 4'd3) | (size4m1 == 4'd7) | (size4m1 == 4'd15);
  endfunction

  // 8, 16, 32, 64 samples (size4m1 = 1, 3, 7, 15) give 0 to 3
  function automatic logic [1:0] side_log(input logic [3:1] size4m1);
    return {size4m1[2], size4m1[3] | (size4m1[1] & ~size4m1[2])};
  endfunction

  logic [3:0] request_x4;
  logic [3:0] request_y4;
  logic [3:0] request_w4m1;
  logic [3:0] request_h4m1;
  logic       request_last;
  logic [6:0] request_id;
  logic       request_legal;
  logic       request_fits;
  logic       request_sides;

  assign request_x4   = request[3:0];
  assign request_y4   = request[7:4];
  assign request_w4m1 = request[11:8];
  assign request_h4m1 = request[15:12];
  assign request_last = request[16];
  assign request_id   = request[23:17];

  assign request_sides = side_legal(request_w4m1)
                       & side_legal(request_h4m1)
                       & ~((request_w4m1 == 4'd1) & (request_h4m1 == 4'd15))
                       & ~((request_w4m1 == 4'd15) & (request_h4m1 == 4'd1));
  assign request_fits  = ({1'b0, request_x4} + {1'b0, request_w4m1} <= 5'd15)
                       & ({1'b0, request_y4} + {1'b0, request_h4m1} <= 5'd15);
  assign request_legal = request_sides & request_fits;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      err_illegal_cu <= 1'b0;
    end else begin
      err_illegal_cu <= request_valid & ~request_legal;
    end
  end

  // ===========================================================================
  // Queue
  // ===========================================================================

  logic [3:0]  entry_x4     [DEPTH];
  logic [3:0]  entry_y4     [DEPTH];
  logic [1:0]  entry_wlog   [DEPTH];
  logic [1:0]  entry_hlog   [DEPTH];
  logic [6:0]  entry_id     [DEPTH];
  logic        entry_legal  [DEPTH];
  logic        entry_last   [DEPTH];
  logic        entry_slot   [DEPTH];
  logic [23:0] entry_modes  [DEPTH];
  logic        entry_error  [DEPTH];
  logic        entry_voted  [DEPTH];
  logic        entry_loaded [DEPTH];

  pointer_t write_ptr;
  pointer_t vote_ptr;
  pointer_t load_ptr;
  pointer_t refine_ptr;
  pointer_t push_ptr;

  index_t write_index;
  index_t vote_index;
  index_t load_index;
  index_t refine_index;
  index_t push_index;

  assign write_index  = write_ptr[INDEX-1:0];
  assign vote_index   = vote_ptr[INDEX-1:0];
  assign load_index   = load_ptr[INDEX-1:0];
  assign refine_index = refine_ptr[INDEX-1:0];
  assign push_index   = push_ptr[INDEX-1:0];

  // request CTU and its slot
  logic request_slot;
  logic request_open;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_slot <= 1'b0;
      request_open <= 1'b0;
    end else if (request_valid) begin
      request_slot <= request_slot ^ request_last;
      request_open <= ~request_last;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= '0;
    end else if (request_valid) begin
      write_ptr <= write_ptr + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (request_valid) begin
      entry_x4[write_index]    <= request_x4;
      entry_y4[write_index]    <= request_y4;
      entry_wlog[write_index]  <= side_log(request_w4m1[3:1]);
      entry_hlog[write_index]  <= side_log(request_h4m1[3:1]);
      entry_id[write_index]    <= request_id;
      entry_legal[write_index] <= request_legal;
      entry_last[write_index]  <= request_last;
      entry_slot[write_index]  <= request_slot;
    end
  end

  // ===========================================================================
  // CTU slots
  // ===========================================================================

  // slot_full: received and not yet passed by the vote of its last CU
  // slot_used: received and not yet released
  logic [1:0] slot_full;
  logic [1:0] slot_used;
  logic       vote_advance;
  logic       vote_ctu_end;
  logic       release_now;
  logic       release_slot_now;

  assign vote_ctu_end = vote_advance & entry_last[vote_index];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_full <= 2'b00;
      slot_used <= 2'b00;
    end else begin
      for (int s = 0; s < 2; s++) begin
        if (ctu_done & (ctu_done_slot == s[0])) begin
          slot_full[s] <= 1'b1;
        end else if (vote_ctu_end & (entry_slot[vote_index] == s[0])) begin
          slot_full[s] <= 1'b0;
        end
        if (ctu_done & (ctu_done_slot == s[0])) begin
          slot_used[s] <= 1'b1;
        end else if (release_now & (release_slot_now == s[0])) begin
          slot_used[s] <= 1'b0;
        end
      end
    end
  end

  // ===========================================================================
  // Vote stage
  // ===========================================================================

  logic   vote_wait;
  index_t rank_index;
  logic   vote_issue;
  logic   vote_skip;
  logic   vote_ready_cu;

  assign vote_ready_cu = (vote_ptr != write_ptr) & slot_full[entry_slot[vote_index]];
  assign vote_issue    = vote_ready_cu & entry_legal[vote_index] & ~vote_busy & ~vote_wait;
  assign vote_skip     = vote_ready_cu & ~entry_legal[vote_index];
  assign vote_advance  = vote_issue | vote_skip;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      vote_ptr   <= '0;
      vote_wait  <= 1'b0;
      vote_start <= 1'b0;
    end else begin
      vote_start <= vote_issue;
      if (vote_advance) begin
        vote_ptr <= vote_ptr + 1'b1;
      end
      if (vote_issue) begin
        vote_wait <= 1'b1;
      end else if (rank_valid) begin
        vote_wait <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (vote_issue) begin
      vote_x4    <= entry_x4[vote_index];
      vote_y4    <= entry_y4[vote_index];
      vote_wlog  <= entry_wlog[vote_index];
      vote_hlog  <= entry_hlog[vote_index];
      vote_slot  <= entry_slot[vote_index];
      rank_index <= vote_index;
    end
  end

  // ===========================================================================
  // Pair load stage
  // ===========================================================================

  logic   loading;
  logic   loading_legal;
  index_t loading_index;
  logic   load_issue;
  logic   pred_full;

  assign load_issue = (load_ptr != write_ptr) & ~loading;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_ptr   <= '0;
      loading    <= 1'b0;
      load_start <= 1'b0;
    end else begin
      load_start <= load_issue;
      if (load_issue) begin
        load_ptr <= load_ptr + 1'b1;
        loading  <= 1'b1;
      end else if (load_done) begin
        loading <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load_issue) begin
      load_id       <= entry_id[load_index];
      load_wlog     <= entry_wlog[load_index];
      load_hlog     <= entry_hlog[load_index];
      load_illegal  <= ~entry_legal[load_index];
      loading_legal <= entry_legal[load_index];
      loading_index <= load_index;
    end
  end

  // ===========================================================================
  // Refine stage
  // ===========================================================================

  logic [11:0] read_count;
  logic [1:0]  cost_count;
  logic        push_full;
  logic        push_taken;
  logic        refine_loaded;
  logic        refine_issue;
  logic        error_issue;
  logic        cost_room;
  logic        release_pending;
  logic        release_slot;
  logic        refine_cu;

  // reads of one CU, each cycle from the cycle after refine_start
  function automatic logic [11:0] read_span(input logic [1:0] wlog, input logic [1:0] hlog);
    logic [2:0] area_log;
    area_log = {1'b0, wlog} + {1'b0, hlog};
    return (LANES == 32 ? 12'd16 : 12'd32) << area_log;
  endfunction

  assign push_taken    = push_full & res_push_ready;
  assign refine_cu     = (refine_ptr != write_ptr) & entry_voted[refine_index];
  assign refine_loaded = entry_loaded[refine_index]
                       | (load_done & loading & (loading_index == refine_index));

  // The cost of a new refine must find the push register free. At most one
  // older cost may be ahead of it, and only while the result can take one.
  assign cost_room = ((cost_count == 2'd0) & (~push_full | push_taken))
                   | ((cost_count == 2'd1) & ~push_full & res_push_ready);

  assign refine_issue = refine_cu & refine_loaded & entry_legal[refine_index]
                      & (read_count == 12'd0) & cost_room;
  assign error_issue  = refine_cu & refine_loaded & ~entry_legal[refine_index]
                      & (cost_count == 2'd0) & (~push_full | push_taken);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      refine_ptr   <= '0;
      refine_start <= 1'b0;
      read_count   <= '0;
    end else begin
      refine_start <= refine_issue;
      if (refine_issue | error_issue) begin
        refine_ptr <= refine_ptr + 1'b1;
      end
      if (refine_issue) begin
        read_count <= read_span(entry_wlog[refine_index], entry_hlog[refine_index]) + 12'd1;
      end else if (read_count != 12'd0) begin
        read_count <= read_count - 12'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (refine_issue) begin
      refine_x4    <= entry_x4[refine_index];
      refine_y4    <= entry_y4[refine_index];
      refine_wlog  <= entry_wlog[refine_index];
      refine_hlog  <= entry_hlog[refine_index];
      refine_slot  <= entry_slot[refine_index];
      refine_modes <= entry_modes[refine_index];
    end
  end

  // pair in the prediction memory, not yet taken by its refine
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pred_full <= 1'b0;
    end else if (refine_issue) begin
      pred_full <= 1'b0;
    end else if (load_done & loading & loading_legal) begin
      pred_full <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pred_window <= 1'b0;
    end else begin
      pred_window <= loading & ~load_done
                   & (~loading_legal | (~pred_full & (read_count <= WINDOW_READS)));
    end
  end

  // ===========================================================================
  // Slot release
  // ===========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      release_pending <= 1'b0;
    end else if (refine_issue & entry_last[refine_index]) begin
      release_pending <= 1'b1;
    end else if (refine_last_read) begin
      release_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (refine_issue & entry_last[refine_index]) begin
      release_slot <= entry_slot[refine_index];
    end
  end

  assign release_now      = (release_pending & refine_last_read)
                          | (error_issue & entry_last[refine_index]);
  assign release_slot_now = error_issue ? entry_slot[refine_index] : release_slot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_release    <= 1'b0;
      slot_release_id <= 1'b0;
    end else begin
      slot_release    <= release_now;
      slot_release_id <= release_slot_now;
    end
  end

  // ===========================================================================
  // Entry flags
  // ===========================================================================

  always_ff @(posedge clk) begin
    for (int e = 0; e < DEPTH; e++) begin
      if (request_valid & (write_index == e[INDEX-1:0])) begin
        entry_voted[e]  <= 1'b0;
        entry_loaded[e] <= 1'b0;
        entry_error[e]  <= ~request_legal;
      end else begin
        if ((rank_valid & (rank_index == e[INDEX-1:0]))
            | (vote_skip & (vote_index == e[INDEX-1:0]))) begin
          entry_voted[e] <= 1'b1;
        end
        if (load_done & loading & (loading_index == e[INDEX-1:0])) begin
          entry_loaded[e] <= 1'b1;
          entry_error[e]  <= entry_error[e] | load_tag_error;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rank_valid) begin
      entry_modes[rank_index] <= rank_modes;
    end
  end

  // ===========================================================================
  // Result push
  // ===========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      push_ptr   <= '0;
      push_full  <= 1'b0;
      cost_count <= 2'd0;
    end else begin
      if (cost_valid | error_issue) begin
        push_ptr  <= push_ptr + 1'b1;
        push_full <= 1'b1;
      end else if (push_taken) begin
        push_full <= 1'b0;
      end
      cost_count <= cost_count + {1'b0, refine_issue} - {1'b0, cost_valid};
    end
  end

  always_ff @(posedge clk) begin
    if (cost_valid | error_issue) begin
      res_id    <= entry_id[push_index];
      res_error <= entry_error[push_index];
      res_modes <= error_issue ? 24'd0 : entry_modes[push_index];
      res_costs <= error_issue ? 256'd0 : cost;
    end
  end

  assign res_push = push_full;

  // ===========================================================================
  // Request flow control
  // ===========================================================================

  // ctu_balance counts received CTUs less the request CTUs closed by a
  // last-CU flag. Together with ctu_partial it tells whether the request CTU
  // has begun to arrive.
  logic signed [4:0] ctu_balance;
  logic signed [4:0] begun_low;
  logic signed [4:0] begun_high;
  logic [INDEX:0]    queue_count;
  logic [INDEX+1:0]  queue_room;
  logic              source_wanted;
  logic              request_close;

  assign request_close = request_valid & request_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ctu_balance <= 5'sd0;
    end else begin
      ctu_balance <= ctu_balance + $signed({4'd0, ctu_done}) - $signed({4'd0, request_close});
    end
  end

  // Lower bound counts neither this cycle's ctu_done nor a close at the port,
  // so cu_ready never rises for a CTU that has not begun.
  assign begun_low  = ctu_balance + $signed({4'd0, ctu_partial})
                    - $signed({4'd0, request_close}) - $signed({4'd0, ready_q});
  assign begun_high = ctu_balance + $signed({4'd0, ctu_partial}) + $signed({4'd0, ctu_done})
                    - $signed({4'd0, request_close});

  assign source_wanted = (begun_high < 5'sd0)
                       | ((begun_high == 5'sd0) & (request_valid ? ~request_last : request_open));

  // Requests taken before the start became pending may wait for a CTU that
  // has not begun. The ingest is then let go for one cycle at a time until a
  // beat of that CTU is taken, to avoid a drain that never ends. ctu_partial
  // also covers a ready source port, which can only hold the next release back.
  logic source_release;

  assign source_release = ingest_pending & source_wanted;

  // An entry freed in this cycle is counted once more, which keeps the
  // refine start decode out of the cu_ready path.
  assign queue_count = write_ptr + {{INDEX{1'b0}}, request_valid} - push_ptr;
  assign queue_room  = {1'b0, queue_count} + {{INDEX+1{1'b0}}, ready_q};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q        <= 1'b0;
      ingest_pending <= 1'b0;
    end else begin
      ready_q        <= (queue_room < DEPTH[INDEX+1:0])
                      & ~bist_active
                      & (~bist_pending | (begun_low >= 5'sd1));
      ingest_pending <= bist_pending & ~source_release;
    end
  end

  // ===========================================================================
  // Drain
  // ===========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drained <= 1'b0;
    end else begin
      drained <= (write_ptr == push_ptr)
               & ~request_valid
               & ~ready_q
               & ~push_full
               & ~loading
               & ~vote_wait
               & ~vote_busy
               & (read_count == 12'd0)
               & (cost_count == 2'd0)
               & ~release_pending
               & (slot_used == 2'b00)
               & ~ctu_partial
               & result_empty;
    end
  end

  // ===========================================================================
  // Checks
  // ===========================================================================

  a_last_read : assert property (@(posedge clk) disable iff (!rst_n)
    refine_last_read |-> (read_count == 12'd1));
  a_cost_push : assert property (@(posedge clk) disable iff (!rst_n)
    cost_valid |-> (~push_full | res_push_ready) & (cost_count != 2'd0));
  a_error_order : assert property (@(posedge clk) disable iff (!rst_n)
    error_issue |-> (push_ptr == refine_ptr));
  a_no_overflow : assert property (@(posedge clk) disable iff (!rst_n)
    request_valid |-> (write_ptr - push_ptr) != DEPTH[INDEX:0]);

endmodule
