// =============================================================================
// clock_gate_tb.sv : clock gate wrapper testbench
// =============================================================================

`timescale 1ps / 1ps

module clock_gate_tb;

  logic clk = 1'b0;
  logic enable = 1'b0;
  logic scan_en = 1'b0;
  logic gclk;
  int   errors = 0;
  int   pulses = 0;

  always #500 clk = !clk;

  clock_gate u_gate (
    .clk     (clk),
    .enable  (enable),
    .scan_en (scan_en),
    .gclk    (gclk)
  );

  always @(posedge gclk) begin
    pulses++;
  end

  // The gated clock is never high while the clock is low
  always @(gclk) begin
    if (gclk && !clk) begin
      errors++;
      $display("ERROR at %0t: gated clock high outside a clock pulse", $time);
    end
  end

  task automatic expect_pulses(string what, int cycles, int want);
    pulses = 0;
    repeat (cycles) @(negedge clk);
    if (pulses != want) begin
      errors++;
      $display("ERROR %s: %0d pulses, want %0d", what, pulses, want);
    end
  endtask

  initial begin
    @(negedge clk);
    expect_pulses("disabled", 8, 0);
    enable = 1'b1;
    expect_pulses("enabled", 8, 8);
    enable = 1'b0;
    scan_en = 1'b1;
    expect_pulses("scan enable", 8, 8);
    scan_en = 1'b0;
    expect_pulses("disabled again", 4, 0);

    // Enable changes while the clock is high must not cut the pulse
    @(posedge clk);
    #200;
    enable = 1'b1;
    expect_pulses("enable during high phase", 4, 3);
    @(posedge clk);
    #200;
    enable = 1'b0;
    @(negedge clk);
    expect_pulses("disable during high phase", 4, 0);

    if (errors == 0) begin
      $display("clock_gate_tb: PASS");
    end else begin
      $display("clock_gate_tb: FAIL with %0d errors", errors);
    end
    $finish;
  end

endmodule
