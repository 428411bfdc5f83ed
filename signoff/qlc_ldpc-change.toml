# ============================================================================
# qlc_ldpc-change.toml : sign-off configuration of a metal-only change
# ============================================================================

# The block's own configuration with the change folder as its build and
# source (-D build=build/qlc_ldpc-NAME -D src=build/qlc_ldpc-NAME), so that
# synth names the patched RTL's netlist, def and gds the changed layout, and
# the design file, bench and models the patched copy. A change that needs
# entries of its own writes signoff/qlc_ldpc-NAME.toml, which includes this
# file.
include = "signoff/qlc_ldpc.toml"

[vars]
base = "build/qlc_ldpc"

# ----------------------------------------------------------------------------
# Base held
# ----------------------------------------------------------------------------

[frozen]
start  = "$base/final.def"
keep   = ["base_layers", "pins", "pin_order", "outline"]
reason = "a change in the metal and via layers alone keeps every cell, fill too, and the block's footprint"

[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0
