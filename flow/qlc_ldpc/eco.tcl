# ============================================================================
# eco.tcl : qlc_ldpc settings of the repair on extracted wires
# ============================================================================

# On extracted wires the repair pads hold only this far, as the 10 ps margin
# there cost over 2,000 buffers for ends that already met hold.
set eco_hold_margin 2
