// =============================================================================
// rank_tb.sv : rank unit testbench, latency and ordering
// =============================================================================

`timescale 1ns / 1ps

module rank_tb;

  localparam int SETS    = 4000;
  localparam int LIMIT   = 12;

  logic              clk = 1'b0;
  logic              rst_n = 1'b0;
  logic              start = 1'b0;
  logic [63:0][19:0] bin_values = '0;
  logic              hold;
  logic              valid;
  logic [23:0]       modes;

  always #0.5 clk = ~clk;

  rank dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .start      (start),
    .bin_values (bin_values),
    .hold       (hold),
    .valid      (valid),
    .modes      (modes)
  );

  // ---------------------------------------------------------------------------
  // Reference ranking
  // ---------------------------------------------------------------------------

  function automatic logic [23:0] expected_modes(input logic [63:0][19:0] values);
    logic [63:0] taken;
    logic [23:0] result;
    int          best;
    taken  = '0;
    result = '0;
    for (int r = 0; r < 4; r++) begin
      best = -1;
      for (int m = 0; m < 64; m++) begin
        if (!taken[m] && (best < 0 || values[m] > values[best])) begin
          best = m;
        end
      end
      taken[best]      = 1'b1;
      result[6*r +: 6] = 6'(best);
    end
    return result;
  endfunction

  // ---------------------------------------------------------------------------
  // Bin sets
  // ---------------------------------------------------------------------------

  function automatic logic [63:0][19:0] make_set(input int kind);
    logic [63:0][19:0] values;
    int                group;
    for (int m = 0; m < 64; m++) begin
      case (kind)
        0:       values[m] = 20'($urandom);
        1:       values[m] = 20'($urandom_range(0, 3));
        2:       values[m] = 20'($urandom_range(0, 1)) * 20'hFFFFF;
        3:       values[m] = '0;
        4:       values[m] = 20'($urandom_range(0, 40));
        5:       values[m] = 20'hFFFFF - 20'($urandom_range(0, 2));
        default: values[m] = 20'($urandom_range(0, 1023));
      endcase
    end
    // Best four crowded into one group or one supergroup
    if (kind == 6) begin
      group = $urandom_range(0, 15);
      for (int i = 0; i < 4; i++) begin
        values[4*group + i] = 20'hF0000 + 20'($urandom_range(0, 3));
      end
    end
    if (kind == 7) begin
      group = $urandom_range(0, 3);
      for (int i = 0; i < 16; i++) begin
        values[16*group + i] = 20'h80000 + 20'($urandom_range(0, 1));
      end
    end
    return values;
  endfunction

  // ---------------------------------------------------------------------------
  // Run
  // ---------------------------------------------------------------------------

  int errors = 0;
  int worst  = 0;
  int cycles;
  logic [23:0] wanted;

  initial begin
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);

    // Inputs change at the falling edge. The bins take the last vote at the
    // edge that starts the start cycle, so cycles counts from the cycle that
    // adds the last vote to the cycle in which valid is high.
    for (int n = 0; n < SETS; n++) begin
      bin_values = make_set(n % 8);
      start      = 1'b1;
      wanted     = expected_modes(bin_values);
      cycles     = 1;
      @(negedge clk);
      start = 1'b0;
      cycles++;
      while (!valid && cycles < 40) begin
        @(negedge clk);
        cycles++;
      end
      if (cycles > worst) begin
        worst = cycles;
      end
      if (!valid || modes !== wanted) begin
        errors++;
        if (errors <= 10) begin
          $display("set %0d kind %0d: modes %0d %0d %0d %0d, expected %0d %0d %0d %0d", n, n % 8,
                   modes[5:0], modes[11:6], modes[17:12], modes[23:18],
                   wanted[5:0], wanted[11:6], wanted[17:12], wanted[23:18]);
        end
      end
      // The next start in the valid cycle on odd sets, after a gap on even ones
      if (n % 2 == 0) begin
        repeat ($urandom_range(1, 5)) @(negedge clk);
      end
    end

    $display("sets %0d, errors %0d, worst latency %0d cycles (limit %0d)", SETS, errors, worst, LIMIT);
    $display("FIGURE rank_latency %0d", worst);
    if (errors == 0 && worst <= LIMIT) begin
      $display("RANK PASS");
    end else begin
      $display("RANK FAIL");
    end
    $finish;
  end

  // Modes hold between results
  logic [23:0] held;
  always @(negedge clk) begin
    if (valid) begin
      held <= modes;
    end else if (rst_n && held !== 'x && modes !== held) begin
      $display("modes changed without valid");
      errors++;
    end
  end

endmodule
