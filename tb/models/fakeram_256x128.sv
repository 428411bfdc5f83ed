// ============================================================================
// fakeram_256x128.sv : simulation model, overwrite and held read
// ============================================================================

module fakeram_256x128 (
  input  logic           clk,
  input  logic           ce_in,
  input  logic           we_in,
  input  logic [7:0]     addr_in,
  input  logic [127:0]   wd_in,
  output logic [127:0]   rd_out = '0
);

  logic [127:0] memory [256];

  // The read port keeps its last word until the next read and is left alone
  // by a write, so an idle macro never drives X.
  always_ff @(posedge clk) begin
    if (ce_in && we_in)
      memory[addr_in] <= wd_in;
    if (ce_in && !we_in)
      rd_out <= memory[addr_in];
  end

endmodule
