// =============================================================================
// fakeram7_128x64.sv : simulation model of the fakeram7_128x64 macro
// =============================================================================

module fakeram7_128x64 (
  output logic [63:0] rd_out,
  input  logic [6:0]  addr_in,
  input  logic        we_in,
  input  logic [63:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  localparam int FAULT_ADDRESS = 5;
  localparam int FAULT_BIT     = 0;

  logic [63:0] memory [128];
  logic        fault;
  logic [63:0] stuck_mask;

  // Fault injection
  // With +ram_fault=TOKEN[,TOKEN...], every instance whose path contains one
  // of the tokens gets one stuck-at-0 cell. A substring match also finds
  // flattened, escaped names.
  initial begin
    string list;
    string token;
    string path;
    int    stop;
    fault = 1'b0;
    path  = $sformatf("%m");
    if ($value$plusargs("ram_fault=%s", list)) begin
      for (int start = 0; start < list.len(); start = stop + 1) begin
        stop = start;
        while (stop < list.len() && list[stop] != ",") begin
          stop++;
        end
        token = list.substr(start, stop - 1);
        for (int i = 0; token.len() > 0 && i + token.len() <= path.len(); i++) begin
          if (path.substr(i, i + token.len() - 1) == token) begin
            fault = 1'b1;
          end
        end
      end
    end
    if (fault) begin
      $display("%m: stuck-at-0 at address %0d bit %0d", FAULT_ADDRESS, FAULT_BIT);
    end
  end

  // Synchronous write and read
  always @(posedge clk) begin
    if (ce_in && we_in) begin
      memory[addr_in] <= wd_in;
    end
    if (ce_in && !we_in) begin
      rd_out <= memory[addr_in] & ~stuck_mask;
    end
  end

  // Stuck cell
  always_comb begin
    stuck_mask = '0;
    if (fault && int'(addr_in) == FAULT_ADDRESS) begin
      stuck_mask[FAULT_BIT] = 1'b1;
    end
  end

endmodule
