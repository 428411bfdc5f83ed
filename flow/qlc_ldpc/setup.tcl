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

# The core is fixed for each lane count, sized in the specification (section
# 9.1) from that count's frozen netlist for a starting utilisation of 52% in a
# 3:2 rectangle, so that the block's footprint does not move with each build.
# The 16-lane outline is that of release 1.0.
set lanes           [expr {[info exists ::env(LANES)] ? $::env(LANES) : 32}]
set utilisation     0.52
set aspect          1.5
set core_outlines {
    32  {320.220  213.300}
    16  {316.224  210.600}
}
if {![dict exists $core_outlines $lanes]} {
    error "setup: no outline for $lanes lanes"
}
set core_width      [lindex [dict get $core_outlines $lanes] 0]
set core_height     [lindex [dict get $core_outlines $lanes] 1]
# Signal pin tables by lane count: at 32 lanes the pins of release 2.0
# (flow/qlc_ldpc/pins_32.txt, written by scripts/pin_table.py from that
# release's final layout).
set pin_tables {
    32  flow/qlc_ldpc/pins_32.txt
}
set core_margin     2.16
set macro_halo_x    4.0
set macro_halo_y    2.0
set tap_cell        TAPCELL_ASAP7_75t_L
set tap_distance    25

# Macro origins lie on the site pitch across and on the M4 track pitch up, so
# that the macro pins meet the tracks.
set macro_step_x    0.054
set macro_step_y    0.048

set supply_nets     {POWER VDD GROUND VSS}

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

set scan_chains     16
# Spare cells lie outside the chains until a change uses them.
set spare_prefix    spare_
# The version byte's tie cells
set version_ties    u_regs.u_version.g_bit*
set apb_chain       15
set scan_clock_apb  clk_apb

# ----------------------------------------------------------------------------
# Placement and repair
# ----------------------------------------------------------------------------

set place_density   0.62
set fanout_limit    32

# Registers that carry the layer, pass, page, half, position, column and shift
# selects: the commands that the sequencer issues to the engines, and each
# engine's control pipeline with its copies.
set layer_control {
    u_control.eng_*
    g_engine*.u_engine.control*
    g_engine*.u_engine.*_rep*
}

# ----------------------------------------------------------------------------
# Clock tree and repair
# ----------------------------------------------------------------------------

# The tree is estimated on M5, whose resistance is far below the platform's
# clock default, and built of LVT buffers only, so that no branch inverts.
set clock_wire_layer    M5
set clock_buffers       {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer   BUFx16f_ASAP7_75t_L
set clock_skew_limit    30
set clock_sink_slew     60

# The SRAM clocks lead the registers by the advance at the fast corner, which
# meets the macros' 50 ps input hold without buffer chains on the data. It
# lies 4 ps above the middle of the specification's range, because the
# routed register tree comes out that much earlier against the SRAM chains
# than the tree stage estimates. A trunk with a buffer at least every pitch
# (um) runs along the band, and each SRAM clock leaves it by a chain of at
# most this many buffers after the first, of whichever master comes nearer
# the advance. The trunk takes the first master, SLVT, to reach the east
# macros in time, and the register tree waits behind a buffer at its root.
set macro_clock_advance 64
set macro_clock_buffers {BUFx12f_ASAP7_75t_SL BUFx12f_ASAP7_75t_L}
set macro_clock_chain   10
set macro_clock_pitch   100
set tree_delay_buffer   BUFx4_ASAP7_75t_L
set tree_delay_count    1
set hold_margin         10

# ----------------------------------------------------------------------------
# Routing and fill
# ----------------------------------------------------------------------------

set route_adjustment    0.25
# Each threshold flavour of the rows takes fillers of its own kind.
set fill_cells          {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
