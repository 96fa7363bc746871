// =============================================================================
// ring_node.sv : register ring node and handshake initiator
// =============================================================================

module ring_node (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [3:0]  ring_node_id,

  input  logic        ring_in_valid,
  output logic        ring_in_ready,
  input  logic [7:0]  ring_in_data,
  output logic        ring_out_valid,
  input  logic        ring_out_ready,
  output logic [7:0]  ring_out_data,

  output logic        hs_req,
  output logic        hs_write,
  output logic [3:0]  hs_addr,
  output logic [31:0] hs_wdata,
  input  logic        hs_ack,
  input  logic [31:0] hs_rdata,
  input  logic        hs_err,
  input  logic        core_active
);

  localparam logic [3:0] ADDR_RING_STATUS = 4'd8;
  localparam logic [3:0] ADDR_CORE_LAST   = 4'd4;

  typedef enum logic [2:0] {
    RECEIVE,
    DECODE,
    SETUP,
    REQUEST,
    SEND
  } state_t;

  // ===========================================================================
  // Crossings from the core
  // ===========================================================================

  // Both synchronisers are left unreset, so that after a ring reset the node
  // sees the core's real acknowledge before it raises a new request
  logic ack;
  logic active;

  sync_2ff u_ack_sync (
    .clk (clk),
    .d   (hs_ack),
    .q   (ack)
  );

  sync_2ff u_active_sync (
    .clk (clk),
    .d   (core_active),
    .q   (active)
  );

  // ===========================================================================
  // Frame buffer
  // ===========================================================================

  // Bytes shift in at the top and out at the bottom, byte 0 first
  state_t      state;
  logic [47:0] frame;
  logic [2:0]  count;
  logic        in_ready;
  logic        out_valid;

  logic [3:0]  frame_node;
  logic [3:0]  frame_addr;
  logic        frame_done;
  logic        frame_write;
  logic [31:0] frame_data;
  logic        addressed;

  assign frame_node  = frame[3:0];
  assign frame_addr  = frame[11:8];
  assign frame_done  = frame[14];
  assign frame_write = frame[15];
  assign frame_data  = frame[47:16];
  assign addressed   = (frame_node == ring_node_id) && !frame_done;

  assign ring_in_ready  = in_ready && rst_n;
  assign ring_out_valid = out_valid && rst_n;
  assign ring_out_data  = frame[7:0];

  // ===========================================================================
  // Frame handling
  // ===========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state     <= RECEIVE;
      count     <= 3'd0;
      in_ready  <= 1'b1;
      out_valid <= 1'b0;
      hs_req    <= 1'b0;
    end else begin
      case (state)

        RECEIVE : begin
          if (ring_in_valid && in_ready) begin
            frame <= {ring_in_data, frame[47:8]};
            if (count == 3'd5) begin
              count    <= 3'd0;
              in_ready <= 1'b0;
              state    <= DECODE;
            end else begin
              count <= count + 3'd1;
            end
          end
        end

        DECODE : begin
          if (!addressed) begin
            out_valid <= 1'b1;
            state     <= SEND;
          end else if (frame_addr == ADDR_RING_STATUS) begin
            frame[14:13] <= 2'b10;
            if (!frame_write) begin
              frame[47:16] <= {24'd0, ring_node_id, 3'd0, !active};
            end
            out_valid <= 1'b1;
            state     <= SEND;
          end else if (frame_addr > ADDR_CORE_LAST) begin
            frame[14:13] <= 2'b11;
            out_valid    <= 1'b1;
            state        <= SEND;
          end else begin
            hs_write <= frame_write;
            hs_addr  <= frame_addr;
            hs_wdata <= frame_data;
            state    <= SETUP;
          end
        end

        // The command is held one cycle before the request rises
        SETUP : begin
          if (!active) begin
            frame[14:13] <= 2'b11;
            out_valid    <= 1'b1;
            state        <= SEND;
          end else if (!ack) begin
            hs_req <= 1'b1;
            state  <= REQUEST;
          end
        end

        // A core reset in mid-handshake answers the frame with an error
        REQUEST : begin
          if (!active) begin
            hs_req       <= 1'b0;
            frame[14:13] <= 2'b11;
            out_valid    <= 1'b1;
            state        <= SEND;
          end else if (ack) begin
            hs_req       <= 1'b0;
            frame[14:13] <= {1'b1, hs_err};
            if (!hs_write) begin
              frame[47:16] <= hs_rdata;
            end
            out_valid <= 1'b1;
            state     <= SEND;
          end
        end

        SEND : begin
          if (ring_out_ready && out_valid) begin
            frame <= {8'd0, frame[47:8]};
            if (count == 3'd5) begin
              count     <= 3'd0;
              out_valid <= 1'b0;
              in_ready  <= 1'b1;
              state     <= RECEIVE;
            end else begin
              count <= count + 3'd1;
            end
          end
        end

        default : begin
          state <= RECEIVE;
        end

      endcase
    end
  end

endmodule
