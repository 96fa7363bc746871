// =============================================================================
// vote_tb.sv : vote and rank testbench against the arithmetic
// =============================================================================

`timescale 1ns / 1ps

module vote_tb;

  localparam int BATCHES = 140;
  localparam int LIMIT   = 12;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        start = 1'b0;
  logic [3:0]  x4 = '0;
  logic [3:0]  y4 = '0;
  logic [1:0]  wlog = '0;
  logic [1:0]  hlog = '0;
  logic        slot = 1'b0;
  logic        busy;
  logic        grad_re;
  logic        grad_rslot;
  logic [7:0]  grad_raddr;
  logic [63:0] grad_rdata;
  logic        rank_valid;
  logic [23:0] rank_modes;

  always #0.5 clk = ~clk;

  vote dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (1'b0),
    .start      (start),
    .x4         (x4),
    .y4         (y4),
    .wlog       (wlog),
    .hlog       (hlog),
    .slot       (slot),
    .busy       (busy),
    .grad_re    (grad_re),
    .grad_rslot (grad_rslot),
    .grad_raddr (grad_raddr),
    .grad_rdata (grad_rdata),
    .rank_valid (rank_valid),
    .rank_modes (rank_modes)
  );

  int cycle = 0;
  always @(posedge clk) cycle <= cycle + 1;

  // ---------------------------------------------------------------------------
  // Gradient memory: input register, macro, capture register
  // ---------------------------------------------------------------------------

  logic [63:0] memory [2][256];
  logic        read_1;
  logic        slot_1;
  logic [7:0]  address_1;
  logic        read_2;
  logic [63:0] data_2;
  logic        data_valid;

  always @(posedge clk) begin
    read_1     <= grad_re;
    slot_1     <= grad_rslot;
    address_1  <= grad_raddr;
    read_2     <= read_1;
    data_2     <= memory[slot_1][address_1];
    data_valid <= read_2;
    // Anything but read data is noise
    grad_rdata <= read_2 ? data_2 : {$urandom, $urandom};
  end

  // ---------------------------------------------------------------------------
  // Arithmetic of the interface description, sections 5.1 to 5.4
  // ---------------------------------------------------------------------------

  localparam int A [64] = '{
    0,  0,  2,  2,  2,  2,  3,  3,  3,  3,  4,  4,  4,  4,  5,  5,  5,  5,  8,  8, 11, 11,
    11, 11, 12, 12, 12, 12, 13, 13, 13, 13, 14, 14, 14, 14, 16, 16, 18, 18, 18, 19, 19, 19,
    20, 20, 20, 21, 21, 21, 24, 24, 27, 27, 27, 28, 28, 28, 29, 29, 29, 30, 30, 30
  };
  localparam int D [64] = '{
    1, 3, 0, 1, 2, 3, 0, 1, 2, 3, 0, 1, 2, 3, 0, 1, 2, 3, 1, 3, 0, 1,
    2, 3, 0, 1, 2, 3, 0, 1, 2, 3, 0, 1, 2, 3, 1, 3, 1, 2, 3, 1, 2, 3,
    1, 2, 3, 1, 2, 3, 1, 3, 1, 2, 3, 1, 2, 3, 1, 2, 3, 1, 2, 3
  };
  localparam int RING [20] = '{0, 2, 3, 4, 5, 8, 11, 12, 13, 14, 16, 18, 19, 20, 21, 24, 27, 28, 29, 30};

  function automatic int dis(input int a);
    /* verilator no_inline_task */
    case (a)
      0, 2, 3, 29, 30:      return 8;
      4, 5, 27, 28:         return 4;
      6, 26:                return 2;
      8, 24:                return 0;
      10, 22:               return -2;
      11, 12, 20, 21:       return -4;
      13, 14, 16, 18, 19:   return -8;
      default: begin
        $display("dis(%0d) is not in the table", a);
        return 0;
      end
    endcase
  endfunction

  function automatic int nearest_mode(input int angle, input int xp, input int yp,
                                      input int width, input int height);
    /* verilator no_inline_task */
    int best = -1;
    int best_distance = 0;
    for (int m = 0; m < 64; m++) begin
      int a, d, s, nx, ny, off_x, off_y, distance;
      a = A[m];
      d = D[m];
      if (a % 16 != angle % 16) begin
        continue;
      end
      s  = (a < 16) ? 1 : -1;
      nx = dis(a);
      ny = dis((a + 8) % 32);
      if (a % 16 == 8 || (a % 16 != 0 && height >= width)) begin
        off_x = -width / 2;
        off_y = -height / 2 + s * ((d * height) >>> 3);
      end else begin
        off_x = -width / 2 + s * ((d * width) >>> 3);
        off_y = -height / 2;
      end
      distance = (xp + 1 + off_x) * nx + (yp + 1 + off_y) * ny;
      if (distance < 0) begin
        distance = -distance;
      end
      if (best < 0 || distance < best_distance) begin
        best          = m;
        best_distance = distance;
      end
    end
    return best;
  endfunction

  function automatic int ring_neighbour(input int angle, input int side);
    int position = 0;
    for (int i = 0; i < 20; i++) begin
      if (RING[i] == angle) begin
        position = i;
      end
    end
    return side ? RING[(position + 1) % 20] : RING[(position + 19) % 20];
  endfunction

  typedef int totals_t [64];

  function automatic void cu_totals(input int s, input int cx4, input int cy4, input int width,
                                  input int height, output totals_t totals);
    for (int m = 0; m < 64; m++) begin
      totals[m] = 0;
    end
    for (int by = 0; by < height / 4; by++) begin
      for (int bx = 0; bx < width / 4; bx++) begin
        logic [63:0] word;
        word = memory[s][(cy4 + by) * 16 + cx4 + bx];
        for (int p = 0; p < 4; p++) begin
          int amplitude, side, angle, xp, yp;
          amplitude = int'(word[16*p +: 10]);
          side      = int'(word[16*p + 10]);
          angle     = int'(word[16*p + 11 +: 5]);
          xp        = 4 * bx + 2 * (p % 2);
          yp        = 4 * by + 2 * (p / 2);
          totals[nearest_mode(angle, xp, yp, width, height)] += amplitude;
          totals[nearest_mode(ring_neighbour(angle, side), xp, yp, width, height)] += amplitude >> 1;
        end
      end
    end
  endfunction

  function automatic logic [23:0] ranked(input totals_t totals);
    logic [63:0] taken = '0;
    logic [23:0] result = '0;
    for (int r = 0; r < 4; r++) begin
      int best = -1;
      for (int m = 0; m < 64; m++) begin
        if (!taken[m] && (best < 0 || totals[m] > totals[best])) begin
          best = m;
        end
      end
      taken[best]      = 1'b1;
      result[6*r +: 6] = 6'(best);
    end
    return result;
  endfunction

  // ---------------------------------------------------------------------------
  // Gradient fills
  // ---------------------------------------------------------------------------

  function automatic logic [15:0] point_field(input int amplitude, input int side, input int angle);
    return {5'(angle), 1'(side), 10'(amplitude)};
  endfunction

  function automatic int random_angle();
    return RING[$urandom_range(0, 19)];
  endfunction

  string style_name [7] = '{"random", "ties", "zero", "one angle", "edge", "sparse", "full scale"};

  task automatic fill(input int style);
    int edge_angle = random_angle();
    int edge_x     = $urandom_range(0, 63);
    int edge_y     = $urandom_range(0, 63);
    int fixed_side = $urandom_range(0, 1);
    for (int s = 0; s < 2; s++) begin
      for (int b = 0; b < 256; b++) begin
        for (int p = 0; p < 4; p++) begin
          int amplitude, side, angle, x, y, nx, ny, across;
          side  = $urandom_range(0, 1);
          angle = random_angle();
          x     = 4 * (b % 16) + 2 * (p % 2);
          y     = 4 * (b / 16) + 2 * (p / 2);
          case (style)
            0: amplitude = $urandom_range(0, 1023);
            1: amplitude = $urandom_range(0, 1) * 2;
            2: amplitude = 0;
            3: begin
              amplitude = 1023;
              angle     = edge_angle;
              side      = fixed_side;
            end
            4: begin
              // Points near a straight line through (edge_x, edge_y) along the angle's normal
              nx     = dis(edge_angle);
              ny     = dis((edge_angle + 8) % 32);
              across = (x - edge_x) * nx + (y - edge_y) * ny;
              if (across >= -16 && across <= 16) begin
                amplitude = 900 + $urandom_range(0, 123);
                angle     = edge_angle;
              end else begin
                amplitude = $urandom_range(0, 20);
              end
            end
            5: amplitude = ($urandom_range(0, 15) == 0) ? $urandom_range(0, 1023) : 0;
            default: begin
              amplitude = 1023 - $urandom_range(0, 1);
              angle     = RING[$urandom_range(0, 2)];
            end
          endcase
          memory[s][b][16*p +: 16] = point_field(amplitude, side, angle);
        end
      end
    end
  endtask

  // ---------------------------------------------------------------------------
  // CU list, reads and results
  // ---------------------------------------------------------------------------

  typedef struct {
    int          x4;
    int          y4;
    int          wlog;
    int          hlog;
    int          slot;
    logic [23:0] modes;
  } cu_t;

  cu_t         issued [$];
  logic [8:0]  addresses [$];
  int          errors = 0;
  int          checked = 0;
  int          accept_cycle;
  int          first_read_worst = 0;
  int          first_read_best = 1000;
  int          last_data_cycle = 0;
  int          tail_worst = 0;
  int          pending_first_read = 0;
  int          remaining_reads = 0;

  // Shapes include 8x8, 16x32, 64x64 and 32x8; 8x64 and 64x8 are illegal
  function automatic void random_shape(output int w, output int h);
    do begin
      w = $urandom_range(0, 3);
      h = $urandom_range(0, 3);
    end while ((w == 0 && h == 3) || (w == 3 && h == 0));
  endfunction

  // Checks at the falling edge
  always @(negedge clk) begin
    if (rst_n && grad_re) begin
      if (addresses.size() == 0) begin
        $display("cycle %0d: read with no CU", cycle);
        errors++;
      end else begin
        logic [8:0] wanted;
        wanted = addresses.pop_front();
        if ({grad_rslot, grad_raddr} !== wanted) begin
          $display("cycle %0d: read slot %0d block %0d, expected slot %0d block %0d", cycle,
                   grad_rslot, grad_raddr, wanted[8], wanted[7:0]);
          errors++;
        end
      end
      if (pending_first_read != 0) begin
        if (cycle - accept_cycle > first_read_worst) first_read_worst = cycle - accept_cycle;
        if (cycle - accept_cycle < first_read_best) first_read_best = cycle - accept_cycle;
        pending_first_read = 0;
      end
      remaining_reads--;
    end
    if (rst_n && data_valid) begin
      last_data_cycle = cycle;
    end
    if (rst_n && rank_valid) begin
      if (issued.size() == 0) begin
        $display("cycle %0d: rank_valid with no CU", cycle);
        errors++;
      end else begin
        cu_t cu;
        cu = issued.pop_front();
        checked++;
        if (rank_modes !== cu.modes) begin
          errors++;
          if (errors <= 20) begin
            $display("CU %0dx%0d at (%0d,%0d) slot %0d: modes %0d %0d %0d %0d, expected %0d %0d %0d %0d",
                     8 << cu.wlog, 8 << cu.hlog, 4 * cu.x4, 4 * cu.y4, cu.slot,
                     rank_modes[5:0], rank_modes[11:6], rank_modes[17:12], rank_modes[23:18],
                     cu.modes[5:0], cu.modes[11:6], cu.modes[17:12], cu.modes[23:18]);
          end
        end
        if (cycle - last_data_cycle > tail_worst) tail_worst = cycle - last_data_cycle;
      end
    end
  end

  task automatic run_cu(input int cx4, input int cy4, input int cw, input int ch, input int cs,
                        input int gap);
    cu_t  cu;
    totals_t totals;
    cu_totals(cs, cx4, cy4, 8 << cw, 8 << ch, totals);
    cu.x4    = cx4;
    cu.y4    = cy4;
    cu.wlog  = cw;
    cu.hlog  = ch;
    cu.slot  = cs;
    cu.modes = ranked(totals);
    repeat (gap) @(negedge clk);
    while (busy) @(negedge clk);
    start = 1'b1;
    x4    = 4'(cx4);
    y4    = 4'(cy4);
    wlog  = 2'(cw);
    hlog  = 2'(ch);
    slot  = 1'(cs);
    for (int by = 0; by < (2 << ch); by++) begin
      for (int bx = 0; bx < (2 << cw); bx++) begin
        addresses.push_back({1'(cs), 4'(cy4 + by), 4'(cx4 + bx)});
      end
    end
    issued.push_back(cu);
    accept_cycle       = cycle;
    pending_first_read = 1;
    @(negedge clk);
    start = 1'b0;
    x4    = 4'($urandom);
    y4    = 4'($urandom);
  endtask

  // ---------------------------------------------------------------------------
  // Package helpers against the same arithmetic
  // ---------------------------------------------------------------------------

  task automatic check_package();
    for (int m = 0; m < 64; m++) begin
      if (gpm_pkg::MODE_ANGLE[m] != 5'(A[m]) || gpm_pkg::MODE_DISTANCE[m] != 2'(D[m])
          || gpm_pkg::mode_index(5'(A[m]), 2'(D[m])) != 6'(m)) begin
        $display("package tables differ at mode %0d", m);
        errors++;
      end
      for (int w = 0; w < 4; w++) begin
        for (int h = 0; h < 4; h++) begin
          int width, height, s, off_x, off_y;
          width  = 8 << w;
          height = 8 << h;
          s      = (A[m] < 16) ? 1 : -1;
          if (A[m] % 16 == 8 || (A[m] % 16 != 0 && height >= width)) begin
            off_x = -width / 2;
            off_y = -height / 2 + s * ((D[m] * height) >>> 3);
          end else begin
            off_x = -width / 2 + s * ((D[m] * width) >>> 3);
            off_y = -height / 2;
          end
          if (int'(gpm_pkg::offset_x(6'(m), 2'(w), 2'(h))) != off_x
              || int'(gpm_pkg::offset_y(6'(m), 2'(w), 2'(h))) != off_y) begin
            $display("package offsets differ at mode %0d, %0dx%0d", m, width, height);
            errors++;
          end
        end
      end
    end
    for (int i = 0; i < 20; i++) begin
      int a = RING[i];
      if (int'(gpm_pkg::normal_x(5'(a))) != dis(a) || int'(gpm_pkg::normal_y(5'(a))) != dis((a + 8) % 32)
          || int'(gpm_pkg::ring_next(5'(a))) != ring_neighbour(a, 1)
          || int'(gpm_pkg::ring_previous(5'(a))) != ring_neighbour(a, 0)) begin
        $display("package ring or normal differs at angle %0d", a);
        errors++;
      end
    end
  endtask

  // ---------------------------------------------------------------------------
  // Vectors from the reference model (+vectors=PREFIX: PREFIX.mem, PREFIX.cu)
  // ---------------------------------------------------------------------------

  logic [63:0] model_words [512];
  int          model_cus = 0;

  task automatic run_model_vectors(input string prefix);
    int          file, count, cx4, cy4, cw, ch, cs;
    logic [23:0] modes;
    totals_t     totals;
    $readmemh({prefix, ".mem"}, model_words);
    for (int i = 0; i < 512; i++) begin
      memory[i / 256][i % 256] = model_words[i];
    end
    file = $fopen({prefix, ".cu"}, "r");
    if (file == 0) begin
      $display("cannot open %s.cu", prefix);
      errors++;
      return;
    end
    void'($fscanf(file, "%d", count));
    for (int n = 0; n < count; n++) begin
      void'($fscanf(file, "%d %d %d %d %d %h", cx4, cy4, cw, ch, cs, modes));
      cu_totals(cs, cx4, cy4, 8 << cw, 8 << ch, totals);
      if (ranked(totals) !== modes) begin
        $display("model and testbench differ on CU %0d", n);
        errors++;
      end
      run_cu(cx4, cy4, cw, ch, cs, n % 3);
      model_cus++;
    end
    $fclose(file);
    while (issued.size() != 0) @(negedge clk);
  endtask

  initial begin
    int w, h, cx4, cy4, gap;
    string prefix;
    check_package();
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);

    for (int batch = 0; batch < BATCHES; batch++) begin
      fill(batch % 7);
      // Fixed shapes first, then random ones; even batches run back to back
      run_cu(0, 0, 0, 0, 0, 0);
      run_cu(4, 8, 1, 2, 1, 0);
      run_cu(0, 0, 3, 3, batch % 2, 0);
      run_cu(6, 14, 2, 0, 0, 0);
      run_cu(14, 0, 0, 1, 1, 0);
      for (int n = 0; n < 8; n++) begin
        random_shape(w, h);
        cx4 = $urandom_range(0, 16 - (2 << w));
        cy4 = $urandom_range(0, 16 - (2 << h));
        cx4 = cx4 - cx4 % (2 << w) * (n % 2);
        gap = (batch % 2 == 0) ? 0 : $urandom_range(0, 30);
        run_cu(cx4, cy4, w, h, $urandom_range(0, 1), gap);
      end
      // Let the batch drain before the memory changes
      while (issued.size() != 0) @(negedge clk);
      if (batch < 7) begin
        $display("batch %0d (%s) done, %0d CUs checked, %0d errors", batch, style_name[batch % 7],
                 checked, errors);
      end
    end

    // Reset in the middle of a CU, then CUs again
    fill(0);
    run_cu(0, 0, 3, 3, 0, 0);
    repeat (200) @(negedge clk);
    rst_n = 1'b0;
    issued.delete();
    addresses.delete();
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    for (int n = 0; n < 4; n++) begin
      run_cu(2 * n, 4, 1, 1, n % 2, 0);
    end
    while (issued.size() != 0) @(negedge clk);

    if ($value$plusargs("vectors=%s", prefix)) begin
      run_model_vectors(prefix);
      $display("model vectors: %0d CUs, %0d errors", model_cus, errors);
    end

    if (addresses.size() != 0) begin
      $display("%0d reads never issued", addresses.size());
      errors++;
    end
    $display("CUs %0d, errors %0d", checked, errors);
    $display("start to first grad_re: %0d to %0d cycles", first_read_best, first_read_worst);
    $display("last grad_rdata to rank_valid: at most %0d cycles", tail_worst);
    if (errors == 0 && checked == BATCHES * 13 + 4 + model_cus) begin
      $display("VOTE PASS");
    end else begin
      $display("VOTE FAIL");
    end
    $finish;
  end

  initial begin
    #2ms;
    $display("timeout");
    $display("VOTE FAIL");
    $finish;
  end

endmodule
