// ============================================================================
// version_id.sv : metal-programmable version byte of the ID register
// ============================================================================

// Each bit of the byte stands as a pair of tie cells side by side, a tie-high
// and a tie-low, and the bit is wired to one of them. The layout keeps both
// cells of every pair and places the pairs beside the APB read multiplexer,
// so that a change in the metal and via layers alone moves a bit to the other
// cell of its pair. The cell not wired to the bit drives nothing.
module version_id #(
  parameter logic [7:0] VALUE = 8'd1
) (
  output logic [7:0] version
);

  for (genvar b = 0; b < 8; b++) begin : g_bit
    logic high;
    logic low;

    TIEHIx1_ASAP7_75t_L u_high (.H(high));
    TIELOx1_ASAP7_75t_L u_low  (.L(low));

    assign version[b] = VALUE[b] ? high : low;
  end

endmodule
