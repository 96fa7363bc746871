// =============================================================================
// mbist_ctrl.sv : March C- controller for all 24 macros
// =============================================================================

module mbist_ctrl (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        run,
  output logic        busy,
  output logic        done,
  output logic        pass,
  output logic        fail,
  output logic [4:0]  first_fail,
  output logic [23:0] fail_map,

  output logic        bist_sel,
  output logic        bist_ce,
  output logic        bist_we,
  output logic [7:0]  bist_addr,
  output logic        bist_wdata,
  output logic        bist_cmp,
  output logic        bist_cmp_low,
  output logic        bist_expect,
  input  logic [23:0] bist_fail
);

  // From the last operation to its fail flag at the result registers
  localparam logic [2:0] DRAIN_CYCLES = 3'd7;

  // ===========================================================================
  // March sequence
  // ===========================================================================

  // Elements 0 to 5: up w0, up r0w1, up r1w0, down r0w1, down r1w0, up r0
  logic       sweep;
  logic [2:0] element;
  logic       second;
  logic [7:0] address;
  logic [2:0] drain;

  logic       single;
  logic       descending;
  logic       step_read;
  logic       step_write;
  logic       step_last;
  logic       address_last;
  logic [2:0] element_next;

  assign single       = (element == 3'd0) || (element == 3'd5);
  assign descending   = (element == 3'd3) || (element == 3'd4);
  assign step_read    = (element != 3'd0) && !second;
  assign step_write   = (element == 3'd0) || second;
  assign step_last    = single || second;
  assign address_last = descending ? (address == 8'd0) : (address == 8'd255);
  assign element_next = element + 3'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy     <= 1'b0;
      bist_sel <= 1'b0;
      sweep    <= 1'b0;
      element  <= 3'd0;
      second   <= 1'b0;
      address  <= 8'd0;
      drain    <= 3'd0;
    end else if (run && !busy) begin
      busy     <= 1'b1;
      bist_sel <= 1'b1;
      sweep    <= 1'b1;
      element  <= 3'd0;
      second   <= 1'b0;
      address  <= 8'd0;
    end else if (sweep) begin
      if (!single) begin
        second <= !second;
      end
      if (step_last && address_last && element == 3'd5) begin
        sweep <= 1'b0;
        drain <= DRAIN_CYCLES;
      end else if (step_last && address_last) begin
        element <= element_next;
        address <= (element_next == 3'd3 || element_next == 3'd4) ? 8'd255 : 8'd0;
      end else if (step_last) begin
        address <= descending ? address - 8'd1 : address + 8'd1;
      end
    end else if (drain != 3'd0) begin
      drain <= drain - 3'd1;
      if (drain == 3'd1) begin
        busy     <= 1'b0;
        bist_sel <= 1'b0;
      end
    end
  end

  // ===========================================================================
  // Broadcast
  // ===========================================================================

  // Compare strobe and expected value trail the operation by three cycles,
  // to meet the read data at the wrappers' capture registers
  logic [2:0] compare_delay;
  logic [2:0] compare_low_delay;
  logic [2:0] expect_delay;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_ce           <= 1'b0;
      bist_we           <= 1'b0;
      compare_delay     <= 3'd0;
      compare_low_delay <= 3'd0;
      bist_cmp          <= 1'b0;
      bist_cmp_low      <= 1'b0;
    end else begin
      bist_ce           <= sweep;
      bist_we           <= sweep && step_write;
      compare_delay     <= {compare_delay[1:0], sweep && step_read};
      compare_low_delay <= {compare_low_delay[1:0], sweep && step_read && !address[7]};
      bist_cmp          <= compare_delay[2];
      bist_cmp_low      <= compare_low_delay[2];
    end
  end

  // Elements 1 and 3 write ones, elements 2 and 4 read them
  always_ff @(posedge clk) begin
    bist_addr    <= address;
    bist_wdata   <= element[0];
    expect_delay <= {expect_delay[1:0], !element[0]};
    bist_expect  <= expect_delay[2];
  end

  // ===========================================================================
  // Results
  // ===========================================================================

  logic [23:0] fail_flags;
  logic        fail_any;
  logic [4:0]  fail_lowest;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fail_flags <= 24'd0;
    end else begin
      fail_flags <= bist_fail;
    end
  end

  assign fail_any = |fail_flags;

  always_comb begin
    fail_lowest = 5'd0;
    for (int i = 23; i >= 0; i--) begin
      if (fail_flags[i]) begin
        fail_lowest = 5'(i);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done       <= 1'b0;
      pass       <= 1'b0;
      fail       <= 1'b0;
      first_fail <= 5'd0;
      fail_map   <= 24'd0;
    end else if (run && !busy) begin
      done       <= 1'b0;
      pass       <= 1'b0;
      fail       <= 1'b0;
      first_fail <= 5'd0;
      fail_map   <= 24'd0;
    end else begin
      if (fail_any) begin
        fail     <= 1'b1;
        fail_map <= fail_map | fail_flags;
      end
      if (fail_any && !fail) begin
        first_fail <= fail_lowest;
      end
      if (drain == 3'd1) begin
        done <= 1'b1;
        pass <= !fail && !fail_any;
      end
    end
  end

endmodule
