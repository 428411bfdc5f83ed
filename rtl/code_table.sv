// ============================================================================
// code_table.sv : base matrix entries in processing order
// ============================================================================

module code_table (
  input  logic       clk,
  input  logic       advance,
  input  logic [9:0] index,
  output logic [7:0] column,
  output logic [4:0] delta
);

  logic [17:0] entry;

  assign entry = qlc_code_pkg::code_entry(index);

  always_ff @(posedge clk) begin
    if (advance) begin
      column <= entry[17:10];
      delta  <= entry[4:0];
    end
  end

endmodule
