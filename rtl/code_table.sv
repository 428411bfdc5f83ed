// ============================================================================
// code_table.sv : base matrix entries in processing order
// ============================================================================

module code_table #(
  parameter int COPIES = 1
) (
  input  logic                  clk,
  input  logic                  advance,
  input  logic [10*COPIES-1:0]  index,
  output logic [7:0]            column,
  output logic [4:0]            delta
);

  // The index may come in copies, so that no index register drives the
  // whole table. The entry is read in four parts (upper and lower column
  // bits, upper and lower delta bits), and part p takes copy p * COPIES / 4.
  localparam int PARTS = 4;

  logic [17:0] entry [PARTS];

  always_comb begin
    for (int p = 0; p < PARTS; p++)
      entry[p] = qlc_code_pkg::code_entry(index[10*(p*COPIES/PARTS) +: 10]);
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      column <= {entry[0][17:14], entry[1][13:10]};
      delta  <= {entry[2][4:2], entry[3][1:0]};
    end
  end

endmodule
