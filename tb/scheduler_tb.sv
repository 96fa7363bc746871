// =============================================================================
// scheduler_tb.sv : unit testbench of scheduler and pair_load
// =============================================================================

`timescale 1ns / 1ps

module scheduler_tb;

  parameter int LANES = 16;

  // ---------------------------------------------------------------------------
  // Clock and reset
  // ---------------------------------------------------------------------------

  logic   clk = 1'b0;
  logic   rst_n = 1'b0;
  longint cycle = 0;

  always #0.5 clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // ---------------------------------------------------------------------------
  // DUT
  // ---------------------------------------------------------------------------

  logic         cu_valid;
  logic         cu_ready;
  logic [23:0]  cu_data;
  logic         pred_valid;
  logic         pred_ready;
  logic [159:0] pred_data;
  logic [8:0]   pred_tag;

  logic         ctu_done;
  logic         ctu_done_slot;
  logic         ctu_partial;
  logic         slot_release;
  logic         slot_release_id;
  logic         bist_pending;
  logic         bist_active;
  logic         result_empty;
  logic         ingest_pending;
  logic         drained;
  logic         err_illegal_cu;
  logic         err_pred_tag;

  logic         vote_start;
  logic [3:0]   vote_x4;
  logic [3:0]   vote_y4;
  logic [1:0]   vote_wlog;
  logic [1:0]   vote_hlog;
  logic         vote_slot;
  logic         vote_busy;
  logic         rank_valid;
  logic [23:0]  rank_modes;

  logic         load_start;
  logic [6:0]   load_id;
  logic [1:0]   load_wlog;
  logic [1:0]   load_hlog;
  logic         load_illegal;
  logic         load_done;
  logic         load_tag_error;
  logic         pred_window;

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

  logic         res_push;
  logic         res_push_ready;
  logic [6:0]   res_id;
  logic [23:0]  res_modes;
  logic [255:0] res_costs;
  logic         res_error;

  logic         pred_we;
  logic         pred_wcand;
  logic [7:0]   pred_waddr;
  logic [159:0] pred_wdata;

  scheduler #(.LANES(LANES)) u_scheduler (
    .clk              (clk),
    .rst_n            (rst_n),
    .rst_n_async      (rst_n),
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
    .clk            (clk),
    .rst_n          (rst_n),
    .rst_n_async    (rst_n),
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

  // ---------------------------------------------------------------------------
  // Bookkeeping
  // ---------------------------------------------------------------------------

  localparam int MAX_CUS  = 2048;
  localparam int MAX_CTUS = 256;

  typedef struct packed {
    int          ctu;
    logic [23:0] data;
    bit          legal;
    bit          overrun;
    int          width;
    int          height;
    int          fault;
  } cu_t;

  typedef struct packed {
    logic [8:0]   tag;
    logic [159:0] data;
  } beat_t;

  cu_t    cus [MAX_CUS];
  int     cu_total;
  beat_t  beats[$];
  int     ctu_size [MAX_CTUS];
  int     ctu_finished [MAX_CTUS];
  int     ctu_total;

  int     accepted[$];
  int     vote_list[$];
  int     refine_list[$];
  int     vote_head;
  int     refine_head;
  int     push_count;
  int     results_done;
  logic [23:0] modes_of [MAX_CUS];
  bit     has_modes [MAX_CUS];
  longint last_beat_cycle [MAX_CUS];

  int     errors;
  int     illegal_seen;
  int     illegal_expected;
  int     tag_pulses;
  int     tag_faults;

  // test settings
  int     cu_pause;
  int     pred_pause;
  int     src_pause;
  int     res_stall;
  int     src_available;

  // pending bookkeeping
  int     max_ctu_before_pending;
  int     max_ctu_accepted;
  int     pending_age;
  longint bist_start_cycle;
  int     bist_runs;

  // xorshift generator, so that +seed selects the stimulus
  int unsigned random_state = 32'h2545_f491;

  function automatic int random_upto(input int limit);
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return int'(random_state % (limit + 1));
  endfunction

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
  endtask

  function automatic int cu_id(input int serial);
    return serial % 128;
  endfunction

  function automatic bit side_ok(input int size);
    return size == 8 || size == 16 || size == 32 || size == 64;
  endfunction

  function automatic bit legal_cu(input int x, input int y, input int w, input int h);
    if (!side_ok(w) || !side_ok(h)) return 0;
    if ((w == 8 && h == 64) || (w == 64 && h == 8)) return 0;
    if (x + w > 64 || y + h > 64) return 0;
    return 1;
  endfunction

  function automatic int log_side(input int size);
    return size == 8 ? 0 : size == 16 ? 1 : size == 32 ? 2 : 3;
  endfunction

  function automatic logic [23:0] modes_for(input int serial);
    logic [23:0] m;
    for (int k = 0; k < 4; k++) begin
      m[6 * k +: 6] = 6'((serial * 7 + 13 * k + 5) % 64);
    end
    return m;
  endfunction

  function automatic logic [255:0] costs_for(input int serial);
    logic [255:0] c;
    for (int k = 0; k < 8; k++) begin
      c[32 * k +: 32] = 32'(serial * 1000 + k + 1);
    end
    return c;
  endfunction

  function automatic logic [159:0] beat_word(input int serial, input int candidate, input int index);
    logic [159:0] w;
    w = '0;
    w[31:0]  = 32'(serial);
    w[32]    = 1'(candidate);
    w[47:40] = 8'(index);
    w[159:128] = 32'hC0DE0000 | 32'(index);
    return w;
  endfunction

  function automatic logic [8:0] tag_of(input int candidate, input bit last, input int id);
    return {7'(id), last, 1'(candidate)};
  endfunction

  // ---------------------------------------------------------------------------
  // Test construction
  // ---------------------------------------------------------------------------

  // fault: 0 none, 1 wrong id, 2 wrong candidate bit, 3 short candidate 1,
  //        4 long candidate 0, 5 early last on candidate 0
  task automatic add_cu(input int ctu, input int x, input int y, input int w, input int h,
                        input bit last, input int fault, input int illegal_len0 = 4,
                        input int illegal_len1 = 4);
    cu_t cu;
    int serial;
    int n;
    int len0;
    int len1;
    int id;
    serial    = cu_total;
    id        = cu_id(serial);
    cu.ctu    = ctu;
    cu.width  = w;
    cu.height = h;
    cu.legal  = legal_cu(x, y, w, h);
    cu.fault  = cu.legal ? fault : 0;
    cu.overrun = cu.legal ? (cu.fault == 3 || cu.fault == 5) : illegal_len1 < illegal_len0;
    cu.data   = {7'(id), last, 4'((h / 4) - 1), 4'((w / 4) - 1), 4'(y / 4), 4'(x / 4)};
    cus[serial] = cu;
    cu_total++;
    if (last) begin
      ctu_size[ctu] = 0;
      for (int s = 0; s < cu_total; s++) begin
        if (cus[s].ctu == ctu) ctu_size[ctu]++;
      end
      if (ctu + 1 > ctu_total) ctu_total = ctu + 1;
    end
    if (!cu.legal) begin
      illegal_expected++;
      for (int b = 0; b < illegal_len0; b++)
        beats.push_back('{tag_of(0, b == illegal_len0 - 1, id), beat_word(serial, 0, b)});
      for (int b = 0; b < illegal_len1; b++)
        beats.push_back('{tag_of(1, b == illegal_len1 - 1, id), beat_word(serial, 1, b)});
      return;
    end
    if (cu.fault != 0) tag_faults++;
    n    = w * h / 16;
    len0 = n;
    len1 = n;
    if (fault == 3) len1 = n / 2;
    if (fault == 4) len0 = n + 2;
    if (fault == 5) len0 = n / 2;
    for (int b = 0; b < len0; b++) begin
      beat_t beat;
      beat.tag  = tag_of(0, b == len0 - 1, id);
      beat.data = beat_word(serial, 0, b);
      beats.push_back(beat);
    end
    for (int b = 0; b < len1; b++) begin
      beat_t beat;
      beat.tag  = tag_of(1, b == len1 - 1, id);
      beat.data = beat_word(serial, 1, b);
      if (fault == 1 && b == (n > 1 ? 1 : 0)) beat.tag[8:2] = 7'(id ^ 1);
      if (fault == 2 && b == 0) beat.tag[0] = 1'b0;
      beats.push_back(beat);
    end
  endtask

  // ---------------------------------------------------------------------------
  // CU request sender
  // ---------------------------------------------------------------------------

  int cu_head;

  always @(posedge clk) begin
    if (!rst_n) begin
      cu_valid <= 1'b0;
    end else begin
      automatic bit taken = cu_valid && cu_ready;
      if (taken) begin
        automatic int serial = cu_head;
        accepted.push_back(serial);
        if (cus[serial].legal) begin
          vote_list.push_back(serial);
          refine_list.push_back(serial);
        end else begin
          ctu_finished[cus[serial].ctu]++;
        end
        if (cus[serial].ctu > max_ctu_accepted) max_ctu_accepted = cus[serial].ctu;
        if (bist_pending && cus[serial].ctu > src_next - 1 && cus[serial].ctu > max_ctu_before_pending)
          fail($sformatf("request %0d of CTU %0d taken while BIST pending before the CTU began",
                         serial, cus[serial].ctu));
        if (!bist_pending && cus[serial].ctu > max_ctu_before_pending)
          max_ctu_before_pending = cus[serial].ctu;
        cu_head++;
      end
      if (cu_head < cu_total && ((cu_valid && !taken) || random_upto(99) >= cu_pause)) begin
        cu_valid <= 1'b1;
        cu_data  <= cus[cu_head].data;
      end else begin
        cu_valid <= 1'b0;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Prediction sender
  // ---------------------------------------------------------------------------

  int pred_head;
  int pairs_started;
  int loading_serial;

  always @(posedge clk) begin
    if (!rst_n) begin
      pred_valid <= 1'b0;
    end else begin
      automatic bit taken = pred_valid && pred_ready;
      if (taken) begin
        automatic int serial = int'(pred_data[31:0]);
        if (serial != loading_serial && !(serial > 0 && cus[serial - 1].overrun))
          fail($sformatf("beat of CU %0d taken while CU %0d is in pair load", serial, loading_serial));
        pred_head++;
      end
      if (load_start) loading_serial = accepted[pairs_started++];
      if (pred_head < beats.size() && ((pred_valid && !taken) || random_upto(99) >= pred_pause)) begin
        pred_valid <= 1'b1;
        pred_tag   <= beats[pred_head].tag;
        pred_data  <= beats[pred_head].data;
      end else begin
        pred_valid <= 1'b0;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Source and slots (ingest model)
  // ---------------------------------------------------------------------------

  int     src_next;
  bit     filling;
  int     fill_count;
  int     slot_state [2];   // 0 free, 1 filling, 2 received
  int     slot_ctu [2];
  longint done_due[$];
  int     done_slot[$];

  always @(posedge clk) begin
    if (!rst_n) begin
      ctu_done    <= 1'b0;
      ctu_partial <= 1'b0;
    end else begin
      automatic bit hold = bist_active || (ingest_pending && !filling);
      automatic bit fire = 0;

      if (slot_release) begin
        automatic int s = slot_release_id;
        if (slot_state[s] != 2)
          fail($sformatf("release of slot %0d in state %0d", s, slot_state[s]));
        else if (ctu_finished[slot_ctu[s]] != ctu_size[slot_ctu[s]])
          fail($sformatf("slot %0d released with %0d of %0d CUs of CTU %0d finished", s,
                         ctu_finished[slot_ctu[s]], ctu_size[slot_ctu[s]], slot_ctu[s]));
        slot_state[s] = 0;
      end

      if (filling) begin
        if (random_upto(99) >= src_pause) begin
          fill_count++;
          if (fill_count == 256) begin
            filling = 0;
            done_due.push_back(cycle + 4);
            done_slot.push_back(src_next % 2 == 0 ? 1 : 0);
          end
        end
      end else if (!hold && src_next < src_available && slot_state[src_next % 2] == 0
                   && random_upto(99) >= src_pause) begin
        if (pending_age > 3 && max_ctu_accepted < src_next)
          fail($sformatf("CTU %0d begun while BIST pending with no request waiting for it", src_next));
        filling = 1;
        fill_count = 1;
        slot_state[src_next % 2] = 1;
        slot_ctu[src_next % 2] = src_next;
        src_next++;
      end

      if (done_due.size() > 0 && done_due[0] == cycle) begin
        automatic int s = done_slot.pop_front();
        void'(done_due.pop_front());
        slot_state[s] = 2;
        fire = 1;
        ctu_done_slot <= 1'(s);
      end
      ctu_done <= fire;

      // like the ingest, partial also covers a ready port
      ctu_partial <= filling || done_due.size() > 0
                     || (!(bist_active || (ingest_pending && !filling)) && slot_state[src_next % 2] == 0);
    end
  end

  // ---------------------------------------------------------------------------
  // Vote model
  // ---------------------------------------------------------------------------

  longint vote_free_cycle;
  longint rank_due;
  int     rank_serial;

  always @(posedge clk) begin
    if (!rst_n) begin
      vote_busy  <= 1'b0;
      rank_valid <= 1'b0;
      rank_due   = -1;
    end else begin
      if (vote_start) begin
        if (vote_busy) fail("vote start while busy");
        if (vote_head >= vote_list.size()) begin
          fail("vote start with no legal CU expected");
        end else begin
          automatic int serial = vote_list[vote_head];
          automatic cu_t cu = cus[serial];
          automatic int points = cu.width * cu.height / 8;
          vote_head++;
          if (vote_x4 != cu.data[3:0] || vote_y4 != cu.data[7:4]
              || vote_wlog != 2'(log_side(cu.width)) || vote_hlog != 2'(log_side(cu.height)))
            fail($sformatf("vote of CU %0d with wrong position or size", serial));
          if (slot_state[vote_slot] != 2 || slot_ctu[vote_slot] != cu.ctu)
            fail($sformatf("vote of CU %0d (CTU %0d) on slot %0d holding CTU %0d state %0d", serial,
                           cu.ctu, vote_slot, slot_ctu[vote_slot], slot_state[vote_slot]));
          vote_free_cycle = cycle + points + 4;
          rank_due        = cycle + points + 16;
          rank_serial     = serial;
        end
      end
      vote_busy  <= (vote_start || vote_busy) && (cycle + 1 < vote_free_cycle);
      rank_valid <= (cycle + 1 == rank_due);
      if (cycle + 1 == rank_due) begin
        rank_modes <= modes_for(rank_serial);
        modes_of[rank_serial]  = modes_for(rank_serial);
        has_modes[rank_serial] = 1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Refine model and prediction memory
  // ---------------------------------------------------------------------------

  logic   read_re;
  int     read_left;
  int     read_index;
  int     read_serial;
  int     read_blocks;
  longint cost_due[$];
  int     cost_serial[$];
  int     memory_tag [2][256];
  int     memory_index [2][256];
  longint busy_cycles;
  longint idle_cycles;
  bit     measure_idle;

  function automatic int read_span(input int w, input int h);
    return LANES == 32 ? w * h / 4 : w * h / 2;
  endfunction

  always @(posedge clk) begin
    if (!rst_n) begin
      read_re          <= 1'b0;
      refine_last_read <= 1'b0;
      cost_valid       <= 1'b0;
      read_left         = 0;
    end else begin
      // macro cycle check: write and read both reach the macro one cycle later
      if (read_re && pred_we) fail("prediction write and refine read in one macro cycle");
      if (measure_idle) begin
        if (read_re || pred_we) busy_cycles++;
        else idle_cycles++;
      end

      if (read_re && cus[read_serial].fault == 0) begin
        automatic int address = read_index % read_blocks;
        for (int c = 0; c < 2; c++) begin
          if (memory_tag[c][address] != read_serial || memory_index[c][address] != address)
            fail($sformatf("CU %0d reads candidate %0d word %0d holding CU %0d word %0d", read_serial, c,
                           address, memory_tag[c][address], memory_index[c][address]));
        end
      end
      if (read_re) read_index++;

      if (pred_we) begin
        memory_tag[pred_wcand][pred_waddr]   = int'(pred_wdata[31:0]);
        memory_index[pred_wcand][pred_waddr] = int'(pred_wdata[47:40]);
        if (pred_wdata[32] != pred_wcand && cus[int'(pred_wdata[31:0])].fault == 0)
          fail("candidate written to the wrong bank");
        if (int'(pred_wdata[47:40]) != int'(pred_waddr) && cus[int'(pred_wdata[31:0])].fault == 0)
          fail("prediction beat written at the wrong address");
      end

      if (refine_start) begin
        if (read_left != 0) fail("refine start before the last read of the previous CU");
        if (refine_head >= refine_list.size()) begin
          fail("refine start with no legal CU expected");
        end else begin
          automatic int serial = refine_list[refine_head];
          automatic cu_t cu = cus[serial];
          refine_head++;
          if (refine_x4 != cu.data[3:0] || refine_y4 != cu.data[7:4]
              || refine_wlog != 2'(log_side(cu.width)) || refine_hlog != 2'(log_side(cu.height)))
            fail($sformatf("refine of CU %0d with wrong position or size", serial));
          if (!has_modes[serial] || refine_modes != modes_of[serial])
            fail($sformatf("refine of CU %0d with modes %h", serial, refine_modes));
          if (slot_state[refine_slot] != 2 || slot_ctu[refine_slot] != cu.ctu)
            fail($sformatf("refine of CU %0d on slot %0d holding CTU %0d", serial, refine_slot,
                           slot_ctu[refine_slot]));
          read_serial = serial;
          read_left   = read_span(cu.width, cu.height);
          read_index  = 0;
          read_blocks = cu.width * cu.height / 16;
        end
      end

      if (read_left > 0) begin
        read_re          <= 1'b1;
        refine_last_read <= read_left == 1;
        if (read_left == 1) begin
          cost_due.push_back(cycle + 1 + 14);
          cost_serial.push_back(read_serial);
          ctu_finished[cus[read_serial].ctu]++;
        end
        read_left--;
      end else begin
        read_re          <= 1'b0;
        refine_last_read <= 1'b0;
      end

      if (cost_due.size() > 0 && cost_due[0] == cycle + 1) begin
        automatic int serial = cost_serial.pop_front();
        void'(cost_due.pop_front());
        cost_valid <= 1'b1;
        cost       <= costs_for(serial);
      end else begin
        cost_valid <= 1'b0;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Result model
  // ---------------------------------------------------------------------------

  int result_queue[$];
  int result_beat;

  always @(posedge clk) begin
    if (!rst_n) begin
      res_push_ready <= 1'b0;
      result_empty   <= 1'b1;
    end else begin
      if (res_push && res_push_ready) begin
        if (push_count >= accepted.size()) begin
          fail("result push with no request accepted");
        end else begin
          automatic int serial = accepted[push_count];
          automatic cu_t cu = cus[serial];
          push_count++;
          if (res_id != 7'(cu_id(serial))) fail($sformatf("result id %0d, expected CU %0d", res_id, serial));
          if (!cu.legal) begin
            if (!res_error || res_modes != 0 || res_costs != 0)
              fail($sformatf("illegal CU %0d result not an error result", serial));
          end else begin
            if (res_error != (cu.fault != 0))
              fail($sformatf("CU %0d error flag %0b, fault %0d", serial, res_error, cu.fault));
            if (res_modes != modes_of[serial]) fail($sformatf("CU %0d result modes", serial));
            if (res_costs != costs_for(serial)) fail($sformatf("CU %0d result costs", serial));
          end
          result_queue.push_back(serial);
        end
      end
      if (result_queue.size() > 0 && random_upto(99) >= res_stall) begin
        result_beat++;
        if (result_beat == 8) begin
          last_beat_cycle[result_queue.pop_front()] = cycle;
          result_beat = 0;
          results_done++;
        end
      end
      res_push_ready <= result_queue.size() < 2;
      result_empty   <= result_queue.size() == 0;
    end
  end

  // ---------------------------------------------------------------------------
  // Error pulses
  // ---------------------------------------------------------------------------

  always @(posedge clk) begin
    if (rst_n) begin
      if (err_illegal_cu) illegal_seen++;
      if (err_pred_tag) tag_pulses++;
    end
  end

  // ---------------------------------------------------------------------------
  // BIST model
  // ---------------------------------------------------------------------------

  int bist_left;

  always @(posedge clk) begin
    pending_age = bist_pending ? pending_age + 1 : 0;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      bist_active <= 1'b0;
      bist_left    = 0;
    end else begin
      if (bist_active) begin
        if (cu_ready || pred_ready) fail("ready high while BIST runs");
        if (filling) fail("source beat taken while BIST runs");
        bist_left--;
        if (bist_left == 0) bist_active <= 1'b0;
      end else if (bist_pending && drained) begin
        if (results_done != accepted.size())
          fail($sformatf("BIST starts with %0d of %0d results sent", results_done, accepted.size()));
        if (slot_state[0] != 0 || slot_state[1] != 0 || filling)
          fail("BIST starts with a slot in use");
        bist_pending    <= 1'b0;
        bist_active     <= 1'b1;
        bist_left        = 300;
        bist_start_cycle = cycle;
        bist_runs++;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Test control
  // ---------------------------------------------------------------------------

  task automatic clear_all();
    cu_total = 0;
    beats.delete();
    accepted.delete();
    vote_list.delete();
    refine_list.delete();
    done_due.delete();
    done_slot.delete();
    cost_due.delete();
    cost_serial.delete();
    result_queue.delete();
    for (int c = 0; c < MAX_CTUS; c++) begin
      ctu_size[c]     = -1;
      ctu_finished[c] = 0;
    end
    for (int s = 0; s < MAX_CUS; s++) begin
      has_modes[s]       = 0;
      last_beat_cycle[s] = 0;
    end
    for (int c = 0; c < 2; c++) begin
      for (int a = 0; a < 256; a++) begin
        memory_tag[c][a]   = -1;
        memory_index[c][a] = -1;
      end
      slot_state[c] = 0;
      slot_ctu[c]   = -1;
    end
    ctu_total        = 0;
    vote_head        = 0;
    refine_head      = 0;
    push_count       = 0;
    results_done     = 0;
    cu_head          = 0;
    pred_head        = 0;
    pairs_started    = 0;
    loading_serial   = -1;
    src_next         = 0;
    filling          = 0;
    fill_count       = 0;
    result_beat      = 0;
    illegal_seen     = 0;
    illegal_expected = 0;
    tag_pulses       = 0;
    tag_faults       = 0;
    busy_cycles      = 0;
    idle_cycles      = 0;
    measure_idle     = 0;
    bist_runs        = 0;
    max_ctu_before_pending = -1;
    max_ctu_accepted       = -1;
    pending_age            = 0;
    cu_pause   = 0;
    pred_pause = 0;
    src_pause  = 0;
    res_stall  = 0;
    src_available = 1000;
    bist_pending  = 1'b0;
  endtask

  task automatic reset_dut();
    rst_n = 1'b0;
    repeat (4) @(posedge clk);
    clear_all();
    @(negedge clk);
    rst_n = 1'b1;
  endtask

  task automatic run_until_done(input string name, input longint limit);
    longint start;
    start = cycle;
    while ((results_done < cu_total || cu_head < cu_total) && cycle - start < limit)
      @(posedge clk);
    repeat (20) @(posedge clk);
    if (results_done != cu_total || push_count != cu_total)
      fail($sformatf("%s: %0d of %0d results after %0d cycles", name, results_done, cu_total, cycle - start));
    if (pred_head != beats.size())
      fail($sformatf("%s: %0d of %0d prediction beats taken", name, pred_head, beats.size()));
    if (illegal_seen != illegal_expected)
      fail($sformatf("%s: %0d illegal pulses, %0d illegal requests", name, illegal_seen, illegal_expected));
    if ((tag_faults == 0) != (tag_pulses == 0))
      fail($sformatf("%s: %0d tag error pulses for %0d faulty pairs", name, tag_pulses, tag_faults));
    $display("%s: %0d CUs, %0d cycles, errors so far %0d", name, cu_total, cycle - start, errors);
  endtask

  // one CTU of three depths
  task automatic add_depths(input int ctu);
    add_cu(ctu, 0, 0, 64, 64, 0, 0);
    for (int k = 0; k < 4; k++) add_cu(ctu, 32 * (k % 2), 32 * (k / 2), 32, 32, 0, 0);
    for (int k = 0; k < 16; k++) add_cu(ctu, 16 * (k % 4), 16 * (k / 4), 16, 16, k == 15, 0);
  endtask

  task automatic add_random_ctu(input int ctu, input int count, input int illegal_pct, input int fault_pct);
    for (int k = 0; k < count; k++) begin
      automatic int w;
      automatic int h;
      automatic int x;
      automatic int y;
      automatic int fault = 0;
      automatic bit last = k == count - 1;
      if (random_upto(99) < illegal_pct) begin
        case (random_upto(4))
          0: begin w = 64; h = 8; end
          1: begin w = 8; h = 64; end
          2: begin w = 4; h = 8; end
          3: begin w = 12; h = 16; end
          default: begin w = 32; h = 32; end
        endcase
        x = w > 60 ? 0 : 4 * random_upto((64 - w) / 4);
        y = h > 60 ? 0 : 4 * random_upto((64 - h) / 4);
        if (w == 32 && h == 32) x = 48;
        add_cu(ctu, x, y, w, h, last, 0, 1 + random_upto(5), 1 + random_upto(5));
      end else begin
        do begin
          w = 8 << random_upto(3);
          h = 8 << random_upto(3);
        end while ((w == 8 && h == 64) || (w == 64 && h == 8));
        x = 4 * random_upto((64 - w) / 4);
        y = 4 * random_upto((64 - h) / 4);
        if (random_upto(99) < fault_pct) fault = 1 + random_upto(4);
        add_cu(ctu, x, y, w, h, last, fault);
      end
    end
  endtask

  // ---------------------------------------------------------------------------
  // Tests
  // ---------------------------------------------------------------------------

  int     cu64_cycles;
  int     ctu_cycles;
  int     cu8_cycles;
  string  verdicts[$];

  // prediction memory cycles of one CU: pair load and refine reads
  function automatic int occupancy(input int w, input int h);
    return w * h / 8 + read_span(w, h);
  endfunction

  task automatic check_interval(input string name, input int first, input int second, input int expected,
                                output int measured);
    measured = int'(last_beat_cycle[second] - last_beat_cycle[first]);
    if (measured != expected)
      fail($sformatf("%s: %0d cycles between CU %0d and CU %0d, expected %0d", name, measured, first,
                     second, expected));
  endtask

  task automatic test_cu64();
    int measured;
    reset_dut();
    for (int c = 0; c < 8; c++) add_cu(c, 0, 0, 64, 64, 1, 0);
    fork
      begin
        wait (refine_head == 2);
        measure_idle = 1;
        wait (refine_head == 7);
        measure_idle = 0;
      end
    join_none
    run_until_done("cu64", 40000);
    for (int c = 2; c < 8; c++) begin
      check_interval("cu64", c - 1, c, occupancy(64, 64), measured);
      if (c == 7) cu64_cycles = measured;
    end
    if (idle_cycles != 0)
      fail($sformatf("cu64: %0d idle prediction macro cycles in %0d", idle_cycles, idle_cycles + busy_cycles));
    $display("cu64: prediction macro busy %0d idle %0d cycles over four CUs", busy_cycles, idle_cycles);
  endtask

  task automatic test_ctu();
    int measured;
    reset_dut();
    for (int c = 0; c < 4; c++) add_depths(c);
    run_until_done("ctu", 60000);
    for (int c = 2; c < 4; c++) begin
      check_interval("ctu", 21 * c - 1, 21 * c + 20,
                     occupancy(64, 64) + 4 * occupancy(32, 32) + 16 * occupancy(16, 16), measured);
      ctu_cycles = measured;
    end
  endtask

  task automatic test_cu8();
    int measured;
    reset_dut();
    for (int c = 0; c < 2; c++) begin
      for (int k = 0; k < 64; k++) add_cu(c, 8 * (k % 8), 8 * (k / 8), 8, 8, k == 63, 0);
    end
    run_until_done("cu8", 40000);
    measured = int'(last_beat_cycle[120] - last_beat_cycle[20]);
    cu8_cycles = measured / 100;
    $display("cu8: %0d cycles for 100 CUs of 8x8 (40 per CU without bubbles)", measured);
  endtask

  // slow result port, so the push register and the cost room decide
  task automatic test_result_stall();
    reset_dut();
    res_stall = 85;
    for (int k = 0; k < 64; k++) add_cu(0, 8 * (k % 8), 8 * (k / 8), 8, 8, k == 63, 0);
    for (int k = 0; k < 16; k++) add_cu(1, 16 * (k % 4), 16 * (k / 4), 16, 16, k == 15, 0);
    run_until_done("result stall", 100000);
  endtask

  task automatic test_mixed(input int seed_ctus, input bit pauses);
    reset_dut();
    if (pauses) begin
      cu_pause   = 30;
      pred_pause = 20;
      src_pause  = 10;
      res_stall  = 40;
    end
    for (int c = 0; c < seed_ctus; c++) add_random_ctu(c, 1 + random_upto(9), 20, 25);
    // an illegal request closes a CTU, then each fault once
    add_cu(seed_ctus, 0, 0, 32, 32, 0, 0);
    add_cu(seed_ctus, 0, 0, 64, 8, 1, 0);
    for (int f = 1; f <= 5; f++) add_cu(seed_ctus + 1, 16, 16, 16, 32, f == 5, f);
    run_until_done(pauses ? "mixed with pauses" : "mixed", 400000);
  endtask

  // BIST start while a CTU is half received, with requests of later CTUs waiting
  task automatic test_bist_half();
    reset_dut();
    for (int k = 0; k < 5; k++) add_cu(0, 16 * (k % 4), 16 * (k / 4), 16, 16, k == 4, 0);
    for (int k = 0; k < 4; k++) add_cu(1, 0, 16 * k, 32, 16, k == 3, 0);
    for (int k = 0; k < 3; k++) add_cu(2, 0, 0, 32, 32, k == 2, 0);
    for (int k = 0; k < 2; k++) add_cu(3, 0, 0, 8, 8, k == 1, 0);
    cu_pause = 60;
    wait (src_next == 2 && fill_count >= 128);
    @(posedge clk);
    bist_pending = 1'b1;
    $display("bist half: pending at cycle %0d, CTU 1 at beat %0d, %0d requests taken", cycle, fill_count,
             cu_head);
    wait (bist_runs == 1);
    if (src_next - 1 > (max_ctu_before_pending > 1 ? max_ctu_before_pending : 1))
      fail($sformatf("bist half: %0d CTUs begun before BIST, requests up to CTU %0d", src_next,
                     max_ctu_before_pending));
    $display("bist half: BIST at cycle %0d with %0d results sent, %0d requests taken", bist_start_cycle,
             results_done, cu_head);
    run_until_done("bist half", 40000);
  endtask

  // requests of a CTU not yet begun were taken before the start became pending
  task automatic test_bist_ahead();
    reset_dut();
    src_available = 1;
    add_cu(0, 0, 0, 8, 8, 1, 0);
    add_cu(1, 0, 0, 8, 8, 0, 0);
    add_cu(1, 8, 0, 8, 8, 1, 0);
    add_cu(2, 0, 0, 16, 16, 1, 0);
    add_cu(3, 0, 0, 16, 16, 1, 0);
    wait (cu_head == 3);
    repeat (50) @(posedge clk);
    bist_pending = 1'b1;
    repeat (20) @(posedge clk);
    src_available = 4;
    wait (bist_runs == 1);
    $display("bist ahead: BIST at cycle %0d, %0d CTUs begun, %0d requests taken", bist_start_cycle, src_next,
             cu_head);
    run_until_done("bist ahead", 40000);
  endtask

  // BIST start at a random point of random traffic
  task automatic test_bist_random();
    reset_dut();
    cu_pause   = 30;
    pred_pause = 20;
    src_pause  = 10;
    res_stall  = 30;
    for (int c = 0; c < 6; c++) add_random_ctu(c, 1 + random_upto(6), 15, 10);
    // a CTU with no request would hold its slot and the drain for good
    src_available = 6;
    repeat (300 + random_upto(3000)) @(posedge clk);
    bist_pending = 1'b1;
    wait (bist_runs == 1);
    $display("bist random: BIST at cycle %0d with %0d results sent, %0d requests taken, %0d CTUs begun",
             bist_start_cycle, results_done, cu_head, src_next);
    run_until_done("bist random", 200000);
  endtask

  // core reset in mid-traffic, then a clean stream
  task automatic test_reset_mid();
    reset_dut();
    cu_pause   = 20;
    pred_pause = 20;
    for (int c = 0; c < 4; c++) add_random_ctu(c, 1 + random_upto(6), 15, 10);
    repeat (200 + random_upto(2000)) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b0;
    #0.1;
    if (cu_ready || pred_ready) fail("ready high while in reset");
    reset_dut();
    for (int c = 0; c < 3; c++) add_random_ctu(c, 1 + random_upto(6), 15, 10);
    run_until_done("reset mid", 200000);
  endtask

  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    random_state = random_state ^ (seed * 32'h9e37_79b9);
    errors = 0;
    clear_all();
    cu_valid   = 1'b0;
    pred_valid = 1'b0;

    test_cu64();
    test_ctu();
    test_cu8();
    test_result_stall();
    test_mixed(6, 0);
    test_mixed(8, 1);
    test_bist_half();
    test_bist_ahead();
    test_bist_random();
    test_reset_mid();

    $display("FIGURE cu64_cycles %0d", cu64_cycles);
    $display("three CU depths of a CTU: %0d cycles", ctu_cycles);
    $display("8x8 CU stream: %0d cycles a CU", cu8_cycles);
    if (errors == 0) $display("SCHED PASS");
    else $display("SCHED FAIL (%0d errors)", errors);
    $finish;
  end

  initial begin
    #5ms;
    $display("SCHED FAIL (watchdog)");
    $finish;
  end

endmodule
