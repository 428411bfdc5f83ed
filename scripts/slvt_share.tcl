# ============================================================================
# slvt_share.tcl : threshold flavours of the final layout's cells
# ============================================================================

source scripts/open_layout.tcl

finish {
    set limit_pct $env(SLVT_LIMIT_PCT)
    read_layout

    # Fill, decap and tap cells are left out by their LEF class (fill and
    # decap are both CORE SPACER in this kit), and macros by theirs.
    set counts {cells 0 fill 0 decap 0 tap 0 endcap 0 macros 0}
    set flavours {LVT {0 0.0} SLVT {0 0.0} other {0 0.0}}
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        set name   [$master getName]
        switch -glob -- [$master getType] {
            BLOCK*        { dict incr counts macros }
            CORE_SPACER   { dict incr counts [expr {[string match DECAP* $name] ? "decap" : "fill"}] }
            CORE_WELLTAP  { dict incr counts tap }
            ENDCAP*       { dict incr counts endcap }
            default {
                dict incr counts cells
                set flavour [expr {[string match *_SL $name] ? "SLVT" : [string match *_L $name] ? "LVT" : "other"}]
                lassign [dict get $flavours $flavour] number area
                set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
                dict set flavours $flavour [list [incr number] $area]
            }
        }
    }

    set cells [dict get $counts cells]
    if {!$cells} { error "no standard cells in $layout/final.def" }
    set cell_area [tcl::mathop::+ {*}[lmap {flavour item} $flavours { lindex $item 1 }]]
    set slvt  [lindex [dict get $flavours SLVT] 0]
    set share [expr {100.0 * $slvt / $cells}]

    note "layout          $layout/final.def"
    note [format "standard cells  %7d   (fill, decap, tap, end caps and macros left out)" $cells]
    note [format "cell area       %10.1f um2" $cell_area]
    note ""
    note [format "%-8s %7s %8s %12s %8s" flavour cells share "area um2" share]
    dict for {flavour item} $flavours {
        lassign $item number area
        note [format "%-8s %7d %7.2f%% %12.1f %7.2f%%" $flavour $number \
            [expr {100.0 * $number / $cells}] $area [expr {100.0 * $area / $cell_area}]]
    }
    note ""
    note [format "left out        %7d fill, %d decap, %d tap, %d end cap, %d macros" \
        [dict get $counts fill] [dict get $counts decap] [dict get $counts tap] \
        [dict get $counts endcap] [dict get $counts macros]]
    judge [expr {$share <= $limit_pct}] [format "SLVT share %.2f %% (limit %s %%)" $share $limit_pct]
}
