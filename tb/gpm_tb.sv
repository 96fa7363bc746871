// =============================================================================
// gpm_tb.sv : self-checking top-level testbench of the preselector
// =============================================================================
`timescale 1ns/1ps

module gpm_tb;

  localparam logic [3:0] NODE_ID  = 4'h5;
  localparam int         MAX_SRC  = 8192;
  localparam int         MAX_CU   = 2048;
  localparam int         MAX_PRED = 32768;
  localparam int         MAX_RES  = 8 * MAX_CU;
  localparam longint     FOREVER  = 64'h7fff_ffff_ffff;

  localparam logic [3:0] REG_ID           = 4'd0;
  localparam logic [3:0] REG_CONTROL      = 4'd1;
  localparam logic [3:0] REG_MBIST_STATUS = 4'd2;
  localparam logic [3:0] REG_FAILMAP      = 4'd3;
  localparam logic [3:0] REG_ERROR        = 4'd4;
  localparam logic [3:0] REG_RING_STATUS  = 4'd8;

  localparam logic [31:0] ID_VALUE = 32'h4750_4D01;

  // ===========================================================================
  // Options, clocks and resets
  // ===========================================================================

  string  test_name;
  string  set_name;
  string  fault_name;
  real    period_ns;
  int     seed;
  int     errors;
  bit     monitor_core_reset;

  logic   clk_core;
  logic   clk_ring;
  logic   core_strobe;
  logic   ring_strobe;
  logic   rst_core_n;
  logic   rst_ring_n;
  int     core_period_ps;
  int     core_high_ps;
  int     core_drive_ps;
  int     core_sample_ps;
  longint core_cycle;

  // Inputs change core_drive_ps after a rising edge and outputs are sampled
  // core_sample_ps before the next one, so no check races a clock edge.
  task automatic core_clock();
    #1.0;
    forever begin
      clk_core = 1'b1;
      #(core_drive_ps / 1000.0);
      core_strobe = 1'b0;
      #((core_high_ps - core_drive_ps) / 1000.0);
      clk_core = 1'b0;
      #((core_period_ps - core_high_ps - core_sample_ps) / 1000.0);
      core_strobe = 1'b1;
      #(core_sample_ps / 1000.0);
    end
  endtask

  // Odd phase so that ring edges drift across the core edges. While
  // ring_hold is set the clock stays low, which stretches one ring cycle.
  bit ring_hold;

  task automatic ring_clock();
    #3.217;
    forever begin
      if (ring_hold)
        wait (!ring_hold);
      clk_ring = 1'b1;
      #1.0;
      ring_strobe = 1'b0;
      #4.0;
      clk_ring = 1'b0;
      #4.5;
      ring_strobe = 1'b1;
      #0.5;
    end
  endtask

  always @(posedge clk_core)
    core_cycle++;

  // ===========================================================================
  // Device under test
  // ===========================================================================

  logic         src_valid;
  logic         src_ready;
  logic [159:0] src_data;
  logic         src_tag;
  logic         cu_valid;
  logic         cu_ready;
  logic [23:0]  cu_data;
  logic         pred_valid;
  logic         pred_ready;
  logic [159:0] pred_data;
  logic [8:0]   pred_tag;
  logic         test_mode;
  logic         res_valid;
  logic         res_ready;
  logic [63:0]  res_data;
  logic         ring_in_valid;
  logic         ring_in_ready;
  logic [7:0]   ring_in_data;
  logic         ring_out_valid;
  logic         ring_out_ready;
  logic [7:0]   ring_out_data;
  logic [15:0]  scan_out;

  gpm_preselector dut (
    .clk_core       (clk_core),
    .clk_ring       (clk_ring),
    .rst_core_n     (rst_core_n),
    .rst_ring_n     (rst_ring_n),
    .src_valid      (src_valid),
    .src_ready      (src_ready),
    .src_data       (src_data),
    .src_tag        (src_tag),
    .cu_valid       (cu_valid),
    .cu_ready       (cu_ready),
    .cu_data        (cu_data),
    .pred_valid     (pred_valid),
    .pred_ready     (pred_ready),
    .pred_data      (pred_data),
    .pred_tag       (pred_tag),
    .res_valid      (res_valid),
    .res_ready      (res_ready),
    .res_data       (res_data),
    .ring_in_valid  (ring_in_valid),
    .ring_in_ready  (ring_in_ready),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_ready (ring_out_ready),
    .ring_out_data  (ring_out_data),
    .ring_node_id   (NODE_ID),
    .scan_en        (1'b0),
    .test_mode      (test_mode),
    .scan_in        (16'h0000),
    .scan_out       (scan_out)
  );

  gpm_ring_master ring (
    .clk_ring       (clk_ring),
    .ring_strobe    (ring_strobe),
    .rst_ring_n     (rst_ring_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_ready  (ring_in_ready),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_ready (ring_out_ready),
    .ring_out_data  (ring_out_data)
  );

  // ===========================================================================
  // Common helpers
  // ===========================================================================

  logic [31:0] random_state;

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic bit chance(input int percent);
    return percent > 0 && (next_random() % 100) < percent;
  endfunction

  task automatic fail(input string message);
    errors++;
    if (errors <= 40 && !finished)
      $display("%t  FAIL  %s", $realtime, message);
  endtask

  task automatic core_wait(input longint cycles);
    repeat (cycles) @(negedge core_strobe);
  endtask

  task automatic ring_wait(input int cycles);
    repeat (cycles) @(negedge ring_strobe);
  endtask

  function automatic int round_cycles(input realtime span);
    return $rtoi(span / period_ns + 0.5);
  endfunction

  function automatic bit cu_legal(input logic [23:0] request);
    int width;
    int height;

    width  = 4 * (int'(request[11:8]) + 1);
    height = 4 * (int'(request[15:12]) + 1);
    if (!(width inside {8, 16, 32, 64}) || !(height inside {8, 16, 32, 64}))
      return 0;
    if ((width == 8 && height == 64) || (width == 64 && height == 8))
      return 0;
    return 4 * int'(request[3:0]) + width <= 64 && 4 * int'(request[7:4]) + height <= 64;
  endfunction

  // ===========================================================================
  // Vector sets
  // ===========================================================================

  logic [31:0]  set_counts[4];
  logic [163:0] set_src[MAX_SRC];
  logic [23:0]  set_cu[MAX_CU];
  logic [171:0] set_pred[MAX_PRED];
  logic [63:0]  set_res[MAX_RES];
  int           n_src;
  int           n_cu;
  int           n_pred;
  int           n_res;
  int           n_ctu;
  int           cu_pred_first[MAX_CU + 1];
  int           ctu_cu_first[MAX_SRC / 256 + 2];
  bit           set_framed;

  task automatic load_set(input string name);
    string folder;
    int    ctu;
    int    pair;
    int    lasts;
    bit    legal;
    string framing;

    // A missing or short file leaves the all-ones fill in place, which no
    // line of a good file can hold.
    folder = {"tests/cases/", name, "/"};
    for (int index = 0; index < 4; index++)
      set_counts[index] = '0;
    $readmemh({folder, "counts.hex"}, set_counts);
    n_src  = set_counts[0];
    n_cu   = set_counts[1];
    n_pred = set_counts[2];
    n_res  = set_counts[3];
    if (n_src == 0 || n_src > MAX_SRC || n_src % 256 != 0 || n_cu == 0 || n_cu > MAX_CU ||
        n_pred > MAX_PRED || n_res != 8 * n_cu) begin
      fail($sformatf("vector set %s is missing or has unusable counts %0d %0d %0d %0d", folder, n_src, n_cu,
                     n_pred, n_res));
      finish();
    end
    set_src[0]          = '1;
    set_src[n_src - 1]  = '1;
    set_res[0]          = '1;
    set_res[n_res - 1]  = '1;
    if (n_pred > 0) begin
      set_pred[0]          = '1;
      set_pred[n_pred - 1] = '1;
    end
    $readmemh({folder, "src.hex"}, set_src, 0, n_src - 1);
    $readmemh({folder, "cu.hex"}, set_cu, 0, n_cu - 1);
    if (n_pred > 0)
      $readmemh({folder, "pred.hex"}, set_pred, 0, n_pred - 1);
    $readmemh({folder, "res.hex"}, set_res, 0, n_res - 1);
    if (set_src[0][163:161] != 0 || set_src[n_src - 1][163:161] != 0 || set_res[0][31:18] != 0 ||
        set_res[n_res - 1][31:18] != 0 || (n_pred > 0 && (set_pred[0][171:169] != 0 ||
        set_pred[n_pred - 1][171:169] != 0))) begin
      fail($sformatf("vector set %s has a missing or short file", folder));
      finish();
    end
    n_ctu = n_src / 256;

    // Source framing
    for (int beat = 0; beat < n_src; beat++)
      if (set_src[beat][163:160] != ((beat % 256 == 0) ? 4'd1 : 4'd0))
        fail($sformatf("set %s: source beat %0d has tag %0h", name, beat, set_src[beat][163:160]));

    // Pair and CTU boundaries
    ctu   = 0;
    pair  = 0;
    lasts = 0;
    ctu_cu_first[0] = 0;
    cu_pred_first[0] = 0;
    for (int beat = 0; beat < n_pred && pair < n_cu; beat++) begin
      if (set_pred[beat][161]) begin
        lasts++;
        if (lasts == 2) begin
          lasts = 0;
          pair++;
          cu_pred_first[pair] = beat + 1;
        end
      end
    end
    set_framed = pair == n_cu && cu_pred_first[n_cu] == n_pred;
    for (int index = 0; index < n_cu; index++) begin
      if (set_cu[index][16]) begin
        ctu++;
        if (ctu <= n_ctu)
          ctu_cu_first[ctu] = index + 1;
      end
    end
    if (ctu != n_ctu)
      set_framed = 0;

    // Result fields that follow from the request alone
    for (int index = 0; index < n_cu; index++) begin
      legal = cu_legal(set_cu[index]);
      for (int beat = 0; beat < 8; beat++) begin
        logic [63:0] result;

        result = set_res[8 * index + beat];
        if (result[6:0] != set_cu[index][23:17] || result[8:7] != beat / 2 || result[15] != beat % 2 ||
            result[17] != (beat == 7) || result[31:18] != 0 || result[16] != set_res[8 * index][16] ||
            (!legal && (!result[16] || result[14:9] != 0 || result[63:32] != 0)))
          fail($sformatf("set %s: result %0d of request %0d (%06h) is %016h, against the result format", name,
                         beat, index, set_cu[index], result));
      end
    end
    framing = set_framed ? "framed" : "not framed";
    $display("set %s: %0d CTUs, %0d requests, %0d prediction beats, pairs %s by their tags", name, n_ctu,
             n_cu, n_pred, framing);
  endtask

  // ===========================================================================
  // Stream senders
  // ===========================================================================

  // Source
  logic [163:0] src_queue[$];
  int           src_pause;
  longint       src_accepted;
  longint       src_stop_at;
  realtime      src_tag_time[$];
  bit           src_take;

  always begin
    @(posedge core_strobe);
    src_take = src_valid && src_ready;
    @(negedge core_strobe);
    if (src_take) begin
      if (src_tag)
        src_tag_time.push_back($realtime);
      void'(src_queue.pop_front());
      src_accepted++;
    end
    if (src_queue.size() != 0 && src_accepted < src_stop_at && (src_valid || !chance(src_pause))) begin
      src_valid = 1'b1;
      src_tag   = src_queue[0][160];
      src_data  = src_queue[0][159:0];
    end else
      src_valid = 1'b0;
  end

  // CU requests
  logic [23:0]  cu_queue[$];
  int           cu_pause;
  longint       cu_accepted;
  longint       cu_stop_at;
  realtime      cu_accept_time[$];
  bit           cu_take;

  always begin
    @(posedge core_strobe);
    cu_take = cu_valid && cu_ready;
    @(negedge core_strobe);
    if (cu_take) begin
      cu_accept_time.push_back($realtime);
      void'(cu_queue.pop_front());
      cu_accepted++;
    end
    if (cu_queue.size() != 0 && cu_accepted < cu_stop_at && (cu_valid || !chance(cu_pause))) begin
      cu_valid = 1'b1;
      cu_data  = cu_queue[0];
    end else
      cu_valid = 1'b0;
  end

  // Prediction beats
  logic [171:0] pred_queue[$];
  int           pred_pause;
  bit           pred_take;

  always begin
    @(posedge core_strobe);
    pred_take = pred_valid && pred_ready;
    @(negedge core_strobe);
    if (pred_take) begin
      void'(pred_queue.pop_front());
    end
    if (pred_queue.size() != 0 && (pred_valid || !chance(pred_pause))) begin
      pred_valid = 1'b1;
      pred_tag   = pred_queue[0][168:160];
      pred_data  = pred_queue[0][159:0];
    end else
      pred_valid = 1'b0;
  end

  // ===========================================================================
  // Result checker
  // ===========================================================================

  // Marks of an expected beat
  localparam int MARK_CTU_END = 0;
  localparam int MARK_CU64    = 1;

  logic [63:0]  res_expected[$];
  logic [1:0]   res_mark[$];
  logic [63:0]  res_care[$];
  int           res_stall;
  longint       res_taken;
  longint       res_stop_at;
  logic [63:0]  res_seen[$];
  longint       ctu_end_cycle[$];
  longint       cu64_end_cycle[$];
  bit           res_take;
  bit           res_held;
  logic [63:0]  res_held_data;
  logic [63:0]  res_sampled;
  int           res_reset_epoch;
  int           core_reset_epoch;

  function automatic string result_fields(input logic [63:0] result);
    return $sformatf("%016h (id %02h rank %0d mode %0d order %0d error %0d last %0d cost %0d)", result,
                     result[6:0], result[8:7], result[14:9], result[15], result[16], result[17], result[63:32]);
  endfunction

  always begin
    @(posedge core_strobe);
    res_take    = res_valid && res_ready;
    res_sampled = res_data;
    if (res_held && res_reset_epoch == core_reset_epoch && (!res_valid || res_data !== res_held_data))
      fail($sformatf("result beat %0d withdrawn or changed while res_ready was low: %016h became %0b/%016h",
                     res_taken, res_held_data, res_valid, res_data));
    res_held        = res_valid && !res_ready;
    res_held_data   = res_data;
    res_reset_epoch = core_reset_epoch;

    @(negedge core_strobe);
    if (res_take && monitor_core_reset) begin
      if (res_expected.size() == 0)
        fail($sformatf("unexpected result beat %s", result_fields(res_sampled)));
      else begin
        logic [63:0] expected;
        logic [1:0]  mark;
        logic [63:0] care;

        expected = res_expected.pop_front();
        mark     = res_mark.pop_front();
        care     = res_care.pop_front();
        res_seen.push_back(res_sampled);
        if ((res_sampled & care) !== (expected & care))
          fail($sformatf("result beat %0d: expected %s, seen %s", res_taken, result_fields(expected),
                         result_fields(res_sampled)));
        if (mark[MARK_CTU_END])
          ctu_end_cycle.push_back(core_cycle);
        if (mark[MARK_CU64])
          cu64_end_cycle.push_back(core_cycle);
      end
      res_taken++;
    end
    res_ready = monitor_core_reset && res_taken < res_stop_at && !chance(res_stall);
  end

  // ===========================================================================
  // Core reset monitor
  // ===========================================================================

  int core_edges_since_release;

  always @(negedge rst_core_n) begin
    core_reset_epoch++;
    #0.001;
    if (monitor_core_reset && (src_ready || cu_ready || pred_ready || res_valid))
      fail($sformatf("src_ready %0b cu_ready %0b pred_ready %0b res_valid %0b just after rst_core_n fell",
                     src_ready, cu_ready, pred_ready, res_valid));
  end

  always @(posedge rst_core_n)
    core_edges_since_release = 0;

  always @(posedge clk_core)
    if (core_edges_since_release < 1000)
      core_edges_since_release++;

  always @(posedge core_strobe)
    if (monitor_core_reset && (!rst_core_n || (core_edges_since_release < 2 && !test_mode)) &&
        (src_ready || cu_ready || pred_ready || res_valid))
      fail($sformatf("src_ready %0b cu_ready %0b pred_ready %0b res_valid %0b %s", src_ready, cu_ready,
                     pred_ready, res_valid, rst_core_n ? $sformatf("at edge %0d after rst_core_n rose",
                     core_edges_since_release + 1) : "while rst_core_n is low"));

  // ===========================================================================
  // Stream control
  // ===========================================================================

  logic [2:0] expected_error;

  function automatic void expect_result(input logic [63:0] result, input logic [1:0] mark,
                                        input logic [63:0] care);
    res_expected.push_back(result);
    res_mark.push_back(mark);
    res_care.push_back(care);
  endfunction

  function automatic logic [1:0] result_mark(input int index, input int beat);
    logic [23:0] request;

    request = set_cu[index];
    if (beat != 7)
      return 2'b00;
    return {request[15:8] == 8'hff && cu_legal(request), request[16]};
  endfunction

  function automatic void push_request(input int index);
    cu_queue.push_back(set_cu[index]);
    for (int beat = 0; beat < 8; beat++)
      expect_result(set_res[8 * index + beat], result_mark(index, beat), '1);
    if (!cu_legal(set_cu[index]))
      expected_error[0] = 1'b1;
    else if (set_res[8 * index][16])
      expected_error[1] = 1'b1;
  endfunction

  function automatic void push_set();
    for (int beat = 0; beat < n_src; beat++)
      src_queue.push_back(set_src[beat]);
    for (int index = 0; index < n_cu; index++)
      push_request(index);
    for (int beat = 0; beat < n_pred; beat++)
      pred_queue.push_back(set_pred[beat]);
  endfunction

  // CTUs first to first + count - 1 with their requests and pairs
  task automatic push_ctus(input int first, input int count);
    if (!set_framed || first + count > n_ctu) begin
      fail($sformatf("set %s cannot be cut into CTUs %0d to %0d", set_name, first, first + count - 1));
      finish();
    end
    for (int beat = 256 * first; beat < 256 * (first + count); beat++)
      src_queue.push_back(set_src[beat]);
    for (int index = ctu_cu_first[first]; index < ctu_cu_first[first + count]; index++) begin
      push_request(index);
      for (int beat = cu_pred_first[index]; beat < cu_pred_first[index + 1]; beat++)
        pred_queue.push_back(set_pred[beat]);
    end
  endtask

  function automatic bit streams_idle();
    return src_queue.size() == 0 && cu_queue.size() == 0 && pred_queue.size() == 0 && res_expected.size() == 0;
  endfunction

  task automatic wait_streams(input longint limit);
    longint start;

    start = core_cycle;
    while (!streams_idle() && core_cycle - start < limit)
      core_wait(1);
    if (!streams_idle()) begin
      fail($sformatf("streams stuck after %0d cycles: %0d source beats, %0d requests, %0d prediction beats, %0d results left (%0d results taken)",
                     limit, src_queue.size(), cu_queue.size(), pred_queue.size(), res_expected.size(), res_taken));
      finish();
    end
  endtask

  task automatic set_pauses(input int percent, input int stall);
    src_pause  = percent;
    cu_pause   = percent;
    pred_pause = percent;
    res_stall  = stall;
  endtask

  // ===========================================================================
  // Register access
  // ===========================================================================

  task automatic reg_access(input bit write, input logic [3:0] address, input logic [31:0] write_data,
                            output logic [31:0] read_data, output bit err);
    bit aborted;

    ring.access({4'h0, NODE_ID}, write, address, write_data, read_data, err, aborted);
    if (aborted)
      fail($sformatf("%s of register %0d was cut off", write ? "write" : "read", address));
  endtask

  task automatic reg_read(input logic [3:0] address, output logic [31:0] data);
    bit err;

    reg_access(0, address, 32'h0, data, err);
    if (err)
      fail($sformatf("read of register %0d answered with err", address));
  endtask

  task automatic reg_expect(input logic [3:0] address, input logic [31:0] expected, input string what);
    logic [31:0] data;

    reg_read(address, data);
    if (data !== expected)
      fail($sformatf("%s: register %0d reads %08h, expected %08h", what, address, data, expected));
  endtask

  task automatic reg_write(input logic [3:0] address, input logic [31:0] data);
    logic [31:0] echo;
    bit          err;

    reg_access(1, address, data, echo, err);
    if (err)
      fail($sformatf("write of register %0d answered with err", address));
  endtask

  task automatic reg_expect_err(input bit write, input logic [3:0] address);
    logic [31:0] data;
    bit          err;

    reg_access(write, address, 32'h1234_5678, data, err);
    if (!err)
      fail($sformatf("%s of register %0d answered without err", write ? "write" : "read", address));
  endtask

  task automatic check_error_register(input string what);
    reg_expect(REG_ERROR, {29'h0, expected_error}, what);
  endtask

  // ===========================================================================
  // Resets
  // ===========================================================================

  task automatic reset_all();
    rst_core_n = 1'b0;
    rst_ring_n = 1'b0;
    ring_wait(3);
    #2.3;
    rst_ring_n = 1'b1;
    #0.41;
    rst_core_n = 1'b1;
    core_wait(4);
    monitor_core_reset = 1;
    ring.monitor_reset = 1;
  endtask

  // Falls 100 ps before a rising edge, after the strobe that settles the
  // inputs, to catch a registered ready that would still complete a transfer.
  task automatic core_reset_fall();
    @(negedge core_strobe);
    #((core_period_ps - core_drive_ps - 100) / 1000.0);
    rst_core_n = 1'b0;
  endtask

  task automatic core_reset_rise();
    @(negedge core_strobe);
    #0.313;
    rst_core_n = 1'b1;
  endtask

  // Falls 0.7 ns before a ring edge, just ahead of the bench's sampling point
  task automatic ring_reset_fall();
    @(negedge ring_strobe);
    #8.3;
    rst_ring_n = 1'b0;
  endtask

  task automatic ring_reset_rise();
    @(negedge ring_strobe);
    #3.1;
    rst_ring_n = 1'b1;
  endtask

  // ===========================================================================
  // MBIST
  // ===========================================================================

  realtime bist_start_time;
  realtime bist_busy_seen;
  int      bist_cycles;

  task automatic bist_start();
    reg_write(REG_CONTROL, 32'h1);
    bist_start_time = ring.access_start_time;
  endtask

  // Polls until done; bist_busy_seen is the start of the last read that still
  // showed the session pending or running.
  task automatic bist_wait(output logic [31:0] status, input int limit_cycles);
    bist_busy_seen = bist_start_time;
    do begin
      reg_read(REG_MBIST_STATUS, status);
      if (status[1:0] != 2'b00)
        bist_busy_seen = ring.access_start_time;
      if (status[2] && status[1:0] != 2'b00)
        fail($sformatf("MBIST_STATUS %08h shows done with pending or busy", status));
    end while (!status[2] && round_cycles($realtime - bist_start_time) < limit_cycles);
    bist_cycles = round_cycles(ring.access_end_time - bist_start_time);
    if (!status[2])
      fail($sformatf("MBIST not done %0d cycles after its start", limit_cycles));
  endtask

  longint bist_running_results;

  task automatic bist_wait_running();
    logic [31:0] status;
    int          polls;

    polls = 0;
    do begin
      reg_read(REG_MBIST_STATUS, status);
      polls++;
    end while (!status[1] && polls < 200);
    bist_running_results = res_taken;
    if (!status[1])
      fail($sformatf("MBIST_STATUS %08h never showed busy", status));
  endtask

  task automatic bist_check_pass(input logic [31:0] status);
    logic [31:0] failmap;

    if (status[4:0] != 5'b01100 || status[12:8] != 0)
      fail($sformatf("MBIST_STATUS %08h after a clean run, expected done and pass", status));
    reg_read(REG_FAILMAP, failmap);
    if (failmap != 0)
      fail($sformatf("MBIST_FAILMAP %08h after a clean run", failmap));
  endtask

  // No session may start by itself: the status stays as it is for longer
  // than a whole March C- run.
  task automatic bist_expect_quiet(input logic [31:0] expected, input int cycles, input string what);
    longint start;

    start = core_cycle;
    while (core_cycle - start < cycles) begin
      reg_expect(REG_MBIST_STATUS, expected, what);
      core_wait(400);
    end
  endtask

  // ===========================================================================
  // Tests
  // ===========================================================================

  // Sustained stream of a whole set
  task automatic test_stream(input int pause, input int stall, input longint limit);
    load_set(set_name);
    reset_all();
    set_pauses(pause, stall);
    push_set();
    wait_streams(limit);
    check_error_register("sticky errors after the stream");
  endtask

  // Straight edges of the edges set, one per request in the order of the
  // set's own table: the mode of the drawn line must be ranked and cost 0 in
  // one order. The hard step (-1) has no gradient, so the tie rule ranks
  // modes 0 to 3.
  localparam int EDGE_MODES[10] = '{33, -1, 0, 50, 39, 10, 47, 25, 62, 61};

  task automatic check_edges();
    int  mode;
    bit  ranked;
    bit  zero_cost;

    if (n_cu != 10 || res_seen.size() != 80) begin
      fail($sformatf("edges set has %0d requests and %0d results seen, expected 10 and 80", n_cu, res_seen.size()));
      return;
    end
    for (int index = 0; index < 10; index++) begin
      ranked    = 0;
      zero_cost = 0;
      for (int beat = 0; beat < 8; beat++) begin
        mode = res_seen[8 * index + beat][14:9];
        if (EDGE_MODES[index] < 0 && mode != beat / 2)
          fail($sformatf("edge CU %0d without gradient ranks mode %0d at rank %0d", index, mode, beat / 2));
        if (mode == EDGE_MODES[index]) begin
          ranked = 1;
          if (res_seen[8 * index + beat][63:32] == 0)
            zero_cost = 1;
        end
      end
      if (EDGE_MODES[index] >= 0 && !ranked)
        fail($sformatf("edge CU %0d: mode %0d of its line is not ranked", index, EDGE_MODES[index]));
      else if (EDGE_MODES[index] >= 0 && !zero_cost)
        fail($sformatf("edge CU %0d: mode %0d of its line is ranked without a zero cost", index,
                       EDGE_MODES[index]));
    end
  endtask

  task automatic test_tagerr();
    test_stream(0, 0, 200000);
    if (expected_error != 3'b010)
      fail($sformatf("set %s should raise PRED_TAG alone, its results give %03b", set_name, expected_error));
    reg_write(REG_ERROR, 32'h0);
    check_error_register("ERROR after a write of 0");
    reg_write(REG_ERROR, 32'h2);
    expected_error = 3'b000;
    check_error_register("ERROR after clearing PRED_TAG");

    push_illegal();
    expected_error = 3'b001;
    wait_streams(5000);
    check_error_register("ERROR after an illegal request");
    reg_write(REG_ERROR, 32'h2);
    check_error_register("ERROR after clearing the other bit");
    reg_write(REG_ERROR, 32'h1);
    expected_error = 3'b000;
    check_error_register("ERROR after clearing ILLEGAL_CU");

    push_tag_faults();
    wait_streams(20000);
    check_error_register("ERROR after pairs with bad framing");
    reg_write(REG_ERROR, 32'h7);
    expected_error = 3'b000;

    // A core reset clears the sticky bits
    push_illegal();
    wait_streams(5000);
    core_reset_fall();
    core_wait(10);
    core_reset_rise();
    core_wait(10);
    check_error_register("ERROR after a core reset");
  endtask

  // The set's first CTU again with the framing of its pairs broken: the
  // candidates of the first CU end one and two beats early, and the last CU
  // has a wrong candidate bit and one beat too many. The second CU's pair
  // follows the short one without a gap and is compared in full. Costs
  // built on stale blocks are not compared.
  task automatic push_tag_faults();
    int          last_cu;
    int          first;
    int          blocks;
    logic [171:0] beat;

    last_cu = ctu_cu_first[1] - 1;
    if (!set_framed || last_cu < 1 || !cu_legal(set_cu[0]) || !cu_legal(set_cu[last_cu])) begin
      fail($sformatf("set %s has no CTU to break the framing in", set_name));
      return;
    end
    for (int index = 0; index < 256; index++)
      src_queue.push_back(set_src[index]);
    for (int index = 0; index <= last_cu; index++) begin
      cu_queue.push_back(set_cu[index]);
      first  = cu_pred_first[index];
      blocks = (cu_pred_first[index + 1] - first) / 2;
      for (int number = 0; number < 2 * blocks; number++) begin
        beat = set_pred[first + number];
        if (index == 0 && number == blocks - 2)
          beat[161] = 1'b1;
        if (index == 0 && number == 2 * blocks - 3)
          beat[161] = 1'b1;
        if (index == 0 && (number == blocks - 1 || number >= 2 * blocks - 2))
          continue;
        if (index == last_cu && number == 1)
          beat[160] = ~beat[160];
        if (index == last_cu && number == 2 * blocks - 1)
          beat[161] = 1'b0;
        pred_queue.push_back(beat);
      end
      if (index == last_cu) begin
        beat = set_pred[first + blocks];
        beat[161] = 1'b1;
        pred_queue.push_back(beat);
      end
      for (int number = 0; number < 8; number++)
        expect_result(set_res[8 * index + number] | (index == 0 || index == last_cu ? 64'h1_0000 : 64'h0),
                      2'b00, index == 0 ? 64'h0000_0000_ffff_ffff : '1);
    end
    expected_error = 3'b010;
  endtask

  // Illegal 64x8 request that ends its CTU, with a pair of three beats
  task automatic push_illegal();
    logic [23:0] request;

    request = {7'h55, 1'b1, 4'd1, 4'd15, 4'd0, 4'd0};
    for (int beat = 0; beat < 256; beat++)
      src_queue.push_back(set_src[beat]);
    cu_queue.push_back(request);
    pred_queue.push_back({3'h0, 7'h55, 2'b00, set_src[1][159:0]});
    pred_queue.push_back({3'h0, 7'h55, 2'b10, set_src[2][159:0]});
    pred_queue.push_back({3'h0, 7'h55, 2'b11, set_src[3][159:0]});
    for (int beat = 0; beat < 8; beat++)
      expect_result({32'h0, 14'h0, beat == 7, 1'b1, beat % 2 == 1, 6'd0, 2'(beat / 2), 7'h55}, 2'b00, '1);
  endtask

  // Random pauses, then the results port nearly blocked so that the
  // back-pressure reaches every sender
  task automatic test_mixed();
    test_stream(25, 30, 200000);
    set_pauses(0, 92);
    push_set();
    wait_streams(200000);
    check_error_register("sticky errors after the blocked stream");
  endtask

  // Back-pressure, then the same set in test mode, where the resets come
  // straight from the ports
  task automatic test_random();
    test_stream(10, 10, 200000);
    core_reset_fall();
    ring_reset_fall();
    ring_wait(1);
    test_mode = 1'b1;
    ring.direct_reset = 1;
    ring_wait(1);
    ring_reset_rise();
    core_reset_rise();
    core_wait(10);
    expected_error = 3'b000;
    push_set();
    wait_streams(200000);
    reg_expect(REG_ID, ID_VALUE, "ID in test mode");
    check_error_register("ERROR in test mode");
  endtask

  // Source restart in mid-CTU and beats without a CTU start
  task automatic test_src_resync();
    load_set(set_name);
    reset_all();
    for (int beat = 10; beat < 15; beat++)
      src_queue.push_back({4'h0, ~set_src[beat][159:0]});
    for (int beat = 0; beat < 100; beat++)
      src_queue.push_back({set_src[beat][163:160], ~set_src[beat][159:0]});
    push_ctus(0, 2);
    wait_streams(60000);
    expected_error[2] = 1'b1;
    check_error_register("ERROR after a source restart");
    reg_write(REG_ERROR, 32'h4);
    expected_error[2] = 1'b0;
    check_error_register("ERROR after clearing SRC_FRAME");
  endtask

  task automatic test_reset_core();
    logic [31:0] data;
    bit          err;
    longint      rest;

    load_set(set_name);
    reset_all();
    src_stop_at = 256 + 96;
    res_stop_at = 2;
    push_set();

    // Two beats of a CU out, the rest held, and the source partly into CTU 1
    wait (res_taken == 2 && src_accepted == 256 + 96);
    core_wait(20);
    if (!res_valid)
      fail("no result beat waiting before the core reset");
    src_stop_at = FOREVER;
    wait (src_accepted >= 256 + 112);
    core_reset_fall();
    $display("%t  rst_core_n low with %0d source beats and %0d result beats taken", $realtime, src_accepted,
             res_taken);

    // Senders as they stand after the reset
    rest = 512 - src_accepted;
    while (src_queue.size() > rest)
      void'(src_queue.pop_back());
    cu_queue.delete();
    pred_queue.delete();
    res_expected.delete();
    res_mark.delete();
    res_care.delete();
    res_stop_at = FOREVER;
    expected_error = 3'b000;
    push_set();

    // The ring node keeps running
    reg_expect(REG_RING_STATUS, {24'h0, NODE_ID, 4'h1}, "RING_STATUS with the core in reset");
    reg_access(0, REG_ERROR, 32'h0, data, err);
    if (!err)
      fail("read of ERROR with the core in reset answered without err");
    reg_expect_err(0, REG_MBIST_STATUS);
    core_reset_rise();

    wait_streams(100000);
    reg_expect(REG_RING_STATUS, {24'h0, NODE_ID, 4'h0}, "RING_STATUS after the core reset");
    check_error_register("ERROR after the restarted set");
  endtask

  // Ring access run beside a ring reset
  logic [31:0] probe_data;
  bit          probe_err;
  bit          probe_aborted;
  bit          probe_busy;

  task automatic probe(input logic [3:0] address);
    ring.access({4'h0, NODE_ID}, 0, address, 32'h0, probe_data, probe_err, probe_aborted);
    probe_busy = 0;
  endtask

  // The new frame is offered while the reset is still low, so that it is
  // there in the first ring cycle after the release.
  task automatic probe_after_ring_reset(input int low_cycles);
    probe_busy = 1;
    fork
      probe(REG_ID);
    join_none
    ring_wait(low_cycles);
    ring_reset_rise();
    wait (!probe_busy);
    if (probe_aborted || probe_err || probe_data !== ID_VALUE)
      fail($sformatf("first access after a ring reset: aborted %0b err %0b data %08h", probe_aborted, probe_err,
                     probe_data));
  endtask

  // Ring reset with a frame part way in
  task automatic ring_reset_in_frame(input logic [3:0] address, input int bytes);
    int start;

    start = ring.bytes_in;
    probe_busy = 1;
    fork
      probe(address);
    join_none
    wait (ring.bytes_in == start + bytes);
    ring_reset_fall();
    wait (!probe_busy);
    if (!probe_aborted)
      fail("frame cut by a ring reset still completed");
    probe_after_ring_reset(2);
  endtask

  // Ring reset a few ring cycles after a core register frame is in, so that
  // it meets the core handshake in each of its phases
  task automatic ring_reset_in_handshake(input logic [3:0] address, input int delay);
    logic [31:0] data;
    int          start;

    start = ring.bytes_in;
    probe_busy = 1;
    fork
      probe(address);
    join_none
    wait (ring.bytes_in == start + 6);
    ring_wait(delay);
    ring_reset_fall();
    wait (!probe_busy);
    probe_after_ring_reset(1);
    reg_read(address, data);
  endtask

  task automatic test_reset_ring();
    logic [31:0] status;

    load_set(set_name);
    reset_all();
    set_pauses(10, 20);
    ring.stall_percent = 20;
    push_set();

    // During core traffic
    ring_reset_in_frame(REG_ID, 3);
    ring_reset_in_frame(REG_ERROR, 5);
    for (int delay = 0; delay < 6; delay++)
      ring_reset_in_handshake(REG_ERROR, delay);
    wait_streams(200000);
    check_error_register("ERROR after traffic with ring resets");

    // During a BIST session
    bist_start();
    bist_wait_running();
    ring_reset_in_frame(REG_MBIST_STATUS, 2);
    for (int delay = 0; delay < 4; delay++)
      ring_reset_in_handshake(REG_MBIST_STATUS, delay);
    bist_wait(status, 20000);
    bist_check_pass(status);

    // After it, no second session
    ring_reset_in_frame(REG_ID, 1);
    ring.stall_percent = 0;
    bist_expect_quiet(status, 3000, "MBIST_STATUS after a ring reset that follows a session");
    push_ctus(0, 1);
    wait_streams(60000);
  endtask

  // Register map and forwarding on an idle block
  task automatic ring_register_map();
    logic [31:0] data;

    reg_expect(REG_ID, ID_VALUE, "ID");
    reg_write(REG_ID, 32'h0);
    reg_expect(REG_ID, ID_VALUE, "ID after a write");
    reg_expect(REG_CONTROL, 32'h0, "CONTROL, write-only");
    reg_expect(REG_MBIST_STATUS, 32'h0, "MBIST_STATUS after reset");
    reg_expect(REG_FAILMAP, 32'h0, "MBIST_FAILMAP after reset");
    reg_expect(REG_ERROR, 32'h0, "ERROR after reset");
    reg_expect(REG_RING_STATUS, {24'h0, NODE_ID, 4'h0}, "RING_STATUS");
    reg_write(REG_RING_STATUS, 32'hffff_ffff);
    reg_expect(REG_RING_STATUS, {24'h0, NODE_ID, 4'h0}, "RING_STATUS after a write");
    for (int address = 5; address < 16; address++)
      if (address != 8)
        reg_expect_err(address % 2, 4'(address));

    // Frames for another node, answered ones and ignored node bits
    ring.forward({32'hcafe_f00d, 8'h02, 8'h03});
    ring.forward({32'h0000_0000, 8'h80, 8'h0a});
    ring.forward({32'h1234_5678, 8'h40, 8'h05});
    ring.forward({32'h8765_4321, 8'h64, 8'h05});
    ring.forward({32'h0000_0001, 8'hc1, 8'h05});
    reg_expect(REG_MBIST_STATUS, 32'h0, "MBIST_STATUS after an answered start frame passed by");
    begin
      bit aborted;
      bit err;

      ring.access(8'ha5, 0, REG_ID, 32'h0, data, err, aborted);
      if (aborted || err || data !== ID_VALUE)
        fail($sformatf("read of ID with node byte a5: aborted %0b err %0b data %08h", aborted, err, data));
    end
  endtask

  task automatic test_bist_pass();
    logic [31:0] status;
    logic [31:0] data;
    bit          err;

    load_set(set_name);
    reset_all();
    ring_register_map();

    // Clean session on an idle block, with a CTU offered while it runs
    bist_start();
    bist_wait_running();
    push_ctus(0, 1);
    bist_wait(status, 20000);
    $display("%t  MBIST_STATUS %08h", $realtime, status);
    $display("FIGURE mbist_cycles %0d", bist_cycles);
    bist_check_pass(status);
    if (src_tag_time.size() != 0 && src_tag_time[0] < bist_busy_seen)
      fail("source beat accepted while MBIST ran");
    if (cu_accept_time.size() != 0 && cu_accept_time[0] < bist_busy_seen)
      fail("CU request accepted while MBIST ran");
    wait_streams(60000);
    bist_expect_quiet(status, 500, "MBIST_STATUS held after the session");

    // Core reset after the session clears the status and starts nothing
    core_reset_fall();
    reg_expect(REG_RING_STATUS, {24'h0, NODE_ID, 4'h1}, "RING_STATUS with the core in reset");
    core_reset_rise();
    bist_expect_quiet(32'h0, 3000, "MBIST_STATUS after a core reset that follows a session");

    // Core reset in mid-session aborts it
    bist_start();
    bist_wait_running();
    core_wait(500);
    core_reset_fall();
    reg_access(0, REG_MBIST_STATUS, 32'h0, data, err);
    if (!err)
      fail("read of MBIST_STATUS with the core in reset answered without err");
    core_reset_rise();
    bist_expect_quiet(32'h0, 3000, "MBIST_STATUS after a core reset in mid-session");
    reg_expect(REG_FAILMAP, 32'h0, "MBIST_FAILMAP after a core reset in mid-session");
    push_ctus(0, 1);
    wait_streams(60000);

    bist_start_held(9000);
    check_error_register("ERROR at the end");
  endtask

  // Start write whose handshake is held open: the ring clock stops once the
  // start is seen to act (src_ready falls on the idle block), so that the
  // request stays high in the core for longer than two March C- runs. The
  // write must still give exactly one session, after which a CTU offered
  // meanwhile is taken and answered and the status holds done and pass.
  bit held_write_busy;

  task automatic bist_start_held(input int hold_cycles);
    logic [31:0] status;

    if (!src_ready)
      fail("src_ready low on an idle block before a start write");
    held_write_busy = 1;
    fork
      begin
        bist_start();
        held_write_busy = 0;
      end
    join_none
    while (src_ready && held_write_busy)
      core_wait(1);
    if (src_ready) begin
      fail("src_ready stayed high through a start write on an idle block");
      return;
    end

    ring_hold = 1;
    push_ctus(0, 1);
    core_wait(hold_cycles);
    ring_hold = 0;
    wait (!held_write_busy);
    wait_streams(60000);

    // More than 8,000 cycles after the start write
    reg_read(REG_MBIST_STATUS, status);
    $display("%t  MBIST_STATUS %08h after a start write held for %0d cycles", $realtime, status, hold_cycles);
    bist_check_pass(status);
    bist_expect_quiet(status, 3000, "MBIST_STATUS after a start write held over a stopped ring clock");
  endtask

  // Start while both slots hold work
  task automatic test_bist_busy();
    logic [31:0] status;
    int          first_late_cu;

    load_set(set_name);
    reset_all();
    src_stop_at = 256 + 128;
    cu_stop_at  = ctu_cu_first[2];
    push_ctus(0, 2);
    push_ctus(0, 1);
    first_late_cu = ctu_cu_first[2];
    wait (src_accepted == 256 + 128);
    core_wait(50);
    bist_start();
    reg_read(REG_MBIST_STATUS, status);
    if (status[1:0] != 2'b01)
      fail($sformatf("MBIST_STATUS %08h with work in flight, expected pending", status));
    reg_write(REG_CONTROL, 32'h1);
    src_stop_at = FOREVER;
    cu_stop_at  = FOREVER;
    bist_wait_running();
    reg_write(REG_CONTROL, 32'h1);
    bist_wait(status, 200000);
    $display("%t  MBIST_STATUS %08h, %0d result beats out before it ran", $realtime, status,
             bist_running_results);
    bist_check_pass(status);
    if (src_accepted < 512)
      fail($sformatf("only %0d source beats taken before MBIST, the CTU in flight has 512", src_accepted));
    if (src_tag_time.size() > 2 && src_tag_time[2] < bist_busy_seen)
      fail($sformatf("CTU 2 accepted at %t while MBIST was pending or running", src_tag_time[2]));
    if (cu_accept_time.size() > first_late_cu && cu_accept_time[first_late_cu] < bist_busy_seen)
      fail($sformatf("request of CTU 2 accepted at %t while MBIST was pending or running",
                     cu_accept_time[first_late_cu]));
    if (bist_running_results != 8 * first_late_cu)
      fail($sformatf("%0d result beats out when MBIST was first seen running, expected all %0d of CTUs 0 and 1",
                     bist_running_results, 8 * first_late_cu));
    wait_streams(200000);
    bist_expect_quiet(status, 3000, "MBIST_STATUS after starts written while pending and running");
    check_error_register("ERROR at the end");
  endtask

  // Memory named as u_<group><unit>_m<part>, for example u_pred1_m2
  function automatic int memory_index(input string name);
    int    last;
    int    unit;
    int    part;
    string group;

    last = name.len() - 1;
    if (last < 7 || name.substr(0, 1) != "u_" || name.substr(last - 2, last - 1) != "_m")
      return -1;
    unit  = name[last - 3] - "0";
    part  = name[last] - "0";
    group = name.substr(2, last - 4);
    if (unit < 0 || unit > 1 || part < 0)
      return -1;
    if (group == "src" && part < 5)
      return 5 * unit + part;
    if (group == "pred" && part < 5)
      return 10 + 5 * unit + part;
    if (group == "grad" && part < 2)
      return 20 + 2 * unit + part;
    return -1;
  endfunction

  // +ram_fault names one or more memories, separated by commas. Every cell
  // fault sits at the same address and bit, so all of them fail in the same
  // compare cycle and the lowest index is the first failing memory.
  task automatic test_bist_fault();
    logic [31:0] status;
    logic [31:0] failmap;
    logic [31:0] expected_map;
    int          index;
    int          first_index;
    int          start;
    int          stop;

    expected_map = '0;
    first_index  = 24;
    start        = 0;
    while (start <= fault_name.len()) begin
      stop = start;
      while (stop < fault_name.len() && fault_name[stop] != ",")
        stop++;
      index = memory_index(fault_name.substr(start, stop - 1));
      if (index < 0 || expected_map[index]) begin
        fail($sformatf("+ram_fault=%s does not name distinct BIST memories", fault_name));
        finish();
      end
      expected_map[index] = 1'b1;
      if (index < first_index)
        first_index = index;
      start = stop + 1;
    end
    reset_all();
    bist_start();
    bist_wait(status, 20000);
    if (status[4:0] != 5'b10100 || status[12:8] != first_index)
      fail($sformatf("MBIST_STATUS %08h with faults in memories %06h, expected done, fail and %0d", status,
                     expected_map, first_index));
    reg_read(REG_FAILMAP, failmap);
    $display("%t  MBIST_STATUS %08h, MBIST_FAILMAP %08h, faults in %s", $realtime, status, failmap, fault_name);
    if (failmap !== expected_map)
      fail($sformatf("MBIST_FAILMAP %08h with faults in memories %06h", failmap, expected_map));
  endtask

  // ===========================================================================
  // Run
  // ===========================================================================

  // $finish lets the calling process run on until it waits, so the caller
  // is parked here and the verdict is printed exactly once.
  bit finished;

  task automatic finish();
    if (!finished) begin
      finished = 1;
      ring.silent = 1;
      errors += ring.errors;
      if (errors > 0)
        $display("%0d checks failed", errors);
      if (errors == 0)
        $display("BENCH PASS");
      else
        $display("BENCH FAIL");
      $finish;
    end
    forever
      #1000.0;
  endtask

  task automatic watchdog(input real limit_us);
    #(limit_us * 1000.0);
    fail($sformatf("watchdog: test %s still running after %0.0f us", test_name, limit_us));
    finish();
  endtask

  function automatic real default_limit(input string test);
    case (test)
      "workload", "reset_ring":             return 60.0;
      "bist_pass", "mixed":                 return 50.0;
      default:                              return 30.0;
    endcase
  endfunction

  function automatic string default_set(input string test);
    case (test)
      "reset_ring", "reset_core":              return "mixed";
      "bist_busy", "src_resync", "bist_pass":  return "random";
      "bist_fault": return "";
      default: return test;
    endcase
  endfunction

  initial begin
    real limit_us;

    errors = 0;
    finished = 0;
    $timeformat(-9, 3, " ns", 14);
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("set=%s", set_name))
      set_name = default_set(test_name);
    if (!$value$plusargs("ram_fault=%s", fault_name))
      fault_name = "";
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.943;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("limit_us=%f", limit_us))
      limit_us = default_limit(test_name);

    core_period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    core_high_ps   = core_period_ps / 2;
    core_drive_ps  = core_period_ps / 8;
    core_sample_ps = core_period_ps / 20;
    random_state   = 32'h9e37_79b9 ^ seed;
    ring.random_state = 32'h5bd1_e995 ^ (seed << 8);

    clk_core    = 1'b0;
    clk_ring    = 1'b0;
    core_strobe = 1'b0;
    ring_strobe = 1'b0;
    core_cycle  = 0;
    rst_core_n  = 1'b0;
    rst_ring_n  = 1'b0;
    test_mode   = 1'b0;
    src_valid  = 1'b0;
    src_tag    = 1'b0;
    src_data   = '0;
    cu_valid   = 1'b0;
    cu_data    = '0;
    pred_valid = 1'b0;
    pred_tag   = '0;
    pred_data  = '0;
    res_ready  = 1'b0;
    src_accepted  = 0;
    cu_accepted   = 0;
    res_taken     = 0;
    src_stop_at   = FOREVER;
    cu_stop_at    = FOREVER;
    res_stop_at   = FOREVER;
    res_held      = 0;
    res_held_data = '0;
    core_reset_epoch = 0;
    res_reset_epoch  = 0;
    monitor_core_reset = 0;
    ring_hold = 0;
    core_edges_since_release = 1000;
    expected_error = 3'b000;
    set_pauses(0, 0);
    $display("test %s, set %s, clk_core %0d ps, seed %0d", test_name, set_name, core_period_ps, seed);

    fork
      core_clock();
      ring_clock();
      watchdog(limit_us);
    join_none

    case (test_name)
      "workload", "cu64":          test_stream(0, 0, 200000);
      "edges": begin
        test_stream(0, 0, 200000);
        check_edges();
      end
      "mixed":                     test_mixed();
      "random":                    test_random();
      "tagerr":                    test_tagerr();
      "src_resync":                test_src_resync();
      "reset_core":                test_reset_core();
      "reset_ring":                test_reset_ring();
      "bist_pass":                 test_bist_pass();
      "bist_busy":                 test_bist_busy();
      "bist_fault":                test_bist_fault();
      default:                     fail($sformatf("unknown test %s", test_name));
    endcase

    if (test_name == "workload" || test_name == "cu64") begin
      if (ctu_end_cycle.size() < 2)
        fail("fewer than two CTUs finished, no interval to measure");
      else if (test_name == "workload")
        $display("FIGURE ctu_cycles %0d", ctu_end_cycle[$] - ctu_end_cycle[$ - 1]);
      if (test_name == "cu64") begin
        if (cu64_end_cycle.size() < 2)
          fail("fewer than two 64x64 CUs finished, no interval to measure");
        else
          $display("FIGURE cu64_cycles %0d", cu64_end_cycle[$] - cu64_end_cycle[$ - 1]);
      end
    end
    if (ring.outstanding != 0 || ring.rx_frames.size() != 0)
      fail("ring frames left over at the end");
    ring_wait(4);
    finish();
  end

endmodule
