// ============================================================================
// reset_sync.sv : reset synchroniser with release stretch
// ============================================================================

module reset_sync #(
  parameter int STRETCH = 4
) (
  input  logic clk,
  input  logic scan_mode,
  input  logic rst_in_n,
  output logic rst_n,
  output logic ready
);

  localparam int COUNT_BITS = $clog2(STRETCH + 1);

  logic                  synced_n;
  logic [COUNT_BITS-1:0] count;
  logic                  released;

  sync_cell u_sync (
    .clk (clk),
    .d   (rst_in_n),
    .q   (synced_n)
  );

  // Release stretch
  // The count restarts whenever the synchronised input is low, so the
  // internal reset ends STRETCH cycles after the input's last low sample.
  always_ff @(posedge clk) begin
    if (!synced_n) begin
      count    <= '0;
      released <= 1'b0;
    end else if (!released) begin
      count    <= count + 1'b1;
      released <= (count == COUNT_BITS'(STRETCH - 1));
    end
  end

  // Scan bypass
  assign rst_n = scan_mode ? rst_in_n : released;

  // Port ready
  // A port behind this reset stops completing transfers one cycle before the
  // reset reaches its registers, so that every request that a completed
  // transfer raises is up before the registers are reset.
  assign ready = scan_mode ? rst_in_n : (synced_n & released);

endmodule
