// ============================================================================
// TIELOx1_ASAP7_75t_L.sv : simulation model of the tie-low cell
// ============================================================================

// For RTL simulation of the version byte only; netlist runs take their cell
// models from the Liberty files.
module TIELOx1_ASAP7_75t_L (
  output logic L
);

  assign L = 1'b0;

endmodule
