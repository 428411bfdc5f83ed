# ============================================================================
# open.tcl : libraries, corners and wire values for every stage
# ============================================================================

set design $env(DESIGN)
set build  $env(BUILD_DIR)
source flow/$design/setup.tcl
source flow/checks.tcl

set_thread_count $env(THREADS)

define_corners {*}[dict keys $corner_libs]
dict for {corner libs} $corner_libs {
    foreach lib $libs { read_liberty -corner $corner $lib }
}

if {$stage eq "floorplan"} {
    read_lef $tech_lef
    foreach lef $cell_lefs { read_lef $lef }
    read_verilog $build/synth/$design.v
    link_design $design
} else {
    read_db $build/$previous.odb
}

# The floorplan reads no constraints, as the scan swap renames the register
# pins that the reset bounds name.
if {$stage ne "floorplan"} {
    read_constraints $env(SDC_FILE)
}

# ----------------------------------------------------------------------------
# Wires
# ----------------------------------------------------------------------------

source $platform/setRC.tcl
# The platform gives M8 and M9 no resistance, which stops the grid analysis.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

set_dont_use $dont_use
if {$stage ne "floorplan"} {
    set_routing_layers -signal $signal_layers -clock $clock_layers
}

# The timer takes extracted wires only through a SPEF, read for each corner.
proc extract_for_timing {spef} {
    extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
    write_spef $spef
    foreach corner [dict keys $::corner_libs] { read_spef -corner $corner $spef }
}
