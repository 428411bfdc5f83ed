# ============================================================================
# slvt_share.tcl : share of SLVT cells in the final layout
# ============================================================================

source scripts/open_layout.tcl

finish {
    set limit_pct $env(SLVT_LIMIT_PCT)
    read_layout

    # Fill, decap and tap cells are left out by their LEF class (fill and
    # decap are both CORE SPACER in this kit), and macros by theirs.
    set counts {cells 0 slvt 0 lvt 0 fill 0 decap 0 tap 0 endcap 0 macros 0}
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
                if {[string match *_SL $name]} { dict incr counts slvt }
                if {[string match *_L $name]} { dict incr counts lvt }
            }
        }
    }

    set cells [dict get $counts cells]
    set slvt  [dict get $counts slvt]
    if {!$cells} { error "no standard cells in $layout/final.def" }
    set share [expr {100.0 * $slvt / $cells}]

    note "layout          $layout/final.def"
    note [format "standard cells  %7d   (fill, decap, tap, end caps and macros left out)" $cells]
    note [format "SLVT (*_SL)     %7d" $slvt]
    note [format "LVT  (*_L)      %7d" [dict get $counts lvt]]
    note [format "other flavours  %7d" [expr {$cells - $slvt - [dict get $counts lvt]}]]
    note [format "left out        %7d fill, %d decap, %d tap, %d end cap, %d macros" \
        [dict get $counts fill] [dict get $counts decap] [dict get $counts tap] \
        [dict get $counts endcap] [dict get $counts macros]]
    judge [expr {$share <= $limit_pct}] [format "SLVT share %.2f %% (limit %s %%)" $share $limit_pct]
}
