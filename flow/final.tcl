# ============================================================================
# final.tcl : fill, extraction and the final views
# ============================================================================

set stage    final
set previous eco
set ::clock_tree_built 1
source flow/open.tcl

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

# Fillers only: decap cells placed after routing can break the spacing to
# wires that are already there.
filler_placement $fill_cells
global_connect
check_placement

# ----------------------------------------------------------------------------
# Extraction and stage checks
# ----------------------------------------------------------------------------

extract_for_timing $build/final.spef
check_macros
check_supplies
check_endpoints

source flow/report.tcl
write_db      $build/final.odb
write_def     $build/final.def
write_verilog $build/final.v
