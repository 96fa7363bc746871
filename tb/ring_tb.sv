// =============================================================================
// ring_tb.sv : ring node, core registers and handshake testbench
// =============================================================================

`timescale 1ps / 1ps

module ring_tb;

  localparam int CORE_PERIOD = 943;
  localparam int RING_PERIOD = 10000;
  localparam logic [3:0] NODE = 4'd3;

  localparam logic [7:0] WRITE = 8'h80;
  localparam logic [7:0] DONE  = 8'h40;
  localparam logic [7:0] ERR   = 8'h20;

  // ===========================================================================
  // Clocks and resets
  // ===========================================================================

  logic clk_core = 1'b0;
  logic core_clock_hold = 1'b0;
  logic clk_ring = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_ring_n = 1'b0;
  logic core_rst_n;
  logic ring_rst_n;

  initial begin
    #137;
    forever begin
      #(CORE_PERIOD / 2);
      if (!core_clock_hold || clk_core) begin
        clk_core = !clk_core;
      end
    end
  end

  always #(RING_PERIOD / 2) clk_ring = !clk_ring;

  reset_sync u_core_reset (
    .clk       (clk_core),
    .rst_in_n  (rst_core_n),
    .test_mode (1'b0),
    .rst_n     (core_rst_n)
  );

  reset_sync u_ring_reset (
    .clk       (clk_ring),
    .rst_in_n  (rst_ring_n),
    .test_mode (1'b0),
    .rst_n     (ring_rst_n)
  );

  // ===========================================================================
  // Design
  // ===========================================================================

  logic         ring_in_valid = 1'b0;
  logic         ring_in_ready;
  logic [7:0]   ring_in_data = 8'd0;
  logic         ring_out_valid;
  logic         ring_out_ready = 1'b1;
  logic [7:0]   ring_out_data;

  logic         hs_req;
  logic         hs_write;
  logic [3:0]   hs_addr;
  logic [31:0]  hs_wdata;
  logic         hs_ack;
  logic [31:0]  hs_rdata;
  logic         hs_err;
  logic         core_active;

  logic         err_illegal_cu = 1'b0;
  logic         err_pred_tag_pulse = 1'b0;
  logic         err_pred_tag;
  logic         err_src_frame = 1'b0;
  logic         drained = 1'b1;
  logic         bist_pending;
  logic         bist_active;

  logic         mbist_run;
  logic         mbist_busy;
  logic         mbist_done;
  logic         mbist_pass;
  logic         mbist_fail;
  logic [4:0]   mbist_first_fail;
  logic [23:0]  mbist_fail_map;

  logic         bist_sel;
  logic         bist_ce;
  logic         bist_we;
  logic [7:0]   bist_addr;
  logic         bist_wdata;
  logic         bist_cmp;
  logic         bist_cmp_low;
  logic         bist_expect;
  logic [23:0]  bist_fail;
  logic [159:0] src_rdata;
  logic [159:0] pred0_rdata;
  logic [159:0] pred1_rdata;
  logic [63:0]  grad_rdata;

  ring_node u_ring (
    .clk            (clk_ring),
    .rst_n          (ring_rst_n),
    .ring_node_id   (NODE),
    .ring_in_valid  (ring_in_valid),
    .ring_in_ready  (ring_in_ready),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_ready (ring_out_ready),
    .ring_out_data  (ring_out_data),
    .hs_req         (hs_req),
    .hs_write       (hs_write),
    .hs_addr        (hs_addr),
    .hs_wdata       (hs_wdata),
    .hs_ack         (hs_ack),
    .hs_rdata       (hs_rdata),
    .hs_err         (hs_err),
    .core_active    (core_active)
  );

  core_regs u_core (
    .clk              (clk_core),
    .rst_n            (core_rst_n),
    .hs_req           (hs_req),
    .hs_write         (hs_write),
    .hs_addr          (hs_addr),
    .hs_wdata         (hs_wdata),
    .hs_ack           (hs_ack),
    .hs_rdata         (hs_rdata),
    .hs_err           (hs_err),
    .core_active      (core_active),
    .err_illegal_cu   (err_illegal_cu),
    .err_pred_tag     (err_pred_tag),
    .err_src_frame    (err_src_frame),
    .drained          (drained),
    .bist_pending     (bist_pending),
    .bist_active      (bist_active),
    .mbist_run        (mbist_run),
    .mbist_busy       (mbist_busy),
    .mbist_done       (mbist_done),
    .mbist_pass       (mbist_pass),
    .mbist_fail       (mbist_fail),
    .mbist_first_fail (mbist_first_fail),
    .mbist_fail_map   (mbist_fail_map)
  );

  mbist_ctrl u_mbist (
    .clk          (clk_core),
    .rst_n        (core_rst_n),
    .run          (mbist_run),
    .busy         (mbist_busy),
    .done         (mbist_done),
    .pass         (mbist_pass),
    .fail         (mbist_fail),
    .first_fail   (mbist_first_fail),
    .fail_map     (mbist_fail_map),
    .bist_sel     (bist_sel),
    .bist_ce      (bist_ce),
    .bist_we      (bist_we),
    .bist_addr    (bist_addr),
    .bist_wdata   (bist_wdata),
    .bist_cmp     (bist_cmp),
    .bist_cmp_low (bist_cmp_low),
    .bist_expect  (bist_expect),
    .bist_fail    (bist_fail)
  );

  mem_array u_mem (
    .clk          (clk_core),
    .rst_n        (core_rst_n),
    .src_we       (1'b0),
    .src_wslot    (1'b0),
    .src_waddr    (8'd0),
    .src_wdata    (160'd0),
    .src_re       (1'b0),
    .src_rslot    (1'b0),
    .src_raddr    (8'd0),
    .src_rdata    (src_rdata),
    .pred_we      (1'b0),
    .pred_wcand   (1'b0),
    .pred_waddr   (8'd0),
    .pred_wdata   (160'd0),
    .pred_re      (1'b0),
    .pred_raddr   (8'd0),
    .pred0_rdata  (pred0_rdata),
    .pred1_rdata  (pred1_rdata),
    .grad_we      (1'b0),
    .grad_wslot   (1'b0),
    .grad_waddr   (8'd0),
    .grad_wdata   (64'd0),
    .grad_re      (1'b0),
    .grad_rslot   (1'b0),
    .grad_raddr   (8'd0),
    .grad_rdata   (grad_rdata),
    .bist_sel     (bist_sel),
    .bist_ce      (bist_ce),
    .bist_we      (bist_we),
    .bist_addr    (bist_addr),
    .bist_wdata   (bist_wdata),
    .bist_cmp     (bist_cmp),
    .bist_cmp_low (bist_cmp_low),
    .bist_expect  (bist_expect),
    .bist_fail    (bist_fail)
  );

  // ===========================================================================
  // Monitors
  // ===========================================================================

  int errors = 0;
  int commands = 0;
  int runs = 0;
  int core_cycle = 0;
  logic error_on_clear = 1'b0;

  task automatic fail_check(string what);
    errors++;
    $display("ERROR at %0t: %s", $time, what);
  endtask

  // Error event in the very cycle of a clearing write
  assign err_pred_tag = err_pred_tag_pulse
                      || (error_on_clear && u_core.command && hs_write && hs_addr == 4'd4);

  always @(posedge clk_core) begin
    core_cycle++;
    if (u_core.command) begin
      commands++;
    end
    if (mbist_run) begin
      runs++;
    end
  end

  // No ready or valid while the ring is in reset
  always @(negedge rst_ring_n) begin
    #1;
    if (ring_in_ready || ring_out_valid) begin
      fail_check("ring handshake outputs active in reset");
    end
  end

  // Ready returns no earlier than two ring edges after the reset rises
  always @(posedge rst_ring_n) begin
    int edges = 0;
    while (!ring_in_ready) begin
      @(posedge clk_ring);
      edges++;
    end
    if (edges < 2) begin
      fail_check($sformatf("ring_in_ready back %0d edges after reset", edges));
    end
  end

  // ===========================================================================
  // Ring driver and receiver
  // ===========================================================================

  logic [7:0]  in_bytes [$];
  logic [47:0] out_frames [$];
  logic [47:0] out_frame;
  int          out_count = 0;
  int          last_in_cycle = 0;
  int          last_out_cycle = 0;
  int          ring_cycle = 0;
  logic        random_ready = 1'b0;

  always @(posedge clk_ring) begin
    ring_cycle++;
    if (ring_in_valid && ring_in_ready) begin
      void'(in_bytes.pop_front());
      last_in_cycle = ring_cycle;
    end
    if (in_bytes.size() > 0) begin
      ring_in_valid <= 1'b1;
      ring_in_data  <= in_bytes[0];
    end else begin
      ring_in_valid <= 1'b0;
    end
  end

  always @(posedge clk_ring) begin
    if (!ring_rst_n) begin
      out_count = 0;
    end else if (ring_out_valid && ring_out_ready) begin
      out_frame = {ring_out_data, out_frame[47:8]};
      out_count++;
      if (out_count == 6) begin
        out_frames.push_back(out_frame);
        out_count = 0;
        last_out_cycle = ring_cycle;
      end
    end
    ring_out_ready <= random_ready ? 1'($urandom_range(0, 1)) : 1'b1;
  end

  task automatic push_frame(logic [7:0] node, logic [7:0] cmd, logic [31:0] data);
    in_bytes.push_back(node);
    in_bytes.push_back(cmd);
    in_bytes.push_back(data[7:0]);
    in_bytes.push_back(data[15:8]);
    in_bytes.push_back(data[23:16]);
    in_bytes.push_back(data[31:24]);
  endtask

  task automatic pull_frame(output logic [47:0] frame);
    int waited = 0;
    while (out_frames.size() == 0) begin
      @(posedge clk_ring);
      waited++;
      if (waited > 2000) begin
        fail_check("no frame out");
        $finish;
      end
    end
    frame = out_frames.pop_front();
  endtask

  task automatic access(logic [7:0] node, logic [7:0] cmd, logic [31:0] data, output logic [47:0] frame);
    push_frame(node, cmd, data);
    pull_frame(frame);
  endtask

  // One register access, checked against the expected response
  task automatic expect_access(string what, logic [7:0] cmd, logic [31:0] data,
                               logic [7:0] want_cmd, logic [31:0] want_data);
    logic [47:0] frame;
    access({4'd0, NODE}, cmd, data, frame);
    if (frame !== {want_data, want_cmd, 4'd0, NODE}) begin
      fail_check($sformatf("%s: got %h want %h", what, frame, {want_data, want_cmd, 4'd0, NODE}));
    end
  endtask

  task automatic read_reg(logic [3:0] addr, output logic [31:0] data, output logic err);
    logic [47:0] frame;
    access({4'd0, NODE}, {4'd0, addr}, 32'hdead_beef, frame);
    if (frame[15:8] !== (DONE | {4'd0, addr} | (frame[13] ? ERR : 8'd0))) begin
      fail_check($sformatf("read %0d: bad command byte %h", addr, frame[15:8]));
    end
    data = frame[47:16];
    err  = frame[13];
  endtask

  task automatic read_ok(logic [3:0] addr, output logic [31:0] data);
    logic err;
    read_reg(addr, data, err);
    if (err) begin
      fail_check($sformatf("read %0d answered with err", addr));
    end
  endtask

  task automatic write_reg(logic [3:0] addr, logic [31:0] data, output logic err);
    logic [47:0] frame;
    access({4'd0, NODE}, WRITE | {4'd0, addr}, data, frame);
    err = frame[13];
  endtask

  task automatic wait_status(logic [4:0] mask, logic [4:0] value);
    logic [31:0] data;
    int polls = 0;
    do begin
      read_ok(4'd2, data);
      polls++;
      if (polls > 100) begin
        fail_check($sformatf("status %h never matched %h/%h", data, mask, value));
        return;
      end
    end while ((data[4:0] & mask) != value);
  endtask

  task automatic pulse_core_reset(int cycles);
    rst_core_n = 1'b0;
    repeat (cycles) @(posedge clk_core);
    #100;
    rst_core_n = 1'b1;
  endtask

  task automatic ring_reset(int cycles);
    rst_ring_n = 1'b0;
    in_bytes.delete();
    repeat (cycles) @(posedge clk_ring);
    #1000;
    rst_ring_n = 1'b1;
  endtask

  // ===========================================================================
  // Cases
  // ===========================================================================

  logic [47:0] frame;
  logic [31:0] data;
  logic        err;
  int          baseline;
  int          start_cycle;

  initial begin
    #25000;
    rst_core_n = 1'b1;
    #13000;
    rst_ring_n = 1'b1;
    wait (ring_rst_n && core_rst_n);
    repeat (4) @(posedge clk_ring);

    // Identity, control and unknown addresses
    expect_access("id", 8'h00, 32'h0, DONE, 32'h4750_4d01);
    expect_access("control read", 8'h01, 32'h1234, DONE | 8'h01, 32'h0);
    expect_access("id write", WRITE, 32'h1234, DONE | WRITE, 32'h1234);
    expect_access("id after write", 8'h00, 32'h0, DONE, 32'h4750_4d01);
    expect_access("ring status", 8'h08, 32'hffff_ffff, DONE | 8'h08, {24'd0, NODE, 4'd0});
    expect_access("ring status write", WRITE | 8'h08, 32'h55, DONE | WRITE | 8'h08, 32'h55);
    for (int a = 5; a < 16; a++) begin
      if (a != 8) begin
        expect_access($sformatf("address %0d", a), 8'(a), 32'h77, DONE | ERR | 8'(a), 32'h77);
      end
    end
    access({4'ha, NODE}, 8'h00, 32'h0, frame);
    if (frame[47:16] !== 32'h4750_4d01) begin
      fail_check("upper node bits not ignored");
    end

    // Frames not executed pass unchanged within 8 cycles
    access(8'h05, 8'h00, 32'h1111_2222, frame);
    if (frame !== {32'h1111_2222, 8'h00, 8'h05}) begin
      fail_check("other node's frame changed");
    end
    if (last_out_cycle - last_in_cycle > 8) begin
      fail_check($sformatf("forwarding took %0d cycles", last_out_cycle - last_in_cycle));
    end
    $display("ring_tb: forwarding latency %0d clk_ring cycles", last_out_cycle - last_in_cycle);
    access({4'd0, NODE}, DONE | WRITE | 8'h01, 32'h1, frame);
    if (frame !== {32'h1, DONE | WRITE | 8'h01, 4'd0, NODE} || bist_pending) begin
      fail_check("done frame executed");
    end

    // Back-pressure on the output and back-to-back frames
    random_ready = 1'b1;
    for (int i = 0; i < 8; i++) begin
      push_frame(8'(i), 8'(i), 32'(i * 3));
    end
    for (int i = 0; i < 8; i++) begin
      pull_frame(frame);
      if (i == NODE && frame !== {32'h0, DONE | 8'(i), 8'(i)}) begin
        fail_check("stream frame for this node");
      end
      if (i != NODE && frame !== {32'(i * 3), 8'(i), 8'(i)}) begin
        fail_check($sformatf("stream frame %0d: %h", i, frame));
      end
    end
    random_ready = 1'b0;

    // Sticky errors, clear, and an event during the clear
    @(posedge clk_core);
    err_illegal_cu <= 1'b1;
    err_src_frame  <= 1'b1;
    @(posedge clk_core);
    err_illegal_cu <= 1'b0;
    err_src_frame  <= 1'b0;
    expect_access("error flags", 8'h04, 32'h0, DONE | 8'h04, 32'h5);
    expect_access("error clear", WRITE | 8'h04, 32'h1, DONE | WRITE | 8'h04, 32'h1);
    expect_access("error after clear", 8'h04, 32'h0, DONE | 8'h04, 32'h4);
    error_on_clear = 1'b1;
    @(posedge clk_core);
    err_pred_tag_pulse <= 1'b1;
    @(posedge clk_core);
    err_pred_tag_pulse <= 1'b0;
    expect_access("error set", 8'h04, 32'h0, DONE | 8'h04, 32'h6);
    expect_access("clear with event", WRITE | 8'h04, 32'h2, DONE | WRITE | 8'h04, 32'h2);
    error_on_clear = 1'b0;
    expect_access("event wins", 8'h04, 32'h0, DONE | 8'h04, 32'h6);
    expect_access("clear all", WRITE | 8'h04, 32'h7, DONE | WRITE | 8'h04, 32'h7);
    expect_access("all clear", 8'h04, 32'h0, DONE | 8'h04, 32'h0);

    // MBIST from the ring
    baseline = runs;
    start_cycle = core_cycle;
    write_reg(4'd1, 32'h1, err);
    wait_status(5'b00100, 5'b00100);
    $display("ring_tb: MBIST start write to done read %0d clk_core cycles", core_cycle - start_cycle);
    read_ok(4'd2, data);
    if (data !== 32'h0000_000c) begin
      fail_check($sformatf("status after clean run %h", data));
    end
    read_ok(4'd3, data);
    if (data !== 32'h0 || runs != baseline + 1) begin
      fail_check("fail map or run count after a clean run");
    end

    // A start waits for the drain, and a second start is ignored
    drained = 1'b0;
    baseline = runs;
    write_reg(4'd1, 32'h1, err);
    read_ok(4'd2, data);
    if (data[4:0] !== 5'b00001) begin
      fail_check($sformatf("status while pending %h", data));
    end
    write_reg(4'd1, 32'h1, err);
    repeat (20) @(posedge clk_ring);
    drained = 1'b1;
    wait_status(5'b00010, 5'b00010);
    write_reg(4'd1, 32'h1, err);
    wait_status(5'b00100, 5'b00100);
    if (runs != baseline + 1) begin
      fail_check($sformatf("%0d runs for starts while pending or running", runs - baseline));
    end

    // -------------------------------------------------------------------------
    // Core reset alone before the core takes the request
    // -------------------------------------------------------------------------
    drained = 1'b0;
    baseline = commands;
    push_frame({4'd0, NODE}, WRITE | 8'h01, 32'h1);
    wait (hs_req);
    rst_core_n = 1'b0;
    repeat (3) @(posedge clk_core);
    rst_core_n = 1'b1;
    pull_frame(frame);
    if (frame[15:8] !== (DONE | ERR | WRITE | 8'h01)) begin
      fail_check($sformatf("core reset in handshake answered %h", frame[15:8]));
    end
    if (commands != baseline) begin
      fail_check("command taken across a core reset");
    end
    wait_status(5'b11111, 5'b00000);
    $display("ring_tb: core reset before execution answered err %0d", frame[13]);

    // -------------------------------------------------------------------------
    // Core reset alone after the core took the request
    // -------------------------------------------------------------------------
    baseline = commands;
    push_frame({4'd0, NODE}, WRITE | 8'h01, 32'h1);
    wait (hs_ack);
    rst_core_n = 1'b0;
    repeat (2) @(posedge clk_core);
    rst_core_n = 1'b1;
    pull_frame(frame);
    if (commands != baseline + 1) begin
      fail_check($sformatf("%0d commands for one frame across a core reset", commands - baseline));
    end
    $display("ring_tb: core reset after execution answered err %0d", frame[13]);
    expect_access("id after core reset", 8'h00, 32'h0, DONE, 32'h4750_4d01);
    wait_status(5'b11111, 5'b00000);

    // -------------------------------------------------------------------------
    // Core held in reset: node reports it and answers with err
    // -------------------------------------------------------------------------
    @(posedge clk_core);
    err_illegal_cu <= 1'b1;
    @(posedge clk_core);
    err_illegal_cu <= 1'b0;
    rst_core_n = 1'b0;
    repeat (4) @(posedge clk_ring);
    expect_access("ring status in core reset", 8'h08, 32'h0, DONE | 8'h08, {24'd0, NODE, 4'd1});
    expect_access("read in core reset", 8'h00, 32'h0, DONE | ERR, 32'h0);

    // Access in the first cycle after the core reset ends
    push_frame({4'd0, NODE}, 8'h00, 32'h0);
    @(posedge clk_core);
    rst_core_n = 1'b1;
    pull_frame(frame);
    $display("ring_tb: read at core reset release answered err %0d data %h", frame[13], frame[47:16]);
    if (!frame[13] && frame[47:16] !== 32'h4750_4d01) begin
      fail_check("read at core reset release");
    end
    expect_access("errors cleared by core reset", 8'h04, 32'h0, DONE | 8'h04, 32'h0);

    // -------------------------------------------------------------------------
    // Ring reset alone in mid-handshake, before the acknowledge
    // -------------------------------------------------------------------------
    baseline = commands;
    push_frame({4'd0, NODE}, WRITE | 8'h04, 32'h7);
    wait (hs_req);
    ring_reset(2);
    if (commands > baseline + 1) begin
      fail_check("command repeated across a ring reset");
    end
    $display("ring_tb: ring reset before acknowledge, core took %0d command", commands - baseline);

    // Access in the first cycle after the ring reset ends
    baseline = commands;
    rst_ring_n = 1'b0;
    push_frame({4'd0, NODE}, 8'h00, 32'h0);
    repeat (2) @(posedge clk_ring);
    rst_ring_n = 1'b1;
    pull_frame(frame);
    if (frame !== {32'h4750_4d01, DONE, 4'd0, NODE} || commands != baseline + 1) begin
      fail_check($sformatf("read at ring reset release %h", frame));
    end

    // -------------------------------------------------------------------------
    // Ring reset alone while the acknowledge is high
    // -------------------------------------------------------------------------
    baseline = commands;
    push_frame({4'd0, NODE}, 8'h00, 32'h0);
    wait (hs_ack);
    ring_reset(1);
    push_frame({4'd0, NODE}, 8'h02, 32'h0);
    pull_frame(frame);
    if (frame[15:8] !== (DONE | 8'h02) || commands != baseline + 2) begin
      fail_check($sformatf("after ring reset with acknowledge high: %h, %0d commands", frame, commands - baseline));
    end

    // -------------------------------------------------------------------------
    // Ring reset while the core still holds its acknowledge
    // -------------------------------------------------------------------------
    // The core clock stops with the acknowledge high, so the next request
    // must wait until the core sees the request low and drops it
    baseline = commands;
    push_frame({4'd0, NODE}, 8'h00, 32'h0);
    wait (hs_ack);
    core_clock_hold = 1'b1;
    ring_reset(1);
    push_frame({4'd0, NODE}, 8'h02, 32'h0);
    repeat (30) @(posedge clk_ring);
    if (hs_req || out_frames.size() != 0) begin
      fail_check("request raised while the acknowledge is high");
    end
    core_clock_hold = 1'b0;
    pull_frame(frame);
    if (frame !== {32'h0, DONE | 8'h02, 4'd0, NODE} || commands != baseline + 2) begin
      fail_check($sformatf("after the held acknowledge: %h, %0d commands", frame, commands - baseline));
    end

    // -------------------------------------------------------------------------
    // Ring reset during an MBIST run: the run completes
    // -------------------------------------------------------------------------
    drained = 1'b1;
    write_reg(4'd1, 32'h1, err);
    repeat (50) @(posedge clk_ring);
    if (!mbist_busy) begin
      fail_check("MBIST not running");
    end
    ring_reset(3);
    wait_status(5'b11110, 5'b01100);

    // -------------------------------------------------------------------------
    // Core reset during an MBIST run: the run and its status are cleared
    // -------------------------------------------------------------------------
    baseline = runs;
    write_reg(4'd1, 32'h1, err);
    repeat (50) @(posedge clk_ring);
    pulse_core_reset(5);
    repeat (10) @(posedge clk_ring);
    if (mbist_busy || bist_sel) begin
      fail_check("MBIST survives a core reset");
    end
    wait_status(5'b11111, 5'b00000);
    repeat (400) @(posedge clk_ring);
    wait_status(5'b11111, 5'b00000);
    if (runs != baseline + 1) begin
      fail_check("MBIST restarted after a core reset");
    end

    // Normal operation afterwards
    expect_access("id at end", 8'h00, 32'h0, DONE, 32'h4750_4d01);

    $display("ring_tb: %0d core commands", commands);
    if (errors == 0) begin
      $display("ring_tb: PASS");
    end else begin
      $display("ring_tb: FAIL with %0d errors", errors);
    end
    $finish;
  end

endmodule
