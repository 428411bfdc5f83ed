# ============================================================================
# floorplan.tcl : qlc_ldpc outline, macro rows, pins and power grid
# ============================================================================

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

proc to_dbu {microns} { expr {round($microns * $::dbu)} }
proc snap {value step} { expr {floor($value / $step + 1e-9) * $step} }

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

set row_height  0.270
set site_width  0.054
set tall        [expr {[[[ord::get_db] findMaster fakeram7_256x256] getHeight] / double($dbu)}]
set least_band  20.0
if {abs([snap $core_height $row_height] - $core_height) > 1e-6 || abs([snap $core_width $site_width] - $core_width) > 1e-6} {
    error "floorplan: core $core_width x $core_height um is off the row and site grid"
}
if {$core_height < 2 * ($tall + $macro_halo_y) + $least_band} {
    error "floorplan: core height $core_height um leaves no band between the macro rows"
}
set die_width   [expr {$core_width + 2 * $core_margin}]
set die_height  [expr {$core_height + 2 * $core_margin}]

# Starting utilisation of this netlist on the fixed core
set cell_um2  0.0
set macro_um2 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_um2 [expr {$macro_um2 + $area}]
    } else {
        set cell_um2 [expr {$cell_um2 + $area}]
    }
}
puts [format "outline: cells %.0f um2, macros %.0f um2, core %.3f x %.3f um, utilisation %.2f %%" \
    $cell_um2 $macro_um2 $core_width $core_height [expr {100 * ($cell_um2 + $macro_um2) / ($core_width * $core_height)}]]

initialize_floorplan -site $site \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin \
                     [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

# Two rows of macros along the north and south edges, with the demapper in the
# band between them. Each engine owns a vertical channel, faced by its two
# posterior macros in the north row and by its edge macro and one LLR macro in
# the south row. The bin buffers sit on the west edge beside the input pins.
# In R0 the macro pins lie on M4 along the west edge, so a macro whose pins
# face east is mirrored (MY). Columns and rows are listed west to east.
set macro_plan {
    u_bins     0 bins    north MY
    u_bins     1 bins    south MY
    u_post     0 engine0 north MY
    u_edge     0 engine0 south MY
    u_post     1 tail0   north R0
    u_llr_main - tail0   south R0
    u_post     2 engine1 north MY
    u_llr_tail - engine1 south MY
    u_post     3 tail1   north R0
    u_edge     1 tail1   south R0
}

proc find_macro {unit index} {
    set pattern [expr {$index eq "-" ? "(^|\[./\])${unit}(\[./\]|$)" : "(^|\[./\])${unit}\\W{0,2}${index}(\\W|$)"}]
    set found {}
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] isBlock] && [regexp $pattern [$inst getName]]} { lappend found $inst }
    }
    if {[llength $found] != 1} {
        error "floorplan: $unit $index matches [llength $found] macros: [lmap inst $found {$inst getName}]"
    }
    return [lindex $found 0]
}

set wide   [expr {double([[[find_macro u_post 0] getMaster] getWidth]) / $dbu}]
set narrow [expr {double([[[find_macro u_bins 0] getMaster] getWidth]) / $dbu}]

# The back-to-back pair in the middle stands one halo apart, so that no row
# piece is left between them. The ingress column and the engine channels keep
# their release 1.0 widths at 16 lanes. At 32 lanes each channel is widened by
# its own engine's cell growth in the synthesis by module (lanes, rotator and
# engine control, 441 um2 for each of the two identical engines), spread over
# the core height at the starting utilisation. The ingress column keeps its
# width, and the east column takes the rest.
set pair_gap  [snap $macro_halo_x $site_width]
set ingress   27.594
set channel_growth [dict get {16 0.0 32 441.3} $lanes]
set channel   [snap [expr {56.052 + $channel_growth / ($core_height * $utilisation)}] $site_width]
set east      [expr {$core_width - $narrow - 4 * $wide - $pair_gap - $ingress - 2 * $channel}]
puts [format "columns: ingress %.3f um, channels %.3f um, east %.3f um" $ingress $channel $east]
set west      $core_margin
set columns [dict create \
    bins    $west \
    engine0 [expr {$west + $narrow + $ingress}] \
    tail0   [expr {$west + $narrow + $ingress + $wide + $channel}] \
    engine1 [expr {$west + $narrow + $ingress + 2 * $wide + $channel + $pair_gap}] \
    tail1   [expr {$west + $narrow + $ingress + 3 * $wide + 2 * $channel + $pair_gap}]]

# Rows are flush with the core edges, because a short row beside a macro gets
# no tap.
set track_pitch 0.048
set north_top   [expr {$core_margin + $core_height}]
set south_top   [expr {$core_margin + $tall}]

foreach {unit index column row orient} $macro_plan {
    set inst   [find_macro $unit $index]
    set master [$inst getMaster]
    set width  [expr {double([$master getWidth]) / $dbu}]
    set height [expr {double([$master getHeight]) / $dbu}]
    set x [snap [dict get $columns $column] $macro_step_x]
    if {$row eq "north"} {
        set y [snap [expr {$north_top - $height}] $macro_step_y]
    } else {
        set y [snap [expr {$south_top - $height}] $macro_step_y]
    }
    $inst setOrient $orient
    $inst setLocation [to_dbu $x] [to_dbu $y]
    set box [$inst getBBox]
    $inst setLocation [expr {2 * [to_dbu $x] - [$box xMin]}] [expr {2 * [to_dbu $y] - [$box yMin]}]
    $inst setPlacementStatus FIRM
    puts [format "macro %-28s %-3s at %8.3f %8.3f" [$inst getName] $orient $x $y]
}

# ----------------------------------------------------------------------------
# Taps and keep-outs
# ----------------------------------------------------------------------------

# Rows are cut back from every macro by the halo, which keeps cells off the
# pin edges and leaves room for the pin escapes.
tapcell -distance $tap_distance \
    -tapcell_master $tap_cell \
    -endcap_master  $tap_cell \
    -halo_width_x   $macro_halo_x \
    -halo_width_y   $macro_halo_y

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# Inputs, clocks, resets and scan controls enter on the west edge between the
# two bin buffers. Results, the interrupt and the scan outputs leave the middle
# of the east edge.
set west_pins {}
set east_pins {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    if {[string match {res_*} $name] || $name eq "irq" || [string match {scan_out*} $name]} {
        lappend east_pins $name
    } else {
        lappend west_pins $name
    }
}
# Each group is centred on the band and spread at three M4 tracks a pin, which
# reaches past the band only where the band is too short.
set middle [expr {$core_margin + $core_height / 2.0}]
foreach {side pins} [list left $west_pins right $east_pins] {
    set half [expr {max($core_height / 2.0 - $tall - $macro_halo_y, 1.5 * $track_pitch * [llength $pins])}]
    set_io_pin_constraint -pin_names $pins -region $side:[expr {$middle - $half}]-[expr {$middle + $half}]
}

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

# M1 and M2 rails feed the rows. M5 straps cross the macros' M4 supply bars,
# M6 and M7 carry the current up to a mesh on M8 and M9, and the block's
# supply pins are the M9 straps.
add_global_connection -net [dict get $supply_nets POWER]  -pin_pattern {^VDD$} -power
add_global_connection -net [dict get $supply_nets GROUND] -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

define_pdn_grid -name core -pins $supply_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 0.072 -pitch 5.4 -offset 2.7
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.192 -pitch 21.6 -offset 5.4
add_pdn_stripe -grid core -layer M8 -width 1.600 -spacing 1.000 -pitch 21.6 -offset 5.4
add_pdn_stripe -grid core -layer M9 -width 1.600 -spacing 1.000 -pitch 21.6 -offset 5.4
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Vias between M6 and M7 get a wider cut pitch, as the default arrays break
# the V6 spacing rule of the kit.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
# The default M8 to M9 arrays break the kit's wire rules, hence the cut pitch.
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

define_pdn_grid -name macros -macro -cells $macro_cells -halo [list $macro_halo_x $macro_halo_y $macro_halo_x $macro_halo_y]
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

# At 32 lanes every signal pin keeps the shape and place that it had in
# release 2.0, read from the pin table that was written from that release's
# final layout, so that a parent laid out for release 2.0 takes a later
# release unchanged. A port without a row stops the floorplan. Without a
# table the pins are placed in their groups as above.
if {[dict exists $pin_tables $lanes]} {
    set table [dict get $pin_tables $lanes]
    set rows {}
    foreach line [split [read [set channel [open $table]]] \n] {
        if {[string match #* $line] || [string trim $line] eq ""} continue
        lassign $line name layer x y xl yl xh yh
        dict set rows $name [list $layer $x $y [expr {$xh - $xl}] [expr {$yh - $yl}]]
    }
    close $channel
    set missing {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        if {![dict exists $rows [$bterm getName]]} { lappend missing [$bterm getName] }
    }
    if {[llength $missing]} { error "floorplan: $table has no row for [llength $missing] pins: [lrange $missing 0 4]" }
    dict for {name row} $rows {
        lassign $row layer x y width height
        if {[$block findBTerm $name] eq "NULL"} { error "floorplan: $table names $name, which is no port" }
        place_pin -pin_name $name -layer $layer -placed_status \
            -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
            -pin_size [list [expr {double($width) / $dbu}] [expr {double($height) / $dbu}]]
    }
    puts "pins: [dict size $rows] signal pins from $table"
} else {
    place_pins -hor_layers $pin_layer -ver_layers M5
}

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------

# Islands of spare cells for changes in the metal and via layers alone
# (specification section 12). The mix serves the changes that this block
# most likely needs late: a control bit from the APB registers through the
# configuration handshake into the sequencer, a status or interrupt term in
# the egress, or a fix to a select. Two scan flops of the kind that the scan
# swap makes give registers; they have only an inverted output, so three
# NAND2, three NOR2, two AND2 and two OR2 build the gates around them, two
# AO22 with an inverter give a 2:1 multiplexer, an XOR2 a compare or toggle,
# and the x4 buffer drives a long net. All are LVT at drive 1 or 2 (the
# buffer x4), with one tie-low cell for the inputs: 19 cells.
set spare_mix {
    SDFHx1_ASAP7_75t_L  2
    NAND2x1_ASAP7_75t_L 3
    NOR2x1_ASAP7_75t_L  3
    INVx1_ASAP7_75t_L   2
    AND2x2_ASAP7_75t_L  2
    OR2x2_ASAP7_75t_L   2
    AO22x1_ASAP7_75t_L  2
    XOR2x1_ASAP7_75t_L  1
    BUFx4_ASAP7_75t_L   1
}
set spare_tie   TIELOx1_ASAP7_75t_L
set spare_clock clk_core
# Every register lies within 30 um of an island along the wires, and every
# register of the four control units within 20 um. An island is one row of
# 8.4 um. On a grid whose rows are offset by half a pitch, the farthest point
# lies a row pitch from the nearest island, and as far along the row past
# the island's end, so rows 27.6 um apart with islands 63.6 um apart in a
# row keep 30 um less a 2.4 um margin, and rows 17.6 um apart with islands
# 43.6 um apart keep 20 um less the same margin.
set spare_pitch       {63.6 27.6}
set spare_dense_pitch {43.6 17.6}
# A grid point off the rows, in a halo or at a macro's edge, moves to the
# nearest room for a whole island within 8 um, else it is left out. Where
# the grid then leaves a point of the standard-cell area beyond the reach,
# at the macros' edges and in the narrow columns, islands are added.
set spare_snap        8
set spare_reach       30
set spare_dense_reach 20
# The dense zones are the 20 um squares of the die where release 2.0 placed
# registers of apb_regs, decode_control, result_egress and bin_ingress
# (its final placement, grouped by unit), joined into rectangles: the APB
# registers in the west engine's channel and the band, the sequencer, egress
# and ingress registers in the east engine's channel and the band, the
# egress at the east edge and the ingress at the west pins. The first
# placement with the islands put APB registers up to 172 um high in the west
# channel, so that zone reaches 180 um. With the pins of release 2.0 the
# ingress put its bin write address registers up to 27 um from the west
# edge, so the ingress zone reaches 32 um.
set spare_dense_zones {
    {80 60 180 180}
    {180 80 282 200}
    {282 100 323 160}
    {2 100 32 140}
}
source flow/spare_cells.tcl
build_spare_islands
