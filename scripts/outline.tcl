# ============================================================================
# outline.tcl : core aspect and starting utilisation of the final layout
# ============================================================================

source scripts/open_layout.tcl

# Cell and macro area of the synthesised netlist, from the LEF sizes of the
# cells that it instantiates. The netlist is read as text, because one
# session holds only the layout's block.
proc netlist_area {path} {
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set channel [open [need_file $path]]
    set cells 0
    set cell_um2 0.0
    set macro_um2 0.0
    while {[gets $channel line] >= 0} {
        if {![regexp {^\s*([A-Za-z][A-Za-z0-9_]*)\s+\S+\s*\(} $line -> name]} continue
        set master [[ord::get_db] findMaster $name]
        if {$master eq "NULL"} continue
        set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        if {[$master isBlock]} {
            set macro_um2 [expr {$macro_um2 + $area}]
        } else {
            set cell_um2 [expr {$cell_um2 + $area}]
            incr cells
        }
    }
    close $channel
    if {!$cells} { error "no cells of the kit in $path" }
    list $cells $cell_um2 $macro_um2
}

finish {
    set tolerance $env(ASPECT_TOLERANCE)
    set margin $env(UTILISATION_MARGIN)
    read_layout

    set dbu  [[ord::get_db_tech] getDbUnitsPerMicron]
    set core [[ord::get_db_block] getCoreArea]
    set width  [expr {double([$core dx]) / $dbu}]
    set height [expr {double([$core dy]) / $dbu}]
    set ratio  [expr {$width / $height}]
    lassign [netlist_area $env(SYNTH_NETLIST)] cells cell_um2 macro_um2
    set start_pct [expr {100.0 * ($cell_um2 + $macro_um2) / ($width * $height)}]

    note "layout          $layout/final.def"
    note "netlist         $env(SYNTH_NETLIST)"
    note [format "core            %.2f x %.2f um, %.1f um2" $width $height [expr {$width * $height}]]
    note [format "synthesised     %d cells, %.1f um2, macros %.1f um2" $cells $cell_um2 $macro_um2]
    judge [expr {abs($ratio - $aspect) <= $tolerance * $aspect}] \
        [format "aspect %.3f (%.3f within %.0f %%)" $ratio $aspect [expr {100 * $tolerance}]]
    judge [expr {abs($start_pct - 100 * $utilisation) <= $margin}] \
        [format "starting utilisation %.2f %% (%.0f %% within %.1f points)" $start_pct [expr {100 * $utilisation}] $margin]
}
