// =============================================================================
// sync_2ff.sv : two-flop level synchroniser
// =============================================================================

module sync_2ff (
  input  logic clk,
  input  logic d,
  output logic q
);

  logic meta;

  // No reset, so the output always follows the real level
  always_ff @(posedge clk) begin
    meta <= d;
    q    <= meta;
  end

endmodule
