# ============================================================================
# setup.tcl : qlc_ldpc libraries, layers and layout targets
# ============================================================================

set platform $env(FLOW_HOME)/platforms/asap7
set lib_dir  $platform/lib/NLDM
set lef_dir  $platform/lef

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

set vt_flavours {LVT SLVT}
set macro_cells {fakeram7_256x256 fakeram_256x128 fakeram7_64x256}

set corner_libs {}
foreach {corner tag} {slow SS fast FF} {
    set libs {}
    foreach vt $vt_flavours {
        lappend libs $lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
        foreach group {AO OA SIMPLE} {
            lappend libs $lib_dir/asap7sc7p5t_${group}_${vt}_${tag}_nldm_211120.lib.gz
        }
        lappend libs $lib_dir/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz
    }
    # The macros have a typical view only, which both corners read.
    foreach macro $macro_cells { lappend libs $lib_dir/$macro.lib }
    dict set corner_libs $corner $libs
}

set tech_lef  $lef_dir/asap7_tech_1x_201209.lef
set cell_lefs [list $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef]
foreach macro $macro_cells { lappend cell_lefs $lef_dir/$macro.lef }

set dont_use {
    DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_* DFFASRHQNx1_ASAP7_75t_*
    DHL*_ASAP7_75t_* DLL*_ASAP7_75t_* *x1p*_ASAP7_75t_* *xp*_ASAP7_75t_*
}

# ----------------------------------------------------------------------------
# Layers
# ----------------------------------------------------------------------------

set signal_layers   M2-M7
set clock_layers    M4-M7
set pin_layer       M4
set supply_layer    M9
set site            asap7sc7p5t

# ----------------------------------------------------------------------------
# Floorplan targets
# ----------------------------------------------------------------------------

set utilisation     0.52
set aspect          1.5
set core_margin     2.16
set macro_halo_x    4.0
set macro_halo_y    2.0
set tap_cell        TAPCELL_ASAP7_75t_L
set tap_distance    25

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

set scan_chains     16
set apb_chain       15
set scan_clock_apb  clk_apb

# ----------------------------------------------------------------------------
# Placement and repair
# ----------------------------------------------------------------------------

set place_density   0.62
set fanout_limit    32
set layer_control   {*_rep* u_control.* u_engine*.*sel* u_engine*.*shift* u_engine*.*page* u_engine*.*pass*}
