// =============================================================================
// sram_128x64_wrap.sv : 128x64 macro with input, capture and BIST compare
// =============================================================================

module sram_128x64_wrap (
  input   logic         clk,
  input   logic         rst_n,

  input   logic         ce,
  input   logic         we,
  input   logic [6:0]   addr,
  input   logic [63:0]  wdata,
  output  logic [63:0]  rdata,

  input   logic         bist_sel,
  input   logic         bist_ce,
  input   logic         bist_we,
  input   logic [6:0]   bist_addr,
  input   logic         bist_wdata,
  input   logic         bist_cmp,
  input   logic         bist_expect,
  output  logic         bist_fail
);

  logic         ram_ce;
  logic         ram_we;
  logic [6:0]   ram_addr;
  logic [63:0]  ram_wdata;
  logic [63:0]  ram_rdata;

  // Input register, BIST select ahead of it
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ram_ce <= 1'b0;
      ram_we <= 1'b0;
    end else begin
      ram_ce <= bist_sel ? bist_ce : ce;
      ram_we <= bist_sel ? bist_we : we;
    end
  end

  always_ff @(posedge clk) begin
    ram_addr  <= bist_sel ? bist_addr : addr;
    ram_wdata <= bist_sel ? {64{bist_wdata}} : wdata;
  end

  // Macro
  fakeram7_128x64 u_ram (
    .rd_out  (ram_rdata),
    .addr_in (ram_addr),
    .we_in   (ram_we),
    .wd_in   (ram_wdata),
    .clk     (clk),
    .ce_in   (ram_ce)
  );

  // Read capture
  always_ff @(posedge clk) begin
    rdata <= ram_rdata;
  end

  // BIST compare
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_fail <= 1'b0;
    end else begin
      bist_fail <= bist_cmp && (rdata != {64{bist_expect}});
    end
  end

  // The compare strobe must meet the capture of a macro read
  compare_after_read : assert property (
    @(posedge clk) !rst_n || !bist_cmp || $past(ram_ce && !ram_we, 2)
  );

endmodule
