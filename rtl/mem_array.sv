// =============================================================================
// mem_array.sv : source, prediction and gradient memories
// =============================================================================

module mem_array (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         src_we,
  input  logic         src_wslot,
  input  logic [7:0]   src_waddr,
  input  logic [159:0] src_wdata,
  input  logic         src_re,
  input  logic         src_rslot,
  input  logic [7:0]   src_raddr,
  output logic [159:0] src_rdata,

  input  logic         pred_we,
  input  logic         pred_wcand,
  input  logic [7:0]   pred_waddr,
  input  logic [159:0] pred_wdata,
  input  logic         pred_re,
  input  logic [7:0]   pred_raddr,
  output logic [159:0] pred0_rdata,
  output logic [159:0] pred1_rdata,

  input  logic         grad_we,
  input  logic         grad_wslot,
  input  logic [7:0]   grad_waddr,
  input  logic [63:0]  grad_wdata,
  input  logic         grad_re,
  input  logic         grad_rslot,
  input  logic [7:0]   grad_raddr,
  output logic [63:0]  grad_rdata,

  input  logic         bist_sel,
  input  logic         bist_ce,
  input  logic         bist_we,
  input  logic [7:0]   bist_addr,
  input  logic         bist_wdata,
  input  logic         bist_cmp,
  input  logic         bist_cmp_low,
  input  logic         bist_expect,
  output logic [23:0]  bist_fail
);

  // ===========================================================================
  // Functional requests
  // ===========================================================================

  logic         src0_ce;
  logic         src0_we;
  logic [7:0]   src0_addr;
  logic         src1_ce;
  logic         src1_we;
  logic [7:0]   src1_addr;

  logic         pred0_ce;
  logic         pred0_we;
  logic [7:0]   pred0_addr;
  logic         pred1_ce;
  logic         pred1_we;
  logic [7:0]   pred1_addr;

  logic [3:0]   grad_ce;
  logic [3:0]   grad_we_macro;
  logic [6:0]   grad_addr [4];

  // Source: ingest writes the filling slot, refine reads the active one
  assign src0_we   = src_we && !src_wslot;
  assign src1_we   = src_we && src_wslot;
  assign src0_ce   = src0_we || (src_re && !src_rslot);
  assign src1_ce   = src1_we || (src_re && src_rslot);
  assign src0_addr = src0_we ? src_waddr : src_raddr;
  assign src1_addr = src1_we ? src_waddr : src_raddr;

  // Prediction: one candidate written, both read
  assign pred0_we   = pred_we && !pred_wcand;
  assign pred1_we   = pred_we && pred_wcand;
  assign pred0_ce   = pred0_we || pred_re;
  assign pred1_ce   = pred1_we || pred_re;
  assign pred0_addr = pred0_we ? pred_waddr : pred_raddr;
  assign pred1_addr = pred1_we ? pred_waddr : pred_raddr;

  // Gradient: macro index is slot * 2 + block[7]
  always_comb begin
    for (int m = 0; m < 4; m++) begin
      grad_we_macro[m] = grad_we && ({grad_wslot, grad_waddr[7]} == 2'(m));
      grad_ce[m]       = grad_we_macro[m] || (grad_re && {grad_rslot, grad_raddr[7]} == 2'(m));
      grad_addr[m]     = grad_we_macro[m] ? grad_waddr[6:0] : grad_raddr[6:0];
    end
  end

  // ===========================================================================
  // BIST broadcast, registered once at each group
  // ===========================================================================

  logic         src_bist_sel;
  logic         src_bist_ce;
  logic         src_bist_we;
  logic [7:0]   src_bist_addr;
  logic         src_bist_wdata;
  logic         src_bist_cmp;
  logic         src_bist_expect;

  logic         pred_bist_sel;
  logic         pred_bist_ce;
  logic         pred_bist_we;
  logic [7:0]   pred_bist_addr;
  logic         pred_bist_wdata;
  logic         pred_bist_cmp;
  logic         pred_bist_expect;

  logic         grad_bist_sel;
  logic         grad_bist_ce;
  logic         grad_bist_we;
  logic [6:0]   grad_bist_addr;
  logic         grad_bist_wdata;
  logic         grad_bist_cmp;
  logic         grad_bist_expect;

  // Source group
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      src_bist_sel <= 1'b0;
      src_bist_ce  <= 1'b0;
      src_bist_we  <= 1'b0;
      src_bist_cmp <= 1'b0;
    end else begin
      src_bist_sel <= bist_sel;
      src_bist_ce  <= bist_ce;
      src_bist_we  <= bist_we;
      src_bist_cmp <= bist_cmp;
    end
  end

  always_ff @(posedge clk) begin
    src_bist_addr   <= bist_addr;
    src_bist_wdata  <= bist_wdata;
    src_bist_expect <= bist_expect;
  end

  // Prediction group
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pred_bist_sel <= 1'b0;
      pred_bist_ce  <= 1'b0;
      pred_bist_we  <= 1'b0;
      pred_bist_cmp <= 1'b0;
    end else begin
      pred_bist_sel <= bist_sel;
      pred_bist_ce  <= bist_ce;
      pred_bist_we  <= bist_we;
      pred_bist_cmp <= bist_cmp;
    end
  end

  always_ff @(posedge clk) begin
    pred_bist_addr   <= bist_addr;
    pred_bist_wdata  <= bist_wdata;
    pred_bist_expect <= bist_expect;
  end

  // Gradient group
  // The 128-deep macros sit out the upper half of every march element
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grad_bist_sel <= 1'b0;
      grad_bist_ce  <= 1'b0;
      grad_bist_we  <= 1'b0;
      grad_bist_cmp <= 1'b0;
    end else begin
      grad_bist_sel <= bist_sel;
      grad_bist_ce  <= bist_ce && !bist_addr[7];
      grad_bist_we  <= bist_we && !bist_addr[7];
      grad_bist_cmp <= bist_cmp_low;
    end
  end

  always_ff @(posedge clk) begin
    grad_bist_addr   <= bist_addr[6:0];
    grad_bist_wdata  <= bist_wdata;
    grad_bist_expect <= bist_expect;
  end

  // ===========================================================================
  // Macros
  // ===========================================================================

  logic [159:0] src0_rdata;
  logic [159:0] src1_rdata;
  logic [63:0]  grad_rdata_macro [4];

  // Source slot 0
  sram_256x32_wrap u_src0_m0 (
    .clk         (clk),
    .rst_n       (rst_n),
    .ce          (src0_ce),
    .we          (src0_we),
    .addr        (src0_addr),
    .wdata       (src_wdata[31:0]),
    .rdata       (src0_rdata[31:0]),
    .bist_sel    (src_bist_sel),
    .bist_ce     (src_bist_ce),
    .bist_we     (src_bist_we),
    .bist_addr   (src_bist_addr),
    .bist_wdata  (src_bist_wdata),
    .bist_cmp    (src_bist_cmp),
    .bist_expect (src_bist_expect),
    .bist_fail   (bist_fail[0])
  );

  sram_256x32_wrap u_src0_m1 (
    .clk         (clk),
    .rst_n       (rst_n),
    .ce          (src0_ce),
    .we          (src0_we),
    .addr        (src0_addr),
    .wdata       (src_wdata[63:32]),
    .rdata       (src0_rdata[63:32]),
    .bist_sel    (src_bist_sel),
    .bist_ce     (src_bist_ce),
    .bist_we     (src_bist_we),
    .bist_addr   (src_bist_addr),
    .bist_wdata  (src_bist_wdata),
    .bist_cmp    (src_bist_cmp),
    .bist_expect (src_bist_expect),
    .bist_fail   (bist_fail[1])
  );

  sram_256x32_wrap u_src0_m2 (
    .clk         (clk),
    .rst_n       (rst_n),
    .ce          (src0_ce),
    .we          (src0_we),
    .addr        (src0_addr),
    .wdata       (src_wdata[95:64]),
    .rdata       (src0_rdata[95:64]),
    .bist_sel    (src_bist_sel),
    .bist_ce     (src_bist_ce),
    .bist_we     (src_bist_we),
    .bist_addr   (src_bist_addr),
    .bist_wdata  (src_bist_wdata),
    .bist_cmp    (src_bist_cmp),
    .bist_expect (src_bist_expect),
    .bist_fail   (bist_fail[2])
  );

  sram_256x32_wrap u_src0_m3 (
    .clk         (clk),
    .rst_n       (rst_n),
    .ce          (src0_ce),
    .we          (src0_we),
    .addr        (src0_addr),
    .wdata       (src_wdata[127:96]),
    .rdata       (src0_rdata[127:96]),
    .bist_sel    (src_bist_sel),
    .bist_ce     (src_bist_ce),
    .bist_we     (src_bist_we),
    .bist_addr   (src_bist_addr),
    .bist_wdata  (src_bist_wdata),
    .bist_cmp    (src_bist_cmp),
    .bist_expect (src_bist_expect),
    .bist_fail   (bist_fail[3])
  );

  sram_256x32_wrap u_src0_m4 (
    .clk         (clk),
    .rst_n       (rst_n),
    .ce          (src0_ce),
    .we          (src0_we),
    .addr        (src0_addr),
    .wdata       (src_wdata[159:128]),
    .rdata       (src0_rdata[159:128]),
    .bist_sel    (src_bist_sel),
    .bist_ce     (src_bist_ce),
    .bist_we     (src_bist_we),
    .bist_addr   (src_bist_addr),
    .bist_wdata  (src_bist_wdata),
    .bist_cmp    (src_bist_cmp),
    .bist_expect (src_bist_expect),
    .bist_fail   (bist_fail[4])
  );

  // Source slot 1
  sram_256x32_wrap u_src1_m0 (
    .clk         (clk),
    .rst_n       (rst_n),
    .ce          (src1_ce),
    .we          (src1_we),
    .addr        (src1_addr),
    .wdata       (src_wdata[31:0]),
    .rdata       (src1_rdata[31:0]),
    .bist_sel    (src_bist_sel),
    .bist_ce     (src_bist_ce),
    .bist_we     (src_bist_we),
    .bist_addr   (src_bist_addr),
    .bist_wdata  (src_bist_wdata),
    .bist_cmp    (src_bist_cmp),
    .bist_expect (src_bist_expect),
    .bist_fail   (bist_fail[5])
  );

  sram_256x32_wrap u_src1_m1 (
    .clk         (clk),
    .rst_n       (rst_n),
    .ce          (src1_ce),
    .we          (src1_we),
    .addr        (src1_addr),
    .wdata       (src_wdata[63:32]),
    .rdata       (src1_rdata[63:32]),
    .bist_sel    (src_bist_sel),
    .bist_ce     (src_bist_ce),
    .bist_we     (src_bist_we),
    .bist_addr   (src_bist_addr),
    .bist_wdata  (src_bist_wdata),
    .bist_cmp    (src_bist_cmp),
    .bist_expect (src_bist_expect),
    .bist_fail   (bist_fail[6])
  );

  sram_256x32_wrap u_src1_m2 (
    .clk         (clk),
    .rst_n       (rst_n),
    .ce          (src1_ce),
    .we          (src1_we),
    .addr        (src1_addr),
    .wdata       (src_wdata[95:64]),
    .rdata       (src1_rdata[95:64]),
    .bist_sel    (src_bist_sel),
    .bist_ce     (src_bist_ce),
    .bist_we     (src_bist_we),
    .bist_addr   (src_bist_addr),
    .bist_wdata  (src_bist_wdata),
    .bist_cmp    (src_bist_cmp),
    .bist_expect (src_bist_expect),
    .bist_fail   (bist_fail[7])
  );

  sram_256x32_wrap u_src1_m3 (
    .clk         (clk),
    .rst_n       (rst_n),
    .ce          (src1_ce),
    .we          (src1_we),
    .addr        (src1_addr),
    .wdata       (src_wdata[127:96]),
    .rdata       (src1_rdata[127:96]),
    .bist_sel    (src_bist_sel),
    .bist_ce     (src_bist_ce),
    .bist_we     (src_bist_we),
    .bist_addr   (src_bist_addr),
    .bist_wdata  (src_bist_wdata),
    .bist_cmp    (src_bist_cmp),
    .bist_expect (src_bist_expect),
    .bist_fail   (bist_fail[8])
  );

  sram_256x32_wrap u_src1_m4 (
    .clk         (clk),
    .rst_n       (rst_n),
    .ce          (src1_ce),
    .we          (src1_we),
    .addr        (src1_addr),
    .wdata       (src_wdata[159:128]),
    .rdata       (src1_rdata[159:128]),
    .bist_sel    (src_bist_sel),
    .bist_ce     (src_bist_ce),
    .bist_we     (src_bist_we),
    .bist_addr   (src_bist_addr),
    .bist_wdata  (src_bist_wdata),
    .bist_cmp    (src_bist_cmp),
    .bist_expect (src_bist_expect),
    .bist_fail   (bist_fail[9])
  );

  // Prediction candidate 0
  sram_256x32_wrap u_pred0_m0 (
    .clk         (clk),
    .rst_n       (rst_n),
    .ce          (pred0_ce),
    .we          (pred0_we),
    .addr        (pred0_addr),
    .wdata       (pred_wdata[31:0]),
    .rdata       (pred0_rdata[31:0]),
    .bist_sel    (pred_bist_sel),
    .bist_ce     (pred_bist_ce),
    .bist_we     (pred_bist_we),
    .bist_addr   (pred_bist_addr),
    .bist_wdata  (pred_bist_wdata),
    .bist_cmp    (pred_bist_cmp),
    .bist_expect (pred_bist_expect),
    .bist_fail   (bist_fail[10])
  );

  sram_256x32_wrap u_pred0_m1 (
    .clk         (clk),
    .rst_n       (rst_n),
    .ce          (pred0_ce),
    .we          (pred0_we),
    .addr        (pred0_addr),
    .wdata       (pred_wdata[63:32]),
    .rdata       (pred0_rdata[63:32]),
    .bist_sel    (pred_bist_sel),
    .bist_ce     (pred_bist_ce),
    .bist_we     (pred_bist_we),
    .bist_addr   (pred_bist_addr),
    .bist_wdata  (pred_bist_wdata),
    .bist_cmp    (pred_bist_cmp),
    .bist_expect (pred_bist_expect),
    .bist_fail   (bist_fail[11])
  );

  sram_256x32_wrap u_pred0_m2 (
    .clk         (clk),
    .rst_n       (rst_n),
    .ce          (pred0_ce),
    .we          (pred0_we),
    .addr        (pred0_addr),
    .wdata       (pred_wdata[95:64]),
    .rdata       (pred0_rdata[95:64]),
    .bist_sel    (pred_bist_sel),
    .bist_ce     (pred_bist_ce),
    .bist_we     (pred_bist_we),
    .bist_addr   (pred_bist_addr),
    .bist_wdata  (pred_bist_wdata),
    .bist_cmp    (pred_bist_cmp),
    .bist_expect (pred_bist_expect),
    .bist_fail   (bist_fail[12])
  );

  sram_256x32_wrap u_pred0_m3 (
    .clk         (clk),
    .rst_n       (rst_n),
    .ce          (pred0_ce),
    .we          (pred0_we),
    .addr        (pred0_addr),
    .wdata       (pred_wdata[127:96]),
    .rdata       (pred0_rdata[127:96]),
    .bist_sel    (pred_bist_sel),
    .bist_ce     (pred_bist_ce),
    .bist_we     (pred_bist_we),
    .bist_addr   (pred_bist_addr),
    .bist_wdata  (pred_bist_wdata),
    .bist_cmp    (pred_bist_cmp),
    .bist_expect (pred_bist_expect),
    .bist_fail   (bist_fail[13])
  );

  sram_256x32_wrap u_pred0_m4 (
    .clk         (clk),
    .rst_n       (rst_n),
    .ce          (pred0_ce),
    .we          (pred0_we),
    .addr        (pred0_addr),
    .wdata       (pred_wdata[159:128]),
    .rdata       (pred0_rdata[159:128]),
    .bist_sel    (pred_bist_sel),
    .bist_ce     (pred_bist_ce),
    .bist_we     (pred_bist_we),
    .bist_addr   (pred_bist_addr),
    .bist_wdata  (pred_bist_wdata),
    .bist_cmp    (pred_bist_cmp),
    .bist_expect (pred_bist_expect),
    .bist_fail   (bist_fail[14])
  );

  // Prediction candidate 1
  sram_256x32_wrap u_pred1_m0 (
    .clk         (clk),
    .rst_n       (rst_n),
    .ce          (pred1_ce),
    .we          (pred1_we),
    .addr        (pred1_addr),
    .wdata       (pred_wdata[31:0]),
    .rdata       (pred1_rdata[31:0]),
    .bist_sel    (pred_bist_sel),
    .bist_ce     (pred_bist_ce),
    .bist_we     (pred_bist_we),
    .bist_addr   (pred_bist_addr),
    .bist_wdata  (pred_bist_wdata),
    .bist_cmp    (pred_bist_cmp),
    .bist_expect (pred_bist_expect),
    .bist_fail   (bist_fail[15])
  );

  sram_256x32_wrap u_pred1_m1 (
    .clk         (clk),
    .rst_n       (rst_n),
    .ce          (pred1_ce),
    .we          (pred1_we),
    .addr        (pred1_addr),
    .wdata       (pred_wdata[63:32]),
    .rdata       (pred1_rdata[63:32]),
    .bist_sel    (pred_bist_sel),
    .bist_ce     (pred_bist_ce),
    .bist_we     (pred_bist_we),
    .bist_addr   (pred_bist_addr),
    .bist_wdata  (pred_bist_wdata),
    .bist_cmp    (pred_bist_cmp),
    .bist_expect (pred_bist_expect),
    .bist_fail   (bist_fail[16])
  );

  sram_256x32_wrap u_pred1_m2 (
    .clk         (clk),
    .rst_n       (rst_n),
    .ce          (pred1_ce),
    .we          (pred1_we),
    .addr        (pred1_addr),
    .wdata       (pred_wdata[95:64]),
    .rdata       (pred1_rdata[95:64]),
    .bist_sel    (pred_bist_sel),
    .bist_ce     (pred_bist_ce),
    .bist_we     (pred_bist_we),
    .bist_addr   (pred_bist_addr),
    .bist_wdata  (pred_bist_wdata),
    .bist_cmp    (pred_bist_cmp),
    .bist_expect (pred_bist_expect),
    .bist_fail   (bist_fail[17])
  );

  sram_256x32_wrap u_pred1_m3 (
    .clk         (clk),
    .rst_n       (rst_n),
    .ce          (pred1_ce),
    .we          (pred1_we),
    .addr        (pred1_addr),
    .wdata       (pred_wdata[127:96]),
    .rdata       (pred1_rdata[127:96]),
    .bist_sel    (pred_bist_sel),
    .bist_ce     (pred_bist_ce),
    .bist_we     (pred_bist_we),
    .bist_addr   (pred_bist_addr),
    .bist_wdata  (pred_bist_wdata),
    .bist_cmp    (pred_bist_cmp),
    .bist_expect (pred_bist_expect),
    .bist_fail   (bist_fail[18])
  );

  sram_256x32_wrap u_pred1_m4 (
    .clk         (clk),
    .rst_n       (rst_n),
    .ce          (pred1_ce),
    .we          (pred1_we),
    .addr        (pred1_addr),
    .wdata       (pred_wdata[159:128]),
    .rdata       (pred1_rdata[159:128]),
    .bist_sel    (pred_bist_sel),
    .bist_ce     (pred_bist_ce),
    .bist_we     (pred_bist_we),
    .bist_addr   (pred_bist_addr),
    .bist_wdata  (pred_bist_wdata),
    .bist_cmp    (pred_bist_cmp),
    .bist_expect (pred_bist_expect),
    .bist_fail   (bist_fail[19])
  );

  // Gradient slot 0
  sram_128x64_wrap u_grad0_m0 (
    .clk         (clk),
    .rst_n       (rst_n),
    .ce          (grad_ce[0]),
    .we          (grad_we_macro[0]),
    .addr        (grad_addr[0]),
    .wdata       (grad_wdata),
    .rdata       (grad_rdata_macro[0]),
    .bist_sel    (grad_bist_sel),
    .bist_ce     (grad_bist_ce),
    .bist_we     (grad_bist_we),
    .bist_addr   (grad_bist_addr),
    .bist_wdata  (grad_bist_wdata),
    .bist_cmp    (grad_bist_cmp),
    .bist_expect (grad_bist_expect),
    .bist_fail   (bist_fail[20])
  );

  sram_128x64_wrap u_grad0_m1 (
    .clk         (clk),
    .rst_n       (rst_n),
    .ce          (grad_ce[1]),
    .we          (grad_we_macro[1]),
    .addr        (grad_addr[1]),
    .wdata       (grad_wdata),
    .rdata       (grad_rdata_macro[1]),
    .bist_sel    (grad_bist_sel),
    .bist_ce     (grad_bist_ce),
    .bist_we     (grad_bist_we),
    .bist_addr   (grad_bist_addr),
    .bist_wdata  (grad_bist_wdata),
    .bist_cmp    (grad_bist_cmp),
    .bist_expect (grad_bist_expect),
    .bist_fail   (bist_fail[21])
  );

  // Gradient slot 1
  sram_128x64_wrap u_grad1_m0 (
    .clk         (clk),
    .rst_n       (rst_n),
    .ce          (grad_ce[2]),
    .we          (grad_we_macro[2]),
    .addr        (grad_addr[2]),
    .wdata       (grad_wdata),
    .rdata       (grad_rdata_macro[2]),
    .bist_sel    (grad_bist_sel),
    .bist_ce     (grad_bist_ce),
    .bist_we     (grad_bist_we),
    .bist_addr   (grad_bist_addr),
    .bist_wdata  (grad_bist_wdata),
    .bist_cmp    (grad_bist_cmp),
    .bist_expect (grad_bist_expect),
    .bist_fail   (bist_fail[22])
  );

  sram_128x64_wrap u_grad1_m1 (
    .clk         (clk),
    .rst_n       (rst_n),
    .ce          (grad_ce[3]),
    .we          (grad_we_macro[3]),
    .addr        (grad_addr[3]),
    .wdata       (grad_wdata),
    .rdata       (grad_rdata_macro[3]),
    .bist_sel    (grad_bist_sel),
    .bist_ce     (grad_bist_ce),
    .bist_we     (grad_bist_we),
    .bist_addr   (grad_bist_addr),
    .bist_wdata  (grad_bist_wdata),
    .bist_cmp    (grad_bist_cmp),
    .bist_expect (grad_bist_expect),
    .bist_fail   (bist_fail[23])
  );

  // ===========================================================================
  // Read data selection
  // ===========================================================================

  // Selects follow the read through input register, macro and capture
  logic [2:0]   src_rslot_delay;
  logic [1:0]   grad_rsel_delay [3];

  always_ff @(posedge clk) begin
    src_rslot_delay    <= {src_rslot_delay[1:0], src_rslot};
    grad_rsel_delay[0] <= {grad_rslot, grad_raddr[7]};
    grad_rsel_delay[1] <= grad_rsel_delay[0];
    grad_rsel_delay[2] <= grad_rsel_delay[1];
  end

  assign src_rdata  = src_rslot_delay[2] ? src1_rdata : src0_rdata;
  assign grad_rdata = grad_rdata_macro[grad_rsel_delay[2]];

  // Ingest and refine never share a source slot
  slot_conflict : assert property (
    @(posedge clk) !rst_n || !(src_we && src_re) || src_wslot != src_rslot
  );

  // Pair load and refine take turns on the prediction macros
  prediction_turns : assert property (
    @(posedge clk) !rst_n || !(pred_we && pred_re)
  );

endmodule
