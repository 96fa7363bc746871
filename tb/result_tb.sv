// =============================================================================
// result_tb.sv : result port testbench with random back-pressure
// =============================================================================

`timescale 1ns / 1ps

module result_tb;

  localparam int Period   = 10;
  localparam int Watchdog = 200000;

  // ---------------------------------------------------------------------------
  // Clock, reset and device
  // ---------------------------------------------------------------------------

  logic clk   = 1'b0;
  logic rst_n = 1'b0;

  always #(Period / 2) clk = ~clk;

  logic         push      = 1'b0;
  logic         push_ready;
  logic [6:0]   id        = '0;
  logic [23:0]  modes     = '0;
  logic [255:0] costs     = '0;
  logic         error     = 1'b0;
  logic         res_valid;
  logic         res_ready = 1'b0;
  logic [63:0]  res_data;
  logic         empty;

  result dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .rst_n_async (rst_n),
    .push        (push),
    .push_ready  (push_ready),
    .id          (id),
    .modes       (modes),
    .costs       (costs),
    .error       (error),
    .res_valid   (res_valid),
    .res_ready   (res_ready),
    .res_data    (res_data),
    .empty       (empty)
  );

  int errors = 0;
  int cycle  = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 20)
      $display("ERROR cycle %0d: %s", cycle, message);
  endfunction

  // ---------------------------------------------------------------------------
  // Expected beats
  // ---------------------------------------------------------------------------

  logic [63:0] beat_expect [$];
  int          outstanding = 0;
  int          pushed      = 0;
  int          taken       = 0;

  function automatic void expect_cu(logic [6:0] cu_id, logic [23:0] cu_modes, logic [255:0] cu_costs,
                                    logic cu_error);
    for (int k = 0; k < 8; k++) begin
      logic [63:0] beat;
      beat        = '0;
      beat[6:0]   = cu_id;
      beat[8:7]   = 2'(k / 2);
      beat[14:9]  = cu_modes[6 * (k / 2) +: 6];
      beat[15]    = 1'(k % 2);
      beat[16]    = cu_error;
      beat[17]    = k == 7;
      beat[63:32] = cu_costs[32 * k +: 32];
      beat_expect.push_back(beat);
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Scheduler side and south receiver
  // ---------------------------------------------------------------------------

  int push_percent  = 100;
  int ready_percent = 100;
  int push_limit    = 0;
  int bubbles       = 0;
  bit count_bubbles = 0;

  logic [63:0] held_data;
  bit          held     = 0;
  logic [63:0] expected_beat;

  always @(posedge clk) begin
    if (!rst_n) begin
      if (res_valid)
        fail("res_valid high in reset");
      beat_expect.delete();
      outstanding = 0;
      held        = 0;
      push       <= 1'b0;
    end else begin
      if (held && (!res_valid || res_data != held_data))
        fail("beat changed or withdrawn before it was taken");
      if (outstanding < 2 && !push_ready)
        fail("push_ready low with fewer than two CUs queued");
      if (empty != (outstanding == 0))
        fail($sformatf("empty %0d with %0d CUs outstanding", empty, outstanding));
      if (count_bubbles && outstanding != 0 && !res_valid)
        bubbles++;

      if (push && push_ready) begin
        expect_cu(id, modes, costs, error);
        outstanding++;
        pushed++;
      end

      if (res_valid && res_ready) begin
        if (beat_expect.size() == 0)
          fail("unexpected result beat");
        else begin
          expected_beat = beat_expect.pop_front();
          if (res_data != expected_beat)
            fail($sformatf("beat %016h, expected %016h", res_data, expected_beat));
          if (res_data[17])
            outstanding--;
        end
        taken++;
      end
      held      = res_valid && !res_ready;
      held_data = res_data;

      if (push && !push_ready)
        push <= 1'b1;
      else if (pushed < push_limit && int'($urandom_range(99)) < push_percent) begin
        push  <= 1'b1;
        id    <= 7'($urandom());
        error <= $urandom_range(3) == 0;
        if ($urandom_range(3) == 0) begin
          modes <= '0;
          costs <= '0;
        end else begin
          modes <= 24'($urandom());
          costs <= {8{$urandom()}};
        end
      end else
        push <= 1'b0;
    end
    res_ready <= int'($urandom_range(99)) < ready_percent;

    cycle++;
    if (cycle > Watchdog) begin
      fail("watchdog");
      $display("RESULT FAIL");
      $finish;
    end
  end

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------

  task automatic run(int cus, int push_chance, int ready_chance);
    push_percent  = push_chance;
    ready_percent = ready_chance;
    push_limit    = pushed + cus;
    wait (pushed == push_limit && outstanding == 0);
    repeat (4) @(posedge clk);
  endtask

  int seed = 1;

  initial begin
    if ($value$plusargs("seed=%d", seed))
      $display("seed %0d", seed);
    void'($urandom(seed));
    repeat (3) @(posedge clk);
    #1;
    rst_n = 1'b1;

    // Full rate: no bubble while CUs are queued
    push_limit = pushed + 200;
    wait (res_valid);
    count_bubbles = 1;
    wait (pushed == push_limit && outstanding == 0);
    count_bubbles = 0;
    if (bubbles != 0)
      fail($sformatf("%0d bubbles at full rate", bubbles));

    run(500, 30, 50);
    run(500, 100, 20);
    run(500, 10, 95);

    // Two CUs are taken while the receiver stalls
    ready_percent = 0;
    push_percent  = 100;
    push_limit    = pushed + 3;
    repeat (40) @(posedge clk);
    if (outstanding != 2 || pushed != push_limit - 1)
      fail($sformatf("%0d CUs queued under a stalled receiver, expected 2", outstanding));
    ready_percent = 100;
    wait (pushed == push_limit && outstanding == 0);

    // Core reset in mid-CU
    push_percent  = 100;
    ready_percent = 60;
    push_limit    = pushed + 20;
    repeat (37) @(posedge clk);
    #(Period * 0.4);
    rst_n = 1'b0;
    #0.01;
    if (res_valid !== 1'b0)
      fail("res_valid did not fall with the reset");
    push_limit = pushed;
    repeat (3) @(posedge clk);
    #1;
    rst_n = 1'b1;
    repeat (10) @(posedge clk);
    if (res_valid)
      fail("beat sent after reset with nothing pushed");
    run(300, 50, 50);

    $display("CUs %0d, beats taken %0d, cycles %0d", pushed, taken, cycle);
    if (errors == 0)
      $display("RESULT PASS");
    else
      $display("RESULT FAIL (%0d errors)", errors);
    $finish;
  end

endmodule
