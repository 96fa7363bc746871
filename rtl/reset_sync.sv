// =============================================================================
// reset_sync.sv : reset synchroniser with asynchronous assertion
// =============================================================================

module reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_n
);

  logic meta_n;
  logic sync_n;

  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      meta_n <= 1'b0;
      sync_n <= 1'b0;
    end else begin
      meta_n <= 1'b1;
      sync_n <= meta_n;
    end
  end

  // Scan test drives the domain reset straight from the port
  assign rst_n = test_mode ? rst_in_n : sync_n;

endmodule
