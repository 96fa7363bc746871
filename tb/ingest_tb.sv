// =============================================================================
// ingest_tb.sv : ingest testbench with a reference of the points
// =============================================================================

`timescale 1ns / 1ps

module ingest_tb;

  localparam int Period   = 10;

  // ---------------------------------------------------------------------------
  // Clock, reset and device
  // ---------------------------------------------------------------------------

  logic clk   = 1'b0;
  logic rst_n = 1'b0;

  always #(Period / 2) clk = ~clk;

  logic         src_valid       = 1'b0;
  logic         src_ready;
  logic [159:0] src_data        = '0;
  logic         src_tag         = 1'b0;
  logic         bist_pending    = 1'b0;
  logic         bist_active     = 1'b0;
  logic         slot_release    = 1'b0;
  logic         slot_release_id = 1'b0;
  logic         ctu_done;
  logic         ctu_done_slot;
  logic         ctu_partial;
  logic         src_we;
  logic         src_wslot;
  logic [7:0]   src_waddr;
  logic [159:0] src_wdata;
  logic         grad_we;
  logic         grad_wslot;
  logic [7:0]   grad_waddr;
  logic [63:0]  grad_wdata;
  logic         err_src_frame;

  ingest dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .rst_n_async     (rst_n),
    .src_valid       (src_valid),
    .src_ready       (src_ready),
    .src_data        (src_data),
    .src_tag         (src_tag),
    .bist_pending    (bist_pending),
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

  int errors   = 0;
  int cycle    = 0;
  int watchdog = 4000000;

  function automatic void fail(string message);
    errors++;
    if (errors <= 20)
      $display("ERROR cycle %0d: %s", cycle, message);
  endfunction

  // ---------------------------------------------------------------------------
  // Reference point (gradient, slope class, angle, runner-up side)
  // ---------------------------------------------------------------------------

  int dis_table [32] = '{8, 8, 8, 8, 4, 4, 2, 1, 0, -1, -2, -4, -4, -8, -8, -8,
                         -8, -8, -8, -8, -4, -4, -2, -1, 0, 1, 2, 4, 4, 8, 8, 8};
  int angle_q1  [6]  = '{0, 2, 3, 4, 5, 8};
  int angle_q2  [6]  = '{16, 14, 13, 12, 11, 8};
  int angle_q3  [6]  = '{16, 18, 19, 20, 21, 24};
  int angle_q4  [6]  = '{0, 30, 29, 28, 27, 24};

  function automatic int slope_class(int ax, int ay);
    if (8 * ay <= ax)          return 0;
    else if (8 * ay <= 3 * ax) return 1;
    else if (4 * ay <= 3 * ax) return 2;
    else if (3 * ay <= 4 * ax) return 3;
    else if (ay <= 4 * ax)     return 4;
    else                       return 5;
  endfunction

  function automatic logic [15:0] reference_point(int p00, int p01, int p10, int p11);
    int gx, gy, ax, ay, k, angle, nx, ny, c, amplitude;
    logic [4:0] angle_bits;
    logic [9:0] amplitude_bits;
    gx        = (p01 + p11) - (p00 + p10);
    gy        = (p10 + p11) - (p00 + p01);
    ax        = gx < 0 ? -gx : gx;
    ay        = gy < 0 ? -gy : gy;
    amplitude = (ax + ay) >> 1;
    k         = slope_class(ax, ay);
    if (gx >= 0 && gy <= 0)     angle = angle_q1[k];
    else if (gx < 0 && gy <= 0) angle = angle_q2[k];
    else if (gx < 0)            angle = angle_q3[k];
    else                        angle = angle_q4[k];
    nx             = dis_table[angle];
    ny             = dis_table[(angle + 8) % 32];
    c              = nx * gy - ny * gx;
    angle_bits     = 5'(angle);
    amplitude_bits = 10'(amplitude);
    return {angle_bits, (c < 0) || (c == 0 && ((angle >= 11 && angle <= 14) || angle >= 27)), amplitude_bits};
  endfunction

  function automatic int sample(logic [159:0] block, int r, int c);
    return int'(block[10 * (4 * r + c) +: 10]);
  endfunction

  function automatic logic [63:0] reference_word(logic [159:0] block);
    logic [63:0] word;
    for (int p = 0; p < 4; p++) begin
      int r = 2 * (p / 2);
      int c = 2 * (p % 2);
      word[16 * p +: 16] = reference_point(sample(block, r, c), sample(block, r, c + 1),
                                           sample(block, r + 1, c), sample(block, r + 1, c + 1));
    end
    return word;
  endfunction

  // ---------------------------------------------------------------------------
  // Source sender
  // ---------------------------------------------------------------------------

  typedef struct {
    logic [159:0] data;
    logic         tag;
  } beat_t;

  beat_t beat_queue [$];
  int    valid_percent = 100;
  int    stall_cycles  = 0;
  bit    count_stalls  = 0;

  always @(posedge clk) begin
    if (src_valid && src_ready)
      void'(beat_queue.pop_front());
    if (count_stalls && src_valid && !src_ready)
      stall_cycles++;
    if (beat_queue.size() != 0 && int'($urandom_range(99)) < valid_percent) begin
      src_valid <= 1'b1;
      src_data  <= beat_queue[0].data;
      src_tag   <= beat_queue[0].tag;
    end else begin
      src_valid <= 1'b0;
      src_data  <= {5{$urandom()}};
      src_tag   <= 1'($urandom());
    end
  end

  task automatic generate_untagged(int beats);
    for (int b = 0; b < beats; b++)
      beat_queue.push_back('{{5{$urandom()}}, 1'b0});
  endtask

  // ---------------------------------------------------------------------------
  // Source CTUs
  // ---------------------------------------------------------------------------

  function automatic int clip(int value);
    return value < 0 ? 0 : (value > 1023 ? 1023 : value);
  endfunction

  // Kinds: 0 uniform noise, 1 only 0 and 1023, 2 ramp with a step edge
  task automatic generate_random(int kind, int beats);
    int           base, slope_x, slope_y, edge_x, edge_y, step, noise;
    logic [159:0] block;
    base    = $urandom_range(1023);
    slope_x = int'($urandom_range(64)) - 32;
    slope_y = int'($urandom_range(64)) - 32;
    edge_x  = $urandom_range(63);
    edge_y  = $urandom_range(63);
    step    = int'($urandom_range(1600)) - 800;
    noise   = $urandom_range(40);
    for (int b = 0; b < beats; b++) begin
      for (int i = 0; i < 16; i++) begin
        int x = 4 * (b % 16) + i % 4;
        int y = 4 * (b / 16) + i / 4;
        int value;
        case (kind)
          0:       value = $urandom_range(1023);
          1:       value = $urandom_range(1) != 0 ? 1023 : 0;
          default: value = base + ((slope_x * x + slope_y * y) >>> 2)
                           + ((x * 3 + y * 5 > edge_x + 2 * edge_y) ? step : 0)
                           + int'($urandom_range(noise)) - noise / 2;
        endcase
        block[10 * i +: 10] = 10'(clip(value));
      end
      beat_queue.push_back('{block, b == 0});
    end
  endtask

  // A 2x2 sub-block exists for (gx, gy) exactly when both have one parity and
  // |gx| + |gy| <= 2046, since gx + gy = 2 (p11 - p00) and gx - gy = 2 (p01 - p10).
  function automatic bit subblock(int gx, int gy, output int p00, output int p01,
                                  output int p10, output int p11);
    int sum_half, difference_half;
    p00 = 0;
    p01 = 0;
    p10 = 0;
    p11 = 0;
    if (((gx ^ gy) & 1) != 0)
      return 0;
    sum_half        = (gx + gy) / 2;
    difference_half = (gx - gy) / 2;
    if (sum_half > 1023 || sum_half < -1023 || difference_half > 1023 || difference_half < -1023)
      return 0;
    p00 = (sum_half >= 0 ? 0 : -sum_half)
          + int'($urandom_range(1023 - (sum_half >= 0 ? sum_half : -sum_half)));
    p11 = p00 + sum_half;
    p10 = (difference_half >= 0 ? 0 : -difference_half)
          + int'($urandom_range(1023 - (difference_half >= 0 ? difference_half : -difference_half)));
    p01 = p10 + difference_half;
    return 1;
  endfunction

  // Loop bounds held in variables keep the simulator from unrolling the
  // crafted-point loops, which would inflate the build many times over.
  int sign_cases  = 4;
  int offset_span = 2;

  int crafted_gx [$];
  int crafted_gy [$];

  task automatic add_crafted(int ax, int ay);
    int p00, p01, p10, p11;
    if (ax < 0 || ay < 0)
      return;
    for (int signs = 0; signs < sign_cases; signs++) begin
      int gx = signs[0] ? -ax : ax;
      int gy = signs[1] ? -ay : ay;
      if (subblock(gx, gy, p00, p01, p10, p11)) begin
        crafted_gx.push_back(gx);
        crafted_gy.push_back(gy);
      end
    end
  endtask

  // Boundary lines of the slope and side tests, as ax : ay
  int line_ax [9] = '{8, 8, 4, 3, 1, 4, 2, 1, 1};
  int line_ay [9] = '{1, 3, 3, 4, 4, 1, 1, 1, 2};
  int scales  [29] = '{1, 2, 3, 4, 5, 7, 8, 13, 21, 34, 55, 89, 100, 127, 128, 200, 227, 255, 256,
                      300, 341, 409, 511, 512, 681, 682, 1000, 1022, 1023};

  task automatic build_crafted();
    for (int gx = -40; gx <= 40; gx++)
      for (int gy = -40; gy <= 40; gy++)
        if (((gx ^ gy) & 1) == 0) begin
          crafted_gx.push_back(gx);
          crafted_gy.push_back(gy);
        end
    foreach (line_ax[l])
      foreach (scales[s])
        for (int dx = -offset_span; dx <= offset_span; dx++)
          for (int dy = -offset_span; dy <= offset_span; dy++)
            add_crafted(line_ax[l] * scales[s] + dx, line_ay[l] * scales[s] + dy);
    add_crafted(2046, 0);
    add_crafted(0, 2046);
    add_crafted(1023, 1023);
    add_crafted(1024, 1022);
    add_crafted(1022, 1024);
    add_crafted(2044, 2);
    add_crafted(2, 2044);
    add_crafted(1, 2045);
    add_crafted(2045, 1);
    add_crafted(0, 0);
  endtask

  // Every (gx, gy) that a 2x2 sub-block can produce
  task automatic build_exhaustive();
    for (int gx = -2046; gx <= 2046; gx++) begin
      int span = 2046 - (gx < 0 ? -gx : gx);
      for (int gy = -span; gy <= span; gy += 2) begin
        crafted_gx.push_back(gx);
        crafted_gy.push_back(gy);
      end
    end
  endtask

  int crafted_next = 0;

  task automatic generate_crafted();
    logic [159:0] block;
    int           p00, p01, p10, p11;
    for (int b = 0; b < 256; b++) begin
      block = {5{$urandom()}};
      for (int p = 0; p < 4; p++)
        if (crafted_next < crafted_gx.size()) begin
          int r = 2 * (p / 2);
          int c = 2 * (p % 2);
          void'(subblock(crafted_gx[crafted_next], crafted_gy[crafted_next], p00, p01, p10, p11));
          block[10 * (4 * r + c)           +: 10] = 10'(p00);
          block[10 * (4 * r + c + 1)       +: 10] = 10'(p01);
          block[10 * (4 * (r + 1) + c)     +: 10] = 10'(p10);
          block[10 * (4 * (r + 1) + c + 1) +: 10] = 10'(p11);
          crafted_next++;
        end
      beat_queue.push_back('{block, b == 0});
    end
  endtask

  // The CTUs are planned by the sequence and expanded into beats in one place
  typedef struct {
    int kind;
    int beats;
  } plan_t;

  localparam int Crafted  = 3;
  localparam int Untagged = 4;

  plan_t plan_queue [$];
  plan_t plan_next;

  function automatic void plan(int kind, int beats);
    plan_queue.push_back('{kind, beats});
  endfunction

  always @(negedge clk) begin
    while (plan_queue.size() != 0) begin
      plan_next = plan_queue.pop_front();
      case (plan_next.kind)
        Crafted:  generate_crafted();
        Untagged: generate_untagged(plan_next.beats);
        default:  generate_random(plan_next.kind, plan_next.beats);
      endcase
    end
  end

  // Coverage of the crafted points: quadrant and class, and exact ties
  int class_hits [4][6];
  int side_hits  [2];
  int tie_hits   [11];

  function automatic void cover_point(int gx, int gy);
    int ax, ay, quadrant;
    int p00, p01, p10, p11;
    logic [15:0] point;
    ax       = gx < 0 ? -gx : gx;
    ay       = gy < 0 ? -gy : gy;
    quadrant = (gx >= 0 && gy <= 0) ? 0 : (gx < 0 && gy <= 0) ? 1 : (gx < 0) ? 2 : 3;
    class_hits[quadrant][slope_class(ax, ay)]++;
    if (8 * ay == ax && ay != 0)     tie_hits[0]++;
    if (8 * ay == 3 * ax && ay != 0) tie_hits[1]++;
    if (4 * ay == 3 * ax && ay != 0) tie_hits[2]++;
    if (3 * ay == 4 * ax && ax != 0) tie_hits[3]++;
    if (ay == 4 * ax && ax != 0)     tie_hits[4]++;
    if (ax == 4 * ay && ay != 0)     tie_hits[5]++;
    if (ax == 2 * ay && ay != 0)     tie_hits[6]++;
    if (ax == ay && ax != 0)         tie_hits[7]++;
    if (2 * ax == ay && ax != 0)     tie_hits[8]++;
    if (ay == 0)                     tie_hits[9]++;
    if (ax == 0)                     tie_hits[10]++;
    void'(subblock(gx, gy, p00, p01, p10, p11));
    point = reference_point(p00, p01, p10, p11);
    side_hits[point[10]]++;
  endfunction

  // ---------------------------------------------------------------------------
  // Framing model and expected writes
  // ---------------------------------------------------------------------------

  typedef struct {
    int           cycle;
    logic         slot;
    int           block;
    logic [159:0] data;
  } source_write_t;

  typedef struct {
    int          cycle;
    logic        slot;
    int          block;
    logic [63:0] word;
  } gradient_write_t;

  typedef struct {
    int   cycle;
    logic slot;
  } done_t;

  source_write_t   source_expect   [$];
  gradient_write_t gradient_expect [$];
  done_t           done_expect     [$];
  int              error_expect    [$];

  logic         model_fill   = 0;
  int           model_beat   = 0;
  logic [159:0] model_image   [2][256];
  logic [159:0] complete_image [2][256];
  int           ctus_done     = 0;
  int           frame_errors  = 0;
  int           discarded     = 0;

  function automatic void model_accept(logic [159:0] data, logic tag);
    if (model_beat == 0 && !tag) begin
      discarded++;
      return;
    end
    if (tag) begin
      if (model_beat != 0)
        error_expect.push_back(cycle + 2);
      model_beat   = 0;
    end
    source_expect.push_back('{cycle + 2, model_fill, model_beat, data});
    gradient_expect.push_back('{cycle + 5, model_fill, model_beat, reference_word(data)});
    model_image[model_fill][model_beat] = data;
    model_beat++;
    if (model_beat == 256) begin
      done_expect.push_back('{cycle + 5, model_fill});
      complete_image[model_fill] = model_image[model_fill];
      model_fill = ~model_fill;
      model_beat = 0;
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Memories, slots and monitor
  // ---------------------------------------------------------------------------

  logic [159:0] source_memory   [2][256];
  logic [63:0]  gradient_memory [2][256];

  always @(posedge clk) begin
    if (src_we)
      source_memory[src_wslot][src_waddr] <= src_wdata;
    if (grad_we)
      gradient_memory[grad_wslot][grad_waddr] <= grad_wdata;
  end

  source_write_t   source_event;
  gradient_write_t gradient_event;
  done_t           done_event;

  bit slot_full     [2];
  int release_due   [2] = '{-1, -1};
  int release_min   = 0;
  int release_max   = 0;
  bit check_slot    = 0;
  bit check_request = 0;
  bit pending_seen  = 0;
  bit active_seen   = 0;

  always @(posedge clk) begin
    if (!rst_n) begin
      if (src_ready)
        fail("src_ready high in reset");
      source_expect.delete();
      gradient_expect.delete();
      done_expect.delete();
      error_expect.delete();
      model_fill     = 0;
      model_beat     = 0;
      slot_full      = '{0, 0};
      release_due    = '{-1, -1};
      slot_release  <= 1'b0;
    end else begin
      if (src_valid && src_ready) begin
        if (pending_seen && model_beat == 0)
          fail("beat accepted while BIST start pending and no CTU in progress");
        if (active_seen)
          fail("beat accepted while BIST active");
        model_accept(src_data, src_tag);
      end

      if (slot_release)
        slot_full[slot_release_id] = 0;

      if (src_we) begin
        if (slot_full[src_wslot])
          fail("source write to a full slot");
        if (source_expect.size() == 0)
          fail($sformatf("unexpected source write slot %0d block %0d", src_wslot, src_waddr));
        else begin
          source_event = source_expect.pop_front();
          if (source_event.cycle != cycle || source_event.slot != src_wslot
              || source_event.block != int'(src_waddr) || source_event.data != src_wdata)
            fail($sformatf("source write slot %0d block %0d, expected slot %0d block %0d at cycle %0d",
                           src_wslot, src_waddr, source_event.slot, source_event.block, source_event.cycle));
        end
      end else if (source_expect.size() != 0 && source_expect[0].cycle <= cycle)
        fail("missing source write");

      if (grad_we) begin
        if (slot_full[grad_wslot])
          fail("gradient write to a full slot");
        if (gradient_expect.size() == 0)
          fail("unexpected gradient write");
        else begin
          gradient_event = gradient_expect.pop_front();
          if (gradient_event.cycle != cycle || gradient_event.slot != grad_wslot
              || gradient_event.block != int'(grad_waddr))
            fail($sformatf("gradient write slot %0d block %0d, expected slot %0d block %0d at cycle %0d",
                           grad_wslot, grad_waddr, gradient_event.slot, gradient_event.block,
                           gradient_event.cycle));
          else if (gradient_event.word != grad_wdata)
            fail($sformatf("gradient word block %0d: %016h, expected %016h", gradient_event.block,
                           grad_wdata, gradient_event.word));
        end
      end else if (gradient_expect.size() != 0 && gradient_expect[0].cycle <= cycle)
        fail("missing gradient write");

      if (ctu_done) begin
        if (done_expect.size() == 0)
          fail("unexpected ctu_done");
        else begin
          done_event = done_expect.pop_front();
          if (done_event.cycle != cycle || done_event.slot != ctu_done_slot)
            fail($sformatf("ctu_done slot %0d, expected slot %0d at cycle %0d", ctu_done_slot,
                           done_event.slot, done_event.cycle));
        end
        slot_full[ctu_done_slot] = 1;
        release_due[ctu_done_slot] = cycle + 1 + $urandom_range(release_max, release_min);
        check_slot    = ctu_done_slot;
        check_request = 1;
        ctus_done++;
      end else if (done_expect.size() != 0 && done_expect[0].cycle <= cycle)
        fail("missing ctu_done");

      if (err_src_frame) begin
        if (error_expect.size() == 0 || error_expect[0] != cycle)
          fail("unexpected err_src_frame");
        else
          void'(error_expect.pop_front());
        frame_errors++;
      end else if (error_expect.size() != 0 && error_expect[0] <= cycle)
        fail("missing err_src_frame");

      if (!ctu_partial && (src_ready || src_we || grad_we || model_beat != 0))
        fail("ctu_partial low while a CTU is in progress");

      if (release_due[0] >= 0 && release_due[0] <= cycle) begin
        slot_release    <= 1'b1;
        slot_release_id <= 1'b0;
        release_due[0]   = -1;
      end else if (release_due[1] >= 0 && release_due[1] <= cycle) begin
        slot_release    <= 1'b1;
        slot_release_id <= 1'b1;
        release_due[1]   = -1;
      end else
        slot_release <= 1'b0;
    end

    pending_seen = bist_pending;
    active_seen  = bist_active;
    cycle++;
    if (cycle > watchdog) begin
      fail("watchdog");
      $display("INGEST FAIL");
      $finish;
    end
  end

  // Slot contents once the CTU is done, after the last write has landed
  always @(negedge clk) begin
    if (check_request) begin
      check_request = 0;
      for (int b = 0; b < 256; b++) begin
        if (source_memory[check_slot][b] != complete_image[check_slot][b])
          fail($sformatf("source slot %0d block %0d differs", check_slot, b));
        if (gradient_memory[check_slot][b] != reference_word(complete_image[check_slot][b]))
          fail($sformatf("gradient slot %0d block %0d differs", check_slot, b));
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------

  task automatic wait_idle();
    wait (plan_queue.size() == 0 && beat_queue.size() == 0);
    repeat (8) @(posedge clk);
    wait (source_expect.size() == 0 && gradient_expect.size() == 0 && done_expect.size() == 0);
    repeat (4) @(posedge clk);
  endtask

  task automatic core_reset(int cycles);
    @(posedge clk);
    #(Period * 0.3);
    rst_n = 1'b0;
    #0.01;
    if (src_ready !== 1'b0)
      fail("src_ready did not fall with the reset");
    repeat (cycles) @(posedge clk);
    #1;
    rst_n = 1'b1;
  endtask

  task automatic wait_model_beat(int beat);
    do @(negedge clk); while (model_beat != beat);
  endtask

  int ctus_sent    = 0;
  int seed         = 1;

  initial begin
    if ($value$plusargs("seed=%d", seed))
      $display("seed %0d", seed);
    void'($urandom(seed));
    build_crafted();
    build_exhaustive();
    foreach (crafted_gx[i])
      cover_point(crafted_gx[i], crafted_gy[i]);

    repeat (3) @(posedge clk);
    #1;
    rst_n = 1'b1;

    // Random CTUs with slow slot release
    valid_percent = 60;
    release_max   = 500;
    for (int i = 0; i < 8; i++)
      plan(i % 3, 256);
    ctus_sent += 8;
    wait_idle();

    // Full rate against slots that are released late
    valid_percent = 100;
    release_min   = 600;
    release_max   = 900;
    for (int i = 0; i < 5; i++)
      plan(i % 3, 256);
    ctus_sent += 5;
    wait (src_valid);
    count_stalls = 1;
    wait (plan_queue.size() == 0 && beat_queue.size() == 0);
    count_stalls = 0;
    if (stall_cycles < 300)
      fail($sformatf("only %0d stall cycles against late slot release", stall_cycles));
    stall_cycles = 0;
    release_min  = 0;
    wait_idle();

    // Crafted gradients
    valid_percent = 90;
    release_max   = 20;
    for (int i = 0; i < (crafted_gx.size() + 1023) / 1024; i++) begin
      plan(Crafted, 256);
      ctus_sent++;
    end
    wait_idle();

    // Full rate with prompt release
    valid_percent = 100;
    release_max   = 0;
    for (int i = 0; i < 6; i++)
      plan(i % 3, 256);
    ctus_sent += 6;
    wait (src_valid);
    count_stalls = 1;
    wait (beat_queue.size() == 0);
    count_stalls = 0;
    if (stall_cycles != 0)
      fail($sformatf("%0d stall cycles at full rate", stall_cycles));
    wait_idle();

    // Restart in mid-CTU
    valid_percent = 80;
    release_max   = 50;
    plan(0, 100);
    plan(2, 256);
    plan(1, 1);
    plan(0, 255);
    plan(2, 256);
    plan(0, 255);
    plan(1, 256);
    ctus_sent += 3;
    wait_idle();
    if (frame_errors != 4)
      fail($sformatf("%0d frame errors, expected 4", frame_errors));

    // Core reset in mid-CTU; the sender goes on with the rest of the CTU
    valid_percent = 90;
    release_max   = 100;
    plan(2, 256);
    plan(0, 256);
    plan(1, 256);
    ctus_sent += 1;
    wait_model_beat(77);
    wait_model_beat(200);
    wait_model_beat(77);
    core_reset(3);
    plan(0, 256);
    ctus_sent += 2;
    wait_idle();

    // Core reset with the pipeline full and garbage before the next tag
    valid_percent = 100;
    plan(2, 256);
    wait_model_beat(254);
    @(negedge clk);
    core_reset(1);
    plan(Untagged, 40);
    plan(1, 256);
    plan(0, 256);
    ctus_sent += 2;
    wait_idle();

    // BIST start pending in mid-CTU, then active
    valid_percent = 100;
    release_max   = 60;
    for (int i = 0; i < 4; i++)
      plan(i % 3, 256);
    ctus_sent += 4;
    wait_model_beat(100);
    bist_pending = 1'b1;
    wait (!ctu_partial);
    repeat (30) @(posedge clk);
    if (ctu_partial)
      fail("ctu_partial rose while BIST start pending");
    @(negedge clk);
    bist_pending = 1'b0;
    bist_active  = 1'b1;
    repeat (100) @(negedge clk);
    bist_active = 1'b0;
    wait_idle();

    // BIST start pending at a CTU boundary
    for (int i = 0; i < 3; i++)
      plan(i % 3, 256);
    ctus_sent += 3;
    wait_model_beat(255);
    wait_model_beat(0);
    bist_pending = 1'b1;
    wait (!ctu_partial);
    repeat (30) @(posedge clk);
    @(negedge clk);
    bist_pending = 1'b0;
    wait_idle();

    repeat (20) @(posedge clk);
    if (error_expect.size() != 0)
      fail("err_src_frame outstanding");
    if (ctus_done != ctus_sent)
      fail($sformatf("%0d CTUs done, expected %0d", ctus_done, ctus_sent));

    $display("CTUs %0d, crafted points %0d, frame errors %0d, discarded beats %0d, cycles %0d",
             ctus_done, crafted_gx.size(), frame_errors, discarded, cycle);
    for (int q = 0; q < 4; q++)
      $display("quadrant %0d class hits %0d %0d %0d %0d %0d %0d", q, class_hits[q][0], class_hits[q][1],
               class_hits[q][2], class_hits[q][3], class_hits[q][4], class_hits[q][5]);
    $display("side hits %0d %0d", side_hits[0], side_hits[1]);
    $display("tie hits %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d", tie_hits[0], tie_hits[1], tie_hits[2],
             tie_hits[3], tie_hits[4], tie_hits[5], tie_hits[6], tie_hits[7], tie_hits[8], tie_hits[9],
             tie_hits[10]);
    for (int q = 0; q < 4; q++)
      for (int k = 0; k < 6; k++)
        if (class_hits[q][k] == 0)
          fail($sformatf("quadrant %0d class %0d not covered", q, k));
    foreach (tie_hits[t])
      if (tie_hits[t] == 0)
        fail($sformatf("tie %0d not covered", t));

    if (errors == 0)
      $display("INGEST PASS");
    else
      $display("INGEST FAIL (%0d errors)", errors);
    $finish;
  end

endmodule
