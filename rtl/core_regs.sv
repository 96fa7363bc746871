// =============================================================================
// core_regs.sv : core registers and core side of the ring handshake
// =============================================================================

module core_regs (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        hs_req,
  input  logic        hs_write,
  input  logic [3:0]  hs_addr,
  input  logic [31:0] hs_wdata,
  output logic        hs_ack,
  output logic [31:0] hs_rdata,
  output logic        hs_err,
  output logic        core_active,

  input  logic        err_illegal_cu,
  input  logic        err_pred_tag,
  input  logic        err_src_frame,

  input  logic        drained,
  output logic        bist_pending,
  output logic        bist_active,

  output logic        mbist_run,
  input  logic        mbist_busy,
  input  logic        mbist_done,
  input  logic        mbist_pass,
  input  logic        mbist_fail,
  input  logic [4:0]  mbist_first_fail,
  input  logic [23:0] mbist_fail_map
);

  localparam logic [31:0] ID_VALUE = 32'h4750_4D01;

  localparam logic [3:0] ADDR_ID      = 4'd0;
  localparam logic [3:0] ADDR_CONTROL = 4'd1;
  localparam logic [3:0] ADDR_STATUS  = 4'd2;
  localparam logic [3:0] ADDR_FAILMAP = 4'd3;
  localparam logic [3:0] ADDR_ERROR   = 4'd4;

  // ===========================================================================
  // Handshake
  // ===========================================================================

  logic request;
  logic armed;
  logic command;

  // The request synchroniser has no reset, so that after a core reset it
  // shows the ring's real level and an old request is not taken as new
  sync_2ff u_request_sync (
    .clk (clk),
    .d   (hs_req),
    .q   (request)
  );

  // Armed once the request is seen low after reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      armed <= 1'b0;
    end else if (!request) begin
      armed <= 1'b1;
    end
  end

  assign command = armed && request && !hs_ack;

  // Acknowledge held until the request falls
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hs_ack <= 1'b0;
    end else if (command) begin
      hs_ack <= 1'b1;
    end else if (!request) begin
      hs_ack <= 1'b0;
    end
  end

  // The ring synchronises this level, so it leaves a register alone. The
  // first core edge in reset clears it.
  assign core_active = armed;

  // ===========================================================================
  // Error flags
  // ===========================================================================

  logic [2:0] errors;
  logic [2:0] error_events;
  logic [2:0] error_clear;

  assign error_events = {err_src_frame, err_pred_tag, err_illegal_cu};
  assign error_clear  = (command && hs_write && hs_addr == ADDR_ERROR) ? hs_wdata[2:0] : 3'd0;

  // An event in the cycle of a clearing write keeps its flag set
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      errors <= 3'd0;
    end else begin
      errors <= (errors & ~error_clear) | error_events;
    end
  end

  // ===========================================================================
  // MBIST start
  // ===========================================================================

  logic start_write;
  logic launch;

  assign start_write = command && hs_write && hs_addr == ADDR_CONTROL && hs_wdata[0];
  assign launch      = bist_pending && drained;

  // Pending until drained, active until the controller finishes
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_pending <= 1'b0;
      bist_active  <= 1'b0;
      mbist_run    <= 1'b0;
    end else begin
      mbist_run <= launch;
      if (launch) begin
        bist_pending <= 1'b0;
      end else if (start_write && !bist_active) begin
        bist_pending <= 1'b1;
      end
      if (launch) begin
        bist_active <= 1'b1;
      end else if (!mbist_run && !mbist_busy) begin
        bist_active <= 1'b0;
      end
    end
  end

  // ===========================================================================
  // Read data
  // ===========================================================================

  // Results of an earlier run read as 0 from the start write on
  logic        result_valid;
  logic [31:0] status;
  logic [31:0] failmap;
  logic [31:0] read_value;
  logic        read_error;

  assign result_valid = !bist_pending && !bist_active;

  always_comb begin
    status       = 32'd0;
    status[0]    = bist_pending;
    status[1]    = bist_active;
    status[2]    = result_valid && mbist_done;
    status[3]    = result_valid && mbist_pass;
    status[4]    = result_valid && mbist_fail;
    status[12:8] = result_valid ? mbist_first_fail : 5'd0;
  end

  assign failmap = {8'd0, result_valid ? mbist_fail_map : 24'd0};

  always_comb begin
    read_error = 1'b0;
    case (hs_addr)
      ADDR_ID      : read_value = ID_VALUE;
      ADDR_CONTROL : read_value = 32'd0;
      ADDR_STATUS  : read_value = status;
      ADDR_FAILMAP : read_value = failmap;
      ADDR_ERROR   : read_value = {29'd0, errors};
      default : begin
        read_value = 32'd0;
        read_error = 1'b1;
      end
    endcase
  end

  // Response, held for the ring until the next command
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hs_err <= 1'b0;
    end else if (command) begin
      hs_err <= read_error;
    end
  end

  always_ff @(posedge clk) begin
    if (command) begin
      hs_rdata <= read_value;
    end
  end

endmodule
