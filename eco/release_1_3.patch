--- a/rtl/rank.sv
+++ b/rtl/rank.sv
@@ -198,10 +198,15 @@
   // Checks
   // ---------------------------------------------------------------------------
 
-  // The CU's last vote entered the bins in the cycle before start
+  // The CU's last vote entered the bins in the cycle before start. A start
+  // counts only if rst_n stayed high from it on, since a reset abandons the
+  // rank that it began.
   /* verilator lint_off TICKCOUNT */
   assert property (@(posedge clk) disable iff (!rst_n)
-    $past(start, LATENCY - 1) |-> valid || $past(valid, 1) || $past(valid, 2) || $past(valid, 3)
+    $past(start, LATENCY - 1) && $past(rst_n, 1) && $past(rst_n, 2) && $past(rst_n, 3)
+        && $past(rst_n, 4) && $past(rst_n, 5) && $past(rst_n, 6) && $past(rst_n, 7)
+        && $past(rst_n, 8) && $past(rst_n, 9) && $past(rst_n, LATENCY - 2) && $past(rst_n, LATENCY - 1)
+      |-> valid || $past(valid, 1) || $past(valid, 2) || $past(valid, 3)
                                  || $past(valid, 4) || $past(valid, 5) || $past(valid, 6)
                                  || $past(valid, 7) || $past(valid, 8) || $past(valid, 9)
                                  || $past(valid, LATENCY - 2));
--- a/rtl/ring_node.sv
+++ b/rtl/ring_node.sv
@@ -41,8 +41,10 @@
 
   // Both synchronisers are left unreset, so that after a ring reset the node
   // sees the core's real acknowledge before it raises a new request
-  logic ack;
-  logic active;
+  logic       ack;
+  logic       active;
+  logic       active_sample;
+  logic [1:0] request_age;
 
   sync_2ff u_ack_sync (
     .clk (clk),
@@ -53,9 +55,23 @@
   sync_2ff u_active_sync (
     .clk (clk),
     .d   (core_active),
-    .q   (active)
+    .q   (active_sample)
   );
 
+  // A sample of core_active shows the core in reset for a request only if
+  // it was taken a whole clk_ring cycle or more after the request rose: by
+  // then the core has seen the request, and a core that is in reset, or has
+  // been since, takes no request until it sees the request low again. An
+  // older sample can show a reset that ended before the core took the
+  // request, so within the first two cycles of a request the node counts the
+  // core as active. The two flops need no reset: hs_req is low for two
+  // cycles and more before any request.
+  always_ff @(posedge clk) begin
+    request_age <= {request_age[0], hs_req};
+  end
+
+  assign active = active_sample || (hs_req && !request_age[1]);
+
   // ===========================================================================
   // Frame buffer
   // ===========================================================================
--- a/tb/gpm_tb.sv
+++ b/tb/gpm_tb.sv
@@ -969,6 +969,174 @@
     check_error_register("ERROR after clearing SRC_FRAME");
   endtask
 
+  // Core reset against a write frame to a core register. The reset falls
+  // offset_ns after the ring edge at which the frame's last byte enters and
+  // lasts width clk_core cycles. A write answered with err must leave every
+  // register as the reset left it, and an answered start must give at most
+  // the one session that its answer reports.
+  localparam int COMMAND_CONTROL = 0;
+  localparam int COMMAND_START   = 1;
+  localparam int COMMAND_ERROR   = 2;
+
+  logic [31:0] command_echo;
+  bit          command_err;
+  bit          command_aborted;
+  bit          command_busy;
+  realtime     command_frame_end;
+  int          command_bytes;
+  int          command_trials;
+  int          command_errs;
+
+  // A reset edge on a core clock or strobe edge would race the port
+  // monitors, so it is moved 3 ps later
+  function automatic realtime off_core_edges(input realtime time_ns);
+    int phase;
+
+    phase = int'((longint'($rtoi(time_ns * 1000.0 + 0.5)) - 1000) % core_period_ps);
+    if (phase <= 1 || phase >= core_period_ps - 1 || (phase >= core_drive_ps - 1 && phase <= core_drive_ps + 1) ||
+        (phase >= core_high_ps - 1 && phase <= core_high_ps + 1) ||
+        (phase >= core_period_ps - core_sample_ps - 1 && phase <= core_period_ps - core_sample_ps + 1))
+      return time_ns + 0.003;
+    return time_ns;
+  endfunction
+
+  task automatic command_frame(input logic [3:0] address, input logic [31:0] value);
+    ring.access({4'h0, NODE_ID}, 1, address, value, command_echo, command_err, command_aborted);
+    command_busy = 0;
+  endtask
+
+  task automatic reset_command_trial(input int command, input real offset_ns, input int width, input bit follow);
+    logic [3:0]  address;
+    logic [31:0] value;
+    logic [31:0] ring_status;
+    logic [31:0] control;
+    logic [31:0] flags;
+    logic [31:0] status;
+    logic [31:0] event_flags;
+    realtime     fall_time;
+    int          polls;
+    string       trial;
+
+    address     = command == COMMAND_ERROR ? REG_ERROR : REG_CONTROL;
+    value       = command == COMMAND_CONTROL ? 32'h2 : (command == COMMAND_ERROR ? 32'h7 : 32'h1);
+    event_flags = command == COMMAND_ERROR ? 32'h4 : 32'h0;
+    trial = $sformatf("write %08h to register %0d with a core reset of %0d cycles at %0.1f ns", value, address,
+                      width, offset_ns);
+
+    // Frame in the background. The count of bytes in steps 1 ns after the
+    // ring edge that took the byte, so the last byte enters 9 ns after the
+    // fifth is counted.
+    ring_wait(4);
+    command_bytes = ring.bytes_in;
+    command_busy  = 1;
+    fork
+      command_frame(address, value);
+    join_none
+    fork
+      begin
+        wait (ring.bytes_in == command_bytes + 6);
+        command_frame_end = $realtime - 1.0;
+      end
+    join_none
+    wait (ring.bytes_in == command_bytes + 5);
+    fall_time = off_core_edges($realtime + 9.0 + offset_ns);
+    #(fall_time - $realtime);
+    rst_core_n = 1'b0;
+
+    // Two frame starts in a row after the reset set SRC_FRAME, ahead of a
+    // clear that the core takes once it is out of reset
+    if (command == COMMAND_ERROR) begin
+      src_queue.push_back(set_src[0]);
+      src_queue.push_back(set_src[0]);
+    end
+    #(off_core_edges(fall_time + width * period_ns) - $realtime);
+    rst_core_n = 1'b1;
+
+    wait (!command_busy);
+    if (command_aborted) begin
+      fail($sformatf("%s: no answer", trial));
+      return;
+    end
+    if (fall_time - command_frame_end < offset_ns - 0.001 || fall_time - command_frame_end > offset_ns + 0.004)
+      fail($sformatf("%s: reset fell %0.3f ns after the last byte", trial, fall_time - command_frame_end));
+
+    // Core back, then its registers
+    polls = 0;
+    do begin
+      reg_read(REG_RING_STATUS, ring_status);
+      polls++;
+    end while (ring_status[0] && polls < 20);
+    if (ring_status[0])
+      fail($sformatf("%s: core still in reset after %0d reads of RING_STATUS", trial, polls));
+    reg_read(REG_CONTROL, control);
+    reg_read(REG_ERROR, flags);
+    reg_read(REG_MBIST_STATUS, status);
+    command_trials++;
+    command_errs += command_err;
+
+    if (command_err) begin
+      if (control !== 32'h0 || flags !== event_flags || status !== 32'h0)
+        fail($sformatf("%s: answered with err, then CONTROL %08h ERROR %08h MBIST_STATUS %08h", trial, control,
+                       flags, status));
+    end else begin
+      if (control !== 32'h0 && !(command == COMMAND_CONTROL && control === 32'h2))
+        fail($sformatf("%s: answered without err, then CONTROL %08h", trial, control));
+      if (flags !== event_flags && !(command == COMMAND_ERROR && flags === 32'h0))
+        fail($sformatf("%s: answered without err, then ERROR %08h", trial, flags));
+      if (status !== 32'h0 && command != COMMAND_START)
+        fail($sformatf("%s: MBIST_STATUS %08h", trial, status));
+    end
+
+    // A session only from a start answered without err, and only once. A
+    // session that is not followed to its end is stopped by a core reset,
+    // so that the next trial starts on an idle block.
+    if (command == COMMAND_START && status !== 32'h0) begin
+      if (!(status[4:0] inside {5'h01, 5'h02, 5'h0c}))
+        fail($sformatf("%s: MBIST_STATUS %08h, not a session", trial, status));
+      if (follow) begin
+        bist_start_time = ring.access_start_time;
+        bist_wait(status, 20000);
+        bist_check_pass(status);
+        core_wait(300);
+        reg_expect(REG_MBIST_STATUS, status, {trial, ", MBIST_STATUS after the session"});
+      end else begin
+        core_reset_fall();
+        core_wait(2);
+        core_reset_rise();
+        core_wait(4);
+      end
+    end else if (command == COMMAND_START) begin
+      core_wait(300);
+      reg_expect(REG_MBIST_STATUS, 32'h0, {trial, ", MBIST_STATUS later"});
+    end
+    if (control !== 32'h0)
+      reg_write(REG_CONTROL, 32'h0);
+  endtask
+
+  // At 4.9 ns and 8 cycles the reset ends before the request rises but
+  // after the node last sampled the core before raising it
+  task automatic reset_against_commands();
+    real offsets [6] = '{-8.0, 1.0, 4.9, 8.0, 17.0, 25.0};
+    int  widths  [6] = '{8, 14, 8, 1, 2, 3};
+
+    command_trials = 0;
+    command_errs   = 0;
+    for (int command = 0; command < 3; command++)
+      foreach (offsets[index])
+        reset_command_trial(command, offsets[index], widths[index], offsets[index] == 4.9);
+    $display("%t  core reset against a write: %0d trials, %0d answered with err", $realtime, command_trials,
+             command_errs);
+
+    // The CTU begun by the last trials is dropped
+    core_reset_fall();
+    core_wait(10);
+    core_reset_rise();
+    core_wait(10);
+    reg_expect(REG_ERROR, 32'h0, "ERROR after the reset trials");
+    reg_expect(REG_CONTROL, 32'h0, "CONTROL after the reset trials");
+    reg_expect(REG_MBIST_STATUS, 32'h0, "MBIST_STATUS after the reset trials");
+  endtask
+
   task automatic test_reset_core();
     logic [31:0] data;
     bit          err;
@@ -1030,6 +1198,9 @@
     push_set(1);
     wait_streams(100000);
     check_error_register("ERROR after the credit set");
+
+    // Core reset against a register write
+    reset_against_commands();
   endtask
 
   // Ring access run beside a ring reset
@@ -1420,7 +1591,8 @@
   function automatic real default_limit(input string test);
     case (test)
       "workload", "reset_ring":             return 60.0;
-      "bist_pass", "mixed", "reset_core":   return 50.0;
+      "bist_pass", "mixed":                 return 50.0;
+      "reset_core":                         return 100.0;
       default:                              return 30.0;
     endcase
   endfunction
--- a/tb/rank_tb.sv
+++ b/tb/rank_tb.sv
@@ -86,14 +86,82 @@
     return values;
   endfunction
 
+  int          errors       = 0;
+  int          worst        = 0;
+  int          reset_cases  = 0;
+  int          reset_errors = 0;
+  int          cycles;
+  logic [23:0] wanted;
+
   // ---------------------------------------------------------------------------
-  // Run
+  // Reset during a rank
   // ---------------------------------------------------------------------------
 
-  int errors = 0;
-  int worst  = 0;
-  int cycles;
-  logic [23:0] wanted;
+  // Drives change at the falling edge, so iteration j sets what the rising
+  // edge at the end of cycle s+j samples, with the start in cycle s. The rank
+  // before the reset keeps its result only if the reset comes after the edge
+  // that sets valid, which the sets above place worst - 2 iterations after
+  // the start. The next CU starts gap cycles after rst_n is high again.
+  task automatic reset_rank(input int offset, input int width, input int gap);
+    logic [63:0][19:0] first_values;
+    logic [63:0][19:0] next_values;
+    logic [23:0]       first_wanted;
+    logic [23:0]       next_wanted;
+    int                resume;
+    int                first_seen;
+    int                next_seen;
+    int                latency;
+    int                result_step;
+    bit                completes;
+
+    first_values = make_set($urandom_range(0, 7));
+    next_values  = make_set($urandom_range(0, 7));
+    first_wanted = expected_modes(first_values);
+    next_wanted  = expected_modes(next_values);
+    resume       = offset + width + gap;
+    result_step  = worst - 2;
+    completes    = offset > result_step;
+    first_seen   = 0;
+    next_seen    = 0;
+    bin_values   = first_values;
+
+    for (int j = 0; j < resume + 24; j++) begin
+      start = (j == 0) || (j == resume);
+      rst_n = !(j >= offset && j < offset + width);
+      if (j == resume) begin
+        bin_values = next_values;
+      end
+      @(negedge clk);
+      if (!valid) begin
+        continue;
+      end
+      if (completes && j == result_step && modes === first_wanted) begin
+        first_seen++;
+      end else if (j >= resume && next_seen == 0 && modes === next_wanted) begin
+        next_seen++;
+        latency = j - resume + 2;
+        if (latency > worst) begin
+          worst = latency;
+        end
+      end else begin
+        reset_errors++;
+        $display("reset at s+%0d for %0d cycles, gap %0d: valid in cycle s+%0d, modes %0d %0d %0d %0d",
+                 offset, width, gap, j + 1, modes[5:0], modes[11:6], modes[17:12], modes[23:18]);
+      end
+    end
+    start = 1'b0;
+
+    if (first_seen != int'(completes) || next_seen != 1) begin
+      reset_errors++;
+      $display("reset at s+%0d for %0d cycles, gap %0d: results %0d before and %0d after, expected %0d and 1",
+               offset, width, gap, first_seen, next_seen, int'(completes));
+    end
+    reset_cases++;
+  endtask
+
+  // ---------------------------------------------------------------------------
+  // Run
+  // ---------------------------------------------------------------------------
 
   initial begin
     repeat (4) @(negedge clk);
@@ -132,6 +200,24 @@
       end
     end
 
+    // One and two cycles of reset from the start cycle to the cycle after
+    // valid, then longer ones across the rounds and the result. With a gap of
+    // three, the next CU's valid falls outside the latency window of the
+    // abandoned start.
+    repeat (2) @(negedge clk);
+    for (int gap = 0; gap <= 3; gap += 3) begin
+      for (int width = 1; width <= 2; width++) begin
+        for (int offset = 0; offset < LIMIT; offset++) begin
+          reset_rank(offset, width, gap);
+        end
+      end
+    end
+    reset_rank(1, 12, 0);
+    reset_rank(4, 3, 0);
+    reset_rank(8, 5, 0);
+    $display("resets %0d, errors %0d", reset_cases, reset_errors);
+    errors += reset_errors;
+
     $display("sets %0d, errors %0d, worst latency %0d cycles (limit %0d)", SETS, errors, worst, LIMIT);
     $display("FIGURE rank_latency %0d", worst);
     if (errors == 0 && worst <= LIMIT) begin
@@ -142,12 +228,18 @@
     $finish;
   end
 
-  // Modes hold between results
+  // Modes hold between results. The modes register has no reset and takes
+  // the result of a last step that meets a reset, while valid stays low, so
+  // a reset starts the hold afresh.
   logic [23:0] held;
-  always @(negedge clk) begin
-    if (valid) begin
-      held <= modes;
-    end else if (rst_n && held !== 'x && modes !== held) begin
+  logic        holding = 1'b0;
+  always @(posedge clk) begin
+    if (!rst_n) begin
+      holding <= 1'b0;
+    end else if (valid) begin
+      held    <= modes;
+      holding <= 1'b1;
+    end else if (holding && modes !== held) begin
       $display("modes changed without valid");
       errors++;
     end
--- a/tb/ring_tb.sv
+++ b/tb/ring_tb.sv
@@ -26,17 +26,23 @@
   logic core_rst_n;
   logic ring_rst_n;
 
+  // Phase lengths in ps, changed by the reset sweep
+  int core_high = CORE_PERIOD / 2;
+  int core_low  = CORE_PERIOD / 2;
+  int ring_high = RING_PERIOD / 2;
+  int ring_low  = RING_PERIOD / 2;
+
   initial begin
     #137;
     forever begin
-      #(CORE_PERIOD / 2);
+      #(clk_core ? core_high : core_low);
       if (!core_clock_hold || clk_core) begin
         clk_core = !clk_core;
       end
     end
   end
 
-  always #(RING_PERIOD / 2) clk_ring = !clk_ring;
+  always #(clk_ring ? ring_high : ring_low) clk_ring = !clk_ring;
 
   reset_sync u_core_reset (
     .clk       (clk_core),
@@ -238,6 +244,36 @@
     end
   end
 
+  // Writes and BIST launches of a sweep trial, split at the release of its
+  // core reset. Only edges that the core takes out of reset count.
+  bit     trial_open = 1'b0;
+  bit     trial_released = 1'b0;
+  int     writes_before = 0;
+  int     writes_after = 0;
+  int     launches_before = 0;
+  int     launches_after = 0;
+  longint last_core_edge = 0;
+
+  always @(posedge clk_core) begin
+    last_core_edge = $time;
+    if (trial_open && core_rst_n) begin
+      if (u_core.command && hs_write) begin
+        if (trial_released) begin
+          writes_after++;
+        end else begin
+          writes_before++;
+        end
+      end
+      if (mbist_run) begin
+        if (trial_released) begin
+          launches_after++;
+        end else begin
+          launches_before++;
+        end
+      end
+    end
+  end
+
   // No ready or valid while the ring is in reset
   always @(negedge rst_ring_n) begin
     #1;
@@ -267,6 +303,8 @@
   logic [47:0] out_frame;
   int          out_count = 0;
   int          last_in_cycle = 0;
+  longint      last_in_time = 0;
+  longint      last_in_phase = 0;
   int          last_out_cycle = 0;
   int          ring_cycle = 0;
   logic        random_ready = 1'b0;
@@ -276,6 +314,8 @@
     if (ring_in_valid && ring_in_ready) begin
       void'(in_bytes.pop_front());
       last_in_cycle = ring_cycle;
+      last_in_time  = $time;
+      last_in_phase = $time - last_core_edge;
     end
     if (in_bytes.size() > 0) begin
       ring_in_valid <= 1'b1;
@@ -390,6 +430,252 @@
   endtask
 
   // ===========================================================================
+  // Core reset sweep
+  // ===========================================================================
+
+  localparam int SWEEP_CONTROL = 0;
+  localparam int SWEEP_ERROR   = 1;
+  localparam int SWEEP_START   = 2;
+
+  localparam logic [2:0] SWEEP_EVENTS = 3'b101;
+  localparam int         SWEEP_LINES  = 40;
+
+  string  sweep_names [3] = '{"CONTROL 0x02", "ERROR 0x07", "CONTROL start"};
+  int     sweep_trials [3];
+  int     sweep_done [3];
+  int     sweep_done_lost [3];
+  int     sweep_err [3];
+  int     sweep_err_lost [3];
+  int     sweep_failed [3];
+  int     sweep_lines = 0;
+  longint sweep_fall;
+  int     sweep_width;
+
+  // New error events arrive in the first core cycle after the reset, ahead
+  // of any command the core can take, so a clear that acts is seen in ERROR.
+  // They are driven from falling edges to stay clear of the sampling edge.
+  task automatic sweep_reset();
+    #(sweep_fall - $time);
+    rst_core_n = 1'b0;
+    #(sweep_width * (core_high + core_low));
+    rst_core_n = 1'b1;
+    @(posedge core_rst_n);
+    trial_released = 1'b1;
+    @(negedge clk_core);
+    err_illegal_cu = SWEEP_EVENTS[0];
+    err_src_frame  = SWEEP_EVENTS[2];
+    @(negedge clk_core);
+    err_illegal_cu = 1'b0;
+    err_src_frame  = 1'b0;
+  endtask
+
+  task automatic sweep_summary();
+    int total = 0;
+    int failed = 0;
+    for (int command = 0; command < 3; command++) begin
+      $display("ring_tb: reset sweep %s: %0d trials, %0d done, %0d done with the command lost in the reset, %0d err, %0d err with the command lost in the reset, %0d failed",
+               sweep_names[command], sweep_trials[command], sweep_done[command], sweep_done_lost[command],
+               sweep_err[command], sweep_err_lost[command], sweep_failed[command]);
+      total  += sweep_trials[command];
+      failed += sweep_failed[command];
+    end
+    $display("ring_tb: reset sweep %0d trials, %0d failed", total, failed);
+  endtask
+
+  // One write frame with a core reset of width clk_core cycles that falls
+  // offset ps after the ring edge at which the last byte enters the node.
+  // A write that the core takes before the reset is undone by it, and the
+  // node may answer it either way. A write taken after the release must be
+  // answered without err, and an answer with err must find every register
+  // as the reset left it.
+  task automatic sweep_trial(int command, int offset, int width);
+    logic [3:0]  address;
+    logic [31:0] value;
+    logic [47:0] answer;
+    logic [47:0] expected;
+    logic [31:0] ring_status;
+    logic [31:0] control;
+    logic [31:0] flags;
+    logic [31:0] status;
+    logic [31:0] first_status;
+    logic [31:0] want_control;
+    logic [31:0] want_flags;
+    longint      edge_time;
+    longint      frame_end;
+    longint      in_time;
+    longint      in_phase;
+    bit          err;
+    bit          session;
+    int          allowed;
+    int          waited;
+    int          polls;
+    string       reasons;
+
+    address = command == SWEEP_ERROR ? 4'd4 : 4'd1;
+    value   = command == SWEEP_CONTROL ? 32'h2 : (command == SWEEP_ERROR ? 32'h7 : 32'h1);
+
+    // Flags for the clear
+    if (command == SWEEP_ERROR) begin
+      @(negedge clk_core);
+      err_illegal_cu     = 1'b1;
+      err_pred_tag_pulse = 1'b1;
+      err_src_frame      = 1'b1;
+      @(negedge clk_core);
+      err_illegal_cu     = 1'b0;
+      err_pred_tag_pulse = 1'b0;
+      err_src_frame      = 1'b0;
+    end
+
+    // The driver offers the first byte one edge after the push, so the last
+    // byte enters seven edges after the edge before it
+    repeat (4) @(posedge clk_ring);
+    edge_time = $time;
+    #1;
+    writes_before   = 0;
+    writes_after    = 0;
+    launches_before = 0;
+    launches_after  = 0;
+    trial_released  = 1'b0;
+    trial_open      = 1'b1;
+    frame_end   = edge_time + 7 * (ring_high + ring_low);
+    sweep_fall  = frame_end + offset;
+    sweep_width = width;
+    fork
+      sweep_reset();
+    join_none
+    push_frame({4'd0, NODE}, WRITE | {4'd0, address}, value);
+
+    // Answer
+    waited = 0;
+    while (out_frames.size() == 0 && waited < 300) begin
+      @(posedge clk_ring);
+      waited++;
+    end
+    if (out_frames.size() == 0) begin
+      fail_check($sformatf("reset sweep %s offset %0d ps width %0d: no answer 300 ring cycles after the frame",
+                           sweep_names[command], offset, width));
+      sweep_failed[command]++;
+      sweep_trials[command]++;
+      sweep_summary();
+      $display("ring_tb: FAIL with %0d errors", errors);
+      $finish;
+    end
+    answer   = out_frames.pop_front();
+    err      = answer[13];
+    in_time  = last_in_time;
+    in_phase = last_in_phase;
+    wait (trial_released);
+
+    // Core back, then its registers
+    polls = 0;
+    do begin
+      read_ok(4'd8, ring_status);
+      polls++;
+    end while (ring_status[0] && polls < 20);
+    read_ok(4'd1, control);
+    read_ok(4'd4, flags);
+    read_ok(4'd2, status);
+    first_status = status;
+    session = command == SWEEP_START && writes_after != 0;
+    if (session) begin
+      wait_status(5'b00100, 5'b00100);
+      read_ok(4'd2, status);
+    end
+    trial_open = 1'b0;
+
+    // Rules
+    reasons  = "";
+    expected = {value, WRITE | DONE | (err ? ERR : 8'd0) | {4'd0, address}, 4'd0, NODE};
+    allowed  = (command == SWEEP_START && writes_after == 1 && !err) ? 1 : 0;
+    want_control = (command == SWEEP_CONTROL && writes_after != 0) ? 32'h2 : 32'h0;
+    want_flags   = (command == SWEEP_ERROR && writes_after != 0) ? 32'h0 : {29'd0, SWEEP_EVENTS};
+    if (in_time != frame_end) begin
+      reasons = {reasons, $sformatf(", last byte in at %0d ps, not %0d ps", in_time, frame_end)};
+    end
+    if (answer !== expected) begin
+      reasons = {reasons, ", answer is not the frame with done set"};
+    end
+    if (ring_status[0]) begin
+      reasons = {reasons, ", core still in reset"};
+    end
+    if (writes_before + writes_after > 1) begin
+      reasons = {reasons, ", write taken more than once"};
+    end
+    if (!err && writes_before + writes_after == 0) begin
+      reasons = {reasons, ", answered without err but never taken"};
+    end
+    if (err && writes_after != 0) begin
+      reasons = {reasons, ", answered with err but taken after the reset"};
+    end
+    if (err && (control !== 32'h0 || flags !== {29'd0, SWEEP_EVENTS} || first_status !== 32'h0)) begin
+      reasons = {reasons, ", registers not as the reset left them"};
+    end
+    if (launches_after != allowed) begin
+      reasons = {reasons, $sformatf(", %0d launches after the reset, %0d allowed", launches_after, allowed)};
+    end
+    if (control !== want_control || flags !== want_flags) begin
+      reasons = {reasons, $sformatf(", CONTROL or ERROR not %h, %h", want_control, want_flags)};
+    end
+    if (session && (!(first_status[4:0] inside {5'h01, 5'h02, 5'h0c}) || status !== 32'h0000_000c)) begin
+      reasons = {reasons, ", session status"};
+    end
+    if (!session && status !== 32'h0) begin
+      reasons = {reasons, ", MBIST_STATUS shows a session"};
+    end
+
+    sweep_trials[command]++;
+    if (reasons != "") begin
+      sweep_failed[command]++;
+      errors++;
+      sweep_lines++;
+      if (sweep_lines <= SWEEP_LINES) begin
+        $display("ERROR at %0t: reset sweep %s offset %0d ps width %0d core phase %0d ps: answer %h, CONTROL %h ERROR %h MBIST_STATUS %h then %h, writes %0d before and %0d after the reset, launches %0d and %0d%s",
+                 $time, sweep_names[command], offset, width, in_phase, answer, control, flags, first_status,
+                 status, writes_before, writes_after, launches_before, launches_after, reasons);
+      end
+    end else if (!err && writes_after != 0) begin
+      sweep_done[command]++;
+    end else if (!err) begin
+      sweep_done_lost[command]++;
+    end else if (writes_before != 0) begin
+      sweep_err_lost[command]++;
+    end else begin
+      sweep_err[command]++;
+    end
+
+    if (control != 32'h0) begin
+      write_reg(4'd1, 32'h0, err);
+    end
+  endtask
+
+  // Offsets from -8 ns to +30 ns around the last byte in 250 ps steps. The
+  // ring clock runs at 10.031 ns against 943 ps, so the phase of the core
+  // clock at the last byte moves from trial to trial.
+  task automatic reset_sweep();
+    int widths [5] = '{1, 2, 3, 8, 14};
+
+    core_high = 472;
+    core_low  = 471;
+    ring_high = 5016;
+    ring_low  = 5015;
+    repeat (4) @(posedge clk_ring);
+
+    // Release after the node samples the core, before the request rises
+    for (int command = 0; command < 3; command++) begin
+      sweep_trial(command, 4900, 8);
+    end
+
+    for (int command = 0; command < 3; command++) begin
+      foreach (widths[index]) begin
+        for (int offset = -8000; offset <= 30000; offset += 250) begin
+          sweep_trial(command, offset, widths[index]);
+        end
+      end
+    end
+    sweep_summary();
+  endtask
+
+  // ===========================================================================
   // Cases
   // ===========================================================================
 
@@ -659,6 +945,11 @@
     // Normal operation afterwards
     expect_access("id at end", 8'h00, 32'h0, DONE, 32'h4750_4d01);
 
+    // -------------------------------------------------------------------------
+    // Core reset against a write frame, swept over offset and width
+    // -------------------------------------------------------------------------
+    reset_sweep();
+
     $display("ring_tb: %0d core commands", commands);
     if (errors == 0) begin
       $display("ring_tb: PASS");
