# ============================================================================
# synth.tcl : gatesyn synthesis at the slow corner
# ============================================================================

set top      $env(DESIGN)
set lanes    $env(LANES)
set out      $env(SYNTH_DIR)
set platform $env(FLOW_HOME)/platforms/asap7
set lib_dir  $platform/lib/NLDM

set_thread_count $env(THREADS)

# ----------------------------------------------------------------------------
# Libraries, slow corner
# ----------------------------------------------------------------------------

# LVT is read first, so it gives the units and the flops; SLVT is offered for
# the late paths only and its share is held by the leakage price below.
foreach vt {LVT SLVT} {
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
    foreach group {AO OA SIMPLE} {
        read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_211120.lib.gz
    }
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
}
foreach macro {fakeram7_256x256 fakeram_256x128 fakeram7_64x256} {
    read_liberty $lib_dir/$macro.lib
}

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
foreach macro {fakeram7_256x256 fakeram_256x128 fakeram7_64x256} {
    read_lef $platform/lef/$macro.lef
}

# ----------------------------------------------------------------------------
# Cells
# ----------------------------------------------------------------------------

# Every flop must have a scan twin with the same output, so the layout can swap
# it: DFFHQx4 and DFFLQx4 (Q only) and the set-reset flop have none. Scan flops
# come in at the floorplan, and latches only inside the instantiated clock
# gates. The fractional drives are left out to ease routing.
set_dont_use {
    DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_* DFFASRHQNx1_ASAP7_75t_*
    SDF*_ASAP7_75t_* DHL*_ASAP7_75t_* DLL*_ASAP7_75t_*
    *x1p*_ASAP7_75t_* *xp*_ASAP7_75t_*
}
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L} -per_port

# ----------------------------------------------------------------------------
# Registers
# ----------------------------------------------------------------------------

# Registers keep their names and polarity for the RTL check and equivalence,
# and equal copies such as the replicated layer selects (*_rep*) stay.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

set sources {}
foreach line [split [read [open $env(RTL_LIST)]] \n] {
    set line [string trim $line]
    if {$line ne "" && ![string match #* $line]} { lappend sources $line }
}
# A count by module groups the flat result into the RTL's modules.
set by_module [expr {[info exists env(SYNTH_MODULES)] && $env(SYNTH_MODULES)}]
if {$by_module} {
    set_keep_hierarchy -all -across
}
read_rtl -top $top -parameter LANES=$lanes {*}$sources
read_sdc -read_dir /opt/signoff $env(SDC_FILE)

# Both tie cells of each version bit stay, the one that drives nothing too,
# so that a metal change can move the bit to the other cell of its pair.
set_dont_touch [get_cells -hierarchical *u_version*]

set_layout_estimate -figures [list leak_price $env(SLVT_PRICE)]
if {$by_module} {
    synthesize -effort $env(SYNTH_EFFORT)
    report_results
    report_cell_usage > $out/cells_by_module.txt
} else {
    synthesize -effort $env(SYNTH_EFFORT) -stages $out/stages

    # ------------------------------------------------------------------------
    # Results
    # ------------------------------------------------------------------------

    report_results
    report_results > $out/results.txt
    report_cell_usage -flat > $out/cells.txt
    report_estimate > $out/estimate.txt
    write_register_record $out/registers.tsv
    write_netlist $out/$top.v
}
