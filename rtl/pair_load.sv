// =============================================================================
// pair_load.sv : prediction pair framing and write port
// =============================================================================

module pair_load (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         rst_n_async,

  input  logic         pred_valid,
  output logic         pred_ready,
  input  logic [159:0] pred_data,
  input  logic [8:0]   pred_tag,

  input  logic         bist_active,

  input  logic         load_start,
  input  logic [6:0]   load_id,
  input  logic [1:0]   load_wlog,
  input  logic [1:0]   load_hlog,
  input  logic         load_illegal,
  input  logic         pred_window,
  output logic         load_done,
  output logic         load_tag_error,
  output logic         err_pred_tag,

  output logic         pred_we,
  output logic         pred_wcand,
  output logic [7:0]   pred_waddr,
  output logic [159:0] pred_wdata
);

  // ===========================================================================
  // Port register
  // ===========================================================================

  logic         ready_q;
  logic         beat_valid;
  logic [159:0] beat_data;
  logic [8:0]   beat_tag;
  logic         take;
  logic         hold;

  assign take = pred_valid & ready_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= take | hold;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      beat_data <= pred_data;
      beat_tag  <= pred_tag;
    end
  end

  assign pred_ready = ready_q & rst_n_async;

  // ===========================================================================
  // Framing
  // ===========================================================================

  logic       active;
  logic       discard;
  logic [6:0] expected_id;
  logic [7:0] last_index;
  logic       candidate;
  logic [7:0] index;
  logic       overflow;
  logic [9:0] remaining;
  logic       pair_error;
  logic       open_1;
  logic       open_2;

  logic       consume;
  logic       beat_last;
  logic       at_end;
  logic       mismatch;
  logic       pair_end;
  logic       active_next;
  logic [9:0] remaining_next;
  logic [2:0] area_log;
  logic [8:0] candidate_beats;

  assign area_log        = {1'b0, load_wlog} + {1'b0, load_hlog};
  assign candidate_beats = 9'd4 << area_log;

  // A beat is taken from the port register only once the window is two
  // cycles old, because the window opens early by the port latency.
  assign consume   = beat_valid & active & open_2;
  assign beat_last = beat_tag[1];
  assign at_end    = (index == last_index) & ~overflow;
  assign mismatch  = ~discard
                   & ((beat_tag[0] != candidate)
                    | (beat_tag[8:2] != expected_id)
                    | (~overflow & (beat_last != at_end)));
  assign pair_end  = consume & beat_last & candidate;
  assign hold      = beat_valid & ~consume;

  assign load_done      = pair_end;
  assign load_tag_error = pair_error | (consume & mismatch);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
    end else if (load_start) begin
      active <= 1'b1;
    end else if (pair_end) begin
      active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      open_1 <= 1'b0;
      open_2 <= 1'b0;
    end else if (load_start) begin
      open_1 <= 1'b0;
      open_2 <= 1'b0;
    end else begin
      open_1 <= pred_window;
      open_2 <= open_1;
    end
  end

  // An illegal pair has no expected length. Candidate 0 is taken as long as
  // it runs, and candidate 1 is then expected to be as long.
  always_ff @(posedge clk) begin
    if (load_start) begin
      discard     <= load_illegal;
      expected_id <= load_id;
      last_index  <= load_illegal ? 8'd255 : candidate_beats[7:0] - 8'd1;
      candidate   <= 1'b0;
      index       <= 8'd0;
      overflow    <= 1'b0;
      pair_error  <= 1'b0;
    end else if (consume) begin
      pair_error <= pair_error | mismatch;
      if (beat_last) begin
        candidate <= 1'b1;
        index     <= 8'd0;
        overflow  <= 1'b0;
        if (discard) begin
          last_index <= index;
        end
      end else if (at_end) begin
        overflow <= 1'b1;
      end else if (~overflow) begin
        index <= index + 8'd1;
      end
    end
  end

  // ===========================================================================
  // Credits
  // ===========================================================================

  // remaining is the number of beats still due in a well-formed pair. Ready
  // rises only while it exceeds the beats already in flight, so a pair is
  // taken at one beat a cycle and the next pair's first beat waits.
  always_comb begin
    remaining_next = remaining;
    if (load_start) begin
      remaining_next = load_illegal ? 10'd2 : {candidate_beats, 1'b0};
    end else if (consume) begin
      if (beat_last) begin
        if (candidate) begin
          remaining_next = 10'd0;
        end else if (discard) begin
          remaining_next = {2'b00, index} + 10'd1;
        end else begin
          remaining_next = {2'b00, last_index} + 10'd1;
        end
      end else if (~at_end & ~overflow & ~(discard & ~candidate)) begin
        remaining_next = remaining - 10'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      remaining <= 10'd0;
    end else begin
      remaining <= remaining_next;
    end
  end

  logic [1:0] in_flight;

  assign active_next = load_start | (active & ~pair_end);
  assign in_flight   = {1'b0, ready_q} + {1'b0, hold};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= active_next
               & pred_window
               & ~bist_active
               & (remaining_next > {8'd0, in_flight})
               & (~hold | (open_1 & ~load_start));
    end
  end

  // ===========================================================================
  // Write port
  // ===========================================================================

  logic write_beat;

  assign write_beat = consume & ~discard & ~overflow;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pred_we      <= 1'b0;
      err_pred_tag <= 1'b0;
    end else begin
      pred_we      <= write_beat;
      err_pred_tag <= consume & mismatch;
    end
  end

  always_ff @(posedge clk) begin
    if (write_beat) begin
      pred_wcand <= candidate;
      pred_waddr <= index;
      pred_wdata <= beat_data;
    end
  end

  // ===========================================================================
  // Checks
  // ===========================================================================

  a_no_overwrite : assert property (@(posedge clk) disable iff (!rst_n)
    hold |-> ~take);
  a_start_idle : assert property (@(posedge clk) disable iff (!rst_n)
    load_start |-> ~active);

endmodule
