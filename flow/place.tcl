# ============================================================================
# place.tcl : placement, scan chains and repair at the placement stage
# ============================================================================

set stage    place
set previous floorplan
source flow/open.tcl
check_macros
check_supplies -floorplanning

# ----------------------------------------------------------------------------
# First placement and scan chains
# ----------------------------------------------------------------------------

global_placement -density $place_density
source flow/scan_stitch.tcl

# Every switching port gets its own buffer, so the port sees one known load
# and drive whatever logic lies behind it.
buffer_ports -inputs -outputs

# ----------------------------------------------------------------------------
# Timed placement
# ----------------------------------------------------------------------------

global_placement -incremental -timing_driven -density $place_density
estimate_parasitics -placement

# The version byte's tie cells stand in pairs by the read multiplexer.
source flow/spare_cells.tcl
pair_version_ties $version_ties

# ----------------------------------------------------------------------------
# Legalise and repair
# ----------------------------------------------------------------------------

detailed_placement
repair_design
detailed_placement
estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement

# ----------------------------------------------------------------------------
# Stage checks
# ----------------------------------------------------------------------------

check_macros
check_supplies
check_endpoints

source flow/report.tcl
write_db  $build/placed.odb
write_def $build/placed.def
write_verilog $build/placed.v
