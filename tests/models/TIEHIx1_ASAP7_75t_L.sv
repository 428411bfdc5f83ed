// ============================================================================
// TIEHIx1_ASAP7_75t_L.sv : simulation model of the tie-high cell
// ============================================================================

// For RTL simulation of the version byte only; netlist runs take their cell
// models from the Liberty files.
module TIEHIx1_ASAP7_75t_L (
  output logic H
);

  assign H = 1'b1;

endmodule
