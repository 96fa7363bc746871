// =============================================================================
// gpm_ring_master.sv : register ring master and ring port monitor
// =============================================================================
`timescale 1ns/1ps

module gpm_ring_master (
  input  logic       clk_ring,
  input  logic       ring_strobe,
  input  logic       rst_ring_n,
  output logic       ring_in_valid,
  input  logic       ring_in_ready,
  output logic [7:0] ring_in_data,
  input  logic       ring_out_valid,
  output logic       ring_out_ready,
  input  logic [7:0] ring_out_data
);

  localparam int RESPONSE_TIMEOUT = 200;
  localparam int FORWARD_LATENCY  = 8;

  int          errors;
  int          stall_percent;
  bit          monitor_reset;
  bit          direct_reset;
  bit          silent;
  logic [31:0] random_state;
  longint      ring_cycle;

  // ---------------------------------------------------------------------------
  // Reset tracking
  // ---------------------------------------------------------------------------

  int          reset_epoch;
  int          edges_since_release;

  always @(negedge rst_ring_n) begin
    reset_epoch++;
    #0.001;
    if (monitor_reset && (ring_in_ready || ring_out_valid))
      fail($sformatf("ring_in_ready %0b ring_out_valid %0b just after rst_ring_n fell", ring_in_ready,
                     ring_out_valid));
  end

  always @(posedge rst_ring_n)
    edges_since_release = 0;

  always @(posedge clk_ring) begin
    ring_cycle++;
    if (edges_since_release < 1000)
      edges_since_release++;
  end

  // ---------------------------------------------------------------------------
  // Helpers
  // ---------------------------------------------------------------------------

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  task automatic fail(input string message);
    if (!silent)
      $display("%t  FAIL  ring: %s", $realtime, message);
    errors++;
  endtask

  // ---------------------------------------------------------------------------
  // Port sampling and output collection
  // ---------------------------------------------------------------------------

  logic [47:0] rx_frames[$];
  longint      rx_first_cycle[$];
  realtime     rx_end_time[$];
  int          outstanding;
  int          bytes_in;
  bit          in_take;
  bit          out_take;
  logic [7:0]  out_byte;
  logic [47:0] rx_frame;
  int          rx_count;
  longint      rx_start;
  int          rx_epoch;
  longint      last_in_cycle;
  realtime     first_in_time;

  initial begin
    errors        = 0;
    stall_percent = 0;
    monitor_reset = 0;
    direct_reset  = 0;
    silent        = 0;
    ring_cycle    = 0;
    reset_epoch   = 0;
    edges_since_release = 1000;
    outstanding   = 0;
    bytes_in      = 0;
    rx_count      = 0;
    rx_frame      = '0;
    rx_start      = 0;
    rx_epoch      = 0;
    in_take       = 0;
    out_take      = 0;
    out_byte      = '0;
    ring_in_valid  = 1'b0;
    ring_in_data   = 8'h00;
    ring_out_ready = 1'b1;
  end

  always begin
    @(posedge ring_strobe);
    in_take  = ring_in_valid && ring_in_ready;
    out_take = ring_out_valid && ring_out_ready;
    out_byte = ring_out_data;
    if (monitor_reset && !rst_ring_n && (ring_in_ready || ring_out_valid))
      fail($sformatf("ring_in_ready %0b ring_out_valid %0b while rst_ring_n is low", ring_in_ready,
                     ring_out_valid));
    if (monitor_reset && rst_ring_n && edges_since_release < 2 && ring_in_ready && !direct_reset)
      fail($sformatf("ring_in_ready high at edge %0d after rst_ring_n rose", edges_since_release + 1));

    @(negedge ring_strobe);
    if (in_take)
      bytes_in++;
    if (rx_epoch != reset_epoch) begin
      rx_epoch = reset_epoch;
      rx_count = 0;
    end
    if (out_take && monitor_reset) begin
      if (rx_count == 0)
        rx_start = ring_cycle;
      rx_frame[8*rx_count +: 8] = out_byte;
      rx_count++;
      if (rx_count == 6) begin
        rx_count = 0;
        if (outstanding == 0)
          fail($sformatf("frame %012h sent out with no frame outstanding", rx_frame));
        else begin
          rx_frames.push_back(rx_frame);
          rx_first_cycle.push_back(rx_start);
          rx_end_time.push_back($realtime);
        end
      end
    end
    ring_out_ready = monitor_reset && (next_random() % 100) >= stall_percent;
  end

  // ---------------------------------------------------------------------------
  // Frame transfer
  // ---------------------------------------------------------------------------

  // A ring reset in the middle drops the frame on both sides, so the task
  // returns aborted and the caller starts a new frame.
  task automatic send_frame(input logic [47:0] frame, output bit aborted);
    int epoch;

    aborted = 0;
    @(negedge ring_strobe);
    epoch = reset_epoch;
    for (int index = 0; index < 6; index++) begin
      ring_in_valid = 1'b1;
      ring_in_data  = frame[8*index +: 8];
      do begin
        @(negedge ring_strobe);
        if (reset_epoch != epoch) begin
          ring_in_valid = 1'b0;
          aborted = 1;
          return;
        end
      end while (!in_take);
      if (index == 0)
        first_in_time = $realtime;
    end
    ring_in_valid = 1'b0;
    last_in_cycle = ring_cycle;
    outstanding++;
  endtask

  task automatic receive_frame(output logic [47:0] frame, output longint latency, output realtime end_time,
                               output bit aborted);
    int epoch;
    int waited;

    epoch   = reset_epoch;
    aborted = 0;
    waited  = 0;
    frame   = '0;
    latency = 0;
    end_time = 0;
    while (rx_frames.size() == 0) begin
      @(negedge ring_strobe);
      if (reset_epoch != epoch) begin
        outstanding = 0;
        aborted = 1;
        return;
      end
      waited++;
      if (waited > RESPONSE_TIMEOUT) begin
        fail("no frame came back");
        outstanding = 0;
        aborted = 1;
        return;
      end
    end
    frame    = rx_frames.pop_front();
    latency  = rx_first_cycle.pop_front() - last_in_cycle;
    end_time = rx_end_time.pop_front();
    outstanding--;
  endtask

  // ---------------------------------------------------------------------------
  // Frames that must pass unchanged
  // ---------------------------------------------------------------------------

  task automatic forward(input logic [47:0] frame);
    logic [47:0] back;
    longint      latency;
    realtime     end_time;
    bit          aborted;

    send_frame(frame, aborted);
    if (!aborted)
      receive_frame(back, latency, end_time, aborted);
    if (aborted)
      fail($sformatf("frame %012h was not forwarded", frame));
    else if (back !== frame)
      fail($sformatf("frame %012h came back as %012h", frame, back));
    else if (stall_percent == 0 && latency > FORWARD_LATENCY)
      fail($sformatf("frame %012h left %0d ring cycles after its last byte", frame, latency));
  endtask

  // ---------------------------------------------------------------------------
  // Register access
  // ---------------------------------------------------------------------------

  realtime access_start_time;
  realtime access_end_time;

  task automatic access(input logic [7:0] node, input bit write, input logic [3:0] address,
                        input logic [31:0] write_data, output logic [31:0] read_data, output bit err,
                        output bit aborted);
    logic [47:0] frame;
    logic [47:0] back;
    logic [7:0]  command;
    longint      latency;
    realtime     end_time;

    command = {write, 1'b0, 1'b0, 1'b0, address};
    frame   = {write_data, command, node};
    read_data = '0;
    err = 0;
    send_frame(frame, aborted);
    access_start_time = first_in_time;
    if (aborted)
      return;
    receive_frame(back, latency, end_time, aborted);
    if (aborted)
      return;
    access_end_time = end_time;
    read_data = back[47:16];
    err = back[13];
    if (back[7:0] !== node || back[15] !== write || back[14] !== 1'b1 || back[12] !== 1'b0 ||
        back[11:8] !== address)
      fail($sformatf("access %012h answered with %012h", frame, back));
    if (write && back[47:16] !== write_data)
      fail($sformatf("write %012h answered with data %08h", frame, back[47:16]));
  endtask

endmodule
